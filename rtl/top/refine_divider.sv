// Sequential divider for the solution update
module refine_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [61:0] numerator_real,
  input  logic [61:0] numerator_imag,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic        done,
  output logic        skipped,
  output logic [23:0] quotient_real,
  output logic [23:0] quotient_imag
);

  localparam logic signed [31:0] DIAGONAL_THRESHOLD = 32'sd1024;

  logic [4:0]  step;
  logic        negative_real;
  logic        negative_imag;
  logic [61:0] magnitude_real;
  logic [61:0] magnitude_imag;
  logic [30:0] divisor_held;
  logic [38:0] partial_real;
  logic [38:0] partial_imag;
  logic [22:0] dividend_real;
  logic [22:0] dividend_imag;
  logic [23:0] bits_real;
  logic [23:0] bits_imag;
  logic [39:0] difference_real;
  logic [39:0] difference_imag;
  logic [38:0] remainder_real;
  logic [38:0] remainder_imag;

  // Count 24 steps once started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && (step == 5'd23);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step != 5'd23);
        step <= step + 5'd1;
      end
    end
  end

  // Take magnitudes
  assign magnitude_real = numerator_real[61] ? -numerator_real : numerator_real;
  assign magnitude_imag = numerator_imag[61] ? -numerator_imag : numerator_imag;

  // Trial subtraction of the divisor from the partial remainder
  assign difference_real = {1'b0, partial_real} - {9'd0, divisor_held};
  assign difference_imag = {1'b0, partial_imag} - {9'd0, divisor_held};
  assign remainder_real = difference_real[39] ? partial_real : difference_real[38:0];
  assign remainder_imag = difference_imag[39] ? partial_imag : difference_imag[38:0];

  // Divide long-hand, one quotient bit a step from bit 23 down. The partial remainder starts as
  // the magnitude above bit 23, so a first bit of 1 is an overflow, and the quotient saturates
  // whatever the later steps give. Without an overflow every partial remainder stays below twice
  // the divisor.
  always_ff @(posedge clk) begin
    if (start) begin
      negative_real <= numerator_real[61];
      negative_imag <= numerator_imag[61];
      partial_real <= magnitude_real[61:23];
      partial_imag <= magnitude_imag[61:23];
      dividend_real <= magnitude_real[22:0];
      dividend_imag <= magnitude_imag[22:0];
      divisor_held <= divisor[30:0];
      skipped <= ($signed(divisor) < DIAGONAL_THRESHOLD);
    end else if (busy) begin
      bits_real <= {bits_real[22:0], !difference_real[39]};
      bits_imag <= {bits_imag[22:0], !difference_imag[39]};
      partial_real <= {remainder_real[37:0], dividend_real[22]};
      partial_imag <= {remainder_imag[37:0], dividend_imag[22]};
      dividend_real <= dividend_real << 1;
      dividend_imag <= dividend_imag << 1;
    end
  end

  // Round toward zero and saturate to 24 bits
  always_comb begin
    if (skipped) begin
      quotient_real = '0;
    end else if (bits_real[23]) begin
      quotient_real = negative_real ? 24'h800000 : 24'h7FFFFF;
    end else begin
      quotient_real = negative_real ? -{1'b0, bits_real[22:0]} : {1'b0, bits_real[22:0]};
    end
    if (skipped) begin
      quotient_imag = '0;
    end else if (bits_imag[23]) begin
      quotient_imag = negative_imag ? 24'h800000 : 24'h7FFFFF;
    end else begin
      quotient_imag = negative_imag ? -{1'b0, bits_imag[22:0]} : {1'b0, bits_imag[22:0]};
    end
  end

endmodule
