// Basis delay line
module basis_delay #(
  parameter int LAGS = 20
) (
  input  logic               clk_core,
  input  logic               clk_smp,
  input  logic               smp_rst_n,
  input  logic               scan_mode,
  input  logic [1:0]         phase,
  input  logic [191:0]       basis_data,
  input  logic               basis_valid,
  input  logic [39:0]        cfg_base_lag,
  output logic [23:0][23:0]  taps
);

  localparam int LAST_BASE = LAGS - 3;

  logic               capture_clock;
  logic [7:0][23:0]   capture;

  // Capture the broadcast two core cycles after its launch, on a gated clk_core that only has
  // that edge, so the capture needs no hold path
  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (phase == 2'd1),
    .test_enable (scan_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= basis_valid ? basis_data : 192'd0;
  end

  // Build one line per term
  // A term's samples enter at LAGS - 3 - base, so its three taps always sit at the end of its
  // line and the canceller reads them from registers, without a lag multiplexer.
  for (genvar t = 0; t < 8; t++) begin : g_term
    logic [4:0]                 base;
    logic [4:0]                 entry;
    logic [LAST_BASE-1:0][23:0] line;
    logic [LAST_BASE-1:0]       filled;
    logic [2:0][23:0]           tap_line;
    logic                       entry_filled;
    logic [23:0]                entry_data;

    // Clamp the base lag index and find the entry point
    assign base = (cfg_base_lag[5*t +: 5] > 5'(LAST_BASE)) ? 5'(LAST_BASE) : cfg_base_lag[5*t +: 5];

    always_ff @(posedge clk_smp) begin
      entry <= 5'(LAST_BASE) - base;
    end

    // Shift the line, inserting at the entry point
    // Odd positions hold the complement, so each position takes the inverted output of the one
    // before it, which is all the kit's registers have, without an inverter.
    always_ff @(posedge clk_smp) begin
      line[0] <= capture[t];
      for (int p = 1; p < LAST_BASE; p++) begin
        line[p] <= (entry == 5'(p)) ? (capture[t] ^ {24{p[0]}}) : ~line[p-1];
      end
    end

    // Mark entries written since reset
    always_ff @(posedge clk_smp) begin
      if (!smp_rst_n) begin
        filled <= '0;
      end else begin
        filled[0] <= 1'b1;
        for (int p = 1; p < LAST_BASE; p++) begin
          filled[p] <= (entry == 5'(p)) ? 1'b1 : filled[p-1];
        end
      end
    end

    // Load the tap registers, zero for entries older than the reset
    assign entry_filled = (entry == 5'(LAST_BASE)) ? 1'b1 : filled[LAST_BASE-1];
    assign entry_data   = (entry == 5'(LAST_BASE)) ? capture[t] : (line[LAST_BASE-1] ^ {24{LAST_BASE % 2 == 0}});

    // The first and last tap registers hold the complement
    always_ff @(posedge clk_smp) begin
      if (!smp_rst_n) begin
        tap_line[0] <= '1;
        tap_line[1] <= '0;
        tap_line[2] <= '1;
      end else begin
        tap_line[0] <= ~(entry_filled ? entry_data : 24'd0);
        tap_line[1] <= ~tap_line[0];
        tap_line[2] <= ~tap_line[1];
      end
    end

    assign taps[3*t]   = ~tap_line[0];
    assign taps[3*t+1] = tap_line[1];
    assign taps[3*t+2] = ~tap_line[2];
  end

`ifndef SYNTHESIS
  // Check only once the domain has taken its reset, since a divided clock can first run
  // on the arbitrary state of power-up before its reset is registered
  logic reset_taken = 1'b0;
  always @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      reset_taken <= 1'b1;
    end
  end

  // The broadcast holds from its clk_smp launch to the capture edge, outside shift mode
  assert property (@(posedge clk_core) disable iff (scan_mode || !reset_taken)
    !$past(scan_mode) && (phase == 2'd1) |-> $stable(basis_data) && $stable(basis_valid));
`endif

endmodule
