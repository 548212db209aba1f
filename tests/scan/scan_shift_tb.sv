`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 8192;
  localparam realtime PERIOD = 10.0;
  localparam int REPORTS_PER_CHAIN = 4;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_seed = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  int cycles;
  int failures = 0;
  int reported [CHAINS];
  string stimulus_file;
  string expected_file;

  // functional inputs held at rest, resets inactive
  vertex_selector dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_axi(clk_axi),
    .rst_axi_n(1'b1),
    .clk_seed(clk_seed),
    .rst_seed_n(1'b1),
    .trk_valid(1'b0),
    .trk_ready(),
    .trk_keep(4'b0),
    .trk_last(1'b0),
    .trk_event(8'b0),
    .trk_data(384'b0),
    .seed_valid(1'b0),
    .seed_ready(),
    .seed_keep(1'b0),
    .seed_last(1'b0),
    .seed_event(8'b0),
    .seed_data(64'b0),
    .dec_valid(),
    .dec_data(),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(16'b0),
    .axi_awprot(3'b0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'b0),
    .axi_wstrb(4'b0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(16'b0),
    .axi_arprot(3'b0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +stimulus=, +expected= and +cycles= are required");
      $error("scan shift: missing arguments");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles, at most %0d allowed", cycles, MAX_CYCLES);
      $error("scan shift: cycle count");
      $finish;
    end
    foreach (stimulus[i]) stimulus[i] = 'x;
    foreach (expected[i]) expected[i] = 'x;
    foreach (reported[i]) reported[i] = 0;
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles - 1);
    if ($isunknown(stimulus[cycles - 1])) begin
      $display("SCAN FAIL: %s holds fewer than %0d rows", stimulus_file, cycles);
      $error("scan shift: short stimulus");
      $finish;
    end

    // Every clock pin gets the tester clock. New scan data is set up half a period ahead of the
    // rising edge, and the outputs are read half a period after it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      {clk_core, clk_axi, clk_seed} = 3'b111;
      #(PERIOD / 2);
      {clk_core, clk_axi, clk_seed} = 3'b000;
      $display("SCAN_OUT %0d %b", cycle, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx && scan_out[chain] !== expected[cycle][chain]) begin
          failures++;
          if (reported[chain] < REPORTS_PER_CHAIN)
            $display("SCAN FAIL chain %0d after edge %0d: expected %b got %b", chain, cycle + 1,
                     expected[cycle][chain], scan_out[chain]);
          reported[chain]++;
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d mismatches", failures);
      $error("scan shift: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
