module vertex_selector_sizes_tb #(parameter int SEED_SLOTS = 8);

  `include "vertex_selector_bench.svh"

  // only for the runs at other sizes: the sign-off testbench may override no parameter
  vertex_selector #(.SEED_SLOTS(SEED_SLOTS)) dut (.*);

endmodule
