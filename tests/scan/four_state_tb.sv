`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 0.8695;
  localparam realtime SEED_PERIOD = 1.28;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;
  localparam int SETTLE_EDGES = 4;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam logic [31:0] ID_VALUE = 32'h47464456;
  localparam logic [15:0] CONE_R2_ADDRESS = 16'h0008;
  localparam logic [31:0] CONE_R2_VALUE = 32'h0002_1a5c;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_seed = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_seed_n = 1'b0;

  logic trk_valid = 1'b0;
  logic [3:0] trk_keep = '0;
  logic trk_last = 1'b0;
  logic [7:0] trk_event = '0;
  logic [383:0] trk_data = '0;
  logic seed_valid = 1'b0;
  logic seed_keep = 1'b0;
  logic seed_last = 1'b0;
  logic [7:0] seed_event = '0;
  logic [63:0] seed_data = '0;
  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  logic trk_ready;
  logic seed_ready;
  logic dec_valid;
  logic [127:0] dec_data;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [19:0] scan_out;

  vertex_selector dut (.*);

  // clk_axi is clk_core divided by two, in phase at the pins
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always @(posedge clk_core) clk_axi <= !clk_axi;
  initial begin
    #(SEED_PERIOD / 3);
    forever #(SEED_PERIOD / 2) clk_seed = !clk_seed;
  end

  // unknown samples by output, counted once each domain's reset has acted
  int core_edges = 0;
  int axi_edges = 0;
  int seed_edges = 0;
  int unknown_count [string];
  realtime first_unknown [string];
  int failures = 0;

  task automatic sample(string name, logic [127:0] value, bit checked);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        if (checked) $display("FOUR_STATE FAIL %s is %0b at %0.3f ns", name, value, $realtime);
      end
      unknown_count[name]++;
      if (checked) failures++;
    end
  endtask

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_axi) axi_edges++;
  always @(posedge clk_seed) seed_edges++;

  // outputs are read half a period after the edge that launches them
  always @(negedge clk_core) if (core_edges >= SETTLE_EDGES) begin
    sample("trk_ready", trk_ready, 1);
    sample("dec_valid", dec_valid, 1);
    sample("dec_data with dec_valid", dec_valid === 1'b1 ? dec_data : '0, 1);
    sample("dec_data", dec_data, 0);
    sample("scan_out", scan_out, 0);
  end

  always @(negedge clk_seed) if (seed_edges >= SETTLE_EDGES) sample("seed_ready", seed_ready, 1);

  always @(negedge clk_axi) if (axi_edges >= SETTLE_EDGES) begin
    sample("axi_awready", axi_awready, 1);
    sample("axi_wready", axi_wready, 1);
    sample("axi_arready", axi_arready, 1);
    sample("axi_bvalid", axi_bvalid, 1);
    sample("axi_rvalid", axi_rvalid, 1);
    sample("axi_bresp with axi_bvalid", axi_bvalid === 1'b1 ? axi_bresp : '0, 1);
    sample("axi_rresp with axi_rvalid", axi_rvalid === 1'b1 ? axi_rresp : '0, 1);
    sample("axi_rdata with axi_rvalid", axi_rvalid === 1'b1 ? axi_rdata : '0, 1);
    sample("axi_bresp", axi_bresp, 0);
    sample("axi_rresp", axi_rresp, 0);
    sample("axi_rdata", axi_rdata, 0);
  end

  task automatic fail(string reason);
    $display("FOUR_STATE FAIL %s at %0.3f ns", reason, $realtime);
    failures++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // one reset pin low for a number of its own clock's cycles
  task automatic pulse(string name, int cycles);
    @(negedge clk_core);
    case (name)
      "rst_core_n": rst_core_n = 1'b0;
      "rst_axi_n": rst_axi_n = 1'b0;
      "rst_seed_n": rst_seed_n = 1'b0;
    endcase
    case (name)
      "rst_core_n": repeat (cycles) @(posedge clk_core);
      "rst_axi_n": repeat (cycles) @(posedge clk_axi);
      "rst_seed_n": repeat (cycles) @(posedge clk_seed);
    endcase
    #(CORE_PERIOD / 4);
    {rst_core_n, rst_axi_n, rst_seed_n} = 3'b111;
  endtask

  function automatic logic handshake(string name);
    case (name)
      "axi_awready": return axi_awready;
      "axi_wready": return axi_wready;
      "axi_arready": return axi_arready;
      "axi_bvalid": return axi_bvalid;
      "axi_rvalid": return axi_rvalid;
      default: return 1'bx;
    endcase
  endfunction

  task automatic wait_for(string name);
    int edges = 0;
    do begin
      @(posedge clk_axi);
      edges++;
    end while (handshake(name) !== 1'b1 && edges < HANDSHAKE_LIMIT);
    if (handshake(name) !== 1'b1) fail($sformatf("no %s within %0d clk_axi cycles", name, HANDSHAKE_LIMIT));
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    @(negedge clk_axi);
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb} = {1'b1, address, 1'b1, data, 4'b1111};
    fork
      begin
        wait_for("axi_awready");
        @(negedge clk_axi) axi_awvalid = 1'b0;
      end
      begin
        wait_for("axi_wready");
        @(negedge clk_axi) axi_wvalid = 1'b0;
      end
    join
    axi_bready = 1'b1;
    wait_for("axi_bvalid");
    if (axi_bresp !== 2'b00) fail($sformatf("write of 0x%h answered %b", address, axi_bresp));
    @(negedge clk_axi) axi_bready = 1'b0;
  endtask

  task automatic read(logic [15:0] address, logic [31:0] expected);
    @(negedge clk_axi);
    {axi_arvalid, axi_araddr} = {1'b1, address};
    wait_for("axi_arready");
    @(negedge clk_axi) axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    wait_for("axi_rvalid");
    if (axi_rresp !== 2'b00 || axi_rdata !== expected)
      fail($sformatf("read of 0x%h answered %b with 0x%h, 0x%h expected", address, axi_rresp, axi_rdata, expected));
    @(negedge clk_axi) axi_rready = 1'b0;
  endtask

  initial begin
    // power-up reset of every domain, then each reset alone
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    {rst_core_n, rst_axi_n, rst_seed_n} = 3'b111;
    idle(IDLE_CYCLES);
    pulse("rst_axi_n", RESET_CYCLES / 2);
    idle(IDLE_CYCLES);
    pulse("rst_seed_n", RESET_CYCLES);
    idle(IDLE_CYCLES);
    pulse("rst_core_n", RESET_CYCLES);
    idle(IDLE_CYCLES);

    // one register access each way
    write(CONE_R2_ADDRESS, CONE_R2_VALUE);
    read(CONE_R2_ADDRESS, CONE_R2_VALUE);
    read(16'h0000, ID_VALUE);
    idle(IDLE_CYCLES);

    foreach (unknown_count[name])
      $display("FOUR_STATE unknown %s: %0d samples from %0.3f ns", name, unknown_count[name], first_unknown[name]);
    if (failures == 0) begin
      $display("FOUR_STATE PASS every control output known after reset, %0d core cycles", core_edges);
    end else begin
      $display("FOUR_STATE FAIL %0d failures", failures);
      $error("four-state: %0d failures", failures);
    end
    $finish;
  end

endmodule
