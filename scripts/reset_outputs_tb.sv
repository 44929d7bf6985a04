// Control outputs after reset
`timescale 1ns/1ps

module reset_outputs_tb;

  localparam int ResetCycles = 64;
  localparam int RunCycles = 600;
  localparam int CheckFrom = 40;

`include "top_bench.svh"

  always #(HalfPeriod) clk_core = ~clk_core;

  // Name the control outputs, the readies and valids apart
  localparam int Groups = 13;
  localparam string Names [Groups] = '{"tx_in_tready", "rx_in_tready", "rx_out_tvalid", "s_axil_awready",
    "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp",
    "clk_half_out", "clk_smp_out", "scan_out"};
  localparam int Handshakes = 8;

  function automatic logic [39:0] group_value(int index);
    case (index)
      0: return 40'(tx_in_tready);
      1: return 40'(rx_in_tready);
      2: return 40'(rx_out_tvalid);
      3: return 40'(s_axil_awready);
      4: return 40'(s_axil_wready);
      5: return 40'(s_axil_bvalid);
      6: return 40'(s_axil_arready);
      7: return 40'(s_axil_rvalid);
      8: return 40'(s_axil_bresp);
      9: return 40'(s_axil_rresp);
      10: return 40'(clk_half_out);
      11: return 40'(clk_smp_out);
      default: return scan_out;
    endcase
  endfunction

  int cycle = 0;
  int unknown_count [Groups];
  int busy_in_reset [Groups];
  realtime first_unknown [Groups];
  bit in_reset = 1'b1;

  // Sample every output in the high and in the low phase of each core cycle,
  // because a forwarded clock can only be unknown while clk_core is high
  task automatic sample(string phase);
    for (int index = 0; index < Groups; index++) begin
      logic [39:0] value;
      value = group_value(index);
      if ($isunknown(value)) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("UNKNOWN %s = %h at %0.3f ns, core cycle %0d %s reset, %s phase", Names[index], value,
            $realtime, cycle, in_reset ? "in" : "after", phase);
        end
        unknown_count[index]++;
      end else if (in_reset && index < Handshakes && value != 0) begin
        if (busy_in_reset[index] == 0) begin
          $display("HIGH %s = %h at %0.3f ns, core cycle %0d in reset", Names[index], value, $realtime, cycle);
        end
        busy_in_reset[index]++;
      end
    end
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_core) begin
    if (cycle >= CheckFrom) begin
      #(HalfPeriod / 2) sample("high");
    end
  end

  always @(negedge clk_core) begin
    if (cycle >= CheckFrom) begin
      #(HalfPeriod / 2) sample("low");
    end
  end

  // Drive a stream sample on every clk_smp_out edge after reset
  always @(posedge clk_smp_out) begin
    if (!in_reset) begin
      #0.2;
      for (int path = 0; path < 4; path++) begin
        tx_in_tdata[32*path +: 32] <= {16'(cycle), 16'(path)};
        rx_in_tdata[32*path +: 32] <= {16'(path), 16'(cycle)};
      end
      tx_in_tvalid <= 4'hf;
      rx_in_tvalid <= 4'hf;
    end
  end

  // Read the ID register and write CTRL once, on clk_half_out
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    logic accepted;
    logic answered;
    @(posedge clk_half_out) #0.2;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge clk_half_out);
      accepted = s_axil_arready;
      answered = s_axil_rvalid;
      data = s_axil_rdata;
      #0.2;
      if (accepted) s_axil_arvalid = 1'b0;
    end while (!answered);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    logic answered;
    @(posedge clk_half_out) #0.2;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge clk_half_out);
      address_taken = s_axil_awready;
      data_taken = s_axil_wready;
      answered = s_axil_bvalid;
      #0.2;
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end while (!answered);
  endtask

  // Switch the design's assertions off until the readies rise, because from an
  // unknown start their reset terms stay unknown for the first cycles
  initial begin
    $assertoff(0, dut);
  end

  initial begin
    logic [31:0] id;
    int failed;
    $display("Reset for %0d core cycles, outputs checked from core cycle %0d", ResetCycles, CheckFrom);
    repeat (ResetCycles) @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    in_reset = 1'b0;
    $display("Reset released at %0.3f ns", $realtime);
    wait (tx_in_tready === 4'hf);
    $asserton(0, dut);
    $display("Readies up at %0.3f ns, core cycle %0d, design assertions on", $realtime, cycle);
    axi_read(16'h0000, id);
    $display("ID read as %h", id);
    axi_write(16'h0004, 32'h0000_0343);
    $display("CTRL written");
    while (cycle < ResetCycles + RunCycles) @(posedge clk_core);

    // Sum up each output
    failed = 0;
    for (int index = 0; index < Groups; index++) begin
      if (unknown_count[index] != 0 || busy_in_reset[index] != 0) begin
        failed++;
      end
      $display("%s %s  unknown in %0d samples, high in reset in %0d", Names[index],
        unknown_count[index] || busy_in_reset[index] ? "FAIL" : "pass", unknown_count[index], busy_in_reset[index]);
    end
    if (failed != 0) begin
      $error("RESET OUTPUTS FAIL: %0d of %0d outputs unknown after reset or busy in it", failed, Groups);
    end else begin
      $display("RESET OUTPUTS PASS: %0d outputs known from core cycle %0d on", Groups, CheckFrom);
    end
    $finish;
  end

  // End a run that hangs
  initial begin
    #((ResetCycles + RunCycles + 400) * 2 * HalfPeriod);
    $error("RESET OUTPUTS FAIL: the run did not end");
    $finish;
  end

endmodule
