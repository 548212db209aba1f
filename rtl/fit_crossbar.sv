module fit_crossbar #(
  parameter int SEED_SLOTS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [2:0]                    fit_round,
  input  logic                          fit_read_first,
  input  logic                          fit_read_last,

  input  logic [SEED_SLOTS*46-1:0]      bundle_read_data,
  input  logic [SEED_SLOTS-1:0]         bundle_read_valid,

  output logic [(SEED_SLOTS/2)*46-1:0]  engine_entry_a,
  output logic [(SEED_SLOTS/2)*46-1:0]  engine_entry_b,
  output logic [SEED_SLOTS/2-1:0]       engine_valid_a,
  output logic [SEED_SLOTS/2-1:0]       engine_valid_b,
  output logic [SEED_SLOTS/2-1:0]       engine_round_start,
  output logic [SEED_SLOTS/2-1:0]       engine_round_end
);

  localparam int ENGINES = SEED_SLOTS / 2;

  logic [3*ENGINES-1:0] first;
  logic [3*ENGINES-1:0] second;

  fit_schedule #(
    .SEED_SLOTS(SEED_SLOTS)
  ) u_schedule (
    .round(fit_round),
    .first(first),
    .second(second)
  );

  // read strobes, aligned with the macro outputs
  logic data_first;
  logic data_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      data_first <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_first <= fit_read_first;
      data_last <= fit_read_last;
    end

  // registers at each engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [2:0] select_a;
    logic [2:0] select_b;

    assign select_a = first[3*engine +: 3];
    assign select_b = second[3*engine +: 3];

    always_ff @(posedge clk) begin
      engine_entry_a[46*engine +: 46] <= bundle_read_data[46*select_a +: 46];
      engine_entry_b[46*engine +: 46] <= bundle_read_data[46*select_b +: 46];
    end

    always_ff @(posedge clk)
      if (!rst_n) begin
        engine_valid_a[engine] <= 1'b0;
        engine_valid_b[engine] <= 1'b0;
        engine_round_start[engine] <= 1'b0;
        engine_round_end[engine] <= 1'b0;
      end else begin
        engine_valid_a[engine] <= bundle_read_valid[select_a];
        engine_valid_b[engine] <= bundle_read_valid[select_b];
        engine_round_start[engine] <= data_first;
        engine_round_end[engine] <= data_last;
      end
  end

  // every bundle meets at most one engine in a round
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_pair
    pair_in_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      data_first |-> (first[3*engine +: 3] < second[3*engine +: 3])
                  && (32'(second[3*engine +: 3]) < SEED_SLOTS));
  end

  for (genvar engine = 1; engine < ENGINES; engine++) begin : g_distinct
    for (genvar other = 0; other < engine; other++) begin : g_other
      bundles_distinct : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        data_first |-> (first[3*engine +: 3] != first[3*other +: 3])
                    && (first[3*engine +: 3] != second[3*other +: 3])
                    && (second[3*engine +: 3] != first[3*other +: 3])
                    && (second[3*engine +: 3] != second[3*other +: 3]));
    end
  end

endmodule
