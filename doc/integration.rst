Geocronite-PIMC integration notes
=================================

Geocronite-PIMC cancels passive intermodulation in the four RX streams of a
4T4R FDD radio unit. You place one hard block, ``pimc_top``, which contains
four placements of the channel partition ``pimc_channel`` in a row along its
south edge. The block takes the core clock from the radio PLL, divides it by
2 and 4 on the block, and forwards both divided clocks to you. Its ports, the
register map and what is seen at them are given in the *Geocronite-PIMC
interface*, and the behaviour behind them in the *Geocronite-PIMC
specification*. These notes give what you need to connect, time and power
the block.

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

The divided clocks are made by clock gates on ``clk_core``, so every divided
rising edge is a ``clk_core`` rising edge. ``clk_half_out`` and
``clk_smp_out`` are these clocks after a buffer at the north edge centre.
Each high pulse is one ``clk_core`` high phase long (about 355 ps), so only
the rising edges are usable.

You time every AXI4-Lite port against ``clk_half_out`` and every stream port
against ``clk_smp_out``. Clock the RX front end's decimator, the TX source and
the AXI4-Lite master from these clocks, or from clocks that you keep in phase
with them. Never sample the block's stream or AXI4-Lite ports on
``clk_core``, because the phase of the divided clocks is not visible on it.

While ``rst_n`` is asserted, both forwarded clocks stop low. After reset they
restart with full periods, so no divided period is ever shorter than its
nominal one. In shift mode both forwarded clocks carry ``scan_clk``.

Reset
-----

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
``clk_core`` running through reset, because every register outside the reset
synchronizers resets synchronously.

After ``rst_n`` rises, the top's synchronizer releases on the second
``clk_core`` edge, and the first ``clk_smp_out`` edge is the fourth
``clk_core`` edge after that. The block holds its internal reset for 16 more
core cycles, so every divided domain sees at least two edges of its own
clock, and the channels leave reset a few ``clk_smp`` cycles later. Until
then every ready output is low and no transfer is accepted. A neighbor that
takes its clock from ``clk_smp_out`` or ``clk_half_out`` gets no edges while
``rst_n`` is low, so it must be reset by its own means.

``s_axil_aresetn`` resets only the AXI4-Lite handshake on ``clk_half``. It
keeps the configuration, the coefficients, the correlation sums and every
memory. A channel read-back that is in flight is dropped, and
``s_axil_arready`` stays low until its response has returned and been
discarded. Use it to recover the bus, not the function.

After ``rst_n`` the block clears its accumulator macros and coefficient store
by itself, and reads of the sums wait until that is done. The capture buffer
and the refinement memory are never cleared, and their content is undefined
after power-up.

Ports and budgets
-----------------

Every budget is pin timing against the rising edge of the forwarded clock,
so the insertion delay of the block's own launching or capturing register is
inside the block's share. An input delay is the time that your logic and
wires may take after the edge. An output delay is the time that they need
before the next edge. Every port has a buffer at the top.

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
AXI4-Lite            ``s_axil_*``                ``clk_half_out``  north  710, 0       710, 0
Scan, shift mode     every port                  ``scan_clk``      north  1,500, 0     1,500, 0
===================  ==========================  ================  =====  ===========  ============

The output delays apply to the ready outputs of the input streams. The RX
ports of each channel sit on the south edge under that channel. Note that
your RX data must not change until 150 ps after the edge. The corrected RX
outputs reach the port within about 993 ps of the edge, which leaves you the
rest of the period.

Streams, lags and latency
-------------------------

``tx_in_tready`` and ``rx_in_tready`` are high in every ``clk_smp`` cycle
outside reset, so every cycle is a sample slot. A low ``tvalid`` marks a
missing sample, which counts as zero. TX sample ``n`` and RX sample ``n`` are
the ones on the ports in the same slot, and a gap never shifts one stream
against the other.

A lag counts slots from the TX port to the RX port. The canceller and the
correlations cover lags 3 to 2 + ``LANES``/2, which is 3 to 15 at the
26 lanes built (the ``ID`` register gives ``LANES``). The front end must align TX
and RX so that every PIM path that you want cancelled falls in this range.
The shortest lag is 3 samples, so a PIM product that reaches the RX port
fewer than 3 slots after its TX sample cannot be cancelled. Each term uses
three consecutive lags from its base lag in ``LAGS_LO`` and ``LAGS_HI``.

The RX latency is exactly 6 ``clk_smp`` cycles. The corrected sample of RX
sample ``n`` is on ``rx_out_tdata`` in the sixth cycle after the one in which
RX sample ``n`` was on ``rx_in_tdata``, and ``rx_out_tvalid`` repeats that
sample's ``rx_in_tvalid``. The corrected stream has no ready, so your receiver
must take a sample in every cycle in which ``rx_out_tvalid`` is high.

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

Follow this order to enter and leave shift mode:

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
while ``scan_mode`` is low.

Power and IR drop
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. Its timing is closed at
0.63 V at the slow corner.
Each channel has M1 and M2 rails and M5 straps, which are its supply pins.
The top joins them from M8 and M9 through via stacks and has its own grid in
its north band. The block routes signals on M1 to M7 and power on M8 and M9.

The static IR drop limit of 3% per rail is shared between the levels.

=====================  ==========  ==============================================
Level                  Share       Condition
=====================  ==========  ==============================================
Each channel           0.5%        fed along its whole M5 straps by the top
Top grid               2.5%        bumps about 40 um apart on each rail
=====================  ==========  ==============================================

The top's share holds only if you place a bump on each rail about every
40 um over the block, each on a 16 um pad fed over the strap segments under
it. A coarser bump pitch raises the drop in the top's grid.

Hand-off views
--------------

=============  =========================================================
View           Content
=============  =========================================================
GDS            the whole block, channels and macros included
LEF            outline, pins and obstructions of the block
Liberty        timing model of the block's ports
Netlist        the top and the channel partition
SPEF           parasitics of the top and the channel partition
SDC            the functional mode (``func``) and the shift mode (``shift``)
=============  =========================================================

The top and channel databases and the sign-off reports of both levels come
with the views.

What is still estimated
-----------------------

The SRAM macros have typical-only timing models, which are derated by 10%.
Every timing figure that rests on them, in the reports and in the block's
Liberty, is an estimate. The IR analysis uses these estimated macro powers:

======================  =====  ==============
Macro                   Count  Power each
======================  =====  ==============
64x64 1R1W register     12     2 mW
256x128 SRAM            4      5 mW
256x64 SRAM             3      3 mW
128x64 SRAM             1      2 mW
======================  =====  ==============

The outline of about 510 x 290 um is also an estimate until it is fixed from
the first placed channel's cell area.
