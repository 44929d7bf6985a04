Hold padding, RX budgets and the AXI4-Lite pads
===============================================

A series of layouts of both levels, from commit 08e1dd9 to commit 64b858c,
that closed hold at FF in both modes at both levels without giving up setup
at SS. Each channel layout was built with ``make channel`` from synthesis and
each top with ``make top`` on the views of the channel before it. Figures are
the flow's own, on the extracted wires of ``6_final`` (setup at SS, hold at
FF), unless a line names sign-off.

Channel
-------

=========  ===========  ==========  =====================================================
Commit     Setup (ps)   Hold (ps)   Change
=========  ===========  ==========  =====================================================
08e1dd9    +0.4         -35.5 (32)  RX and scan budgets moved by the trunk's 240 ps at SS
                                    for both bounds; sign-off's shift hold at FF -39.2 ps
5be9dd8    +15.8        +11.7       Maxima moved by the trunk at SS (225 ps), minima at
                                    FF (150 ps); hold repair with SLVT delay cells only
f7a6be3    +1.9         +13.3       RX input maximum counted from the top's ``clk_smp``
                                    gate and port buffer: 1865 ps at the pin, was 1604
89f5d85    +1.2         +12.4       M5 supply straps 2.7 um apart instead of 5.4
=========  ===========  ==========  =====================================================

The count of failing ends is in brackets. At 08e1dd9 the RX inputs asked for
more padding at FF than their functional setup left at SS: the minimum at the
pin, moved by the trunk's slow-corner delay, asked for about 90 ps more than
the trunk gives at FF, and the RVT delay cells that hold repair took grow up
to 2.2 times from FF to SS, where the LVT clock tree grows about 1.7 times.
Moving each bound by the trunk at the corner where it binds, and repairing
hold with SLVT delay cells and buffers only, whose delay grows 1.6 to 1.8
times, met both. The first full sign-off of the channel, on the layout of
5be9dd8, passed the slack check (setup +18.5 ps, hold +10.2 ps) and failed
the constraint check in shift mode on the inner ports, whose budgets count
from the mean arrival; they now say so (``against = "mean"``).

The top's timing of the layout of 5be9dd8 missed setup into the channel pins
by 4.5 ps on ``rx_in_tvalid``, because the channel's RX maximum did not count
the top's ``clk_smp`` gate (about 185 ps) and port buffer (50 ps). With them
counted, the channel keeps +1.2 ps of setup in the flow at 89f5d85, whose
sign-off run is recorded in ``runs/signoff_channel.rst``.

Top
---

=========  ===========  ==========  =========================  ================================
Commit     Setup (ps)   Hold (ps)   Shift hold at FF (ps)      Change
=========  ===========  ==========  =========================  ================================
9acce97    -2.8         not noted   -25.9                      channel insertion read from the
                                                               routed channel (318.3 ps)
af5833a    -4.5         not noted   +13.1                      shift minimum on ``clk_core``
                                                               too; SLVT pads only
89f5d85    -5.6 (3)     +13.0       +13.0                      channel views of 89f5d85
64b858c    +2.6         +13.0       sign-off: see below        hold pads taken back where
                                                               setup needs them
=========  ===========  ==========  =========================  ================================

Shift hold is the ECO's own timing of the shift scenes, after the ECO; at
89f5d85 it was read in a separate session on the routed top with the ECO's
scenes.

At 9acce97 the flow's timing never saw the shift budgets of the ports into
the divided-clock registers, because ``scan_clk`` stops at the clock gates
there; the ECO's shift scenes saw them but its hold repair stopped. Setting
the shift minimum on ``clk_core`` as well, which reaches those registers in
the flow's timing, let the route stage pad them with the functional hold.

At 89f5d85 three AXI4-Lite inputs missed setup at SS by up to 5.6 ps, all on
paths through the pads that hold repair had put behind the inputs' valid
gating (``s_axil_wvalid``, ``s_axil_awvalid``). The worst path,
``s_axil_wdata[0]`` to ``u_axil_port.write_data[0]``, ran through 31 pads and
took 915 ps at SS, while its worst hold at FF, through the shared pads, was
46.0 ps against the 10 ps margin: setup repair had sized the shared SLVT
pads up into RVT buffers (``BUFx6f``), whose delay grows 2.4 times from FF
to SS. The ECO now takes back pads on any path under 5 ps of setup at SS, the
largest first, where the worst hold slack through the pad, over both modes
and all their scenes, stays above the margin with the pad's fast-corner
delay (counted as its slow-corner delay over 1.5) taken off. It took back 14
pads on 14 AXI4-Lite ends, and rerouted the joined nets with the repair's
other changes::

  Trim: u_axil_port.write_data[0]$_DFFE_PP_/D at 36.2 ps after the removals
  Trim: 14 hold pads removed
  ECO: 238 cells added, 629 nets routed again

After rerouting, setup at SS is +2.6 ps and hold at FF +13.0 ps, with 0
router violations. The sign-off run of this layout is recorded in
``runs/signoff_top.rst``.
