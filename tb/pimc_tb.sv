// Top-level testbench
module pimc_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // Case file limits
  localparam int STIM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 32768;
  localparam int WORD_DEPTH = 32768;
  localparam int PARAM_DEPTH = 1024;
  localparam int SEEN_DEPTH = 4096;
  localparam int POWER_WINDOWS = 256;

  // Interface timing and sizes
  localparam real DRIVE_NS = 0.2;
  localparam real SCAN_HALF_NS = 2.5;
  localparam int TAPS = 24;
  localparam int COEF_WORD = 192;
  localparam int CAPTURE_SAMPLES = 512;
  localparam int REFINE_WORDS = 768;
  localparam int SWITCH_STOP_SLOT = 40;
  localparam int SWITCH_SLOT_COUNT = 49;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_CMD = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_LAGS_LO = 16'h0010;
  localparam logic [15:0] REG_LAGS_HI = 16'h0014;
  localparam logic [15:0] REG_CH_STAT = 16'h0020;
  localparam logic [15:0] REG_COEF = 16'h1000;
  localparam logic [15:0] REG_SUMS = 16'h2000;
  localparam logic [15:0] REG_CAPTURE = 16'h4000;
  localparam logic [15:0] REG_REFINE = 16'h8000;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0340;
  localparam logic [31:0] ID_BASE = 32'h504D_4300;
  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_REFINE = 32'h2;
  localparam logic [31:0] CMD_LOAD = 32'h4;
  localparam logic [31:0] CMD_CLEAR = 32'h8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks, resets and ports
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axil_aresetn = 1'b0;

  logic [127:0] tx_in_tdata = '0;
  logic [3:0] tx_in_tvalid = '0;
  logic [3:0] tx_in_tready;
  logic [127:0] rx_in_tdata = '0;
  logic [3:0] rx_in_tvalid = '0;
  logic [3:0] rx_in_tready;
  logic [127:0] rx_out_tdata;
  logic [3:0] rx_out_tvalid;

  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hF;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  logic clk_half_out;
  logic clk_smp_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  pimc_top dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .tx_in_tdata     (tx_in_tdata),
    .tx_in_tvalid    (tx_in_tvalid),
    .tx_in_tready    (tx_in_tready),
    .rx_in_tdata     (rx_in_tdata),
    .rx_in_tvalid    (rx_in_tvalid),
    .rx_in_tready    (rx_in_tready),
    .rx_out_tdata    (rx_out_tdata),
    .rx_out_tvalid   (rx_out_tvalid),
    .s_axil_aresetn  (s_axil_aresetn),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .clk_half_out    (clk_half_out),
    .clk_smp_out     (clk_smp_out),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Addresses that no register answers
  logic [15:0] unmapped [9] = '{16'h0018, 16'h001C, 16'h0030, 16'h0FFC, 16'h1300, 16'h1FFC,
                                16'h9800, 16'hA000, 16'hFFFC};

  // Run state
  string test_name = "";
  real period_ns = 0.7092;
  int errors = 0;
  int lanes = 40;
  int lags = 20;

  // Case files
  logic [263:0] stim_mem [STIM_DEPTH];
  logic [131:0] expect_mem [EXPECT_DEPTH];
  logic [63:0] word_mem [WORD_DEPTH];
  logic [31:0] param_mem [PARAM_DEPTH];
  logic [131:0] seen_mem [SEEN_DEPTH];

  // Report a failed check
  int quiet_errors = 0;

  function automatic void fail(string message, bit stream = 1'b0);
    errors++;
    if (stream) begin
      quiet_errors++;
    end
    if (!stream || quiet_errors <= 24) begin
      if (errors <= 400) begin
        $display("MISMATCH %s at %0.3f ns: %s", test_name, $realtime, message);
      end
    end
    if (stream && quiet_errors == 24) begin
      $display("MISMATCH %s: further stream mismatches are counted only", test_name);
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  function automatic logic [31:0] prm(int index);
    return param_mem[index];
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("I %08h Q %08h", value[31:0], value[63:32]);
  endfunction

  // Core clock from +period_ns, stopped low around shift mode
  bit core_stopped = 1'b0;
  bit scan_stopped = 1'b0;
  bit shift_active = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_core || !core_stopped) begin
        clk_core = ~clk_core;
      end
    end
  end

  // Scan clock, toggling with scan_mode low and stopped low while it changes
  initial begin
    forever begin
      #(SCAN_HALF_NS);
      if (scan_clk || !scan_stopped) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  always @(posedge scan_clk) begin
    if (!scan_mode && scan_out !== '0) begin
      fail($sformatf("scan_out %h with scan_mode low", scan_out));
    end
  end

  // Sample outputs at every clk_core falling edge, which is the last
  // moment before the next rising edge of any divided clock
  logic [127:0] q_rx_out_tdata = '0;
  logic [3:0] q_rx_out_tvalid = '0;
  logic [3:0] q_rx_in_tready = '0;
  logic [3:0] q_tx_in_tready = '0;
  logic q_awready = 1'b0;
  logic q_wready = 1'b0;
  logic q_bvalid = 1'b0;
  logic [1:0] q_bresp = '0;
  logic q_arready = 1'b0;
  logic q_rvalid = 1'b0;
  logic [31:0] q_rdata = '0;
  logic [1:0] q_rresp = '0;

  always @(negedge clk_core) begin
    q_rx_out_tdata <= rx_out_tdata;
    q_rx_out_tvalid <= rx_out_tvalid;
    q_rx_in_tready <= rx_in_tready;
    q_tx_in_tready <= tx_in_tready;
    q_awready <= s_axil_awready;
    q_wready <= s_axil_wready;
    q_bvalid <= s_axil_bvalid;
    q_bresp <= s_axil_bresp;
    q_arready <= s_axil_arready;
    q_rvalid <= s_axil_rvalid;
    q_rdata <= s_axil_rdata;
    q_rresp <= s_axil_rresp;
  end

  // ---------------------------------------------------------------------
  // Forwarded clocks
  // ---------------------------------------------------------------------

  int core_edges = 0;
  int rst_fall_edge = 0;
  bit clock_watch = 1'b0;
  int rst_rise_edge = -1;
  int last_smp_pulse = -1;
  int last_half_pulse = -1;
  int smp_pulses = 0;
  int half_pulses = 0;
  int smp_rises = 0;
  int half_rises = 0;
  realtime smp_rise_time = -1.0;
  realtime half_rise_time = -1.0;
  realtime smp_min_period = 1.0e9;
  realtime half_min_period = 1.0e9;
  realtime smp_min_high = 1.0e9;
  realtime half_min_high = 1.0e9;

  always @(posedge clk_smp_out) begin
    if (smp_rise_time >= 0.0 && $realtime - smp_rise_time < smp_min_period) begin
      smp_min_period = $realtime - smp_rise_time;
    end
    smp_rise_time = $realtime;
    smp_rises++;
  end

  always @(posedge clk_half_out) begin
    if (half_rise_time >= 0.0 && $realtime - half_rise_time < half_min_period) begin
      half_min_period = $realtime - half_rise_time;
    end
    half_rise_time = $realtime;
    half_rises++;
  end

  always @(negedge clk_smp_out) begin
    if ($realtime - smp_rise_time < smp_min_high) begin
      smp_min_high = $realtime - smp_rise_time;
    end
  end

  always @(negedge clk_half_out) begin
    if ($realtime - half_rise_time < half_min_high) begin
      half_min_high = $realtime - half_rise_time;
    end
  end

  // Check each divided pulse against the clk_core edge that starts it
  function automatic void check_core_edge();
    int since_release;
    logic smp_level;
    logic half_level;
    smp_level = clk_smp_out;
    half_level = clk_half_out;
    since_release = (rst_rise_edge >= 0) ? core_edges - rst_rise_edge : -1;

    if (half_level) begin
      half_pulses++;
      if (last_half_pulse >= 0 && core_edges - last_half_pulse < 2) begin
        fail($sformatf("clk_half_out period of %0d core cycles", core_edges - last_half_pulse));
      end
      if (rst_n && last_half_pulse > rst_rise_edge && rst_rise_edge >= 0
          && core_edges - last_half_pulse != 2) begin
        fail($sformatf("clk_half_out period of %0d core cycles outside reset",
                       core_edges - last_half_pulse));
      end
      last_half_pulse = core_edges;
    end

    if (smp_level) begin
      smp_pulses++;
      if (!half_level) begin
        fail("clk_smp_out rose without clk_half_out");
      end
      if (last_smp_pulse >= 0 && core_edges - last_smp_pulse < 4) begin
        fail($sformatf("clk_smp_out period of %0d core cycles", core_edges - last_smp_pulse));
      end
      if (rst_n && last_smp_pulse > rst_rise_edge && rst_rise_edge >= 0
          && core_edges - last_smp_pulse != 4) begin
        fail($sformatf("clk_smp_out period of %0d core cycles outside reset",
                       core_edges - last_smp_pulse));
      end
      last_smp_pulse = core_edges;
    end

    // Forwarded clocks stop low in reset and restart at the stated edges
    if (!rst_n && core_edges - rst_fall_edge >= 2 && (smp_level || half_level)) begin
      fail("forwarded clock pulse while rst_n is low");
    end
    if (rst_n && since_release > 0 && since_release <= 6) begin
      if (half_level != (since_release == 4 || since_release == 6)) begin
        fail($sformatf("clk_half_out %0d at core edge %0d after rst_n rose, expected edges 4 and 6",
                       half_level, since_release));
      end
      if (smp_level != (since_release == 6)) begin
        fail($sformatf("clk_smp_out %0d at core edge %0d after rst_n rose, expected edge 6",
                       smp_level, since_release));
      end
    end

    if (smp_rises != smp_pulses || half_rises != half_pulses) begin
      fail("forwarded clock edge away from a clk_core rising edge");
      smp_rises = smp_pulses;
      half_rises = half_pulses;
    end
  endfunction

  always @(posedge clk_core) begin
    core_edges++;
    #(0.05);
    if (clock_watch) begin
      check_core_edge();
    end else if (!rst_n && core_edges - rst_fall_edge >= 4) begin
      clock_watch = 1'b1;
      smp_min_period = 1.0e9;
      half_min_period = 1.0e9;
      smp_rises = 0;
      half_rises = 0;
      smp_rise_time = -1.0;
      half_rise_time = -1.0;
      smp_min_high = 1.0e9;
      half_min_high = 1.0e9;
    end
  end

  always @(negedge clk_core) begin
    #(0.05);
    if (clock_watch && (clk_smp_out || clk_half_out)) begin
      fail("forwarded clock high in the low phase of clk_core");
    end
  end

  function automatic void report_clocks();
    note($sformatf("clk_smp_out: %0d edges, shortest period %0.4f ns (nominal %0.4f), shortest high %0.4f ns",
                   smp_rises, smp_min_period, 4.0 * period_ns, smp_min_high));
    note($sformatf("clk_half_out: %0d edges, shortest period %0.4f ns (nominal %0.4f), shortest high %0.4f ns",
                   half_rises, half_min_period, 2.0 * period_ns, half_min_high));
    if (smp_min_period < 4.0 * period_ns - 0.001) begin
      fail("clk_smp_out period shorter than nominal");
    end
    if (half_min_period < 2.0 * period_ns - 0.001) begin
      fail("clk_half_out period shorter than nominal");
    end
  endfunction

  // ---------------------------------------------------------------------
  // Multicycle path checks
  // ---------------------------------------------------------------------
  // Every enable-qualified transfer among the functional clocks relies on
  // the divider phase above: a clk_smp edge is always a clk_half edge and
  // a clk_core edge, once in four. Checks of the transfers themselves are
  // made here from the ports. Outputs launched by a divided clock must
  // change only at that clock's rising edge.

  bit smp_edge_seen = 1'b0;
  bit half_edge_seen = 1'b0;
  bit launch_check_on = 1'b0;
  int launch_hold_until = 0;
  logic [139:0] launch_stream_last = '0;
  logic [39:0] launch_axi_last = '0;

  always @(posedge clk_smp_out) smp_edge_seen = 1'b1;
  always @(posedge clk_half_out) half_edge_seen = 1'b1;

  always @(negedge clk_core) begin
    logic [139:0] stream_now;
    logic [39:0] axi_now;
    stream_now = {tx_in_tready, rx_in_tready, rx_out_tvalid, rx_out_tdata};
    axi_now = {s_axil_arready, s_axil_awready, s_axil_wready, s_axil_rvalid, s_axil_rresp,
               s_axil_rdata, s_axil_bvalid, s_axil_bresp};
    if (launch_check_on && rst_n && s_axil_aresetn && core_edges > launch_hold_until) begin
      if (stream_now != launch_stream_last && !smp_edge_seen) begin
        fail($sformatf("stream output changed away from a clk_smp_out edge: %h to %h",
                       launch_stream_last, stream_now));
      end
      if (axi_now != launch_axi_last && !half_edge_seen) begin
        fail($sformatf("AXI4-Lite output changed away from a clk_half_out edge: %h to %h",
                       launch_axi_last, axi_now));
      end
    end
    launch_stream_last = stream_now;
    launch_axi_last = axi_now;
    smp_edge_seen = 1'b0;
    half_edge_seen = 1'b0;
  end

  // ---------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------

  int smp_edges = 0;
  int slot = -1;
  int slot0_cycle = -1;
  int slot0_cycle_first = 1 << 30;
  bit reset_expected = 1'b1;

  // Play schedule: stimulus lines from play_first, starting at slot play_at
  int play_at = -1;
  int play_first = 0;
  int play_count = 0;
  int play_expect = 0;
  bit play_hold = 1'b0;
  bit play_offer = 1'b0;
  bit playing = 1'b0;
  int play_index = 0;
  int play_left = 0;
  int check_from = 0;
  int check_to = 1 << 30;

  // What was driven in each of the last 16 cycles
  int ring_slot [16];
  int ring_expect [16];
  logic [3:0] ring_rx_valid [16];
  bit ring_stretch [16];
  bit ring_live [16];

  // Samples in flight, per channel: input cycle times two, plus the stretch flag
  int in_flight [4][$];
  int latency_max = -1;
  int latency_min = 1 << 30;
  int compared = 0;
  int stream_mismatches = 0;
  int stretch_inputs [4];
  int stretch_outputs [4];
  int stretch_first [4];
  int stretch_last [4];
  longint window_power [4][POWER_WINDOWS];

  initial begin
    for (int e = 0; e < 16; e++) begin
      ring_slot[e] = -1;
      ring_expect[e] = -1;
      ring_rx_valid[e] = '0;
      ring_stretch[e] = 1'b0;
      ring_live[e] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      stretch_inputs[c] = 0;
      stretch_outputs[c] = 0;
      stretch_first[c] = -1;
      stretch_last[c] = -1;
      for (int w = 0; w < POWER_WINDOWS; w++) begin
        window_power[c][w] = 0;
      end
    end
  end

  function automatic logic [31:0] lane32(logic [127:0] bus, int index);
    return bus[32 * index +: 32];
  endfunction

  // Judge the cycle that ended at this clk_smp_out edge
  function automatic void finish_cycle(int cycle);
    int e;
    int source;
    int item;
    int source_slot;
    logic [131:0] expected;
    logic [31:0] got_data;
    logic [31:0] want_data;
    logic signed [15:0] part_i;
    logic signed [15:0] part_q;
    e = cycle & 15;

    // A port in reset refuses every transfer
    if ((!ring_live[e] || ring_slot[e] < 0) && cycle > slot0_cycle_first
        && (q_rx_in_tready != 4'h0 || q_tx_in_tready != 4'h0)) begin
      fail($sformatf("ready high (rx %b tx %b) at the clk_smp_out edge ending cycle %0d, which began in reset",
                     q_rx_in_tready, q_tx_in_tready, cycle));
    end

    // Handshakes of this cycle
    if (ring_live[e] && ring_slot[e] >= 0) begin
      if (q_rx_in_tready != 4'hF || q_tx_in_tready != 4'hF) begin
        fail($sformatf("ready fell within slot %0d (rx %b tx %b)", ring_slot[e],
                       q_rx_in_tready, q_tx_in_tready));
      end
      for (int c = 0; c < 4; c++) begin
        if (ring_rx_valid[e][c]) begin
          in_flight[c].push_back(cycle * 2 + int'(ring_stretch[e]));
          if (ring_stretch[e]) begin
            stretch_inputs[c]++;
          end
        end
      end
    end

    // Latency of every valid corrected sample
    for (int c = 0; c < 4; c++) begin
      if (q_rx_out_tvalid[c]) begin
        if (in_flight[c].size() == 0) begin
          fail($sformatf("channel %0d: rx_out_tvalid in cycle %0d with no RX sample in flight",
                         c, cycle));
        end else begin
          item = in_flight[c].pop_front();
          if (cycle - item / 2 > latency_max) begin
            latency_max = cycle - item / 2;
          end
          if (cycle - item / 2 < latency_min) begin
            latency_min = cycle - item / 2;
          end
          if (item % 2 == 1) begin
            stretch_outputs[c]++;
            if (stretch_first[c] < 0) begin
              stretch_first[c] = cycle;
            end
            stretch_last[c] = cycle;
          end
        end
      end
    end

    // Check that an invalid corrected sample is 0, before slot 0 too
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (!q_rx_out_tvalid[c] && lane32(q_rx_out_tdata, c) != '0) begin
          fail($sformatf("channel %0d: rx_out_tdata %08h with rx_out_tvalid low at the clk_smp_out edge ending cycle %0d",
                         c, lane32(q_rx_out_tdata, c), cycle), 1'b1);
        end
      end
    end

    // Corrected samples six cycles after their RX sample
    if (cycle < 6) begin
      return;
    end
    source = (cycle - 6) & 15;
    if (!ring_live[source] || ring_slot[source] < 0) begin
      return;
    end
    source_slot = ring_slot[source];
    if (source_slot < SEEN_DEPTH) begin
      seen_mem[source_slot] = {q_rx_out_tvalid, q_rx_out_tdata};
    end
    for (int c = 0; c < 4; c++) begin
      got_data = lane32(q_rx_out_tdata, c);
      part_i = got_data[15:0];
      part_q = got_data[31:16];
      if (q_rx_out_tvalid[c] && source_slot / 64 < POWER_WINDOWS) begin
        window_power[c][source_slot / 64] += longint'(part_i) * part_i + longint'(part_q) * part_q;
      end
    end
    if (ring_expect[source] < 0) begin
      if (q_rx_out_tvalid != '0 || q_rx_out_tdata != '0) begin
        fail($sformatf("slot %0d carried no RX sample, output valid %b data %h", source_slot,
                       q_rx_out_tvalid, q_rx_out_tdata));
      end
      return;
    end
    if (source_slot < check_from || source_slot >= check_to) begin
      return;
    end
    expected = expect_mem[ring_expect[source]];
    compared++;
    for (int c = 0; c < 4; c++) begin
      got_data = lane32(q_rx_out_tdata, c);
      want_data = lane32(expected[127:0], c);
      if (q_rx_out_tvalid[c] != expected[128 + c] || got_data != want_data) begin
        stream_mismatches++;
        fail($sformatf("slot %0d channel %0d (cycle %0d): expected valid %0d data %08h, got valid %0d data %08h",
                       source_slot, c, cycle, expected[128 + c], want_data, q_rx_out_tvalid[c], got_data), 1'b1);
      end
    end
  endfunction

  // Drive the stream inputs of the cycle that began at this edge
  function automatic void start_cycle(int cycle);
    int e;
    bit is_slot;
    int line;
    logic [263:0] stim;
    e = cycle & 15;
    is_slot = (rx_in_tready == 4'hF) && rst_n;
    if (rx_in_tready != 4'hF && rx_in_tready != 4'h0) begin
      fail($sformatf("rx_in_tready %b: channels out of step", rx_in_tready));
    end
    if (is_slot) begin
      if (slot < 0) begin
        slot = 0;
        slot0_cycle = cycle;
        if (slot0_cycle_first > cycle) begin
          slot0_cycle_first = cycle;
        end
        reset_expected = 1'b0;
        note($sformatf("slot 0 in clk_smp cycle %0d", cycle));
      end else begin
        slot++;
      end
      if (tx_in_tready != 4'hF) begin
        fail($sformatf("tx_in_tready %b in slot %0d", tx_in_tready, slot));
      end
    end else if (!reset_expected) begin
      fail($sformatf("rx_in_tready low after slot %0d outside reset", slot));
      reset_expected = 1'b1;
    end

    if (is_slot && play_at >= 0 && slot == play_at) begin
      playing = 1'b1;
      play_index = play_first;
      play_left = play_count;
      play_at = -1;
    end

    ring_live[e] = 1'b1;
    ring_stretch[e] = 1'b0;
    if (is_slot && playing) begin
      stim = stim_mem[play_index];
      tx_in_tdata = stim[127:0];
      rx_in_tdata = stim[255:128];
      tx_in_tvalid = stim[259:256];
      rx_in_tvalid = stim[263:260];
      ring_slot[e] = slot;
      ring_expect[e] = play_expect + (play_hold ? 0 : play_index - play_first);
      ring_rx_valid[e] = stim[263:260];
      ring_stretch[e] = (stim[263:260] == 4'hF);
      if (!play_hold) begin
        play_index++;
      end
      play_left--;
      if (play_left == 0) begin
        playing = 1'b0;
      end
    end else if (!is_slot && play_offer && (playing || play_at >= 0)) begin
      // A neighbor outside rst_n keeps offering its next sample
      line = playing ? play_index : play_first;
      stim = stim_mem[line];
      tx_in_tdata = stim[127:0];
      rx_in_tdata = stim[255:128];
      tx_in_tvalid = stim[259:256];
      rx_in_tvalid = stim[263:260];
      ring_slot[e] = -1;
      ring_expect[e] = -1;
      ring_rx_valid[e] = '0;
    end else begin
      tx_in_tdata = '0;
      rx_in_tdata = '0;
      tx_in_tvalid = '0;
      rx_in_tvalid = '0;
      ring_slot[e] = is_slot ? slot : -1;
      ring_expect[e] = -1;
      ring_rx_valid[e] = '0;
    end
  endfunction

  // With late_inputs set, each cycle's inputs first carry their inverse and
  // take their value only after one (TX) or two (RX) intermediate clk_core
  // edges, inside the port budgets, so a capture away from the clk_smp edge
  // would see the wrong data
  bit late_inputs = 1'b0;

  always @(posedge clk_smp_out) begin
    logic [127:0] tx_data;
    logic [3:0] tx_valid;
    logic [127:0] rx_data;
    logic [3:0] rx_valid;
    if (!shift_active) begin
      smp_edges++;
      finish_cycle(smp_edges - 1);
      #(DRIVE_NS);
      start_cycle(smp_edges);
      if (late_inputs && rst_n) begin
        tx_data = tx_in_tdata;
        tx_valid = tx_in_tvalid;
        rx_data = rx_in_tdata;
        rx_valid = rx_in_tvalid;
        tx_in_tdata = ~tx_data;
        tx_in_tvalid = ~tx_valid;
        rx_in_tdata = ~rx_data;
        rx_in_tvalid = ~rx_valid;
        #(1.1 - DRIVE_NS);
        tx_in_tdata = tx_data;
        tx_in_tvalid = tx_valid;
        #(0.6);
        rx_in_tdata = rx_data;
        rx_in_tvalid = rx_valid;
      end
    end
  end

  // Forget the samples in flight when rst_n resets the pipeline
  function automatic void abandon_streams();
    for (int e = 0; e < 16; e++) begin
      ring_live[e] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      in_flight[c].delete();
    end
    slot = -1;
    reset_expected = 1'b1;
  endfunction

  // Schedule stimulus lines [first, first + count) from slot at_slot on
  task automatic play(int at_slot, int first, int count, int expect_line, bit hold = 1'b0);
    play_at = at_slot;
    play_first = first;
    play_count = count;
    play_expect = expect_line;
    play_hold = hold;
    playing = 1'b0;
  endtask

  // Wait until the stream engine has driven slot s
  task automatic wait_slot(int s);
    while (slot < s) begin
      @(posedge clk_smp_out);
      #(DRIVE_NS + 0.01);
    end
  endtask

  task automatic wait_play_done();
    while (playing || play_at >= 0) begin
      @(posedge clk_smp_out);
      #(DRIVE_NS + 0.01);
    end
  endtask

  task automatic wait_smp_cycles(int count);
    repeat (count) @(posedge clk_smp_out);
    #(DRIVE_NS + 0.01);
  endtask

  function automatic void report_stream(bit figures);
    int rate;
    int channel_rate;
    note($sformatf("%0d corrected slots compared, %0d mismatches, latency %0d to %0d clk_smp cycles",
                   compared, stream_mismatches, latency_min, latency_max));
    if (latency_max >= 0) begin
      $display("FIGURE rx_latency_smp %0d", latency_max);
      if (latency_max != 6 || latency_min != 6) begin
        fail($sformatf("RX latency %0d to %0d clk_smp cycles, specified 6", latency_min, latency_max));
      end
    end
    if (!figures) begin
      return;
    end
    rate = 1000;
    for (int c = 0; c < 4; c++) begin
      if (stretch_outputs[c] == 0) begin
        fail($sformatf("channel %0d delivered no sample of the sustained stretch", c));
        rate = 0;
        continue;
      end
      channel_rate = (100 * stretch_outputs[c]) / (stretch_last[c] - stretch_first[c] + 1);
      note($sformatf("channel %0d: %0d of %0d sustained samples delivered over %0d cycles",
                     c, stretch_outputs[c], stretch_inputs[c], stretch_last[c] - stretch_first[c] + 1));
      if (stretch_outputs[c] != stretch_inputs[c]) begin
        fail($sformatf("channel %0d lost %0d sustained samples", c,
                       stretch_inputs[c] - stretch_outputs[c]));
      end
      if (channel_rate < rate) begin
        rate = channel_rate;
      end
    end
    $display("FIGURE stream_rate_pct %0d", rate);
  endfunction

  // ---------------------------------------------------------------------
  // AXI4-Lite master on clk_half_out
  // ---------------------------------------------------------------------

  int axi_timeout = 20000;
  bit axi_log = 1'b0;
  int half_edges = 0;
  int ar_edge = -1;
  int write_edge = -1;
  int reads_pending = 0;
  int aw_pending = 0;
  int w_pending = 0;
  int axi_quiet_edges = 0;
  bit axi_in_reset = 1'b1;

  // Protocol checks at every clk_half_out edge
  always @(posedge clk_half_out) begin
    if (!shift_active) begin
      half_edges++;
      if (!s_axil_aresetn || !rst_n) begin
        reads_pending = 0;
        aw_pending = 0;
        w_pending = 0;
        axi_quiet_edges++;
        if (axi_quiet_edges >= 2 && (q_arready || q_awready || q_wready || q_rvalid || q_bvalid)) begin
          fail($sformatf("AXI4-Lite handshake in reset: arready %0d awready %0d wready %0d rvalid %0d bvalid %0d",
                         q_arready, q_awready, q_wready, q_rvalid, q_bvalid));
        end
      end else begin
        axi_quiet_edges = 0;
        if (reads_pending > 0 && q_arready) begin
          fail("s_axil_arready high while a read response is pending");
        end
        if (aw_pending > 0 && w_pending > 0 && q_awready) begin
          fail("s_axil_awready high while a write response is pending");
        end
        if (q_rvalid) begin
          if (reads_pending == 0) begin
            fail($sformatf("s_axil_rvalid with no read outstanding (rdata %h)", q_rdata));
          end else if (s_axil_rready) begin
            reads_pending--;
          end
        end
        if (q_bvalid) begin
          if (aw_pending == 0 || w_pending == 0) begin
            fail("s_axil_bvalid with no write outstanding");
          end else if (s_axil_bready) begin
            aw_pending--;
            w_pending--;
          end
        end
        if (s_axil_arvalid && q_arready) begin
          reads_pending++;
        end
        if (axi_log && (q_rvalid || q_bvalid || (s_axil_arvalid && q_arready)
                        || (s_axil_awvalid && q_awready) || (s_axil_wvalid && q_wready))) begin
          note($sformatf("AXI edge %0d: AR %0d:%h R %0d/%0d %h AW %0d:%h W %0d:%h B %0d/%0d %0d",
                         half_edges, s_axil_arvalid && q_arready, s_axil_araddr, q_rvalid,
                         s_axil_rready, q_rdata, s_axil_awvalid && q_awready, s_axil_awaddr,
                         s_axil_wvalid && q_wready, s_axil_wdata, q_bvalid, s_axil_bready, q_bresp));
        end
        if (s_axil_awvalid && q_awready) begin
          aw_pending++;
        end
        if (s_axil_wvalid && q_wready) begin
          w_pending++;
        end
      end
    end
  end

  task automatic half_edge();
    @(posedge clk_half_out);
    #(DRIVE_NS);
  endtask

  task automatic axi_timed_out(string what);
    string detail;
    detail = $sformatf("AXI4-Lite %s timed out: arready %0d awready %0d wready %0d rvalid %0d bvalid %0d, %0d reads and %0d writes pending",
                       what, q_arready, q_awready, q_wready, q_rvalid, q_bvalid, reads_pending, aw_pending);
    fail(detail);
    $display("BENCH FAIL %s: %s", test_name, detail);
    $finish;
  endtask

  // Read one register, waiting with rready low for hold_r cycles after rvalid
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] resp, input int hold_r = 0);
    int waited;
    half_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = (hold_r == 0);
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_arready) begin
        ar_edge = half_edges;
        break;
      end
      if (++waited > axi_timeout) axi_timed_out($sformatf("read address %h", address));
    end
    #(DRIVE_NS);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_rvalid && s_axil_rready) begin
        data = q_rdata;
        resp = q_rresp;
        break;
      end
      if (q_rvalid && !s_axil_rready) begin
        data = q_rdata;
        resp = q_rresp;
        repeat (hold_r) begin
          @(posedge clk_half_out);
          if (!q_rvalid || q_rdata != data || q_rresp != resp) begin
            fail("read response changed while s_axil_rready was low");
          end
        end
        #(DRIVE_NS);
        s_axil_rready = 1'b1;
        @(posedge clk_half_out);
        if (!q_rvalid || q_rdata != data) begin
          fail("read response lost while s_axil_rready was low");
        end
        break;
      end
      if (++waited > axi_timeout) axi_timed_out($sformatf("read data %h", address));
    end
    #(DRIVE_NS);
    s_axil_rready = 1'b1;
  endtask

  // Write one register: AW and W offered aw_delay and w_delay cycles late,
  // bready held low for hold_b cycles after bvalid
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0,
                           input int hold_b = 0, input logic [3:0] strobe = 4'hF);
    int waited;
    int cycle;
    bit aw_done;
    bit w_done;
    half_edge();
    s_axil_bready = (hold_b == 0);
    aw_done = 1'b0;
    w_done = 1'b0;
    cycle = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      if (!aw_done && cycle >= aw_delay) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (!w_done && cycle >= w_delay) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
      end
      @(posedge clk_half_out);
      if (s_axil_awvalid && q_awready) aw_done = 1'b1;
      if (s_axil_wvalid && q_wready) w_done = 1'b1;
      if (aw_done && w_done) write_edge = half_edges;
      #(DRIVE_NS);
      if (aw_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
      end
      if (w_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = 4'hF;
      end
      cycle++;
      if (++waited > axi_timeout) axi_timed_out($sformatf("write address %h", address));
    end
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_bvalid && s_axil_bready) begin
        resp = q_bresp;
        break;
      end
      if (q_bvalid && !s_axil_bready) begin
        resp = q_bresp;
        repeat (hold_b) begin
          @(posedge clk_half_out);
          if (!q_bvalid || q_bresp != resp) begin
            fail("write response changed while s_axil_bready was low");
          end
        end
        #(DRIVE_NS);
        s_axil_bready = 1'b1;
        @(posedge clk_half_out);
        if (!q_bvalid) begin
          fail("write response lost while s_axil_bready was low");
        end
        break;
      end
      if (++waited > axi_timeout) axi_timed_out($sformatf("write response %h", address));
    end
    #(DRIVE_NS);
    s_axil_bready = 1'b1;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("write %h to %h returned %0d", data, address, resp));
    end
  endtask

  task automatic reg_write_resp(logic [15:0] address, logic [31:0] data, logic [1:0] want,
                                string label);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp != want) begin
      fail($sformatf("%s: write %h to %h returned %0d, expected %0d", label, data, address,
                     resp, want));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of %h returned %0d", address, resp));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] want, string label,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("%s: %h reads %h, expected %h (mask %h)", label, address, data, want, mask));
    end
  endtask

  task automatic read_resp_expect(logic [15:0] address, logic [1:0] want, string label);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp != want) begin
      fail($sformatf("%s: read of %h returned %0d, expected %0d", label, address, resp, want));
    end
    if (resp == SLVERR && data != '0) begin
      fail($sformatf("%s: SLVERR read of %h returned data %h", label, address, data));
    end
  endtask

  // Two-part words: I at +0, Q at +4
  task automatic read_pair(input logic [15:0] address, output logic [63:0] value);
    logic [31:0] part_i;
    logic [31:0] part_q;
    reg_read(address, part_i);
    reg_read(address + 16'd4, part_q);
    value = {part_q, part_i};
  endtask

  function automatic int base_lag(int term);
    return int'((prm(2 + term / 4) >> (8 * (term % 4))) & 32'h1F);
  endfunction

  function automatic int tap_word(int tap);
    return (tap / 3) * lags + base_lag(tap / 3) + tap % 3;
  endfunction

  function automatic logic [15:0] coef_address(int channel, int tap);
    return REG_COEF + 16'(8 * (24 * channel + tap));
  endfunction

  function automatic logic [15:0] sums_address(int channel, int word);
    return REG_SUMS + 16'(16'h800 * channel) + 16'(8 * word);
  endfunction

  task automatic coef_write(int channel, int tap, logic [63:0] value);
    reg_write(coef_address(channel, tap), value[31:0]);
    reg_write(coef_address(channel, tap) + 16'd4, value[63:32]);
  endtask

  task automatic pair_expect(logic [15:0] address, logic [63:0] want, string label);
    logic [63:0] value;
    read_pair(address, value);
    if (value != want) begin
      fail($sformatf("%s at %h: expected %s, got %s", label, address, hex64(want), hex64(value)));
    end
  endtask

  // Write the 96 store words from word_mem[first] on
  task automatic store_write_all(int first);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        coef_write(c, i, word_mem[first + 24 * c + i]);
      end
    end
  endtask

  task automatic store_expect_all(int first, string label);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        pair_expect(coef_address(c, i), word_mem[first + 24 * c + i],
                    $sformatf("%s store channel %0d tap %0d", label, c, i));
      end
    end
  endtask

  // Coefficients in force, read back through the SUMS window
  task automatic in_force_expect_all(int first, string label);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        pair_expect(sums_address(c, COEF_WORD + i), word_mem[first + 24 * c + i],
                    $sformatf("%s coefficient in force, channel %0d tap %0d", label, c, i));
      end
    end
  endtask

  task automatic ch_stat_expect(int first, string label, logic [31:0] mask = 32'hFFFF);
    wait_channels_idle(label);
    for (int c = 0; c < 4; c++) begin
      reg_expect(REG_CH_STAT + 16'(4 * c), prm(first + c), $sformatf("%s CH_STAT%0d", label, c), mask);
    end
  endtask

  // Poll STATUS until the refinement unit is idle
  task automatic wait_refine_idle(string label, int limit = 4000);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == 3'b000) begin
        break;
      end
      polls++;
      if (polls % 200 == 0) begin
        note($sformatf("%s: STATUS %h after %0d polls", label, status, polls));
      end
      if (polls > limit) begin
        fail($sformatf("%s: STATUS still busy (%h)", label, status));
        break;
      end
      repeat (16) @(posedge clk_half_out);
    end
  endtask

  // Poll every channel until no dump or clear is in progress
  task automatic wait_channels_idle(string label);
    logic [31:0] status;
    for (int c = 0; c < 4; c++) begin
      for (int polls = 0; ; polls++) begin
        reg_read(REG_CH_STAT + 16'(4 * c), status);
        if (!status[2]) begin
          break;
        end
        if (polls > 1000) begin
          fail($sformatf("%s: channel %0d still dumping or clearing", label, c));
          break;
        end
      end
    end
  endtask

  // Write CTRL well inside window w, so that it acts at the next boundary
  task automatic ctrl_in_window(int window, logic [31:0] value);
    wait_slot(64 * window + 2);
    if (slot > 64 * window + 16) begin
      fail($sformatf("CTRL write for window %0d reached slot %0d", window, slot));
    end
    reg_write(REG_CTRL, value);
    if (slot > 64 * window + 40) begin
      fail($sformatf("CTRL write for window %0d completed in slot %0d", window, slot));
    end
  endtask

  task automatic write_lags();
    reg_write(REG_LAGS_LO, prm(2));
    reg_write(REG_LAGS_HI, prm(3));
  endtask

  task automatic load_store(string label);
    reg_write(REG_CMD, CMD_LOAD);
    wait_refine_idle(label);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic assert_rst_n();
    rst_n = 1'b0;
    rst_fall_edge = core_edges;
    abandon_streams();
    reads_pending = 0;
    aw_pending = 0;
    w_pending = 0;
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic raise_rst_n();
    rst_n = 1'b1;
    rst_rise_edge = core_edges;
    launch_hold_until = core_edges + 48;
  endtask

  // Release rst_n in the low phase of clk_core
  task automatic release_rst_n();
    @(negedge clk_core);
    #(0.1);
    raise_rst_n();
  endtask

  // Assert rst_n before the first clk_core edge, at half a period, as at power-up, so that
  // no register runs from its arbitrary start state; the falling edge is after time 0, so
  // that the reset synchronizers see it.
  task automatic power_on_reset();
    #(period_ns / 8.0);
    assert_rst_n();
    repeat (40) @(posedge clk_core);
    s_axil_aresetn = 1'b1;
    release_rst_n();
    note("rst_n released");
  endtask

  // ---------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------

  task automatic load_case(string name, bit with_words = 1'b1);
    string base;
    base = {"tests/cases/", name};
    $readmemh({base, "_param.hex"}, param_mem);
    $readmemh({base, "_stim.hex"}, stim_mem);
    $readmemh({base, "_expect.hex"}, expect_mem);
    if (with_words) begin
      $readmemh({base, "_words.hex"}, word_mem);
    end
    note($sformatf("case %s: %0d stimulus slots, LANES %0d", name, prm(0), prm(1)));
  endtask

  // The store is cleared by the logic after rst_n: wait for it before any COEF access
  task automatic settle_after_reset();
    wait_slot(0);
    wait_refine_idle("store clear after reset");
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] != ID_BASE[31:8]) begin
      fail($sformatf("ID reads %h", id));
    end
    lanes = int'(id[7:0]);
    lags = lanes / 2;
    if (lanes != int'(prm(1))) begin
      fail($sformatf("design has %0d lanes, the cases were written for %0d", lanes, prm(1)));
      $display("BENCH FAIL %s: LANES mismatch", test_name);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // Sustained traffic with fixed coefficients, then with tracking
  task automatic run_workload();
    int start;
    int length;
    load_case("workload");
    length = int'(prm(0));
    start = int'(prm(4));
    play(start, 0, length, 0);
    settle_after_reset();
    check_id();
    write_lags();
    store_write_all(0);
    load_store("coefficient load");
    note($sformatf("coefficients loaded by slot %0d", slot));
    if (slot >= 64 * int'(prm(5))) begin
      fail($sformatf("configuration ran until slot %0d", slot));
    end
    ctrl_in_window(int'(prm(5)), prm(6));
    wait_slot(start);
    note($sformatf("sustained traffic from slot %0d, %0d slots", start, length));
    ctrl_in_window(int'(prm(7)), prm(8));
    note("tracking on");
    ctrl_in_window(int'(prm(9)), prm(10));
    note("traffic done, correlation off");
    wait_slot(64 * (int'(prm(9)) + 2));
    ch_stat_expect(11, "final");
    in_force_expect_all(96, "final");
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        pair_expect(sums_address(c, tap_word(i)), word_mem[192 + 24 * c + i],
                    $sformatf("long-term sum channel %0d word %0d", c, tap_word(i)));
      end
    end
    report_stream(1'b1);
  endtask

  // Tracking from zero on a known PIM channel
  task automatic run_convergence();
    int windows;
    int settle;
    longint level;
    longint power;
    int above;
    load_case("convergence");
    late_inputs = 1'b1;
    windows = int'(prm(5));
    level = longint'(prm(6));
    settle = int'(prm(7));
    play(0, 0, int'(prm(0)), 0);
    wait_slot(0);
    write_lags();
    ctrl_in_window(0, prm(4));
    note($sformatf("tracking on with CTRL %h, %0d windows", prm(4), windows));
    for (int w = 8; w < windows; w += 8) begin
      wait_slot(64 * w + 16);
      note($sformatf("window %0d: residual power per sample %0d %0d %0d %0d", w - 1,
                     window_power[0][w - 1] / 64, window_power[1][w - 1] / 64,
                     window_power[2][w - 1] / 64, window_power[3][w - 1] / 64));
    end
    ctrl_in_window(windows, prm(8));
    wait_slot(64 * (windows + 2));

    // Residual power must fall below the level and stay there
    for (int c = 0; c < 4; c++) begin
      above = -1;
      for (int w = 1; w < windows; w++) begin
        power = window_power[c][w] / 64;
        if (power >= level) begin
          above = w;
        end
      end
      note($sformatf("channel %0d: window 1 power %0d, last window at or above %0d is %0d, final %0d",
                     c, window_power[c][1] / 64, level, above, window_power[c][windows - 1] / 64));
      if (above >= settle) begin
        fail($sformatf("channel %0d residual power %0d in window %0d, above %0d after window %0d",
                       c, window_power[c][above] / 64, above, level, settle));
      end
    end
    ch_stat_expect(9, "final");
    in_force_expect_all(0, "final");
    report_stream(1'b0);
    shift_mode_switch();
  endtask

  // Single-lag paths read back through the SUMS window
  task automatic run_lags();
    int windows;
    int term;
    int lag_index;
    int peak;
    longint best;
    longint size;
    logic [63:0] value;
    logic [63:0] profile [32];
    logic signed [31:0] part_i;
    logic signed [31:0] part_q;
    load_case("lags");
    late_inputs = 1'b1;
    windows = int'(prm(4));
    play(0, 0, int'(prm(0)), 0);
    wait_slot(0);
    check_id();
    ctrl_in_window(0, prm(2));
    ctrl_in_window(windows, prm(3));
    wait_slot(64 * (windows + 1) + 8);
    for (int c = 0; c < 4; c++) begin
      term = int'(prm(5 + 2 * c));
      lag_index = int'(prm(6 + 2 * c));

      // Compare every sum of the channel
      for (int v = 0; v < 8 * lags; v++) begin
        read_pair(sums_address(c, v), value);
        if (value != word_mem[8 * lags * c + v]) begin
          fail($sformatf("channel %0d term %0d lag %0d: expected %s, got %s", c, v / lags,
                         v % lags + 3, hex64(word_mem[8 * lags * c + v]), hex64(value)));
        end
        if (v / lags == term) begin
          profile[v % lags] = value;
        end
      end
      note($sformatf("channel %0d: %0d sums read", c, 8 * lags));

      // Find the peak of the path's term
      peak = -1;
      best = -1;
      for (int j = 0; j < lags; j++) begin
        part_i = profile[j][31:0];
        part_q = profile[j][63:32];
        size = (part_i < 0 ? -longint'(part_i) : longint'(part_i))
             + (part_q < 0 ? -longint'(part_q) : longint'(part_q));
        if (size > best) begin
          best = size;
          peak = j;
        end
      end
      note($sformatf("channel %0d term %0d: peak at lag %0d (%0d), path at lag %0d", c, term,
                     peak + 3, best, lag_index + 3));
      if (peak != lag_index) begin
        fail($sformatf("channel %0d peaks at lag %0d, the path is at lag %0d", c, peak + 3,
                       lag_index + 3));
      end
    end
    ch_stat_expect(13, "final");
    report_stream(1'b0);
  endtask

  // Find which candidate slot the capture began in
  function automatic logic [31:0] captured_part(int line, int path);
    logic [263:0] stim;
    stim = stim_mem[line];
    if (path < 4) begin
      return stim[256 + path] ? stim[32 * path +: 32] : 32'h0;
    end
    return stim[260 + path - 4] ? stim[128 + 32 * (path - 4) +: 32] : 32'h0;
  endfunction

  task automatic find_capture(input int command_slot, input int candidates, output int found);
    logic [31:0] sample [8];
    logic [31:0] next [8];
    bit match;
    found = -1;
    for (int p = 0; p < 8; p++) begin
      reg_read(REG_CAPTURE + 16'(4 * p), sample[p]);
      reg_read(REG_CAPTURE + 16'(4 * (8 + p)), next[p]);
    end
    for (int k = 0; k < candidates && found < 0; k++) begin
      match = 1'b1;
      for (int p = 0; p < 8; p++) begin
        if (captured_part(command_slot + k, p) != sample[p]
            || captured_part(command_slot + k + 1, p) != next[p]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("captured sample 0 (%h %h ...) matches no slot from %0d to %0d", sample[0],
                     sample[4], command_slot, command_slot + candidates - 1));
    end else begin
      note($sformatf("capture began in slot %0d", command_slot + found));
    end
  endtask

  // Compare captured samples, REFINE words, the store and the coefficients in force
  task automatic check_refinement(int start_slot, int first_word, bit all_gram);
    logic [31:0] data;
    int errors_before;
    errors_before = errors;
    for (int m = 0; m < CAPTURE_SAMPLES; m++) begin
      for (int p = 0; p < 8; p++) begin
        if (((p == 0 || p == 4) && m % 4 == 1) || m % 61 == 0 || m >= CAPTURE_SAMPLES - 2) begin
          reg_read(REG_CAPTURE + 16'(4 * (8 * m + p)), data);
          if (data != captured_part(start_slot + m, p)) begin
            fail($sformatf("CAPTURE sample %0d path %0d: expected %h, got %h", m, p,
                           captured_part(start_slot + m, p), data));
          end
        end
      end
    end
    note($sformatf("CAPTURE checked, %0d mismatches", errors - errors_before));
    errors_before = errors;
    for (int w = 0; w < REFINE_WORDS; w++) begin
      if (all_gram || w >= 576 || w % 25 == 0 || w < 24) begin
        pair_expect(REG_REFINE + 16'(8 * w), word_mem[first_word + w],
                    $sformatf("REFINE word %0d", w));
      end
    end
    note($sformatf("REFINE words checked, %0d mismatches", errors - errors_before));
    store_expect_all(first_word + REFINE_WORDS, "refined");
    in_force_expect_all(first_word + REFINE_WORDS, "refined");
  endtask

  // Full-scale capture with TX path 3 muted, refinement, then path 3 resumed
  task automatic run_refine();
    int command_slot;
    int candidates;
    int per_candidate;
    int first_word;
    int found;
    int resume_first;
    int resume_length;
    int resume_expect;
    logic [31:0] status;
    load_case("refine");
    command_slot = int'(prm(4));
    candidates = int'(prm(5));
    per_candidate = int'(prm(6));
    first_word = int'(prm(7));
    resume_first = int'(prm(8));
    resume_length = int'(prm(9));
    resume_expect = int'(prm(10));
    play(0, 0, int'(prm(0)), 0);
    settle_after_reset();
    check_id();
    write_lags();
    for (int i = 0; i < TAPS; i++) begin
      coef_write(2, i, word_mem[48 + i]);
    end
    for (int i = 0; i < TAPS; i++) begin
      pair_expect(coef_address(2, i), word_mem[48 + i], $sformatf("start value of channel 2 tap %0d", i));
    end
    if (slot >= command_slot) begin
      fail($sformatf("start values written by slot %0d", slot));
    end
    wait_slot(command_slot);
    reg_write(REG_CMD, CMD_REFINE);
    note($sformatf("refine command with TX path 3 muted, accepted in slot %0d", slot));
    reg_read(REG_STATUS, status);
    if (status[2:0] == 3'b000) begin
      fail($sformatf("STATUS %h right after the refine command", status));
    end
    read_resp_expect(REG_CAPTURE, SLVERR, "CAPTURE while busy");
    read_resp_expect(REG_REFINE, SLVERR, "REFINE while busy");
    reg_write_resp(coef_address(0, 0), 32'h1, SLVERR, "COEF write while busy");
    reg_write_resp(REG_CMD, CMD_LOAD, SLVERR, "CMD load while busy");
    wait_refine_idle("refinement", 20000);
    note($sformatf("refinement done in slot %0d", slot));
    reg_read(REG_STATUS, status);
    find_capture(command_slot, candidates, found);
    if (found >= 0) begin
      if (status[3] != prm(11 + found)) begin
        fail($sformatf("diag_skip %0d, expected %0d", status[3], prm(11 + found)));
      end
      check_refinement(command_slot + found, first_word + found * per_candidate, 1'b1);

      // Resume path 3 with the refined coefficients in force
      wait_play_done();
      play(slot + 2, resume_first, resume_length, resume_expect + found * resume_length);
      note($sformatf("TX path 3 resumes in slot %0d", slot + 2));
      wait_play_done();
      wait_smp_cycles(8);
    end
    report_stream(1'b0);
  endtask

  // A coefficient load while tracking
  task automatic run_load_track();
    load_during_tracking("load_track");

    // Restart from rst_n and load again while an update is pending
    assert_rst_n();
    repeat (40) @(posedge clk_core);
    release_rst_n();
    note("rst_n released for the load while an update is pending");
    load_during_tracking("load_pending");
  endtask

  task automatic load_during_tracking(string name);
    int windows;
    int command_slot;
    int candidates;
    int per_candidate;
    int found;
    int first_bad;
    int best_bad;
    int best_k;
    int switch_slot;
    logic [63:0] value;
    load_case(name);
    windows = int'(prm(5));
    command_slot = int'(prm(6));
    candidates = int'(prm(7));
    per_candidate = int'(prm(8));
    check_to = command_slot;
    play(0, 0, int'(prm(0)), 0);
    wait_slot(0);
    write_lags();
    ctrl_in_window(0, prm(4));
    wait_refine_idle("store clear after reset");
    store_write_all(0);
    note($sformatf("load set written to the store by slot %0d", slot));
    if (slot >= command_slot) begin
      fail("store writes ran past the load slot");
    end
    wait_slot(command_slot);
    reg_write(REG_CMD, CMD_LOAD);
    wait_refine_idle("load");
    note($sformatf("load done in slot %0d", slot));

    // The loaded set stands until the first update after the switch
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TAPS; i += 23) begin
        reg_read(sums_address(c, COEF_WORD + i), value[31:0]);
        if (value[31:0] != word_mem[24 * c + i][31:0]) begin
          fail($sformatf("channel %0d tap %0d in force after the load: I expected %h, got %h", c, i,
                         word_mem[24 * c + i][31:0], value[31:0]));
        end
      end
    end
    note($sformatf("loaded set read back in force by slot %0d", slot));
    if (slot >= 64 * 11 + 48) begin
      fail($sformatf("coefficients after the load read back only by slot %0d", slot));
    end
    ctrl_in_window(windows, prm(9));
    wait_slot(64 * (windows + 2));

    wait_channels_idle("after tracking");

    // Match each channel's outputs from the load on against every switch
    // slot; the channels may switch in different slots
    for (int c = 0; c < 4; c++) begin
      found = -1;
      best_bad = -1;
      best_k = 0;
      for (int k = 0; k < candidates && found < 0; k++) begin
        first_bad = -1;
        for (int s = command_slot; s < 64 * windows && first_bad < 0; s++) begin
          if (seen_mem[s][128 + c] != expect_mem[command_slot + k * per_candidate + s - command_slot][128 + c]
              || lane32(seen_mem[s][127:0], c)
                 != lane32(expect_mem[command_slot + k * per_candidate + s - command_slot][127:0], c)) begin
            first_bad = s;
          end
        end
        if (first_bad < 0) begin
          found = k;
        end else if (first_bad > best_bad) begin
          best_bad = first_bad;
          best_k = k;
        end
      end
      if (found < 0) begin
        switch_slot = command_slot + 1 + best_k;
        fail($sformatf("channel %0d outputs after the load match no switch slot; the best is %0d, first mismatch in slot %0d: expected %h, got %h",
                       c, switch_slot, best_bad,
                       lane32(expect_mem[command_slot + best_k * per_candidate + best_bad - command_slot][127:0], c),
                       lane32(seen_mem[best_bad][127:0], c)));
        continue;
      end
      switch_slot = command_slot + 1 + found;
      note($sformatf("channel %0d: load switched in at slot %0d; the %0d slots after the load command match the model",
                     c, switch_slot, 64 * windows - command_slot));
      for (int i = 0; i < TAPS; i++) begin
        pair_expect(sums_address(c, COEF_WORD + i), word_mem[96 + 96 * found + 24 * c + i],
                    $sformatf("final coefficient in force, channel %0d tap %0d", c, i));
      end
      reg_expect(REG_CH_STAT + 16'(4 * c), prm(10 + 4 * found + c), $sformatf("final CH_STAT%0d", c), 32'hFFFF);
    end
    report_stream(1'b0);
  endtask

  // Single-slot gaps on each stream
  task automatic run_gaps();
    int start;
    load_case("gaps");
    late_inputs = 1'b1;
    start = int'(prm(4));
    play(start, 0, int'(prm(0)), 0);
    settle_after_reset();
    check_id();
    write_lags();
    store_write_all(0);
    load_store("coefficient load");
    if (slot >= 64 * int'(prm(5))) begin
      fail($sformatf("configuration ran until slot %0d", slot));
    end
    ctrl_in_window(int'(prm(5)), prm(6));
    wait_slot(start);
    note("traffic with single-slot gaps");
    ctrl_in_window(int'(prm(7)), prm(8));
    wait_slot(64 * (int'(prm(7)) + 2));
    ch_stat_expect(9, "final");
    in_force_expect_all(96, "final");
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        pair_expect(sums_address(c, tap_word(i)), word_mem[192 + 24 * c + i],
                    $sformatf("long-term sum channel %0d word %0d", c, tap_word(i)));
      end
    end
    report_stream(1'b0);
  endtask

  // Read the first and last long-term sum of every channel
  task automatic sums_expect(int first, string label);
    for (int c = 0; c < 4; c++) begin
      pair_expect(sums_address(c, 0), word_mem[first + 2 * c], $sformatf("%s sum channel %0d word 0", label, c));
      pair_expect(sums_address(c, 8 * lags - 1), word_mem[first + 2 * c + 1],
                  $sformatf("%s sum channel %0d word %0d", label, c, 8 * lags - 1));
    end
  endtask

  // Long-term sums past 512 full-scale windows
  task automatic run_saturation();
    int start;
    int windows;
    int window_off;
    int window_on;
    int window_last;
    int window_off_again;
    int window_track;
    int track_windows;
    int window_track_off;
    logic [31:0] data;
    logic [63:0] value;
    load_case("saturation");
    start = int'(prm(4));
    windows = int'(prm(5));
    window_off = int'(prm(6));
    window_on = int'(prm(7));
    window_last = int'(prm(8));
    window_off_again = int'(prm(9));
    window_track = int'(prm(10));
    track_windows = int'(prm(12));
    window_track_off = int'(prm(13));
    play(start, 0, 64 * windows, 0, 1'b1);
    wait_slot(0);
    check_id();
    ctrl_in_window(0, prm(2));
    for (int w = 64; w < windows; w += 64) begin
      wait_slot(64 * w);
      note($sformatf("window %0d of full-scale RX", w));
    end

    // Exactly at the limit after 512 windows, flag still clear
    ctrl_in_window(window_off, prm(3));
    wait_slot(64 * (window_off + 1));
    ch_stat_expect(14, "after 512 windows");
    sums_expect(0, "after 512 windows");

    // One more full-scale window saturates every sum
    play(64 * window_last, 0, 64, 0, 1'b1);
    ctrl_in_window(window_on, prm(2));
    ctrl_in_window(window_off_again, prm(3));
    wait_slot(64 * (window_off_again + 1));
    ch_stat_expect(18, "after 513 windows");
    sums_expect(8, "after 513 windows");
    reg_expect(REG_STATUS, 32'h0000_0F00, "overflow flags", 32'h0000_FF00);

    // Clear the sums and flags
    reg_write(REG_CMD, CMD_CLEAR);
    ch_stat_expect(22, "cleared");
    sums_expect(16, "cleared");
    reg_expect(REG_STATUS, 32'h0, "flags after clear", 32'h0000_FF00);
    note($sformatf("sums cleared by slot %0d", slot));

    // Saturate the coefficients with mu 0
    play(64 * (window_track + 1), 0, 64 * track_windows, 0, 1'b1);
    ctrl_in_window(window_track, prm(11));
    for (int w = window_track + 2; w <= window_track_off + 1; w++) begin
      wait_slot(64 * w + 52);
      reg_read(sums_address(0, COEF_WORD), data);
      read_pair(sums_address(2, COEF_WORD), value);
      note($sformatf("window %0d: coefficient 0 in force, channel 0 I %h, channel 2 %s", w, data,
                     hex64(value)));
      if (w == window_track_off - 1) begin
        ctrl_in_window(window_track_off, prm(3));
      end
    end
    wait_slot(64 * (window_track_off + 2));
    ch_stat_expect(26, "coefficients saturated");
    sums_expect(120, "after the tracking windows");
    reg_expect(REG_STATUS, 32'h0000_F000, "coefficient saturation flags", 32'h0000_FF00);
    in_force_expect_all(24, "saturated");
    reg_write(REG_CMD, CMD_CLEAR);
    ch_stat_expect(30, "cleared again");
    reg_expect(REG_STATUS, 32'h0, "flags after the second clear", 32'h0000_FF00);
    report_stream(1'b0);
  endtask

  // Accept one read address; the response is left to the caller
  task automatic read_address_only(logic [15:0] address, string label);
    int waited;
    half_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_arready) break;
      if (++waited > axi_timeout) axi_timed_out(label);
    end
    #(DRIVE_NS);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
  endtask

  // Pulse s_axil_aresetn for a number of clk_half_out edges, or with core_cycles
  // set for exactly that many clk_core periods
  task automatic pulse_aresetn(int cycles, int core_cycles = 0);
    int first_edge;
    #(0.3);
    s_axil_aresetn = 1'b0;
    reads_pending = 0;
    aw_pending = 0;
    w_pending = 0;
    first_edge = core_edges;
    if (core_cycles > 0) begin
      #(real'(core_cycles) * period_ns);
      if (core_edges - first_edge != core_cycles) begin
        fail($sformatf("s_axil_aresetn low over %0d clk_core edges, intended %0d",
                       core_edges - first_edge, core_cycles));
      end
    end else begin
      repeat (cycles) @(posedge clk_half_out);
      #(0.4);
    end
    s_axil_aresetn = 1'b1;
    launch_hold_until = core_edges + 16;
  endtask

  // s_axil_aresetn while a SUMS read waits behind a dump, then the first
  // read after the release must get its own data
  task automatic aresetn_during_dump(int window, int core_cycles = 0);
    logic [31:0] data;
    logic [1:0] resp;
    int waited;
    int polls;
    bit outstanding;
    wait_slot(64 * window - 1);
    polls = 0;
    forever begin
      reg_read(REG_CH_STAT, data);
      if (data[2]) break;
      if (++polls > 200) begin
        fail("no dump seen in channel 0");
        return;
      end
    end
    read_address_only(sums_address(0, 5), "read-back address");
    @(posedge clk_half_out);
    outstanding = !q_rvalid;
    note($sformatf("s_axil_aresetn asserted in slot %0d for %s with the SUMS read %s", slot,
                   core_cycles > 0 ? $sformatf("%0d clk_core cycles", core_cycles) : "3 clk_half_out edges",
                   outstanding ? "outstanding behind a dump" : "already answered"));
    if (!outstanding) begin
      fail("the read-back finished before s_axil_aresetn, the dropped response is untested");
    end
    pulse_aresetn(3, core_cycles);

    // Offer the next read from the first cycle after the release
    half_edge();
    s_axil_araddr = sums_address(0, COEF_WORD);
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_arready) break;
      if (++waited > axi_timeout) axi_timed_out("read after s_axil_aresetn");
    end
    note($sformatf("first read after s_axil_aresetn accepted %0d cycles after the release", waited + 1));
    #(DRIVE_NS);
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_rvalid) break;
      if (++waited > axi_timeout) axi_timed_out("read data after s_axil_aresetn");
    end
    if (q_rdata != word_mem[0][31:0] || q_rresp != OKAY) begin
      fail($sformatf("read after s_axil_aresetn returned %h (resp %0d), expected coefficient %h",
                     q_rdata, q_rresp, word_mem[0][31:0]));
    end
    #(DRIVE_NS);
    axi_read(sums_address(0, COEF_WORD + 1), data, resp);
    if (data != word_mem[1][31:0] || resp != OKAY) begin
      fail($sformatf("second read after s_axil_aresetn returned %h, expected %h", data, word_mem[1][31:0]));
    end
  endtask

  // s_axil_aresetn against writes: an accepted write stands, a half-accepted
  // one and a held coefficient I part are dropped. The mu field of CTRL is
  // used because it changes nothing while tracking is off.
  task automatic aresetn_during_writes();
    int waited;
    logic [31:0] ctrl;
    reg_read(REG_CTRL, ctrl);

    // Accepted write, response held
    half_edge();
    s_axil_bready = 1'b0;
    s_axil_awaddr = REG_CTRL;
    s_axil_wdata = ctrl ^ 32'h0000_0030;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge clk_half_out);
      #(DRIVE_NS);
      if (q_awready) s_axil_awvalid = 1'b0;
      if (q_wready) s_axil_wvalid = 1'b0;
      if (++waited > axi_timeout) axi_timed_out("write before s_axil_aresetn");
    end
    pulse_aresetn(2);
    s_axil_bready = 1'b1;
    reg_expect(REG_CTRL, ctrl ^ 32'h0000_0030, "write accepted before s_axil_aresetn");
    reg_write(REG_CTRL, ctrl);

    // Address alone accepted
    half_edge();
    s_axil_awaddr = REG_CTRL;
    s_axil_awvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid) begin
      @(posedge clk_half_out);
      #(DRIVE_NS);
      if (q_awready) s_axil_awvalid = 1'b0;
      if (++waited > axi_timeout) axi_timed_out("address before s_axil_aresetn");
    end
    pulse_aresetn(2);
    reg_write(REG_LAGS_HI, prm(3));
    reg_expect(REG_CTRL, ctrl, "CTRL after a half-accepted write and s_axil_aresetn");
    reg_expect(REG_LAGS_HI, prm(3), "LAGS_HI written after s_axil_aresetn");

    // Held coefficient I part
    reg_write(coef_address(3, 20), 32'h0055_5555);
    pulse_aresetn(2);
    reg_write(coef_address(3, 20) + 16'd4, 32'h0000_0077);
    pair_expect(coef_address(3, 20), 64'h0000_0077_0000_0000,
                "store word after s_axil_aresetn dropped the held I part");
    coef_write(3, 20, word_mem[24 * 3 + 20]);
  endtask

  // rst_n while a read response waits with rready low. It falls a number of
  // core cycles after a clk_smp edge and stays low over low_cycles clk_core
  // edges. With exact set it rises low_cycles periods after it fell, in the
  // high phase of clk_core, so that it is low for exactly low_cycles cycles.
  task automatic rst_n_during_read(int phase, int low_cycles, bit exact = 1'b0);
    int waited;
    half_edge();
    s_axil_araddr = REG_CTRL;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_arready) break;
      if (++waited > axi_timeout) axi_timed_out("read before rst_n");
    end
    #(DRIVE_NS);
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_half_out);
      if (q_rvalid) break;
      if (++waited > axi_timeout) axi_timed_out("read response before rst_n");
    end

    // Assert rst_n a chosen number of core cycles after a clk_smp edge
    @(posedge clk_smp_out);
    repeat (phase) @(posedge clk_core);
    #(0.13);
    note($sformatf("rst_n asserted %0d core cycles after a clk_smp edge, in slot %0d, read response held",
                   phase, slot));
    assert_rst_n();
    if (exact) begin
      #(real'(low_cycles) * period_ns);
      s_axil_rready = 1'b1;
      raise_rst_n();
    end else begin
      repeat (low_cycles) @(posedge clk_core);
      s_axil_rready = 1'b1;
      release_rst_n();
    end
    note($sformatf("rst_n released after %0d clk_core edges%s", rst_rise_edge - rst_fall_edge,
                   exact ? $sformatf(", %0.4f ns", real'(low_cycles) * period_ns) : ""));
    if (rst_rise_edge - rst_fall_edge != low_cycles) begin
      fail($sformatf("rst_n low over %0d clk_core edges, intended %0d", rst_rise_edge - rst_fall_edge,
                     low_cycles));
    end
  endtask

  // First accesses after rst_n: a read and a write offered in the first cycle
  task automatic first_access_after_rst_n();
    logic [31:0] data;
    logic [1:0] resp;
    fork
      axi_read(REG_CTRL, data, resp);
      axi_write(REG_LAGS_LO, prm(2), resp);
    join
    if (data != CTRL_RESET) begin
      fail($sformatf("CTRL after rst_n reads %h, expected %h", data, CTRL_RESET));
    end
    reg_expect(REG_LAGS_LO, prm(2), "LAGS_LO written in the first cycle after rst_n");
    reg_expect(REG_LAGS_HI, 32'h0, "LAGS_HI after rst_n");
  endtask

  task automatic run_resets();
    int start;
    int first_length;
    int after_length;
    int phases [8] = '{1, 0, 2, 3, 1, 0, 2, 3};
    int low_cycles [8] = '{16, 16, 16, 16, 9, 13, 17, 21};
    logic [31:0] data;
    load_case("resets");
    start = int'(prm(4));
    first_length = int'(prm(7));
    after_length = int'(prm(8));

    // Configured traffic, then rst_n in mid-traffic during a held read
    play(start, 0, first_length, 0);
    play_offer = 1'b1;
    settle_after_reset();
    check_id();
    write_lags();
    store_write_all(0);
    load_store("coefficient load");
    ctrl_in_window(int'(prm(5)), prm(6));
    wait_slot(start + 300);

    // rst_n at each divider phase, first for exactly the specified minimum of
    // 16 core cycles, then for 9 and 13 edges, which is shorter than the
    // minimum, and for 17 and 21. The neighbors keep offering samples.
    foreach (phases[k]) begin
      if (low_cycles[k] < 16) begin
        note("rst_n shorter than the specified minimum, outside the specification");
      end
      rst_n_during_read(phases[k], low_cycles[k], low_cycles[k] == 16);
      if (k < 7) begin
        play(0, first_length, after_length, first_length);
      end else begin
        play(start, first_length + after_length, first_length, first_length + after_length);
      end
      first_access_after_rst_n();
      wait_slot(0);
      note($sformatf("streams restarted, slot 0 in cycle %0d", slot0_cycle));
      wait_refine_idle("store clear after rst_n");
      reg_expect(REG_COEF, 32'h0, "COEF store after rst_n");
      wait_channels_idle("clear after rst_n");
      pair_expect(sums_address(0, 7), 64'h0, "long-term sum after rst_n");
      pair_expect(sums_address(3, COEF_WORD + 2), 64'h0, "coefficient in force after rst_n");
      for (int c = 0; c < 4; c++) begin
        reg_expect(REG_CH_STAT + 16'(4 * c), 32'h0, $sformatf("CH_STAT%0d after rst_n", c));
      end
      if (k < 7) begin
        wait_slot(100 + 20 * k);
      end
    end

    // Reconfigure, then s_axil_aresetn alone in mid-traffic
    write_lags();
    store_write_all(0);
    load_store("coefficient load");
    ctrl_in_window(int'(prm(5)), prm(6));
    wait_slot(start + 60);
    aresetn_during_dump((start + 127) / 64);
    reg_expect(REG_CTRL, prm(6), "CTRL kept across s_axil_aresetn");
    reg_expect(REG_LAGS_LO, prm(2), "LAGS_LO kept across s_axil_aresetn");
    reg_expect(REG_LAGS_HI, prm(3), "LAGS_HI kept across s_axil_aresetn");
    pair_expect(coef_address(1, 5), word_mem[24 + 5], "COEF store kept across s_axil_aresetn");
    aresetn_during_writes();
    aresetn_during_dump((start + 447) / 64);
    aresetn_during_dump((start + 575) / 64, 16);
    wait_play_done();
    wait_smp_cycles(8);
    reg_read(REG_CH_STAT, data);
    note($sformatf("CH_STAT0 %h after the traffic", data));
    report_stream(1'b0);
  endtask

  // ---------------------------------------------------------------------
  // REFINE reads against loads
  // ---------------------------------------------------------------------

  // Reads made during one load, with the clk_half_out edge that accepted
  // each, counted from the start of the load
  int probe_edge [$];
  logic [15:0] probe_address [$];
  logic [1:0] probe_resp [$];
  logic [31:0] probe_data [$];
  int probe_write_edge = -1;
  int probe_b_edge = -1;
  int refine_first_word = 0;

  // Addressed half of a refinement memory word, from the model
  function automatic logic [31:0] refine_part(logic [15:0] address);
    logic [63:0] word;
    word = word_mem[refine_first_word + int'((address - REG_REFINE) >> 3)];
    return address[2] ? word[63:32] : word[31:0];
  endfunction

  // Address of read k, a word whose addressed half is not 0, so that the
  // data of a refused read cannot pass for the word
  function automatic logic [15:0] refine_address(int k);
    int w;
    logic [15:0] address;
    w = (97 * k + 11) % REFINE_WORDS;
    for (int step = 0; step < REFINE_WORDS; step++) begin
      address = REG_REFINE + 16'(8 * ((w + step) % REFINE_WORDS)) + ((k % 2 == 1) ? 16'd4 : 16'd0);
      if (refine_part(address) != '0) begin
        return address;
      end
    end
    return REG_REFINE;
  endfunction

  // Start a load and read during it. With from_reset clear, CMD bit 2 is
  // written at the clk_half_out edge after a clk_smp_out edge, so that every
  // load begins at one divider phase, and edge 0 accepts the write. With
  // from_reset set, rst_n is held low for 16 clk_core cycles at one divider
  // phase, and edge 1 is the first clk_half_out edge after the release. The
  // first read is offered so that it is accepted at edge offset (with the
  // write for offset 0). With train set, reads follow back to back until
  // three have been accepted from edge until_edge on, or with until_edge
  // below 0 until three have found no load; otherwise a single read is made.
  task automatic load_reads(bit from_reset, int offset, bit status, bit train, int until_edge,
                            string label);
    int base;
    int edge_count;
    int index;
    int accepted;
    int idle_reads;
    int late_reads;
    bit write_open;
    bit address_open;
    bit reading;
    bit more;
    logic [15:0] address;
    probe_edge.delete();
    probe_address.delete();
    probe_resp.delete();
    probe_data.delete();
    probe_write_edge = -1;
    probe_b_edge = -1;
    write_open = 1'b0;
    address_open = 1'b0;
    reading = 1'b0;
    index = 0;
    accepted = -1;
    idle_reads = 0;
    late_reads = 0;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;

    // Start the load
    if (!from_reset) begin
      do half_edge(); while (!clk_smp_out);
      s_axil_awaddr = REG_CMD;
      s_axil_wdata = CMD_LOAD;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      write_open = 1'b1;
      base = half_edges + 1;
    end else begin
      @(posedge clk_smp_out);
      @(posedge clk_core);
      #(0.13);
      assert_rst_n();
      #(16.0 * period_ns);
      raise_rst_n();
      base = half_edges;
    end

    // Step through the clk_half_out edges, handshakes judged as at each edge
    edge_count = 0;
    forever begin
      more = !train ? probe_edge.size() == 0 : until_edge >= 0 ? late_reads < 3 : idle_reads < 3;
      if (!address_open && !reading && more && (index > 0 || half_edges - base >= offset - 1)) begin
        address = status ? REG_STATUS : refine_address(index);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        address_open = 1'b1;
      end
      if (!write_open && !address_open && !reading && !more && (from_reset || probe_b_edge >= 0)) begin
        break;
      end
      half_edge();
      if (++edge_count > 4000) begin
        axi_timed_out($sformatf("%s reads", label));
      end
      if (write_open && q_awready && q_wready) begin
        probe_write_edge = half_edges - base;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_awaddr = '0;
        s_axil_wdata = '0;
        write_open = 1'b0;
      end
      if (q_bvalid && probe_b_edge < 0) begin
        probe_b_edge = half_edges - base;
        if (q_bresp != OKAY) begin
          fail($sformatf("%s: CMD load returned %0d", label, q_bresp));
        end
      end
      if (reading && q_rvalid) begin
        probe_edge.push_back(accepted);
        probe_address.push_back(address);
        probe_resp.push_back(q_rresp);
        probe_data.push_back(q_rdata);
        if (status ? (q_rresp == OKAY && !q_rdata[2]) : (q_rresp == OKAY)) begin
          idle_reads++;
        end
        if (until_edge >= 0 && accepted >= until_edge) begin
          late_reads++;
        end
        reading = 1'b0;
        index++;
      end
      if (address_open && q_arready) begin
        accepted = half_edges - base;
        s_axil_arvalid = 1'b0;
        address_open = 1'b0;
        reading = 1'b1;
      end
    end
    s_axil_araddr = '0;
    if (!from_reset && probe_write_edge != 0) begin
      fail($sformatf("%s: CMD load accepted at edge %0d, planned at edge 0", label, probe_write_edge));
    end
    if (!train && probe_edge[0] != offset) begin
      fail($sformatf("%s: read accepted at edge %0d, planned at edge %0d", label, probe_edge[0], offset));
    end
    wait_refine_idle(label);
  endtask

  // Judge the REFINE reads of one load: refused (SLVERR, data 0) from edge
  // shown_from to edge shown_to - 1, where STATUS shows the load, otherwise
  // OKAY with the addressed word
  function automatic int refine_reads_expect(int shown_from, int shown_to, string label);
    int refused;
    refused = 0;
    foreach (probe_edge[k]) begin
      if (probe_edge[k] >= shown_from && probe_edge[k] < shown_to) begin
        refused++;
        if (probe_resp[k] != SLVERR || probe_data[k] != '0) begin
          fail($sformatf("%s: REFINE read of %h at edge %0d, while STATUS shows the load, returned %0d with %h, expected SLVERR with 0",
                         label, probe_address[k], probe_edge[k], probe_resp[k], probe_data[k]));
        end
      end else if (probe_resp[k] != OKAY || probe_data[k] != refine_part(probe_address[k])) begin
        fail($sformatf("%s: REFINE read of %h at edge %0d, with no load shown, returned %0d with %h, expected OKAY with %h",
                       label, probe_address[k], probe_edge[k], probe_resp[k], probe_data[k],
                       refine_part(probe_address[k])));
      end
    end
    return refused;
  endfunction

  // Bit 2 of the single STATUS read of a load
  function automatic bit probe_shows_load(string label);
    if (probe_resp[0] != OKAY) begin
      fail($sformatf("%s: STATUS read returned %0d", label, probe_resp[0]));
    end
    return probe_data[0][2];
  endfunction

  // Find the edges at which STATUS bit 2 rises and falls for one kind of
  // load, from single reads at chosen edges of repeated loads, then read
  // REFINE at the edges on either side of each
  task automatic load_boundaries(bit from_reset, string kind);
    int shown_from;
    int shown_to;
    int last_shown;
    int first_clear;
    int refused;
    logic [1:0] last_resp;
    logic [31:0] last_data;
    string label;

    // A read accepted with the CMD write sees no command
    shown_from = 1;
    if (!from_reset) begin
      label = {kind, ", read with the CMD write"};
      load_reads(1'b0, 0, 1'b1, 1'b0, -1, label);
      if (probe_shows_load(label)) begin
        fail($sformatf("%s: STATUS %h shows the load", label, probe_data[0]));
      end
      load_reads(1'b0, 0, 1'b0, 1'b0, -1, label);
      void'(refine_reads_expect(1, 1 << 20, label));

      // First edge at which STATUS shows the load
      shown_from = -1;
      for (int offset = 1; offset <= 8 && shown_from < 0; offset++) begin
        load_reads(1'b0, offset, 1'b1, 1'b0, -1, $sformatf("%s, STATUS at edge %0d", kind, offset));
        if (probe_shows_load(kind)) begin
          shown_from = offset;
        end
      end
      if (shown_from < 0) begin
        fail($sformatf("%s: STATUS bit 2 not set within 8 edges of the CMD write", kind));
        return;
      end
      note($sformatf("%s: STATUS bit 2 reads 0 at edge %0d and 1 at edge %0d, write response at edge %0d",
                     kind, shown_from - 1, shown_from, probe_b_edge));
      if (shown_from > probe_b_edge + 1) begin
        fail($sformatf("%s: STATUS shows the load only at edge %0d, after the write response at edge %0d",
                       kind, shown_from, probe_b_edge));
      end
      if (shown_from > 1) begin
        label = {kind, ", REFINE before the load shows"};
        load_reads(1'b0, shown_from - 1, 1'b0, 1'b0, -1, label);
        void'(refine_reads_expect(shown_from, 1 << 20, label));
      end
      label = {kind, ", REFINE as the load shows"};
      load_reads(1'b0, shown_from, 1'b0, 1'b0, -1, label);
      void'(refine_reads_expect(shown_from, 1 << 20, label));
    end

    // STATUS back to back until the load ends
    label = {kind, ", STATUS reads"};
    load_reads(from_reset, shown_from, 1'b1, 1'b1, -1, label);
    if (from_reset && probe_edge[0] != 20) begin
      fail($sformatf("%s: first read after rst_n accepted at clk_half_out edge %0d, expected the 20th",
                     label, probe_edge[0]));
    end
    last_shown = -1;
    first_clear = 1 << 20;
    foreach (probe_edge[k]) begin
      if (probe_data[k][2] && probe_edge[k] > last_shown) last_shown = probe_edge[k];
      if (!probe_data[k][2] && probe_edge[k] < first_clear) first_clear = probe_edge[k];
    end
    if (last_shown < 0 || last_shown > first_clear) begin
      fail($sformatf("%s: bit 2 last read 1 at edge %0d and first 0 at edge %0d", label, last_shown,
                     first_clear));
      return;
    end

    // Single reads at each edge between
    shown_to = first_clear;
    for (int offset = last_shown + 1; offset < first_clear; offset++) begin
      load_reads(from_reset, offset, 1'b1, 1'b0, -1, $sformatf("%s, STATUS at edge %0d", kind, offset));
      if (!probe_shows_load(kind)) begin
        shown_to = offset;
        break;
      end
    end
    note($sformatf("%s: STATUS bit 2 reads 1 at edge %0d and 0 at edge %0d", kind, shown_to - 1, shown_to));

    // REFINE back to back through the load
    label = {kind, ", REFINE reads"};
    load_reads(from_reset, shown_from, 1'b0, 1'b1, shown_to, label);
    refused = refine_reads_expect(shown_from, shown_to, label);
    note($sformatf("%s: %0d REFINE reads, %0d of them while the load shows, from edge %0d to %0d",
                   label, probe_edge.size(), refused, probe_edge[0], probe_edge[probe_edge.size() - 1]));
    if (refused == 0) begin
      fail($sformatf("%s: no REFINE read while the load shows", label));
    end

    // REFINE in the last cycle of the load and the first after it
    label = {kind, ", REFINE at the last edge of the load"};
    load_reads(from_reset, shown_to - 1, 1'b0, 1'b0, -1, label);
    void'(refine_reads_expect(shown_from, shown_to, label));
    last_resp = probe_resp[0];
    last_data = probe_data[0];
    label = {kind, ", REFINE at the first edge after the load"};
    load_reads(from_reset, shown_to, 1'b0, 1'b0, -1, label);
    void'(refine_reads_expect(shown_from, shown_to, label));
    note($sformatf("%s: REFINE read at edge %0d returned %0d with %h, at edge %0d %0d with %h (word %h)",
                   kind, shown_to - 1, last_resp, last_data, shown_to, probe_resp[0], probe_data[0],
                   refine_part(probe_address[0])));

    // The same two edges through STATUS again, so the load ended at the same edge
    load_reads(from_reset, shown_to - 1, 1'b1, 1'b0, -1, {kind, ", STATUS again"});
    if (!probe_shows_load(kind)) begin
      fail($sformatf("%s: STATUS bit 2 reads 0 at edge %0d on a later load", kind, shown_to - 1));
    end
    load_reads(from_reset, shown_to, 1'b1, 1'b0, -1, {kind, ", STATUS again"});
    if (probe_shows_load(kind)) begin
      fail($sformatf("%s: STATUS bit 2 reads 1 at edge %0d on a later load", kind, shown_to));
    end
  endtask

  // Refinement, then REFINE reads during the loads that STATUS bit 2 shows
  task automatic run_refine_load();
    int command_slot;
    int candidates;
    int found;
    int polls;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] final_address [$];
    logic [1:0] final_resp [$];
    logic [31:0] final_data [$];
    logic [31:0] final_next [$];
    load_case("refine");
    command_slot = int'(prm(4));
    candidates = int'(prm(5));
    play(0, 0, int'(prm(0)), 0);
    settle_after_reset();
    check_id();
    write_lags();
    for (int i = 0; i < TAPS; i++) begin
      coef_write(2, i, word_mem[48 + i]);
    end
    wait_slot(command_slot);
    reg_write(REG_CMD, CMD_REFINE);
    note($sformatf("refine command accepted in slot %0d", slot));

    // Poll the refinement, and read REFINE whenever STATUS shows a load
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (final_address.size() > final_next.size()) begin
        final_next.push_back(status);
      end
      if (status[2:0] == 3'b000) begin
        break;
      end
      if (status[2]) begin
        final_address.push_back(refine_address(final_address.size()));
        axi_read(final_address[final_address.size() - 1], data, resp);
        final_resp.push_back(resp);
        final_data.push_back(data);
      end else begin
        repeat (16) @(posedge clk_half_out);
      end
      if (++polls > 20000) begin
        fail($sformatf("refinement: STATUS still busy (%h)", status));
        break;
      end
    end
    note($sformatf("refinement done in slot %0d, %0d REFINE reads while STATUS showed its load",
                   slot, final_address.size()));
    find_capture(command_slot, candidates, found);
    if (found < 0) begin
      report_stream(1'b0);
      return;
    end
    refine_first_word = int'(prm(7)) + found * int'(prm(6));
    for (int w = 0; w < REFINE_WORDS; w += 191) begin
      pair_expect(REG_REFINE + 16'(8 * w), word_mem[refine_first_word + w], $sformatf("REFINE word %0d", w));
    end

    // Reads during the refinement's own load: refused, or the load had ended
    if (final_address.size() == 0) begin
      fail("no REFINE read while STATUS showed the refinement's load");
    end
    while (final_next.size() < final_address.size()) begin
      final_next.push_back(32'h4);
    end
    foreach (final_address[k]) begin
      if (final_resp[k] == SLVERR && final_data[k] != '0) begin
        fail($sformatf("refinement's load: refused REFINE read of %h returned data %h", final_address[k],
                       final_data[k]));
      end else if (final_resp[k] == OKAY && (final_next[k][2] || final_data[k] != refine_part(final_address[k]))) begin
        fail($sformatf("refinement's load: REFINE read of %h returned OKAY with %h (word %h), next STATUS %h",
                       final_address[k], final_data[k], refine_part(final_address[k]), final_next[k]));
      end else if (final_resp[k] != OKAY && final_resp[k] != SLVERR) begin
        fail($sformatf("refinement's load: REFINE read of %h returned %0d", final_address[k], final_resp[k]));
      end
    end

    // Loads by command, then the store clear after rst_n
    load_boundaries(1'b0, "CMD load");
    load_boundaries(1'b1, "store clear after rst_n");
    report_stream(1'b0);
  endtask

  // Register access, responses and back-pressure
  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] resp_write;
    int waited;
    load_case("registers");
    play(0, 0, int'(prm(0)), 0);
    wait_slot(0);
    reg_read(REG_STATUS, data);
    note($sformatf("STATUS %h in slot 0", data));
    wait_refine_idle("store clear after reset");
    wait_channels_idle("clear after reset");

    // Reset values
    check_id();
    reg_expect(REG_ID, ID_BASE + 32'(lanes), "ID");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_LAGS_LO, 32'h0, "LAGS_LO reset value");
    reg_expect(REG_LAGS_HI, 32'h0, "LAGS_HI reset value");
    for (int c = 0; c < 4; c++) begin
      reg_expect(REG_CH_STAT + 16'(4 * c), 32'h0, $sformatf("CH_STAT%0d reset value", c));
    end
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        pair_expect(coef_address(c, i), 64'h0, "COEF reset value");
      end
    end
    for (int c = 0; c < 4; c++) begin
      pair_expect(sums_address(c, 0), 64'h0, "SUMS after reset");
      pair_expect(sums_address(c, 8 * lags - 1), 64'h0, "SUMS after reset");
      pair_expect(sums_address(c, COEF_WORD + 23), 64'h0, "coefficient in force after reset");
    end
    axi_read(REG_CMD, data, resp);
    if (data != 32'h0) begin
      fail($sformatf("CMD reads %h", data));
    end
    note($sformatf("reset values checked; a read of CMD returns response %0d", resp));

    // Read-write fields and unused bits
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0000_07F3, "CTRL all ones");
    reg_write(REG_CTRL, 32'h0000_0520);
    reg_expect(REG_CTRL, 32'h0000_0520, "CTRL pattern");
    reg_write(REG_LAGS_LO, {8'(lags - 3), 8'(lags - 4), 8'h02, 8'h01});
    reg_expect(REG_LAGS_LO, {8'(lags - 3), 8'(lags - 4), 8'h02, 8'h01}, "LAGS_LO pattern");
    reg_write(REG_LAGS_HI, 32'hFFFF_FFFF);
    reg_expect(REG_LAGS_HI, {4{8'(lags - 3)}}, "LAGS_HI clamped to L - 3");
    reg_write(REG_LAGS_HI, {8'(lags - 4), 8'h10, 8'(lags - 2), 8'(lags - 3)});
    reg_expect(REG_LAGS_HI, {8'(lags - 4), 8'(lags - 3), 8'(lags - 3), 8'(lags - 3)},
               "LAGS_HI at, one above and far above L - 3");
    reg_write(REG_LAGS_LO, 32'h0);
    reg_write(REG_LAGS_HI, 32'h0);
    reg_write(REG_CTRL, CTRL_RESET);

    // Read-only, write-only and unmapped addresses
    reg_write_resp(REG_ID, 32'h1234_5678, SLVERR, "write to ID");
    reg_expect(REG_ID, ID_BASE + 32'(lanes), "ID after a write");
    reg_write_resp(REG_STATUS, 32'hFFFF_FFFF, SLVERR, "write to STATUS");
    reg_write_resp(REG_CH_STAT + 16'd8, 32'hFFFF_FFFF, SLVERR, "write to CH_STAT2");
    reg_write_resp(sums_address(1, 3), 32'h5, SLVERR, "write to SUMS");
    reg_write_resp(REG_CAPTURE + 16'h10, 32'h5, SLVERR, "write to CAPTURE");
    reg_write_resp(REG_REFINE + 16'h18, 32'h5, SLVERR, "write to REFINE");
    foreach (unmapped[k]) begin
      reg_write_resp(unmapped[k], 32'hA5A5_A5A5, SLVERR, "write to an unmapped address");
      read_resp_expect(unmapped[k], SLVERR, "read of an unmapped address");
    end
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after refused writes");
    reg_expect(REG_STATUS, 32'h0, "STATUS after refused writes");
    pair_expect(sums_address(2, 8 * lags), 64'h0, "SUMS word past the sums");
    pair_expect(sums_address(2, 255), 64'h0, "last SUMS word of a channel");
    read_resp_expect(REG_CAPTURE + 16'h3FFC, OKAY, "last CAPTURE word");
    read_resp_expect(REG_REFINE + 16'(8 * REFINE_WORDS - 4), OKAY, "last REFINE word");
    note("access rules checked");

    // Two-step coefficient writes
    store_write_all(0);
    store_expect_all(0, "written");
    reg_write(coef_address(3, 7), 32'h0012_3456);
    pair_expect(coef_address(3, 7), word_mem[24 * 3 + 7], "store word after a write of I alone");
    reg_write(coef_address(3, 7) + 16'd4, 32'h00FF_FFFF);
    pair_expect(coef_address(3, 7), 64'hFFFF_FFFF_0012_3456, "store word after I then Q");
    reg_write(coef_address(0, 1), 32'hFF80_0000);
    reg_write(coef_address(2, 9), 32'h0000_1111);
    reg_write(coef_address(0, 1) + 16'd4, 32'h0000_0001);
    pair_expect(coef_address(0, 1), 64'h0000_0001_0000_1111, "store word takes the last held I");
    pair_expect(coef_address(2, 9), word_mem[24 * 2 + 9], "store word whose I was only held");
    coef_write(0, 1, word_mem[1]);
    coef_write(3, 7, word_mem[24 * 3 + 7]);

    // Load the store once the stream is done, and read the coefficients in force
    wait_play_done();
    reg_write(REG_CMD, CMD_LOAD);
    wait_refine_idle("load");
    in_force_expect_all(0, "loaded");
    note("coefficient store and load checked");

    // Write strobes are ignored
    axi_write(REG_LAGS_LO, 32'h0102_0304, resp, 0, 0, 0, 4'h0);
    reg_expect(REG_LAGS_LO, 32'h0102_0304, "write with no strobe");
    axi_write(REG_LAGS_LO, 32'h0, resp, 0, 0, 0, 4'h1);
    reg_expect(REG_LAGS_LO, 32'h0, "write with one strobe");

    // Address and data in either order
    axi_write(REG_LAGS_HI, 32'h0003_0201, resp, 3, 0);
    reg_expect(REG_LAGS_HI, 32'h0003_0201, "write with data before address");
    axi_write(REG_LAGS_HI, 32'h0001_0203, resp, 0, 4);
    reg_expect(REG_LAGS_HI, 32'h0001_0203, "write with address before data");

    // Back-pressure on B, with a second write waiting behind it
    fork
      axi_write(REG_LAGS_LO, 32'h0000_0505, resp_write, 0, 0, 6);
      begin
        do @(posedge clk_half_out); while (!(q_bvalid && !s_axil_bready));
        #(DRIVE_NS);
        s_axil_awaddr = REG_LAGS_HI;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = 32'h0000_0606;
        s_axil_wvalid = 1'b1;
      end
    join
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge clk_half_out);
      #(DRIVE_NS);
      if (q_awready) s_axil_awvalid = 1'b0;
      if (q_wready) s_axil_wvalid = 1'b0;
      if (++waited > 100) axi_timed_out("second write");
    end
    while (!q_bvalid) @(posedge clk_half_out);
    #(DRIVE_NS);
    reg_expect(REG_LAGS_LO, 32'h0000_0505, "write with a held response");
    reg_expect(REG_LAGS_HI, 32'h0000_0606, "write queued behind a held response");

    // Back-pressure on R, with a second read waiting behind it
    fork
      axi_read(REG_LAGS_LO, data, resp, 7);
      begin
        do @(posedge clk_half_out); while (!(q_rvalid && !s_axil_rready));
        #(DRIVE_NS);
        s_axil_araddr = REG_LAGS_HI;
        s_axil_arvalid = 1'b1;
      end
    join
    if (data != 32'h0000_0505) begin
      fail($sformatf("held read returned %h", data));
    end
    waited = 0;
    while (s_axil_arvalid) begin
      @(posedge clk_half_out);
      #(DRIVE_NS);
      if (q_arready) s_axil_arvalid = 1'b0;
      if (++waited > 100) axi_timed_out("second read");
    end
    while (!q_rvalid) @(posedge clk_half_out);
    if (q_rdata != 32'h0000_0606) begin
      fail($sformatf("read queued behind a held response returned %h", q_rdata));
    end
    #(DRIVE_NS);

    // Read and write in the same cycle
    reg_write(REG_LAGS_LO, 32'h0000_0101);
    same_cycle_access(REG_LAGS_LO, 32'h0000_0202, 32'h0000_0101, REG_LAGS_LO, 32'h0000_0101);
    same_cycle_access(REG_LAGS_HI, 32'h0000_0303, 32'h0000_0606, REG_LAGS_LO, 32'h0000_0202);
    reg_write(REG_LAGS_LO, 32'h0);
    reg_write(REG_LAGS_HI, 32'h0);
    note("response back-pressure and simultaneous accesses checked");

    // Commands, busy responses and the clear
    reg_write(REG_CMD, CMD_CAPTURE);
    reg_expect(REG_STATUS, 32'h1, "capture busy", 32'h7);
    read_resp_expect(REG_CAPTURE, SLVERR, "CAPTURE while capturing");
    reg_write_resp(REG_CMD, CMD_CAPTURE, SLVERR, "capture while capturing");
    reg_write_resp(coef_address(1, 1), 32'h7, SLVERR, "COEF write while capturing");
    reg_write_resp(REG_CMD, CMD_CLEAR, OKAY, "clear while capturing");
    wait_refine_idle("capture");
    pair_expect(coef_address(1, 1), word_mem[24 + 1], "COEF after a refused write");
    reg_read(REG_CAPTURE + 16'h4, data);
    note($sformatf("capture done in slot %0d", slot));
    reg_write(REG_CMD, 32'h0);
    reg_expect(REG_STATUS, 32'h0, "STATUS after an empty command");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL at the end");
    report_stream(1'b0);
  endtask

  // Shift mode entry and exit, in the order of the integration notes
  // The forwarded clocks must carry scan_clk. Every register then runs on scan_clk, so this
  // ends the run, and clk_core is stopped just after a clk_smp_out edge, where every phase
  // counter holds 0.
  task automatic shift_mode_clocks(int periods);
    int half_high = 0;
    int smp_high = 0;
    int half_low = 0;
    int smp_low = 0;
    note("shift mode: forwarded clocks on scan_clk");
    @(posedge clk_smp_out);
    shift_active = 1'b1;
    core_stopped = 1'b1;
    scan_stopped = 1'b1;
    #(2.0 * SCAN_HALF_NS + period_ns);
    scan_mode = 1'b1;
    #(SCAN_HALF_NS);
    scan_stopped = 1'b0;
    repeat (periods) begin
      @(posedge scan_clk);
      #(0.3);
      half_high += clk_half_out;
      smp_high += clk_smp_out;
      @(negedge scan_clk);
      #(0.3);
      half_low += !clk_half_out;
      smp_low += !clk_smp_out;
    end
    scan_stopped = 1'b1;
    #(2.0 * SCAN_HALF_NS);
    scan_mode = 1'b0;
    if (half_high != periods || half_low != periods) begin
      fail($sformatf("clk_half_out in shift mode high in %0d and low in %0d of %0d scan_clk phases each",
                     half_high, half_low, periods));
    end
    if (smp_high != periods || smp_low != periods) begin
      fail($sformatf("clk_smp_out in shift mode high in %0d and low in %0d of %0d scan_clk phases each",
                     smp_high, smp_low, periods));
    end
  endtask

  // Shift mode with a tracking update pending
  // Every register runs on scan_clk in shift mode, so every pending word takes the staged word,
  // the last of the update, at each scan_clk edge, and the slot counter runs on while the phase
  // holds 1. The scan_clk edge after the one at slot count 49 then switches the pending set in,
  // and shift mode is left there, so every coefficient in force must equal the last pending word.
  // A gate that stays closed in shift mode leaves its word's own update in force instead.
  task automatic shift_mode_switch();
    int window;
    int periods;
    logic [63:0] last;
    window = slot / 64 + 1;
    note($sformatf("shift mode: window %0d tracked, its update pending in window %0d",
                   window + 1, window + 2));
    ctrl_in_window(window, prm(4));
    ctrl_in_window(window + 2, prm(8));
    wait_slot(64 * (window + 2) + SWITCH_STOP_SLOT);
    @(posedge clk_smp_out);
    @(posedge clk_core);
    periods = SWITCH_SLOT_COUNT + 2 - (slot % 64);
    shift_active = 1'b1;
    core_stopped = 1'b1;
    scan_stopped = 1'b1;
    #(2.0 * SCAN_HALF_NS + period_ns);
    scan_mode = 1'b1;
    #(SCAN_HALF_NS);
    scan_stopped = 1'b0;
    repeat (periods) @(posedge scan_clk);
    scan_stopped = 1'b1;
    #(2.0 * SCAN_HALF_NS);
    scan_mode = 1'b0;
    #(SCAN_HALF_NS);
    smp_pulses = smp_rises;
    half_pulses = half_rises;
    core_stopped = 1'b0;
    note($sformatf("shift mode left after %0d scan_clk periods", periods));

    // Compare every coefficient in force with the last
    for (int c = 0; c < 4; c++) begin
      read_pair(sums_address(c, COEF_WORD + TAPS - 1), last);
      if (last == '0) begin
        fail($sformatf("channel %0d: no update switched in during shift mode", c));
      end
      for (int i = 0; i < TAPS - 1; i++) begin
        pair_expect(sums_address(c, COEF_WORD + i), last,
                    $sformatf("after shift mode, channel %0d tap %0d", c, i));
      end
    end
  endtask

  // A write and a read offered in the same cycle; when both are accepted
  // at one edge the read returns the old value
  task automatic same_cycle_access(logic [15:0] write_address, logic [31:0] write_data,
                                   logic [31:0] old_value, logic [15:0] read_address,
                                   logic [31:0] read_old);
    logic [31:0] data;
    logic [31:0] want;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    fork
      axi_read(read_address, data, read_resp);
      axi_write(write_address, write_data, write_resp);
    join
    want = (read_address == write_address && ar_edge > write_edge) ? write_data : read_old;
    note($sformatf("read of %h accepted at edge %0d, write to %h at edge %0d", read_address,
                   ar_edge, write_address, write_edge));
    if (data != want || read_resp != OKAY || write_resp != OKAY) begin
      fail($sformatf("read of %h with a write to %h offered in the same cycle returned %h, expected %h",
                     read_address, write_address, data, want));
    end
    reg_expect(write_address, write_data, "value after the simultaneous write");
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  initial begin
    real watchdog_ns;
    axi_log = $test$plusargs("axi_log");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "convergence": watchdog_ns = 30000.0;
      "lags": watchdog_ns = 20000.0;
      "refine": watchdog_ns = 2000000.0;
      "load_track": watchdog_ns = 40000.0;
      "gaps": watchdog_ns = 30000.0;
      "saturation": watchdog_ns = 200000.0;
      "resets": watchdog_ns = 60000.0;
      "registers": watchdog_ns = 60000.0;
      "refine_load": watchdog_ns = 400000.0;
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("MISMATCH %s: watchdog at %0.1f ns, slot %0d", test_name, $realtime, slot);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none
    note($sformatf("run %s, clk_core period %0.4f ns", test_name, period_ns));
    power_on_reset();
    launch_check_on = 1'b1;
    case (test_name)
      "workload": run_workload();
      "convergence": run_convergence();
      "lags": run_lags();
      "refine": run_refine();
      "load_track": run_load_track();
      "gaps": run_gaps();
      "saturation": run_saturation();
      "resets": run_resets();
      "registers": run_registers();
      "refine_load": run_refine_load();
      default: ;
    endcase
    report_clocks();
    note($sformatf("done in slot %0d, %0d core cycles", slot, core_edges));
    if (test_name == "registers") begin
      shift_mode_clocks(4);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

endmodule
