// Basis broadcast register
module basis_bcast (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [191:0] basis,
  output logic [191:0] basis_data,
  output logic [15:0]  basis_sign_a,
  output logic [15:0]  basis_sign_b,
  output logic         basis_valid
);

  logic [15:0] sign;

  // Gather the sign of every I and Q part
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      sign[2*t]   = basis[24*t + 11];
      sign[2*t+1] = basis[24*t + 23];
    end
  end

  // Launch the basis and two sign copies for the west and east lanes
  always_ff @(posedge clk_smp) begin
    basis_data   <= basis;
    basis_sign_a <= sign;
    basis_sign_b <= sign;
  end

  // Mark every slot valid from slot 0, the first slot out of reset
  assign basis_valid = rst_smp_n;

endmodule
