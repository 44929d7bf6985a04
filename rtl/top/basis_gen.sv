// TX basis generator
module basis_gen (
  input  logic         clk_root,
  input  logic [1:0]   phase,
  input  logic [127:0] tx_data,
  output logic [191:0] basis
);

  logic [127:0]     sample;
  logic [31:0]      operand;
  logic [31:0]      operand_next;
  logic [23:0]      self_term;
  logic [23:0]      cross_term;
  logic [2:0][23:0] held_self;
  logic [2:0][23:0] held_cross;

  // Keep the sample for the three pairs that start after the next clk_smp edge
  always_ff @(posedge clk_root) begin
    if (phase == 2'd3) begin
      sample <= tx_data;
    end
  end

  // Select path k and k+1 for pair k, pair 0 straight from the TX register
  always_ff @(posedge clk_root) begin
    case (phase)
      2'd3: begin
        operand      <= tx_data[31:0];
        operand_next <= tx_data[63:32];
      end
      2'd0: begin
        operand      <= sample[63:32];
        operand_next <= sample[95:64];
      end
      2'd1: begin
        operand      <= sample[95:64];
        operand_next <= sample[127:96];
      end
      default: begin
        operand      <= sample[127:96];
        operand_next <= sample[31:0];
      end
    endcase
  end

  // Form term k and term k+4 of pair k
  basis_term #(
    .CARRY_SAVE (1'b1)
  ) u_self_term (
    .clk    (clk_root),
    .enable (1'b1),
    .xa     (operand),
    .xb     (operand),
    .xc     (operand),
    .term   (self_term)
  );

  basis_term #(
    .CARRY_SAVE (1'b1)
  ) u_cross_term (
    .clk    (clk_root),
    .enable (1'b1),
    .xa     (operand),
    .xb     (operand),
    .xc     (operand_next),
    .term   (cross_term)
  );

  // Hold pairs 0 to 2 until the broadcast takes pair 3 from the units
  always_ff @(posedge clk_root) begin
    for (int k = 0; k < 3; k++) begin
      if (phase == 2'(k)) begin
        held_self[k]  <= self_term;
        held_cross[k] <= cross_term;
      end
    end
  end

  // Order the terms for the broadcast
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      basis[24*k +: 24]     = held_self[k];
      basis[24*(k+4) +: 24] = held_cross[k];
    end
    basis[72 +: 24]  = self_term;
    basis[168 +: 24] = cross_term;
  end

endmodule
