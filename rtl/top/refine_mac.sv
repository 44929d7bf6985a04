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
  logic [1:0]         product_operation;
  logic [1:0]         product_slot;
  logic               product_high;
  logic signed [30:0] product_p;
  logic signed [30:0] product_q;
  logic               subtract_p;
  logic               subtract_q;

  logic signed [39:0] accumulator_real [3];
  logic signed [39:0] accumulator_imag [3];
  logic signed [61:0] contribution;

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

  // Choose the signs of the two product pairs
  assign subtract_p = (operand_operation != OP_CORRELATE) && !IMAG;
  assign subtract_q = (operand_operation == OP_CORRELATE) || !IMAG;

  // Multiply and add each product pair
  always_ff @(posedge clk) begin
    product_valid <= operand_valid;
    product_operation <= operand_operation;
    product_slot <= operand_slot;
    product_high <= operand_high;
    if (subtract_p) begin
      product_p <= operand_a[0] * operand_b_real - operand_a[1] * operand_b_imag;
    end else begin
      product_p <= operand_a[0] * operand_b_real + operand_a[1] * operand_b_imag;
    end
    if (subtract_q) begin
      product_q <= operand_a[2] * operand_b_real - operand_a[3] * operand_b_imag;
    end else begin
      product_q <= operand_a[2] * operand_b_real + operand_a[3] * operand_b_imag;
    end
  end

  // Scale a solution product by its position in the coefficient
  always_comb begin
    contribution = (62'(product_p) <<< 16) + 62'(product_q);
    if (product_high) begin
      contribution = contribution <<< 12;
    end
  end

  // Accumulate correlations per slot, or the solution numerator
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < 3; s++) begin
        accumulator_real[s] <= '0;
        accumulator_imag[s] <= '0;
      end
    end else if (product_valid && (product_operation == OP_CORRELATE)) begin
      for (int s = 0; s < 3; s++) begin
        if (product_slot == 2'(s)) begin
          accumulator_real[s] <= accumulator_real[s] + 40'(product_p);
          accumulator_imag[s] <= accumulator_imag[s] + 40'(product_q);
        end
      end
    end
    if (product_valid && (product_operation == OP_LOAD)) begin
      sum <= contribution;
    end else if (product_valid && (product_operation == OP_SUBTRACT)) begin
      sum <= sum - contribution;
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
