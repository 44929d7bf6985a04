// Radix-4 Booth recoding of a 12-bit multiplier
module booth_encode (
  input  logic [11:0] multiplier,
  output logic [5:0]  plus_one,
  output logic [5:0]  minus_one,
  output logic [5:0]  plus_two,
  output logic [5:0]  minus_two
);

  for (genvar i = 0; i < 6; i++) begin : g_digit
    logic [2:0] triplet;
    logic       one;
    logic       two;

    if (i == 0) begin : g_first
      assign triplet = {multiplier[1:0], 1'b0};
    end else begin : g_next
      assign triplet = multiplier[2*i+1:2*i-1];
    end

    assign one          = triplet[1] ^ triplet[0];
    assign two          = (triplet == 3'b100) | (triplet == 3'b011);
    assign plus_one[i]  = one & ~triplet[2];
    assign minus_one[i] = one & triplet[2];
    assign plus_two[i]  = two & ~triplet[2];
    assign minus_two[i] = two & triplet[2];
  end

endmodule
