// AXI4-Lite port registers
module axil_port (
  input  logic        clk_half,
  input  logic        handshake_rst_n,
  input  logic        read_hold,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        write_request,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [15:0] read_address,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic address_held;
  logic data_held;
  logic write_busy;
  logic read_busy;
  logic address_ready;
  logic data_ready;
  logic write_valid;
  logic read_ready;
  logic read_valid;

  // Drop every ready and valid at once in either reset
  assign s_axil_awready = address_ready & handshake_rst_n;
  assign s_axil_wready  = data_ready & handshake_rst_n;
  assign s_axil_bvalid  = write_valid & handshake_rst_n;
  assign s_axil_arready = read_ready & handshake_rst_n;
  assign s_axil_rvalid  = read_valid & handshake_rst_n;

  // Take the write address and data, each once per write
  always_ff @(posedge clk_half) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
    end
  end

  // Run the write handshake
  // A write whose address and data are both in when the handshake reset asserts still
  // goes to the registers, and only its response is dropped.
  logic write_complete;

  assign write_complete = (address_held || (s_axil_awvalid && s_axil_awready))
                          && (data_held || (s_axil_wvalid && s_axil_wready));

  always_ff @(posedge clk_half) begin
    if (!handshake_rst_n) begin
      address_ready  <= 1'b0;
      data_ready     <= 1'b0;
      write_valid    <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      write_busy     <= 1'b0;
      write_request  <= !write_busy && write_complete;
    end else begin
      write_request <= 1'b0;
      if (!write_busy) begin
        address_ready  <= !(address_held || (s_axil_awvalid && s_axil_awready));
        data_ready     <= !(data_held || (s_axil_wvalid && s_axil_wready));
        if (s_axil_awvalid && s_axil_awready) begin
          address_held <= 1'b1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          data_held <= 1'b1;
        end
        if (write_complete) begin
          write_busy    <= 1'b1;
          write_request <= 1'b1;
        end
      end else if (write_done) begin
        write_valid  <= 1'b1;
        s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bvalid && s_axil_bready) begin
        write_valid    <= 1'b0;
        address_ready  <= 1'b1;
        data_ready     <= 1'b1;
        address_held   <= 1'b0;
        data_held      <= 1'b0;
        write_busy     <= 1'b0;
      end
    end
  end

  // Take the read address
  always_ff @(posedge clk_half) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
  end

  // Run the read handshake, with ARREADY held low while an old read-back drains
  always_ff @(posedge clk_half) begin
    if (!handshake_rst_n) begin
      read_ready     <= 1'b0;
      read_valid     <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
      read_busy      <= 1'b0;
      read_request   <= 1'b0;
    end else begin
      read_request <= 1'b0;
      if (!read_busy) begin
        read_ready     <= !read_hold && !(s_axil_arvalid && s_axil_arready);
        if (s_axil_arvalid && s_axil_arready) begin
          read_busy    <= 1'b1;
          read_request <= 1'b1;
        end
      end else if (read_done) begin
        read_valid   <= 1'b1;
        s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_rvalid && s_axil_rready) begin
        read_valid     <= 1'b0;
        read_ready     <= !read_hold;
        read_busy      <= 1'b0;
      end
    end
  end

  // Copy the staged read data into the port register
  always_ff @(posedge clk_half) begin
    if (read_done) begin
      s_axil_rdata <= read_data;
    end
  end

endmodule
