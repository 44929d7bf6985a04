Top: AXI4-Lite port registers' clock skew
=========================================

The top's whole sign-off on the layout of commit 392533c failed one clock
item (``runs/signoff_top.rst``): eight AXI4-Lite port registers reached
their clock 72.8 ps before the mean arrival of ``clk_half`` at SS, against
the specification's 5% of the ``clk_half`` period (70.9 ps).

Cause
-----

The flow's timer on the routed top (``6_final`` with its SPEF, the SS
corner alone, ``scan_mode`` at 0) put the port registers' leaves at these
arrivals, by the size of each leaf's buffer:

=====================  =================  ==========  ================
Leaf of the port feed  Buffer             Registers   Arrival at SS
=====================  =================  ==========  ================
8, 9                   BUFx6f, BUFx8 (L)  1, 7        411.6 to 412.8
0, 1, 2, 5             BUFx8 (L)          36          418.8 to 419.7
3, 4                   BUFx4 (L)          18          423.4 to 423.9
6, 10, 11, 12, 13, 7   BUFx4, BUFx12 (L)  44          425.4 to 428.5
=====================  =================  ==========  ================

Sign-off's own extraction reads the branch later (444.5 to 465.1 ps), but
in the same order: the eight registers that failed are those of leaves 8
and 9. The branch's spread, 17 ps, comes from the tree builder's choice of
leaf buffers, not from the branch's target. The same session read 96 ps of
setup on the AXI4-Lite outputs at SS, 44 ps of hold on the inputs at FF and
5.3 ps of setup on the inputs at SS.

First try: a later target for the whole branch
----------------------------------------------

The port registers' planned insertion was raised from 485 to 510 ps, and the
top rebuilt from its floorplan (not committed). After routing the AXI4-Lite
inputs missed setup at SS by 9.2 ps (12 ends, ``s_axil_araddr[8]`` to
``u_axil_port.read_address[8]`` the worst): their hold padding, which the
shift mode's budgets set at FF, grew with the later clock by more than the
later clock gave setup at SS. The ECO stage then stopped in the hold-pad
trim (``the pin was deleted``): it walked paths found before its first
removal, and one of them still named a removed pad. The try was dropped, the
layout of commit 392533c restored, and the trim changed to find each end's
worst path again before it works on it.

Fix: balance the branch's leaves in the ECO stage
--------------------------------------------------

The top's ECO stage (``flow/pimc_top/eco.tcl``) now starts with a clock
step on the routed, extracted database: each leaf that drives only port
registers and lies more than 4 ps before the branch's latest register gets
the tree buffer, LVT or RVT and no wider than its own, that brings it
nearest to that latest arrival without passing it by more than 1 ps. The
cells swap in place, and the router wires their nets again with the
repair's. On the layout of commit 392533c, built again at commit 166fb5d:

::

  ECO clock: clkbuf_leaf_2_clock_port_feed9286 (9 registers) BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, from 419.4 to 426.6 ps against 428.4 ps
  ECO clock: clkbuf_leaf_9_clock_port_feed9286 (7 registers) BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_R, from 411.6 to 426.0 ps against 428.4 ps
  ECO clock: clkbuf_leaf_8_clock_port_feed9286 (1 registers) BUFx6f_ASAP7_75t_L to BUFx4_ASAP7_75t_R, from 411.6 to 426.3 ps against 428.4 ps
  ECO clock: clkbuf_leaf_3_clock_port_feed9286 (9 registers) BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_L, from 423.4 to 423.4 ps against 428.4 ps
  ECO clock: clkbuf_leaf_4_clock_port_feed9286 (9 registers) BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_L, from 423.6 to 423.6 ps against 428.4 ps
  ECO clock: clkbuf_leaf_5_clock_port_feed9286 (9 registers) BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, from 418.8 to 425.8 ps against 428.4 ps
  ECO clock: clkbuf_leaf_1_clock_port_feed9286 (9 registers) BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, from 418.8 to 425.8 ps against 428.4 ps
  ECO clock: clkbuf_leaf_0_clock_port_feed9286 (9 registers) BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, from 419.3 to 426.4 ps against 428.4 ps
  ECO: 6 clock cells changed

Leaves 3 and 4 have no smaller LVT buffer, and their RVT one passes the
latest register. The routed and extracted result (``6_final``, same session
as above) puts the branch at 423.5 to 428.0 ps; the earliest register moved
by 11.9 ps. The flow's figures of the rebuilt top, from
``build/pimc_top/reports/6_final_scenes.txt``:

======================  =========  =========  ===========  ===========
Layout                  Setup SS   Hold SS    Hold FF      Cell area
======================  =========  =========  ===========  ===========
392533c                 +5.0 ps    +32.1 ps   +12.6 ps     107,467 um2
392533c, ECO 166fb5d    +2.1 ps    +32.1 ps   +12.6 ps     107,468 um2
======================  =========  =========  ===========  ===========

The worst setup end is now an AXI4-Lite input, ``s_axil_awaddr[6]`` to
``u_axil_port.write_address[6]`` (+2.1 ps), whose leaf the step did not
change: the repair and the trim took another course on these padded inputs.
The flow check of the routed top passes (0 router violations, 0 opens), and
the top's final netlist is equivalent to its RTL (``make equivalence-top``).
The sign-off of this layout is recorded in ``runs/signoff_top.rst``.
