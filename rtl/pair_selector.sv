module pair_selector #(
  parameter int SEED_SLOTS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // cuts
  input  logic [24:0]                   chi2_max,
  input  logic [12:0]                   d0_max,
  input  logic [31:0]                   mass2_min,
  input  logic [31:0]                   mass2_max,
  input  logic [11:0]                   timestamp,

  // fit sequence and events in flight
  input  logic                          fit_active,
  input  logic                          fit_half,
  input  logic [2:0]                    fit_round,
  input  logic [3:0]                    fit_step,
  input  logic [2*SEED_SLOTS*70-1:0]    sum_banks,
  input  logic [255:0]                  event_fields,
  input  logic [23:0]                   event_times,

  // engine results
  input  logic [SEED_SLOTS/2-1:0]       result_valid,
  input  logic [SEED_SLOTS/2-1:0]       pair_valid,
  input  logic [(SEED_SLOTS/2)*25-1:0]  chi2,
  input  logic [(SEED_SLOTS/2)*13-1:0]  z_vertex,
  input  logic [(SEED_SLOTS/2)*13-1:0]  lead_d0_a,
  input  logic [(SEED_SLOTS/2)*13-1:0]  lead_d0_b,

  output logic                          dec_valid,
  output logic [127:0]                  dec_data,
  output logic                          release_valid,
  output logic                          release_half
);

  localparam int ENGINES = SEED_SLOTS / 2;
  localparam int ROUNDS = (SEED_SLOTS % 2 == 0) ? SEED_SLOTS - 1 : SEED_SLOTS;
  // masses of a round are formed in its steps 4 to 7, well clear of its results
  localparam int MASS_STEP = 4;

  // cuts, taken at the first cycle of the event's rounds
  logic        cut_clk;
  logic [24:0] cut_chi2;
  logic [12:0] cut_d0;
  logic [31:0] cut_mass_min;
  logic [31:0] cut_mass_max;
  logic        fit_opening;

  assign fit_opening = fit_active && fit_round == 3'd0 && fit_step == 4'd0;

  clock_gate u_cut_gate (
    .clk(clk),
    .enable(fit_opening),
    .test_enable(scan_en),
    .gated_clk(cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    cut_chi2 <= chi2_max;
    cut_d0 <= d0_max;
    cut_mass_min <= mass2_min;
    cut_mass_max <= mass2_max;
  end

  // mass, one pair a cycle: operand select and pair sums
  logic [3*ENGINES-1:0] mass_first;
  logic [3*ENGINES-1:0] mass_second;
  logic                 issue;
  logic [1:0]           issue_engine;
  logic [2:0]           issue_a;
  logic [2:0]           issue_b;
  logic [3:0]           bank_a;
  logic [3:0]           bank_b;
  logic [69:0]          sums_a;
  logic [69:0]          sums_b;

  fit_schedule #(
    .SEED_SLOTS(SEED_SLOTS)
  ) u_mass_schedule (
    .round(fit_round),
    .first(mass_first),
    .second(mass_second)
  );

  assign issue = fit_active
              && fit_round < 3'(ROUNDS)
              && fit_step >= 4'(MASS_STEP)
              && fit_step < 4'(MASS_STEP + ENGINES);
  assign issue_engine = 2'(fit_step - 4'(MASS_STEP));
  assign issue_a = mass_first[3*issue_engine +: 3];
  assign issue_b = mass_second[3*issue_engine +: 3];
  assign bank_a = (fit_half ? 4'(SEED_SLOTS) : 4'd0) + {1'b0, issue_a};
  assign bank_b = (fit_half ? 4'(SEED_SLOTS) : 4'd0) + {1'b0, issue_b};
  assign sums_a = sum_banks[70*bank_a +: 70];
  assign sums_b = sum_banks[70*bank_b +: 70];

  logic [3:1]         mass_valid;
  logic [1:0]         mass_engine [3:1];
  logic [19:0]        energy;
  logic signed [19:0] momentum_z;
  logic signed [16:0] momentum_y;
  logic signed [16:0] momentum_x;

  always_ff @(posedge clk)
    if (!rst_n)
      mass_valid <= 3'd0;
    else
      mass_valid <= {mass_valid[2:1], issue};

  always_ff @(posedge clk) begin
    mass_engine[1] <= issue_engine;
    mass_engine[2] <= mass_engine[1];
    mass_engine[3] <= mass_engine[2];
    energy <= 20'(sums_a[69:51]) + 20'(sums_b[69:51]);
    momentum_z <= 20'($signed(sums_a[50:32])) + 20'($signed(sums_b[50:32]));
    momentum_y <= 17'($signed(sums_a[31:16])) + 17'($signed(sums_b[31:16]));
    momentum_x <= 17'($signed(sums_a[15:0])) + 17'($signed(sums_b[15:0]));
  end

  // square partials, each operand split at bit 10
  logic [9:0]         energy_high;
  logic [9:0]         energy_low;
  logic signed [9:0]  z_high;
  logic [9:0]         z_low;
  logic signed [6:0]  y_high;
  logic [9:0]         y_low;
  logic signed [6:0]  x_high;
  logic [9:0]         x_low;
  logic [19:0]        energy_hh;
  logic [19:0]        energy_hl;
  logic [19:0]        energy_ll;
  logic [18:0]        z_hh;
  logic signed [19:0] z_hl;
  logic [19:0]        z_ll;
  logic [12:0]        y_hh;
  logic signed [16:0] y_hl;
  logic [19:0]        y_ll;
  logic [12:0]        x_hh;
  logic signed [16:0] x_hl;
  logic [19:0]        x_ll;

  assign energy_high = energy[19:10];
  assign energy_low = energy[9:0];
  assign z_high = momentum_z[19:10];
  assign z_low = momentum_z[9:0];
  assign y_high = momentum_y[16:10];
  assign y_low = momentum_y[9:0];
  assign x_high = momentum_x[16:10];
  assign x_low = momentum_x[9:0];

  always_ff @(posedge clk) begin
    energy_hh <= 20'(energy_high) * 20'(energy_high);
    energy_hl <= 20'(energy_high) * 20'(energy_low);
    energy_ll <= 20'(energy_low) * 20'(energy_low);
    z_hh <= 19'(z_high * z_high);
    z_hl <= z_high * $signed({1'b0, z_low});
    z_ll <= 20'(z_low) * 20'(z_low);
    y_hh <= 13'(y_high * y_high);
    y_hl <= y_high * $signed({1'b0, y_low});
    y_ll <= 20'(y_low) * 20'(y_low);
    x_hh <= 13'(x_high * x_high);
    x_hl <= x_high * $signed({1'b0, x_low});
    x_ll <= 20'(x_low) * 20'(x_low);
  end

  // squares
  logic [39:0] energy_square;
  logic [38:0] z_square;
  logic [33:0] y_square;
  logic [33:0] x_square;

  always_ff @(posedge clk) begin
    energy_square <= {energy_hh, 20'd0} + {9'd0, energy_hl, 11'd0} + {20'd0, energy_ll};
    z_square <= {z_hh, 20'd0} + {{8{z_hl[19]}}, z_hl, 11'd0} + {19'd0, z_ll};
    y_square <= {1'b0, y_hh, 20'd0} + {{6{y_hl[16]}}, y_hl, 11'd0} + {14'd0, y_ll};
    x_square <= {1'b0, x_hh, 20'd0} + {{6{x_hl[16]}}, x_hl, 11'd0} + {14'd0, x_ll};
  end

  // m2 = E^2 - PX^2 - PY^2 - PZ^2, clipped at 0 and scaled
  logic [40:0] mass_full;
  logic [31:0] mass_value;

  assign mass_full = {1'b0, energy_square} - {2'd0, z_square} - {7'd0, y_square} - {7'd0, x_square};
  assign mass_value = mass_full[40] ? 32'd0 : mass_full[39:8];

  logic [31:0] pair_mass [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_mass
    logic        mass_clk;
    logic [31:0] stored;

    clock_gate u_mass_gate (
      .clk(clk),
      .enable(mass_valid[3] && mass_engine[3] == 2'(engine)),
      .test_enable(scan_en),
      .gated_clk(mass_clk)
    );

    always_ff @(posedge mass_clk)
      stored <= mass_value;

    assign pair_mass[engine] = stored;
  end

  // results: cuts and order keys
  logic [2:0]           result_index;
  logic                 result_first;
  logic [3*ENGINES-1:0] result_a;
  logic [3*ENGINES-1:0] result_b;
  logic                 result_half;
  logic                 best_valid;
  logic [24:0]          best_chi2;
  logic [12:0]          best_z;
  logic [31:0]          best_mass;
  logic [2:0]           best_a;
  logic [2:0]           best_b;
  logic [30:0]          best_key;
  logic [30:0]          key [ENGINES];
  logic [ENGINES-1:0]   passes;
  logic [ENGINES-1:0]   better;
  logic [ENGINES-1:0]   ahead [ENGINES];

  fit_schedule #(
    .SEED_SLOTS(SEED_SLOTS)
  ) u_result_schedule (
    .round(result_index),
    .first(result_a),
    .second(result_b)
  );

  assign result_first = result_index == 3'd0;
  assign best_key = {best_chi2, best_a, best_b};

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_cut
    logic [12:0] d0_a;
    logic [12:0] d0_b;
    logic [12:0] abs_a;
    logic [12:0] abs_b;
    logic [31:0] mass;

    assign d0_a = lead_d0_a[13*engine +: 13];
    assign d0_b = lead_d0_b[13*engine +: 13];
    assign abs_a = d0_a[12] ? 13'd0 - d0_a : d0_a;
    assign abs_b = d0_b[12] ? 13'd0 - d0_b : d0_b;
    assign mass = pair_mass[engine];
    assign key[engine] = {chi2[25*engine +: 25], result_a[3*engine +: 3], result_b[3*engine +: 3]};

    assign passes[engine] = pair_valid[engine]
                         && chi2[25*engine +: 25] <= cut_chi2
                         && abs_a <= cut_d0
                         && abs_b <= cut_d0
                         && mass >= cut_mass_min
                         && mass <= cut_mass_max;
    assign better[engine] = result_first || !best_valid || key[engine] < best_key;

    for (genvar other = 0; other < ENGINES; other++) begin : g_order
      if (other > engine) begin : g_compare
        assign ahead[engine][other] = key[engine] < key[other];
      end else begin : g_none
        assign ahead[engine][other] = 1'b0;
      end
    end
  end

  logic                 compared;
  logic                 compared_first;
  logic                 compared_last;
  logic [ENGINES-1:0]   compared_pass;
  logic [ENGINES-1:0]   compared_better;
  logic [ENGINES-1:0]   compared_ahead [ENGINES];

  always_ff @(posedge clk)
    if (!rst_n)
      compared <= 1'b0;
    else
      compared <= result_valid[0];

  always_ff @(posedge clk) begin
    compared_first <= result_first;
    compared_last <= result_index == 3'(ROUNDS - 1);
    compared_pass <= passes;
    compared_better <= better;
    for (int engine = 0; engine < ENGINES; engine++)
      compared_ahead[engine] <= ahead[engine];
  end

  always_ff @(posedge clk)
    if (result_valid[0] && result_first)
      result_half <= fit_half;

  // best pair so far
  logic [ENGINES-1:0] win;
  logic               any_win;
  logic [2:0]         pass_add;
  logic [24:0]        win_chi2;
  logic [12:0]        win_z;
  logic [31:0]        win_mass;
  logic [2:0]         win_a;
  logic [2:0]         win_b;

  always_comb begin
    win = compared_pass & compared_better;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int other = 0; other < ENGINES; other++)
        if (other > engine && compared_pass[other] && !compared_ahead[engine][other])
          win[engine] = 1'b0;
        else if (other < engine && compared_pass[other] && compared_ahead[other][engine])
          win[engine] = 1'b0;
    any_win = win != '0;
    pass_add = 3'd0;
    win_chi2 = 25'd0;
    win_z = 13'd0;
    win_mass = 32'd0;
    win_a = 3'd0;
    win_b = 3'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      pass_add = pass_add + 3'(compared_pass[engine]);
      if (win[engine]) begin
        win_chi2 = win_chi2 | chi2[25*engine +: 25];
        win_z = win_z | z_vertex[13*engine +: 13];
        win_mass = win_mass | pair_mass[engine];
        win_a = win_a | result_a[3*engine +: 3];
        win_b = win_b | result_b[3*engine +: 3];
      end
    end
  end

  logic       best_clk;
  logic [4:0] pass_count;
  logic       decide;

  clock_gate u_best_gate (
    .clk(clk),
    .enable(compared && any_win),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_chi2 <= win_chi2;
    best_z <= win_z;
    best_mass <= win_mass;
    best_a <= win_a;
    best_b <= win_b;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      best_valid <= 1'b0;
      pass_count <= 5'd0;
      result_index <= 3'd0;
      decide <= 1'b0;
    end else begin
      decide <= compared && compared_last;
      if (compared) begin
        best_valid <= (best_valid && !compared_first) || any_win;
        pass_count <= (compared_first ? 5'd0 : pass_count) + 5'(pass_add);
        result_index <= compared_last ? 3'd0 : result_index + 3'd1;
      end
    end

  // decision word at the pins
  logic [127:0] word;
  logic [11:0]  latency_full;
  logic [9:0]   latency;

  assign latency_full = timestamp + 12'd1 - event_times[12*result_half +: 12];
  assign latency = (latency_full[11:10] != 2'd0) ? 10'h3ff : latency_full[9:0];

  always_comb begin
    word = event_fields[128*result_half +: 128];
    word[8] = best_valid;
    word[32:28] = pass_count;
    word[112:103] = latency;
    word[120] = latency > 10'd192;
    if (best_valid) begin
      word[11:9] = best_a;
      word[14:12] = best_b;
      word[57:33] = best_chi2;
      word[70:58] = best_z;
      word[102:71] = best_mass;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= decide;

  always_ff @(posedge clk)
    if (decide)
      dec_data <= word;

  assign release_valid = dec_valid;
  assign release_half = result_half;

  // engines run in step, and each round's masses are in place before its results
  engines_in_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    result_valid == '0 || result_valid == '1);
  mass_before_result : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (result_valid[0] || compared) |-> !mass_valid[3]);
  // the cuts of the last event are no longer needed when the next one opens
  results_done_at_opening : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fit_opening |-> result_first
                 || (result_valid[0] && result_index == 3'(ROUNDS - 1))
                 || (compared && compared_last));

endmodule
