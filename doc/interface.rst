Geocronite-PIMC interface
=========================

This document gives everything that is seen at the ports and registers of
``pimc_top`` and ``pimc_channel``. Behaviour behind the ports is in the
*Geocronite-PIMC specification*.

Top ports
---------

=========================  =====  ==========  ============  ==============================
Port                       Dir    Width       Clock         Function
=========================  =====  ==========  ============  ==============================
``clk_core``               in     1                         1.41 GHz core clock
``rst_n``                  in     1           async         block reset, active low
``tx_in_tdata``            in     128         ``clk_smp``   path ``p`` in ``[32p+31:32p]``
``tx_in_tvalid``           in     4           ``clk_smp``   one bit a path
``tx_in_tready``           out    4           ``clk_smp``   high outside reset
``rx_in_tdata``            in     128         ``clk_smp``   channel ``c`` in ``[32c+31:32c]``
``rx_in_tvalid``           in     4           ``clk_smp``
``rx_in_tready``           out    4           ``clk_smp``   high outside the channel's reset
``rx_out_tdata``           out    128         ``clk_smp``   corrected samples
``rx_out_tvalid``          out    4           ``clk_smp``   no ready: the stream cannot stall
``s_axil_aresetn``         in     1           async         AXI4-Lite handshake reset
``s_axil_awaddr``          in     16          ``clk_half``  byte address
``s_axil_awvalid``         in     1           ``clk_half``
``s_axil_awready``         out    1           ``clk_half``
``s_axil_wdata``           in     32          ``clk_half``
``s_axil_wstrb``           in     4           ``clk_half``  see Register access
``s_axil_wvalid``          in     1           ``clk_half``
``s_axil_wready``          out    1           ``clk_half``
``s_axil_bresp``           out    2           ``clk_half``  OKAY (0) or SLVERR (2)
``s_axil_bvalid``          out    1           ``clk_half``
``s_axil_bready``          in     1           ``clk_half``
``s_axil_araddr``          in     16          ``clk_half``
``s_axil_arvalid``         in     1           ``clk_half``
``s_axil_arready``         out    1           ``clk_half``
``s_axil_rdata``           out    32          ``clk_half``
``s_axil_rresp``           out    2           ``clk_half``  OKAY (0) or SLVERR (2)
``s_axil_rvalid``          out    1           ``clk_half``
``s_axil_rready``          in     1           ``clk_half``
``clk_half_out``           out    1                         forwarded ``clk_half``
``clk_smp_out``            out    1                         forwarded ``clk_smp``
``scan_clk``               in     1                         200 MHz, shift mode only
``scan_mode``              in     1           static        high in shift mode
``scan_en``                in     1           ``scan_clk``  shift enable
``scan_in``                in     40          ``scan_clk``  chains 0 to 7 top, 8c+8 to 8c+15 channel c
``scan_out``               out    40          ``scan_clk``  low while ``scan_mode`` is low
=========================  =====  ==========  ============  ==============================

The AXI4-Lite ports are timed on ``clk_half``, which the neighbor receives as
``clk_half_out``. The stream ports are timed on ``clk_smp``, which the
neighbors receive as ``clk_smp_out``. Port budgets are in the integration
notes.

Streams
-------

Every stream transfer is one sample. ``tx_in_tready`` and ``rx_in_tready``
are high in every ``clk_smp`` cycle outside reset, so every cycle is a sample
slot and a low ``tvalid`` marks a missing sample, which counts as zero. The
corrected sample of RX sample ``n`` leaves on ``rx_out_tdata`` six
``clk_smp`` cycles after RX sample ``n`` was on ``rx_in_tdata``. Its
``rx_out_tvalid`` repeats ``rx_in_tvalid`` of that sample. When it is low,
``rx_out_tdata`` is 0.

Channel ports
-------------

==================  =====  =======  ============  ===========================================
Port                Dir    Width    Clock         Function
==================  =====  =======  ============  ===========================================
``clk_core``        in     1                      core clock (``scan_clk`` in shift mode)
``rst_core_n``      in     1        ``clk_core``  synchronized reset, active low
``div_sync``        in     1        ``clk_core``  high while the top's counter is 3
``basis_data``      in     192      ``clk_core``  eight 12-bit I/Q terms, held for a sample
``basis_sign_a``    in     16       ``clk_core``  sign bits, west lanes
``basis_sign_b``    in     16       ``clk_core``  sign bits, east lanes
``basis_valid``     in     1        ``clk_core``  high for one slot: a new sample
``coef_valid``      in     1        ``clk_half``  coefficient word write
``coef_addr``       in     5        ``clk_half``  tap 0 to 23
``coef_data``       in     64       ``clk_half``  I in [31:0], Q in [63:32], 24 bits sign-extended
``cfg_corr_en``     in     1        ``clk_half``  correlation on
``cfg_track_en``    in     1        ``clk_half``  coefficient update on
``cfg_mu``          in     4        ``clk_half``  update step shift
``cfg_base_lag``    in     40       ``clk_half``  term ``t`` in ``[5t+4:5t]``
``cfg_acc_clear``   in     1        ``clk_half``  one-cycle pulse: clear the sums and flags
``acc_rd_req``      in     1        ``clk_half``  one-cycle pulse: read a word
``acc_rd_addr``     in     8        ``clk_half``  word
``acc_rd_valid``    out    1        ``clk_half``  one-cycle pulse: data ready
``acc_rd_data``     out    64       ``clk_half``  I in [31:0], Q in [63:32]
``rx_tap_data``     out    32       ``clk_smp``   raw RX sample for the capture buffer
``rx_tap_valid``    out    1        ``clk_smp``
``status``          out    16       ``clk_smp``   see below
``rx_in_tdata``     in     32       ``clk_smp``   RX sample
``rx_in_tvalid``    in     1        ``clk_smp``
``rx_in_tready``    out    1        ``clk_smp``
``rx_out_tdata``    out    32       ``clk_smp``   corrected sample
``rx_out_tvalid``   out    1        ``clk_smp``
``scan_mode``       in     1        static
``scan_en``         in     1        ``clk_core``
``scan_in``         in     8        ``clk_core``
``scan_out``        out    8        ``clk_core``
==================  =====  =======  ============  ===========================================

Read-back words (``acc_rd_addr``): 0 to ``8L - 1`` are the long-term sums
(word ``v = tL + j``), 192 to 215 are the 24 coefficients in force. Any other
address reads 0. At most one request is outstanding. A request waits while a
dump or a clear uses the macros' read ports, so its latency varies.

``status`` bits: 0 overflow flag, 1 coefficient-saturation flag, 2 dump or
clear in progress or pending, 15:3 count of counted windows (wraps, not
cleared by the clear command). A read-back also waits while the coefficient
update uses the coefficient read path.

Register access
---------------

Every register is 32 bits wide and word-aligned. ``s_axil_wstrb`` is
ignored: every write writes the whole word. A write and a read may be
accepted in the same cycle and are then independent, except that a read of a
register that is being written in that cycle returns the old value. A read of
an unmapped address, a write to a read-only address or to an unmapped one,
and an access to a memory that is busy return SLVERR. A write that returns
SLVERR changes nothing. A read that returns SLVERR returns 0.

The slave accepts one read and one write at a time. ``s_axil_arready`` and
``s_axil_awready`` are low while a response of the same kind is pending.

After ``s_axil_aresetn`` rises, ``s_axil_arready`` stays low until a channel
read-back that was in flight has returned and been discarded. A write whose
address and data were both accepted before the reset takes effect, and only
its response is dropped. A write of which only the address or only the data
was accepted is dropped, and so is the held I part of a coefficient-store
write.

Register map
------------

=========  ============  ====  ===========================================================
Offset     Name          Acc   Fields
=========  ============  ====  ===========================================================
0x0000     ``ID``        RO    ``0x504D4300 + LANES``
0x0004     ``CTRL``      RW    0 ``corr_en``, 1 ``track_en``, 7:4 ``mu``, 10:8 ``sweeps``;
                               reset 0x0000_0340 (``mu`` 4, ``sweeps`` 3)
0x0008     ``CMD``       WO    1 in a bit starts: 0 capture, 1 refine, 2 load, 3 clear sums
0x000C     ``STATUS``    RO    0 capture busy, 1 refinement busy, 2 load busy,
                               3 ``diag_skip`` (sticky), 11:8 overflow flag of each channel,
                               15:12 coefficient-saturation flag of each channel
0x0010     ``LAGS_LO``   RW    base lag index of term ``t`` (0 to 3) in ``[8t+4:8t]``
0x0014     ``LAGS_HI``   RW    base lag index of term ``t`` (4 to 7) in ``[8(t-4)+4:8(t-4)]``
0x0020     ``CH_STAT0``  RO    ``status`` of channel 0 (0x0024, 0x0028, 0x002C: 1 to 3)
0x1000     ``COEF``      RW    coefficient store: channel ``c``, tap ``i`` at
                               ``0x1000 + 8(24c + i)``, I at +0, Q at +4
0x2000     ``SUMS``      RO    channel ``c`` word ``v`` at ``0x2000 + 0x800 c + 8v``, I at +0, Q at +4
0x4000     ``CAPTURE``   RO    sample ``m``, path ``p`` at ``0x4000 + 4(8m + p)``;
                               ``p`` 0 to 3 TX, 4 to 7 RX
0x8000     ``REFINE``    RO    refinement memory word ``w`` at ``0x8000 + 8w``, I at +0, Q at +4
=========  ============  ====  ===========================================================

Notes on the fields:

* A base lag index above ``L - 3`` is stored as ``L - 3``. Change the base
  lags only while ``corr_en`` and ``track_en`` are 0.
* ``CMD`` bits start their action when no other command of the refinement
  unit is busy; a command that finds it busy is dropped and the write returns
  SLVERR. Refine is capture, Gram and cross-correlation sums, solution and
  load, in that order. Load sends the coefficient store to all channels.
  Clear sums acts on all channels at once and is never refused.
* ``diag_skip`` is cleared when a refinement starts.
* A coefficient-store word is written in two steps. A write to +0 holds the I
  part, and a write to +4 writes the word with the held I part. Values are
  24-bit and sign-extended on read. Writes while the refinement unit is busy
  return SLVERR.
* ``SUMS`` and the channel read-back: each read fetches the word from the
  channel again.
* ``CAPTURE`` and ``REFINE`` return SLVERR while a capture or refinement is
  busy. Their content is undefined after power-up until the first capture or
  refinement.

Forwarded clocks
----------------

``clk_half_out`` and ``clk_smp_out`` are the top's divided clocks after a
clock gate and a buffer. They stop low from the second ``clk_core`` edge of a
reset and restart with full
periods. Each high pulse lasts one ``clk_core`` high phase, so only their
rising edges are used. Their rising edges are the ones at which the AXI4-Lite
and stream ports are timed. In shift mode they carry ``scan_clk``.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. ``clk_core`` must run
while ``rst_n`` is low, and ``rst_n`` must stay low for at least 16
``clk_core`` cycles.
