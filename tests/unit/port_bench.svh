  // clock settings, which a bench may change at time 0
  real core_period = 0.8;
  real seed_period = 1.28;
  real seed_offset = 0.3137;
  real axi_period = 1.6;
  real axi_offset = 0.0;
  bit  axi_from_core = 1'b1;
  real drive_ns = 0.1;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_seed = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_seed_n = 1'b0;

  longint core_cycle = 0;

  // clk_axi rises with every other clk_core edge, in phase as at the pins
  initial begin
    #0.05;
    forever begin
      #(core_period / 2.0);
      core_cycle++;
      clk_core = 1'b1;
      if (axi_from_core)
        clk_axi = core_cycle[0];
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.05;
    if (!axi_from_core) begin
      #(axi_offset);
      forever begin
        clk_axi = 1'b1;
        #(axi_period / 2.0);
        clk_axi = 1'b0;
        #(axi_period / 2.0);
      end
    end
  end

  initial begin
    #0.05;
    #(seed_offset);
    forever begin
      clk_seed = 1'b1;
      #(seed_period / 2.0);
      clk_seed = 1'b0;
      #(seed_period / 2.0);
    end
  end

  // pins
  logic         trk_valid = 1'b0;
  wire          trk_ready;
  logic [3:0]   trk_keep = '0;
  logic         trk_last = 1'b0;
  logic [7:0]   trk_event = '0;
  logic [383:0] trk_data = '0;

  logic         seed_valid = 1'b0;
  wire          seed_ready;
  logic         seed_keep = 1'b0;
  logic         seed_last = 1'b0;
  logic [7:0]   seed_event = '0;
  logic [63:0]  seed_data = '0;

  wire          dec_valid;
  wire  [127:0] dec_data;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  vertex_selector #(
    .SEED_SLOTS(8)
  ) dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .clk_seed(clk_seed),
    .rst_seed_n(rst_seed_n),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_keep(trk_keep),
    .trk_last(trk_last),
    .trk_event(trk_event),
    .trk_data(trk_data),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_keep(seed_keep),
    .seed_last(seed_last),
    .seed_event(seed_event),
    .seed_data(seed_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'b010),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'b001),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", core_cycle, reason);
  endtask

  task automatic finish_bench(input string name);
    if (failures == 0)
      $display("BENCH PASS %s", name);
    else
      $display("BENCH FAIL %s: %0d failures", name, failures);
    $finish;
  endtask

  // decisions as sampled at the core edge that ends their cycle
  longint       decision_cycle [$];
  logic [127:0] decision_word [$];
  int           decisions = 0;

  always @(posedge clk_core)
    if (dec_valid === 1'b1) begin
      decision_cycle.push_back(core_cycle);
      decision_word.push_back(dec_data);
      decisions++;
    end

  task automatic wait_decision(input int count, input longint limit, output longint cycle,
                               output logic [127:0] word);
    longint start;
    start = core_cycle;
    while (decisions < count && core_cycle - start < limit)
      @(posedge clk_core);
    if (decisions < count) begin
      fail($sformatf("no decision within %0d cycles", limit));
      cycle = -1;
      word = 'x;
      return;
    end
    cycle = decision_cycle[count - 1];
    word = decision_word[count - 1];
  endtask

  // power-up, with each reset released away from the edges and in a cycle of its own
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_seed_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(0.31 * core_period);
    rst_seed_n = 1'b1;
    @(posedge clk_core);
    #(0.43 * core_period);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #(0.27 * core_period);
    rst_axi_n = 1'b1;
    repeat (16) @(posedge clk_core);
  endtask

  // AXI4-Lite master, one access at a time
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    @(posedge clk_axi);
    #(drive_ns);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < 200) begin
      @(posedge clk_axi);
      address_done |= axi_awready === 1'b1;
      data_done |= axi_wready === 1'b1;
      waited++;
      #(drive_ns);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1 && waited < 400) begin
      @(posedge clk_axi);
      waited++;
    end
    if (axi_bvalid !== 1'b1) begin
      fail($sformatf("write of 0x%04h not answered", address));
      response = 2'bxx;
      return;
    end
    response = axi_bresp;
    @(posedge clk_axi);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge clk_axi);
    #(drive_ns);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 200);
    #(drive_ns);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < 400) begin
      @(posedge clk_axi);
      waited++;
    end
    if (axi_rvalid !== 1'b1) begin
      fail($sformatf("read of 0x%04h not answered", address));
      data = 'x;
      response = 2'bxx;
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
    @(posedge clk_axi);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%04h answered 0x%0h", data, address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("read of 0x%04h answered 0x%0h", address, response));
  endtask

  // tables: every lane alike, written at once through the broadcast window
  function automatic int signed_index(input int index);
    return (index >= 128) ? index - 256 : index;
  endfunction

  function automatic logic [15:0] fixed16(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  task automatic load_tables();
    real pi;
    real angle;
    real slope;
    real eta;
    logic [31:0] word;
    pi = 3.14159265358979;
    for (int index = 0; index < 256; index++) begin
      write_register(16'h8000 + 16'(4 * index), 32'(64 * (2 + index % 20)));
      angle = real'(signed_index(index)) * 16.0 * pi / 2048.0;
      write_register(16'h8400 + 16'(4 * index), {fixed16(16384.0 * $sin(angle)), fixed16(16384.0 * $cos(angle))});
      slope = real'(signed_index(index)) / 16.0;
      eta = $ln(slope + $sqrt(slope * slope + 1.0));
      word[15:0] = fixed16(4096.0 * slope);
      word[31:16] = 16'(int'($floor(4096.0 * $sqrt(slope * slope + 1.0) + 0.5)));
      write_register(16'h8800 + 16'(8 * index), word);
      word = '0;
      word[11:0] = 12'(int'($floor(eta * 2048.0 / pi + 0.5)));
      word[15:12] = 4'(1 + index % 7);
      write_register(16'h8804 + 16'(8 * index), word);
    end
  endtask

  // events: three seeds, two of them with tracks inside their cones
  localparam int SEEDS = 3;

  function automatic logic [63:0] seed_word(input int slot);
    logic [63:0] word;
    word = '0;
    case (slot)
      0: begin
        word[11:0] = 12'd0;
        word[23:12] = 12'd20;
        word[36:24] = 13'd100;
      end
      1: begin
        word[11:0] = 12'd1000;
        word[23:12] = 12'd200;
        word[36:24] = 13'd80;
      end
      default: begin
        word[11:0] = 12'h900;
        word[23:12] = 12'hE00;
        word[36:24] = 13'd40;
      end
    endcase
    return word;
  endfunction

  function automatic logic [95:0] track_word(input int track);
    logic [95:0] word;
    bit          first_cone;
    first_cone = track % 2 == 0;
    word = '0;
    word[14:0] = 15'(((7 * track + 3) % 256) << 7);
    word[26:15] = first_cone ? 12'(8 * track) : 12'(1000 + 4 * track);
    word[42:27] = first_cone ? 16'h0100 : 16'h0500;
    word[55:43] = 13'(40 + 3 * track);
    word[68:56] = 13'(10 + track);
    word[72:69] = 4'd1;
    word[76:73] = 4'd2;
    word[79:77] = 3'd1;
    word[86:80] = 7'h3F;
    word[89:87] = 3'd3;
    word[95:90] = 6'd5;
    return word;
  endfunction

  // a seed beat belongs to the core cycle that the next core edge ends
  task automatic send_list(input logic [7:0] number, input int count, output longint accepted);
    int sent;
    sent = 0;
    @(posedge clk_seed);
    #(drive_ns);
    do begin
      seed_valid = 1'b1;
      seed_keep = count > 0;
      seed_last = sent >= count - 1;
      seed_event = number;
      seed_data = seed_word(sent);
      do
        @(posedge clk_seed);
      while (seed_ready !== 1'b1);
      accepted = core_cycle + 1;
      sent++;
      #(drive_ns);
    end while (sent < count);
    seed_valid = 1'b0;
    seed_last = 1'b0;
  endtask

  // full beats of four tracks; the last beat is accepted at the returned core edge
  task automatic send_tracks(input logic [7:0] number, input int beats, output longint accepted);
    @(posedge clk_core);
    #(drive_ns);
    for (int beat = 0; beat < beats; beat++) begin
      trk_valid = 1'b1;
      trk_keep = 4'b1111;
      trk_last = beat == beats - 1;
      trk_event = number;
      for (int lane = 0; lane < 4; lane++)
        trk_data[96 * lane +: 96] = track_word(4 * beat + lane);
      do
        @(posedge clk_core);
      while (trk_ready !== 1'b1);
      accepted = core_cycle;
      #(drive_ns);
    end
    trk_valid = 1'b0;
    trk_last = 1'b0;
  endtask

  task automatic idle_until(input longint cycle);
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask
