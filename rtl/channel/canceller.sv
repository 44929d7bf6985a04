// PIM canceller
module canceller (
  input  logic              clk_core,
  input  logic              clk_smp,
  input  logic              smp_rst_n,
  input  logic [1:0]        phase,
  input  logic [23:0][23:0] taps,
  input  logic [23:0][47:0] shadow_set,
  input  logic [23:0][47:0] pending_set,
  input  logic              switch_load,
  input  logic              switch_update,
  output logic [23:0][47:0] active_set,
  output logic [31:0]       estimate
);

  localparam int WIDTH      = 33;
  localparam int STAGE_ROWS = 6;
  localparam int TREE_ROWS  = 6 * 2 * 7;

  // The Booth rows leave out their sign extension. Each of the 48 products a component takes
  // per sample owes -(2^16 + 2^18 + ... + 2^26), and the rounding adds 2^9, so the accumulator
  // starts from that constant instead of zero.
  localparam longint START_VALUE = 512 - 48 * 64'h0555_0000;
  localparam logic [WIDTH-1:0] START_SUM = WIDTH'(START_VALUE);

  logic [3:0]                              group_select;
  logic                                    start;
  logic                                    hold;
  logic [1:0][STAGE_ROWS-1:0][WIDTH-1:0]   stage_rows;
  logic [1:0][1:0][WIDTH-1:0]              accumulator;
  logic [1:0][WIDTH-1:0]                   total;
  logic [1:0][15:0]                        rounded;
  logic [31:0]                             estimate_next;
  logic [31:0]                             result;

  // Switch the coefficients in force at a slot boundary
  // While the divided domain is in reset the shadow set is zero, so loading it clears the active set.
  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n || switch_load) begin
      active_set <= shadow_set;
    end else if (switch_update) begin
      active_set <= pending_set;
    end
  end

  // Step through the four tap groups of a sample
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      group_select[c] <= (phase + 2'd1) == 2'(c);
    end
    start <= (phase == 2'd0);
    hold  <= (phase == 2'd3);
  end

  // Form six complex products in carry-save form
  for (genvar component = 0; component < 2; component++) begin : g_component
    logic [TREE_ROWS-1:0][WIDTH-1:0]  product_rows;
    logic [STAGE_ROWS-1:0][WIDTH-1:0] reduced;

    for (genvar u = 0; u < 6; u++) begin : g_tap
      logic [23:0] basis;
      logic [31:0] coefficient;

      // Select this cycle's tap
      always_comb begin
        basis       = 24'd0;
        coefficient = 32'd0;
        for (int c = 0; c < 4; c++) begin
          if (group_select[c]) begin
            basis       = basis | taps[6*c+u];
            coefficient = coefficient | {active_set[6*c+u][47:32], active_set[6*c+u][23:8]};
          end
        end
      end

      // Real part: cI bI - cQ bQ; imaginary part: cI bQ + cQ bI
      booth_product #(
        .WIDTH (WIDTH)
      ) u_first (
        .multiplicand (coefficient[15:0]),
        .multiplier   (component == 0 ? basis[11:0] : basis[23:12]),
        .negate       (1'b0),
        .rows         (product_rows[14*u +: 7])
      );

      booth_product #(
        .WIDTH (WIDTH)
      ) u_second (
        .multiplicand (coefficient[31:16]),
        .multiplier   (component == 0 ? basis[23:12] : basis[11:0]),
        .negate       (component == 0),
        .rows         (product_rows[14*u+7 +: 7])
      );
    end

    carry_save_reduce #(
      .ROWS     (TREE_ROWS),
      .OUT_ROWS (STAGE_ROWS),
      .WIDTH    (WIDTH)
    ) u_tree (
      .rows   (product_rows),
      .result (reduced)
    );

    always_ff @(posedge clk_core) begin
      stage_rows[component] <= reduced;
    end

    // Accumulate the four groups in carry-save form
    // The loop is one compression per core cycle, and the sum is resolved in the next cycle.
    logic [STAGE_ROWS+1:0][WIDTH-1:0] loop_rows;
    logic [1:0][WIDTH-1:0]            loop_result;

    assign loop_rows = {start ? {{WIDTH{1'b0}}, START_SUM} : accumulator[component], stage_rows[component]};

    carry_save_reduce #(
      .ROWS     (STAGE_ROWS + 2),
      .OUT_ROWS (2),
      .WIDTH    (WIDTH)
    ) u_loop (
      .rows   (loop_rows),
      .result (loop_result)
    );

    always_ff @(posedge clk_core) begin
      accumulator[component] <= loop_result;
    end

    // Resolve, drop ten bits and saturate
    assign total[component] = accumulator[component][0] + accumulator[component][1];

    always_comb begin
      if (total[component][WIDTH-1:25] == {(WIDTH-25){total[component][WIDTH-1]}}) begin
        rounded[component] = total[component][25:10];
      end else begin
        rounded[component] = {total[component][WIDTH-1], {15{~total[component][WIDTH-1]}}};
      end
    end
  end

  assign estimate_next = {rounded[1], rounded[0]};

  // Hold the estimate across the subtraction edge
  always_ff @(posedge clk_core) begin
    if (start) begin
      result <= estimate_next;
    end
    if (hold) begin
      estimate <= result;
    end
  end

endmodule
