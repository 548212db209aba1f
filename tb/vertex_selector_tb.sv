module vertex_selector_tb;

  `include "vertex_selector_bench.svh"

  vertex_selector dut (.*);

endmodule
