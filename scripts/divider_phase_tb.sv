// Divider phase after reset and after scan exit
`timescale 1ns/1ps

module divider_phase_tb;

  localparam real ScanHalfPeriod = 2.5;
  localparam int ResetCycles = 64;
  localparam int StartLimit = 80;
  localparam int WindowCycles = 96;
  localparam int ShiftCycles = 40;

`include "top_bench.svh"

  logic run_core = 1'b1;

  // Run clk_core, and let it stop only low
  initial begin
    forever begin
      #(HalfPeriod);
      if (run_core || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  // Observe each channel's divided clocks at its gates
  wire [3:0] channel_half;
  wire [3:0] channel_smp;
`ifdef CHANNEL_NETLIST
  assign channel_half[0] = dut.u_ch0.\u_clock_gen.u_half_gate.u_icg .GCLK;
  assign channel_half[1] = dut.u_ch1.\u_clock_gen.u_half_gate.u_icg .GCLK;
  assign channel_half[2] = dut.u_ch2.\u_clock_gen.u_half_gate.u_icg .GCLK;
  assign channel_half[3] = dut.u_ch3.\u_clock_gen.u_half_gate.u_icg .GCLK;
  assign channel_smp[0] = dut.u_ch0.\u_clock_gen.u_smp_gate.u_icg .GCLK;
  assign channel_smp[1] = dut.u_ch1.\u_clock_gen.u_smp_gate.u_icg .GCLK;
  assign channel_smp[2] = dut.u_ch2.\u_clock_gen.u_smp_gate.u_icg .GCLK;
  assign channel_smp[3] = dut.u_ch3.\u_clock_gen.u_smp_gate.u_icg .GCLK;
`else
  assign channel_half[0] = dut.u_ch0.u_clock_gen.u_half_gate.u_icg.GCLK;
  assign channel_half[1] = dut.u_ch1.u_clock_gen.u_half_gate.u_icg.GCLK;
  assign channel_half[2] = dut.u_ch2.u_clock_gen.u_half_gate.u_icg.GCLK;
  assign channel_half[3] = dut.u_ch3.u_clock_gen.u_half_gate.u_icg.GCLK;
  assign channel_smp[0] = dut.u_ch0.u_clock_gen.u_smp_gate.u_icg.GCLK;
  assign channel_smp[1] = dut.u_ch1.u_clock_gen.u_smp_gate.u_icg.GCLK;
  assign channel_smp[2] = dut.u_ch2.u_clock_gen.u_smp_gate.u_icg.GCLK;
  assign channel_smp[3] = dut.u_ch3.u_clock_gen.u_smp_gate.u_icg.GCLK;
`endif

  wire [3:0] channel_div_sync = {dut.u_ch3.div_sync, dut.u_ch2.div_sync, dut.u_ch1.div_sync, dut.u_ch0.div_sync};

  // Sample every divided clock in the high phase of each core cycle: a clock
  // that is high there has a rising edge on that core edge
  int cycle = 0;
  int errors = 0;
  string window = "reset";
  bit checking = 1'b0;
  bit strict = 1'b0;
  bit [3:0] started = '0;
  int last_half = -1;
  int last_smp = -1;
  int top_half_edges = 0;
  int top_smp_edges = 0;

  task automatic mismatch(string text);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s window, core cycle %0d at %0.3f ns: %s", window, cycle, $realtime, text);
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    #(HalfPeriod / 2);
    if (checking) begin
      if ($isunknown({clk_half_out, clk_smp_out, channel_half, channel_smp})) begin
        mismatch($sformatf("unknown divided clock: top %b%b, channels half %b smp %b", clk_half_out, clk_smp_out,
          channel_half, channel_smp));
      end

      // The top: clk_half every 2 core cycles, clk_smp every 4, on a clk_half edge
      if (clk_smp_out && !clk_half_out) begin
        mismatch("top clk_smp edge without a clk_half edge");
      end
      if (clk_half_out) begin
        if (last_half >= 0 && cycle - last_half != 2) begin
          mismatch($sformatf("top clk_half period of %0d core cycles", cycle - last_half));
        end
        last_half = cycle;
        top_half_edges++;
      end
      if (clk_smp_out) begin
        if (last_smp >= 0 && cycle - last_smp != 4) begin
          mismatch($sformatf("top clk_smp period of %0d core cycles", cycle - last_smp));
        end
        last_smp = cycle;
        top_smp_edges++;
      end

      // Each channel: no edge that the top lacks, and once started, every edge the top has
      for (int channel = 0; channel < 4; channel++) begin
        if (channel_half[channel] || channel_smp[channel]) begin
          started[channel] = 1'b1;
        end
        if ((channel_half[channel] && !clk_half_out) || (channel_smp[channel] && !clk_smp_out)) begin
          mismatch($sformatf("u_ch%0d edge without the top's: half %b smp %b, top %b %b", channel,
            channel_half[channel], channel_smp[channel], clk_half_out, clk_smp_out));
        end else if ((strict || started[channel]) &&
                     (channel_half[channel] != clk_half_out || channel_smp[channel] != clk_smp_out)) begin
          mismatch($sformatf("u_ch%0d misses the top's edge: half %b smp %b, top %b %b", channel,
            channel_half[channel], channel_smp[channel], clk_half_out, clk_smp_out));
        end
      end
    end
  end

  // Switch the design's assertions off from the unknown start until every
  // domain is out of reset, and again from scan entry, because shifting
  // leaves the functional registers in no state that they describe
  initial begin
    $assertoff(0, dut);
  end

  initial begin
    int stopped_at;
    $display("Reset for %0d core cycles", ResetCycles);
    repeat (ResetCycles) @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    checking = 1'b1;
    $display("Reset released at %0.3f ns, core cycle %0d", $realtime, cycle);

    // After reset: every channel starts within the limit and then stays in phase
    window = "reset";
    repeat (StartLimit) @(posedge clk_core);
    $asserton(0, dut);
    if (started != 4'hf) begin
      mismatch($sformatf("channels started %b within %0d core cycles of release", started, StartLimit));
    end
    repeat (WindowCycles) @(posedge clk_core);
    $display("After reset: %0d clk_half and %0d clk_smp edges of the top checked, %0d mismatches",
      top_half_edges, top_smp_edges, errors);

    // Stop clk_core with the top's counter at 3 and div_sync high: three core
    // edges after a clk_smp edge, then low
    @(posedge clk_smp_out);
    repeat (3) @(posedge clk_core);
    run_core = 1'b0;
    @(negedge clk_core);
    #(4 * HalfPeriod);
    stopped_at = cycle;
    if (channel_div_sync !== 4'hf) begin
      mismatch($sformatf("div_sync %b at the channels when shift begins, not high", channel_div_sync));
    end
`ifndef TOP_NETLIST
    if (dut.u_clock_gen.count !== 2'd3) begin
      mismatch($sformatf("top counter %0d when shift begins, not 3", dut.u_clock_gen.count));
    end
`endif
    $display("clk_core stopped low at %0.3f ns after core cycle %0d, div_sync %b", $realtime, cycle, channel_div_sync);

    // Shift with scan_mode changed only while both clocks are low
    checking = 1'b0;
    $assertoff(0, dut);
    scan_mode = 1'b1;
    #1 scan_en = 1'b1;
    repeat (ShiftCycles) begin
      #(ScanHalfPeriod) scan_clk = 1'b1;
      #(ScanHalfPeriod) scan_clk = 1'b0;
    end
    #1 scan_en = 1'b0;
    #1 scan_mode = 1'b0;
    #1;
    if (channel_div_sync !== 4'hf) begin
      mismatch($sformatf("div_sync %b at the channels when shift ends, not high", channel_div_sync));
    end
`ifndef TOP_NETLIST
    if (dut.u_clock_gen.count !== 2'd3) begin
      mismatch($sformatf("top counter %0d when shift ends, not 3", dut.u_clock_gen.count));
    end
`endif
    $display("Shifted %0d scan_clk cycles, scan_mode low at %0.3f ns, div_sync %b", ShiftCycles, $realtime,
      channel_div_sync);

    // After scan exit: all ten divided clocks in phase from the first core edge,
    // which must be an edge of both divided clocks
    window = "scan exit";
    strict = 1'b1;
    checking = 1'b1;
    run_core = 1'b1;
    @(posedge clk_core);
    #(HalfPeriod / 2 + 0.01);
    if (!clk_smp_out || channel_smp !== 4'hf) begin
      mismatch($sformatf("first core edge after shift gives top clk_smp %b, channels %b", clk_smp_out, channel_smp));
    end
    repeat (WindowCycles) @(posedge clk_core);
    $display("After scan exit: core cycles %0d to %0d checked", stopped_at + 1, cycle);

    if (errors != 0) begin
      $error("DIVIDER PHASE FAIL: %0d mismatches", errors);
    end else begin
      $display("DIVIDER PHASE PASS: five divider pairs in phase after reset and after scan exit");
    end
    $finish;
  end

  // End a run that hangs
  initial begin
    #(2000.0);
    $error("DIVIDER PHASE FAIL: the run did not end");
    $finish;
  end

endmodule
