`timescale 1ns/1ps

module latency_tb #(
  parameter int SEED_SLOTS = 8,
  parameter int BUDGET_TO_ROUND = 77,
  parameter int BUDGET = 185
);

  localparam int TRIALS = 40;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_seed = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_seed_n = 1'b0;

  always #0.43475 clk_core = ~clk_core;
  always @(posedge clk_core) clk_axi <= ~clk_axi;
  initial begin
    #0.3;
    forever #0.64 clk_seed = ~clk_seed;
  end

  logic         trk_valid = 1'b0;
  logic         trk_ready;
  logic         seed_valid = 1'b0;
  logic         seed_ready;
  logic [7:0]   trk_event = 8'd0;
  logic [7:0]   seed_event = 8'd0;
  logic         dec_valid;
  logic [127:0] dec_data;
  logic [19:0]  scan_out;

  vertex_selector #(
    .SEED_SLOTS(SEED_SLOTS)
  ) dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .clk_seed(clk_seed),
    .rst_seed_n(rst_seed_n),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_keep(4'b0000),
    .trk_last(1'b1),
    .trk_event(trk_event),
    .trk_data(384'd0),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_keep(1'b0),
    .seed_last(1'b1),
    .seed_event(seed_event),
    .seed_data(64'd0),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(16'd0),
    .axi_awprot(3'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(),
    .axi_bready(1'b1),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(16'd0),
    .axi_arprot(3'd0),
    .axi_rvalid(),
    .axi_rready(1'b1),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // core cycles, numbered by the edge that ends them
  int core_edge = 0;
  int track_cycle;
  int seed_cycle;
  int tracks_taken = 0;
  int seeds_taken = 0;
  int decision_cycle;
  int round_cycle;
  int decisions = 0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    if (trk_valid && trk_ready) begin
      track_cycle = core_edge;
      tracks_taken++;
    end
    if (dut.u_cone_gather.fit_read_first && dut.u_cone_gather.fit_round == 3'd0)
      round_cycle = core_edge;
    if (dec_valid) begin
      decision_cycle = core_edge;
      decisions++;
    end
  end

  // a seed beat taken between two core edges belongs to the core cycle that the later edge ends
  always @(posedge clk_seed)
    if (seed_valid && seed_ready) begin
      seed_cycle = core_edge;
      seeds_taken++;
    end

  // inputs change on falling edges, away from the sampling edge
  initial begin
    #100us;
    $display("BENCH FAIL watchdog: %0d decisions", decisions);
    $finish;
  end

  task automatic send_track(logic [7:0] number);
    int taken;
    taken = tracks_taken;
    @(negedge clk_core);
    trk_event = number;
    trk_valid = 1'b1;
    do
      @(negedge clk_core);
    while (tracks_taken == taken);
    trk_valid = 1'b0;
  endtask

  task automatic send_seed(logic [7:0] number);
    int taken;
    taken = seeds_taken;
    @(negedge clk_seed);
    seed_event = number;
    seed_valid = 1'b1;
    do
      @(negedge clk_seed);
    while (seeds_taken == taken);
    seed_valid = 1'b0;
  endtask

  initial begin
    int seeds_min;
    int seeds_max;
    int tracks_min;
    int tracks_max;
    int depth_min;
    int depth_max;
    int errors;
    seeds_min = 1000;
    seeds_max = 0;
    tracks_min = 1000;
    tracks_max = 0;
    depth_min = 1000;
    depth_max = 0;
    errors = 0;
    repeat (6) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_seed_n = 1'b1;
    repeat (40) @(posedge clk_core);

    // empty events: their gather, rounds and decision take as long as those of full ones
    for (int trial = 0; trial < 2 * TRIALS; trial++) begin
      logic       seeds_last;
      int         expected;
      int         later;
      int         a;
      seeds_last = trial < TRIALS;
      expected = decisions + 1;
      if (seeds_last) begin
        send_track(8'(trial));
        repeat (20 + trial % 7) @(posedge clk_core);
        #(0.031 * (trial % 41));
        send_seed(8'(trial));
      end else begin
        send_seed(8'(trial));
        repeat (20 + trial % 7) @(posedge clk_core);
        send_track(8'(trial));
      end
      wait (decisions == expected);
      later = seeds_last ? seed_cycle : track_cycle;
      a = round_cycle - later;
      depth_min = (decision_cycle - round_cycle < depth_min) ? decision_cycle - round_cycle : depth_min;
      depth_max = (decision_cycle - round_cycle > depth_max) ? decision_cycle - round_cycle : depth_max;
      if (a > BUDGET_TO_ROUND) begin
        $display("BENCH FAIL trial %0d: first round %0d cycles after the later last beat", trial, a);
        errors++;
      end
      if (decision_cycle - later > BUDGET) begin
        $display("BENCH FAIL trial %0d: %0d cycles from the later last beat", trial, decision_cycle - later);
        errors++;
      end
      if (dec_data[7:0] != 8'(trial)) begin
        $display("BENCH FAIL trial %0d decided event %0d", trial, dec_data[7:0]);
        errors++;
      end
      if (seeds_last) begin
        seeds_min = (a < seeds_min) ? a : seeds_min;
        seeds_max = (a > seeds_max) ? a : seeds_max;
      end else begin
        tracks_min = (a < tracks_min) ? a : tracks_min;
        tracks_max = (a > tracks_max) ? a : tracks_max;
      end
      repeat (150) @(posedge clk_core);
    end
    $display("FIGURE a_seeds_last %0d to %0d", seeds_min, seeds_max);
    $display("FIGURE a_tracks_last %0d to %0d", tracks_min, tracks_max);
    $display("FIGURE round_to_decision %0d to %0d", depth_min, depth_max);
    if (errors == 0)
      $display("BENCH PASS latency probe");
    else
      $display("BENCH FAIL latency probe");
    $finish;
  end

endmodule
