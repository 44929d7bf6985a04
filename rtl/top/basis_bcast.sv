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

  // Mark the broadcast valid from the first clk_smp edge out of reset
  // The flag is a register, so the broadcast changes only at clk_smp edges even when
  // rst_smp_n asserts in mid-slot. The samples before slot 1 are zero anyway.
  always_ff @(posedge clk_smp) begin
    basis_valid <= rst_smp_n;
  end

endmodule
