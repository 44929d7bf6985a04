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
  logic [61:0] remainder_real;
  logic [61:0] remainder_imag;
  logic [53:0] shifted_divisor;
  logic [23:0] bits_real;
  logic [23:0] bits_imag;
  logic [62:0] difference_real;
  logic [62:0] difference_imag;

  // Trial subtraction of the shifted divisor
  assign difference_real = {1'b0, remainder_real} - {9'd0, shifted_divisor};
  assign difference_imag = {1'b0, remainder_imag} - {9'd0, shifted_divisor};

  // Take magnitudes, then find 24 quotient bits from the top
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

  always_ff @(posedge clk) begin
    if (start) begin
      negative_real <= numerator_real[61];
      negative_imag <= numerator_imag[61];
      remainder_real <= numerator_real[61] ? -numerator_real : numerator_real;
      remainder_imag <= numerator_imag[61] ? -numerator_imag : numerator_imag;
      shifted_divisor <= {divisor[30:0], 23'd0};
      skipped <= ($signed(divisor) < DIAGONAL_THRESHOLD);
    end else if (busy) begin
      shifted_divisor <= shifted_divisor >> 1;
      bits_real <= {bits_real[22:0], !difference_real[62]};
      bits_imag <= {bits_imag[22:0], !difference_imag[62]};
      if (!difference_real[62]) begin
        remainder_real <= difference_real[61:0];
      end
      if (!difference_imag[62]) begin
        remainder_imag <= difference_imag[61:0];
      end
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
