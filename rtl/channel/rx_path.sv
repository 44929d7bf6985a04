// RX path and window control
module rx_path (
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        divided_release,
  input  logic [31:0] rx_in_tdata,
  input  logic        rx_in_tvalid,
  output logic        rx_in_tready,
  output logic [31:0] rx_out_tdata,
  output logic        rx_out_tvalid,
  output logic [31:0] rx_tap_data,
  output logic        rx_tap_valid,
  input  logic [31:0] estimate,
  output logic [16:0] residual_sum,
  output logic [16:0] residual_difference,
  output logic [5:0]  slot_count,
  output logic        window_valid,
  output logic        window_counted,
  output logic        window_tracked,
  input  logic        cfg_corr_en,
  input  logic        cfg_track_en,
  input  logic        overflow_flag,
  input  logic        coef_sat_flag,
  input  logic        bank_busy,
  output logic [15:0] status
);

  logic [31:0] rx_delay2;
  logic [31:0] rx_delay3;
  logic [31:0] rx_delay4;
  logic        valid_delay2;
  logic        valid_delay3;
  logic        valid_delay4;
  logic [31:0] residual;
  logic        residual_valid;
  logic [16:0] difference_i;
  logic [16:0] difference_q;
  logic [15:0] corrected_i;
  logic [15:0] corrected_q;
  logic        corr_first;
  logic        track_first;
  logic [12:0] counted_windows;
  logic [2:0]  flags;

  // Accept samples outside reset
  always_ff @(posedge clk_smp) begin
    rx_in_tready <= divided_release;
  end

  // Register the RX sample, zero when missing
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      rx_tap_data  <= 32'd0;
      rx_tap_valid <= 1'b0;
    end else begin
      rx_tap_data  <= rx_in_tvalid ? rx_in_tdata : 32'd0;
      rx_tap_valid <= rx_in_tvalid;
    end
  end

  // Wait for the estimate
  always_ff @(posedge clk_smp) begin
    rx_delay2 <= rx_tap_data;
    rx_delay3 <= rx_delay2;
    rx_delay4 <= rx_delay3;
  end

  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      valid_delay2 <= 1'b0;
      valid_delay3 <= 1'b0;
      valid_delay4 <= 1'b0;
    end else begin
      valid_delay2 <= rx_tap_valid;
      valid_delay3 <= valid_delay2;
      valid_delay4 <= valid_delay3;
    end
  end

  // Subtract the estimate and saturate
  assign difference_i = {rx_delay4[15], rx_delay4[15:0]} - {estimate[15], estimate[15:0]};
  assign difference_q = {rx_delay4[31], rx_delay4[31:16]} - {estimate[31], estimate[31:16]};

  always_comb begin
    if (difference_i[16] != difference_i[15]) begin
      corrected_i = {difference_i[16], {15{~difference_i[16]}}};
    end else begin
      corrected_i = difference_i[15:0];
    end
    if (difference_q[16] != difference_q[15]) begin
      corrected_q = {difference_q[16], {15{~difference_q[16]}}};
    end else begin
      corrected_q = difference_q[15:0];
    end
  end

  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      residual       <= 32'd0;
      residual_valid <= 1'b0;
    end else begin
      residual       <= valid_delay4 ? {corrected_q, corrected_i} : 32'd0;
      residual_valid <= valid_delay4;
    end
  end

  // Form rI + rQ and rI - rQ for the correlation lanes, zero when missing
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n || !valid_delay4) begin
      residual_sum        <= 17'd0;
      residual_difference <= 17'd0;
    end else begin
      residual_sum        <= {corrected_i[15], corrected_i} + {corrected_q[15], corrected_q};
      residual_difference <= {corrected_i[15], corrected_i} - {corrected_q[15], corrected_q};
    end
  end

  // Drive the corrected sample
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      rx_out_tdata  <= 32'd0;
      rx_out_tvalid <= 1'b0;
    end else begin
      rx_out_tdata  <= residual;
      rx_out_tvalid <= residual_valid;
    end
  end

  // Count slots from the first ready slot
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      slot_count   <= 6'd0;
      window_valid <= 1'b0;
    end else begin
      slot_count <= slot_count + 6'd1;
      if (slot_count == 6'd63) begin
        window_valid <= 1'b1;
      end
    end
  end

  // Qualify each window at its first and last slot
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      corr_first      <= 1'b0;
      track_first     <= 1'b0;
      window_counted  <= 1'b0;
      window_tracked  <= 1'b0;
      counted_windows <= 13'd0;
    end else begin
      if (slot_count == 6'd0) begin
        corr_first  <= cfg_corr_en;
        track_first <= cfg_track_en;
      end
      if (slot_count == 6'd63) begin
        window_counted <= corr_first & cfg_corr_en;
        window_tracked <= track_first & cfg_track_en;
        if (corr_first && cfg_corr_en) begin
          counted_windows <= counted_windows + 13'd1;
        end
      end
    end
  end

  // Sample the flags for status
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      flags <= 3'd0;
    end else begin
      flags <= {bank_busy, coef_sat_flag, overflow_flag};
    end
  end

  assign status = {counted_windows, flags};

endmodule
