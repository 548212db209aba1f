module table_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         response_toggle,
  output logic         response_error,
  output logic [31:0]  response_data,

  output logic         register_write,
  output logic [3:0]   register_index,
  output logic [31:0]  register_data,
  output logic [3:0]   register_strobe,
  input  logic         register_mapped,
  input  logic         register_writable,
  input  logic [31:0]  register_read_data,

  input  logic         lookup,
  output logic         table_stall,
  output logic [3:0]   table_access,
  output logic [1:0]   table_select,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [63:0]  table_data,
  input  logic [127:0] curvature_entries,
  input  logic [127:0] azimuth_entries,
  input  logic [255:0] polar_entries
);

  localparam logic [1:0] TABLE_CURVATURE = 2'd0;
  localparam logic [1:0] TABLE_AZIMUTH = 2'd1;
  localparam logic [1:0] TABLE_POLAR = 2'd2;

  // either reset cancels the access in progress
  logic cancel;

  assign cancel = !rst_n || !axi_rst_n;

  // decode of the slave's held request
  logic       busy;
  logic       start;
  logic       register_region;
  logic       lane_region;
  logic       broadcast_region;
  logic       polar;
  logic       high_word;
  logic       full_strobe;
  logic       register_error;
  logic       table_error;
  logic       stage_low_word;
  logic       issue;
  logic [1:0] lane;

  assign start = !cancel && !busy && (request_toggle != response_toggle);
  assign register_region = request_address[15:6] == 10'd0;
  assign lane_region = request_address[15:14] == 2'b01;
  assign broadcast_region = request_address[15:12] == 4'b1000;
  assign polar = request_address[11];
  assign high_word = request_address[2];
  assign full_strobe = request_strobe == 4'b1111;
  assign register_error = !register_mapped || (request_write && !register_writable);
  assign table_error = request_write && !full_strobe;
  assign stage_low_word = request_write && polar && !high_word;
  assign lane = broadcast_region ? 2'd0 : request_address[13:12];

  assign issue = start && (lane_region || broadcast_region) && !table_error && !stage_low_word;

  assign register_index = request_address[5:2];
  assign register_data = request_data;
  assign register_strobe = request_strobe;
  assign register_write = start && register_region && request_write && !register_error;

  // polar-slope staging
  logic [31:0] staging;

  always_ff @(posedge clk)
    if (start && (lane_region || broadcast_region) && full_strobe && stage_low_word)
      staging <= request_data;

  // table request register, held at the lanes until a cycle without a lookup
  logic        pending;
  logic [3:0]  pending_lanes;
  logic [1:0]  pending_lane;
  logic        pending_high_word;
  logic [4:0]  waited;
  logic        perform;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (broadcast_region && request_write)
      pending_lanes <= 4'b1111;
    else
      pending_lanes <= 4'b0001 << lane;
    pending_lane <= lane;
    pending_high_word <= high_word;
    table_select <= polar ? TABLE_POLAR : (request_address[10] ? TABLE_AZIMUTH : TABLE_CURVATURE);
    table_write <= request_write;
    table_address <= polar ? request_address[10:3] : request_address[9:2];
    table_data <= {request_data, polar ? staging : request_data};
  end

  assign perform = pending && !lookup;
  assign table_access = perform ? pending_lanes : 4'b0000;

  // in the 16th blocked cycle the track port is closed for one cycle, so that the lookup
  // stage is free two cycles later
  assign table_stall = pending && lookup && waited == 5'd15;

  always_ff @(posedge clk)
    if (cancel) begin
      pending <= 1'b0;
      waited <= 5'd0;
    end else begin
      if (issue)
        pending <= 1'b1;
      else if (perform)
        pending <= 1'b0;
      if (pending && lookup)
        waited <= waited + 5'd1;
      else
        waited <= 5'd0;
    end

  // return path: macro read, read flop in the lane, return register, response
  logic [2:0]  done;
  logic [31:0] returned;
  logic [31:0] curvature_word;
  logic [31:0] azimuth_word;
  logic [63:0] polar_word;

  assign curvature_word = curvature_entries[32*pending_lane +: 32];
  assign azimuth_word = azimuth_entries[32*pending_lane +: 32];
  assign polar_word = polar_entries[64*pending_lane +: 64];

  always_ff @(posedge clk)
    case (table_select)
      TABLE_CURVATURE: returned <= curvature_word;
      TABLE_AZIMUTH: returned <= azimuth_word;
      default: returned <= pending_high_word ? polar_word[63:32] : polar_word[31:0];
    endcase

  always_ff @(posedge clk)
    if (cancel)
      done <= 3'd0;
    else
      done <= {done[1:0], perform};

  // responses, one access at a time
  // a write is answered once performed, a read once its data is back
  logic answer_now;
  logic table_done;

  assign answer_now = start && !issue;
  assign table_done = table_write ? done[0] : done[2];

  always_ff @(posedge clk)
    if (cancel) begin
      busy <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (issue)
        busy <= 1'b1;
      else if (table_done)
        busy <= 1'b0;
      if (answer_now || (busy && table_done))
        response_toggle <= request_toggle;
    end

  always_ff @(posedge clk)
    if (answer_now) begin
      response_error <= register_region ? register_error : !(lane_region || broadcast_region) || table_error;
      response_data <= (register_region && !request_write && !register_error) ? register_read_data : 32'd0;
    end else if (busy && table_done) begin
      response_error <= 1'b0;
      response_data <= table_write ? 32'd0 : returned;
    end

  issue_when_idle : assert property (@(posedge clk) disable iff (cancel !== 1'b0) issue |-> !pending && done == 3'd0);
  access_bounded : assert property (@(posedge clk) disable iff (cancel !== 1'b0) waited <= 5'd17);
  access_without_lookup : assert property (@(posedge clk) disable iff (cancel !== 1'b0) table_access != 4'b0000 |-> !lookup);

endmodule
