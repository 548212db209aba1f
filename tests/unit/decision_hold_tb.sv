module decision_hold_tb;

  `include "port_bench.svh"

  localparam int BEATS = 4;
  // pin assertions relative to the edge that loads the decision, in whole cycles
  localparam int FIRST_OFFSET = -9;
  localparam int LAST_OFFSET = 3;
  // also five clk_seed cycles
  localparam int RESET_CYCLES = 8;

  // dec_data may change only at an edge that also raises dec_valid
  logic [127:0] held;
  bit           holding = 1'b0;
  int           changes_seen = 0;

  always @(posedge clk_core) begin
    if (holding && dec_valid === 1'b0 && dec_data !== held) begin
      changes_seen++;
      fail($sformatf("dec_data changed while dec_valid low (rst_core_n %0b): 0x%032h to 0x%032h", rst_core_n,
                     held, dec_data));
    end
    if (dec_valid === 1'b1)
      holding = 1'b1;
    held = dec_data;
  end

  // fields that hold no timing, no event number and no reset flag
  function automatic logic [127:0] content(input logic [127:0] word);
    word[7:0] = '0;
    word[112:103] = '0;
    word[117] = 1'b0;
    word[120] = 1'b0;
    return word;
  endfunction

  logic [7:0] number = 8'd1;
  bit         after_reset = 1'b1;

  task automatic decide_one(output longint track_cycle, output longint cycle, output logic [127:0] word);
    longint seed_cycle;
    send_list(number, SEEDS, seed_cycle);
    idle_until(seed_cycle + 20);
    send_tracks(number, BEATS, track_cycle);
    wait_decision(decisions + 1, 400, cycle, word);
    if (word[7:0] !== number)
      fail($sformatf("decision for event %0d carries event %0d", number, word[7:0]));
    if (word[117] !== after_reset)
      fail($sformatf("event %0d: reset_error %0b, %0b expected", number, word[117], after_reset));
    after_reset = 1'b0;
    number++;
  endtask

  initial begin
    longint       track_cycle;
    longint       cycle;
    logic [127:0] first_word;
    logic [127:0] word;
    int           load_delay;
    int           dropped;
    int           sent;

    power_up();
    load_tables();

    // the same event twice: its decision and the load edge of a later one
    decide_one(track_cycle, cycle, first_word);
    idle_until(cycle + 40);
    decide_one(track_cycle, cycle, word);
    load_delay = int'(cycle - 1 - track_cycle);
    $display("decision loaded %0d cycles after the last track beat", load_delay);
    if (content(word) !== content(first_word))
      fail("the same event decided twice gave different words");
    idle_until(cycle + 40);

    dropped = 0;
    sent = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      longint list_cycle;
      longint load_edge;
      int     decided;

      // an event decided normally, then the one that the reset meets
      decide_one(track_cycle, cycle, word);
      if (content(word) !== content(first_word))
        fail($sformatf("offset %0d: first event after reset decided differently from power-up", offset));
      idle_until(cycle + 40);
      decided = decisions;
      send_list(number, SEEDS, list_cycle);
      idle_until(list_cycle + 20);
      send_tracks(number, BEATS, track_cycle);
      load_edge = track_cycle + load_delay;
      idle_until(load_edge + offset);
      #(0.37 * core_period);
      rst_core_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      #(0.29 * core_period);
      rst_core_n = 1'b1;
      after_reset = 1'b1;
      repeat (40) @(posedge clk_core);
      if (decisions > decided) begin
        sent++;
        $display("offset %0d: event %0d decided before the reset acted", offset, number);
        if (decision_cycle[decided] - 1 != load_edge)
          fail($sformatf("offset %0d: decision loaded at edge %0d, %0d expected", offset,
                         decision_cycle[decided] - 1, load_edge));
      end else begin
        dropped++;
        $display("offset %0d: event %0d dropped by the reset", offset, number);
      end
      number++;
    end

    // the sweep must reach both sides of the load edge
    if (dropped == 0 || sent == 0)
      fail($sformatf("reset sweep did not straddle the decision: %0d dropped, %0d decided", dropped, sent));
    $display("%0d offsets, %0d events dropped, %0d decided, %0d changes of dec_data with dec_valid low",
             LAST_OFFSET - FIRST_OFFSET + 1, dropped, sent, changes_seen);
    finish_bench("decision hold");
  end

  initial begin
    #200us;
    fail("watchdog");
    finish_bench("decision hold");
  end

endmodule
