// Gated shadow chains against free-running ones
//
// Two correlator arrays take the same stimulus: the design's, whose shadow
// registers are clocked only at a load and for the shifts after it, and a copy
// whose shadow gates are always open (module sign_corr_array_free, written from
// the design's source by the make rule). The specification's Clocking section
// says that the gated chains hold what free-running ones would; the chain heads,
// which every word passes through in a dump, must then be equal at every
// core edge from the arrays' reset on. With SHADOW_MUTANT defined, the design's
// array is replaced by a copy with a fault in its gate enable, which this test
// must catch.
`timescale 1ns/1ps

module shadow_gate_tb;

  localparam int LANES = 26;
  localparam int PART_WIDTH = 24;
  localparam int WINDOWS = 24;
  localparam real HalfPeriod = 0.5;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [1:0] top_phase = 2'd0;
  logic div_sync;
  logic clk_half;
  logic clk_smp;
  logic [1:0] phase;
  logic half_rst_n;
  logic smp_rst_n;
  logic divided_release;

  logic [15:0] basis_sign_a = '0;
  logic [15:0] basis_sign_b = '0;
  logic basis_valid = 1'b0;
  logic [16:0] residual_sum = '0;
  logic [16:0] residual_difference = '0;
  logic [5:0] slot_count = 6'd0;
  logic window_valid = 1'b0;

  logic [2:0][2*PART_WIDTH-1:0] dump_gated;
  logic [2:0][2*PART_WIDTH-1:0] dump_free;

  always #(HalfPeriod) clk_core = ~clk_core;

  // The top's phase counter, with div_sync on the last core cycle of a slot
  always_ff @(posedge clk_core) begin
    top_phase <= top_phase + 2'd1;
  end
  assign div_sync = (top_phase == 2'd3);

  channel_clock_gen u_clock_gen (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .div_sync        (div_sync),
    .scan_mode       (1'b0),
    .clk_half        (clk_half),
    .clk_smp         (clk_smp),
    .phase           (phase),
    .half_rst_n      (half_rst_n),
    .smp_rst_n       (smp_rst_n),
    .divided_release (divided_release)
  );

`ifdef SHADOW_MUTANT
  sign_corr_array_mutant #(
`else
  sign_corr_array #(
`endif
    .LANES      (LANES),
    .PART_WIDTH (PART_WIDTH)
  ) u_gated (
    .clk_core            (clk_core),
    .clk_half            (clk_half),
    .clk_smp             (clk_smp),
    .half_rst_n          (half_rst_n),
    .smp_rst_n           (smp_rst_n),
    .scan_mode           (1'b0),
    .phase               (phase),
    .basis_sign_a        (basis_sign_a),
    .basis_sign_b        (basis_sign_b),
    .basis_valid         (basis_valid),
    .residual_sum        (residual_sum),
    .residual_difference (residual_difference),
    .slot_count          (slot_count),
    .window_valid        (window_valid),
    .dump_words          (dump_gated)
  );

  sign_corr_array_free #(
    .LANES      (LANES),
    .PART_WIDTH (PART_WIDTH)
  ) u_free (
    .clk_core            (clk_core),
    .clk_half            (clk_half),
    .clk_smp             (clk_smp),
    .half_rst_n          (half_rst_n),
    .smp_rst_n           (smp_rst_n),
    .scan_mode           (1'b0),
    .phase               (phase),
    .basis_sign_a        (basis_sign_a),
    .basis_sign_b        (basis_sign_b),
    .basis_valid         (basis_valid),
    .residual_sum        (residual_sum),
    .residual_difference (residual_difference),
    .slot_count          (slot_count),
    .window_valid        (window_valid),
    .dump_words          (dump_free)
  );

  // Stimulus: new signs and slot count at each slot edge, a window valid or not at
  // each window's start, new residuals at each core edge
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      slot_count <= 6'd0;
    end else begin
      slot_count <= slot_count + 6'd1;
      if (slot_count == 6'd63) begin
        window_valid <= ($urandom_range(3) != 0);
      end
    end
    basis_sign_a <= 16'($urandom);
    basis_sign_b <= 16'($urandom);
    basis_valid  <= ($urandom_range(7) != 0);
  end

  always_ff @(posedge clk_core) begin
    residual_sum        <= 17'($urandom);
    residual_difference <= 17'($urandom);
  end

  // Compare the chain heads at every falling core edge once both arrays have been reset
  int compared = 0;
  int mismatches = 0;
  int dumps = 0;
  logic armed = 1'b0;
  always @(posedge clk_half) begin
    if (!half_rst_n) begin
      armed <= 1'b1;
    end
    if (half_rst_n && window_valid && slot_count == 6'd4 && phase == 2'd3) begin
      dumps++;
    end
  end
  always @(negedge clk_core) begin
    if (armed && half_rst_n) begin
      compared++;
      if (dump_gated !== dump_free) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH at %0t: gated %h, free-running %h", $time, dump_gated, dump_free);
        end
      end
    end
  end

  initial begin
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (WINDOWS * 64 * 4) @(posedge clk_core);
    $display("Compared the chain heads at %0d core edges over %0d windows with a load, %0d differed",
             compared, dumps, mismatches);
    if (compared == 0 || dumps == 0) begin
      $error("SHADOW GATE FAIL: nothing compared (%0d edges, %0d loads)", compared, dumps);
    end else if (mismatches != 0) begin
      $error("SHADOW GATE FAIL: the gated chains differ from free-running ones at %0d core edges", mismatches);
    end else begin
      $display("SHADOW GATE PASS: the gated chains equal free-running ones at every compared edge");
    end
    $finish;
  end

endmodule
