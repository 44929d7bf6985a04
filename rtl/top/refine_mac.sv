// Complex multiply-accumulate for the refinement
module refine_mac #(
  parameter bit IMAG = 1'b0
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [1:0]  operation,
  input  logic [1:0]  slot,
  input  logic        high,
  input  logic [16:0] a_real,
  input  logic [16:0] a_imag,
  input  logic [12:0] b_real,
  input  logic [12:0] b_imag,
  input  logic [31:0] g_real,
  input  logic [31:0] g_imag,
  input  logic [12:0] c_real,
  input  logic [12:0] c_imag,
  input  logic [1:0]  read_slot,
  output logic [39:0] read_real,
  output logic [39:0] read_imag,
  output logic [61:0] sum,
  output logic        busy
);

  localparam logic [1:0] OP_CORRELATE = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_SUBTRACT = 2'd2;

  logic               operand_valid;
  logic [1:0]         operand_operation;
  logic [1:0]         operand_slot;
  logic               operand_high;
  logic signed [16:0] operand_a [4];
  logic signed [12:0] operand_b_real;
  logic signed [12:0] operand_b_imag;

  logic               product_valid;
  logic               product_correlate;
  logic               product_load;
  logic               product_subtract;
  logic [1:0]         product_slot;
  logic               product_high;
  logic signed [29:0] product [4];

  logic signed [39:0] accumulator_real [3];
  logic signed [39:0] accumulator_imag [3];
  logic               negative [4];
  logic [61:0]        row [4];
  logic [61:0]        base;
  logic [2:0]         negated;

  // Register the operands of the selected mode
  always_ff @(posedge clk) begin
    operand_valid <= load;
    operand_operation <= operation;
    operand_slot <= slot;
    operand_high <= high;
    if (operation == OP_CORRELATE) begin
      operand_a[0] <= a_real;
      operand_a[1] <= a_imag;
      operand_a[2] <= a_imag;
      operand_a[3] <= a_real;
      operand_b_real <= b_real;
      operand_b_imag <= b_imag;
    end else begin
      operand_a[0] <= {g_real[31], g_real[31:16]};
      operand_a[1] <= {g_imag[31], g_imag[31:16]};
      operand_a[2] <= {1'b0, g_real[15:0]};
      operand_a[3] <= {1'b0, g_imag[15:0]};
      operand_b_real <= IMAG ? c_imag : c_real;
      operand_b_imag <= IMAG ? c_real : c_imag;
    end
  end

  // Register the four products apart, to be summed in the accumulating stage
  always_ff @(posedge clk) begin
    product_valid <= operand_valid;
    product_correlate <= operand_valid && (operand_operation == OP_CORRELATE);
    product_load <= operand_valid && (operand_operation == OP_LOAD);
    product_subtract <= operand_valid && (operand_operation == OP_SUBTRACT);
    product_slot <= operand_slot;
    product_high <= operand_high;
    product[0] <= operand_a[0] * operand_b_real;
    product[1] <= operand_a[1] * operand_b_imag;
    product[2] <= operand_a[2] * operand_b_real;
    product[3] <= operand_a[3] * operand_b_imag;
  end

  // Accumulate correlations per slot
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < 3; s++) begin
        accumulator_real[s] <= '0;
        accumulator_imag[s] <= '0;
      end
    end else if (product_correlate) begin
      for (int s = 0; s < 3; s++) begin
        if (product_slot == 2'(s)) begin
          accumulator_real[s] <= accumulator_real[s] + 40'(product[0]) + 40'(product[1]);
          accumulator_imag[s] <= accumulator_imag[s] + 40'(product[2]) - 40'(product[3]);
        end
      end
    end
  end

  // Shift each solution product to its place in the Gram entry and the coefficient half.
  // The real part takes away the products of the coefficient's imaginary part. A row to be
  // subtracted is inverted, and the count of inverted rows is added back.
  always_comb begin
    negated = '0;
    for (int k = 0; k < 4; k++) begin
      negative[k] = product_subtract ^ (!IMAG && (k % 2 == 1));
      row[k] = 62'(product[k]);
      if (k < 2) begin
        row[k] = row[k] << 16;
      end
      if (product_high) begin
        row[k] = row[k] << 12;
      end
      if (negative[k]) begin
        row[k] = ~row[k];
        negated = negated + 3'd1;
      end
    end
    base = product_load ? 62'd0 : sum;
  end

  // Load or reduce the solution numerator
  always_ff @(posedge clk) begin
    if (product_load || product_subtract) begin
      sum <= base + row[0] + row[1] + row[2] + row[3] + 62'(negated);
    end
  end

  // Read out one slot for the drain
  always_comb begin
    case (read_slot)
      2'd1: begin
        read_real = accumulator_real[1];
        read_imag = accumulator_imag[1];
      end
      2'd2: begin
        read_real = accumulator_real[2];
        read_imag = accumulator_imag[2];
      end
      default: begin
        read_real = accumulator_real[0];
        read_imag = accumulator_imag[0];
      end
    endcase
  end
  assign busy = operand_valid || product_valid;

endmodule
