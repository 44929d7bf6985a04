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
  // Every sample enters at the line's start, so the line always holds a term's whole history,
  // and the first tap register picks its sample by the held base lag. The other two taps follow
  // the first, so after a change of base lag tap k takes the new lag k samples after tap 0.
  for (genvar t = 0; t < 8; t++) begin : g_term
    logic [4:0]                 base;
    logic [4:0]                 base_held;
    logic [LAST_BASE-1:0][23:0] line;
    logic [LAST_BASE-1:0]       filled;
    logic [LAST_BASE:0][23:0]   source;
    logic [LAST_BASE:0]         source_filled;
    logic [23:0]                picked;
    logic                       picked_filled;
    logic [2:0][23:0]           tap_line;

    // Clamp the base lag index
    assign base = (cfg_base_lag[5*t +: 5] > 5'(LAST_BASE)) ? 5'(LAST_BASE) : cfg_base_lag[5*t +: 5];

    always_ff @(posedge clk_smp) begin
      base_held <= base;
    end

    // Shift the line
    // Odd positions hold the complement, so each position takes the inverted output of the one
    // before it, which is all the kit's registers have, without an inverter.
    always_ff @(posedge clk_smp) begin
      line[0] <= capture[t];
      for (int p = 1; p < LAST_BASE; p++) begin
        line[p] <= ~line[p-1];
      end
    end

    // Mark positions written since reset
    always_ff @(posedge clk_smp) begin
      if (!smp_rst_n) begin
        filled <= '0;
      end else begin
        filled <= {filled[LAST_BASE-2:0], 1'b1};
      end
    end

    // Source m is the capture m samples back, in true polarity
    assign source[0]        = capture[t];
    assign source_filled[0] = 1'b1;
    for (genvar m = 1; m <= LAST_BASE; m++) begin : g_source
      assign source[m]        = line[m-1] ^ {24{((m - 1) % 2) == 1}};
      assign source_filled[m] = filled[m-1];
    end

    // Pick the source at the base lag, zero for samples older than the reset
    always_comb begin
      picked        = '0;
      picked_filled = 1'b0;
      for (int b = 0; b <= LAST_BASE; b++) begin
        if (base_held == 5'(b)) begin
          picked        = source[b];
          picked_filled = source_filled[b];
        end
      end
    end

    // The first and last tap registers hold the complement
    always_ff @(posedge clk_smp) begin
      if (!smp_rst_n) begin
        tap_line[0] <= '1;
        tap_line[1] <= '0;
        tap_line[2] <= '1;
      end else begin
        tap_line[0] <= ~(picked_filled ? picked : 24'd0);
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
  // A scan shift leaves scan data in every register, so the checks stay off in shift mode and
  // until the domain has taken its reset again
  logic reset_taken = 1'b0;
  always @(posedge clk_smp or posedge scan_mode) begin
    if (scan_mode) begin
      reset_taken <= 1'b0;
    end else if (!smp_rst_n) begin
      reset_taken <= 1'b1;
    end
  end

  // The broadcast holds from its clk_smp launch to the capture edge, outside shift mode
  assert property (@(posedge clk_core) disable iff (scan_mode || !reset_taken)
    !$past(scan_mode) && (phase == 2'd1) |-> $stable(basis_data) && $stable(basis_valid));
`endif

endmodule
