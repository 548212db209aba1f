module seed_fifo_tb;

  localparam int SLOTS = 8;
  localparam int WORDS = 16;
  localparam int ROUNDS = 48;
  parameter real CORE_HALF = 0.43475;

  `include "seed_link_harness.svh"

  typedef struct {
    logic [7:0]  number;
    int          count;
    logic [36:0] seeds [SLOTS];
    logic        reset_error;
  } list_t;

  list_t       lists [$];
  logic [46:0] words [$];
  list_t       current;
  bit          first_list = 1'b1;
  int          errors = 0;
  int          accepted = 0;
  int          words_read = 0;
  int          lists_checked = 0;
  bit          releasing = 1'b0;

  // sender, from one falling edge of clk_seed to the next
  task automatic send(logic keep, logic last, logic [7:0] number, logic [36:0] data);
    seed_valid = 1'b1;
    seed_keep = keep;
    seed_last = last;
    seed_event = number;
    seed_data = {27'($urandom), data};
    while (!seed_ready)
      @(negedge seed_clk);
    @(negedge seed_clk);
    seed_valid = 1'b0;
    accepted++;
    words.push_back({keep, last, number, data});
    if (keep) begin
      if (current.count < SLOTS)
        current.seeds[current.count] = data;
      current.count++;
    end
    if (last) begin
      current.number = number;
      current.reset_error = first_list;
      first_list = 1'b0;
      lists.push_back(current);
      current.count = 0;
    end
  endtask

  // a list of the given length, every word unique in the round
  logic [7:0] next_number = 8'd1;

  task automatic send_list(int length, int round, ref int position);
    for (int index = 0; index < length; index++) begin
      bit last;
      last = index == length - 1;
      send(($urandom % 5 != 0) || last, last, last ? next_number : 8'($urandom),
           {8'(round), 5'(position), 24'($urandom)});
      position++;
    end
    next_number++;
  endtask

  // every word the core side takes, against the words in order of writing
  always @(negedge clk)
    if (core_rst_n && dut.read) begin
      if (words.size() == 0) begin
        errors++;
        $error("word %h read, none written", dut.word);
      end else begin
        logic [46:0] expected;
        expected = words.pop_front();
        if (dut.word !== expected) begin
          errors++;
          $error("word %0d read as %h, written %h", words_read, dut.word, expected);
        end
      end
      words_read++;
    end

  // stored lists, taken only while releasing
  always @(negedge clk) begin
    list_release = 1'b0;
    if (core_rst_n && releasing && list_valid) begin
      if (lists.size() == 0) begin
        errors++;
        $error("list %0d stored, none sent", list_number);
      end else begin
        list_t head;
        head = lists.pop_front();
        if (list_number !== head.number
            || list_count !== 4'((head.count > SLOTS) ? SLOTS : head.count)
            || list_seed_overflow !== (head.count > SLOTS)
            || list_reset_error !== head.reset_error) begin
          errors++;
          $error("list %0d count %0d overflow %0d reset_error %0d, sent %0d with %0d seeds",
                 list_number, list_count, list_seed_overflow, list_reset_error, head.number, head.count);
        end
        for (int slot = 0; slot < SLOTS && slot < head.count; slot++)
          if (list_seeds[37*slot +: 37] !== head.seeds[slot]) begin
            errors++;
            $error("list %0d seed %0d", head.number, slot);
          end
      end
      lists_checked++;
      list_release = 1'b1;
    end
  end

  task automatic wait_for(ref bit done, input int limit, input string what);
    for (int cycle = 0; cycle < limit && !done; cycle++)
      @(negedge seed_clk);
    if (!done) begin
      errors++;
      $error("round timed out waiting for %s", what);
    end
  endtask

  bit both_stored;
  bit drained;

  always @(negedge seed_clk) begin
    both_stored = halves_complete == 2'b11;
    drained = words.size() == 0 && lists.size() == 0 && !list_valid;
  end

  // Each round first stores two lists so that the core side stops reading, then fills all sixteen
  // words, then releases. The first word of the full FIFO moves on by one word each round, so that
  // every word is written after every other while both are still unread.
  initial begin
    int position;
    #20;
    rst_core_n = 1'b1;
    rst_seed_n = 1'b1;
    #10;
    @(negedge seed_clk);
    position = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      int lead;
      int split;
      int read_before;
      int ready_high;

      if (round >= WORDS)
        seed_half = 0.2 + 0.01 * real'($urandom % 130);

      // two lists to hold the core side back
      releasing = 1'b0;
      lead = 2 + (round + 2 * WORDS - position - 2) % WORDS;
      send_list(lead / 2, round, position);
      send_list(lead - lead / 2, round, position);
      wait_for(both_stored, 200, "two stored lists");
      read_before = words_read;

      // sixteen words, in two lists
      split = 1 + $urandom % (WORDS - 1);
      send_list(split, round, position);
      send_list(WORDS - split, round, position);

      // full: no room for another word, and nothing taken by the core side
      ready_high = 0;
      repeat (40) begin
        @(negedge seed_clk);
        if (seed_ready)
          ready_high++;
      end
      if (ready_high != 0 || dut.seed_occupancy != 5'(WORDS) || words_read != read_before) begin
        errors++;
        $error("round %0d: full FIFO holds %0d words, ready %0d times, %0d words read",
               round, dut.seed_occupancy, ready_high, words_read - read_before);
      end

      // drain
      releasing = 1'b1;
      wait_for(drained, 400, "the drain");
      position = position % WORDS;
    end

    #50;
    if (words.size() != 0 || lists.size() != 0) begin
      errors++;
      $error("%0d words and %0d lists never arrived", words.size(), lists.size());
    end
    if (errors == 0)
      $display("BENCH PASS words %0d read, lists checked %0d", words_read, lists_checked);
    else
      $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog, words read %0d", words_read);
    $finish;
  end

endmodule
