Top supply grid and rebuild
===========================

The top's second whole sign-off run (on the layout of commit 64b858c) failed
DRC on its supply grid, and its IR drop at the bump feed points, read from
the same run's VDD solution, was 5.73%, against the top's 2.5%. This record
covers the new grid, the rebuild of the top from its floorplan at commit
c5dced4, the SLVT swap added to the top's ECO after it (commit b0977bb),
and the second grid of commit 392533c, after the first failed the top's IR
drop on VSS. The channel's layout (commit 89f5d85) did not change.

The grid before
---------------

The grid had M5 straps (0.12 um, a pair every 5.4 um) in the band and the
strips, and an M8 and M9 mesh (1.6 um, a pair every 20 um), with each M5
strap and each channel's M5 supply pins joined straight to M8 through a via
stack. Sign-off's DRC found:

==================  ========  ====================================================
Rule                Markers   Cause
==================  ========  ====================================================
M6.W.2              834       the stacks' M6 pads took the 1.6 um width of the M8
                              strap, where M6 allows 640 nm
V6.S.1-2-3          53,579    the stacks' V6 arrays stood 34 nm apart, where the
                              rule asks 45 nm
==================  ========  ====================================================

The same run's VDD solution put its worst node at each channel's middle
(0.6599 V against 0.7 V, 5.73%), with the band at 1.7% and the refinement
store's SRAM at 2.48%. The solver takes a hardened block's current at the
middle of each of its supply pins, so each channel's M5 pins carried their
current 6.8 um along M5 to the nearest stack (at the M8 strap 93.64 um up),
at 0.463 ohm a square on 0.12 um.

The grid after
--------------

``flow/pimc_top/grid.tcl`` (sourced by the top's floorplan) builds, from the
bumps down, M9 as before, M8 pairs every 10 um, M7 pairs of 0.544 um every
10 um, M6 pairs of 0.576 um every 10.56 um, and the M5 straps as before. Each
connection steps one layer at a time: V5 arrays between M5 and M6, V6 cuts at
a 0.078 um pitch (46 nm apart), V7 cuts at the default pitch (also 46 nm) and
V8 cuts at 0.114 um. Each channel's M5 pins are joined to the M6 straps that
cross them, and the SRAMs' M4 bars to the M5 straps as before. The VDD strap
of one M6 pair covers the channels' middle row at y = 100.44 um, so that each
pin's middle lies on a via to the grid. The M9 straps did not move, and
``make bumps`` wrote the same feed points (882 VDD, 819 VSS).

First build, M6 every 10 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the M6 pairs every 10 um, the channels' north and south edges (89.64 um
from their middle) fell on M6 pairs. The router left 198 violations after its
rounds: 55 M6 shorts with the VSS strap, 45 M5 spacing, 33 M4 spacing, 13 M5
shorts into the channel obstructions and 8 V6 cut spacing among them, 164 of
them at y = 190 um (the channels' north edge, where the band's wires reach
the channel pins) and 21 at y = 11 um (the south edge and the RX pins). The
run was stopped after detailed routing.

Second build, M6 every 10.56 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 10.56 um both edges fall halfway between two pairs. ``make top`` from the
floorplan at commit c5dced4 routed with no violation. Global routing, usage
by layer (the congestion column counts the overflowed cells):

=====  ================  ===============  ==========
Layer  Before, 64b858c   After, c5dced4   Congestion
=====  ================  ===============  ==========
M2     10.05%            10.64%           10
M3     7.33%             7.51%            0
M4     16.36%            16.96%           52
M5     5.06%             5.43%            0
M6     10.94%            11.21%           4
M7     3.30%             3.18%            0
=====  ================  ===============  ==========

The total of overflowed cells fell from 124 to 66.

The same commit times the top's placement with the planned insertion
(``place_clock_latency`` in ``flow/pimc_top/setup.tcl``): 520.1 ps at the
top's registers, 575.1 ps at the channels' registers through their clock
pins, 485 ps at the AXI4-Lite port registers and 120 ps at the clock gates.
The placed ``clk_core`` figure moved from -118.5 ps (an artefact of the
ideal channel pins) to -12.8 ps on a real register to register path in
``u_basis_gen``, which later repair mends.

SLVT swap
~~~~~~~~~

On that layout the top's own SLVT share was 28.75% of its 54,832 logic cells,
against the specification's 28% (``make check-slvt``). The top's ECO now
ends with ``flow/common/swap_vt.tcl``, which swaps SLVT cells with at least
60 ps of setup slack to their LVT twins, 150 at a time on the current timing,
until the share is 27.0%. It swapped 959 cells, with setup (+5.2 ps) and hold
(+13.0 ps) unchanged at the ECO's own timing, and no wire moved. The share is
now 27.00% in the top and 18.22% over the block.

Flow figures
~~~~~~~~~~~~

The routed top after the swap (``6_final_scenes.txt``), in ps:

========  =============  ===========  ============
Clock     Setup SS       Hold SS      Hold FF
========  =============  ===========  ============
clk_core  +54.6          +34.1        +13.8
clk_half  +4.1           +31.4        +13.0
clk_smp   +99.2          +53.8        +16.6
scan_clk  +2504.2        +34.1        +13.8
========  =============  ===========  ============

Cell area is 107,464 um2 (66% of the core), against 107,561 um2 before.

Sign-off of the first grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run on that layout (``signoff run -j 10 --record
signoff/pimc_top.toml`` at the state of commit b0977bb, 1 h 52 min) passed
every check but one: DRC (no marker in any judged rule), LVS, routing,
macros, grid, slack in both modes at every corner (setup +10.4 ps, hold
+12.9 ps), electrical, clocks, constraints, exceptions, power (306.2 mW),
gate-level simulation, mutants, levels and goals::

  SIGNOFF FAIL pimc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
  fail drop/VSS: 3.2466 % (at most 2.5), 22.7 mV at u_ch0 (73.848, 100.44)

VDD dropped 2.36% (16.5 mV), also at the channels' middle. The VDD strap of
the middle M6 pair covers the row, and a VDD bump row lies on it (bumps at y
= 20 + 40k um). VSS has its bumps 20 um off that row, and its M8 strap stood
6 um below the middle M6 strap, so the middle row's current, which the
solver takes at the middle of each channel pin, reached M8 through 6 um
M7 segments every 10 um: the largest currents, 5.9 mA, ran on the M9 VSS
straps just above the bumps at y = 80 um.

The second grid
~~~~~~~~~~~~~~~

Commit 392533c lays the M7 pairs every 5 um and the M8 pairs every 5 um,
with straps of 0.96 um that may stand 0.5 um apart (the technology LEF asks
1.0 um between straps of 1 um or more over a long run), and one M8 pair
over the middle M6 pair, each M8 strap over the M6 strap of its net (VSS at
y = 99.71 um, VDD at 101.17 um). A try with 1.6 um M8 straps 0.9 um apart
left 114 M8 spacing violations between the supply straps. The M9 straps and
the bumps did not move (``make bumps`` wrote the same feed points).

``make top`` from the floorplan routed with no violation. Global routing
used 10.71% of M2, 17.04% of M4, 11.17% of M6 and 3.39% of M7, with 122
overflowed cells in all (66 on the first grid). Cell area is 107,467 um2. The placed ``clk_core`` setup now meets (+23.6 ps
with the planned insertion), so its pending row went. The top's own SLVT
share came out at 23.03% before the swap, which then swapped nothing. The
routed top at SS: setup +5.0 ps (``clk_core``), +5.3 ps (``clk_half``) and
+57.8 ps (``clk_smp``); hold +32.1 ps at SS and +12.6 ps at FF.

``signoff run -j 3 signoff/pimc_top.toml --only ir`` on that layout, in a
folder of its own at commit c53e940, passed::

  PASS  ir           2 of 2 items passed, 1855 s

with 1.55% on VDD (10.9 mV) and 2.42% on VSS (17.0 mV), both worst at the
channels' middle row (``u_ch0`` at x = 74.04 and 73.85 um, y = 100.44 um).
VSS keeps 0.08% of margin: its bumps stand 20 um off that row, where the
solver takes each channel pin's current, and no further grid change was
tried.
