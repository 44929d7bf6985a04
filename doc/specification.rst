Geocronite-PIMC specification
=============================

Geocronite-PIMC removes passive intermodulation (PIM) from the four receive
paths of a 4T4R FDD radio unit. The top level forms eight third-order products
of the four TX streams and broadcasts them to four identical channel
partitions. Each channel builds a 24-tap estimate of the PIM in its RX stream
and subtracts it. A sign-data correlator in every channel tracks the
coefficients continuously, and a least-squares refinement at the top
recomputes them from a captured snapshot of 512 samples.

The block is built in the ASAP7 kit and runs at 1.41 GHz (709.2 ps) at the
slow corner. Ports, registers and what is seen at them are specified in
*Geocronite-PIMC interface*. Integration rules are in *Geocronite-PIMC
integration notes*.

Levels and units
----------------

======================  =================  ==========================================
Level                   Module             Instances
======================  =================  ==========================================
Top                     ``pimc_top``       one
Channel partition       ``pimc_channel``   ``u_ch0`` to ``u_ch3``, west to east
======================  =================  ==========================================

Top units: ``tx_ingress``, ``basis_gen``, ``basis_bcast``, ``capture_buffer``,
``ls_refine``, ``axil_regs``, ``clock_gen`` and ``reset_sync``.

Channel units: ``basis_delay``, ``sign_corr_array``, ``acc_bank``,
``coef_update``, ``canceller``, ``rx_path``, ``clock_gen`` and ``reset_sync``.

The channel has one parameter, ``LANES`` (even, 16 to 48). The number of lags
is ``L = LANES/2``. It is set to 26 lanes (13 lags), the value that brings the
channel nearest its planned 70,000 cells. The first synthesis of the channel
gave 93,840 cells at the planned 40 lanes. A sweep of the completed channel RTL
then gave 69,493 cells at 26 lanes and 71,937 at 28, against 87,812 at 40,
because a lane costs about 1,150 cells rather than the planned 850. The top's
own logic gave 31,131 cells, under its planned 36,000. All
figures below that depend on ``L`` are given for 26 lanes.

Number formats
--------------

Every sample is complex, with the real part (I) and the imaginary part (Q) in
two's complement. On a 32-bit bus, I is in bits [15:0] and Q in bits [31:16].
Products and sums are exact integers unless a rounding step is named.

Two operations are used throughout:

* ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0``, applied to I
  and Q separately (round half up).
* ``sat(x, w)`` limits I and Q separately to ``[-2^(w-1), 2^(w-1) - 1]``.

A complex product ``a * b`` is ``(aI bI - aQ bQ) + j(aI bQ + aQ bI)``, and
``conj(b)`` is ``bI - j bQ``.

Sample index and lag
--------------------

A sample slot is one ``clk_smp`` cycle at the ports. TX sample ``n`` and RX
sample ``n`` enter in the same slot. A lag ``d`` counts slots from the TX port
to the RX port, so the estimate for RX sample ``n`` at lag ``d`` uses TX
sample ``n - d``.

The lag range is ``d = 3`` to ``d = 2 + L`` (3 to 15 at 26 lanes). A lag is
also named by its index ``j = d - 3``. Correlation lags and tap lags share
this range.

A missing sample counts as zero. When ``tx_in_tvalid[p]`` is low in a slot,
TX path ``p`` takes the value 0 for that slot. When ``rx_in_tvalid[c]`` is
low, RX sample ``n`` of channel ``c`` is 0, its corrected sample is marked
invalid, and its residual counts as 0 in the correlations. Delay lines and
window counters advance in every slot, so a gap never shifts TX against RX.

TX basis
--------

For TX sample ``n`` the four paths are ``x0`` to ``x3`` (16-bit I and Q).
Each basis term is

``b = sat(rnd(rnd(xa * xb, 15) * conj(xc), 19), 12)``

with the paths ``(a, b, c)`` of this table.

====  ===========  ====  ===========
Term  (a, b, c)    Term  (a, b, c)
====  ===========  ====  ===========
0     (0, 0, 0)    4     (0, 0, 1)
1     (1, 1, 1)    5     (1, 1, 2)
2     (2, 2, 2)    6     (2, 2, 3)
3     (3, 3, 3)    7     (3, 3, 0)
====  ===========  ====  ===========

Terms 0 to 3 are the self products ``|x|^2 x`` and terms 4 to 7 the
intermodulation products of adjacent paths. The inner product ``rnd(xa * xb,
15)`` fits 18 bits. The sign of a term is the most significant bit of its I
and of its Q part. A sign value ``s`` stands for ``+1`` when the bit is 0 and
``-1`` when it is 1, so ``csgn(b) = sI + j sQ``.

The broadcast carries 224 bits for each sample:

=================  ===============================================
Field              Bits
=================  ===============================================
``basis_data``     term ``t``: I in ``[24t+11:24t]``, Q in ``[24t+23:24t+12]``
``basis_sign_a``   term ``t``: I sign in bit ``2t``, Q sign in bit ``2t+1``
``basis_sign_b``   equal to ``basis_sign_a``
=================  ===============================================

Before the first TX sample after reset every term is 0.

Canceller
---------

Each channel holds 24 complex coefficients ``c[i]`` of 24 bits, with tap
``i = 3t + k`` (term ``t`` from 0 to 7, ``k`` from 0 to 2). Term ``t`` has a
base lag index ``base[t]`` (0 to ``L - 3``), which is common to all channels.
Tap ``i`` has the lag ``d[i] = 3 + base[t] + k``.

The estimate for RX sample ``n`` is

``e[n] = sat(rnd(sum over i of (c[i] >>> 8) * b_t[n - d[i]], 10), 16)``

where ``>>>`` is an arithmetic shift (the upper 16 bits of each coefficient
part are used). The corrected sample, which is also the residual, is

``r[n] = sat(rx[n] - e[n], 16)``.

A coefficient of ``2^22`` stands for a gain of one, from a 12-bit basis term
to a 16-bit RX sample scaled by 16.

A new ``base[t]`` reaches the channel at the ``clk_half`` edge that takes
``cfg_base_lag`` (at the top, the edge at which the ``LAGS`` write's
``s_axil_bvalid`` rises). Tap ``3t`` uses the new lag from the RX sample that
is on ``rx_in`` in the slot ending at the first ``clk_smp`` edge at or after
that edge, and tap ``3t + k`` from ``k`` samples later, so from the third
such sample on every tap of the term uses the new lag. Before its switch a
tap uses the old lag.

Correlation windows
-------------------

The windows are aligned to a slot counter. Slot 0 is the first slot after
reset in which ``rx_in_tready`` is high. Window ``w`` covers slots ``64w`` to
``64w + 63``. A window is counted only if ``corr_en`` was set in its first
slot and is still set at its end. The channel samples ``corr_en`` and
``track_en`` at the ``clk_smp`` edges that end a window's first and its last
slot, so setting ``corr_en`` after the end of a window's first slot acts from
the next window, and clearing it before the end of its last slot drops that
window.

For every term ``t`` and lag index ``j`` the window's partial sum is

``P[t][j] = sum over the window's slots n of r[n] * conj(csgn(b_t[n - 3 - j]))``

Each product component is a sum of two residual components with signs, so it
fits 18 bits (``r = -32768 - j32768`` against ``csgn = -1 - j`` gives
``+65536``), and a window sum fits 24 bits.

Sum ``(t, j)`` has the word index ``v = t L + j`` (0 to ``8L - 1``). Each
accumulator macro writes on the rising edge of ``clk_half``, and no word is
read in the ``clk_half`` cycle in which it is written. After a
counted window, every partial sum is added to the long-term sum of its word in
the accumulator macros. Word ``v`` is in macro ``v mod 3`` at address ``v div
3``. Each long-term sum saturates its I and Q parts separately at 32 bits.
Any saturation sets the channel's sticky overflow flag. The clear command
sets every word to 0 and clears the overflow flag. It does not change the
count of counted windows. A clear that arrives after a window's last slot but
before its dump has started drops that window's sums. A clear that arrives
during a dump waits for the dump to finish and then clears everything. After reset the channel
clears its macros by itself, and reads of the sums wait until that is done.

Coefficient update
------------------

When ``track_en`` is set, the coefficients follow the correlations. After
window ``w`` ends, for every tap ``i`` with lag index ``j = base[t] + k``
(whether or not ``corr_en`` is set)

``c[i] = sat(c[i] + rnd(P[t][j], mu), 24)``

where ``mu`` is the step shift (0 to 15, and ``rnd(x, 0) = x``) as the
channel samples it at the end of window ``w``. The new
coefficients are in force from sample ``64w + 112`` on, all 24 at once. A
window is used only if ``track_en`` was set in its first slot and at its end,
and it does not hold the first RX sample corrected with a newly loaded set
(Coefficient load). Any saturation of a coefficient sets the channel's sticky
coefficient-saturation flag, which the clear command also clears.

Coefficient load
----------------

A load writes 24 words into a shadow set in the channel (``coef_addr`` 0 to
23, one per ``clk_half`` cycle). The write to address 23 switches the whole
shadow set into the canceller at the next slot boundary, for every tap at
once. The first RX sample corrected with the new set is the last one taken on
``rx_in`` at or before the ``clk_half`` edge that takes the address-23 write.
The window that holds that sample is not used for an update, and a pending
update from the window before it is dropped, so a load always wins over an
update. A shadow word keeps its value, 0 after reset, until a load writes it.
Addresses 24 to 31 are ignored.

Capture
-------

A capture records 512 consecutive slots, which begin within 16 slots after the
command is accepted. For each slot it keeps the four TX samples (after a
missing one is set to 0) and the four raw RX samples (0 when invalid) of the
same index. Captured sample ``m`` is 0 to 511.

Capture buffer layout: macro 0 holds the TX samples of even ``m``, macro 1 of
odd ``m``, macro 2 the RX samples of even ``m`` and macro 3 of odd ``m``, each
at address ``m div 2``, path ``p`` in bits ``[32p+31:32p]``.

Least-squares refinement
------------------------

The refinement recomputes the basis ``phi_t[m]`` of every captured TX sample
with the function above, and takes ``phi_t[m] = 0`` for ``m < 0``. For tap
``i`` the regressor is ``u_i[m] = phi_t[m - d[i]]``. The sums run over
``m = 0`` to 511:

* Gram matrix: ``G[a][b] = (sum of u_a[m] * conj(u_b[m])) >>> 2``, for
  ``a, b = 0`` to 23.
* Cross-correlation of channel ``c``: ``X[c][i] = (sum of rx_c[m] *
  conj(u_i[m])) >>> 6``.

The sums are kept in 40-bit registers. The shifts are arithmetic (floor), so
every stored part fits 32 bits.

Solution. For every channel the refinement solves ``sum over a of G[a][i]
c[a] = 2^22 X[c][i]`` by Gauss-Seidel sweeps. The start values are the
channel's coefficients in the coefficient store. In one sweep the unknowns
are updated in the order ``i = 0`` to 23, each from the newest values:

``N = 2^22 X[c][i] - sum over a != i of G[a][i] * c[a]``

``c[i] = sat(trunc(N / Re(G[i][i])), 24)``

where ``trunc`` rounds each part toward zero. If ``Re(G[i][i])`` is below
1024, the unknown is skipped, ``c[i]`` is set to 0 and the sticky flag
``diag_skip`` is set. This keeps a muted or very weak TX path from giving a
coefficient that would act once the path comes back. The number of sweeps is
``sweeps + 1`` (1 to 8).

Refinement memory layout (three 256x64 macros, word ``w`` in macro ``w div
256`` at address ``w mod 256``, I in bits [31:0], Q in bits [63:32]):

=============  ===========================================
Words          Content
=============  ===========================================
0 to 575       ``G[a][b]`` at ``w = 24a + b``
576 to 671     ``X[c][i]`` at ``w = 576 + 24c + i``
672 to 767     solution ``c[i]`` of channel ``c`` at ``w = 672 + 24c + i``
=============  ===========================================

After the last sweep, the solutions are written to the coefficient store
(word ``24c + i``, each part sign-extended to 32 bits) and loaded into all
four channels. The channels are loaded one after another, so each switches in
its new set at its own address-23 write, up to about 40 slots apart. The last
channel takes its address-23 write at the ``clk_half`` edge from which
``STATUS`` reads show bit 2 clear, and switches at the next slot boundary.

After ``rst_n`` the refinement unit clears the coefficient store, which takes
97 ``clk_half`` cycles. Meanwhile ``STATUS`` shows the load as busy, and
commands, coefficient-store accesses and reads of the refinement memory are
refused.

The register block reaches the refinement memory and the coefficient store
only while the refinement unit is idle, so reads of either are refused while
any of its commands runs, a load and the store clear included
(*Geocronite-PIMC interface*, Requests that meet). Release 1.0 refuses
refinement-memory reads only during a capture or refinement, and a read
during a load returns data that need not be the addressed word.

Clocking
--------

=============  =================================  ===========
Clock          Made by                            Period
=============  =================================  ===========
``clk_core``   port                               709.2 ps
``clk_half``   clock gate on ``clk_core``         1418.4 ps
``clk_smp``    clock gate on ``clk_core``         2836.8 ps
``scan_clk``   port, shift mode only              5 ns
=============  =================================  ===========

Each level has a 2-bit phase counter ``cnt`` on ``clk_core``. The gate for
``clk_half`` is enabled while ``cnt[0]`` is 1 and the gate for ``clk_smp``
while ``cnt`` is 3, so a divided rising edge is the ``clk_core`` edge at which
``cnt`` steps from 1 to 2 (``clk_half`` only) or from 3 to 0 (both). The top
sends ``div_sync``, a registered pulse that is high while its counter is 3.
A channel loads 0 into its counter at every ``clk_core`` edge at which
``div_sync`` is high, and counts up otherwise. All five counters therefore
step together.

Reset behaviour of the dividers:

* After ``rst_n`` falls, the top's counter runs its normal pattern for 16
  more ``clk_core`` cycles, so that every divided register takes its
  synchronous reset. Then the counter holds 0, so both gates are closed and
  ``clk_half`` and ``clk_smp`` stay low until the reset ends. The forwarded
  clocks ``clk_half_out`` and ``clk_smp_out`` pass a second clock gate, which
  closes from the second ``clk_core`` edge of the reset, so the neighbors see
  no edge during a reset. ``rst_n`` must stay low for at least 16
  ``clk_core`` cycles. No divided period is ever shorter than its nominal
  one: the counter stops only at 0, after a ``clk_smp`` edge, and a gate
  closes only in the low phase of ``clk_core``, so a pulse that has begun is
  never cut.
* The top's synchronizer releases on the second ``clk_core`` edge after
  ``rst_n`` rises. From then on the counter steps 1, 2, 3, 0, and the first
  ``clk_smp`` edge is the fourth ``clk_core`` edge after release.
* The top keeps its own registers and ``rst_core_n`` in reset for 16 more
  ``clk_core`` cycles, so every divided domain has seen at least two edges of
  its own clock. Each divided domain then leaves reset on an edge of its own
  clock.
* A channel lets its gates run for 12 more ``clk_core`` cycles after
  ``rst_core_n`` falls, so that its divided registers take the reset, and then
  keeps both gates closed while ``rst_core_n`` is low and until it has seen
  ``div_sync`` once after ``rst_core_n`` rose. The extra edges are in phase
  with the top's counter and of full length. Its divided domains
  leave reset after 16 more ``clk_core`` cycles, each on its own edge.

In shift mode (``scan_mode`` high) both gates pass ``scan_clk``, the counters
hold their values, ``div_sync`` is forced low and a channel does not reload.
The counters and both ``div_sync`` registers are not in a scan chain.
``scan_mode`` changes only while ``clk_core`` and ``scan_clk`` are both
stopped low, so the clock mux does not glitch and all five counters resume on
the same edge.

Clock gates also stand in front of registers and macros that hold their
value for most edges. Each passes an edge only when its enable, registered
or decoded from registers of the same clock, was high in the low phase
before it, and each is open in shift mode (test enable ``scan_mode``).
Release 1.2 adds the gates of the macros and of the correlator's shadow
registers to cut the power of the macros' clock pins and of the shadow
chains (*Power recovery plan, release 1.2*):

======================================  ==============  ==================================================
Gated registers or pins                 Clock           Open on
======================================  ==============  ==================================================
accumulator register files, ``rclk``    ``clk_half``    that macro's read enable
accumulator register files, ``wclk``    ``clk_half``    the write enable
correlator shadow registers, one        ``clk_half``    a window's load, the 35 shifts after it, and
gate per group of four lanes                            during and for 36 edges after ``clk_half``'s reset
SRAMs of the top, ``clk``               ``clk_half``    the SRAM's chip enable
coefficients in force (canceller)       ``clk_core``    a slot edge at which a switch loads them
a word of the shadow or pending         ``clk_half``    a write to that word
coefficient set
basis, sign and residual captures       ``clk_core``    one core edge of each slot
======================================  ==============  ==================================================

A macro sees the same enabled edges as without its gate, so its behaviour is
unchanged. The correlator's shadow chains settle to their head constants 35
shifts after a load, so from ``rst_n`` on they hold exactly what free-running
chains would.

Resets
------

==================  ===============  =================================================
Reset               Domain           Clears
==================  ===============  =================================================
``rst_n``           whole block      every register, both levels, the AXI4-Lite
                                     interface included; the accumulator macros and
                                     the coefficient store are then cleared by the
                                     logic
``s_axil_aresetn``  ``clk_half``     the AXI4-Lite handshake state only, and any
                                     read-back that is in flight (its data is
                                     dropped); configuration, coefficients, sums
                                     and memories are kept
==================  ===============  =================================================

A port refuses transfers (ready low) while the logic behind it is in reset.
Every ready and valid output of the top falls as soon as ``rst_n`` falls,
before any clock edge, and no response of a transfer that was in flight
appears after the reset.
After ``rst_n``, ``tx_in_tready`` and all four ``rx_in_tready`` rise
together, in the first ``clk_smp`` cycle in which the top and every channel
are out of reset. That cycle is slot 0. It begins at the tenth rising edge of
``clk_smp_out`` after ``rst_n`` rises, which is the 42nd ``clk_core`` edge.
While ``rst_n`` is low, ``rx_out_tdata`` is 0. After ``rst_n`` rises it is
0 whenever ``rx_out_tvalid`` is low. The top holds its own ``clk_smp``
domain in reset until then, because its sequence and the channels' are both
fixed, and holds ``rx_out_tdata`` at 0 with it. From power-up the dividers'
state is unknown, so a channel's divided registers may take their reset only
after its gates restart, which is after ``rst_n`` rises. With the top's
sequence, the channel's slot 0 begins at the 24th ``clk_core`` edge after
``rst_core_n`` rises.
The capture buffer and the refinement memory are not cleared by any reset.
Registers outside the reset synchronizers use synchronous reset, because no
scan flip-flop of the kit has an asynchronous reset.

Latency
-------

===========================================  =====================
Path                                         ``clk_smp`` cycles
===========================================  =====================
RX sample accepted to corrected sample out   6, exactly
TX sample accepted to estimate ready         7
===========================================  =====================

Corrected RX sample ``n`` is driven, with ``rx_out_tvalid`` set if RX sample
``n`` was valid, in the sixth ``clk_smp`` cycle after the one in which RX
sample ``n`` was on ``rx_in``.

Inside the pipeline, the slots line up as follows. Slot ``n + k`` is the
``k``-th ``clk_smp`` cycle after the one in which sample ``n`` is on the
ports.

==============================================  ==============
Register                                        Holds sample
==============================================  ==============
TX input register (``tx_ingress``)              ``n`` in slot ``n + 1``
RX input register and ``rx_tap_data``           ``n`` in slot ``n + 1``
Broadcast register (``basis_bcast``)            ``n`` in slot ``n + 4``
Channel basis capture                           ``n`` from the second ``clk_core`` edge of slot ``n + 4``
Subtraction register (``rx_path``)              ``n`` in slot ``n + 5``
Corrected RX register                           ``n`` in slot ``n + 6``
==============================================  ==============

The broadcast is launched on a ``clk_smp`` edge and captured in the channel on
the ``clk_core`` edge at which its counter steps from 1 to 2, two core cycles
later. The estimate for RX sample ``n`` must be complete before the
``clk_smp`` edge that begins slot ``n + 5``.

Floorplan and supply grid
-------------------------

The four channels stand in a row along the south edge, west to east, all in
orientation R0, with 10.368 um plain channels between them and a 10.8 um
strip below them for the RX port buffers. The north band, from 190.08 um to
the north edge, holds the top's logic, with its eight SRAMs along the north
edge from the east end. The outline is 565.056 x 291.600 um.

The static drop budget of 3% of the supply is split: 2.5% in the top's grid
up to each channel's supply pins and each SRAM's bars, and 0.5% inside a
channel. The top's grid, from the bumps down:

=====  ====================================  =================================
Layer  Straps                                Joined to the layer below
=====  ====================================  =================================
M9     1.6 um, one pair every 20 um          V8 cuts at a 0.114 um pitch
M8     1.6 um, one pair every 10 um          V7 cuts at the default pitch
M7     0.544 um, one pair every 10 um        V6 cuts at a 0.078 um pitch
M6     0.576 um, one pair every 10.56 um     V5 arrays
M5     0.12 um, one pair every 5.4 um,       V2 to V4 stacks to the M2 rails
       band and strips only
M1/M2  rails on every row
=====  ====================================  =================================

Each rail has bumps 40 um apart, the two rails' grids offset by half that, and
each bump feeds its M9 strap over the 16 um of its pad. A channel's supply
pins are its own M5 straps, 2.7 um apart, which the M6 straps cross and join.
An SRAM's pins are M4 bars, which the M5 straps cross and join.

Every connection from M5 up steps one layer at a time. A stack from M5
straight to M8 would leave M6 and M7 pads as wide as an M8 strap, over the
640 nm that M6 allows, with V6 cuts closer than their 45 nm spacing. M6 and
M7 are also the top's signal layers: the straps take 10.9% of each, where
the top's global routing at commit c5dced4 used 11.2% of M6 and 3.2% of M7
for signal wires. One M6 pair lies on the
channels' middle row (the VDD strap over y = 100.44 um, the VSS strap 0.14 um
below it), where each
channel's supply pins meet the grid nearest their middle. At a pitch of
10.56 um the channels' north and south edges, 89.64 um from the middle, fall
halfway between two pairs, so that no M6 strap covers the rows of channel
pins that the top's wires reach from above; at 10 um they fell on the pairs
and the router could not close there.
