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

  logic [1:0]  count;
  logic [15:0] reset_age;
  logic        release_seen;
  logic        release_first;
  logic        div_sync_reg;
  logic        half_forward;
  logic        smp_forward;

  // Select scan_clk in shift mode
  clock_mux u_root_mux (
    .clk_a   (clk_core),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  // Count core cycles into a reset
  always_ff @(posedge clk_root) begin
    if (!scan_mode) begin
      if (rst_sync_n) begin
        reset_age <= 16'd0;
      end else begin
        reset_age <= {reset_age[14:0], 1'b1};
      end
    end
  end

  // Mark the first core cycle after the synchronizer releases
  always_ff @(posedge clk_root) begin
    if (!scan_mode) begin
      release_seen <= rst_sync_n;
    end
  end

  assign release_first = rst_sync_n & ~release_seen;

  // Take the slot as starting in the first cycle after release
  // A reset shorter than the run below still has the counter running when the synchronizer
  // releases, so the phase restarts from 0 there. Restarting only ever lengthens a period.
  assign phase = release_first ? 2'd0 : count;

  // Count core cycles of a sample slot, held in shift mode
  // In reset the counter runs on for 16 cycles, so every divided register takes its
  // synchronous reset, and then stops at 0 after a clk_smp edge.
  always_ff @(posedge clk_root) begin
    if (!scan_mode) begin
      if (!rst_sync_n && reset_age[15]) begin
        case (count)
          2'd1: count <= 2'd2;
          2'd2: count <= 2'd3;
          default: count <= 2'd0;
        endcase
      end else begin
        count <= phase + 2'd1;
      end
    end
  end

  // Mark the last core cycle of a slot for the channels
  always_ff @(posedge clk_root) begin
    if (!scan_mode) begin
      div_sync_reg <= (phase == 2'd2);
    end
  end

  assign div_sync = div_sync_reg & ~release_first & ~scan_mode;

  // Gate the divided clocks
  clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  clock_gate u_smp_gate (
    .clk         (clk_root),
    .enable      (phase == 2'd3),
    .test_enable (scan_mode),
    .gated_clk   (clk_smp)
  );

  // Stop the forwarded clocks from the first edge in reset until release
  // The neighbors get no edges of the run in reset. Each gate is enabled from a register on
  // clk_root, so it changes only after a core edge and never cuts a pulse.
  clock_gate u_half_out_gate (
    .clk         (clk_half),
    .enable      (release_seen),
    .test_enable (scan_mode),
    .gated_clk   (half_forward)
  );

  clock_gate u_smp_out_gate (
    .clk         (clk_smp),
    .enable      (release_seen),
    .test_enable (scan_mode),
    .gated_clk   (smp_forward)
  );

  // Forward the divided clocks
  BUFx4_ASAP7_75t_R u_half_out_buffer (
    .A (half_forward),
    .Y (clk_half_out)
  );

  BUFx4_ASAP7_75t_R u_smp_out_buffer (
    .A (smp_forward),
    .Y (clk_smp_out)
  );

  // Flag the first clk_half cycle of every slot
  always_ff @(posedge clk_half) begin
    slot_first <= (phase == 2'd3);
  end

`ifndef SYNTHESIS
  // A scan shift leaves scan data in every register, so the check stays off in shift mode and
  // until the reset has been taken again
  logic reset_taken = 1'b0;
  always @(posedge clk_root or posedge scan_mode) begin
    if (scan_mode) begin
      reset_taken <= 1'b0;
    end else if (!rst_sync_n) begin
      reset_taken <= 1'b1;
    end
  end

  // Check that div_sync marks the last core cycle of a slot outside reset and shift mode
  assert property (@(posedge clk_root) disable iff (rst_sync_n !== 1'b1 || scan_mode !== 1'b0 || !reset_taken)
    div_sync == (phase == 2'd3));
`endif

endmodule
