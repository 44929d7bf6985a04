Geocronite-PIMC interface
=========================

This document gives everything that is seen at the ports and registers of
``pimc_top`` and ``pimc_channel``. Behaviour behind the ports is in the
*Geocronite-PIMC specification*, and port budgets, pin sides and the reset
order are in the *Geocronite-PIMC integration notes*.

Top ports
---------

The column "In reset" gives what an output shows while ``rst_n`` is low.

=========================  =====  ==========  ============  ==============================  ===================
Port                       Dir    Width       Clock         Function                        In reset
=========================  =====  ==========  ============  ==============================  ===================
``clk_core``               in     1                         1.41 GHz core clock
``rst_n``                  in     1           async         block reset, active low
``tx_in_tdata``            in     128         ``clk_smp``   path ``p`` in ``[32p+31:32p]``
``tx_in_tvalid``           in     4           ``clk_smp``   one bit a path
``tx_in_tready``           out    4           ``clk_smp``   high outside reset              0
``rx_in_tdata``            in     128         ``clk_smp``   channel ``c`` in
                                                            ``[32c+31:32c]``
``rx_in_tvalid``           in     4           ``clk_smp``   one bit a channel
``rx_in_tready``           out    4           ``clk_smp``   high outside reset              0
``rx_out_tdata``           out    128         ``clk_smp``   corrected samples               0
``rx_out_tvalid``          out    4           ``clk_smp``   no ready: the stream cannot     0
                                                            stall
``s_axil_aresetn``         in     1           async         AXI4-Lite handshake reset
``s_axil_awaddr``          in     16          ``clk_half``  byte address, bits 1:0 ignored
``s_axil_awvalid``         in     1           ``clk_half``
``s_axil_awready``         out    1           ``clk_half``                                  0
``s_axil_wdata``           in     32          ``clk_half``
``s_axil_wstrb``           in     4           ``clk_half``  ignored
``s_axil_wvalid``          in     1           ``clk_half``
``s_axil_wready``          out    1           ``clk_half``                                  0
``s_axil_bresp``           out    2           ``clk_half``  OKAY (0) or SLVERR (2)
``s_axil_bvalid``          out    1           ``clk_half``                                  0
``s_axil_bready``          in     1           ``clk_half``
``s_axil_araddr``          in     16          ``clk_half``  byte address, bits 1:0 ignored
``s_axil_arvalid``         in     1           ``clk_half``
``s_axil_arready``         out    1           ``clk_half``                                  0
``s_axil_rdata``           out    32          ``clk_half``
``s_axil_rresp``           out    2           ``clk_half``  OKAY (0) or SLVERR (2)
``s_axil_rvalid``          out    1           ``clk_half``                                  0
``s_axil_rready``          in     1           ``clk_half``
``clk_half_out``           out    1                         forwarded ``clk_half``          low from the second
                                                                                            ``clk_core`` edge
``clk_smp_out``            out    1                         forwarded ``clk_smp``           low from the second
                                                                                            ``clk_core`` edge
``scan_clk``               in     1                         200 MHz, shift mode only
``scan_mode``              in     1           static        high in shift mode
``scan_en``                in     1           ``scan_clk``  shift enable
``scan_in``                in     40          ``scan_clk``  chains 0 to 7 top, 8c+8 to
                                                            8c+15 channel ``c``
``scan_out``               out    40          ``scan_clk``  low while ``scan_mode`` is low  0
=========================  =====  ==========  ============  ==============================  ===================

Every ready and valid output, and ``rx_out_tdata``, falls as soon as
``rst_n`` falls, before any clock edge. ``s_axil_bresp``, ``s_axil_rresp``
and ``s_axil_rdata`` have no meaning while their valid is low. The AXI4-Lite
ports are timed on ``clk_half``, which the neighbor receives as
``clk_half_out``. The stream ports are timed on ``clk_smp``, which the
neighbors receive as ``clk_smp_out``.

Streams
-------

Every stream transfer is one sample. ``tx_in_tready`` and all four
``rx_in_tready`` rise together, in slot 0, and stay high in every
``clk_smp`` cycle until the next ``rst_n``. Every cycle is then a sample
slot, and a low ``tvalid`` marks a missing sample, which counts as zero.
Samples offered before slot 0 are not taken. Slot 0 begins at the tenth
rising edge of ``clk_smp_out`` after ``rst_n`` rises, which is the 42nd
``clk_core`` edge. ``s_axil_aresetn`` does not touch the streams.

The corrected sample of RX sample ``n`` leaves on ``rx_out_tdata`` six
``clk_smp`` cycles after RX sample ``n`` was on ``rx_in_tdata``. Its
``rx_out_tvalid`` repeats ``rx_in_tvalid`` of that sample. When it is low,
``rx_out_tdata`` is 0. ``rx_out_tdata`` is also 0 from the fall of ``rst_n``
until slot 0.

Channel ports
-------------

The channel sees ``scan_clk`` on its ``clk_core`` pin in shift mode, so its
scan ports are on ``clk_core`` in functional mode and on ``scan_clk`` in
shift mode.

==================  =====  =======  ============  ===========================================
Port                Dir    Width    Clock         Function
==================  =====  =======  ============  ===========================================
``clk_core``        in     1                      core clock (``scan_clk`` in shift mode)
``rst_core_n``      in     1        ``clk_core``  synchronized reset, active low
``div_sync``        in     1        ``clk_core``  high while the top's counter is 3, low in
                                                  shift mode
``basis_data``      in     192      ``clk_core``  eight 12-bit I/Q terms, held for a slot
``basis_sign_a``    in     16       ``clk_core``  sign bits, west lanes; bits 7:0 (terms 0
                                                  to 3) are read
``basis_sign_b``    in     16       ``clk_core``  sign bits, east lanes; bits 15:8 (terms 4
                                                  to 7) are read
``basis_valid``     in     1        ``clk_core``  high in every slot outside the top's
                                                  ``clk_smp`` reset; low makes the captured
                                                  sample 0
``coef_valid``      in     1        ``clk_half``  coefficient word write
``coef_addr``       in     5        ``clk_half``  tap 0 to 23, 24 to 31 ignored
``coef_data``       in     64       ``clk_half``  I in [23:0], Q in [55:32]; bits 31:24 and
                                                  63:56 are not read
``cfg_corr_en``     in     1        ``clk_half``  correlation on
``cfg_track_en``    in     1        ``clk_half``  coefficient update on
``cfg_mu``          in     4        ``clk_half``  update step shift
``cfg_base_lag``    in     40       ``clk_half``  term ``t`` in ``[5t+4:5t]``, clamped to
                                                  ``L - 3``
``cfg_acc_clear``   in     1        ``clk_half``  one-cycle pulse: clear the sums and flags
``acc_rd_req``      in     1        ``clk_half``  one-cycle pulse: read a word
``acc_rd_addr``     in     8        ``clk_half``  word, taken with ``acc_rd_req``
``acc_rd_valid``    out    1        ``clk_half``  one-cycle pulse: data ready
``acc_rd_data``     out    64       ``clk_half``  I in [31:0], Q in [63:32]
``rx_tap_data``     out    32       ``clk_smp``   raw RX sample for the capture buffer, 0
                                                  when invalid
``rx_tap_valid``    out    1        ``clk_smp``
``status``          out    16       ``clk_smp``   see below
``rx_in_tdata``     in     32       ``clk_smp``   RX sample
``rx_in_tvalid``    in     1        ``clk_smp``
``rx_in_tready``    out    1        ``clk_smp``   high outside the channel's reset
``rx_out_tdata``    out    32       ``clk_smp``   corrected sample
``rx_out_tvalid``   out    1        ``clk_smp``
``scan_mode``       in     1        static
``scan_en``         in     1        ``clk_core``
``scan_in``         in     8        ``clk_core``
``scan_out``        out    8        ``clk_core``
==================  =====  =======  ============  ===========================================

Read-back words (``acc_rd_addr``): 0 to ``8L - 1`` are the long-term sums
(word ``v = tL + j``), 192 to 215 are the 24 coefficients in force, each part
sign-extended from 24 bits. Words 192 to 215 return the set in force two
``clk_half`` cycles before ``acc_rd_valid``. Any other address reads 0. At most one request is
outstanding. A request waits while a dump or a clear uses the macros, and
while the coefficient update uses the coefficient read path, so its latency
varies.

``status`` bits: 0 overflow flag, 1 coefficient-saturation flag, 2 dump or
clear in progress or pending, 15:3 count of counted windows (wraps, not
cleared by the clear command). All bits are 0 in reset, and bit 2 is then set
while the channel clears its macros. ``status`` is registered on ``clk_smp``.
The count steps at the edge that ends a counted window's last slot. The
overflow flag, the coefficient-saturation flag and their clear show within a
slot of the saturating dump write, of the saturated set coming in force and
of the clear's start.

Register access
---------------

Every register is 32 bits wide and word-aligned. Address bits 1:0 and
``s_axil_wstrb`` are ignored, so every write writes the whole word. The
write address and the write data may come in either order. The slave takes
one read and one write at a time. ``s_axil_arready`` is low from the
acceptance of a read until its response has been taken, and
``s_axil_awready`` and ``s_axil_wready`` are low from the acceptance of a
write until its response has been taken. Both responses stay on the port
until ``s_axil_rready`` or ``s_axil_bready`` takes them.

A read of an unmapped address, a write to a read-only or an unmapped
address, and an access to a memory or unit that is busy return SLVERR. A
write that returns SLVERR changes nothing. A read that returns SLVERR
returns 0. A read of ``CMD`` returns 0 with OKAY.

Register map
------------

=========  ============  ====  ===========================================================  =============
Offset     Name          Acc   Fields                                                       Reset
=========  ============  ====  ===========================================================  =============
0x0000     ``ID``        RO    ``0x504D4300 + LANES`` (0x504D431A at 26 lanes)              constant
0x0004     ``CTRL``      RW    0 ``corr_en``, 1 ``track_en``, 7:4 ``mu``, 10:8 ``sweeps``    0x0000_0340
0x0008     ``CMD``       WO    1 in a bit starts: 0 capture, 1 refine, 2 load, 3 clear      reads 0
                               sums
0x000C     ``STATUS``    RO    0 capture busy, 1 refinement busy, 2 load busy,              0x0000_0004,
                               3 ``diag_skip`` (sticky), 11:8 overflow flag of each         then 0
                               channel, 15:12 coefficient-saturation flag of each channel
0x0010     ``LAGS_LO``   RW    base lag index of term ``t`` (0 to 3) in ``[8t+4:8t]``       0
0x0014     ``LAGS_HI``   RW    base lag index of term ``t`` (4 to 7) in                     0
                               ``[8(t-4)+4:8(t-4)]``
0x0020     ``CH_STAT0``  RO    ``status`` of channel 0 (0x0024, 0x0028, 0x002C: 1 to 3)      0
0x1000     ``COEF``      RW    coefficient store: channel ``c``, tap ``i`` at               0, after the
                               ``0x1000 + 8(24c + i)``, I at +0, Q at +4                    store clear
0x2000     ``SUMS``      RO    channel ``c`` word ``v`` at ``0x2000 + 0x800 c + 8v``        0, after the
                               (``v`` 0 to 255, the read-back words above), I at +0, Q at   channels'
                               +4                                                           clear
0x4000     ``CAPTURE``   RO    sample ``m``, path ``p`` at ``0x4000 + 4(8m + p)``;          kept,
                               ``p`` 0 to 3 TX, 4 to 7 RX                                   undefined at
                                                                                            power-up and
                                                                                            after a shift
0x8000     ``REFINE``    RO    refinement memory word ``w`` at ``0x8000 + 8w``, I at +0,    kept,
                               Q at +4                                                      undefined at
                                                                                            power-up and
                                                                                            after a shift
=========  ============  ====  ===========================================================  =============

The unmapped addresses are 0x0018, 0x001C, 0x0030 to 0x0FFF, 0x1300 to
0x1FFF and 0x9800 to 0xFFFF. Every address from 0x2000 to 0x97FF is mapped.

Notes on the fields:

* Unused bits read 0 and writes to them are ignored.
* A base lag index above ``L - 3`` is stored as ``L - 3``. Bits 7:5 of each
  byte of ``LAGS_LO`` and ``LAGS_HI`` are ignored. Change the base lags only
  while ``corr_en`` and ``track_en`` are 0.
* ``CMD`` starts capture, refine or load only when no command of the
  refinement unit is busy (``STATUS`` bits 0 to 2 all 0). A write that sets
  any of bits 0 to 2 while one is busy is dropped whole, its bit 3 included,
  and returns SLVERR. A write with several of bits 0 to 2 starts only one:
  refine before capture before load. Bit 3 alone is never refused and acts
  on all channels at once. Refine is capture, Gram and cross-correlation
  sums, solution and load, in that order. Load sends the coefficient store
  to all channels.
* ``STATUS`` bits 0 to 2 are set from the cycle after the ``CMD`` write has
  been carried out, so a read of ``STATUS`` after its write response always
  shows the command. During a refinement bit 1 is set throughout, bit 0
  during its capture and bit 2 during its load. Bit 2 is also set while the
  store is cleared after ``rst_n`` (97 ``clk_half`` cycles).
* ``diag_skip`` is cleared when a refinement starts.
* ``CH_STAT0`` to ``CH_STAT3`` and ``STATUS`` bits 11:8 and 15:12 are
  sampled from the channels once a slot, so a change inside a channel shows
  within two slots.
* A coefficient-store word is written in two steps. A write to +0 holds the
  I part, and a write to +4 writes the word from the held I part and its own
  data, with both parts taken from bits 23:0 and sign-extended. The held I
  part is one register for the whole store. It stays after the write to +4
  and is cleared by either reset. A read returns the word in the store, not
  the held I part.
* ``COEF`` reads and writes and ``REFINE`` reads return SLVERR while any
  command of the refinement unit is busy, the store clear after ``rst_n``
  included. A ``COEF`` access or a ``REFINE`` read is refused exactly when a
  ``STATUS`` read accepted at the same edge shows bit 0, 1 or 2. A refused
  read returns 0.
* ``SUMS`` reads fetch the word from the channel each time and never return
  SLVERR.
* ``CAPTURE`` reads return SLVERR while a capture or refinement is busy.
* The two halves of a ``REFINE`` word are read separately. If a refinement
  runs between the two reads, they come from different refinements, so read
  ``STATUS`` before and after them when you need a whole word.
* Release 1.0 refuses ``REFINE`` reads only while a capture or refinement is
  busy. On that release do not read ``REFINE`` while ``STATUS`` shows a load
  (bit 2), the store clear after ``rst_n`` included, since such a read returns
  OKAY with data that need not be the addressed word.

Requests that meet
------------------

AXI4-Lite requests are carried out in the order in which they are accepted.
The channels see a write to ``CTRL``, ``LAGS_LO``, ``LAGS_HI`` or ``CMD`` bit
3 from the ``clk_half`` edge at which its ``s_axil_bvalid`` rises. A read and
a write accepted at the same ``clk_half`` edge are carried out in the same
cycle, and the table gives the outcome wherever they, or a request
and the block's own work, meet on one register or resource.

======================================================  ========================================================
Requests                                                Outcome
======================================================  ========================================================
read and write of one register, accepted at one edge    the read returns the old value
read and write of different registers at one edge       independent, both carried out
``COEF`` read and ``COEF`` write (+4) at one edge       the read goes first and returns the old word; the write
                                                        follows one cycle later
``CMD`` write and a ``STATUS``, ``COEF``, ``CAPTURE``   the read goes first, as if the command had not been
or ``REFINE`` read at one edge                          written; a later read sees the command
``CMD`` clear (bit 3) and a ``SUMS`` read at one edge   the clear goes first: a sum word reads 0, a
                                                        coefficient word reads the coefficient in force
``SUMS`` read while a dump or a clear runs or waits     the read waits until no dump or clear runs or waits,
                                                        those that arrive while it waits included, and
                                                        returns the word after them; clears written back to
                                                        back hold it until they stop
``SUMS`` read while the coefficient update reads the    the read waits for the update
coefficients in force
clear by command and a window's dump                    a clear after a window's last slot but before its
                                                        dump drops that window's sums; a clear during a dump
                                                        waits for it and then clears everything
                                                        (*Geocronite-PIMC specification*, Correlation windows)
coefficient load and the coefficient update             the load wins: the window that holds the first RX
                                                        sample corrected with the new set, and a pending
                                                        update, are dropped (*Geocronite-PIMC
                                                        specification*, Coefficient load)
``CTRL`` write of ``corr_en`` or ``track_en``           a window is counted, or used for an update, only if
during a window                                         the bit is set at the edges that end its first and
                                                        its last slot, so setting it after the end of a
                                                        window's first slot acts from the next window, and
                                                        clearing it before the end of its last slot drops
                                                        that window;
                                                        the step shift ``mu`` is taken at the end of each
                                                        window
``LAGS`` or ``CTRL.sweeps`` write during a refinement   the running refinement keeps the values it took at
                                                        its start; the channels take new lags at once, tap
                                                        ``k`` of a term ``k`` samples after tap 0
                                                        (*Geocronite-PIMC specification*, Canceller)
a command while another runs                            SLVERR, dropped (see ``CMD``)
``COEF`` access or ``REFINE`` read while a command      SLVERR, and a write changes nothing
runs, the store clear after ``rst_n`` included
``CMD`` load (bit 2) and ``REFINE`` reads               a read accepted at the edge of the write returns the
                                                        addressed word, reads from the next edge until
                                                        ``STATUS`` bit 2 clears return SLVERR, and the first
                                                        read after that returns the addressed word (release
                                                        1.0: OKAY throughout, the data during the load not
                                                        always the addressed word)
capture writing and a ``CAPTURE`` read                  SLVERR while the capture or refinement is busy
read and write of one accumulator macro address         never in one cycle: a read-back never shares a cycle
                                                        with a write
TX and RX samples of one slot                           taken together; a gap in one stream never shifts it
                                                        against the other
``s_axil_aresetn`` during a write                       a write whose address and data were both accepted is
                                                        carried out and only its response is dropped; a write
                                                        of which only one was accepted is dropped, and so is
                                                        a held coefficient I part
``s_axil_aresetn`` during a read                        the response is dropped; ``s_axil_arready`` stays low
                                                        until a channel read-back in flight has returned and
                                                        been discarded
``rst_n`` during any transfer                           the transfer is abandoned, and no response of it
                                                        appears after the reset
======================================================  ========================================================

Forwarded clocks
----------------

``clk_half_out`` and ``clk_smp_out`` are the top's divided clocks after a
second clock gate and a buffer. They stop low from the second ``clk_core``
edge of a reset and restart with full periods: ``clk_half_out`` on the
fourth ``clk_core`` edge after ``rst_n`` rises and ``clk_smp_out`` on the
sixth. Each high pulse lasts one ``clk_core`` high phase, so only their
rising edges are used. Every ``clk_smp_out`` rising edge is also a
``clk_half_out`` rising edge. In shift mode both carry ``scan_clk``.

Clocks and resets
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. ``clk_core`` must run
while ``rst_n`` is low, and ``rst_n`` must stay low for at least 16
``clk_core`` cycles. ``s_axil_aresetn`` takes effect at once and is released
on the second ``clk_half`` edge after it rises. The first access after each
reset is given in the *Geocronite-PIMC integration notes*, Resets.
