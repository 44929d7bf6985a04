// Top fault regression testbench
module fault_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 8192;
  localparam int TERMS = 8;
  localparam real DRIVE_NS = 0.2;
  localparam real SCAN_HALF_NS = 2.5;
  localparam int SCAN_CYCLES = 400;

  // First RX sample that uses a new base lag, as the start of its slot in core
  // cycles from the clk_half edge that raises the LAGS write's bvalid, for tap 0
  // of a term: for a bvalid edge that is also a clk_smp edge, and for one in
  // the middle of a slot
  localparam int SWITCH_AT_SLOT_EDGE = -4;
  localparam int SWITCH_AT_MID_SLOT = -2;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_CMD = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_LAGS_LO = 16'h0010;
  localparam logic [15:0] REG_CH_STAT = 16'h0020;
  localparam logic [15:0] REG_COEF = 16'h1000;
  localparam logic [15:0] REG_SUMS = 16'h2000;
  localparam logic [31:0] CMD_REFINE = 32'h2;
  localparam logic [31:0] CMD_LOAD = 32'h4;

  // Term (a, b, c) paths
  localparam int PATH_A [TERMS] = '{0, 1, 2, 3, 0, 1, 2, 3};
  localparam int PATH_C [TERMS] = '{0, 1, 2, 3, 1, 2, 3, 0};

  // Ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic [127:0] tx_in_tdata = '0;
  logic [3:0] tx_in_tvalid = '0;
  logic [3:0] tx_in_tready;
  logic [127:0] rx_in_tdata = '0;
  logic [3:0] rx_in_tvalid = '0;
  logic [3:0] rx_in_tready;
  logic [127:0] rx_out_tdata;
  logic [3:0] rx_out_tvalid;
  logic s_axil_aresetn = 1'b0;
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
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  pimc_top dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .tx_in_tdata    (tx_in_tdata),
    .tx_in_tvalid   (tx_in_tvalid),
    .tx_in_tready   (tx_in_tready),
    .rx_in_tdata    (rx_in_tdata),
    .rx_in_tvalid   (rx_in_tvalid),
    .rx_in_tready   (rx_in_tready),
    .rx_out_tdata   (rx_out_tdata),
    .rx_out_tvalid  (rx_out_tvalid),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .clk_half_out   (clk_half_out),
    .clk_smp_out    (clk_smp_out),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name = "";
  real period_ns = 0.7092;
  int errors = 0;
  int lanes = 26;
  int lags = 13;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH %s at %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  // Stimulus and what the block gave, by slot
  logic signed [15:0] tx_i [SLOTS][4];
  logic signed [15:0] tx_q [SLOTS][4];
  logic signed [15:0] rx_i [SLOTS][4];
  logic signed [15:0] rx_q [SLOTS][4];
  logic signed [15:0] out_i [SLOTS][4];
  logic signed [15:0] out_q [SLOTS][4];
  logic [3:0] out_valid [SLOTS];
  int slot_edge [SLOTS];
  logic [3:0] tx_muted = '0;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 4; p++) begin
        tx_i[s][p] = 16'($urandom);
        tx_q[s][p] = 16'($urandom);
        rx_i[s][p] = 16'($urandom);
        rx_q[s][p] = 16'($urandom);
      end
      out_valid[s] = '0;
      slot_edge[s] = -1;
    end
  end

  // Core clock from +period_ns, stopped low for shift mode
  bit core_stopped = 1'b0;
  bit scan_running = 1'b0;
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

  // Scan clock, running only while shifting
  initial begin
    forever begin
      #(SCAN_HALF_NS);
      if (scan_clk || scan_running) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // Sample the handshake at every clk_core falling edge, the last moment before
  // the next rising edge of any divided clock
  logic q_awready = 1'b0;
  logic q_wready = 1'b0;
  logic q_bvalid = 1'b0;
  logic q_arready = 1'b0;
  logic q_rvalid = 1'b0;
  logic [31:0] q_rdata = '0;
  logic [1:0] q_rresp = '0;

  always @(negedge clk_core) begin
    q_awready <= s_axil_awready;
    q_wready <= s_axil_wready;
    q_bvalid <= s_axil_bvalid;
    q_arready <= s_axil_arready;
    q_rvalid <= s_axil_rvalid;
    q_rdata <= s_axil_rdata;
    q_rresp <= s_axil_rresp;
  end

  // Work of each forwarded clock edge, DRIVE_NS after it: the streams at a
  // clk_smp_out edge, then the bus
  int core_edges = 0;
  int slot = -1;
  int bvalid_edge = -1;
  logic bvalid_before = 1'b0;
  event half_tick;

  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge clk_half_out) begin
    #(DRIVE_NS);
    if (!shift_active) begin
      if (clk_smp_out) begin
        slot_work();
      end
      if (s_axil_bvalid && !bvalid_before) begin
        bvalid_edge = core_edges;
      end
      bvalid_before = s_axil_bvalid;
      -> half_tick;
    end
  end

  // Count slots from the first cycle with every ready high, record the
  // corrected samples and drive the streams
  function automatic void slot_work();
    if (!rst_n) begin
      slot = -1;
      return;
    end
    if (slot >= 0) begin
      slot++;
    end else if (tx_in_tready == 4'hF && rx_in_tready == 4'hF) begin
      slot = 0;
    end
    if (slot < 0) begin
      return;
    end
    if (slot < SLOTS) begin
      slot_edge[slot] = core_edges;
    end
    if (slot >= 6 && slot < SLOTS + 6) begin
      for (int c = 0; c < 4; c++) begin
        out_i[slot - 6][c] = rx_out_tdata[32 * c +: 16];
        out_q[slot - 6][c] = rx_out_tdata[32 * c + 16 +: 16];
      end
      out_valid[slot - 6] = rx_out_tvalid;
    end

    // Past the recorded slots the stimulus repeats, for the refinements of the diag_skip run
    for (int p = 0; p < 4; p++) begin
      tx_in_tdata[32 * p +: 32] = {tx_q[slot % SLOTS][p], tx_i[slot % SLOTS][p]};
      rx_in_tdata[32 * p +: 32] = {rx_q[slot % SLOTS][p], rx_i[slot % SLOTS][p]};
    end
    tx_in_tvalid = ~tx_muted;
    rx_in_tvalid = 4'hF;
  endfunction

  task automatic half_edge();
    @(half_tick);
  endtask

  task automatic wait_slot(int target);
    while (slot < target) begin
      half_edge();
    end
  endtask

  // ---------------------------------------------------------------------
  // Arithmetic of the specification
  // ---------------------------------------------------------------------

  function automatic longint rnd(longint x, int s);
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int w);
    longint high;
    longint low;
    high = (longint'(1) <<< (w - 1)) - 1;
    low = -(longint'(1) <<< (w - 1));
    return (x > high) ? high : ((x < low) ? low : x);
  endfunction

  // Basis term t of TX sample n, zero before sample 0 and for a muted path
  function automatic void basis(int n, int t, output longint b_i, output longint b_q);
    longint a_i;
    longint a_q;
    longint c_i;
    longint c_q;
    longint p_i;
    longint p_q;
    int a;
    int c;
    b_i = 0;
    b_q = 0;
    if (n < 0) begin
      return;
    end
    a = PATH_A[t];
    c = PATH_C[t];
    a_i = tx_muted[a] ? 0 : longint'(tx_i[n][a]);
    a_q = tx_muted[a] ? 0 : longint'(tx_q[n][a]);
    c_i = tx_muted[c] ? 0 : longint'(tx_i[n][c]);
    c_q = tx_muted[c] ? 0 : longint'(tx_q[n][c]);
    p_i = rnd(a_i * a_i - a_q * a_q, 15);
    p_q = rnd(a_i * a_q + a_q * a_i, 15);
    b_i = sat(rnd(p_i * c_i + p_q * c_q, 19), 12);
    b_q = sat(rnd(p_q * c_i - p_i * c_q, 19), 12);
  endfunction

  // Partial sum of channel c, term t, lag index j over one window, with every coefficient 0
  function automatic void window_sum(int c, int window, int t, int j, output longint sum_i, output longint sum_q);
    sum_i = 0;
    sum_q = 0;
    for (int n = 64 * window; n < 64 * window + 64; n++) begin
      longint b_i;
      longint b_q;
      longint sign_i;
      longint sign_q;
      basis(n - 3 - j, t, b_i, b_q);
      sign_i = (b_i < 0) ? -1 : 1;
      sign_q = (b_q < 0) ? -1 : 1;
      sum_i += longint'(rx_i[n][c]) * sign_i + longint'(rx_q[n][c]) * sign_q;
      sum_q += longint'(rx_q[n][c]) * sign_i - longint'(rx_i[n][c]) * sign_q;
    end
  endfunction

  // Corrected sample n of channel c with tap 0 at 2^22 and every other tap 0, at lag d
  function automatic bit fits(int c, int n, int d);
    longint b_i;
    longint b_q;
    basis(n - d, 0, b_i, b_q);
    return out_valid[n][c] && longint'(out_i[n][c]) == sat(longint'(rx_i[n][c]) - 16 * b_i, 16)
           && longint'(out_q[n][c]) == sat(longint'(rx_q[n][c]) - 16 * b_q, 16);
  endfunction

  // ---------------------------------------------------------------------
  // Bus transfers
  // ---------------------------------------------------------------------

  int write_edge = -1;
  int read_edge = -1;

  task automatic bus_timeout(string what);
    fail($sformatf("AXI4-Lite %s timed out", what));
    $display("BENCH FAIL %s: AXI4-Lite %s timed out", test_name, what);
    $finish;
  endtask

  // Write one register, address and data together; returns at the edge that takes the response
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    int waited;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      half_edge();
      if (q_awready && q_wready) begin
        break;
      end
      if (++waited > 200) bus_timeout($sformatf("write of %h", address));
    end
    write_edge = core_edges;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    forever begin
      half_edge();
      if (q_bvalid) begin
        break;
      end
      if (++waited > 200) bus_timeout($sformatf("response to the write of %h", address));
    end
  endtask

  // Read one register, offered at once; returns at the edge that takes the data
  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      half_edge();
      if (q_arready) begin
        break;
      end
      if (++waited > 200) bus_timeout($sformatf("read of %h", address));
    end
    read_edge = core_edges;
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      half_edge();
      if (q_rvalid) begin
        break;
      end
      if (++waited > 2000) bus_timeout($sformatf("data of the read of %h", address));
    end
    data = q_rdata;
  endtask

  task automatic wait_refine_idle(string label);
    logic [31:0] status;
    for (int polls = 0; ; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == 3'b000) begin
        break;
      end
      if (polls > 4000) begin
        fail($sformatf("%s: STATUS still %h", label, status));
        break;
      end
      repeat (32) half_edge();
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Assert rst_n before the first clk_core edge, as at power-up, and release it in the low phase
  task automatic power_on_reset();
    #(period_ns / 8.0);
    rst_n = 1'b0;
    repeat (40) @(posedge clk_core);
    s_axil_aresetn = 1'b1;
    release_rst_n();
  endtask

  task automatic release_rst_n();
    @(negedge clk_core);
    #(0.1);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic settle_after_reset();
    logic [31:0] id;
    wait_slot(0);
    reg_read(REG_ID, id);
    lanes = int'(id[7:0]);
    lags = lanes / 2;
    note($sformatf("slot 0 at core edge %0d, ID %h, %0d lanes", slot_edge[0], id, lanes));
    wait_refine_idle("store clear after reset");
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // LAGS_LO changes with tap 0 of every channel at 2^22: every corrected
  // sample must fit the old or the new lag, and from the stated sample on the
  // new one
  int phases_seen [2] = '{0, 0};

  task automatic lag_change(int old_base, int new_base, bit offer_at_slot_edge);
    int first;
    int offset;
    int stated;
    int switch_sample [4];
    bit at_slot_edge;
    half_edge();
    while (clk_smp_out != offer_at_slot_edge) begin
      half_edge();
    end
    first = slot - 8;
    reg_write(REG_LAGS_LO, 32'(new_base));
    at_slot_edge = ((bvalid_edge - slot_edge[0]) % 4) == 0;
    phases_seen[at_slot_edge]++;
    repeat (80) half_edge();
    stated = at_slot_edge ? SWITCH_AT_SLOT_EDGE : SWITCH_AT_MID_SLOT;
    for (int c = 0; c < 4; c++) begin
      bit switched;
      switched = 1'b0;
      switch_sample[c] = -1;
      for (int n = first; n < first + 36; n++) begin
        bit old_fit;
        bit new_fit;
        old_fit = fits(c, n, 3 + old_base);
        new_fit = fits(c, n, 3 + new_base);
        if (!old_fit && !new_fit) begin
          fail($sformatf("channel %0d, base %0d to %0d: corrected sample %0d (%0d, %0d) fits neither lag %0d nor lag %0d",
                         c, old_base, new_base, n, out_i[n][c], out_q[n][c], 3 + old_base, 3 + new_base));
        end else if (switched && !new_fit) begin
          fail($sformatf("channel %0d, base %0d to %0d: corrected sample %0d uses the old lag after sample %0d used the new one",
                         c, old_base, new_base, n, switch_sample[c]));
        end else if (!switched && new_fit && !old_fit) begin
          switched = 1'b1;
          switch_sample[c] = n;
        end
      end
      if (!switched) begin
        fail($sformatf("channel %0d, base %0d to %0d: no sample uses the new lag", c, old_base, new_base));
        continue;
      end
      offset = slot_edge[switch_sample[c]] - bvalid_edge;
      if (offset != stated) begin
        fail($sformatf("channel %0d, base %0d to %0d: the first sample with the new lag starts %0d core cycles after bvalid rose, stated %0d",
                       c, old_base, new_base, offset, stated));
      end
    end
    note($sformatf("LAGS_LO %0d to %0d, bvalid rose at core edge %0d (%s): RX samples %0d, %0d, %0d, %0d are the first with the new lag, their slot starts %0d core cycles after",
                   old_base, new_base, bvalid_edge, at_slot_edge ? "a clk_smp edge" : "mid-slot", switch_sample[0],
                   switch_sample[1], switch_sample[2], switch_sample[3],
                   (switch_sample[0] >= 0) ? slot_edge[switch_sample[0]] - bvalid_edge : 0));
  endtask

  task automatic run_lag_switch();
    int base;
    int bases [4];
    settle_after_reset();
    for (int c = 0; c < 4; c++) begin
      reg_write(REG_COEF + 16'(8 * 24 * c), 32'h0040_0000);
      reg_write(REG_COEF + 16'(8 * 24 * c + 4), 32'h0);
    end
    reg_write(REG_CMD, CMD_LOAD);
    wait_refine_idle("load");
    note($sformatf("tap 0 of every channel at 2^22 from slot %0d", slot));
    wait_slot(slot + 40);
    bases = '{6, 0, lags - 3, 0};
    base = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int change = 0; change < 4; change++) begin
        lag_change(base, bases[change], ((change + pass) % 2) == 0);
        base = bases[change];
      end
    end
    if (phases_seen[0] == 0 || phases_seen[1] == 0) begin
      fail($sformatf("the write responses rose %0d times at a clk_smp edge and %0d times mid-slot, both are needed",
                     phases_seen[1], phases_seen[0]));
    end
  endtask

  // A SUMS read accepted 1 to 4 slots after the edge that ends a counted window
  // must return the sum with that window, and CH_STAT0 read 4 and 5 slots
  // after it must show the dump
  task automatic run_sums_wait();
    logic [31:0] data;
    longint total_i;
    longint total_q;
    longint sum_i;
    longint sum_q;
    int word;
    int end_edge;
    settle_after_reset();
    word = 6 * lags + lags - 2;
    wait_slot(64 + 10);
    reg_write(REG_CTRL, 32'h0000_0341);
    total_i = 0;
    total_q = 0;
    for (int trial = 0; trial < 9; trial++) begin
      int window;
      int edges;
      window = 2 + trial;
      window_sum(0, window, 6, lags - 2, sum_i, sum_q);
      total_i += sum_i;
      total_q += sum_q;
      edges = (trial < 7) ? trial + 2 : 2 * trial - 6;
      wait_slot(64 * (window + 1));
      end_edge = slot_edge[64 * (window + 1)];
      while (core_edges < end_edge + 2 * edges - 2) begin
        half_edge();
      end
      if (trial < 7) begin
        reg_read(REG_SUMS + 16'(8 * word + 4 * (trial % 2)), data);
        note($sformatf("window %0d: SUMS channel 0 word %0d %s accepted %0d core cycles after the window's end reads %0d",
                       window, word, (trial % 2) ? "Q" : "I", read_edge - end_edge, $signed(data)));
        if ($signed(data) != ((trial % 2) ? total_q : total_i)) begin
          fail($sformatf("SUMS word %0d %s accepted %0d core cycles after window %0d ended reads %0d, expected %0d with the window, %0d without it",
                         word, (trial % 2) ? "Q" : "I", read_edge - end_edge, window, $signed(data),
                         (trial % 2) ? total_q : total_i, (trial % 2) ? total_q - sum_q : total_i - sum_i));
        end
      end else begin
        reg_read(REG_CH_STAT, data);
        note($sformatf("window %0d: CH_STAT0 accepted %0d core cycles after the window's end reads %h",
                       window, read_edge - end_edge, data));
        if (!data[2]) begin
          fail($sformatf("CH_STAT0 accepted %0d core cycles after window %0d ended reads %h, without the dump",
                         read_edge - end_edge, window, data));
        end
      end
    end
  endtask

  // A refinement with TX path 1 muted ends with diag_skip set. STATUS reads
  // from the edge of the next refine command on, one every fourth clk_half
  // edge as the slave takes them, must never show the refinement busy together
  // with diag_skip. Each trial's refinement ends with diag_skip set again, for
  // the next trial, whose reads start two edges later.
  task automatic status_trial(int first_read);
    logic [31:0] status;
    int busy_seen;
    int skip_cleared;
    wait_refine_idle("refinement");
    reg_read(REG_STATUS, status);
    note($sformatf("refinement done in slot %0d, STATUS %h", slot, status));
    if (!status[3]) begin
      fail($sformatf("STATUS %h: diag_skip not set after a refinement with TX path 1 muted", status));
      return;
    end
    busy_seen = 0;
    skip_cleared = 0;
    fork
      reg_write(REG_CMD, CMD_REFINE);
      begin
        repeat (first_read) half_edge();
        for (int read = 0; read < 8; read++) begin
          reg_read(REG_STATUS, status);
          note($sformatf("STATUS read accepted %0d clk_half edges after the refine command: %h",
                         (read_edge - write_edge) / 2, status));
          if (read_edge == write_edge && (status[1] || !status[3])) begin
            fail($sformatf("STATUS read accepted with the refine command shows %h, not the state before it", status));
          end
          if (read_edge > write_edge && !status[1]) begin
            fail($sformatf("STATUS read accepted %0d clk_half edges after the refine command shows %h, without the refinement",
                           (read_edge - write_edge) / 2, status));
          end
          if (status[1] && status[3]) begin
            fail($sformatf("STATUS read accepted %0d clk_half edges after the refine command shows %h: refinement busy with diag_skip set",
                           (read_edge - write_edge) / 2, status));
          end
          busy_seen += status[1];
          skip_cleared += (read_edge > write_edge && !status[3]);
        end
      end
    join
    if (busy_seen == 0 || skip_cleared == 0) begin
      fail($sformatf("the new refinement was shown busy in %0d reads and diag_skip clear in %0d", busy_seen, skip_cleared));
    end
  endtask

  task automatic run_diag_skip();
    int first_read;
    first_read = 1;
    void'($value$plusargs("first_read=%d", first_read));
    tx_muted = 4'b0010;
    settle_after_reset();
    reg_write(REG_CTRL, 32'h0000_0040);
    reg_write(REG_CMD, CMD_REFINE);
    note($sformatf("refinement with TX path 1 muted from slot %0d", slot));
    status_trial(first_read);
    status_trial((first_read + 2) % 4);
  endtask

  // Scan shift mode entered and left in the order of the integration notes,
  // then rst_n: no assertion may fire, and the streams run as before
  task automatic corrected_equal_rx(int from, int count, string label);
    int wrong;
    wrong = errors;
    wait_slot(from + count + 8);
    for (int n = from; n < from + count; n++) begin
      for (int c = 0; c < 4; c++) begin
        if (!out_valid[n][c] || out_i[n][c] != rx_i[n][c] || out_q[n][c] != rx_q[n][c]) begin
          fail($sformatf("%s: channel %0d corrected sample %0d (%0d, %0d) is not the RX sample (%0d, %0d)", label, c, n,
                         out_i[n][c], out_q[n][c], rx_i[n][c], rx_q[n][c]));
        end
      end
    end
    note($sformatf("%s: %0d corrected samples equal the RX samples, %0d wrong", label, 4 * count, errors - wrong));
  endtask

  // Enter shift mode with the phase counters at the given phase, shift, leave
  // it and reset the block
  task automatic shift_and_reset(int phase);
    @(posedge clk_smp_out);
    repeat (phase) @(posedge clk_core);
    shift_active = 1'b1;
    core_stopped = 1'b1;
    #(2.0 * period_ns);
    scan_mode = 1'b1;
    #(SCAN_HALF_NS);
    scan_en = 1'b1;
    scan_running = 1'b1;
    repeat (SCAN_CYCLES) begin
      @(negedge scan_clk);
      scan_in = {8'($urandom), 32'($urandom)};
    end
    @(negedge scan_clk);
    scan_running = 1'b0;
    #(2.0 * SCAN_HALF_NS);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #(SCAN_HALF_NS);
    note($sformatf("shift mode entered %0d core edges after a clk_smp edge, left after %0d scan_clk cycles", phase,
                   SCAN_CYCLES));

    // Restart clk_core and reset the block
    core_stopped = 1'b0;
    @(negedge clk_core);
    #(0.1);
    rst_n = 1'b0;
    slot = -1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (20) @(posedge clk_core);
    shift_active = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      out_valid[s] = '0;
      slot_edge[s] = -1;
    end
    release_rst_n();
  endtask

  // Scan shift mode entered and left in the order of the integration notes,
  // at each divider phase, then rst_n: no assertion may fire, and the streams
  // run as before
  task automatic run_scan_shift();
    for (int phase = 0; phase < 4; phase++) begin
      settle_after_reset();
      reg_write(REG_CTRL, 32'h0000_0341);
      wait_slot(2 * 64 + 20);
      corrected_equal_rx(8, 120, (phase == 0) ? "before shift" : "after shift and rst_n");
      shift_and_reset(phase);
    end
    settle_after_reset();
    reg_write(REG_CTRL, 32'h0000_0341);
    wait_slot(2 * 64 + 20);
    corrected_equal_rx(8, 120, "after shift and rst_n");
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lag_switch";
    end
    case (test_name)
      "lag_switch": watchdog_ns = 20000.0;
      "sums_wait": watchdog_ns = 20000.0;
      "diag_skip": watchdog_ns = 600000.0;
      "scan_shift": watchdog_ns = 20000.0;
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
    case (test_name)
      "lag_switch": run_lag_switch();
      "sums_wait": run_sums_wait();
      "diag_skip": run_diag_skip();
      "scan_shift": run_scan_shift();
      default: ;
    endcase
    note($sformatf("done in slot %0d, %0d core cycles", slot, core_edges));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

endmodule
