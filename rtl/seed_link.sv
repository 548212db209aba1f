module seed_link #(
  parameter int SEED_SLOTS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     seed_rst_n,
  input  logic                     scan_en,
  input  logic [11:0]              timestamp,

  input  logic                     seed_clk,
  input  logic                     seed_clk_rst_n,
  input  logic                     seed_clk_core_rst_n,
  input  logic                     seed_valid,
  output logic                     seed_ready,
  input  logic                     seed_keep,
  input  logic                     seed_last,
  input  logic [7:0]               seed_event,
  input  logic [63:0]              seed_data,

  output logic                     list_valid,
  output logic [7:0]               list_number,
  output logic [3:0]               list_count,
  output logic                     list_seed_overflow,
  output logic                     list_reset_error,
  output logic [11:0]              list_time,
  output logic [SEED_SLOTS*37-1:0] list_seeds,
  input  logic                     list_release,

  output logic                     seed_cut,
  output logic                     seed_cut_last_valid,
  output logic [7:0]               seed_cut_last_number,
  output logic [1:0]               halves_complete
);

  // either reset clears both pointers, but each side leaves reset at its own time, so each
  // side waits a few cycles more until the other side's cleared pointer has crossed
  localparam logic [1:0] SEED_HOLD = 2'd3;
  localparam logic [2:0] CORE_HOLD = 3'd7;

  // seed side

  logic        seed_link_reset;
  logic        in_valid;
  logic        in_keep;
  logic        in_last;
  logic [7:0]  in_event;
  logic [36:0] in_data;

  assign seed_link_reset = !seed_clk_rst_n || !seed_clk_core_rst_n;

  // pin registers
  always_ff @(posedge seed_clk)
    if (seed_link_reset)
      in_valid <= 1'b0;
    else
      in_valid <= seed_valid & seed_ready;

  always_ff @(posedge seed_clk) begin
    in_keep <= seed_keep;
    in_last <= seed_last;
    in_event <= seed_event;
    in_data <= seed_data[36:0];
  end

  // fifo words
  logic [46:0] memory [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  wr_gray;

  always_ff @(posedge seed_clk)
    if (in_valid)
      memory[write_pointer[3:0]] <= {in_keep, in_last, in_event, in_data};

  assign write_pointer_next = write_pointer + {4'd0, in_valid};

  always_ff @(posedge seed_clk)
    if (seed_link_reset) begin
      write_pointer <= 5'd0;
      wr_gray <= 5'd0;
    end else begin
      write_pointer <= write_pointer_next;
      wr_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end

  // read pointer crossing
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_seed;
  logic [4:0] read_pointer_seen;

  synchronizer #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(seed_clk),
    .data_in(rd_gray),
    .data_out(rd_gray_seed)
  );

  always_comb
    for (int position = 0; position < 5; position++)
      read_pointer_seen[position] = ^(rd_gray_seed >> position);

  // ready counts the word in the pin register and one more that may arrive now
  logic [1:0] seed_hold;
  logic [4:0] seed_used;

  assign seed_used = write_pointer + {4'd0, in_valid} + {4'd0, seed_ready} - read_pointer_seen;

  always_ff @(posedge seed_clk)
    if (seed_link_reset) begin
      seed_hold <= SEED_HOLD;
      seed_ready <= 1'b0;
    end else begin
      if (seed_hold != 2'd0)
        seed_hold <= seed_hold - 2'd1;
      seed_ready <= (seed_hold == 2'd0) && !seed_used[4];
    end

  // core side

  logic        core_link_reset;
  logic [4:0]  wr_gray_core;
  logic [4:0]  write_pointer_seen;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [2:0]  core_hold;

  assign core_link_reset = !rst_n || !seed_rst_n;

  synchronizer #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(clk),
    .data_in(wr_gray),
    .data_out(wr_gray_core)
  );

  always_comb
    for (int position = 0; position < 5; position++)
      write_pointer_seen[position] = ^(wr_gray_core >> position);

  // fifo read into the store
  logic        fill_half;
  logic        read_half;
  logic [1:0]  complete;
  logic [3:0]  fill_count;
  logic        fill_overflow;
  logic        read;
  logic [46:0] word;
  logic        word_keep;
  logic        word_last;
  logic [7:0]  word_event;
  logic [36:0] word_data;
  logic        store_full;
  logic        completing;
  logic [3:0]  count_total;
  logic        overflow_total;

  assign read = !core_link_reset
             && (core_hold == 3'd0)
             && (write_pointer_seen != read_pointer)
             && !complete[fill_half];

  // the word was written at least two core cycles before its pointer is seen here
  assign word = memory[read_pointer[3:0]];
  assign word_keep = word[46];
  assign word_last = word[45];
  assign word_event = word[44:37];
  assign word_data = word[36:0];

  assign store_full = fill_count == 4'(SEED_SLOTS);
  assign completing = read & word_last;
  assign count_total = fill_count + {3'd0, word_keep & !store_full};
  assign overflow_total = fill_overflow | (word_keep & store_full);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk)
    if (core_link_reset) begin
      read_pointer <= 5'd0;
      rd_gray <= 5'd0;
      core_hold <= CORE_HOLD;
      fill_count <= 4'd0;
      fill_overflow <= 1'b0;
    end else begin
      if (core_hold != 3'd0)
        core_hold <= core_hold - 3'd1;
      if (read) begin
        read_pointer <= read_pointer_next;
        rd_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        if (word_last) begin
          fill_count <= 4'd0;
          fill_overflow <= 1'b0;
        end else begin
          fill_count <= count_total;
          fill_overflow <= overflow_total;
        end
      end
    end

  // store halves, used in turn
  logic first_list;
  logic last_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      complete <= 2'b00;
      fill_half <= 1'b0;
      read_half <= 1'b0;
      first_list <= 1'b1;
      last_valid <= 1'b0;
    end else begin
      if (completing) begin
        complete[fill_half] <= 1'b1;
        fill_half <= ~fill_half;
        first_list <= 1'b0;
        last_valid <= 1'b1;
      end
      if (list_release) begin
        complete[read_half] <= 1'b0;
        read_half <= ~read_half;
      end
    end

  logic [7:0]  half_number [2];
  logic [3:0]  half_count [2];
  logic        half_overflow [2];
  logic        half_reset_error [2];
  logic [11:0] half_time [2];
  logic [7:0]  last_number;

  always_ff @(posedge clk)
    if (completing) begin
      half_number[fill_half] <= word_event;
      half_count[fill_half] <= count_total;
      half_overflow[fill_half] <= overflow_total;
      half_reset_error[fill_half] <= first_list;
      half_time[fill_half] <= timestamp;
      last_number <= word_event;
    end

  // seeds, one clock gate per slot
  logic [SEED_SLOTS*37-1:0] half_seeds [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slot = 0; slot < SEED_SLOTS; slot++) begin : g_slot
      logic        slot_clk;
      logic [36:0] seed;

      clock_gate u_gate (
        .clk(clk),
        .enable(read && word_keep && fill_half == 1'(half) && fill_count == 4'(slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk)
        seed <= word_data;

      assign half_seeds[half][37*slot +: 37] = seed;
    end
  end

  assign list_valid = complete[read_half];
  assign list_number = half_number[read_half];
  assign list_count = half_count[read_half];
  assign list_seed_overflow = half_overflow[read_half];
  assign list_reset_error = half_reset_error[read_half];
  assign list_time = half_time[read_half];
  assign list_seeds = half_seeds[read_half];
  assign halves_complete = complete;

  // seed reset seen by the core
  // a seed reset that starts inside a core reset gives no pulse
  logic seed_rst_previous;
  logic seed_rst_falling;

  assign seed_rst_falling = seed_rst_previous & !seed_rst_n;

  always_ff @(posedge clk)
    seed_rst_previous <= seed_rst_n;

  always_ff @(posedge clk)
    if (!rst_n) begin
      seed_cut <= 1'b0;
      seed_cut_last_valid <= 1'b0;
    end else begin
      seed_cut <= seed_rst_falling;
      if (seed_rst_falling)
        seed_cut_last_valid <= last_valid;
    end

  always_ff @(posedge clk)
    if (rst_n && seed_rst_falling)
      seed_cut_last_number <= last_number;

  logic [4:0] seed_occupancy;
  logic [4:0] core_occupancy;

  assign seed_occupancy = write_pointer - read_pointer_seen;
  assign core_occupancy = write_pointer_seen - read_pointer;

  fifo_no_overflow : assert property (@(posedge seed_clk) disable iff (seed_link_reset !== 1'b0) (seed_hold == 2'd0) |-> seed_occupancy <= 5'd16);
  fifo_no_underflow : assert property (@(posedge clk) disable iff (core_link_reset !== 1'b0) (core_hold == 3'd0) |-> core_occupancy <= 5'd16);
  ready_low_in_reset : assert property (@(posedge seed_clk) seed_link_reset |=> !seed_ready);
  store_count_in_range : assert property (@(posedge clk) disable iff (core_link_reset !== 1'b0) fill_count <= 4'(SEED_SLOTS));
  release_of_complete_list : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) list_release |-> list_valid);

endmodule
