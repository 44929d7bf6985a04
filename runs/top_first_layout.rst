Top, first pass from placement to GDS
=====================================

The top was built with ``make gds-top`` at commit f05885f, from synthesis
(34,743 cells, 4,949 registers) through placement, the clock tree, routing on
M2 to M7, the timing ECO, fill and the GDS merge with the channel's own GDS,
in about 5 min on six threads. The channel views were those of the routed
channel with its scan chains. The flow's constraints count ``scan_en`` and
``scan_mode`` from the registers' mean arrival and leave their functional
setup, and that of the scan outputs, unchecked, which the first attempt below
showed to be needed.

Clock structure
---------------

The root mux stands under the ``clk_core`` pin at the north edge centre and
feeds three buffers beside it. One drives the trunk, an H-tree of seven
BUFx16f buffers on a line 6.5 um above the channels, with one buffer at the
centre, one between each pair of channels and one over each channel's clock
pin, routed on M6 and M7. One feeds the two clock gates, which stand beside
the root with the forwarded clocks' own gates, so that ``clk_half`` and
``clk_smp`` start about 170 ps after the port's edge and the port budgets on
them count from near that edge. The third feeds the top's ``clk_core``
registers. Each gate's output splits into a feed for the AXI4-Lite port
registers (``clk_half`` only) and one for the other registers. The tree
builder builds every tree below the feeds, and a chain of BUFx4 buffers at
the head of each feed brings its registers to their target: 485 ps for the
AXI4-Lite port registers, and for the others the channel pins' arrival plus
the channel's own insertion of 331 ps, less a lead of 55 ps. The lead keeps
the mean of ``clk_half`` low enough that the early port registers stay
within 5% of its period, as sign-off's port skew check asks. The registers
that drive the gates' enables are built 20 ps early, because an enable needs
about 85 ps of setup.

Mean arrival midway between early and late, functional mode, on the
extracted wires of the final layout:

=========================================  =========  =========  ==================
Group                                      SS (ps)    FF (ps)    Range at SS (ps)
=========================================  =========  =========  ==================
channel ``clk_core`` pins (4)              235.3      146.0      233.5 to 238.3
top registers facing the channels (485)    515.7      292.2      474.1 to 533.1
AXI4-Lite port registers (104)             465.9      261.8      458.2 to 478.5
all top ``clk_half`` registers (2,883)     504.5      285.0      458.2 to 527.4
all top ``clk_smp`` registers (355)        523.8      298.6      515.9 to 541.3
SRAM clock pins (8)                        516.8      292.4      505.9 to 527.4
main clock gates' clock pins (2)           130.7      71.9
forwarded clocks at their ports (2)        290        151        288 to 293
=========================================  =========  =========  ==================

The tree has 430 clock buffers, 19 of them in the delay chains.

Results
-------

Setup is at SS and hold at FF, with ideal clocks at placement, estimates for
the tree, global-route estimates, and extracted wires from detailed routing on.

============  ==============  =============  ========  ==========  ===========  ======
Stage         Setup WNS (ps)  Hold WNS (ps)  Overflow  Router DRC  Area (um2)   Time
============  ==============  =============  ========  ==========  ===========  ======
1_synth                                                                         11 s
3_place                                                            106,358      38 s
4_cts         13.9            10.0                                 106,518      85 s
5_1_grt       22.4            11.0           0                     107,251
5_2_route     8.1             10.6                     0           107,251      51 s
5_3_eco       5.7             12.5                     0           107,313      40 s
6_final       5.7             12.5                     0           107,313      15 s
============  ==============  =============  ========  ==========  ===========  ======

The placement time includes the floorplan, and the GDS merge took 54 s. The
area is the design area with the channels and SRAMs (100,095 um2). The top's
own 54,024 cells take 6,812 um2, of which 1,433 um2 are the 18,481 buffers of
repair. Placement slack is not shown: under ideal clocks the channel's clock
pin is taken 318 ps early, so the RX inputs into the channels look late by
about 370 ps. Global routing left 1,343 gcell edges over their adjusted
capacity, all with free tracks, so there is no overflow. Detailed routing
took seven iterations to 0 violations.

The ECO times sign-off's shift mode beside the flow's constraints, because
``scan_clk`` reaches no ``clk_half`` or ``clk_smp`` register in the flow's
timing (see below). It found 71 ends under the hold margin, padded them with
754 delay cells and routed 1,386 nets again to 0 violations. Shift-mode hold
on the extracted wires:

==========  =======================  =======================
Corner      Before the ECO           After the ECO
==========  =======================  =======================
SS          -377.4 ps, 14 ends       +7.4 ps
FF          -231.2 ps, 52 ends       -38.4 ps, 32 ends
==========  =======================  =======================

The scan inputs into the top's chains are mended. The ends left at FF are
AXI4-Lite write inputs, where the padding that shift hold needs at FF would
take the functional setup at SS, now 5.7 ps, below zero, so repair stopped.

The project's clock tree check, flat across the channels' netlists, passes
at SS and FF: skew within a channel is 16.7 ps at most (limit 60), between
the levels 104.8 ps (limit 120), and the channels' registers reach 586.5 ps
at most through the hierarchy (limit 650; 588.3 ps and 765 for the divided
clocks).

All 268 RX port buffers stand beside their pins in the south strip. No RX
hold cells were needed at the top, because the channel pads its RX inputs
for the shift budget at its own pins. The tightest port paths at SS are the
RX inputs (8.1 ps) and, after the ECO, the AXI4-Lite inputs (5.7 ps), whose
hold padding for FF costs about three times as much delay at SS. The
AXI4-Lite outputs keep 82.1 ps.

First attempts
--------------

With the flow's constraints as they stood, the tree stage met hold only at
the cost of setup, and routing stopped at global route::

  Error: route.tcl, 47 Setup misses by -311.6 ps on the global routes: stopping before detailed routing

Every failing end came from ``scan_en`` or ``scan_mode``. Both are timed
from the ``clk_core`` port with a minimum of 0 ps, so each of the 4,800 scan
enable pins, at about 590 ps of insertion, asked for some 580 ps of hold
padding, which repair placed at the ends and in shared logic. The channel's
flow constraints already count ``scan_en`` from the mean arrival of its
registers. At the top, that count still left the enable 75 ps short of setup
on a core cycle with 250 ps outside, and the scan outputs, gated by
``scan_mode``, 140 ps short, although both are test paths that functional
mode never uses and shift mode times on ``scan_clk``. The flow's
constraints now count both controls from the mean arrival and leave these
setup checks out.

Counted so, ``scan_mode``'s reference pin lies behind the clock mux that it
selects, and the timer cuts the loop at the mux with a warning, so the flow
times no path on ``scan_clk``. The generated clocks on the gate outputs would
stop ``scan_clk`` there in any case. The flow therefore never sees the shift
budgets of the ports into ``clk_half`` and ``clk_smp`` registers, and hold
repair does not pad them.

A first layout with the AXI4-Lite port registers at 439 ps and the other
registers matched to the channels' (566 ps) routed with 5.4 ps of setup and
11.2 ps of hold, and sign-off failed its clock check::

  fail port_skew/func/SS/clk_half: 0.11863 ns (at most 0.07092), u_axil_port.read_address[15]$_DFFE_PP_/CLK at 0.4318, mean 0.5504; 106 of 107 port registers over

Moving the port registers later costs the AXI4-Lite inputs setup, because
their hold padding for FF grows with the capture time and is three times as
slow at SS. Asked for at 530 ps on the placement estimate, they missed by
0.3 ps. The 55 ps lead of the other registers lowers the mean instead, within
the 120 ps allowed between the levels.

Sign-off
--------

``signoff run --only slack,electrical,clocks,placement,routing`` on the
routed DEF and the merged GDS took 54 min:

::

  PASS  placement    4 of 4 items passed, 195 s
  PASS  electrical   13 of 13 items passed, 1898 s
  FAIL  slack        46 of 48 items passed, 1898 s
          fail hold/shift/TT: -0.024235 ns (at least 0), s_axil_wvalid to u_axil_port.write_data[6]$_DFFE_PP_/D; 16 of 12044 endpoints miss, by 0.2369 ns in all
          fail hold/shift/FF: -0.039915 ns (at least 0), s_axil_wvalid to u_axil_port.write_data[6]$_DFFE_PP_/D; 34 of 12044 endpoints miss, by 0.7505 ns in all
  PASS  clocks       13 of 13 items passed, 3024 s
  PASS  routing      5 of 5 items passed, 3246 s

=============================  =========
Figure                         Value
=============================  =========
setup slack, func SS           +14.8 ps
hold slack, func FF            +12.4 ps
hold slack, shift SS           +4.0 ps
hold slack, shift FF           -39.9 ps
clock latency                  531.0 ps
clock skew                     85.5 ps
port skew                      57.1 ps
clock slew                     22.8 ps
router violations              0
utilization                    65.9%
=============================  =========

The layout before the shift-mode ECO failed shift hold at every corner, from
the scan inputs (-384 ps at SS, 13 ends, and -235 ps at FF, 54 ends). The
first layout above failed the port skew and also functional setup, by 571 ps
at SS on 151 channel coefficient inputs whose multicycle paths the
sign-off timer did not match; the constraints now name those pins by name.

What is open
------------

The AXI4-Lite write inputs miss shift-mode hold at TT and FF by up to 40 ps.
Their shift minimum of 0 ps at the pin against registers at 262 ps at FF
asks for about 270 ps of padding there, which the delay cells stretch to
some 800 ps at SS, while functional setup at SS leaves 5.7 ps. Padding with
buffers, whose delay grows less from FF to SS, or a shift minimum that counts
from the registers' arrival would close it. The port skew rule keeps the
port registers from moving earlier.
