// Sign-data correlation lane
module corr_lane #(
  parameter int         PART_WIDTH  = 24,
  parameter logic [3:0] FLIP        = 4'b0000,
  parameter logic       INVERT_EVEN = 1'b0
) (
  input  logic                         clk_core,
  input  logic                         clk_half,
  input  logic [16:0]                  sum_term,
  input  logic [16:0]                  difference_term,
  input  logic [7:0]                   signs,
  input  logic [1:0]                   term,
  input  logic                         first_slot,
  input  logic                         load,
  input  logic [3:0][2*PART_WIDTH+1:0] chain_in,
  output logic [3:0][2*PART_WIDTH+1:0] shadow
);

  localparam int         W         = PART_WIDTH;
  localparam int         LOW       = PART_WIDTH / 2;
  localparam int         HIGH      = PART_WIDTH - LOW;
  localparam int         HELD      = PART_WIDTH + 1;
  localparam logic [3:0] RING_FLIP = INVERT_EVEN ? 4'b0101 : 4'b1010;

  logic [3:0][2*HELD-1:0] ring;
  logic [3:0][2*HELD-1:0] sums;
  logic [1:0]          sign_pair;
  logic [1:0]          use_difference;
  logic [1:0]          negate;
  logic [1:0]          start;
  logic [1:0][HELD-1:0] next;

  // Pick this cycle's term signs
  always_comb begin
    case (term)
      2'd0:    sign_pair = signs[1:0];
      2'd1:    sign_pair = signs[3:2];
      2'd2:    sign_pair = signs[5:4];
      default: sign_pair = signs[7:6];
    endcase
  end

  // Register which of rI + rQ and rI - rQ each part takes, and its sign
  // With sI = sQ = s, I gets s (rI + rQ) and Q gets -s (rI - rQ); with sI = -sQ, I gets
  // sI (rI - rQ) and Q gets sI (rI + rQ).
  always_ff @(posedge clk_core) begin
    use_difference[0] <= sign_pair[0] ^ sign_pair[1];
    negate[0]         <= sign_pair[0];
    use_difference[1] <= ~(sign_pair[0] ^ sign_pair[1]);
    negate[1]         <= sign_pair[0] ^ ~(sign_pair[0] ^ sign_pair[1]);
    start             <= {2{first_slot}};
  end

  // Add into the term's running sum, from zero in a window's first sweep
  // A sum is held as a high part, a low part and the low part's carry, which the high part
  // takes at the term's next visit; this halves the adder in the loop. The dump resolves it.
  for (genvar c = 0; c < 2; c++) begin : g_part
    logic [W-1:0]    operand;
    logic [HELD-1:0] previous;
    logic [LOW:0]    low_sum;
    logic [HIGH-1:0] high_sum;

    assign operand  = W'(signed'(use_difference[c] ? difference_term : sum_term)) ^ {W{negate[c]}};
    assign previous = sums[3][HELD*c +: HELD] & {HELD{~start[c]}};
    assign low_sum  = {1'b0, previous[LOW-1:0]} + {1'b0, operand[LOW-1:0]} + (LOW+1)'(negate[c]);
    assign high_sum = previous[HELD-1:LOW+1] + operand[W-1:LOW] + HIGH'(previous[LOW]);
    assign next[c]  = {high_sum, low_sum};
  end

  // Rotate the four term sums
  // Every other stage holds the complement (RING_FLIP). The kit's registers have only an
  // inverted output, so each stage then takes that output straight, with no inverter.
  always_ff @(posedge clk_core) begin
    ring[0] <= next ^ {(2*HELD){RING_FLIP[0]}};
    ring[1] <= ~ring[0];
    ring[2] <= ~ring[1];
    ring[3] <= ~ring[2];
  end

  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign sums[k] = ring[k] ^ {(2*HELD){RING_FLIP[k]}};
  end

  // Copy the final sums one cycle after a window's last sweep, else pass the dump chain
  // Along a chain every other word holds its complement (FLIP), for the same reason, so a link
  // takes the inverse of the word it follows. The ring's phase (INVERT_EVEN) is chosen to match
  // as many of the four words as it can.
  always_ff @(posedge clk_half) begin
    for (int k = 0; k < 4; k++) begin
      shadow[k] <= load ? (sums[3-k] ^ {(2*HELD){FLIP[k]}}) : ~chain_in[k];
    end
  end

endmodule
