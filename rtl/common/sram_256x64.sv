// Single-port SRAM, 256x64
module sram_256x64 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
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

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
