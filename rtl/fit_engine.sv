module fit_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [45:0] entry_a,
  input  logic [45:0] entry_b,
  input  logic        valid_a,
  input  logic        valid_b,
  input  logic        round_start,
  input  logic        round_end,

  output logic        result_valid,
  output logic        pair_valid,
  output logic [24:0] chi2,
  output logic [12:0] z_vertex,
  output logic [12:0] lead_d0_a,
  output logic [12:0] lead_d0_b
);

  // R(n) = floor((131072 + n) / 2n), R(0) = 0
  function automatic logic [256*17-1:0] reciprocal_table();
    logic [256*17-1:0] entries;
    entries = '0;
    for (int n = 1; n < 256; n++)
      entries[17*n +: 17] = 17'((131072 + n) / (2 * n));
    return entries;
  endfunction

  localparam logic [256*17-1:0] RECIPROCAL = reciprocal_table();

  // strobes through the stages
  logic [2:0] start_delay;
  logic [7:0] end_delay;

  always_ff @(posedge clk)
    if (!rst_n) begin
      start_delay <= 3'd0;
      end_delay <= 8'd0;
      result_valid <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], round_start};
      end_delay <= {end_delay[6:0], round_end};
      result_valid <= end_delay[7];
    end

  // entry fields, weight 0 beyond the bundle's count
  logic [3:0]         weight_a;
  logic [3:0]         weight_b;
  logic signed [12:0] z0_a;
  logic signed [12:0] z0_b;
  logic [15:0]        pt_a;
  logic [15:0]        pt_b;

  assign weight_a = valid_a ? entry_a[16:13] : 4'd0;
  assign weight_b = valid_b ? entry_b[16:13] : 4'd0;
  assign z0_a = entry_a[12:0];
  assign z0_b = entry_b[12:0];
  assign pt_a = entry_a[32:17];
  assign pt_b = entry_b[32:17];

  // weight sum and leading tracks
  logic [7:0]  weight_sum;
  logic [15:0] lead_pt_a;
  logic [15:0] lead_pt_b;
  logic [12:0] lead_a;
  logic [12:0] lead_b;
  logic        pair_filled;

  always_ff @(posedge clk) begin
    if (round_start)
      weight_sum <= 8'(weight_a) + 8'(weight_b);
    else
      weight_sum <= weight_sum + 8'(weight_a) + 8'(weight_b);

    if (round_start)
      pair_filled <= valid_a & valid_b;

    if (round_start || (valid_a && pt_a > lead_pt_a)) begin
      lead_pt_a <= pt_a;
      lead_a <= entry_a[45:33];
    end

    if (round_start || (valid_b && pt_b > lead_pt_b)) begin
      lead_pt_b <= pt_b;
      lead_b <= entry_b[45:33];
    end
  end

  // first moments and square partials
  logic signed [5:0]  z0_high_a;
  logic signed [5:0]  z0_high_b;
  logic [6:0]         z0_low_a;
  logic [6:0]         z0_low_b;
  logic signed [16:0] moment_a;
  logic signed [16:0] moment_b;
  logic [10:0]        square_high_a;
  logic [10:0]        square_high_b;
  logic signed [12:0] square_cross_a;
  logic signed [12:0] square_cross_b;
  logic [13:0]        square_low_a;
  logic [13:0]        square_low_b;
  logic [3:0]         weight_1_a;
  logic [3:0]         weight_1_b;

  assign z0_high_a = z0_a[12:7];
  assign z0_high_b = z0_b[12:7];
  assign z0_low_a = z0_a[6:0];
  assign z0_low_b = z0_b[6:0];

  always_ff @(posedge clk) begin
    moment_a <= $signed({1'b0, weight_a}) * z0_a;
    moment_b <= $signed({1'b0, weight_b}) * z0_b;
    square_high_a <= 11'(z0_high_a * z0_high_a);
    square_high_b <= 11'(z0_high_b * z0_high_b);
    square_cross_a <= z0_high_a * $signed({1'b0, z0_low_a});
    square_cross_b <= z0_high_b * $signed({1'b0, z0_low_b});
    square_low_a <= 14'(z0_low_a) * 14'(z0_low_a);
    square_low_b <= 14'(z0_low_b) * 14'(z0_low_b);
    weight_1_a <= weight_a;
    weight_1_b <= weight_b;
  end

  // first moment sum and squares
  logic signed [20:0] moment_sum;
  logic [24:0]        square_full_a;
  logic [24:0]        square_full_b;
  logic [24:0]        square_a;
  logic [24:0]        square_b;
  logic [3:0]         weight_2_a;
  logic [3:0]         weight_2_b;

  // the square is below 2^25, so the sum is taken modulo 2^25
  assign square_full_a = {square_high_a, 14'd0}
                       + {{4{square_cross_a[12]}}, square_cross_a, 8'd0}
                       + {11'd0, square_low_a};
  assign square_full_b = {square_high_b, 14'd0}
                       + {{4{square_cross_b[12]}}, square_cross_b, 8'd0}
                       + {11'd0, square_low_b};

  always_ff @(posedge clk) begin
    if (start_delay[0])
      moment_sum <= 21'(moment_a) + 21'(moment_b);
    else
      moment_sum <= moment_sum + 21'(moment_a) + 21'(moment_b);
    square_a <= square_full_a;
    square_b <= square_full_b;
    weight_2_a <= weight_1_a;
    weight_2_b <= weight_1_b;
  end

  // second moments
  logic [27:0] weighted_a;
  logic [27:0] weighted_b;
  logic [31:0] second_sum;

  always_ff @(posedge clk) begin
    weighted_a <= 28'(weight_2_a) * 28'(square_a);
    weighted_b <= 28'(weight_2_b) * 28'(square_b);
  end

  always_ff @(posedge clk)
    if (start_delay[2])
      second_sum <= 32'(weighted_a) + 32'(weighted_b);
    else
      second_sum <= second_sum + 32'(weighted_a) + 32'(weighted_b);

  // vertex 1: table, product and square partials
  logic signed [9:0]  moment_high;
  logic [10:0]        moment_low;
  logic [16:0]        reciprocal_1;
  logic [23:0]        product_high;
  logic [23:0]        product_low;
  logic [17:0]        moment_square_high;
  logic signed [20:0] moment_square_cross;
  logic [21:0]        moment_square_low;
  logic signed [20:0] moment_1;

  assign moment_high = moment_sum[20:11];
  assign moment_low = moment_sum[10:0];

  always_ff @(posedge clk) begin
    reciprocal_1 <= RECIPROCAL[17*weight_sum +: 17];
    product_high <= 24'(weight_sum) * 24'(second_sum[31:16]);
    product_low <= 24'(weight_sum) * 24'(second_sum[15:0]);
    moment_square_high <= 18'(moment_high * moment_high);
    moment_square_cross <= moment_high * $signed({1'b0, moment_low});
    moment_square_low <= 22'(moment_low) * 22'(moment_low);
    moment_1 <= moment_sum;
  end

  // vertex 2: exact D = S0 S2 - S1^2, vertex partials
  logic [39:0]        deviation_full;
  logic [39:0]        deviation;
  logic signed [28:0] vertex_high;
  logic signed [29:0] vertex_low;
  logic [16:0]        reciprocal_2;

  // D lies in 0 to 2^40, so the sum is taken modulo 2^40
  assign deviation_full = {product_high, 16'd0}
                        + {16'd0, product_low}
                        - {moment_square_high, 22'd0}
                        - {{7{moment_square_cross[20]}}, moment_square_cross, 12'd0}
                        - {18'd0, moment_square_low};

  always_ff @(posedge clk) begin
    deviation <= deviation_full;
    vertex_high <= moment_1 * $signed({1'b0, reciprocal_1[16:9]});
    vertex_low <= moment_1 * $signed({1'b0, reciprocal_1[8:0]});
    reciprocal_2 <= reciprocal_1;
  end

  // vertex 3: z clamped to 13 bits, chi-square partials
  logic signed [37:0] vertex_product;
  logic signed [21:0] vertex_shifted;
  logic [12:0]        z_3;
  logic [45:0]        chi_part_0;
  logic [45:0]        chi_part_1;
  logic [44:0]        chi_part_2;

  assign vertex_product = $signed({vertex_high, 9'd0}) + 38'(vertex_low);
  assign vertex_shifted = vertex_product[37:16];

  always_ff @(posedge clk) begin
    if (vertex_shifted > 22'sd4095)
      z_3 <= 13'h0fff;
    else if (vertex_shifted < -22'sd4096)
      z_3 <= 13'h1000;
    else
      z_3 <= vertex_shifted[12:0];
    chi_part_0 <= 46'(deviation) * 46'(reciprocal_2[5:0]);
    chi_part_1 <= 46'(deviation) * 46'(reciprocal_2[11:6]);
    chi_part_2 <= 45'(deviation) * 45'(reciprocal_2[16:12]);
  end

  // vertex 4: product sum
  logic [56:0] chi_product;
  logic [40:0] chi_scaled;
  logic [12:0] z_4;

  assign chi_product = 57'(chi_part_0) + {5'd0, chi_part_1, 6'd0} + {chi_part_2, 12'd0};

  always_ff @(posedge clk) begin
    chi_scaled <= chi_product[56:16];
    z_4 <= z_3;
  end

  // result registers, held for the selector until the next round
  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(end_delay[7]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    chi2 <= (chi_scaled[40:25] != 16'd0) ? 25'h1ffffff : chi_scaled[24:0];
    z_vertex <= z_4;
    lead_d0_a <= lead_a;
    lead_d0_b <= lead_b;
    pair_valid <= pair_filled;
  end

  // six entries a round, and no start while the last round's sums are still in use
  six_entries : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    round_end |-> $past(round_start, 5));
  sums_in_use : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    round_start |-> !round_end && end_delay[6:0] == 7'd0);

endmodule
