module latency_wait_tb;

  `include "port_bench.svh"

  localparam int BEATS = 4;
  localparam int SHORT_WAIT = 100;
  localparam int SATURATED = 1023;
  localparam int LATE_ABOVE = 192;

  localparam logic [15:0] LATE = 16'h0030;
  localparam logic [15:0] LATENCY_MAX = 16'h0034;

  // cycles between the two halves' last beats, on both sides of 1024, 2048, 4096 and above 8192
  int seeds_first [] = '{1000, 1050, 2000, 2050, 2100, 2500, 3000, 3500, 4000, 4090, 4100, 4200, 5000, 6200,
                         8000, 8300, 9000, 12300};
  int tracks_first [] = '{1000, 1050, 2000, 2100, 3000, 4000, 4090, 4200, 5000, 6200, 8300, 9000};
  int list_missing [] = '{500, 900, 1000, 1050, 2000, 2100, 4000, 4200, 8300, 9000};

  logic [7:0] number = 8'd1;
  int         late_expected = 0;
  int         maximum_expected;

  function automatic int latency_of(input logic [127:0] word);
    return int'(word[112:103]);
  endfunction

  function automatic longint saturate(input longint cycles);
    return (cycles > SATURATED) ? SATURATED : cycles;
  endfunction

  // the field against its bounds, and late against the field
  task automatic check_field(input string run, input logic [127:0] word, input logic [7:0] event_number,
                             input longint low, input longint high, input bit missing);
    int field;
    field = latency_of(word);
    if (word[7:0] !== event_number)
      fail($sformatf("%s: decision carries event %0d, %0d expected", run, word[7:0], event_number));
    if (word[119] !== missing)
      fail($sformatf("%s: missing_seeds %0b, %0b expected", run, word[119], missing));
    if (field < low || field > high) begin
      if (low == high)
        fail($sformatf("%s: latency field %0d, %0d expected", run, field, low));
      else
        fail($sformatf("%s: latency field %0d, %0d to %0d expected", run, field, low, high));
    end
    if (word[120] !== (field > LATE_ABOVE))
      fail($sformatf("%s: late %0b with latency field %0d", run, word[120], field));
  endtask

  // a decision counts in LATE and LATENCY_MAX with the field and flag that it should have carried
  task automatic expect_counted(input longint field);
    if (field > LATE_ABOVE)
      late_expected++;
    if (field > maximum_expected)
      maximum_expected = int'(field);
  endtask

  task automatic clear_maximum();
    write_register(LATENCY_MAX, 32'd0);
    maximum_expected = 0;
  endtask

  task automatic check_registers(input string run);
    logic [31:0] value;
    read_register(LATE, value);
    if (value !== 32'(late_expected))
      fail($sformatf("%s: LATE reads %0d, %0d late decisions expected", run, value, late_expected));
    read_register(LATENCY_MAX, value);
    if (value !== 32'(maximum_expected))
      fail($sformatf("%s: LATENCY_MAX reads %0d, %0d expected", run, value, maximum_expected));
  endtask

  // (a) the list waits in the seed store for the tracks
  task automatic seeds_then_tracks(input int gap, input int reference, output int field);
    longint       seed_cycle;
    longint       track_cycle;
    longint       cycle;
    logic [127:0] word;
    string        run;
    clear_maximum();
    send_list(number, SEEDS, seed_cycle);
    idle_until(seed_cycle + gap - BEATS);
    send_tracks(number, BEATS, track_cycle);
    run = $sformatf("case a, list %0d cycles before the tracks", track_cycle - seed_cycle);
    wait_decision(decisions + 1, 1000, cycle, word);
    if (cycle < 0)
      return;
    field = latency_of(word);
    $display("%s: latency field %0d, late %0b, %0d cycles at the pins", run, field, word[120], cycle - track_cycle);
    // the tracks came last, so the field is the latency at the pins
    check_field(run, word, number, saturate(cycle - track_cycle), saturate(cycle - track_cycle), 1'b0);
    if (reference >= 0 && field != reference)
      fail($sformatf("%s: latency field %0d, %0d expected as after a short wait", run, field, reference));
    expect_counted(reference >= 0 ? reference : field);
    check_registers(run);
    number++;
  endtask

  // (b) the track event waits in the track buffer for its list
  task automatic tracks_then_seeds(input int gap, input int reference, output int field);
    longint       seed_cycle;
    longint       track_cycle;
    longint       cycle;
    logic [127:0] word;
    string        run;
    clear_maximum();
    send_tracks(number, BEATS, track_cycle);
    idle_until(track_cycle + gap - SEEDS);
    send_list(number, SEEDS, seed_cycle);
    run = $sformatf("case b, tracks %0d cycles before the list", seed_cycle - track_cycle);
    wait_decision(decisions + 1, 1000, cycle, word);
    if (cycle < 0)
      return;
    field = latency_of(word);
    $display("%s: latency field %0d, late %0b, %0d cycles at the pins", run, field, word[120], cycle - seed_cycle);
    // the field leaves out the seed link's crossing of up to 6 cycles
    check_field(run, word, number, saturate(cycle - seed_cycle - 6), saturate(cycle - seed_cycle), 1'b0);
    if (reference >= 0 && field != reference)
      fail($sformatf("%s: latency field %0d, %0d expected as after a short wait", run, field, reference));
    expect_counted(reference >= 0 ? reference : field);
    check_registers(run);
    number++;
  endtask

  // (c) a track event without a list, decided when a later event's list arrives; that event follows
  task automatic list_never_sent(input int gap);
    longint       seed_cycle;
    longint       track_cycle;
    longint       cycle;
    logic [127:0] word;
    string        run;
    longint       waited;
    clear_maximum();
    send_tracks(number, BEATS, track_cycle);
    idle_until(track_cycle + gap - SEEDS);
    send_list(number + 8'd1, SEEDS, seed_cycle);
    run = $sformatf("case c, tracks %0d cycles before a later list", seed_cycle - track_cycle);
    wait_decision(decisions + 1, 1000, cycle, word);
    if (cycle < 0)
      return;
    waited = cycle - track_cycle;
    $display("%s: latency field %0d, late %0b, %0d cycles after its tracks", run, latency_of(word), word[120],
             waited);
    // Once the event is older than the field can count, the field must be saturated. Below that, a count
    // from its own tracks and one from the later list's arrival are both accepted.
    if (waited > SATURATED) begin
      check_field(run, word, number, SATURATED, SATURATED, 1'b1);
      expect_counted(SATURATED);
    end else begin
      check_field(run, word, number, cycle - seed_cycle - 6, waited, 1'b1);
      expect_counted(latency_of(word));
    end
    number++;

    // the later event, its list first
    idle_until(cycle + 50);
    send_tracks(number, BEATS, track_cycle);
    wait_decision(decisions + 1, 1000, cycle, word);
    if (cycle < 0)
      return;
    run = $sformatf("case c, event after the missing list (gap %0d)", gap);
    check_field(run, word, number, saturate(cycle - track_cycle), saturate(cycle - track_cycle), 1'b0);
    expect_counted(latency_of(word));
    check_registers(run);
    number++;
  endtask

  initial begin
    int reference_a;
    int reference_b;
    int field;

    power_up();
    load_tables();

    // references after a short wait, inside the bound
    seeds_then_tracks(SHORT_WAIT, -1, reference_a);
    tracks_then_seeds(SHORT_WAIT, -1, reference_b);
    if (reference_a > LATE_ABOVE || reference_b > LATE_ABOVE)
      fail($sformatf("latency fields %0d and %0d after a short wait, above %0d", reference_a, reference_b,
                     LATE_ABOVE));
    $display("after %0d cycles: latency field %0d with the list first, %0d with the tracks first", SHORT_WAIT,
             reference_a, reference_b);

    foreach (seeds_first[index]) begin
      seeds_then_tracks(seeds_first[index], reference_a, field);
      idle_until(core_cycle + 50);
    end
    foreach (tracks_first[index]) begin
      tracks_then_seeds(tracks_first[index], reference_b, field);
      idle_until(core_cycle + 50);
    end
    foreach (list_missing[index]) begin
      list_never_sent(list_missing[index]);
      idle_until(core_cycle + 50);
    end
    finish_bench("latency after long waits");
  end

  initial begin
    #1ms;
    fail("watchdog");
    finish_bench("latency after long waits");
  end

endmodule
