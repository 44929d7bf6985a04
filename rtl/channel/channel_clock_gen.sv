// Channel clock generator
module channel_clock_gen (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       div_sync,
  input  logic       scan_mode,
  output logic       clk_half,
  output logic       clk_smp,
  output logic [1:0] phase,
  output logic       half_rst_n,
  output logic       smp_rst_n,
  output logic       divided_release
);

  logic        gates_open;
  logic [10:0] reset_age;
  logic [3:0]  release_count;
  logic        release_done;
  logic        half_enable;
  logic        smp_enable;

  // Follow the top's phase counter
  always_ff @(posedge clk_core) begin
    if (!scan_mode) begin
      if (div_sync) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Count core cycles into a reset
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      reset_age <= 11'd0;
    end else begin
      reset_age <= {reset_age[9:0], 1'b1};
    end
  end

  // Open the gates at the first div_sync after reset
  // The gates pass 12 more core edges after rst_core_n falls, while the top's counter still
  // runs, so that the divided resets are registered and then taken by every divided register.
  always_ff @(posedge clk_core) begin
    if (!scan_mode) begin
      if (!rst_core_n) begin
        if (reset_age[10]) begin
          gates_open <= 1'b0;
        end
      end else if (div_sync) begin
        gates_open <= 1'b1;
      end
    end
  end

  // Hold the divided domains 16 core cycles after the gates start
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_count <= 4'd0;
      release_done  <= 1'b0;
    end else if (gates_open && !release_done) begin
      release_count <= release_count + 4'd1;
      release_done  <= (release_count == 4'd15);
    end
  end

  assign divided_release = release_done & rst_core_n;

  // Release each divided domain on its own edge
  always_ff @(posedge clk_half) begin
    half_rst_n <= divided_release;
  end

  always_ff @(posedge clk_smp) begin
    smp_rst_n <= divided_release;
  end

  // Gate the divided clocks
  assign half_enable = gates_open & phase[0];
  assign smp_enable  = gates_open & (phase == 2'd3);

  clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  clock_gate u_smp_gate (
    .clk         (clk_core),
    .enable      (smp_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_smp)
  );

`ifndef SYNTHESIS
  // Check only once a core edge has seen the reset, since the state before it is arbitrary
  // A scan shift leaves scan data in every register, so the checks stay off in shift mode and
  // until the domain has taken its reset again
  logic reset_taken = 1'b0;
  always @(posedge clk_core or posedge scan_mode) begin
    if (scan_mode) begin
      reset_taken <= 1'b0;
    end else if (!rst_core_n) begin
      reset_taken <= 1'b1;
    end
  end

  // A reset outlasts the run of the gates, and div_sync keeps the phase outside reset
  // A reset shorter than the run restarts the top's counter while these gates still pass
  // edges, so the first div_sync after it may find the phase elsewhere.
  assert property (@(posedge clk_core) disable iff (scan_mode || !reset_taken)
    $rose(rst_core_n) |-> $past(reset_age[10]));
  assert property (@(posedge clk_core) disable iff (scan_mode || !gates_open || !rst_core_n || !reset_taken)
    div_sync |-> phase == 2'd3);
`endif

endmodule
