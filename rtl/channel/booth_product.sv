// Radix-4 Booth partial products
module booth_product #(
  parameter int WIDTH = 33
) (
  input  logic [15:0]            multiplicand,
  input  logic [11:0]            multiplier,
  input  logic                   negate,
  output logic [6:0][WIDTH-1:0]  rows
);

  logic [5:0] negative;

  for (genvar i = 0; i < 6; i++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] signed_value;
    logic [16:0] offset_value;
    logic [WIDTH-1:0] shifted;

    // Recode one digit
    if (i == 0) begin : g_first
      assign triplet = {multiplier[1:0], 1'b0};
    end else begin : g_next
      assign triplet = multiplier[2*i+1:2*i-1];
    end

    assign one         = triplet[1] ^ triplet[0];
    assign two         = (triplet == 3'b100) | (triplet == 3'b011);
    assign negative[i] = triplet[2] ^ negate;

    // Select the multiple and take its one's complement when negative
    assign magnitude    = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
    assign signed_value = magnitude ^ {17{negative[i]}};

    // Drop the sign extension; the constant it leaves is added once at the accumulator start
    assign offset_value = {~signed_value[16], signed_value[15:0]};
    assign shifted      = WIDTH'(offset_value) << (2*i);

    // Place the previous digit's increment in the free low bits
    if (i == 0) begin : g_row0
      assign rows[i] = shifted;
    end else begin : g_rowi
      assign rows[i] = shifted | (WIDTH'(negative[i-1]) << (2*i-2));
    end
  end

  assign rows[6] = WIDTH'(negative[5]) << 10;

endmodule
