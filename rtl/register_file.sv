module register_file #(
  parameter int SEED_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         register_write,
  input  logic [3:0]   register_index,
  input  logic [31:0]  register_data,
  input  logic [3:0]   register_strobe,
  output logic         register_mapped,
  output logic         register_writable,
  output logic [31:0]  register_read_data,

  input  logic [1:0]   slots_full,
  input  logic [1:0]   halves_complete,
  input  logic         gather_busy,
  input  logic         fit_busy,
  input  logic         dec_valid,
  input  logic [127:0] dec_data,

  output logic [18:0]  cone_r2,
  output logic [24:0]  chi2_max,
  output logic [12:0]  d0_max,
  output logic [31:0]  mass2_min,
  output logic [31:0]  mass2_max,
  output logic [22:0]  quality,
  output logic [12:0]  seed_et_min
);

  localparam int ENGINES = SEED_SLOTS / 2;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONFIG = 4'd1;
  localparam logic [3:0] INDEX_CONE_R2 = 4'd2;
  localparam logic [3:0] INDEX_CHI2_MAX = 4'd3;
  localparam logic [3:0] INDEX_D0_MAX = 4'd4;
  localparam logic [3:0] INDEX_MASS2_MIN = 4'd5;
  localparam logic [3:0] INDEX_MASS2_MAX = 4'd6;
  localparam logic [3:0] INDEX_QUALITY = 4'd7;
  localparam logic [3:0] INDEX_SEED_ET_MIN = 4'd8;
  localparam logic [3:0] INDEX_EVENTS = 4'd9;
  localparam logic [3:0] INDEX_ACCEPTS = 4'd10;
  localparam logic [3:0] INDEX_ERRORS = 4'd11;
  localparam logic [3:0] INDEX_LATE = 4'd12;
  localparam logic [3:0] INDEX_LATENCY_MAX = 4'd13;
  localparam logic [3:0] INDEX_STATUS = 4'd14;

  localparam logic [31:0] IDENTIFIER = 32'h47464456;

  assign register_mapped = register_index != 4'd15;
  assign register_writable = (register_index >= INDEX_CONE_R2 && register_index <= INDEX_SEED_ET_MIN)
                          || register_index == INDEX_LATENCY_MAX;

  logic [15:0] write_select;

  for (genvar index = 0; index < 16; index++) begin : g_select
    assign write_select[index] = register_write && register_index == 4'(index);
  end

  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++)
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    return merged;
  endfunction

  // cut registers, one clock gate each
  logic        cone_r2_clk;
  logic [31:0] cone_r2_merged;

  assign cone_r2_merged = merge_bytes({13'd0, cone_r2}, register_data, register_strobe);

  clock_gate u_cone_r2_gate (
    .clk(clk),
    .enable(write_select[INDEX_CONE_R2] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(cone_r2_clk)
  );

  always_ff @(posedge cone_r2_clk)
    if (!rst_n)
      cone_r2 <= 19'd68017;
    else
      cone_r2 <= cone_r2_merged[18:0];

  logic        chi2_max_clk;
  logic [31:0] chi2_max_merged;

  assign chi2_max_merged = merge_bytes({7'd0, chi2_max}, register_data, register_strobe);

  clock_gate u_chi2_max_gate (
    .clk(clk),
    .enable(write_select[INDEX_CHI2_MAX] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(chi2_max_clk)
  );

  always_ff @(posedge chi2_max_clk)
    if (!rst_n)
      chi2_max <= 25'h1FFFFFF;
    else
      chi2_max <= chi2_max_merged[24:0];

  logic        d0_max_clk;
  logic [31:0] d0_max_merged;

  assign d0_max_merged = merge_bytes({19'd0, d0_max}, register_data, register_strobe);

  clock_gate u_d0_max_gate (
    .clk(clk),
    .enable(write_select[INDEX_D0_MAX] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(d0_max_clk)
  );

  always_ff @(posedge d0_max_clk)
    if (!rst_n)
      d0_max <= 13'd4096;
    else
      d0_max <= d0_max_merged[12:0];

  logic        mass2_min_clk;
  logic [31:0] mass2_min_merged;

  assign mass2_min_merged = merge_bytes(mass2_min, register_data, register_strobe);

  clock_gate u_mass2_min_gate (
    .clk(clk),
    .enable(write_select[INDEX_MASS2_MIN] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(mass2_min_clk)
  );

  always_ff @(posedge mass2_min_clk)
    if (!rst_n)
      mass2_min <= 32'd0;
    else
      mass2_min <= mass2_min_merged[31:0];

  logic        mass2_max_clk;
  logic [31:0] mass2_max_merged;

  assign mass2_max_merged = merge_bytes(mass2_max, register_data, register_strobe);

  clock_gate u_mass2_max_gate (
    .clk(clk),
    .enable(write_select[INDEX_MASS2_MAX] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(mass2_max_clk)
  );

  always_ff @(posedge mass2_max_clk)
    if (!rst_n)
      mass2_max <= 32'hFFFFFFFF;
    else
      mass2_max <= mass2_max_merged[31:0];

  logic        quality_clk;
  logic [31:0] quality_merged;

  assign quality_merged = merge_bytes({9'd0, quality}, register_data, register_strobe);

  clock_gate u_quality_gate (
    .clk(clk),
    .enable(write_select[INDEX_QUALITY] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(quality_clk)
  );

  always_ff @(posedge quality_clk)
    if (!rst_n)
      quality <= 23'h0027FF;
    else
      quality <= quality_merged[22:0];

  logic        seed_et_min_clk;
  logic [31:0] seed_et_min_merged;

  assign seed_et_min_merged = merge_bytes({19'd0, seed_et_min}, register_data, register_strobe);

  clock_gate u_seed_et_min_gate (
    .clk(clk),
    .enable(write_select[INDEX_SEED_ET_MIN] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(seed_et_min_clk)
  );

  always_ff @(posedge seed_et_min_clk)
    if (!rst_n)
      seed_et_min <= 13'd0;
    else
      seed_et_min <= seed_et_min_merged[12:0];

  // decision counters
  logic        counter_clk;
  logic [31:0] events;
  logic [31:0] accepts;
  logic [31:0] errors;
  logic [31:0] late;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(dec_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk)
    if (!rst_n) begin
      events <= 32'd0;
      accepts <= 32'd0;
      errors <= 32'd0;
      late <= 32'd0;
    end else begin
      events <= events + 32'd1;
      accepts <= accepts + {31'd0, dec_data[8]};
      errors <= errors + {31'd0, dec_data[119:113] != 7'd0};
      late <= late + {31'd0, dec_data[120]};
    end

  // a clear in the cycle of a decision keeps that decision's latency
  logic [9:0] latency;
  logic [9:0] latency_max;

  assign latency = dec_data[112:103];

  always_ff @(posedge clk)
    if (!rst_n)
      latency_max <= 10'd0;
    else if (write_select[INDEX_LATENCY_MAX])
      latency_max <= dec_valid ? latency : 10'd0;
    else if (dec_valid && latency > latency_max)
      latency_max <= latency;

  // status, registered so that reads do not time through the gatherer
  logic [5:0] status;

  always_ff @(posedge clk)
    status <= {fit_busy, gather_busy, halves_complete, slots_full};

  // read back
  always_comb
    case (register_index)
      INDEX_ID: register_read_data = IDENTIFIER;
      INDEX_CONFIG: register_read_data = {25'd0, 3'(ENGINES), 4'(SEED_SLOTS)};
      INDEX_CONE_R2: register_read_data = {13'd0, cone_r2};
      INDEX_CHI2_MAX: register_read_data = {7'd0, chi2_max};
      INDEX_D0_MAX: register_read_data = {19'd0, d0_max};
      INDEX_MASS2_MIN: register_read_data = mass2_min;
      INDEX_MASS2_MAX: register_read_data = mass2_max;
      INDEX_QUALITY: register_read_data = {9'd0, quality};
      INDEX_SEED_ET_MIN: register_read_data = {19'd0, seed_et_min};
      INDEX_EVENTS: register_read_data = events;
      INDEX_ACCEPTS: register_read_data = accepts;
      INDEX_ERRORS: register_read_data = errors;
      INDEX_LATE: register_read_data = late;
      INDEX_LATENCY_MAX: register_read_data = {22'd0, latency_max};
      INDEX_STATUS: register_read_data = {26'd0, status};
      default: register_read_data = 32'd0;
    endcase

endmodule
