module fit_engine_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [45:0] entry_a,
  input logic [45:0] entry_b,
  input logic        valid_a,
  input logic        valid_b,
  input logic        round_start,
  input logic        round_end
);

  logic        result_valid [2];
  logic        pair_valid [2];
  logic [24:0] chi2 [2];
  logic [12:0] z_vertex [2];
  logic [12:0] lead_d0_a [2];
  logic [12:0] lead_d0_b [2];

  fit_engine_reference u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .entry_a(entry_a),
    .entry_b(entry_b),
    .valid_a(valid_a),
    .valid_b(valid_b),
    .round_start(round_start),
    .round_end(round_end),
    .result_valid(result_valid[0]),
    .pair_valid(pair_valid[0]),
    .chi2(chi2[0]),
    .z_vertex(z_vertex[0]),
    .lead_d0_a(lead_d0_a[0]),
    .lead_d0_b(lead_d0_b[0])
  );

  fit_engine u_gated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .entry_a(entry_a),
    .entry_b(entry_b),
    .valid_a(valid_a),
    .valid_b(valid_b),
    .round_start(round_start),
    .round_end(round_end),
    .result_valid(result_valid[1]),
    .pair_valid(pair_valid[1]),
    .chi2(chi2[1]),
    .z_vertex(z_vertex[1]),
    .lead_d0_a(lead_d0_a[1]),
    .lead_d0_b(lead_d0_b[1])
  );

  // one clock edge a step pair, inputs change only at the rising edge
  logic clk_past = 1'b0;

  always @($global_clock) begin
    clk_past <= clk;
    assume (clk == !clk_past);
    if (!(clk && !clk_past))
      assume ($stable({rst_n, entry_a, entry_b, valid_a, valid_b, round_start, round_end}));
  end

  // protocol history, cleared by reset as the schedule that drives the engine is
  logic       started = 1'b0;
  logic       reset_before;
  logic [4:0] start_history;
  logic [7:0] end_history;
  logic       window;
  logic       loaded = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    if (!rst_n) begin
      start_history <= 5'd0;
      end_history <= 8'd0;
      window <= 1'b0;
    end else begin
      start_history <= {start_history[3:0], round_start};
      end_history <= {end_history[6:0], round_end};
      window <= round_start | (window & ~round_end);
    end
    if (started && result_valid[0])
      loaded <= 1'b1;
  end

  // The input protocol is the engine's own assertions. The first cycle is a reset, and from the
  // second cycle of a reset on the schedule is quiet.
  always @* begin
    if (!started)
      assume (!rst_n);
    if (!rst_n && reset_before)
      assume (!round_start && !round_end && !valid_a && !valid_b);
    if (rst_n && round_end)
      assume (start_history[4]);
    if (rst_n && round_start)
      assume (!round_end && end_history[6:0] == 7'd0);
    if (rst_n && (valid_a || valid_b))
      assume (round_start || window);
  end

  // outputs alike once the first result has loaded
  always @* begin
    if (started)
      assert (result_valid[0] == result_valid[1]);
    if (loaded || (started && result_valid[0]))
      assert (pair_valid[0] == pair_valid[1] && chi2[0] == chi2[1] && z_vertex[0] == z_vertex[1]
              && lead_d0_a[0] == lead_d0_a[1] && lead_d0_b[0] == lead_d0_b[1]);
  end

endmodule
