// Logic of the accept veto, written against the release 1.0 netlist. Every input is the inverted
// output of a release 1.0 register (the scan flops have QN only) or the old data input of a register
// whose next state changes. Registers take the names of the release 1.1 RTL when inserted.
module eco1_logic (
  input  logic        clk,
  input  logic        counter_clk,
  input  logic        test_enable,

  input  logic        core_in_reset,
  input  logic        axi_in_reset,
  input  logic        busy_n,
  input  logic        request_toggle_n,
  input  logic        response_toggle_n,
  input  logic        request_write_n,
  input  logic [15:2] write_address_n,
  input  logic [15:2] read_address_n,
  input  logic [6:0]  write_data_n,
  input  logic        write_strobe_n,

  input  logic        decide_n,
  input  logic        best_valid_n,
  input  logic        result_half_n,
  input  logic [6:0]  flags_low_n,
  input  logic [6:0]  flags_high_n,

  input  logic        accept_old,
  input  logic        response_error_old,
  input  logic [31:0] response_data_old,

  output logic        accept_next,
  output logic        response_error_next,
  output logic [31:0] response_data_next
);

  // the loader's start of an access, as in the table loader
  logic        start;
  logic        request_write;
  logic [15:2] address;
  logic        select_veto;
  logic        select_vetoes;

  assign start = !core_in_reset && !axi_in_reset && busy_n && (request_toggle_n != response_toggle_n);
  assign request_write = !request_write_n;
  assign address = request_write ? ~write_address_n : ~read_address_n;
  assign select_veto = address == 14'h000F;
  assign select_vetoes = address == 14'h0010;

  // ACCEPT_VETO, behind a clock gate of its own as in the register file
  logic [6:0] accept_veto;
  logic       accept_veto_clk;

  ICGx1_ASAP7_75t_R u_accept_veto_gate (
    .GCLK(accept_veto_clk),
    .ENA((start && request_write && select_veto) || core_in_reset),
    .SE(test_enable),
    .CLK(clk)
  );

  always_ff @(posedge accept_veto_clk)
    if (core_in_reset)
      accept_veto <= 7'd0;
    else if (!write_strobe_n)
      accept_veto <= ~write_data_n;

  // veto of the decision word's accept
  logic [6:0] flags;
  logic       veto;
  logic       dec_vetoed;

  assign flags = result_half_n ? ~flags_low_n : ~flags_high_n;
  assign veto = |(flags & accept_veto);
  assign accept_next = accept_old && !(!decide_n && veto);

  always_ff @(posedge clk)
    if (!decide_n)
      dec_vetoed <= !best_valid_n && veto;

  // VETOES, on the decision counters' gated clock
  logic [31:0] vetoes;

  always_ff @(posedge counter_clk)
    if (core_in_reset)
      vetoes <= 32'd0;
    else
      vetoes <= vetoes + {31'd0, dec_vetoed};

  // answers at the two new addresses; release 1.0 answered both with SLVERR and data 0
  logic answer;
  logic read;

  assign answer = start && (select_veto || select_vetoes);
  assign read = start && !request_write;
  assign response_error_next = answer ? request_write && select_vetoes : response_error_old;
  assign response_data_next = response_data_old
                            | ({32{read && select_veto}} & {25'd0, accept_veto})
                            | ({32{read && select_vetoes}} & vetoes);

endmodule
