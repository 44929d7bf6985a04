// Basis triple product
module basis_term #(
  parameter bit CARRY_SAVE = 1'b0
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] xa,
  input  logic [31:0] xb,
  input  logic [31:0] xc,
  output logic [23:0] term
);

  localparam int WIDTH = 34;
  localparam int INNER_WIDTH = 16;
  localparam int INNER_SHIFT = 15;
  localparam int OUTER_WIDTH = 18;
  localparam int OUTER_SHIFT = 19;

  typedef logic [WIDTH-1:0] row_t;

  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  typedef digit_t [7:0] digits_t;
  typedef row_t [16:0] rows_t;
  typedef row_t [1:0]  pair_t;
  typedef row_t [3:0]  quad_t;

  // Recode a 16-bit multiplier into eight radix-4 Booth digits
  function automatic digits_t booth_digits(input logic [15:0] multiplier);
    logic [16:0] extended;
    extended = {multiplier, 1'b0};
    for (int k = 0; k < 8; k++) begin
      booth_digits[k].one      = extended[2*k+1] ^ extended[2*k];
      booth_digits[k].two      = (extended[2*k+2] & ~extended[2*k+1] & ~extended[2*k])
                               | (~extended[2*k+2] & extended[2*k+1] & extended[2*k]);
      booth_digits[k].negative = extended[2*k+2];
    end
  endfunction

  // Lay out the Booth rows of first * first_digits + or - second * second_digits + 2^(shift-1)
  // Each row holds its partial product with the sign bit inverted and the increment of the row
  // before it. The last row holds the constant that the inverted sign bits leave, with the
  // rounding half and the last two increments folded in.
  function automatic rows_t product_rows(input logic [17:0] first, input digits_t first_digits,
                                         input logic [17:0] second, input digits_t second_digits,
                                         input logic subtract, input int width, input int shift);
    logic [18:0] multiplicand [2];
    digits_t     digits [2];
    logic        increment [2];
    logic [18:0] multiple;
    logic [18:0] selected;
    logic        sign_inverted;
    row_t        row;
    row_t        constant;

    multiplicand[0] = {first[17], first};
    multiplicand[1] = {second[17], second};
    digits[0] = first_digits;
    digits[1] = second_digits;
    for (int k = 0; k < 8; k++) begin
      digits[1][k].negative = second_digits[k].negative ^ subtract;
    end

    constant = row_t'(1) << (shift - 1);
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) begin
        multiple = ({19{digits[p][k].one}} & multiplicand[p])
                 | ({19{digits[p][k].two}} & {multiplicand[p][17:0], 1'b0});
        selected = multiple ^ {19{digits[p][k].negative}};
        sign_inverted = ~selected[width];
        row = row_t'(selected) & ((row_t'(1) << width) - row_t'(1));
        row = row | (row_t'(sign_inverted) << width);
        row = row << (2 * k);
        if (k > 0) begin
          row = row | (row_t'(increment[p]) << (2 * k - 2));
        end
        product_rows[8*p+k] = row;
        increment[p] = digits[p][k].negative;
        constant = constant - (row_t'(1) << (width + 2 * k));
      end
    end
    product_rows[16] = constant + (row_t'(increment[0]) << 14) + (row_t'(increment[1]) << 14);
  endfunction

  // Add three rows into a sum row and a carry row
  function automatic pair_t carry_save(input row_t a, input row_t b, input row_t c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Reduce nine rows to a pair in four carry-save levels
  function automatic pair_t reduce_rows(input row_t [8:0] rows);
    row_t [5:0] level_1;
    row_t [3:0] level_2;
    row_t [2:0] level_3;

    for (int g = 0; g < 3; g++) begin
      level_1[2*g +: 2] = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level_2[2*g +: 2] = carry_save(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end

    level_3[1:0] = carry_save(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];

    reduce_rows = carry_save(level_3[0], level_3[1], level_3[2]);
  endfunction

  // Reduce the rows of both products to four, the constant row going with the first product
  function automatic quad_t reduce_part(input rows_t rows);
    reduce_part[1:0] = reduce_rows({rows[16], rows[7:0]});
    reduce_part[3:2] = reduce_rows({row_t'(0), rows[15:8]});
  endfunction

  // Add four rows: two carry-save levels, then a Sklansky carry tree
  function automatic row_t add_rows(input quad_t rows);
    pair_t level_1;
    pair_t level_2;
    row_t  half_sum;
    row_t  carry_generate;
    row_t  carry_propagate;
    int    below;

    level_1 = carry_save(rows[0], rows[1], rows[2]);
    level_2 = carry_save(level_1[0], level_1[1], rows[3]);
    half_sum = level_2[0] ^ level_2[1];
    carry_generate = level_2[0] & level_2[1];
    carry_propagate = half_sum;
    for (int level = 0; level < 6; level++) begin
      for (int i = WIDTH - 1; i >= 0; i--) begin
        if ((i >> level) % 2 == 1) begin
          below = ((i >> level) << level) - 1;
          carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[below]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[below];
        end
      end
    end
    add_rows = half_sum ^ (carry_generate << 1);
  endfunction

  // Select the pipeline
  // The carry-save pipeline ends each multiply as four carry-save rows that the next stage adds,
  // so that no stage holds a multiply and its carry chain together, and it meets the core clock.
  // The byte-split pipeline is smaller and is enough on clk_half.
  if (CARRY_SAVE) begin : g_carry_save
    // Reduce the rows of xa * xb to four carry-save rows
    digits_t b_i_digits;
    digits_t b_q_digits;
    quad_t   inner_i_rows;
    quad_t   inner_q_rows;
    logic [31:0] c_stage1;

    assign b_i_digits = booth_digits(xb[15:0]);
    assign b_q_digits = booth_digits(xb[31:16]);

    always_ff @(posedge clk) begin
      if (enable) begin
        inner_i_rows <= reduce_part(product_rows(18'($signed(xa[15:0])), b_i_digits,
                                                 18'($signed(xa[31:16])), b_q_digits,
                                                 1'b1, INNER_WIDTH, INNER_SHIFT));
        inner_q_rows <= reduce_part(product_rows(18'($signed(xa[15:0])), b_q_digits,
                                                 18'($signed(xa[31:16])), b_i_digits,
                                                 1'b0, INNER_WIDTH, INNER_SHIFT));
        c_stage1     <= xc;
      end
    end

    // Resolve and round the inner product, and recode xc
    row_t        inner_i_sum;
    row_t        inner_q_sum;
    logic [17:0] inner_i;
    logic [17:0] inner_q;
    digits_t     c_i_digits;
    digits_t     c_q_digits;

    assign inner_i_sum = add_rows(inner_i_rows);
    assign inner_q_sum = add_rows(inner_q_rows);

    always_ff @(posedge clk) begin
      if (enable) begin
        inner_i    <= inner_i_sum[INNER_SHIFT +: 18];
        inner_q    <= inner_q_sum[INNER_SHIFT +: 18];
        c_i_digits <= booth_digits(c_stage1[15:0]);
        c_q_digits <= booth_digits(c_stage1[31:16]);
      end
    end

    // Reduce the rows of inner * conj(xc) to four carry-save rows
    quad_t outer_i_rows;
    quad_t outer_q_rows;

    always_ff @(posedge clk) begin
      if (enable) begin
        outer_i_rows <= reduce_part(product_rows(inner_i, c_i_digits, inner_q, c_q_digits,
                                                 1'b0, OUTER_WIDTH, OUTER_SHIFT));
        outer_q_rows <= reduce_part(product_rows(inner_q, c_i_digits, inner_i, c_q_digits,
                                                 1'b1, OUTER_WIDTH, OUTER_SHIFT));
      end
    end

    // Resolve, round by 19 and saturate to 12 bits
    // A part saturates when bits 33 to 30 of its sum differ, so no comparator follows the adder.
    row_t outer_i_sum;
    row_t outer_q_sum;
    logic [11:0] term_i;
    logic [11:0] term_q;

    assign outer_i_sum = add_rows(outer_i_rows);
    assign outer_q_sum = add_rows(outer_q_rows);

    always_comb begin
      if ((&outer_i_sum[33:30]) || !(|outer_i_sum[33:30])) begin
        term_i = outer_i_sum[OUTER_SHIFT +: 12];
      end else begin
        term_i = {outer_i_sum[33], {11{!outer_i_sum[33]}}};
      end
    end

    always_comb begin
      if ((&outer_q_sum[33:30]) || !(|outer_q_sum[33:30])) begin
        term_q = outer_q_sum[OUTER_SHIFT +: 12];
      end else begin
        term_q = {outer_q_sum[33], {11{!outer_q_sum[33]}}};
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        term <= {term_q, term_i};
      end
    end
  end else begin : g_byte_split
    localparam logic signed [33:0] INNER_HALF = 34'sd16384;
    localparam logic signed [34:0] OUTER_HALF = 35'sd262144;
    localparam logic signed [15:0] TERM_MAX   = 16'sd2047;
    localparam logic signed [15:0] TERM_MIN   = -16'sd2048;

    // Split xb into a signed high and an unsigned low byte
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [7:0]  b_i_high;
    logic signed [7:0]  b_q_high;
    logic signed [8:0]  b_i_low;
    logic signed [8:0]  b_q_low;

    assign a_i      = xa[15:0];
    assign a_q      = xa[31:16];
    assign b_i_high = xb[15:8];
    assign b_q_high = xb[31:24];
    assign b_i_low  = {1'b0, xb[7:0]};
    assign b_q_low  = {1'b0, xb[23:16]};

    // Form the byte partial sums of xa * xb
    logic signed [24:0] inner_i_high;
    logic signed [25:0] inner_i_low;
    logic signed [24:0] inner_q_high;
    logic signed [25:0] inner_q_low;
    logic        [31:0] c_stage1;

    always_ff @(posedge clk) begin
      if (enable) begin
        inner_i_high <= a_i * b_i_high - a_q * b_q_high;
        inner_i_low  <= a_i * b_i_low - a_q * b_q_low;
        inner_q_high <= a_i * b_q_high + a_q * b_i_high;
        inner_q_low  <= a_i * b_q_low + a_q * b_i_low;
        c_stage1     <= xc;
      end
    end

    // Join the byte sums and round by 15
    logic signed [17:0] inner_i;
    logic signed [17:0] inner_q;
    logic        [31:0] c_stage2;

    always_ff @(posedge clk) begin
      if (enable) begin
        inner_i  <= 18'(((34'(inner_i_high) <<< 8) + 34'(inner_i_low) + INNER_HALF) >>> 15);
        inner_q  <= 18'(((34'(inner_q_high) <<< 8) + 34'(inner_q_low) + INNER_HALF) >>> 15);
        c_stage2 <= c_stage1;
      end
    end

    // Split the conjugate operand into bytes
    logic signed [7:0] c_i_high;
    logic signed [7:0] c_q_high;
    logic signed [8:0] c_i_low;
    logic signed [8:0] c_q_low;

    assign c_i_high = c_stage2[15:8];
    assign c_q_high = c_stage2[31:24];
    assign c_i_low  = {1'b0, c_stage2[7:0]};
    assign c_q_low  = {1'b0, c_stage2[23:16]};

    // Form the byte partial sums of inner * conj(xc)
    logic signed [25:0] outer_i_high;
    logic signed [26:0] outer_i_low;
    logic signed [25:0] outer_q_high;
    logic signed [26:0] outer_q_low;

    always_ff @(posedge clk) begin
      if (enable) begin
        outer_i_high <= inner_i * c_i_high + inner_q * c_q_high;
        outer_i_low  <= inner_i * c_i_low + inner_q * c_q_low;
        outer_q_high <= inner_q * c_i_high - inner_i * c_q_high;
        outer_q_low  <= inner_q * c_i_low - inner_i * c_q_low;
      end
    end

    // Join, round by 19 and saturate to 12 bits
    logic signed [15:0] outer_i;
    logic signed [15:0] outer_q;
    logic        [11:0] term_i;
    logic        [11:0] term_q;

    assign outer_i = 16'(((35'(outer_i_high) <<< 8) + 35'(outer_i_low) + OUTER_HALF) >>> 19);
    assign outer_q = 16'(((35'(outer_q_high) <<< 8) + 35'(outer_q_low) + OUTER_HALF) >>> 19);

    always_comb begin
      if (outer_i > TERM_MAX) begin
        term_i = TERM_MAX[11:0];
      end else if (outer_i < TERM_MIN) begin
        term_i = TERM_MIN[11:0];
      end else begin
        term_i = outer_i[11:0];
      end
    end

    always_comb begin
      if (outer_q > TERM_MAX) begin
        term_q = TERM_MAX[11:0];
      end else if (outer_q < TERM_MIN) begin
        term_q = TERM_MIN[11:0];
      end else begin
        term_q = outer_q[11:0];
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        term <= {term_q, term_i};
      end
    end
  end

endmodule
