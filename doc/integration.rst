Geocronite-PIMC integration notes
=================================

Geocronite-PIMC cancels passive intermodulation in the four RX streams of a
4T4R FDD radio unit. You place one hard block, ``pimc_top``, which contains
four placements of the channel partition ``pimc_channel`` in a row along its
south edge. The block takes the core clock from the radio PLL, divides it by
2 and 4 on the block, and forwards both divided clocks to you. Its ports, the
register map and what is seen at them are given in the *Geocronite-PIMC
interface*, and the behaviour behind them in the *Geocronite-PIMC
specification*. These notes give what you need to place, connect, time and
power the block.

Outline and pins
----------------

The outline was fixed at RTL freeze from the first placed channel's cell
area. Four channel outlines with 10.368 um between them, a 10.8 um strip
below them for the RX port buffers and hold cells, and a north band about
100 um high for the top's logic and SRAMs give the outline below.

=======================  ===================================================
Item                     Value
=======================  ===================================================
Block outline            565.056 x 291.600 um (1.94:1), core 1.08 um inside
Channel outline          128.304 x 179.280 um, four in orientation R0, lower
                         left corners at x = 10.368, 149.040, 287.712 and
                         426.384 um, y = 10.8 um (``u_ch0`` to ``u_ch3``)
North band               from y = 190.08 um to the north edge
SRAMs                    along the north edge from the east end: four
                         256x128 (capture buffer), three 256x64 (refinement),
                         one 128x64 (coefficient store), 15.12 um apart, R0,
                         pins on their west edge
Signal layers            M1 to M7 (the channels M1 to M5, with the top's
                         wires crossing them on M6 and M7)
Supply layers            M1, M2, M5, M6, M7, M8 and M9 (see Power grid)
=======================  ===================================================

Keep your wires off the block, because it uses every layer from M1 to M9.

=====================================================  =======  =====  =====================================
Pins                                                   Side     Layer  Place
=====================================================  =======  =====  =====================================
``clk_core``                                           north    M5     middle of the edge
``rst_n``, ``scan_*``, ``clk_half_out``,               north    M5     40% to 60% of the edge from its west
``clk_smp_out``                                                        end (226.0 to 339.0 um)
``s_axil_*``, ``s_axil_aresetn`` included              north    M5     55% to 75% of the edge (310.8 to
                                                                       423.8 um)
``tx_in_*``                                            west     M4     beside the north band (y from 190.08
                                                                       um)
``rx_in_*`` and ``rx_out_*`` bits of channel ``c``     south    M5     under channel ``c``
``VDD``, ``VSS``                                       face     M9     the M9 straps over the whole block
=====================================================  =======  =====  =====================================

The pin placer sets each pin inside its range, and the LEF gives the exact
places. Channel ``c`` carries bits ``[32c+31:32c]`` of ``rx_in_tdata`` and
``rx_out_tdata`` and bit ``c`` of ``rx_in_tvalid``, ``rx_in_tready`` and
``rx_out_tvalid``.

Clocks and forwarded clocks
---------------------------

================  =====  ==========  =============================================
Port              Dir    Period      Use
================  =====  ==========  =============================================
``clk_core``      in     709.2 ps    1.41 GHz from the radio PLL, north edge centre
``clk_half_out``  out    1418.4 ps   forwarded ``clk_half``, for AXI4-Lite
``clk_smp_out``   out    2836.8 ps   forwarded ``clk_smp``, for the TX and RX streams
``scan_clk``      in     5 ns        200 MHz, shift mode only
================  =====  ==========  =============================================

``clk_core`` enters at the middle of the north edge, passes the scan clock
mux and the root, and reaches each channel's ``clk_core`` pin at the middle of
its north edge through a balanced trunk. The divided clocks are made by
clock gates on ``clk_core``, at the top and inside each channel, so every
divided rising edge is a ``clk_core`` rising edge. All five dividers step
together.

``clk_half_out`` and ``clk_smp_out`` are the top's divided clocks after a
second clock gate and a buffer at the north edge centre. Their phase:

* ``clk_half_out`` rises on every second ``clk_core`` rising edge and
  ``clk_smp_out`` on every fourth. Every ``clk_smp_out`` rising edge is also
  a ``clk_half_out`` rising edge.
* Each high pulse is one ``clk_core`` high phase long (about 355 ps), so only
  the rising edges are usable.
* Each ``clk_smp_out`` rising edge begins a sample slot.
* Each rising edge leaves the port later than the ``clk_core`` edge that
  makes it, by the block's forwarding delay, which the flow's reports of the
  routed top give as 198 to 236 ps at SS and 115 to 135 ps at FF for both
  forwarded clocks, into a load of 4 fF.

You time every AXI4-Lite port against ``clk_half_out`` and every stream port
against ``clk_smp_out``. Clock the RX front end's decimator, the TX source and
the AXI4-Lite master from these clocks, or from clocks that you keep in phase
with them. Never sample the block's stream or AXI4-Lite ports on
``clk_core``, because the phase of the divided clocks is not visible on it.

While ``rst_n`` is asserted, both forwarded clocks stop low from the second
``clk_core`` edge. After reset they restart with full periods, so no divided
period is ever shorter than its nominal one. In shift mode both forwarded
clocks carry ``scan_clk``.

Ports and budgets
-----------------

The budgets are the specification's, relative to the rising edge of the
port clock. They are pin timing, so the insertion delay of the block's own
launching or capturing register is inside the block's share. An input delay
is the time that your logic and wires may take after the edge. An output
delay is the time that they need before the next edge. Every port has a
buffer at the top.

===================  ==========================  ================  =====  ===========  ============
Group                Ports                       Clock             Edge   Input delay  Output delay
                                                                          (ps) max,    (ps) max,
                                                                          min          min
===================  ==========================  ================  =====  ===========  ============
TX in                ``tx_in_tdata``,            ``clk_smp_out``   west   1,280, 0     1,280, 0
                     ``tx_in_tvalid``,
                     ``tx_in_tready``
RX in                ``rx_in_tdata``,            ``clk_smp_out``   south  1,844, 150   1,844, 0
                     ``rx_in_tvalid``,
                     ``rx_in_tready``
Corrected RX out     ``rx_out_tdata``,           ``clk_smp_out``   south               1,844, 0
                     ``rx_out_tvalid``
AXI4-Lite            ``s_axil_*``, with          ``clk_half_out``  north  710, 0       710, 0
                     ``s_axil_aresetn``
===================  ==========================  ================  =====  ===========  ============

The output delays of the input streams apply to their ready outputs. Note
that your RX data must not change until 150 ps after the edge. The corrected
RX outputs must reach the port within 993 ps of the edge (the period less
1,844 ps), which leaves you the rest of the period.

The constraints set these budgets on the generated clocks ``clk_smp_out``
and ``clk_half_out``, which stand on the output ports, so each budget counts
from the forwarded edge at the port, as you see it.

In shift mode every port is timed on ``scan_clk``, 1,500 ps each way with a
minimum of 0, the forwarded clock outputs included. In functional mode the
scan data ports have 250 ps each way on ``clk_core``. ``rst_n`` is
asynchronous and is not timed against a clock.

Streams, lags and latency
-------------------------

``tx_in_tready`` and ``rx_in_tready`` are high in every ``clk_smp`` cycle
outside reset, so every cycle is a sample slot. A low ``tvalid`` marks a
missing sample, which counts as zero. TX sample ``n`` and RX sample ``n`` are
the ones on the ports in the same slot, and a gap never shifts one stream
against the other.

A lag counts slots from the TX port to the RX port. The canceller and the
correlations cover lags 3 to 2 + ``LANES``/2, which is 3 to 15 at the 26
lanes built (the ``ID`` register gives ``LANES``). The front end must align
TX and RX so that every PIM path that you want cancelled falls in this range.
The shortest lag is 3 samples, so a PIM product that reaches the RX port
fewer than 3 slots after its TX sample cannot be cancelled. Each term uses
three consecutive lags from its base lag in ``LAGS_LO`` and ``LAGS_HI``.

The RX latency is exactly 6 ``clk_smp`` cycles. The corrected sample of RX
sample ``n`` is on ``rx_out_tdata`` in the sixth cycle after the one in which
RX sample ``n`` was on ``rx_in_tdata``, and ``rx_out_tvalid`` repeats that
sample's ``rx_in_tvalid``. The corrected stream has no ready, so your receiver
must take a sample in every cycle in which ``rx_out_tvalid`` is high.

Resets
------

==================  ============  ================================================
Reset               Domain        Clears
==================  ============  ================================================
``rst_n``           whole block   every register at both levels, the AXI4-Lite
                                  interface included
``s_axil_aresetn``  ``clk_half``  the AXI4-Lite handshake state and any
                                  read-back in flight
==================  ============  ================================================

``rst_n`` is asynchronous and active low. It resets the whole block,
including the AXI4-Lite slave, and a transfer in flight when it asserts is
abandoned. You must therefore reset the AXI4-Lite master with ``rst_n``,
because a master that keeps waiting for a response will wait forever. Keep
``clk_core`` running through reset, and hold ``rst_n`` low for at least 16
``clk_core`` cycles, because every register outside the reset synchronizers
resets synchronously. Every ready and valid output falls as soon as
``rst_n`` falls.

``s_axil_aresetn`` resets only the AXI4-Lite handshake on ``clk_half``. It
keeps the configuration, the coefficients, the correlation sums and every
memory. Use it to recover the bus, not the function. It has no order
against ``rst_n``: the handshake opens once both are released.

The first legal access after each reset is as follows. Edges are counted
from the release (the rising edge of the reset).

=====================  ================================  ====================================================
After                  Access                            First legal
=====================  ================================  ====================================================
``rst_n``              AXI4-Lite handshake               ready from the 19th ``clk_half_out`` rising edge, so
                                                         the first transfer is taken at the 20th, which is
                                                         the 42nd ``clk_core`` edge
``rst_n``              TX and RX streams                 slot 0: ready is high from the tenth ``clk_smp_out``
                                                         rising edge, the 42nd ``clk_core`` edge, and the
                                                         sample taken at the eleventh is sample 0
``rst_n``              ``COEF``, ``REFINE`` reads, and   once ``STATUS`` bit 2 reads 0: the store clear takes
                       ``CMD`` bits 0 to 2               97 ``clk_half`` cycles, to about the 232nd
                                                         ``clk_core`` edge; earlier accesses return SLVERR
                                                         (release 1.0: an earlier ``REFINE`` read returns
                                                         OKAY with data that need not be the addressed word)
``rst_n``              ``SUMS``                          from the first transfer; a read waits by itself for
                                                         the channels' clear and returns 0
``rst_n``              ``ID``, ``CTRL``, ``STATUS``,     from the first transfer
                       ``LAGS_*``, ``CH_STAT*``,
                       ``CAPTURE``, ``CMD`` bit 3
``s_axil_aresetn``     AXI4-Lite handshake               ready from the third ``clk_half_out`` rising edge,
                                                         so the first transfer is taken at the fourth;
                                                         ``s_axil_arready`` stays low longer while a
                                                         channel read-back in flight drains
=====================  ================================  ====================================================

Edges are counted from the first ``clk_core`` rising edge after ``rst_n``
rises, in either phase of ``clk_core``, with ``s_axil_aresetn`` high.
``CAPTURE`` and ``REFINE`` hold what they held before the reset, and are
undefined after power-up and after a shift.

A neighbor that takes its clock from ``clk_smp_out`` or ``clk_half_out`` gets
no edges while ``rst_n`` is low, so it must be reset by its own means.

Scan
----

The block has 40 chains. Each channel's chains pass straight to top ports, so
no chain crosses between levels.

==================  ==================  ===========================
Chains              ``scan_in`` and     Registers
                    ``scan_out`` bits
==================  ==================  ===========================
0 to 7              ``[7:0]``           top
8c + 8 to 8c + 15   ``[8c+15:8c+8]``    channel ``c`` (0 to 3)
==================  ==================  ===========================

The chain lengths are in the *Geocronite-PIMC constraints*, Scan chains.
Every scan flop has an inverted output only, so a bit shifted through a chain
of odd length comes out inverted. Only shift is a timed mode. Follow this
order to enter and leave it:

#. Stop ``clk_core`` low, and hold ``scan_clk`` low.
#. Raise ``scan_mode``. Every register now runs on ``scan_clk``, and the
   phase counters hold their values.
#. Shift with ``scan_en`` high, at up to 200 MHz.
#. Stop ``scan_clk`` low and lower ``scan_mode``.
#. Restart ``clk_core``. All five phase counters resume on the same edge.

``scan_mode`` must change only while ``clk_core`` is stopped. Otherwise the
dividers of the top and the channels can leave shift out of phase. Hold
``scan_clk`` low as well, because the clock mux is a plain logic mux and
glitches when its select changes under a running clock. ``scan_out`` is low
while ``scan_mode`` is low. Shifting leaves scan data in every register and
can write every memory, so ``CAPTURE`` and ``REFINE`` are undefined after a
shift. Assert ``rst_n`` before functional use.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. Its timing is closed at
0.63 V at the slow corner. Each channel has M1 and M2 rails and M5 straps
2.7 um apart, which are its supply pins. The top's layout flow builds this
grid:

======  ==========  ===========  ==============  ====================================
Layer   Direction   Width (um)   Pair pitch      Where
                                 (um)
======  ==========  ===========  ==============  ====================================
M1, M2  rails       0.018        cell rows       the north band and the south strip
M5      vertical    0.12         5.4             the north band and the south strip
M6      horizontal  0.576        10.56           the whole block, one pair on the
                                                 channels' middle row
M7      vertical    0.544        5               the whole block
M8      horizontal  0.96         5               the whole block, one pair over the
                                                 middle M6 pair
M9      vertical    1.6          20              the whole block, as the block's pins
======  ==========  ===========  ==============  ====================================

A pair is one ``VDD`` and one ``VSS`` strap. The M6 straps take a tenth of
M6 and the M7 straps a fifth of M7, which the top also routes on. Every connection from
M5 up steps one layer at a time, with V6 cuts at a pitch of 0.078 um and V8
cuts at 0.114 um, so that no via stack leaves an M6 or M7 pad wider than the
rules allow. Each channel's M5 supply pins join the M6 straps over it, and
each SRAM's M4 supply bars join the M5 straps above it.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add.

=====================  ==========  ==================================  ========================================
Level                  Share       Condition                           Measured
=====================  ==========  ==================================  ========================================
Each channel           0.5%        fed along its whole M5 straps by    0.247% VDD, 0.234% VSS (*Channel
                                   the top                             sign-off* run record)
Top grid               2.5%        bumps 40 um apart on each rail      1.55% VDD, 2.42% VSS, worst at the
                                                                       channels' middle row (*Top sign-off*
                                                                       run record)
=====================  ==========  ==================================  ========================================

The top's share holds only for this bump plan. Each rail has its bumps on a
square grid 40 um apart, and the two rails' grids are offset by 20 um in
both directions. Each bump sits on one of its rail's M9 straps on a 16 um
pad and feeds the strap segment under the pad. A coarser bump pitch raises
the drop in the top's grid. ``make bumps`` writes the feed points for the
sign-off analysis from the routed top's M9 straps, so it is run again after
every change of the grid. The channel figure comes from the channel's own
sign-off, with the channel fed at its M5 pins.

Typical-only macro views
------------------------

The SRAM and register file macros have a typical Liberty view only and no
drawn layout. The project models their function itself.

======================  =====  ==========  ==============================
Macro                   Count  Power each  Use
======================  =====  ==========  ==============================
``fakeregfile_64x64``   12     2 mW        correlation sums, 3 a channel
``fakeram_256x128``     4      5 mW        capture buffer
``fakeram_256x64``      3      3 mW        refinement memory
``fakeram7_128x64``     1      2 mW        coefficient store
======================  =====  ==========  ==============================

These rest on them, and every figure among them is an estimate:

* the timing of every path into and out of a macro pin, whose typical view
  serves at every corner with a 10% derate (early 0.90, late 1.10), in the
  flow, in sign-off and wherever such a path sets a figure of the block's
  Liberty;
* the IR drop and the power at the macros, which use the estimated powers in
  the table above;
* DRC and LVS over the macros, because the GDS holds each macro as its
  abstract only (pins and obstructions);
* every simulation, which runs the project's own behavioural models.

Hand-off views
--------------

``make handoff`` writes the views of each level (``pimc_channel`` and
``pimc_top``) into ``build/handoff/<level>/``:

=========================  =========================================================
View                       Content
=========================  =========================================================
Database                   the routed and filled level
GDS                        the whole level, the channels inside the top's, and each
                           macro as its abstract
LEF                        outline, pins and obstructions
Liberty                    timing model of the level's ports at SS, TT and FF, from
                           the routed level with its extracted parasitics
Netlist                    two netlists: one with the physical cells (fillers and
                           taps) for layout checks, one without them for
                           simulation and timing
SPEF                       extracted parasitics, one file for each corner
SDC                        the functional mode (``func``) and the shift mode
                           (``shift``), as sign-off reads them
Sign-off reports           the results of the level's ``signoff run``
=========================  =========================================================

The flow writes each level's own outputs under ``build/<level>/``: ``make
finish-channel`` and ``make finish-top`` the database, netlist and SPEF,
``make gds-channel`` and ``make gds-top`` the GDS, and ``make views-channel``
the channel's LEF and Liberty, which the top reads. Rebuild the top whenever
the channel changes. ``make signoff`` writes the sign-off reports. Release 1.0
(commit 166fb5d) is signed off at both levels, and the README lists what is
left open.
