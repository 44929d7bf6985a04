--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=gaps",
       "+test=saturation",
       "+test=resets",
-      "+test=registers"
+      "+test=registers",
+      "+test=refine_load"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,6 +19,7 @@
 Four channels with capture and refine   ``PimcModel``
 Capture buffer layout                   ``capture_memory``, ``capture_address``
 Least-squares refinement                ``refine``, ``refine_words``, ``refine_memory``
+``REFINE`` register reads               ``refine_read``
 Accumulator macro placement             ``acc_location``
 Known PIM channel and stimulus          ``pim_channel_rx``, ``random_tx``, ``corner_tx``, ``random_coefs``
 ======================================  ==========================================
@@ -39,6 +40,11 @@
 diag_skip)``, where ``sweeps`` is the ``CTRL`` field, so it runs
 ``sweeps + 1`` sweeps.
 
+``refine_read(words, address, status)`` gives the response and data of a
+``REFINE`` read at a byte address, from the 768 words and the ``STATUS``
+value that a read at the same edge returns. While bit 0, 1 or 2 is set it
+returns ``(SLVERR, 0)``, the store clear after ``rst_n`` included.
+
 A missing sample counts as 0 everywhere, and TX samples before slot 0 are 0.
 
 Running the tests
--- a/model/pimc_model.py
+++ b/model/pimc_model.py
@@ -464,6 +464,26 @@
     return words
 
 
+OKAY = 0
+SLVERR = 2
+
+
+def refine_read(words, address, status):
+    """Return (response, data) of a REFINE read at a byte address from 0x8000.
+
+    status is STATUS as a read at the same edge returns it. While bit 0, 1 or
+    2 shows a command of the refinement unit, the store clear included, the
+    read is refused with SLVERR and data 0.
+    """
+    offset = address - 0x8000
+    if offset < 0 or offset >= 8 * len(words) or offset % 4:
+        raise ValueError(f"no REFINE word at {address:#x}")
+    if status & 0x7:
+        return SLVERR, 0
+    value = words[offset // 8][(offset // 4) % 2]
+    return OKAY, value & 0xFFFFFFFF
+
+
 def refine_memory(gram, xcorr, solutions):
     """Return the three refinement macros as 256 words of 64 bits each."""
     macros = [[0] * 256 for _ in range(3)]
--- a/model/test_pimc_model.py
+++ b/model/test_pimc_model.py
@@ -444,6 +444,18 @@
         assert model.channels[c].coefs == result[2][c]
 
 
+def test_refine_read_refused_while_a_command_runs():
+    words = [(w - 384, 1000 * w) for w in range(768)]
+    assert pm.refine_read(words, 0x8000 + 8 * 5, 0x0) == (pm.OKAY, (5 - 384) & 0xFFFFFFFF)
+    assert pm.refine_read(words, 0x8000 + 8 * 767 + 4, 0x0) == (pm.OKAY, 767000)
+    for status in (0x1, 0x2, 0x4, 0x7, 0xFF0C):
+        assert pm.refine_read(words, 0x8000 + 8 * 5, status) == (pm.SLVERR, 0)
+    assert pm.refine_read(words, 0x8000, 0xFF08) == (pm.OKAY, (-384) & 0xFFFFFFFF)
+    for address in (0x7FFC, 0x9800, 0x8002):
+        with pytest.raises(ValueError):
+            pm.refine_read(words, address, 0)
+
+
 def test_lanes_range():
     assert pm.lags_for(16) == 8
     assert pm.lags_for(48) == 24
--- a/rtl/top/axil_regs.sv
+++ b/rtl/top/axil_regs.sv
@@ -313,7 +313,7 @@
             end else if (read_capture && !memory_busy) begin
               read_source <= SOURCE_CAPTURE;
               read_state  <= READ_MEMORY;
-            end else if (read_refine && !memory_busy) begin
+            end else if (read_refine && !unit_busy) begin
               read_source <= SOURCE_REFINE;
               read_state  <= READ_MEMORY;
             end else if (read_sums) begin
@@ -398,7 +398,7 @@
         coef_bus_addr  <= write_address[9:3];
         coef_bus_wdata <= {{8{write_data[23]}}, write_data[23:0], {8{coef_held_i[23]}}, coef_held_i};
       end
-      if (read_start && read_refine && !memory_busy) begin
+      if (read_start && read_refine && !unit_busy) begin
         ref_bus_en   <= 1'b1;
         ref_bus_addr <= read_address[12:3];
       end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,16 +104,24 @@
                   overflow flags. The clear command clears sums and flags but not
                   the window count. Tracking with ``mu`` 0 then saturates the
                   coefficients and sets their flags, which the clear also clears.
-``resets``        ``rst_n`` alone in mid-traffic at each of the four divider          0.9 s
-                  phases, while a read response waits with ``rready`` low. A read
-                  and a write are offered in the first cycle after each release.
-                  The streams restart at the new slot 0 and match the model, and
-                  the store, sums and channel status read as cleared.
-                  ``s_axil_aresetn`` alone in mid-traffic: twice while a ``SUMS``
-                  read waits behind a dump (its response must be dropped and the
-                  next read must return its own data), and against an accepted
-                  write, a half-accepted write and a held coefficient I part. The
-                  streams run on unchanged and the configuration is kept.
+``resets``        ``rst_n`` alone in mid-traffic, while a read response waits with    1.1 s
+                  ``rready`` low: at each of the four divider phases for exactly
+                  16 ``clk_core`` cycles, the specified minimum, and then for 9,
+                  13, 17 and 21 ``clk_core`` edges. A read and a write are offered
+                  in the first cycle after each release. The streams restart at
+                  the new slot 0 and match the model, and the store, sums and
+                  channel status read as cleared. The resets of 9 and 13 edges
+                  are shorter than the minimum, and the specification does not
+                  say what they do. They are kept as probes of the whole reset
+                  sequence, so a design that fails only these is not wrong.
+                  ``s_axil_aresetn`` alone in mid-traffic: three times while a
+                  ``SUMS`` read waits behind a dump (its response must be dropped
+                  and the next read must return its own data), and against an
+                  accepted write, a half-accepted write and a held coefficient I
+                  part. The specification gives it no minimum length, so it is
+                  held for 2 or 3 ``clk_half_out`` edges, and once for exactly 16
+                  ``clk_core`` cycles. The streams run on unchanged and the
+                  configuration is kept.
 ``registers``     Reset values of every register, read-write fields and unused        0.7 s
                   bits, the base-lag clamp, SLVERR for writes to read-only
                   registers and for unmapped addresses, the two-step coefficient
@@ -123,6 +131,21 @@
                   responses. The run ends in shift mode, entered and left in the
                   order of the integration notes, where both forwarded clocks must
                   follow ``scan_clk`` for four periods.
+``refine_load``   The refinement of the ``refine`` run, from its case files, then     6.2 s
+                  ``REFINE`` reads while ``STATUS`` bit 2 shows a load: the
+                  refinement's own load, loads by ``CMD`` bit 2 and the store
+                  clear after ``rst_n``. Such a read must return SLVERR with data
+                  0, and a read with no load shown OKAY with the model's word. A
+                  read accepted with the ``CMD`` write sees no load. Every load
+                  starts at one divider phase, a ``CMD`` write at the
+                  ``clk_half_out`` edge after a ``clk_smp_out`` edge or ``rst_n``
+                  low for 16 ``clk_core`` cycles, so it lasts the same number of
+                  edges each time. Single ``STATUS`` reads at chosen edges of
+                  repeated loads find the edges at which bit 2 rises and falls.
+                  ``REFINE`` is then read at the last edge that shows the load,
+                  which must be refused, and at the first that does not, which
+                  must return the word, and ``STATUS`` at the same two edges
+                  again shows that the load ended there once more.
 ================  ==================================================================  ========
 
 Every run also checks the following, all the time:
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -1192,13 +1192,17 @@
     s_axil_wvalid = 1'b0;
   endtask
 
+  task automatic raise_rst_n();
+    rst_n = 1'b1;
+    rst_rise_edge = core_edges;
+    launch_hold_until = core_edges + 48;
+  endtask
+
   // Release rst_n in the low phase of clk_core
   task automatic release_rst_n();
     @(negedge clk_core);
     #(0.1);
-    rst_n = 1'b1;
-    rst_rise_edge = core_edges;
-    launch_hold_until = core_edges + 48;
+    raise_rst_n();
   endtask
 
   // Assert rst_n before the first clk_core edge, at half a period, as at power-up, so that
@@ -1771,21 +1775,33 @@
     s_axil_araddr = '0;
   endtask
 
-  task automatic pulse_aresetn(int cycles);
+  // Pulse s_axil_aresetn for a number of clk_half_out edges, or with core_cycles
+  // set for exactly that many clk_core periods
+  task automatic pulse_aresetn(int cycles, int core_cycles = 0);
+    int first_edge;
     #(0.3);
     s_axil_aresetn = 1'b0;
     reads_pending = 0;
     aw_pending = 0;
     w_pending = 0;
-    repeat (cycles) @(posedge clk_half_out);
-    #(0.4);
+    first_edge = core_edges;
+    if (core_cycles > 0) begin
+      #(real'(core_cycles) * period_ns);
+      if (core_edges - first_edge != core_cycles) begin
+        fail($sformatf("s_axil_aresetn low over %0d clk_core edges, intended %0d",
+                       core_edges - first_edge, core_cycles));
+      end
+    end else begin
+      repeat (cycles) @(posedge clk_half_out);
+      #(0.4);
+    end
     s_axil_aresetn = 1'b1;
     launch_hold_until = core_edges + 16;
   endtask
 
   // s_axil_aresetn while a SUMS read waits behind a dump, then the first
   // read after the release must get its own data
-  task automatic aresetn_during_dump(int window);
+  task automatic aresetn_during_dump(int window, int core_cycles = 0);
     logic [31:0] data;
     logic [1:0] resp;
     int waited;
@@ -1804,12 +1820,13 @@
     read_address_only(sums_address(0, 5), "read-back address");
     @(posedge clk_half_out);
     outstanding = !q_rvalid;
-    note($sformatf("s_axil_aresetn asserted in slot %0d with the SUMS read %s", slot,
+    note($sformatf("s_axil_aresetn asserted in slot %0d for %s with the SUMS read %s", slot,
+                   core_cycles > 0 ? $sformatf("%0d clk_core cycles", core_cycles) : "3 clk_half_out edges",
                    outstanding ? "outstanding behind a dump" : "already answered"));
     if (!outstanding) begin
       fail("the read-back finished before s_axil_aresetn, the dropped response is untested");
     end
-    pulse_aresetn(3);
+    pulse_aresetn(3, core_cycles);
 
     // Offer the next read from the first cycle after the release
     half_edge();
@@ -1894,8 +1911,11 @@
     coef_write(3, 20, word_mem[24 * 3 + 20]);
   endtask
 
-  // rst_n while a read response waits with rready low
-  task automatic rst_n_during_read(int phase, int low_cycles);
+  // rst_n while a read response waits with rready low. It falls a number of
+  // core cycles after a clk_smp edge and stays low over low_cycles clk_core
+  // edges. With exact set it rises low_cycles periods after it fell, in the
+  // high phase of clk_core, so that it is low for exactly low_cycles cycles.
+  task automatic rst_n_during_read(int phase, int low_cycles, bit exact = 1'b0);
     int waited;
     half_edge();
     s_axil_araddr = REG_CTRL;
@@ -1923,9 +1943,21 @@
     note($sformatf("rst_n asserted %0d core cycles after a clk_smp edge, in slot %0d, read response held",
                    phase, slot));
     assert_rst_n();
-    repeat (low_cycles) @(posedge clk_core);
-    s_axil_rready = 1'b1;
-    release_rst_n();
+    if (exact) begin
+      #(real'(low_cycles) * period_ns);
+      s_axil_rready = 1'b1;
+      raise_rst_n();
+    end else begin
+      repeat (low_cycles) @(posedge clk_core);
+      s_axil_rready = 1'b1;
+      release_rst_n();
+    end
+    note($sformatf("rst_n released after %0d clk_core edges%s", rst_rise_edge - rst_fall_edge,
+                   exact ? $sformatf(", %0.4f ns", real'(low_cycles) * period_ns) : ""));
+    if (rst_rise_edge - rst_fall_edge != low_cycles) begin
+      fail($sformatf("rst_n low over %0d clk_core edges, intended %0d", rst_rise_edge - rst_fall_edge,
+                     low_cycles));
+    end
   endtask
 
   // First accesses after rst_n: a read and a write offered in the first cycle
@@ -1947,7 +1979,8 @@
     int start;
     int first_length;
     int after_length;
-    int phases [4] = '{1, 0, 2, 3};
+    int phases [8] = '{1, 0, 2, 3, 1, 0, 2, 3};
+    int low_cycles [8] = '{16, 16, 16, 16, 9, 13, 17, 21};
     logic [31:0] data;
     load_case("resets");
     start = int'(prm(4));
@@ -1965,10 +1998,15 @@
     ctrl_in_window(int'(prm(5)), prm(6));
     wait_slot(start + 300);
 
-    // rst_n at each divider phase; the neighbors keep offering samples
+    // rst_n at each divider phase, first for exactly the specified minimum of
+    // 16 core cycles, then for 9 and 13 edges, which is shorter than the
+    // minimum, and for 17 and 21. The neighbors keep offering samples.
     foreach (phases[k]) begin
-      rst_n_during_read(phases[k], 9 + 4 * k);
-      if (k < 3) begin
+      if (low_cycles[k] < 16) begin
+        note("rst_n shorter than the specified minimum, outside the specification");
+      end
+      rst_n_during_read(phases[k], low_cycles[k], low_cycles[k] == 16);
+      if (k < 7) begin
         play(0, first_length, after_length, first_length);
       end else begin
         play(start, first_length + after_length, first_length, first_length + after_length);
@@ -1977,17 +2015,15 @@
       wait_slot(0);
       note($sformatf("streams restarted, slot 0 in cycle %0d", slot0_cycle));
       wait_refine_idle("store clear after rst_n");
-      if (k == 0) begin
-        reg_expect(REG_COEF, 32'h0, "COEF store after rst_n");
-        wait_channels_idle("clear after rst_n");
-        pair_expect(sums_address(0, 7), 64'h0, "long-term sum after rst_n");
-        pair_expect(sums_address(3, COEF_WORD + 2), 64'h0, "coefficient in force after rst_n");
-        for (int c = 0; c < 4; c++) begin
-          reg_expect(REG_CH_STAT + 16'(4 * c), 32'h0, $sformatf("CH_STAT%0d after rst_n", c));
-        end
+      reg_expect(REG_COEF, 32'h0, "COEF store after rst_n");
+      wait_channels_idle("clear after rst_n");
+      pair_expect(sums_address(0, 7), 64'h0, "long-term sum after rst_n");
+      pair_expect(sums_address(3, COEF_WORD + 2), 64'h0, "coefficient in force after rst_n");
+      for (int c = 0; c < 4; c++) begin
+        reg_expect(REG_CH_STAT + 16'(4 * c), 32'h0, $sformatf("CH_STAT%0d after rst_n", c));
       end
-      if (k < 3) begin
-        wait_slot(100 + 40 * k);
+      if (k < 7) begin
+        wait_slot(100 + 20 * k);
       end
     end
 
@@ -2004,6 +2040,7 @@
     pair_expect(coef_address(1, 5), word_mem[24 + 5], "COEF store kept across s_axil_aresetn");
     aresetn_during_writes();
     aresetn_during_dump((start + 447) / 64);
+    aresetn_during_dump((start + 575) / 64, 16);
     wait_play_done();
     wait_smp_cycles(8);
     reg_read(REG_CH_STAT, data);
@@ -2011,6 +2048,394 @@
     report_stream(1'b0);
   endtask
 
+  // ---------------------------------------------------------------------
+  // REFINE reads against loads
+  // ---------------------------------------------------------------------
+
+  // Reads made during one load, with the clk_half_out edge that accepted
+  // each, counted from the start of the load
+  int probe_edge [$];
+  logic [15:0] probe_address [$];
+  logic [1:0] probe_resp [$];
+  logic [31:0] probe_data [$];
+  int probe_write_edge = -1;
+  int probe_b_edge = -1;
+  int refine_first_word = 0;
+
+  // Addressed half of a refinement memory word, from the model
+  function automatic logic [31:0] refine_part(logic [15:0] address);
+    logic [63:0] word;
+    word = word_mem[refine_first_word + int'((address - REG_REFINE) >> 3)];
+    return address[2] ? word[63:32] : word[31:0];
+  endfunction
+
+  // Address of read k, a word whose addressed half is not 0, so that the
+  // data of a refused read cannot pass for the word
+  function automatic logic [15:0] refine_address(int k);
+    int w;
+    logic [15:0] address;
+    w = (97 * k + 11) % REFINE_WORDS;
+    for (int step = 0; step < REFINE_WORDS; step++) begin
+      address = REG_REFINE + 16'(8 * ((w + step) % REFINE_WORDS)) + ((k % 2 == 1) ? 16'd4 : 16'd0);
+      if (refine_part(address) != '0) begin
+        return address;
+      end
+    end
+    return REG_REFINE;
+  endfunction
+
+  // Start a load and read during it. With from_reset clear, CMD bit 2 is
+  // written at the clk_half_out edge after a clk_smp_out edge, so that every
+  // load begins at one divider phase, and edge 0 accepts the write. With
+  // from_reset set, rst_n is held low for 16 clk_core cycles at one divider
+  // phase, and edge 1 is the first clk_half_out edge after the release. The
+  // first read is offered so that it is accepted at edge offset (with the
+  // write for offset 0). With train set, reads follow back to back until
+  // three have been accepted from edge until_edge on, or with until_edge
+  // below 0 until three have found no load; otherwise a single read is made.
+  task automatic load_reads(bit from_reset, int offset, bit status, bit train, int until_edge,
+                            string label);
+    int base;
+    int edge_count;
+    int index;
+    int accepted;
+    int idle_reads;
+    int late_reads;
+    bit write_open;
+    bit address_open;
+    bit reading;
+    bit more;
+    logic [15:0] address;
+    probe_edge.delete();
+    probe_address.delete();
+    probe_resp.delete();
+    probe_data.delete();
+    probe_write_edge = -1;
+    probe_b_edge = -1;
+    write_open = 1'b0;
+    address_open = 1'b0;
+    reading = 1'b0;
+    index = 0;
+    accepted = -1;
+    idle_reads = 0;
+    late_reads = 0;
+    s_axil_rready = 1'b1;
+    s_axil_bready = 1'b1;
+
+    // Start the load
+    if (!from_reset) begin
+      do half_edge(); while (!clk_smp_out);
+      s_axil_awaddr = REG_CMD;
+      s_axil_wdata = CMD_LOAD;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid = 1'b1;
+      write_open = 1'b1;
+      base = half_edges + 1;
+    end else begin
+      @(posedge clk_smp_out);
+      @(posedge clk_core);
+      #(0.13);
+      assert_rst_n();
+      #(16.0 * period_ns);
+      raise_rst_n();
+      base = half_edges;
+    end
+
+    // Step through the clk_half_out edges, handshakes judged as at each edge
+    edge_count = 0;
+    forever begin
+      more = !train ? probe_edge.size() == 0 : until_edge >= 0 ? late_reads < 3 : idle_reads < 3;
+      if (!address_open && !reading && more && (index > 0 || half_edges - base >= offset - 1)) begin
+        address = status ? REG_STATUS : refine_address(index);
+        s_axil_araddr = address;
+        s_axil_arvalid = 1'b1;
+        address_open = 1'b1;
+      end
+      if (!write_open && !address_open && !reading && !more && (from_reset || probe_b_edge >= 0)) begin
+        break;
+      end
+      half_edge();
+      if (++edge_count > 4000) begin
+        axi_timed_out($sformatf("%s reads", label));
+      end
+      if (write_open && q_awready && q_wready) begin
+        probe_write_edge = half_edges - base;
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+        s_axil_awaddr = '0;
+        s_axil_wdata = '0;
+        write_open = 1'b0;
+      end
+      if (q_bvalid && probe_b_edge < 0) begin
+        probe_b_edge = half_edges - base;
+        if (q_bresp != OKAY) begin
+          fail($sformatf("%s: CMD load returned %0d", label, q_bresp));
+        end
+      end
+      if (reading && q_rvalid) begin
+        probe_edge.push_back(accepted);
+        probe_address.push_back(address);
+        probe_resp.push_back(q_rresp);
+        probe_data.push_back(q_rdata);
+        if (status ? (q_rresp == OKAY && !q_rdata[2]) : (q_rresp == OKAY)) begin
+          idle_reads++;
+        end
+        if (until_edge >= 0 && accepted >= until_edge) begin
+          late_reads++;
+        end
+        reading = 1'b0;
+        index++;
+      end
+      if (address_open && q_arready) begin
+        accepted = half_edges - base;
+        s_axil_arvalid = 1'b0;
+        address_open = 1'b0;
+        reading = 1'b1;
+      end
+    end
+    s_axil_araddr = '0;
+    if (!from_reset && probe_write_edge != 0) begin
+      fail($sformatf("%s: CMD load accepted at edge %0d, planned at edge 0", label, probe_write_edge));
+    end
+    if (!train && probe_edge[0] != offset) begin
+      fail($sformatf("%s: read accepted at edge %0d, planned at edge %0d", label, probe_edge[0], offset));
+    end
+    wait_refine_idle(label);
+  endtask
+
+  // Judge the REFINE reads of one load: refused (SLVERR, data 0) from edge
+  // shown_from to edge shown_to - 1, where STATUS shows the load, otherwise
+  // OKAY with the addressed word
+  function automatic int refine_reads_expect(int shown_from, int shown_to, string label);
+    int refused;
+    refused = 0;
+    foreach (probe_edge[k]) begin
+      if (probe_edge[k] >= shown_from && probe_edge[k] < shown_to) begin
+        refused++;
+        if (probe_resp[k] != SLVERR || probe_data[k] != '0) begin
+          fail($sformatf("%s: REFINE read of %h at edge %0d, while STATUS shows the load, returned %0d with %h, expected SLVERR with 0",
+                         label, probe_address[k], probe_edge[k], probe_resp[k], probe_data[k]));
+        end
+      end else if (probe_resp[k] != OKAY || probe_data[k] != refine_part(probe_address[k])) begin
+        fail($sformatf("%s: REFINE read of %h at edge %0d, with no load shown, returned %0d with %h, expected OKAY with %h",
+                       label, probe_address[k], probe_edge[k], probe_resp[k], probe_data[k],
+                       refine_part(probe_address[k])));
+      end
+    end
+    return refused;
+  endfunction
+
+  // Bit 2 of the single STATUS read of a load
+  function automatic bit probe_shows_load(string label);
+    if (probe_resp[0] != OKAY) begin
+      fail($sformatf("%s: STATUS read returned %0d", label, probe_resp[0]));
+    end
+    return probe_data[0][2];
+  endfunction
+
+  // Find the edges at which STATUS bit 2 rises and falls for one kind of
+  // load, from single reads at chosen edges of repeated loads, then read
+  // REFINE at the edges on either side of each
+  task automatic load_boundaries(bit from_reset, string kind);
+    int shown_from;
+    int shown_to;
+    int last_shown;
+    int first_clear;
+    int refused;
+    logic [1:0] last_resp;
+    logic [31:0] last_data;
+    string label;
+
+    // A read accepted with the CMD write sees no command
+    shown_from = 1;
+    if (!from_reset) begin
+      label = {kind, ", read with the CMD write"};
+      load_reads(1'b0, 0, 1'b1, 1'b0, -1, label);
+      if (probe_shows_load(label)) begin
+        fail($sformatf("%s: STATUS %h shows the load", label, probe_data[0]));
+      end
+      load_reads(1'b0, 0, 1'b0, 1'b0, -1, label);
+      void'(refine_reads_expect(1, 1 << 20, label));
+
+      // First edge at which STATUS shows the load
+      shown_from = -1;
+      for (int offset = 1; offset <= 8 && shown_from < 0; offset++) begin
+        load_reads(1'b0, offset, 1'b1, 1'b0, -1, $sformatf("%s, STATUS at edge %0d", kind, offset));
+        if (probe_shows_load(kind)) begin
+          shown_from = offset;
+        end
+      end
+      if (shown_from < 0) begin
+        fail($sformatf("%s: STATUS bit 2 not set within 8 edges of the CMD write", kind));
+        return;
+      end
+      note($sformatf("%s: STATUS bit 2 reads 0 at edge %0d and 1 at edge %0d, write response at edge %0d",
+                     kind, shown_from - 1, shown_from, probe_b_edge));
+      if (shown_from > probe_b_edge + 1) begin
+        fail($sformatf("%s: STATUS shows the load only at edge %0d, after the write response at edge %0d",
+                       kind, shown_from, probe_b_edge));
+      end
+      if (shown_from > 1) begin
+        label = {kind, ", REFINE before the load shows"};
+        load_reads(1'b0, shown_from - 1, 1'b0, 1'b0, -1, label);
+        void'(refine_reads_expect(shown_from, 1 << 20, label));
+      end
+      label = {kind, ", REFINE as the load shows"};
+      load_reads(1'b0, shown_from, 1'b0, 1'b0, -1, label);
+      void'(refine_reads_expect(shown_from, 1 << 20, label));
+    end
+
+    // STATUS back to back until the load ends
+    label = {kind, ", STATUS reads"};
+    load_reads(from_reset, shown_from, 1'b1, 1'b1, -1, label);
+    if (from_reset && probe_edge[0] != 20) begin
+      fail($sformatf("%s: first read after rst_n accepted at clk_half_out edge %0d, expected the 20th",
+                     label, probe_edge[0]));
+    end
+    last_shown = -1;
+    first_clear = 1 << 20;
+    foreach (probe_edge[k]) begin
+      if (probe_data[k][2] && probe_edge[k] > last_shown) last_shown = probe_edge[k];
+      if (!probe_data[k][2] && probe_edge[k] < first_clear) first_clear = probe_edge[k];
+    end
+    if (last_shown < 0 || last_shown > first_clear) begin
+      fail($sformatf("%s: bit 2 last read 1 at edge %0d and first 0 at edge %0d", label, last_shown,
+                     first_clear));
+      return;
+    end
+
+    // Single reads at each edge between
+    shown_to = first_clear;
+    for (int offset = last_shown + 1; offset < first_clear; offset++) begin
+      load_reads(from_reset, offset, 1'b1, 1'b0, -1, $sformatf("%s, STATUS at edge %0d", kind, offset));
+      if (!probe_shows_load(kind)) begin
+        shown_to = offset;
+        break;
+      end
+    end
+    note($sformatf("%s: STATUS bit 2 reads 1 at edge %0d and 0 at edge %0d", kind, shown_to - 1, shown_to));
+
+    // REFINE back to back through the load
+    label = {kind, ", REFINE reads"};
+    load_reads(from_reset, shown_from, 1'b0, 1'b1, shown_to, label);
+    refused = refine_reads_expect(shown_from, shown_to, label);
+    note($sformatf("%s: %0d REFINE reads, %0d of them while the load shows, from edge %0d to %0d",
+                   label, probe_edge.size(), refused, probe_edge[0], probe_edge[probe_edge.size() - 1]));
+    if (refused == 0) begin
+      fail($sformatf("%s: no REFINE read while the load shows", label));
+    end
+
+    // REFINE in the last cycle of the load and the first after it
+    label = {kind, ", REFINE at the last edge of the load"};
+    load_reads(from_reset, shown_to - 1, 1'b0, 1'b0, -1, label);
+    void'(refine_reads_expect(shown_from, shown_to, label));
+    last_resp = probe_resp[0];
+    last_data = probe_data[0];
+    label = {kind, ", REFINE at the first edge after the load"};
+    load_reads(from_reset, shown_to, 1'b0, 1'b0, -1, label);
+    void'(refine_reads_expect(shown_from, shown_to, label));
+    note($sformatf("%s: REFINE read at edge %0d returned %0d with %h, at edge %0d %0d with %h (word %h)",
+                   kind, shown_to - 1, last_resp, last_data, shown_to, probe_resp[0], probe_data[0],
+                   refine_part(probe_address[0])));
+
+    // The same two edges through STATUS again, so the load ended at the same edge
+    load_reads(from_reset, shown_to - 1, 1'b1, 1'b0, -1, {kind, ", STATUS again"});
+    if (!probe_shows_load(kind)) begin
+      fail($sformatf("%s: STATUS bit 2 reads 0 at edge %0d on a later load", kind, shown_to - 1));
+    end
+    load_reads(from_reset, shown_to, 1'b1, 1'b0, -1, {kind, ", STATUS again"});
+    if (probe_shows_load(kind)) begin
+      fail($sformatf("%s: STATUS bit 2 reads 1 at edge %0d on a later load", kind, shown_to));
+    end
+  endtask
+
+  // Refinement, then REFINE reads during the loads that STATUS bit 2 shows
+  task automatic run_refine_load();
+    int command_slot;
+    int candidates;
+    int found;
+    int polls;
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [15:0] final_address [$];
+    logic [1:0] final_resp [$];
+    logic [31:0] final_data [$];
+    logic [31:0] final_next [$];
+    load_case("refine");
+    command_slot = int'(prm(4));
+    candidates = int'(prm(5));
+    play(0, 0, int'(prm(0)), 0);
+    settle_after_reset();
+    check_id();
+    write_lags();
+    for (int i = 0; i < TAPS; i++) begin
+      coef_write(2, i, word_mem[48 + i]);
+    end
+    wait_slot(command_slot);
+    reg_write(REG_CMD, CMD_REFINE);
+    note($sformatf("refine command accepted in slot %0d", slot));
+
+    // Poll the refinement, and read REFINE whenever STATUS shows a load
+    polls = 0;
+    forever begin
+      reg_read(REG_STATUS, status);
+      if (final_address.size() > final_next.size()) begin
+        final_next.push_back(status);
+      end
+      if (status[2:0] == 3'b000) begin
+        break;
+      end
+      if (status[2]) begin
+        final_address.push_back(refine_address(final_address.size()));
+        axi_read(final_address[final_address.size() - 1], data, resp);
+        final_resp.push_back(resp);
+        final_data.push_back(data);
+      end else begin
+        repeat (16) @(posedge clk_half_out);
+      end
+      if (++polls > 20000) begin
+        fail($sformatf("refinement: STATUS still busy (%h)", status));
+        break;
+      end
+    end
+    note($sformatf("refinement done in slot %0d, %0d REFINE reads while STATUS showed its load",
+                   slot, final_address.size()));
+    find_capture(command_slot, candidates, found);
+    if (found < 0) begin
+      report_stream(1'b0);
+      return;
+    end
+    refine_first_word = int'(prm(7)) + found * int'(prm(6));
+    for (int w = 0; w < REFINE_WORDS; w += 191) begin
+      pair_expect(REG_REFINE + 16'(8 * w), word_mem[refine_first_word + w], $sformatf("REFINE word %0d", w));
+    end
+
+    // Reads during the refinement's own load: refused, or the load had ended
+    if (final_address.size() == 0) begin
+      fail("no REFINE read while STATUS showed the refinement's load");
+    end
+    while (final_next.size() < final_address.size()) begin
+      final_next.push_back(32'h4);
+    end
+    foreach (final_address[k]) begin
+      if (final_resp[k] == SLVERR && final_data[k] != '0) begin
+        fail($sformatf("refinement's load: refused REFINE read of %h returned data %h", final_address[k],
+                       final_data[k]));
+      end else if (final_resp[k] == OKAY && (final_next[k][2] || final_data[k] != refine_part(final_address[k]))) begin
+        fail($sformatf("refinement's load: REFINE read of %h returned OKAY with %h (word %h), next STATUS %h",
+                       final_address[k], final_data[k], refine_part(final_address[k]), final_next[k]));
+      end else if (final_resp[k] != OKAY && final_resp[k] != SLVERR) begin
+        fail($sformatf("refinement's load: REFINE read of %h returned %0d", final_address[k], final_resp[k]));
+      end
+    end
+
+    // Loads by command, then the store clear after rst_n
+    load_boundaries(1'b0, "CMD load");
+    load_boundaries(1'b1, "store clear after rst_n");
+    report_stream(1'b0);
+  endtask
+
   // Register access, responses and back-pressure
   task automatic run_registers();
     logic [31:0] data;
@@ -2330,6 +2755,7 @@
       "saturation": watchdog_ns = 200000.0;
       "resets": watchdog_ns = 60000.0;
       "registers": watchdog_ns = 60000.0;
+      "refine_load": watchdog_ns = 400000.0;
       default: begin
         $display("BENCH FAIL unknown run %s", test_name);
         $finish;
@@ -2356,6 +2782,7 @@
       "saturation": run_saturation();
       "resets": run_resets();
       "registers": run_registers();
+      "refine_load": run_refine_load();
       default: ;
     endcase
     report_clocks();
