// Sign-data correlation array
module sign_corr_array #(
  parameter int LANES      = 40,
  parameter int PART_WIDTH = 24
) (
  input  logic                         clk_core,
  input  logic                         clk_half,
  input  logic                         clk_smp,
  input  logic                         half_rst_n,
  input  logic                         smp_rst_n,
  input  logic                         scan_mode,
  input  logic [1:0]                   phase,
  input  logic [15:0]                  basis_sign_a,
  input  logic [15:0]                  basis_sign_b,
  input  logic                         basis_valid,
  input  logic [16:0]                  residual_sum,
  input  logic [16:0]                  residual_difference,
  input  logic [5:0]                   slot_count,
  input  logic                         window_valid,
  output logic [2:0][2*PART_WIDTH-1:0] dump_words
);

  localparam int LAGS        = LANES / 2;
  localparam int WORDS       = 8 * LAGS;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS      = (LAGS + GROUP_LANES - 1) / GROUP_LANES;
  localparam int LINE        = LAGS + 3;
  localparam int WORD_WIDTH  = 2 * PART_WIDTH + 2;
  localparam int LOW         = PART_WIDTH / 2;
  localparam int SHIFTS      = (WORDS + 2) / 3 + 1;
  localparam int SHIFT_BITS  = $clog2(SHIFTS + 1);

  logic                       capture_clock;
  logic                       sweep_clock;
  logic [1:0][7:0]            capture;
  logic [1:0][LINE-1:0][7:0]  line;
  logic [WORD_WIDTH-1:0]      shadow_words [WORDS];
  logic [SHIFT_BITS-1:0]      shift_count;

  // Capture the sign copies, A for terms 0 to 3 and B for terms 4 to 7, on the edge where the
  // phase steps from 1 to 2
  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (phase == 2'd1),
    .test_enable (scan_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture[0] <= basis_valid ? basis_sign_a[7:0] : 8'd0;
    capture[1] <= basis_valid ? basis_sign_b[15:8] : 8'd0;
  end

  // Clock the residual copies one core cycle after the slot edge
  clock_gate u_sweep_gate (
    .clk         (clk_core),
    .enable      (phase == 2'd0),
    .test_enable (scan_mode),
    .gated_clk   (sweep_clock)
  );

  // Delay the signs once a slot
  // The lanes sweep the residual of sample n from the second core edge of slot n + 5, when
  // position p holds TX sample n - p, so lag index j is read at position j + 3.
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      line <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        line[h] <= {line[h][LINE-2:0], capture[h]};
      end
    end
  end

  // Count the shadow chains' shifts after a load, and after reset
  // A dump reads the chains for 34 shifts, and after 35 they hold their head constants. The
  // gates stay open for 35 shifts, so from reset on the chains hold what free-running chains
  // would, and are clocked on about 36 of a window's 128 half-rate edges.
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      shift_count <= SHIFT_BITS'(SHIFTS);
    end else if (window_valid && (slot_count == 6'd4) && (phase == 2'd3)) begin
      shift_count <= SHIFT_BITS'(SHIFTS);
    end else if (shift_count != '0) begin
      shift_count <= shift_count - 1'b1;
    end
  end

  // Build the west (h = 0) and east (h = 1) halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [16:0] sum_copy;
      logic [16:0] difference_copy;
      logic [1:0]  term_copy;
      logic        first_slot;
      logic        load_copy;

      // Copy the residual and controls for four lanes
      // The copy loads one core cycle after the slot edge, and the lanes sweep the four terms
      // from then on, so the sweep ends one cycle after the next slot edge. The copies hold the
      // complement, which the lanes read from the registers' inverted outputs.
      always_ff @(posedge sweep_clock) begin
        sum_copy        <= ~residual_sum;
        difference_copy <= ~residual_difference;
      end

      always_ff @(posedge clk_core) begin
        term_copy <= phase + 2'd1;
      end

      // Start a window with the sample swept from slot_count 5
      always_ff @(posedge clk_smp) begin
        first_slot <= (slot_count == 6'd4);
      end

      // Copy the sums at the half-rate edge after the last sweep of a window
      always_ff @(posedge clk_half) begin
        load_copy <= window_valid & (slot_count == 6'd4) & (phase == 2'd3);
      end

      for (genvar l = 0; l < GROUP_LANES; l++) begin : g_lane
        localparam int J = GROUP_LANES * g + l;

        if (J < LAGS) begin : g_used
          localparam logic [3:0] FLIP = 4'({((((4 * h + 3) * LAGS + J) / 3) % 2) == 1,
                                            ((((4 * h + 2) * LAGS + J) / 3) % 2) == 1,
                                            ((((4 * h + 1) * LAGS + J) / 3) % 2) == 1,
                                            ((((4 * h) * LAGS + J) / 3) % 2) == 1});
          localparam logic [3:0] MISS_ODD  = FLIP ^ 4'b1010;
          localparam logic [3:0] MISS_EVEN = FLIP ^ 4'b0101;
          localparam int COUNT_ODD  = int'(MISS_ODD[0]) + int'(MISS_ODD[1]) + int'(MISS_ODD[2]) + int'(MISS_ODD[3]);
          localparam int COUNT_EVEN = int'(MISS_EVEN[0]) + int'(MISS_EVEN[1]) + int'(MISS_EVEN[2]) + int'(MISS_EVEN[3]);

          logic [3:0][WORD_WIDTH-1:0] chain_in;
          logic [3:0][WORD_WIDTH-1:0] shadow;
          logic                       shadow_clock;

          // Clock the lane's shadow registers at a load and while the chains shift
          // One gate a lane keeps the tree behind it as shallow as behind the other data gates.
          clock_gate u_shadow_gate (
            .clk         (clk_half),
            .enable      (load_copy | (shift_count != '0)),
            .test_enable (scan_mode),
            .gated_clk   (shadow_clock)
          );

          // Link each word to word v + 3 of the same macro
          // Word v is held inverted when v div 3 is odd, so neighbours on a chain alternate and
          // the first three words, which leave the chains, are held true.
          for (genvar k = 0; k < 4; k++) begin : g_word
            localparam int V = (4 * h + k) * LAGS + J;

            if (V + 3 < WORDS) begin : g_link
              assign chain_in[k] = shadow_words[V+3];
            end else begin : g_head
              assign chain_in[k] = {WORD_WIDTH{((V / 3) % 2) == 0}};
            end

            assign shadow_words[V] = shadow[k];
          end

          corr_lane #(
            .PART_WIDTH  (PART_WIDTH),
            .FLIP        (FLIP),
            .INVERT_EVEN (COUNT_EVEN < COUNT_ODD)
          ) u_lane (
            .clk_core        (clk_core),
            .clk_half        (shadow_clock),
            .sum_term        (~sum_copy),
            .difference_term (~difference_copy),
            .signs           (line[h][J+3]),
            .term            (term_copy),
            .first_slot      (first_slot),
            .load            (load_copy),
            .chain_in        (chain_in),
            .shadow          (shadow)
          );
        end
      end
    end
  end

  // Drain words 0, 1 and 2 of the chains, one address per half-rate cycle, adding each part's
  // pending carry into its high part
  for (genvar m = 0; m < 3; m++) begin : g_tail
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic [PART_WIDTH:0] held;

      assign held = shadow_words[m][(PART_WIDTH+1)*c +: PART_WIDTH+1];
      assign dump_words[m][PART_WIDTH*c +: PART_WIDTH] = {held[PART_WIDTH:LOW+1] + (PART_WIDTH-LOW)'(held[LOW]), held[LOW-1:0]};
    end
  end

`ifndef SYNTHESIS
  // Check only once the domain has taken its reset, since a divided clock can first run
  // on the arbitrary state of power-up before its reset is registered
  // A scan shift leaves scan data in every register, so the checks stay off in shift mode and
  // until the domain has taken its reset again
  logic reset_taken = 1'b0;
  always @(posedge clk_smp or posedge scan_mode) begin
    if (scan_mode) begin
      reset_taken <= 1'b0;
    end else if (!smp_rst_n) begin
      reset_taken <= 1'b1;
    end
  end

  // The sign copies hold from their clk_smp launch to the capture edge
  assert property (@(posedge clk_core) disable iff (scan_mode || !reset_taken)
    (phase == 2'd1) |-> $stable(basis_sign_a) && $stable(basis_sign_b));
`endif

endmodule
