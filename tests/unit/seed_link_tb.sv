module seed_link_tb;

  localparam int SLOTS = 8;
  parameter real CORE_HALF = 0.43475;

  `include "seed_link_harness.svh"

  // expected lists
  typedef struct {
    logic [7:0]  number;
    int          count;
    logic [36:0] seeds [16];
    logic        reset_error;
    int          epoch;
    logic [11:0] accepted_time;
  } list_t;

  list_t expected [$];
  int    errors = 0;
  int    lists_checked = 0;
  int    cuts = 0;
  int    epoch = 0;
  bit    window = 1'b0;
  bit    expect_reset_error = 1'b1;
  bit    sending = 1'b0;
  int    consumer_delay = 0;
  int    crossing_max = 0;
  int    crossing_min = 4095;
  bit    crossing_measured = 1'b0;
  int    ready_in_reset = 0;

  // sender on clk_seed
  list_t      current;
  int         planned;
  int         sent;
  logic [7:0] next_number = 8'd1;
  logic       seed_ready_sampled;

  always @(posedge seed_clk)
    seed_ready_sampled <= seed_ready;

  task automatic new_list;
    current.number = next_number;
    next_number = next_number + 8'd1;
    current.count = 0;
    planned = ($urandom % 4 == 0) ? int'($urandom % 13) : int'($urandom % (SLOTS + 1));
    sent = 0;
  endtask

  task automatic drive_beat;
    seed_valid = 1'b1;
    seed_keep = (sent < planned) && ($urandom % 6 != 0);
    seed_last = (sent >= planned) || (sent == planned - 1 && seed_keep);
    seed_event = seed_last ? current.number : 8'($urandom);
    seed_data = {$urandom, $urandom};
  endtask

  // beats taken before a reset ends are lost, and the list goes on as a tail
  initial begin
    new_list();
    forever begin
      @(posedge seed_clk);
      #0.01;
      if (seed_valid && seed_ready_sampled) begin
        if (seed_keep) begin
          if (current.count < 16)
            current.seeds[current.count] = seed_data[36:0];
          current.count++;
          sent++;
        end
        if (seed_last) begin
          current.epoch = window ? -1 : epoch;
          current.reset_error = expect_reset_error;
          current.accepted_time = timestamp;
          expected.push_back(current);
          if (!window)
            expect_reset_error = 1'b0;
          new_list();
        end
        seed_valid = 1'b0;
      end
      if (!seed_valid && sending && ($urandom % 4 == 0))
        drive_beat();
    end
  end

  // consumer on clk_core
  int last_popped_number = -1;
  bit cut_pending = 1'b0;
  int cut_epoch;
  bit cut_valid;
  int cut_number;
  int wait_cycles = 0;

  task automatic check_list;
    list_t head;
    bit    found;
    int    crossing;
    found = 1'b0;
    while (expected.size() > 0 && !found) begin
      head = expected.pop_front();
      if (head.number == list_number)
        found = 1'b1;
      else if (head.epoch == epoch) begin
        errors++;
        $error("list %0d lost or out of order, got %0d", head.number, list_number);
      end
    end
    if (!found) begin
      errors++;
      $error("unexpected list %0d", list_number);
      return;
    end
    lists_checked++;
    if (cut_pending && head.epoch >= cut_epoch) begin
      if (cut_valid != (last_popped_number >= 0) || (cut_valid && cut_number != last_popped_number)) begin
        errors++;
        $error("seed cut reported %0d/%0d, last list %0d", cut_valid, cut_number, last_popped_number);
      end
      cut_pending = 1'b0;
    end
    last_popped_number = head.number;
    if (list_count != 4'((head.count > SLOTS) ? SLOTS : head.count)
        || list_seed_overflow != (head.count > SLOTS)
        || (head.epoch >= 0 && list_reset_error != head.reset_error)) begin
      errors++;
      $error("list %0d: count %0d overflow %0d reset_error %0d, expected %0d seeds reset_error %0d",
             list_number, list_count, list_seed_overflow, list_reset_error, head.count, head.reset_error);
    end
    for (int s = 0; s < SLOTS && s < head.count; s++)
      if (list_seeds[37*s +: 37] !== head.seeds[s]) begin
        errors++;
        $error("list %0d seed %0d", list_number, s);
      end
    crossing = int'(12'(list_time - head.accepted_time));
    if (head.epoch >= 0 && (crossing == 0 || crossing > 2048)) begin
      errors++;
      $error("list %0d stamped %0d, last beat at %0d", list_number, list_time, head.accepted_time);
    end
    if (crossing_measured && head.epoch >= 0) begin
      if (crossing > crossing_max)
        crossing_max = crossing;
      if (crossing < crossing_min)
        crossing_min = crossing;
    end
  endtask

  always @(posedge clk) begin
    #0.01;
    list_release = 1'b0;
    if (!core_rst_n) begin
      last_popped_number = -1;
      cut_pending = 1'b0;
    end
    if (seed_cut && sending) begin
      cuts++;
      cut_pending = 1'b1;
      cut_epoch = epoch;
      cut_valid = seed_cut_last_valid;
      cut_number = seed_cut_last_number;
    end
    if (core_rst_n && list_valid) begin
      if (wait_cycles >= consumer_delay) begin
        check_list();
        list_release = 1'b1;
        wait_cycles = 0;
      end else
        wait_cycles++;
    end
  end

  // seed_ready must be low after an edge that saw a reset on the seed side
  logic reset_seen = 1'b1;

  always @(posedge seed_clk)
    reset_seen <= !seed_rst_n || !seed_core_rst_n;

  always @(negedge seed_clk)
    if (reset_seen && seed_ready)
      ready_in_reset++;

  task automatic run_lists(int count);
    int target;
    target = lists_checked + count;
    while (lists_checked < target)
      @(posedge clk);
  endtask

  task automatic pulse_reset(bit core, bit seed, real length);
    epoch++;
    window = 1'b1;
    if (core)
      rst_core_n = 1'b0;
    if (seed)
      rst_seed_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_seed_n = 1'b1;
    current.count = 0;
    if (core)
      expect_reset_error = 1'b1;
    window = 1'b0;
  endtask

  int seed_cuts_expected = 0;

  initial begin
    #20;
    rst_core_n = 1'b1;
    rst_seed_n = 1'b1;
    #10;
    sending = 1'b1;

    // nominal clocks, quick consumer
    crossing_measured = 1'b1;
    run_lists(200);
    crossing_measured = 1'b0;

    // random clock ratios and consumer speeds
    for (int phase = 0; phase < 8; phase++) begin
      seed_half = 0.15 + 0.01 * real'($urandom % 160);
      consumer_delay = (phase % 2) ? int'($urandom % 40) : 0;
      run_lists(60);
    end
    seed_half = 0.64;

    // each reset alone in mid-traffic, then both, then the shortest allowed
    for (int round = 0; round < 12; round++) begin
      consumer_delay = int'($urandom % 20);
      #(real'($urandom % 200));
      case (round % 4)
        0: begin
          pulse_reset(1'b0, 1'b1, 4.0 + real'($urandom % 40));
          seed_cuts_expected++;
        end
        1: pulse_reset(1'b1, 1'b0, 3.0 + real'($urandom % 40));
        2: pulse_reset(1'b1, 1'b1, 4.0 + real'($urandom % 40));
        default: begin
          pulse_reset(1'b0, 1'b1, 3.0 * 2.0 * seed_half);
          seed_cuts_expected++;
        end
      endcase
      run_lists(30);
    end

    // drain
    sending = 1'b0;
    #200;
    foreach (expected[index])
      if (expected[index].epoch == epoch) begin
        errors++;
        $error("list %0d never arrived", expected[index].number);
      end
    if (cuts != seed_cuts_expected) begin
      errors++;
      $error("seed cut pulses %0d, expected %0d", cuts, seed_cuts_expected);
    end
    if (ready_in_reset != 0) begin
      errors++;
      $error("seed_ready high in reset %0d times", ready_in_reset);
    end
    $display("seed list crossing, last beat to store: %0d to %0d core cycles", crossing_min, crossing_max);
    if (errors == 0)
      $display("BENCH PASS lists checked %0d", lists_checked);
    else
      $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog, lists checked %0d", lists_checked);
    $finish;
  end

endmodule
