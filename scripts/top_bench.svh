// Top instance for the four-state simulations

  localparam real HalfPeriod = 0.3546;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] tx_in_tdata = '0;
  logic [3:0]   tx_in_tvalid = '0;
  wire  [3:0]   tx_in_tready;
  logic [127:0] rx_in_tdata = '0;
  logic [3:0]   rx_in_tvalid = '0;
  wire  [3:0]   rx_in_tready;
  wire  [127:0] rx_out_tdata;
  wire  [3:0]   rx_out_tvalid;
  logic         s_axil_aresetn = 1'b0;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire          clk_half_out;
  wire          clk_smp_out;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  wire  [39:0]  scan_out;

  pimc_top dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .tx_in_tdata    (tx_in_tdata),
    .tx_in_tvalid   (tx_in_tvalid),
    .tx_in_tready   (tx_in_tready),
    .rx_in_tdata    (rx_in_tdata),
    .rx_in_tvalid   (rx_in_tvalid),
    .rx_in_tready   (rx_in_tready),
    .rx_out_tdata   (rx_out_tdata),
    .rx_out_tvalid  (rx_out_tvalid),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .clk_half_out   (clk_half_out),
    .clk_smp_out    (clk_smp_out),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );
