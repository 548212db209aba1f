module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;

  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept = axi_wvalid & axi_wready;
  assign ar_accept = axi_arvalid & axi_arready;

  // accepted pieces, held at the pins until answered
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:2] read_address;

  always_ff @(posedge clk) begin
    if (aw_accept)
      write_address <= axi_awaddr[15:2];
    if (w_accept) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_accept)
      read_address <= axi_araddr[15:2];
  end

  // access state
  logic have_address;
  logic have_data;
  logic have_read;
  logic read_first;
  logic write_failed;
  logic in_flight;
  logic answered;
  logic write_ready;
  logic write_complete;
  logic read_held;
  logic send_write;
  logic send_read;

  // an access goes to the core at the edge that completes it
  assign answered = in_flight && (response_toggle == request_toggle);
  assign write_ready = have_address && have_data;
  assign write_complete = (have_address | aw_accept) && (have_data | w_accept);
  assign read_held = have_read | ar_accept;
  assign send_write = core_rst_n && !in_flight && write_complete && !write_failed && !(have_read && read_first);
  assign send_read = core_rst_n && !in_flight && read_held && !send_write;

  logic have_address_next;
  logic have_data_next;
  logic have_read_next;
  logic in_flight_next;
  logic b_set;
  logic b_error;
  logic r_set;
  logic r_error;
  logic bvalid_next;
  logic rvalid_next;
  logic busy_next;

  // the core reset answers every accepted access with an error
  always_comb begin
    have_address_next = have_address | aw_accept;
    have_data_next = have_data | w_accept;
    have_read_next = have_read | ar_accept;
    in_flight_next = in_flight;
    b_set = 1'b0;
    b_error = 1'b1;
    r_set = 1'b0;
    r_error = 1'b1;
    if (!core_rst_n) begin
      in_flight_next = 1'b0;
      if ((in_flight && request_write) || (have_address_next && have_data_next)) begin
        b_set = 1'b1;
        have_address_next = 1'b0;
        have_data_next = 1'b0;
      end
      if ((in_flight && !request_write) || have_read_next) begin
        r_set = 1'b1;
        have_read_next = 1'b0;
      end
    end else begin
      if (answered) begin
        in_flight_next = 1'b0;
        b_set = request_write;
        r_set = !request_write;
        b_error = response_error;
        r_error = response_error;
      end
      if (send_write) begin
        in_flight_next = 1'b1;
        have_address_next = 1'b0;
        have_data_next = 1'b0;
      end
      if (send_read) begin
        in_flight_next = 1'b1;
        have_read_next = 1'b0;
      end
      if (write_ready && write_failed) begin
        b_set = 1'b1;
        b_error = 1'b1;
        have_address_next = 1'b0;
        have_data_next = 1'b0;
      end
    end
    bvalid_next = (axi_bvalid & !axi_bready) | b_set;
    rvalid_next = (axi_rvalid & !axi_rready) | r_set;
    busy_next = have_read_next || in_flight_next || bvalid_next || rvalid_next;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      have_address <= 1'b0;
      have_data <= 1'b0;
      have_read <= 1'b0;
      read_first <= 1'b0;
      write_failed <= 1'b0;
      in_flight <= 1'b0;
      request_toggle <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      have_address <= have_address_next;
      have_data <= have_data_next;
      have_read <= have_read_next;
      in_flight <= in_flight_next;
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
      if (ar_accept)
        read_first <= !write_complete;
      if (!core_rst_n)
        write_failed <= have_address_next | have_data_next;
      else if (write_ready)
        write_failed <= 1'b0;
      if (!core_rst_n)
        request_toggle <= 1'b0;
      else if (send_write || send_read)
        request_toggle <= !request_toggle;
      // a half write keeps the ready of its missing half open
      axi_awready <= core_rst_n && !have_address_next && !busy_next;
      axi_wready <= core_rst_n && !have_data_next && !busy_next;
      axi_arready <= core_rst_n && !have_address_next && !have_data_next && !busy_next;
    end

  // request to the core, held until answered
  always_ff @(posedge clk)
    if (send_write || send_read)
      request_write <= send_write;

  assign request_address = request_write ? write_address : read_address;
  assign request_data = write_data;
  assign request_strobe = write_strobe;

  // responses
  always_ff @(posedge clk) begin
    if (b_set)
      axi_bresp <= b_error ? SLVERR : OKAY;
    if (r_set) begin
      axi_rresp <= r_error ? SLVERR : OKAY;
      axi_rdata <= core_rst_n ? response_data : 32'd0;
    end
  end

  bvalid_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) axi_bvalid && !axi_bready |=> axi_bvalid);
  rvalid_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) axi_rvalid && !axi_rready |=> axi_rvalid);
  readies_low_in_reset : assert property (@(posedge clk) !rst_n || !core_rst_n |=> !axi_awready && !axi_wready && !axi_arready);
  one_access_in_flight : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_flight |-> !send_write && !send_read);
  write_response_when_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) b_set |-> !axi_bvalid);
  read_response_when_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) r_set |-> !axi_rvalid);

endmodule
