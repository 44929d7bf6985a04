// PIM canceller top level
module pimc_top (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [127:0] tx_in_tdata,
  input  logic [3:0]   tx_in_tvalid,
  output logic [3:0]   tx_in_tready,
  input  logic [127:0] rx_in_tdata,
  input  logic [3:0]   rx_in_tvalid,
  output logic [3:0]   rx_in_tready,
  output logic [127:0] rx_out_tdata,
  output logic [3:0]   rx_out_tvalid,

  input  logic         s_axil_aresetn,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         clk_half_out,
  output logic         clk_smp_out,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int LANES = 26;

  // Clocks and resets
  logic       clk_root;
  logic       clk_half;
  logic       clk_smp;
  logic [1:0] phase;
  logic       div_sync;
  logic       slot_first;
  logic       rst_sync_n;
  logic       rst_core_n;
  logic       rst_half_n;
  logic       rst_smp_n;
  logic       axil_sync_n;
  logic       handshake_rst_n;

  clock_gen u_clock_gen (
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_sync_n   (rst_sync_n),
    .clk_root     (clk_root),
    .clk_half     (clk_half),
    .clk_smp      (clk_smp),
    .clk_half_out (clk_half_out),
    .clk_smp_out  (clk_smp_out),
    .phase        (phase),
    .div_sync     (div_sync),
    .slot_first   (slot_first)
  );

  top_reset u_top_reset (
    .clk_root   (clk_root),
    .clk_half   (clk_half),
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .rst_smp_n  (rst_smp_n)
  );

  // Synchronize the AXI4-Lite handshake reset
  reset_sync u_axil_sync (
    .clk       (clk_half),
    .rst_in_n  (s_axil_aresetn),
    .rst_out_n (axil_sync_n)
  );

  assign handshake_rst_n = rst_half_n & axil_sync_n;

  // TX basis path
  logic [127:0] tx_data;
  logic [191:0] basis;
  logic [191:0] basis_data;
  logic [15:0]  basis_sign_a;
  logic [15:0]  basis_sign_b;
  logic         basis_valid;

  tx_ingress u_tx_ingress (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .tx_in_tdata  (tx_in_tdata),
    .tx_in_tvalid (tx_in_tvalid),
    .tx_in_tready (tx_in_tready),
    .tx_data      (tx_data)
  );

  basis_gen u_basis_gen (
    .clk_root (clk_root),
    .phase    (phase),
    .tx_data  (tx_data),
    .basis    (basis)
  );

  basis_bcast u_basis_bcast (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .basis        (basis),
    .basis_data   (basis_data),
    .basis_sign_a (basis_sign_a),
    .basis_sign_b (basis_sign_b),
    .basis_valid  (basis_valid)
  );

  // AXI4-Lite slave
  logic         write_request;
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic         write_done;
  logic         write_error;
  logic         read_request;
  logic [15:0]  read_address;
  logic         read_done;
  logic         read_error;
  logic [31:0]  read_data;
  logic         read_hold;

  axil_port u_axil_port (
    .clk_half        (clk_half),
    .handshake_rst_n (handshake_rst_n),
    .read_hold       (read_hold),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_done      (write_done),
    .write_error     (write_error),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_done       (read_done),
    .read_error      (read_error),
    .read_data       (read_data)
  );

  logic         cfg_corr_en;
  logic         cfg_track_en;
  logic [3:0]   cfg_mu;
  logic [39:0]  cfg_base_lag;
  logic         cfg_acc_clear;
  logic [2:0]   sweeps;
  logic         cmd_capture;
  logic         cmd_refine;
  logic         cmd_load;
  logic         capture_busy;
  logic         refine_busy;
  logic         load_busy;
  logic         diag_skip;
  logic [63:0]  ch_status;
  logic [3:0]   acc_rd_req;
  logic [31:0]  acc_rd_addr;
  logic [3:0]   acc_rd_valid;
  logic [255:0] acc_rd_data;
  logic         coef_bus_en;
  logic         coef_bus_we;
  logic [6:0]   coef_bus_addr;
  logic [63:0]  coef_bus_wdata;
  logic [63:0]  coef_bus_rdata;
  logic         ref_bus_en;
  logic [9:0]   ref_bus_addr;
  logic [63:0]  ref_bus_rdata;
  logic         bus_rd_en;
  logic [11:0]  bus_rd_index;
  logic [31:0]  bus_rd_data;

  axil_regs #(
    .LANES (LANES)
  ) u_axil_regs (
    .clk_half        (clk_half),
    .rst_half_n      (rst_half_n),
    .handshake_rst_n (handshake_rst_n),
    .slot_first      (slot_first),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_done      (write_done),
    .write_error     (write_error),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_done       (read_done),
    .read_error      (read_error),
    .read_data       (read_data),
    .read_hold       (read_hold),
    .cfg_corr_en     (cfg_corr_en),
    .cfg_track_en    (cfg_track_en),
    .cfg_mu          (cfg_mu),
    .cfg_base_lag    (cfg_base_lag),
    .cfg_acc_clear   (cfg_acc_clear),
    .sweeps          (sweeps),
    .cmd_capture     (cmd_capture),
    .cmd_refine      (cmd_refine),
    .cmd_load        (cmd_load),
    .capture_busy    (capture_busy),
    .refine_busy     (refine_busy),
    .load_busy       (load_busy),
    .diag_skip       (diag_skip),
    .ch_status       (ch_status),
    .acc_rd_req      (acc_rd_req),
    .acc_rd_addr     (acc_rd_addr),
    .acc_rd_valid    (acc_rd_valid),
    .acc_rd_data     (acc_rd_data),
    .coef_bus_en     (coef_bus_en),
    .coef_bus_we     (coef_bus_we),
    .coef_bus_addr   (coef_bus_addr),
    .coef_bus_wdata  (coef_bus_wdata),
    .coef_bus_rdata  (coef_bus_rdata),
    .ref_bus_en      (ref_bus_en),
    .ref_bus_addr    (ref_bus_addr),
    .ref_bus_rdata   (ref_bus_rdata),
    .bus_rd_en       (bus_rd_en),
    .bus_rd_index    (bus_rd_index),
    .bus_rd_data     (bus_rd_data)
  );

  // Capture buffer and least-squares refinement
  logic [127:0] rx_tap_data;
  logic [3:0]   rx_tap_valid;
  logic [127:0] rx_capture;
  logic         cap_start;
  logic         cap_busy;
  logic [3:0]   cap_rd_en;
  logic [31:0]  cap_rd_addr;
  logic [511:0] cap_rd_data;
  logic [3:0]   coef_valid;
  logic [4:0]   coef_addr;
  logic [255:0] coef_data;

  // Capture an invalid RX sample as zero
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rx_capture[32*c +: 32] = rx_tap_valid[c] ? rx_tap_data[32*c +: 32] : 32'd0;
    end
  end

  capture_buffer u_capture_buffer (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .scan_mode    (scan_mode),
    .slot_first   (slot_first),
    .tx_data      (tx_data),
    .rx_data      (rx_capture),
    .start        (cap_start),
    .busy         (cap_busy),
    .rd_en        (cap_rd_en),
    .rd_addr      (cap_rd_addr),
    .rd_data      (cap_rd_data),
    .bus_rd_en    (bus_rd_en),
    .bus_rd_index (bus_rd_index),
    .bus_rd_data  (bus_rd_data)
  );

  ls_refine #(
    .LAGS (LANES / 2)
  ) u_ls_refine (
    .clk_half       (clk_half),
    .rst_half_n     (rst_half_n),
    .scan_mode      (scan_mode),
    .cmd_capture    (cmd_capture),
    .cmd_refine     (cmd_refine),
    .cmd_load       (cmd_load),
    .sweeps         (sweeps),
    .base_lag       (cfg_base_lag),
    .capture_busy   (capture_busy),
    .refine_busy    (refine_busy),
    .load_busy      (load_busy),
    .diag_skip      (diag_skip),
    .cap_start      (cap_start),
    .cap_busy       (cap_busy),
    .cap_rd_en      (cap_rd_en),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_data    (cap_rd_data),
    .coef_bus_en    (coef_bus_en),
    .coef_bus_we    (coef_bus_we),
    .coef_bus_addr  (coef_bus_addr),
    .coef_bus_wdata (coef_bus_wdata),
    .coef_bus_rdata (coef_bus_rdata),
    .ref_bus_en     (ref_bus_en),
    .ref_bus_addr   (ref_bus_addr),
    .ref_bus_rdata  (ref_bus_rdata),
    .coef_valid     (coef_valid),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data)
  );

  // Channel partitions, west to east
  logic [31:0] channel_scan_out;
  logic [3:0]  channel_in_ready;
  logic [3:0]  channel_out_valid;
  logic [127:0] channel_out_data;

  pimc_channel u_ch0 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_n),
    .div_sync      (div_sync),
    .basis_data    (basis_data),
    .basis_sign_a  (basis_sign_a),
    .basis_sign_b  (basis_sign_b),
    .basis_valid   (basis_valid),
    .coef_valid    (coef_valid[0]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data[63:0]),
    .cfg_corr_en   (cfg_corr_en),
    .cfg_track_en  (cfg_track_en),
    .cfg_mu        (cfg_mu),
    .cfg_base_lag  (cfg_base_lag),
    .cfg_acc_clear (cfg_acc_clear),
    .acc_rd_req    (acc_rd_req[0]),
    .acc_rd_addr   (acc_rd_addr[7:0]),
    .acc_rd_valid  (acc_rd_valid[0]),
    .acc_rd_data   (acc_rd_data[63:0]),
    .rx_tap_data   (rx_tap_data[31:0]),
    .rx_tap_valid  (rx_tap_valid[0]),
    .status        (ch_status[15:0]),
    .rx_in_tdata   (rx_in_tdata[31:0]),
    .rx_in_tvalid  (rx_in_tvalid[0]),
    .rx_in_tready  (channel_in_ready[0]),
    .rx_out_tdata  (channel_out_data[31:0]),
    .rx_out_tvalid (channel_out_valid[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (channel_scan_out[7:0])
  );

  pimc_channel u_ch1 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_n),
    .div_sync      (div_sync),
    .basis_data    (basis_data),
    .basis_sign_a  (basis_sign_a),
    .basis_sign_b  (basis_sign_b),
    .basis_valid   (basis_valid),
    .coef_valid    (coef_valid[1]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data[127:64]),
    .cfg_corr_en   (cfg_corr_en),
    .cfg_track_en  (cfg_track_en),
    .cfg_mu        (cfg_mu),
    .cfg_base_lag  (cfg_base_lag),
    .cfg_acc_clear (cfg_acc_clear),
    .acc_rd_req    (acc_rd_req[1]),
    .acc_rd_addr   (acc_rd_addr[15:8]),
    .acc_rd_valid  (acc_rd_valid[1]),
    .acc_rd_data   (acc_rd_data[127:64]),
    .rx_tap_data   (rx_tap_data[63:32]),
    .rx_tap_valid  (rx_tap_valid[1]),
    .status        (ch_status[31:16]),
    .rx_in_tdata   (rx_in_tdata[63:32]),
    .rx_in_tvalid  (rx_in_tvalid[1]),
    .rx_in_tready  (channel_in_ready[1]),
    .rx_out_tdata  (channel_out_data[63:32]),
    .rx_out_tvalid (channel_out_valid[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (channel_scan_out[15:8])
  );

  pimc_channel u_ch2 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_n),
    .div_sync      (div_sync),
    .basis_data    (basis_data),
    .basis_sign_a  (basis_sign_a),
    .basis_sign_b  (basis_sign_b),
    .basis_valid   (basis_valid),
    .coef_valid    (coef_valid[2]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data[191:128]),
    .cfg_corr_en   (cfg_corr_en),
    .cfg_track_en  (cfg_track_en),
    .cfg_mu        (cfg_mu),
    .cfg_base_lag  (cfg_base_lag),
    .cfg_acc_clear (cfg_acc_clear),
    .acc_rd_req    (acc_rd_req[2]),
    .acc_rd_addr   (acc_rd_addr[23:16]),
    .acc_rd_valid  (acc_rd_valid[2]),
    .acc_rd_data   (acc_rd_data[191:128]),
    .rx_tap_data   (rx_tap_data[95:64]),
    .rx_tap_valid  (rx_tap_valid[2]),
    .status        (ch_status[47:32]),
    .rx_in_tdata   (rx_in_tdata[95:64]),
    .rx_in_tvalid  (rx_in_tvalid[2]),
    .rx_in_tready  (channel_in_ready[2]),
    .rx_out_tdata  (channel_out_data[95:64]),
    .rx_out_tvalid (channel_out_valid[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (channel_scan_out[23:16])
  );

  pimc_channel u_ch3 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_n),
    .div_sync      (div_sync),
    .basis_data    (basis_data),
    .basis_sign_a  (basis_sign_a),
    .basis_sign_b  (basis_sign_b),
    .basis_valid   (basis_valid),
    .coef_valid    (coef_valid[3]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data[255:192]),
    .cfg_corr_en   (cfg_corr_en),
    .cfg_track_en  (cfg_track_en),
    .cfg_mu        (cfg_mu),
    .cfg_base_lag  (cfg_base_lag),
    .cfg_acc_clear (cfg_acc_clear),
    .acc_rd_req    (acc_rd_req[3]),
    .acc_rd_addr   (acc_rd_addr[31:24]),
    .acc_rd_valid  (acc_rd_valid[3]),
    .acc_rd_data   (acc_rd_data[255:192]),
    .rx_tap_data   (rx_tap_data[127:96]),
    .rx_tap_valid  (rx_tap_valid[3]),
    .status        (ch_status[63:48]),
    .rx_in_tdata   (rx_in_tdata[127:96]),
    .rx_in_tvalid  (rx_in_tvalid[3]),
    .rx_in_tready  (channel_in_ready[3]),
    .rx_out_tdata  (channel_out_data[127:96]),
    .rx_out_tvalid (channel_out_valid[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (channel_scan_out[31:24])
  );

  // Drop the RX ready and valid outputs as soon as rst_n falls, and hold the corrected data at 0
  // until slot 0
  // rst_smp_n asserts without a clock edge and releases on a clk_smp edge, so the ports keep
  // their clk_smp launch. A channel's divided registers take their reset only after its gates
  // restart, which from power-up is after rst_n rises, so its data needs the same hold.
  assign rx_in_tready  = channel_in_ready & {4{rst_smp_n}};
  assign rx_out_tvalid = channel_out_valid & {4{rst_smp_n}};
  assign rx_out_tdata  = channel_out_data & {128{rst_smp_n}};

  // Chains of the top's own registers are stitched in the flow
  assign scan_out[7:0] = 8'd0;

  // Pass the channel chains out in shift mode only
  assign scan_out[39:8] = channel_scan_out & {32{scan_mode}};

`ifndef SYNTHESIS
  // A scan shift leaves scan data in every register, so the checks stay off in shift mode and
  // until the top has taken its reset again
  logic reset_taken = 1'b0;
  always @(posedge clk_root or posedge scan_mode) begin
    if (scan_mode) begin
      reset_taken <= 1'b0;
    end else if (!rst_sync_n) begin
      reset_taken <= 1'b1;
    end
  end

  // Check that every enable-qualified transfer keeps its source stable
  // TX, basis and channel clk_smp outputs change only after a clk_smp edge, and
  // channel clk_half outputs only after a clk_half edge.
  assert property (@(posedge clk_root) disable iff (scan_mode || !reset_taken || !rst_sync_n || !rst_core_n)
    !$past(scan_mode) && (phase != 2'd0) |-> $stable(tx_data));

  // Check that TX and RX ready rise in the same slot
  assert property (@(posedge clk_root) disable iff (scan_mode || !reset_taken || !rst_sync_n || !rst_core_n)
    tx_in_tready == rx_in_tready);

  assert property (@(posedge clk_root) disable iff (scan_mode || !reset_taken || !rst_sync_n || !rst_core_n)
    !$past(scan_mode) && (phase != 2'd0) |-> $stable({basis_data, basis_sign_a, basis_sign_b, basis_valid}));

  assert property (@(posedge clk_root) disable iff (scan_mode || !reset_taken || !rst_sync_n || !rst_core_n)
    !$past(scan_mode) && (phase != 2'd0) |-> $stable({ch_status, rx_tap_data, rx_tap_valid}));

  assert property (@(posedge clk_root) disable iff (scan_mode || !reset_taken || !rst_sync_n || !rst_core_n)
    !$past(scan_mode) && phase[0] |-> $stable({acc_rd_valid, acc_rd_data}));

  assert property (@(posedge clk_root) disable iff (scan_mode || !reset_taken || !rst_sync_n || !rst_core_n)
    !$past(scan_mode) && phase[0] |-> $stable({cfg_corr_en, cfg_track_en, cfg_mu, cfg_base_lag, cfg_acc_clear,
                          acc_rd_req, acc_rd_addr, coef_valid, coef_addr, coef_data}));
`endif

endmodule
