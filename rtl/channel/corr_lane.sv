// Sign-data correlation lane
module corr_lane #(
  parameter int PART_WIDTH = 24
) (
  input  logic                         clk_core,
  input  logic                         clk_half,
  input  logic [31:0]                  residual,
  input  logic [7:0]                   signs,
  input  logic [1:0]                   next_signs,
  input  logic [1:0]                   term,
  input  logic                         restart,
  input  logic                         load,
  input  logic [3:0][2*PART_WIDTH-1:0] chain_in,
  output logic [3:0][2*PART_WIDTH-1:0] shadow
);

  localparam int W = PART_WIDTH;

  logic [3:0][2*W-1:0] sums;
  logic                sign_i;
  logic                sign_q;
  logic [W-1:0]        residual_i;
  logic [W-1:0]        residual_q;
  logic [1:0][W-1:0]   first;
  logic [1:0][W-1:0]   second;
  logic [1:0]          first_carry;
  logic [1:0]          second_carry;
  logic [1:0][W-1:0]   next;

  // Select the signs of the next cycle's term
  // Term 0 of the next slot comes from the position that the slot edge moves here.
  always_ff @(posedge clk_core) begin
    if (term == 2'd3) begin
      {sign_q, sign_i} <= next_signs;
    end else begin
      {sign_q, sign_i} <= signs[2*(term+2'd1) +: 2];
    end
  end

  assign residual_i = W'(signed'(residual[15:0]));
  assign residual_q = W'(signed'(residual[31:16]));

  // Multiply by the conjugate sign: I gets rI sI + rQ sQ, Q gets rQ sI - rI sQ
  assign first[0]        = residual_i ^ {W{sign_i}};
  assign first_carry[0]  = sign_i;
  assign second[0]       = residual_q ^ {W{sign_q}};
  assign second_carry[0] = sign_q;
  assign first[1]        = residual_q ^ {W{sign_i}};
  assign first_carry[1]  = sign_i;
  assign second[1]       = residual_i ^ {W{~sign_q}};
  assign second_carry[1] = ~sign_q;

  // Add into the term's running sum
  for (genvar c = 0; c < 2; c++) begin : g_part
    logic [W-1:0] previous;
    logic [W-1:0] sum_row;
    logic [W-1:0] carry_row;

    assign previous  = sums[3][W*c +: W];
    assign sum_row   = previous ^ first[c] ^ second[c];
    assign carry_row = {(previous[W-2:0] & first[c][W-2:0]) | (previous[W-2:0] & second[c][W-2:0])
                        | (first[c][W-2:0] & second[c][W-2:0]), second_carry[c]};
    assign next[c]   = sum_row + carry_row + W'(first_carry[c]);
  end

  // Rotate the four term sums, zeroing each on its way into the first sweep of a window
  always_ff @(posedge clk_core) begin
    sums[0] <= next;
    sums[1] <= sums[0];
    sums[2] <= sums[1];
    sums[3] <= restart ? '0 : sums[2];
  end

  // Copy the final sums at the window's end, else pass the dump chain
  // Term 3 is still in the adder at the copy edge, so its shadow takes the adder output.
  always_ff @(posedge clk_half) begin
    shadow[0] <= load ? sums[2] : chain_in[0];
    shadow[1] <= load ? sums[1] : chain_in[1];
    shadow[2] <= load ? sums[0] : chain_in[2];
    shadow[3] <= load ? next    : chain_in[3];
  end

endmodule
