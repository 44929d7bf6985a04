// Top clock generator
module clock_gen (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_sync_n,
  output logic       clk_root,
  output logic       clk_half,
  output logic       clk_smp,
  output logic       clk_half_out,
  output logic       clk_smp_out,
  output logic [1:0] phase,
  output logic       div_sync,
  output logic       slot_first
);

  logic [1:0] count;
  logic       div_sync_reg;

  // Select scan_clk in shift mode
  clock_mux u_root_mux (
    .clk_a   (clk_core),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  // Count core cycles of a sample slot, held in shift mode and at 0 in reset
  always_ff @(posedge clk_root) begin
    if (scan_mode) begin
      count <= count;
    end else if (!rst_sync_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // Mark the last core cycle of a slot for the channels
  always_ff @(posedge clk_root) begin
    if (!scan_mode) begin
      div_sync_reg <= (count == 2'd2);
    end
  end

  assign div_sync = div_sync_reg & ~scan_mode;
  assign phase    = count;

  // Gate the divided clocks
  clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (count[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  clock_gate u_smp_gate (
    .clk         (clk_root),
    .enable      (count == 2'd3),
    .test_enable (scan_mode),
    .gated_clk   (clk_smp)
  );

  // Forward the divided clocks
  BUFx4_ASAP7_75t_R u_half_out_buffer (
    .A (clk_half),
    .Y (clk_half_out)
  );

  BUFx4_ASAP7_75t_R u_smp_out_buffer (
    .A (clk_smp),
    .Y (clk_smp_out)
  );

  // Flag the first clk_half cycle of every slot
  always_ff @(posedge clk_half) begin
    slot_first <= (count == 2'd3);
  end

  // Check that div_sync marks count 3 outside reset and shift mode
  assert property (@(posedge clk_root) disable iff (!rst_sync_n || scan_mode)
    div_sync == (count == 2'd3));

endmodule
