// Channel fault regression testbench
module fault_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 48;

  localparam int LAGS = LANES / 2;
  localparam int WORDS = 8 * LAGS;
  localparam int TERMS = 8;
  localparam int TAPS = 24;
  localparam int COEF_WORD = 192;
  localparam int SLOTS = 4096;
  localparam real DRIVE_NS = 0.2;

  // RX sample n uses the basis driven in slot n - lag + 4, because the top's
  // broadcast register holds TX sample n in slot n + 4
  localparam int BASIS_AHEAD = 4;

  // First RX sample that uses a new base lag, as the start of its slot in core
  // cycles from the clk_half edge that takes cfg_base_lag: tap 0 of the term
  // from the slot that ends at the first clk_smp edge at or after the taking
  // edge, and tap k of the term k samples later
  localparam int SWITCH_AT_SLOT_EDGE = -4;
  localparam int SWITCH_AT_MID_SLOT = -2;
  localparam int SWITCH_TAP_STEP = 4;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic div_sync = 1'b0;
  logic [191:0] basis_data = '0;
  logic [15:0] basis_sign_a = '0;
  logic [15:0] basis_sign_b = '0;
  logic basis_valid = 1'b0;
  logic coef_valid = 1'b0;
  logic [4:0] coef_addr = '0;
  logic [63:0] coef_data = '0;
  logic cfg_corr_en = 1'b0;
  logic cfg_track_en = 1'b0;
  logic [3:0] cfg_mu = 4'd0;
  logic [39:0] cfg_base_lag = '0;
  logic cfg_acc_clear = 1'b0;
  logic acc_rd_req = 1'b0;
  logic [7:0] acc_rd_addr = '0;
  logic acc_rd_valid;
  logic [63:0] acc_rd_data;
  logic [31:0] rx_tap_data;
  logic rx_tap_valid;
  logic [15:0] status;
  logic [31:0] rx_in_tdata = '0;
  logic rx_in_tvalid = 1'b0;
  logic rx_in_tready;
  logic [31:0] rx_out_tdata;
  logic rx_out_tvalid;
  logic [7:0] scan_out;

  pimc_channel #(
    .LANES (LANES)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .div_sync      (div_sync),
    .basis_data    (basis_data),
    .basis_sign_a  (basis_sign_a),
    .basis_sign_b  (basis_sign_b),
    .basis_valid   (basis_valid),
    .coef_valid    (coef_valid),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .cfg_corr_en   (cfg_corr_en),
    .cfg_track_en  (cfg_track_en),
    .cfg_mu        (cfg_mu),
    .cfg_base_lag  (cfg_base_lag),
    .cfg_acc_clear (cfg_acc_clear),
    .acc_rd_req    (acc_rd_req),
    .acc_rd_addr   (acc_rd_addr),
    .acc_rd_valid  (acc_rd_valid),
    .acc_rd_data   (acc_rd_data),
    .rx_tap_data   (rx_tap_data),
    .rx_tap_valid  (rx_tap_valid),
    .status        (status),
    .rx_in_tdata   (rx_in_tdata),
    .rx_in_tvalid  (rx_in_tvalid),
    .rx_in_tready  (rx_in_tready),
    .rx_out_tdata  (rx_out_tdata),
    .rx_out_tvalid (rx_out_tvalid),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "";
  real period_ns = 0.7092;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH %s at %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  // Stimulus and what the channel gave, by slot
  logic signed [15:0] rx_i [SLOTS];
  logic signed [15:0] rx_q [SLOTS];
  logic signed [11:0] basis_i [SLOTS][TERMS];
  logic signed [11:0] basis_q [SLOTS][TERMS];
  logic signed [15:0] out_i [SLOTS];
  logic signed [15:0] out_q [SLOTS];
  logic out_valid [SLOTS];
  logic [15:0] status_seen [SLOTS];
  int slot_edge [SLOTS];

  // Draw the stimulus, with the broadcast zero before TX sample 0 as the top sends it
  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      rx_i[s] = 16'($urandom);
      rx_q[s] = 16'($urandom);
      for (int t = 0; t < TERMS; t++) begin
        basis_i[s][t] = (s < BASIS_AHEAD) ? 12'sd0 : 12'($urandom);
        basis_q[s][t] = (s < BASIS_AHEAD) ? 12'sd0 : 12'($urandom);
      end
      out_valid[s] = 1'b0;
      status_seen[s] = '0;
      slot_edge[s] = -1;
    end
  end

  // Core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The top's phase counter and div_sync, and the work of each divided edge
  // The bench drives every input DRIVE_NS after the edge that launches it, as
  // a register of the top would, and reads the outputs of the cycle then.
  int core_edges = 0;
  int top_phase = 0;
  int slot = -1;
  int half_edges = 0;
  int reads_returned = 0;
  logic [63:0] read_data = '0;
  int read_edge = -1;
  event half_tick;

  always @(posedge clk_core) begin
    core_edges++;
    top_phase = (top_phase + 1) % 4;
    #(DRIVE_NS);
    div_sync = (top_phase == 3);
    if (top_phase == 0) begin
      slot_work();
    end
    if (top_phase % 2 == 0) begin
      half_edges++;
      if (acc_rd_valid) begin
        reads_returned++;
        read_data = acc_rd_data;
        read_edge = core_edges;
      end
      -> half_tick;
    end
  end

  // Count slots from the first cycle with rx_in_tready, record the outputs and drive the streams
  function automatic void slot_work();
    if (!rst_core_n) begin
      slot = -1;
      return;
    end
    if (slot >= 0) begin
      slot++;
    end else if (rx_in_tready) begin
      slot = 0;
      note($sformatf("slot 0 at core edge %0d", core_edges));
    end
    if (slot < 0 || slot >= SLOTS) begin
      return;
    end
    slot_edge[slot] = core_edges;
    status_seen[slot] = status;
    if (slot >= 6) begin
      out_i[slot - 6] = rx_out_tdata[15:0];
      out_q[slot - 6] = rx_out_tdata[31:16];
      out_valid[slot - 6] = rx_out_tvalid;
    end
    rx_in_tdata = {rx_q[slot], rx_i[slot]};
    rx_in_tvalid = 1'b1;
    for (int t = 0; t < TERMS; t++) begin
      basis_data[24 * t +: 24] = {basis_q[slot][t], basis_i[slot][t]};
      basis_sign_a[2 * t] = basis_i[slot][t][11];
      basis_sign_a[2 * t + 1] = basis_q[slot][t][11];
    end
    basis_sign_b = basis_sign_a;
    basis_valid = 1'b1;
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
    return (s == 0) ? x : ((x + (longint'(1) <<< (s - 1))) >>> s);
  endfunction

  function automatic longint sat(longint x, int w);
    longint high;
    longint low;
    high = (longint'(1) <<< (w - 1)) - 1;
    low = -(longint'(1) <<< (w - 1));
    return (x > high) ? high : ((x < low) ? low : x);
  endfunction

  // Partial sum of term t at lag index j over one window, from the residuals
  // that the coefficients in force give (zero in every window summed here)
  function automatic void window_sum(int window, int t, int j, output longint sum_i, output longint sum_q);
    sum_i = 0;
    sum_q = 0;
    for (int n = 64 * window; n < 64 * window + 64; n++) begin
      int b;
      longint sign_i;
      longint sign_q;
      b = n - 3 - j + BASIS_AHEAD;
      sign_i = (b >= 0 && basis_i[b][t] < 0) ? -1 : 1;
      sign_q = (b >= 0 && basis_q[b][t] < 0) ? -1 : 1;
      sum_i += longint'(rx_i[n]) * sign_i + longint'(rx_q[n]) * sign_q;
      sum_q += longint'(rx_q[n]) * sign_i - longint'(rx_i[n]) * sign_q;
    end
  endfunction

  // Corrected sample n with the given coefficients and tap lags
  function automatic void corrected(int n, longint coef_i [TAPS], longint coef_q [TAPS], int lag [TAPS],
                                    output longint out_re, output longint out_im);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      int t;
      int b;
      longint c_i;
      longint c_q;
      t = tap / 3;
      b = n - lag[tap] + BASIS_AHEAD;
      c_i = coef_i[tap] >>> 8;
      c_q = coef_q[tap] >>> 8;
      if (b >= 0) begin
        acc_i += c_i * longint'(basis_i[b][t]) - c_q * longint'(basis_q[b][t]);
        acc_q += c_i * longint'(basis_q[b][t]) + c_q * longint'(basis_i[b][t]);
      end
    end
    out_re = sat(longint'(rx_i[n]) - sat(rnd(acc_i, 10), 16), 16);
    out_im = sat(longint'(rx_q[n]) - sat(rnd(acc_q, 10), 16), 16);
  endfunction

  function automatic bit fits(int n, longint coef_i [TAPS], longint coef_q [TAPS], int lag [TAPS]);
    longint out_re;
    longint out_im;
    corrected(n, coef_i, coef_q, lag, out_re, out_im);
    return out_valid[n] && longint'(out_i[n]) == out_re && longint'(out_q[n]) == out_im;
  endfunction

  // Tap lags of the base lags of term 0, the other terms at base 0
  function automatic void term0_lags(int base, output int lag [TAPS]);
    for (int tap = 0; tap < TAPS; tap++) begin
      lag[tap] = 3 + ((tap < 3) ? base : 0) + tap % 3;
    end
  endfunction

  function automatic string pair(logic [63:0] value);
    return $sformatf("(%0d, %0d)", $signed(value[31:0]), $signed(value[63:32]));
  endfunction

  // ---------------------------------------------------------------------
  // Port transfers
  // ---------------------------------------------------------------------

  // Release rst_core_n at a clk_smp edge, as the top does, and wait for the channel's clear
  task automatic reset_channel();
    repeat (20) half_edge();
    while (top_phase != 0) begin
      half_edge();
    end
    rst_core_n = 1'b1;
    note("rst_core_n released");
    wait_slot(1);
    while (status_seen[slot][2]) begin
      half_edge();
      if (slot > 400) begin
        fail("the channel's clear after reset did not end");
        break;
      end
    end
    note($sformatf("clear after reset done in slot %0d", slot));
  endtask

  // Read one word: acc_rd_req for one clk_half cycle, then wait for acc_rd_valid
  task automatic read_word(int address, output logic [63:0] value);
    int returned;
    int waited;
    returned = reads_returned;
    acc_rd_req = 1'b1;
    acc_rd_addr = 8'(address);
    half_edge();
    acc_rd_req = 1'b0;
    acc_rd_addr = '0;
    waited = 0;
    while (reads_returned == returned) begin
      half_edge();
      if (++waited > 400) begin
        fail($sformatf("no acc_rd_valid for word %0d", address));
        break;
      end
    end
    value = read_data;
  endtask

  task automatic word_expect(int address, longint want_i, longint want_q, string label);
    logic [63:0] value;
    read_word(address, value);
    if ($signed(value[31:0]) != want_i || $signed(value[63:32]) != want_q) begin
      fail($sformatf("%s: word %0d reads %s, expected (%0d, %0d)", label, address, pair(value), want_i, want_q));
    end
  endtask

  // Write the 24 coefficient words, address 23 last
  task automatic load_coefficients(longint coef_i [TAPS], longint coef_q [TAPS]);
    for (int tap = 0; tap < TAPS; tap++) begin
      coef_valid = 1'b1;
      coef_addr = 5'(tap);
      coef_data = {8'd0, 24'(coef_q[tap]), 8'd0, 24'(coef_i[tap])};
      half_edge();
    end
    coef_valid = 1'b0;
    coef_addr = '0;
    coef_data = '0;
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // Every read-back word after two counted windows
  task automatic run_sums();
    longint sum_i;
    longint sum_q;
    longint more_i;
    longint more_q;
    int wrong;
    wait_slot(64 + 10);
    cfg_corr_en = 1'b1;
    wait_slot(4 * 64 + 10);
    cfg_corr_en = 1'b0;
    note("windows 2 and 3 counted");
    wait_slot(5 * 64 + 48);
    while (status_seen[slot][2]) begin
      half_edge();
    end
    if (status_seen[slot][15:3] != 13'd2 || status_seen[slot][1:0] != 2'b00) begin
      fail($sformatf("status %h after two counted windows", status_seen[slot]));
    end
    note($sformatf("reading words 0 to 255 from slot %0d", slot));
    wrong = errors;
    for (int v = 0; v < 256; v++) begin
      if (v < WORDS) begin
        window_sum(2, v / LAGS, v % LAGS, sum_i, sum_q);
        window_sum(3, v / LAGS, v % LAGS, more_i, more_q);
        sum_i += more_i;
        sum_q += more_q;
      end else begin
        sum_i = 0;
        sum_q = 0;
      end
      word_expect(v, sum_i, sum_q, (v < WORDS) ? $sformatf("sum (%0d, %0d)", v / LAGS, v % LAGS) : "word beyond the sums");
    end
    note($sformatf("256 words read, %0d wrong", errors - wrong));
  endtask

  // One tracked window with mu 3 and base lags 0: the coefficients in force and the corrected samples
  task automatic run_track();
    longint zero_i [TAPS];
    longint zero_q [TAPS];
    longint coef_i [TAPS];
    longint coef_q [TAPS];
    int lag [TAPS];
    int update_slot;
    int compared;
    int wrong;
    for (int tap = 0; tap < TAPS; tap++) begin
      window_sum(2, tap / 3, tap % 3, coef_i[tap], coef_q[tap]);
      coef_i[tap] = sat(rnd(coef_i[tap], 3), 24);
      coef_q[tap] = sat(rnd(coef_q[tap], 3), 24);
      zero_i[tap] = 0;
      zero_q[tap] = 0;
    end
    term0_lags(0, lag);
    cfg_mu = 4'd3;
    wait_slot(64 + 10);
    cfg_track_en = 1'b1;
    wait_slot(3 * 64 + 10);
    cfg_track_en = 1'b0;
    note("window 2 tracked with mu 3");
    update_slot = 2 * 64 + 112;
    wait_slot(5 * 64 + 8);

    // Coefficients in force
    wrong = errors;
    for (int tap = 0; tap < TAPS; tap++) begin
      word_expect(COEF_WORD + tap, coef_i[tap], coef_q[tap], $sformatf("coefficient %0d", tap));
    end
    note($sformatf("24 coefficients read, %0d wrong", errors - wrong));
    if (status_seen[slot][1:0] != 2'b00) begin
      fail($sformatf("status %h after the update", status_seen[slot]));
    end

    // Corrected samples before and after the switch
    compared = 0;
    wrong = errors;
    for (int n = 32; n < 5 * 64; n++) begin
      bit ok;
      if (n < update_slot) begin
        ok = fits(n, zero_i, zero_q, lag);
      end else begin
        ok = fits(n, coef_i, coef_q, lag);
      end
      compared++;
      if (!ok) begin
        fail($sformatf("corrected sample %0d (%0d, %0d, valid %0d) does not match the %s coefficients", n,
                       out_i[n], out_q[n], out_valid[n], (n < update_slot) ? "zero" : "updated"));
      end
    end
    note($sformatf("%0d corrected samples compared, %0d wrong; the update is in force from sample %0d",
                   compared, errors - wrong, update_slot));
  endtask

  // Change the base lag of term 0 after a clk_half edge, so that the next
  // edge takes it, either a clk_smp edge or the edge in the middle of a slot
  task automatic change_base(int new_base, bit at_slot_edge, output int take_edge, output int first);
    half_edge();
    while ((top_phase == 0) == at_slot_edge) begin
      half_edge();
    end
    first = slot - 8;
    cfg_base_lag[4:0] = 5'(new_base);
    take_edge = core_edges + 2;
    repeat (80) half_edge();
  endtask

  // The slot whose start is the given number of core cycles after an edge
  function automatic int slot_at(int edge_index);
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_edge[s] == edge_index) begin
        return s;
      end
    end
    return -1;
  endfunction

  // One tap at gain one: each corrected sample must fit the old or the new
  // lag, and from the stated sample on the new one
  task automatic single_tap_change(int tap, int old_base, int new_base, bit at_slot_edge, longint coef_i [TAPS],
                                   longint coef_q [TAPS]);
    int old_lag [TAPS];
    int new_lag [TAPS];
    int take_edge;
    int first;
    int switch_sample;
    int offset;
    int stated;
    bit switched;
    term0_lags(old_base, old_lag);
    term0_lags(new_base, new_lag);
    change_base(new_base, at_slot_edge, take_edge, first);
    switched = 1'b0;
    switch_sample = -1;
    for (int n = first; n < first + 36; n++) begin
      bit old_fit;
      bit new_fit;
      old_fit = fits(n, coef_i, coef_q, old_lag);
      new_fit = fits(n, coef_i, coef_q, new_lag);
      if (!old_fit && !new_fit) begin
        fail($sformatf("tap %0d, base %0d to %0d: corrected sample %0d (%0d, %0d) fits neither lag %0d nor lag %0d",
                       tap, old_base, new_base, n, out_i[n], out_q[n], old_lag[tap], new_lag[tap]));
      end else if (switched && !new_fit) begin
        fail($sformatf("tap %0d, base %0d to %0d: corrected sample %0d uses the old lag %0d after sample %0d used the new one",
                       tap, old_base, new_base, n, old_lag[tap], switch_sample));
      end else if (!switched && new_fit && !old_fit) begin
        switched = 1'b1;
        switch_sample = n;
      end
    end
    if (!switched) begin
      fail($sformatf("tap %0d, base %0d to %0d: no sample uses the new lag", tap, old_base, new_base));
      return;
    end
    offset = slot_edge[switch_sample] - take_edge;
    stated = (at_slot_edge ? SWITCH_AT_SLOT_EDGE : SWITCH_AT_MID_SLOT) + tap * SWITCH_TAP_STEP;
    note($sformatf("tap %0d, base %0d to %0d taken at core edge %0d (%s): RX sample %0d is the first with the new lag, its slot starts %0d core cycles after the taking edge",
                   tap, old_base, new_base, take_edge, at_slot_edge ? "a clk_smp edge" : "mid-slot", switch_sample, offset));
    if (offset != stated) begin
      fail($sformatf("tap %0d, base %0d to %0d: the first sample with the new lag starts %0d core cycles after the taking edge, stated %0d",
                     tap, old_base, new_base, offset, stated));
    end
  endtask

  // Three taps of term 0 at once: every corrected sample must match the
  // stated tap lags exactly
  task automatic three_tap_change(int old_base, int new_base, bit at_slot_edge, longint coef_i [TAPS],
                                  longint coef_q [TAPS]);
    int lag [TAPS];
    int take_edge;
    int first;
    int switch_sample;
    int wrong;
    change_base(new_base, at_slot_edge, take_edge, first);
    switch_sample = slot_at(take_edge + (at_slot_edge ? SWITCH_AT_SLOT_EDGE : SWITCH_AT_MID_SLOT));
    wrong = errors;
    for (int n = first; n < first + 36; n++) begin
      term0_lags(old_base, lag);
      for (int k = 0; k < 3; k++) begin
        if (n >= switch_sample + k) begin
          lag[k] = 3 + new_base + k;
        end
      end
      if (!fits(n, coef_i, coef_q, lag)) begin
        fail($sformatf("three taps, base %0d to %0d: corrected sample %0d (%0d, %0d) does not match tap lags %0d, %0d, %0d",
                       old_base, new_base, n, out_i[n], out_q[n], lag[0], lag[1], lag[2]));
      end
    end
    note($sformatf("three taps, base %0d to %0d taken at core edge %0d (%s): samples from %0d on use the new lags, %0d mismatches",
                   old_base, new_base, take_edge, at_slot_edge ? "a clk_smp edge" : "mid-slot", switch_sample + 2,
                   errors - wrong));
  endtask

  task automatic run_lag_switch();
    longint coef_i [TAPS];
    longint coef_q [TAPS];
    int bases [4];
    int base;
    bases = '{LAGS / 2 - 2, LAGS - 3, LAGS - 5, 0};

    // Tap 0, 1 and 2 of term 0 alone at 2^22, then all three together
    for (int setting = 0; setting < 4; setting++) begin
      for (int i = 0; i < TAPS; i++) begin
        coef_i[i] = (i == setting) ? (longint'(1) <<< 22) : 0;
        coef_q[i] = 0;
      end
      if (setting == 3) begin
        coef_i[0] = longint'(1) <<< 21;
        coef_i[1] = -(longint'(1) <<< 20);
        coef_i[2] = longint'(1) <<< 19;
        coef_q[2] = longint'(1) <<< 19;
      end
      load_coefficients(coef_i, coef_q);
      note((setting < 3) ? $sformatf("tap %0d at 2^22, base lags 0", setting)
                         : "taps 0 to 2 at 2^21, -2^20 and 2^19 (1 + j), base lags 0");
      wait_slot(slot + 40);

      // Four changes, each taken once at a clk_smp edge and once mid-slot
      base = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int change = 0; change < 4; change++) begin
          if (setting < 3) begin
            single_tap_change(setting, base, bases[change], ((change + pass + setting) % 2) == 0, coef_i, coef_q);
          end else begin
            three_tap_change(base, bases[change], ((change + pass) % 2) == 0, coef_i, coef_q);
          end
          base = bases[change];
        end
      end
    end
  endtask

  // A read of word 0 taken 1 to 4 slots after the edge that ends a counted
  // window must wait for that window's dump and return the sum with it.
  // Status bit 2 must be 1 from the second clk_smp edge after the window's
  // end, since status is registered on clk_smp, until the read was let
  // through: its return less the latency of a read that nothing holds.
  task automatic run_sums_wait();
    longint total_i;
    longint total_q;
    longint sum_i;
    longint sum_q;
    logic [63:0] value;
    int latency;
    int end_edge;
    int end_slot;
    int taken_edge;
    int let_through;
    string trace;
    taken_edge = core_edges + 2;
    read_word(0, value);
    latency = read_edge - taken_edge;
    note($sformatf("a read that nothing holds returns %0d core cycles after it is taken", latency));
    wait_slot(64 + 10);
    cfg_corr_en = 1'b1;
    total_i = 0;
    total_q = 0;
    for (int trial = 0; trial < 7; trial++) begin
      int window;
      window = 2 + trial;
      window_sum(window, 0, 0, sum_i, sum_q);
      total_i += sum_i;
      total_q += sum_q;
      end_slot = 64 * (window + 1);

      // Offer the request so that the clk_half edge 2 + trial edges after the window's end takes it
      wait_slot(end_slot);
      end_edge = slot_edge[end_slot];
      while (core_edges < end_edge + 2 * (trial + 2) - 2) begin
        half_edge();
      end
      taken_edge = core_edges + 2;
      read_word(0, value);
      let_through = read_edge - latency;
      note($sformatf("window %0d: word 0 taken %0d core cycles after the window's end returned %s %0d core cycles later",
                     window, taken_edge - end_edge, pair(value), read_edge - taken_edge));
      if ($signed(value[31:0]) != total_i || $signed(value[63:32]) != total_q) begin
        fail($sformatf("word 0 taken %0d core cycles after window %0d ended reads %s, expected (%0d, %0d) with the window, (%0d, %0d) without it",
                       taken_edge - end_edge, window, pair(value), total_i, total_q, total_i - sum_i, total_q - sum_q));
      end

      // Status bit 2 from the second clk_smp edge after the window's end
      wait_slot(slot + 2);
      trace = "";
      for (int s = end_slot - 2; s < slot; s++) begin
        trace = {trace, status_seen[s][2] ? "1" : "0"};
      end
      note($sformatf("window %0d: status bit 2 from slot %0d: %s", window, end_slot - 2, trace));
      for (int s = end_slot + 1; s < slot && slot_edge[s] <= let_through - 4; s++) begin
        if (!status_seen[s][2]) begin
          fail($sformatf("window %0d: status bit 2 low in slot %0d, %0d slots after the window's end, before the read was let through",
                         window, s, s - end_slot));
          break;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sums";
    end
    case (test_name)
      "sums": watchdog_ns = 20000.0;
      "track": watchdog_ns = 20000.0;
      "lag_switch": watchdog_ns = 40000.0;
      "sums_wait": watchdog_ns = 40000.0;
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
    note($sformatf("run %s, LANES %0d, clk_core period %0.4f ns", test_name, LANES, period_ns));
    reset_channel();
    case (test_name)
      "sums": run_sums();
      "track": run_track();
      "lag_switch": run_lag_switch();
      "sums_wait": run_sums_wait();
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
