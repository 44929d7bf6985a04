// Basis triple product
module basis_term (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] xa,
  input  logic [31:0] xb,
  input  logic [31:0] xc,
  output logic [23:0] term
);

  localparam logic signed [33:0] INNER_HALF = 34'sd16384;
  localparam logic signed [34:0] OUTER_HALF = 35'sd262144;
  localparam logic signed [15:0] TERM_MAX   = 16'sd2047;
  localparam logic signed [15:0] TERM_MIN   = -16'sd2048;

  // Operand fields, with xb split into a signed high and an unsigned low byte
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

  // Stage 1: byte partial sums of xa * xb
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

  // Stage 2: join the byte sums and round by 15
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

  // Stage 3: byte partial sums of inner * conj(xc)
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

  // Stage 4: join, round by 19 and saturate to 12 bits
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

endmodule
