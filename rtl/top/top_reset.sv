// Top reset sequencer
module top_reset (
  input  logic clk_root,
  input  logic clk_half,
  input  logic clk_smp,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic rst_core_n,
  output logic rst_half_n,
  output logic rst_smp_n
);

  logic [5:0] stretch_count;
  logic       half_release;
  logic       smp_release;
  logic       half_reset_in_n;
  logic       smp_reset_in_n;

  // Synchronize the block reset to the core clock
  reset_sync u_core_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  // Count core cycles after release
  always_ff @(posedge clk_root) begin
    if (!rst_sync_n) begin
      stretch_count <= 6'd0;
    end else if (stretch_count != 6'd32) begin
      stretch_count <= stretch_count + 6'd1;
    end
  end

  // Time the release of each domain
  // The channels reload on the first div_sync after rst_core_n, at core edge 20, and leave
  // reset 16 cycles later. Both divided domains wait for that edge 36, so that every ready
  // output rises in the same slot.
  always_ff @(posedge clk_root) begin
    if (!rst_sync_n) begin
      rst_core_n   <= 1'b0;
      half_release <= 1'b0;
      smp_release  <= 1'b0;
    end else begin
      rst_core_n   <= (stretch_count >= 6'd15);
      half_release <= (stretch_count >= 6'd32);
      smp_release  <= (stretch_count >= 6'd32);
    end
  end

  // Assert the divided resets at once and release them on their own edges
  // Both follow rst_sync_n without waiting for a core edge, because the ready and valid
  // outputs of the top are gated with them and must fall as soon as rst_n falls.
  assign half_reset_in_n = half_release & rst_sync_n;
  assign smp_reset_in_n  = smp_release & rst_sync_n;

  reset_sync u_half_sync (
    .clk       (clk_half),
    .rst_in_n  (half_reset_in_n),
    .rst_out_n (rst_half_n)
  );

  reset_sync u_smp_sync (
    .clk       (clk_smp),
    .rst_in_n  (smp_reset_in_n),
    .rst_out_n (rst_smp_n)
  );

endmodule
