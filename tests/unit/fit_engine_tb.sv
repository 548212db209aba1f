`timescale 1ns/1ps

module fit_engine_tb;

  localparam int ROUNDS = 400;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [45:0] entry_a;
  logic [45:0] entry_b;
  logic        valid_a;
  logic        valid_b;
  logic        round_start;
  logic        round_end;
  logic        result_valid;
  logic        pair_valid;
  logic [24:0] chi2;
  logic [12:0] z_vertex;
  logic [12:0] lead_d0_a;
  logic [12:0] lead_d0_b;

  always #0.435 clk = ~clk;

  fit_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .entry_a(entry_a),
    .entry_b(entry_b),
    .valid_a(valid_a),
    .valid_b(valid_b),
    .round_start(round_start),
    .round_end(round_end),
    .result_valid(result_valid),
    .pair_valid(pair_valid),
    .chi2(chi2),
    .z_vertex(z_vertex),
    .lead_d0_a(lead_d0_a),
    .lead_d0_b(lead_d0_b)
  );

  // bundles of the rounds
  logic [45:0] bundle_a [ROUNDS][6];
  logic [45:0] bundle_b [ROUNDS][6];
  int          count_a [ROUNDS];
  int          count_b [ROUNDS];

  // expected results
  logic        expect_valid [ROUNDS];
  logic [24:0] expect_chi2 [ROUNDS];
  logic [12:0] expect_z [ROUNDS];
  logic [12:0] expect_d0_a [ROUNDS];
  logic [12:0] expect_d0_b [ROUNDS];

  int errors = 0;
  int checked = 0;

  function automatic longint reciprocal(longint n);
    return (n == 0) ? 0 : (131072 + n) / (2 * n);
  endfunction

  function automatic logic [45:0] make_entry(int z0, int weight, int pt, int d0);
    return {13'(d0), 16'(pt), 4'(weight), 13'(z0)};
  endfunction

  // leading track: highest pt, lowest index among equals
  function automatic logic [12:0] leading(logic [45:0] entries [6], int count);
    int best;
    best = 0;
    for (int k = 1; k < count; k++)
      if (entries[k][32:17] > entries[best][32:17])
        best = k;
    return entries[best][45:33];
  endfunction

  task automatic reference(int round);
    longint s0;
    longint s1;
    longint s2;
    longint r;
    longint deviation;
    longint scaled;
    longint vertex;
    s0 = 0;
    s1 = 0;
    s2 = 0;
    for (int k = 0; k < count_a[round]; k++) begin
      longint w;
      longint z;
      w = longint'(bundle_a[round][k][16:13]);
      z = longint'($signed(bundle_a[round][k][12:0]));
      s0 += w;
      s1 += w * z;
      s2 += w * z * z;
    end
    for (int k = 0; k < count_b[round]; k++) begin
      longint w;
      longint z;
      w = longint'(bundle_b[round][k][16:13]);
      z = longint'($signed(bundle_b[round][k][12:0]));
      s0 += w;
      s1 += w * z;
      s2 += w * z * z;
    end
    r = reciprocal(s0);
    vertex = (s1 * r) >>> 16;
    if (vertex > 4095)
      vertex = 4095;
    if (vertex < -4096)
      vertex = -4096;
    deviation = s0 * s2 - s1 * s1;
    if (deviation < 0) begin
      $display("BENCH FAIL round %0d: negative D", round);
      errors++;
    end
    scaled = (deviation * r) >>> 16;
    if (scaled > 33554431)
      scaled = 33554431;
    expect_valid[round] = count_a[round] > 0 && count_b[round] > 0;
    expect_chi2[round] = 25'(scaled);
    expect_z[round] = 13'(vertex);
    expect_d0_a[round] = leading(bundle_a[round], count_a[round]);
    expect_d0_b[round] = leading(bundle_b[round], count_b[round]);
  endtask

  // named cases first, then random bundles
  task automatic fill(int round);
    int kind;
    kind = (round < 10) ? round : 10;
    count_a[round] = 6;
    count_b[round] = 6;
    for (int k = 0; k < 6; k++) begin
      bundle_a[round][k] = {$urandom, $urandom};
      bundle_b[round][k] = {$urandom, $urandom};
    end
    case (kind)
      0: begin
        // vertex far from zero: six tracks at 99.0 mm and six at 101.0 mm, unit weight
        for (int k = 0; k < 6; k++) begin
          bundle_a[round][k] = make_entry(1980, 1, 100 + k, k);
          bundle_b[round][k] = make_entry(2020, 1, 200 - k, -k);
        end
      end
      1: begin
        // lowest z0, full weight: vertex clamps low, D is 0
        for (int k = 0; k < 6; k++) begin
          bundle_a[round][k] = make_entry(-4096, 15, 7, 4000);
          bundle_b[round][k] = make_entry(-4096, 15, 7, -4096);
        end
      end
      2: begin
        // highest z0, full weight
        for (int k = 0; k < 6; k++) begin
          bundle_a[round][k] = make_entry(4095, 15, 65535, 4095);
          bundle_b[round][k] = make_entry(4095, 15, 0, -1);
        end
      end
      3: begin
        // widest spread: chi-square saturates
        for (int k = 0; k < 6; k++) begin
          bundle_a[round][k] = make_entry(-4096, 15, k, k);
          bundle_b[round][k] = make_entry(4095, 15, k, k);
        end
      end
      4: begin
        // one bundle empty: the pair is not valid
        count_a[round] = 0;
        count_b[round] = 3;
      end
      5: begin
        // equal pt: the lowest index leads, and a later entry leads when it is higher
        for (int k = 0; k < 6; k++) begin
          bundle_a[round][k] = make_entry(k * 100, 2, (k == 1 || k == 4) ? 900 : 10, 17 * k);
          bundle_b[round][k] = make_entry(-k * 50, 3, (k >= 3) ? 800 : 20 * k, -33 * k);
        end
        count_b[round] = 5;
      end
      6: begin
        // single track in each bundle
        count_a[round] = 1;
        count_b[round] = 1;
        bundle_a[round][0] = make_entry(-1234, 1, 5, 77);
        bundle_b[round][0] = make_entry(2345, 1, 6, -77);
      end
      7: begin
        // both empty
        count_a[round] = 0;
        count_b[round] = 0;
      end
      8, 9: begin
        // S0 = 170, whose R(170) rounds up enough to push the vertex past either end of the range
        for (int k = 0; k < 6; k++) begin
          bundle_a[round][k] = make_entry((kind == 8) ? 4095 : -4096, 15, 3, 0);
          bundle_b[round][k] = make_entry((kind == 8) ? 4095 : -4096, (k == 5) ? 5 : 15, 3, 0);
        end
      end
      default: begin
        count_a[round] = $urandom_range(0, 6);
        count_b[round] = $urandom_range(0, 6);
        for (int k = 0; k < 6; k++) begin
          int z0;
          case ($urandom_range(0, 3))
            0: z0 = $urandom_range(0, 8191) - 4096;
            1: z0 = $urandom_range(0, 40) - 20 + 2000;
            2: z0 = ($urandom_range(0, 1) == 1) ? 4095 : -4096;
            default: z0 = $urandom_range(0, 200) - 100;
          endcase
          if (k < count_a[round])
            bundle_a[round][k] = make_entry(z0, $urandom_range(1, 15), $urandom_range(0, 3) * 1000, $urandom);
          if (k < count_b[round])
            bundle_b[round][k] = make_entry(z0 + $urandom_range(0, 60) - 30, $urandom_range(1, 15),
                                            $urandom_range(0, 65535), $urandom);
        end
      end
    endcase
  endtask

  initial begin
    for (int round = 0; round < ROUNDS; round++) begin
      fill(round);
      reference(round);
    end
  end

  // drive rounds as the crossbar does: six entries, then eight quiet cycles
  initial begin
    rst_n = 1'b0;
    entry_a = '0;
    entry_b = '0;
    valid_a = 1'b0;
    valid_b = 1'b0;
    round_start = 1'b0;
    round_end = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int round = 0; round < ROUNDS; round++)
      for (int step = 0; step < 14; step++) begin
        entry_a <= (step < 6) ? bundle_a[round][step] : 46'({$urandom, $urandom});
        entry_b <= (step < 6) ? bundle_b[round][step] : 46'({$urandom, $urandom});
        valid_a <= step < count_a[round];
        valid_b <= step < count_b[round];
        round_start <= step == 0;
        round_end <= step == 5;
        @(posedge clk);
      end
    entry_a <= '0;
    valid_a <= 1'b0;
    valid_b <= 1'b0;
    round_start <= 1'b0;
    round_end <= 1'b0;
    repeat (30) @(posedge clk);
    if (checked != ROUNDS) begin
      $display("BENCH FAIL %0d results for %0d rounds", checked, ROUNDS);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS fit_engine %0d rounds", checked);
    else
      $display("BENCH FAIL fit_engine %0d errors", errors);
    $finish;
  end

  // results arrive 14 cycles after their round's first entry
  int start_cycle [ROUNDS];
  int cycle = 0;
  int started = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && round_start) begin
      start_cycle[started] = cycle;
      started++;
    end
    if (rst_n && result_valid) begin
      if (checked >= started) begin
        $display("BENCH FAIL result without a round");
        errors++;
      end else begin
        if (cycle - start_cycle[checked] != 14) begin
          $display("BENCH FAIL round %0d: result after %0d cycles", checked, cycle - start_cycle[checked]);
          errors++;
        end
        if (pair_valid !== expect_valid[checked]
            || (expect_valid[checked] && (chi2 !== expect_chi2[checked]
                                          || z_vertex !== expect_z[checked]
                                          || lead_d0_a !== expect_d0_a[checked]
                                          || lead_d0_b !== expect_d0_b[checked]))) begin
          $display("BENCH FAIL round %0d: valid %b/%b chi2 %0d/%0d z %0d/%0d d0 %0d,%0d/%0d,%0d",
                   checked, pair_valid, expect_valid[checked], chi2, expect_chi2[checked],
                   $signed(z_vertex), $signed(expect_z[checked]), $signed(lead_d0_a), $signed(lead_d0_b),
                   $signed(expect_d0_a[checked]), $signed(expect_d0_b[checked]));
          errors++;
        end
        // chi-square and vertex are defined for every pair, valid or not
        if (!expect_valid[checked] && (count_a[checked] + count_b[checked] == 0) && chi2 !== 25'd0) begin
          $display("BENCH FAIL round %0d: empty pair gives chi2 %0d", checked, chi2);
          errors++;
        end
        if ((checked == 8 && z_vertex != 13'h0fff) || (checked == 9 && z_vertex != 13'h1000)) begin
          $display("BENCH FAIL round %0d: vertex %0d is not clamped", checked, $signed(z_vertex));
          errors++;
        end
        if (checked == 0 && chi2 != 25'd4799) begin
          $display("BENCH FAIL far vertex chi2 %0d, exact 4800 scaled by R(12) gives 4799", chi2);
          errors++;
        end
      end
      checked++;
    end
  end

endmodule
