  logic clk = 1'b0;
  logic seed_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_seed_n = 1'b0;
  real  seed_half = 0.64;

  always #(CORE_HALF) clk = ~clk;
  always #(seed_half) seed_clk = ~seed_clk;

  // reset synchronisers as in the top
  logic core_rst_n;
  logic core_seed_rst_n;
  logic seed_rst_n;
  logic seed_core_rst_n;

  reset_synchronizer u_core_reset (.clk(clk), .rst_in_n(rst_core_n), .rst_n(core_rst_n));
  reset_synchronizer u_core_seed_reset (.clk(clk), .rst_in_n(rst_seed_n), .rst_n(core_seed_rst_n));
  reset_synchronizer u_seed_reset (.clk(seed_clk), .rst_in_n(rst_seed_n), .rst_n(seed_rst_n));
  reset_synchronizer u_seed_core_reset (.clk(seed_clk), .rst_in_n(rst_core_n), .rst_n(seed_core_rst_n));

  logic [11:0] timestamp;

  always_ff @(posedge clk)
    if (!core_rst_n)
      timestamp <= 12'd0;
    else
      timestamp <= timestamp + 12'd1;

  logic                seed_valid = 1'b0;
  logic                seed_ready;
  logic                seed_keep = 1'b0;
  logic                seed_last = 1'b0;
  logic [7:0]          seed_event = 8'd0;
  logic [63:0]         seed_data = 64'd0;
  logic                list_valid;
  logic [7:0]          list_number;
  logic [3:0]          list_count;
  logic                list_seed_overflow;
  logic                list_reset_error;
  logic [11:0]         list_time;
  logic                list_aged;
  logic [SLOTS*37-1:0] list_seeds;
  logic                list_release = 1'b0;
  logic                seed_cut;
  logic                seed_cut_last_valid;
  logic [7:0]          seed_cut_last_number;
  logic [1:0]          halves_complete;

  seed_link #(
    .SEED_SLOTS(SLOTS)
  ) dut (
    .clk(clk),
    .rst_n(core_rst_n),
    .seed_rst_n(core_seed_rst_n),
    .scan_en(1'b0),
    .timestamp(timestamp),
    .seed_clk(seed_clk),
    .seed_clk_rst_n(seed_rst_n),
    .seed_clk_core_rst_n(seed_core_rst_n),
    .*
  );
