package track_model_pkg;

  logic [31:0] curvature_table [4][256];
  logic [31:0] azimuth_table [4][256];
  logic [63:0] polar_table [4][256];

  function automatic logic [12:0] sat13(longint value);
    if (value > 4095)
      return 13'd4095;
    if (value < -4096)
      return 13'h1000;
    return value[12:0];
  endfunction

  function automatic logic quality_pass(logic [95:0] word, logic [22:0] cuts);
    int hits;
    hits = $countones(word[86:80]);
    return word[72:69] <= cuts[3:0] && word[76:73] <= cuts[7:4] && word[79:77] <= cuts[10:8]
        && hits >= cuts[13:11] && word[89:87] >= cuts[16:14] && word[95:90] >= cuts[22:17];
  endfunction

  // the track record of the specification, in wide arithmetic
  function automatic logic [127:0] expected_record(int lane, logic [95:0] word, logic keep, logic [22:0] cuts);
    logic [31:0]  c;
    logic [31:0]  a;
    logic [63:0]  p;
    longint       pt;
    longint       product;
    logic [127:0] r;
    c = curvature_table[lane][word[14:7]];
    a = azimuth_table[lane][word[26:19]];
    p = polar_table[lane][word[42:35]];
    pt = longint'(c[15:0]);
    r = '0;
    r[15:0] = c[15:0];
    product = pt * longint'($signed(a[15:0]));
    r[28:16] = sat13(product >>> 18);
    product = pt * longint'($signed(a[31:16]));
    r[41:29] = sat13(product >>> 18);
    product = pt * longint'($signed(p[15:0]));
    product = product >>> 16;
    r[57:42] = product[15:0];
    product = (pt * longint'(p[31:16])) >> 16;
    r[73:58] = product[15:0];
    r[85:74] = word[26:15];
    r[97:86] = p[43:32];
    r[110:98] = word[55:43];
    r[123:111] = word[68:56];
    r[127:124] = (keep && quality_pass(word, cuts)) ? p[47:44] : 4'd0;
    return r;
  endfunction

  // extreme values in part of the entries
  function automatic logic [15:0] pick16(int index);
    case (index % 8)
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'hFFFF;
      3: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

endpackage
