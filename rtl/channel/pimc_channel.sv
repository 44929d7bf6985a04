// Channel partition
module pimc_channel #(
  parameter int LANES = 26
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         div_sync,
  input  logic [191:0] basis_data,
  input  logic [15:0]  basis_sign_a,
  input  logic [15:0]  basis_sign_b,
  input  logic         basis_valid,
  input  logic         coef_valid,
  input  logic [4:0]   coef_addr,
  input  logic [63:0]  coef_data,
  input  logic         cfg_corr_en,
  input  logic         cfg_track_en,
  input  logic [3:0]   cfg_mu,
  input  logic [39:0]  cfg_base_lag,
  input  logic         cfg_acc_clear,
  input  logic         acc_rd_req,
  input  logic [7:0]   acc_rd_addr,
  output logic         acc_rd_valid,
  output logic [63:0]  acc_rd_data,
  output logic [31:0]  rx_tap_data,
  output logic         rx_tap_valid,
  output logic [15:0]  status,
  input  logic [31:0]  rx_in_tdata,
  input  logic         rx_in_tvalid,
  output logic         rx_in_tready,
  output logic [31:0]  rx_out_tdata,
  output logic         rx_out_tvalid,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LAGS       = LANES / 2;
  localparam int PART_WIDTH = 24;

  logic                         clk_half;
  logic                         clk_smp;
  logic [1:0]                   phase;
  logic                         half_rst_n;
  logic                         smp_rst_n;
  logic                         divided_release;
  logic [23:0][23:0]            taps;
  logic [23:0][47:0]            active_set;
  logic [23:0][47:0]            shadow_set;
  logic [23:0][47:0]            pending_set;
  logic                         switch_load;
  logic                         switch_update;
  logic [31:0]                  estimate;
  logic [16:0]                  residual_sum;
  logic [16:0]                  residual_difference;
  logic [5:0]                   slot_count;
  logic                         window_valid;
  logic                         window_counted;
  logic                         window_tracked;
  logic [2:0][2*PART_WIDTH-1:0] dump_words;
  logic [4:0]                   coef_index;
  logic [47:0]                  coef_word;
  logic                         coef_busy;
  logic                         overflow_flag;
  logic                         coef_sat_flag;
  logic                         bank_busy;
  logic                         flag_clear;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  channel_clock_gen u_clock_gen (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .div_sync        (div_sync),
    .scan_mode       (scan_mode),
    .clk_half        (clk_half),
    .clk_smp         (clk_smp),
    .phase           (phase),
    .half_rst_n      (half_rst_n),
    .smp_rst_n       (smp_rst_n),
    .divided_release (divided_release)
  );

  basis_delay #(
    .LAGS (LAGS)
  ) u_basis_delay (
    .clk_core     (clk_core),
    .clk_smp      (clk_smp),
    .smp_rst_n    (smp_rst_n),
    .scan_mode    (scan_mode),
    .phase        (phase),
    .basis_data   (basis_data),
    .basis_valid  (basis_valid),
    .cfg_base_lag (cfg_base_lag),
    .taps         (taps)
  );

  canceller u_canceller (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .scan_mode     (scan_mode),
    .phase         (phase),
    .taps          (taps),
    .shadow_set    (shadow_set),
    .pending_set   (pending_set),
    .switch_load   (switch_load),
    .switch_update (switch_update),
    .active_set    (active_set),
    .estimate      (estimate)
  );

  rx_path u_rx_path (
    .clk_smp             (clk_smp),
    .smp_rst_n           (smp_rst_n),
    .divided_release     (divided_release),
    .rx_in_tdata         (rx_in_tdata),
    .rx_in_tvalid        (rx_in_tvalid),
    .rx_in_tready        (rx_in_tready),
    .rx_out_tdata        (rx_out_tdata),
    .rx_out_tvalid       (rx_out_tvalid),
    .rx_tap_data         (rx_tap_data),
    .rx_tap_valid        (rx_tap_valid),
    .estimate            (estimate),
    .residual_sum        (residual_sum),
    .residual_difference (residual_difference),
    .slot_count          (slot_count),
    .window_valid        (window_valid),
    .window_counted      (window_counted),
    .window_tracked      (window_tracked),
    .cfg_corr_en         (cfg_corr_en),
    .cfg_track_en        (cfg_track_en),
    .overflow_flag       (overflow_flag),
    .coef_sat_flag       (coef_sat_flag),
    .bank_busy           (bank_busy),
    .status              (status)
  );

  sign_corr_array #(
    .LANES      (LANES),
    .PART_WIDTH (PART_WIDTH)
  ) u_sign_corr_array (
    .clk_core            (clk_core),
    .clk_half            (clk_half),
    .clk_smp             (clk_smp),
    .half_rst_n          (half_rst_n),
    .smp_rst_n           (smp_rst_n),
    .scan_mode           (scan_mode),
    .phase               (phase),
    .basis_sign_a        (basis_sign_a),
    .basis_sign_b        (basis_sign_b),
    .basis_valid         (basis_valid),
    .residual_sum        (residual_sum),
    .residual_difference (residual_difference),
    .slot_count          (slot_count),
    .window_valid        (window_valid),
    .dump_words          (dump_words)
  );

  acc_bank #(
    .LANES      (LANES),
    .PART_WIDTH (PART_WIDTH)
  ) u_acc_bank (
    .clk_half       (clk_half),
    .half_rst_n     (half_rst_n),
    .scan_mode      (scan_mode),
    .phase          (phase),
    .slot_count     (slot_count),
    .window_valid   (window_valid),
    .window_counted (window_counted),
    .dump_words     (dump_words),
    .cfg_acc_clear  (cfg_acc_clear),
    .acc_rd_req     (acc_rd_req),
    .acc_rd_addr    (acc_rd_addr),
    .acc_rd_valid   (acc_rd_valid),
    .acc_rd_data    (acc_rd_data),
    .coef_index     (coef_index),
    .coef_word      (coef_word),
    .coef_busy      (coef_busy),
    .overflow_flag  (overflow_flag),
    .busy           (bank_busy),
    .flag_clear     (flag_clear)
  );

  coef_update #(
    .LANES      (LANES),
    .PART_WIDTH (PART_WIDTH)
  ) u_coef_update (
    .clk_half       (clk_half),
    .half_rst_n     (half_rst_n),
    .scan_mode      (scan_mode),
    .phase          (phase),
    .slot_count     (slot_count),
    .window_valid   (window_valid),
    .window_tracked (window_tracked),
    .dump_words     (dump_words),
    .cfg_mu         (cfg_mu),
    .cfg_base_lag   (cfg_base_lag),
    .coef_valid     (coef_valid),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .active_set     (active_set),
    .flag_clear     (flag_clear),
    .coef_index     (coef_index),
    .coef_word      (coef_word),
    .coef_busy      (coef_busy),
    .shadow_set     (shadow_set),
    .pending_set    (pending_set),
    .switch_load    (switch_load),
    .switch_update  (switch_update),
    .coef_sat_flag  (coef_sat_flag)
  );

endmodule
