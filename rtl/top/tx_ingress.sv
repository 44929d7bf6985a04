// TX stream ingress
module tx_ingress (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [127:0] tx_in_tdata,
  input  logic [3:0]   tx_in_tvalid,
  output logic [3:0]   tx_in_tready,
  output logic [127:0] tx_data
);

  // Accept a sample in every slot outside reset
  assign tx_in_tready = {4{rst_smp_n}};

  // Register every path, a missing sample as zero
  always_ff @(posedge clk_smp) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_smp_n && tx_in_tvalid[p]) begin
        tx_data[32*p +: 32] <= tx_in_tdata[32*p +: 32];
      end else begin
        tx_data[32*p +: 32] <= 32'd0;
      end
    end
  end

endmodule
