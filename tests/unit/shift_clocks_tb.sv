module shift_clocks_tb;

  `include "port_bench.svh"

  localparam int SHIFT_CYCLES = 400;
  localparam int FUNC_CYCLES = 400;

  // shift by default; +mode=func keeps release 1.5's clocks and scan_en at 0
  string mode = "shift";

  initial begin
    void'($value$plusargs("mode=%s", mode));
    if (mode == "shift") begin
      core_period = 10.0;
      seed_period = 10.0;
      seed_offset = 6.1;
      axi_period = 10.0;
      axi_offset = 2.7;
      axi_from_core = 1'b0;
      drive_ns = 1.0;
    end else if (mode != "func") begin
      $display("BENCH FAIL: unknown mode %s", mode);
      $finish;
    end
  end

  // scan_out is tied to 0 until the chains are stitched
  always @(posedge clk_core)
    if (core_cycle > 2 && scan_out !== '0)
      fail($sformatf("scan_out 0x%05h", scan_out));

  initial begin
    longint seed_cycle;
    longint track_cycle;
    longint cycle;
    logic [127:0] word;

    #0.1;
    power_up();
    if (mode == "shift") begin
      @(posedge clk_core);
      #(drive_ns);
      scan_en = 1'b1;
      for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
        scan_in = 20'($urandom);
        @(posedge clk_core);
        #(drive_ns);
      end
      scan_en = 1'b0;
      repeat (4) @(posedge clk_core);
      $display("%0d shift cycles with every clock at %0g ns", SHIFT_CYCLES, core_period);
    end else begin
      repeat (FUNC_CYCLES) @(posedge clk_core);
      send_list(8'd1, SEEDS, seed_cycle);
      idle_until(seed_cycle + 20);
      send_tracks(8'd1, 4, track_cycle);
      wait_decision(1, 400, cycle, word);
      repeat (FUNC_CYCLES) @(posedge clk_core);
      $display("%0d cycles in func mode with one event", 2 * FUNC_CYCLES + cycle - seed_cycle);
    end
    finish_bench({mode, " clocks"});
  end

  initial begin
    #100us;
    fail("watchdog");
    finish_bench({mode, " clocks"});
  end

endmodule
