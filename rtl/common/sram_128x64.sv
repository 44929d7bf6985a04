// Single-port SRAM, 128x64
module sram_128x64 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clock;

  // Clock the macro only on enabled edges, since it charges its clock energy on every edge
  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_mode),
    .gated_clk   (macro_clock)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
