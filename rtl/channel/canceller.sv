// PIM canceller
module canceller (
  input  logic              clk_core,
  input  logic              clk_smp,
  input  logic              smp_rst_n,
  input  logic              scan_mode,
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
  localparam int STAGE_ROWS = 22;
  localparam int LOOP_ROWS  = 6;
  localparam int TREE_ROWS  = 6 * 2 * 7;

  // The Booth rows leave out their sign extension. Each of the 48 products a component takes
  // per sample owes -(2^16 + 2^18 + ... + 2^26), and the rounding adds 2^9, so the accumulator
  // starts from that constant instead of zero.
  localparam longint START_VALUE = 512 - 48 * 64'h0555_0000;
  localparam logic [WIDTH-1:0] START_SUM = WIDTH'(START_VALUE);

  logic [5:0][3:0]                         group_select;
  logic                                    start;
  logic [1:0][5:0][31:0]                   coefficient;
  logic [5:0][1:0][5:0]                    plus_one;
  logic [5:0][1:0][5:0]                    minus_one;
  logic [5:0][1:0][5:0]                    plus_two;
  logic [5:0][1:0][5:0]                    minus_two;
  logic [1:0][STAGE_ROWS-1:0][WIDTH-1:0]   stage_rows;
  logic [1:0][LOOP_ROWS-1:0][WIDTH-1:0]    loop_input;
  logic [1:0][1:0][WIDTH-1:0]              accumulator;
  logic [1:0][WIDTH-1:0]                   total;
  logic [1:0][15:0]                        rounded;
  logic [31:0]                             estimate_next;

  // Switch the coefficients in force at a slot boundary
  // The set is clocked from clk_core, only at a slot edge where it changes, which keeps the
  // clk_smp tree to its one gate. It holds the complement for its readers, and with both
  // switches low in reset it loads zero.
  logic              active_clock;
  logic [23:0][47:0] active_inverted;

  clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      ((phase == 2'd3) & (~smp_rst_n | switch_load | switch_update)),
    .test_enable (scan_mode),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    for (int i = 0; i < 24; i++) begin
      active_inverted[i] <= ~(({48{switch_load}} & shadow_set[i]) | ({48{switch_update & ~switch_load}} & pending_set[i]));
    end
  end

  assign active_set = ~active_inverted;

  // Step through the four tap groups of a sample, one select copy per tap
  always_ff @(posedge clk_core) begin
    for (int u = 0; u < 6; u++) begin
      for (int c = 0; c < 4; c++) begin
        group_select[u][c] <= (phase + 2'd1) == 2'(c);
      end
    end
    start <= (phase == 2'd2);
  end

  // Select this cycle's six taps and recode their basis parts
  for (genvar u = 0; u < 6; u++) begin : g_select
    logic [23:0]     basis;
    logic [31:0]     coefficient_next;
    logic [1:0][5:0] digit_plus_one;
    logic [1:0][5:0] digit_minus_one;
    logic [1:0][5:0] digit_plus_two;
    logic [1:0][5:0] digit_minus_two;

    always_comb begin
      basis            = 24'd0;
      coefficient_next = 32'd0;
      for (int c = 0; c < 4; c++) begin
        if (group_select[u][c]) begin
          basis            = basis | taps[6*c+u];
          coefficient_next = coefficient_next | {active_set[6*c+u][47:32], active_set[6*c+u][23:8]};
        end
      end
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      booth_encode u_encode (
        .multiplier (basis[12*part +: 12]),
        .plus_one   (digit_plus_one[part]),
        .minus_one  (digit_minus_one[part]),
        .plus_two   (digit_plus_two[part]),
        .minus_two  (digit_minus_two[part])
      );
    end

    // The pipeline registers of the canceller hold the complement, so that their readers take
    // the kit's inverted register outputs straight, without an inverter. Each component's
    // products get their own coefficient copy, to halve its fanout.
    always_ff @(posedge clk_core) begin
      coefficient[0][u] <= ~coefficient_next;
      coefficient[1][u] <= ~coefficient_next;
      plus_one[u]    <= ~digit_plus_one;
      minus_one[u]   <= ~digit_minus_one;
      plus_two[u]    <= ~digit_plus_two;
      minus_two[u]   <= ~digit_minus_two;
    end
  end

  // Form the six complex products in carry-save form
  for (genvar component = 0; component < 2; component++) begin : g_component
    logic [TREE_ROWS-1:0][WIDTH-1:0]  product_rows;
    logic [STAGE_ROWS-1:0][WIDTH-1:0] reduced;

    // Real part: cI bI - cQ bQ, negated by swapping the selects; imaginary part: cI bQ + cQ bI
    for (genvar u = 0; u < 6; u++) begin : g_tap
      booth_product #(
        .WIDTH (WIDTH)
      ) u_first (
        .multiplicand (~coefficient[component][u][15:0]),
        .plus_one     (~plus_one[u][component]),
        .minus_one    (~minus_one[u][component]),
        .plus_two     (~plus_two[u][component]),
        .minus_two    (~minus_two[u][component]),
        .rows         (product_rows[14*u +: 7])
      );

      booth_product #(
        .WIDTH (WIDTH)
      ) u_second (
        .multiplicand (~coefficient[component][u][31:16]),
        .plus_one     (component == 0 ? ~minus_one[u][1] : ~plus_one[u][0]),
        .minus_one    (component == 0 ? ~plus_one[u][1] : ~minus_one[u][0]),
        .plus_two     (component == 0 ? ~minus_two[u][1] : ~plus_two[u][0]),
        .minus_two    (component == 0 ? ~plus_two[u][1] : ~minus_two[u][0]),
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
      stage_rows[component] <= ~reduced;
    end

    // Reduce the group to six rows
    logic [LOOP_ROWS-1:0][WIDTH-1:0] narrowed;

    carry_save_reduce #(
      .ROWS     (STAGE_ROWS),
      .OUT_ROWS (LOOP_ROWS),
      .WIDTH    (WIDTH)
    ) u_narrow (
      .rows   (~stage_rows[component]),
      .result (narrowed)
    );

    always_ff @(posedge clk_core) begin
      loop_input[component] <= ~narrowed;
    end

    // Accumulate the four groups in carry-save form
    // The loop is one compression per core cycle, and the sum is resolved in the next cycle.
    logic [LOOP_ROWS+1:0][WIDTH-1:0] loop_rows;
    logic [1:0][WIDTH-1:0]           loop_result;

    assign loop_rows = {start ? {{WIDTH{1'b0}}, START_SUM} : ~accumulator[component], ~loop_input[component]};

    carry_save_reduce #(
      .ROWS     (LOOP_ROWS + 2),
      .OUT_ROWS (2),
      .WIDTH    (WIDTH)
    ) u_loop (
      .rows   (loop_rows),
      .result (loop_result)
    );

    always_ff @(posedge clk_core) begin
      accumulator[component] <= ~loop_result;
    end

    // Resolve, drop ten bits and saturate
    assign total[component] = ~accumulator[component][0] + ~accumulator[component][1];

    always_comb begin
      if (total[component][WIDTH-1:25] == {(WIDTH-25){total[component][WIDTH-1]}}) begin
        rounded[component] = total[component][25:10];
      end else begin
        rounded[component] = {total[component][WIDTH-1], {15{~total[component][WIDTH-1]}}};
      end
    end
  end

  assign estimate_next = {rounded[1], rounded[0]};

  // Register the estimate at the slot edge that follows the last group
  // It then holds for the whole next slot, across the subtraction edge.
  always_ff @(posedge clk_smp) begin
    estimate <= estimate_next;
  end

endmodule
