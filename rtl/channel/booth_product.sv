// Radix-4 Booth partial products
module booth_product #(
  parameter int WIDTH = 33
) (
  input  logic [15:0]           multiplicand,
  input  logic [5:0]            plus_one,
  input  logic [5:0]            minus_one,
  input  logic [5:0]            plus_two,
  input  logic [5:0]            minus_two,
  output logic [6:0][WIDTH-1:0] rows
);

  logic [16:0] single;
  logic [16:0] double;
  logic [5:0]  increment;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar i = 0; i < 6; i++) begin : g_digit
    logic [16:0]      value;
    logic [16:0]      offset_value;
    logic [WIDTH-1:0] shifted;

    // Select the multiple or its one's complement; a zero digit gives a zero row
    assign value = ({17{plus_one[i]}} & single) | ({17{minus_one[i]}} & ~single)
                 | ({17{plus_two[i]}} & double) | ({17{minus_two[i]}} & ~double);
    assign increment[i] = minus_one[i] | minus_two[i];

    // Drop the sign extension; the constant it leaves is added once at the accumulator start
    assign offset_value = {~value[16], value[15:0]};
    assign shifted      = WIDTH'(offset_value) << (2*i);

    // Place the previous digit's increment in the free low bits
    if (i == 0) begin : g_row0
      assign rows[i] = shifted;
    end else begin : g_rowi
      assign rows[i] = shifted | (WIDTH'(increment[i-1]) << (2*i-2));
    end
  end

  assign rows[6] = WIDTH'(increment[5]) << 10;

endmodule
