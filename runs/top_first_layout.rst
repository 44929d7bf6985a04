Top, first pass from placement to GDS
=====================================

The placed top (33,175 cells from synthesis, 4,838 registers, four channel
instances and eight SRAMs) was taken through the clock tree, routing on M2 to
M7, the timing ECO, fill and the GDS merge with the channel's own GDS. The
channel views were those of the routed channel with its scan chains. The
stage scripts are those of commit bb7b825. The flow's constraints were the
working copy of ``constraints/pimc_top.flow.sdc`` with three changes, which
the first attempt below showed to be needed:

.. code-block:: tcl

   set outside [at_mean_arrival clk_core]
   set_input_delay {*}$outside -max 250 [get_ports scan_en]     ;# and -min 0, and scan_mode
   set_false_path -setup -from [get_ports {scan_en scan_mode}]
   set_false_path -setup -to [get_ports scan_out*]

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
the head of each feed brings its registers to their target. That target is
the channel pins' mean arrival plus the channel's own insertion of 331 ps,
or 470 ps for the AXI4-Lite port registers on the placement estimate. The
registers that drive the gates' enables are built 60 ps early, because an
enable needs about 85 ps of setup.

Mean arrival midway between early and late, functional mode, on the
extracted wires of the final layout:

=========================================  =========  =========  ==================
Group                                      SS (ps)    FF (ps)    Range at SS (ps)
=========================================  =========  =========  ==================
channel ``clk_core`` pins (4)              234.9      145.0      231.5 to 238.9
channel registers (pins plus own tree)     566        339
top registers facing the channels (485)    560.8      316.9      519.7 to 576.7
AXI4-Lite port registers (104)             438.9      247.6      429.3 to 442.7
all top ``clk_smp`` registers (355)        570.9      320.1      566.4 to 576.7
SRAM clock pins (8)                        569.9      324.0      559.0 to 579.6
main clock gates' clock pins (2)           130.9      72.0
forwarded clocks at their ports (2)        273        143        269 to 278
=========================================  =========  =========  ==================

The 485 registers facing the channels lie within 47 ps of the channels'
registers. The earliest of them are the release flag and the core reset
synchronizer, which also drive the gates' enables. The AXI4-Lite port
registers are 31 ps inside the planned 470 ps, and insertion through the
hierarchy stays below 650 ps. The tree has 517 clock buffers, 29 of them in
the delay chains.

Results
-------

Setup is at SS and hold at FF, with ideal clocks at placement, estimates for
the tree, global-route estimates, and extracted wires from detailed routing on.

============  ==============  =============  ========  ==========  ===========  ======
Stage         Setup WNS (ps)  Hold WNS (ps)  Overflow  Router DRC  Area (um2)   Time
============  ==============  =============  ========  ==========  ===========  ======
3_place       -368.6          0.0                                  106,272      24 s
4_cts         8.8             10.8                                 106,403      55 s
5_1_grt       11.3            11.2           0                     107,163
5_2_route     5.4             11.2                     0           107,163      46 s
5_3_eco       5.4             11.2                     0           107,163      12 s
6_final       5.4             11.2                     0           107,163      18 s
============  ==============  =============  ========  ==========  ===========  ======

The area is the design area with the channels and SRAMs (100,095 um2). The
top's own 53,126 cells take 6,662 um2, of which 1,449 um2 are the 18,818
buffers of repair. The placement figure is an artefact of ideal clocks, under
which the channel's clock pin is taken 318 ps early and the RX inputs into
the channels look late. Global routing left 160 gcell edges over their
adjusted capacity, all with free tracks, so there is no overflow. Detailed
routing took seven iterations to 0 violations, and the ECO found no end to
repair. The GDS merge took 58 s.

All 268 RX port buffers stand beside their pins in the south strip. No RX
hold cells were needed at the top, because the channel pads its RX inputs
for the shift budget at its own pins. The tightest port paths at SS are the
RX inputs (5.4 ps) and the AXI4-Lite inputs (11.4 ps).

First attempt
-------------

With the flow's constraints as they stood, the tree stage met hold only at
the cost of setup, and routing stopped at global route::

  Error: route.tcl, 47 Setup misses by -311.6 ps on the global routes: stopping before detailed routing

Every failing end came from ``scan_en`` or ``scan_mode``. Both are timed
from the ``clk_core`` port with a minimum of 0 ps, so each of the 4,800 scan
enable pins, at about 590 ps of insertion, asked for some 580 ps of hold
padding, which repair placed at the ends and in shared logic. The channel's
flow constraints already count these inputs from the mean arrival of its
registers. At the top, the same count still left the enable 75 ps short of
setup on a core cycle with 250 ps outside, and the scan outputs, gated by
``scan_mode``, 140 ps short, although both paths are test paths that
functional mode never uses and shift mode times on ``scan_clk``.

Sign-off
--------

``signoff run --only slack,electrical,clocks,placement,routing`` on the
routed DEF and the merged GDS:

::

  (sign-off lines)

What is open
------------

The three constraint changes above belong in the top's flow constraints.
Until they are made there, ``make top`` stops at global route.
