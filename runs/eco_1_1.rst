Release 1.1: functional ECO on the routed top
=============================================

Release 1.1 changes one behaviour of the top. A ``REFINE`` read while
``STATUS`` shows a load, the store clear after ``rst_n`` included, returns
SLVERR with read data 0, where release 1.0 returns OKAY with data that need
not be the addressed word. ``REFINE`` reads now follow the ``COEF`` rule:
they are refused while any command of the refinement unit runs
(*Geocronite-PIMC interface*, Register map).

The release 1.0 design is unchanged. ``eco/release_1_1.patch`` changes
``axil_regs`` (two conditions, ``memory_busy`` to ``unit_busy``), the bench
(a ``refine_load`` run, and resets of exactly 16 ``clk_core`` cycles for
both resets), the bench's ``design.json`` and the reference model
(``refine_read``). ``make eco`` applies it to a copy of the sources in
``build/eco/tree``, synthesizes that copy again as the reference of the
equivalence check, and runs ``eco/layout.tcl`` on the released routed top.

The change in the metal
-----------------------

The released netlist accepts a ``REFINE`` read in one AND5, ``_41683_``,
from the refinement-memory address decode and ``memory_busy`` inverted (net
``_07494_`` on pin A). Its output feeds the read state machine through an
inverter and the refinement-memory bus enable. The netlist already holds
``unit_busy`` inverted, as net ``_07511_``, so the ECO moves pin A of
``_41683_`` from ``_07494_`` to ``_07511_``. The two gates lie about 4 um
apart beside ``u_axil_regs``. The stage checks the drivers and loads of the
three nets before it changes anything, and stops if they differ from the
release. It strips and routes the two nets again, and stops on any end that
misses setup, or hold by less than the release's 10 ps, since a repair would
need new cells. The fill stays as it was.

From ``build/eco/pimc_top/6_eco.log``::

  ECO: _41683_/A moved from _07494_ to _07511_
  [INFO DRT-0199]   Number of violations = 0.
  ECO: 0 setup and 0 hold ends to repair
  ECO: path through _41683_/A SS setup slack 455.7 ps, u_ls_refine.phase[0]$_DFFE_PP_/QN to u_axil_regs.read_data[1]$_DFFE_PP_/D
  ECO: path through _41683_/A FF hold slack 118.0 ps, u_axil_regs.cmd_load$_DFF_P_/QN to u_axil_regs.read_source[0]$_DFFE_PP_/D
  ECO: 0 cells added
  ECO: 2 nets routed again: _07494_ _07511_

The first script added an AND2 that gated the accept term with the inverted
``STATUS`` bit 2. A design review of the change found that the patch's new
term equals ``unit_busy`` and that the netlist already has it, so the
script was rewritten as the pin move (``doc/design_review.rst``, R19 and
R20).

Before and after
----------------

Flow figures at SS and FF, from ``reports/6_final_scenes.txt`` of the
release and of the ECO (commit 37c57c0), and sign-off figures from the
release's run and the ECO's:

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Flow setup WNS at SS, ``clk_half``     +2.1 ps             +2.1 ps
Flow hold WNS at FF, ``clk_half``      +12.6 ps            +12.6 ps
Flow clock mean arrivals               as reported         unchanged
Worst setup through ``_41683_`` at SS  +511.6 ps (note)    +455.7 ps
Sign-off setup at SS, func mode        +8.6 ps             +8.6 ps
Sign-off hold at FF, func mode         +12.4 ps            +12.4 ps
Port skew, ``clk_half`` at SS          59.2 of 70.9 ps     59.2 of 70.9 ps
Static IR drop, VDD / VSS              1.55% / 2.42%       1.55% / 2.42%
Power at TT, workload                  305.9 mW            305.9 mW
Cells after synthesis (sign-off)       34,848              34,783
=====================================  ==================  ==================

The release figure through ``_41683_`` was timed in a separate session with
the channels by their slow Liberty view, not in the flow's; the others
come from the same reports of both layouts. The clock report
(``6_final_clocks.txt``) is equal byte for byte in both.

Frozen figures
--------------

The ECO's configuration (``signoff/pimc_top_eco.toml``) compares the ECO'd
top with the released routed DEF and keeps its ports, pins, pin order,
outline, placement, clock tree and base layers (every cell, fill included,
in its place), and the wiring on M1, M8 and M9::

  PASS  frozen       10 of 10 items passed, 899 s
  ports, pins, pin_order, outline, placement, clock_tree, base_layers,
  layer/M1, layer/M8, layer/M9: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

Its goals bound the ECO at no cell added, removed, moved or resized, and at
the two nets of the pin move routed again, so that a rip-up that reached a
clock wire or a neighbour would fail them.

The bench run
-------------

``refine_load`` repeats the ``refine`` run's refinement, whose 768 words the
model gives, and then reads ``REFINE`` during a load by ``CMD`` bit 2, during
the refinement's own load and during the store clear after a 16-cycle
``rst_n``. Each load starts at one divider phase, so it lasts the same
number of edges. Single ``STATUS`` reads on repeated loads find the last
edge that shows the load and the first that does not, and ``REFINE`` is read
at both. A read accepted with the ``CMD`` write is also checked.

``make eco-bench-compare`` builds the release 1.1 bench on each RTL and runs
``refine_load`` alone. On the released RTL it ends::

  MISMATCH refine_load at 134308.141 ns: CMD load, REFINE as the load shows: REFINE read of 8060 at edge 1, while STATUS shows the load, returned 0 with 0022e214, expected SLVERR with 0
  MISMATCH refine_load at 134823.021 ns: CMD load, REFINE reads: REFINE read of 8364 at edge 7, while STATUS shows the load, returned 0 with 00000000, expected SLVERR with 0
  ...
  BENCH FAIL refine_load: 36 mismatches

The 36 mismatches are reads that return OKAY while ``STATUS`` shows the
load: at edges 1 to 101 of a ``CMD`` load (the read at edge 1 with the
addressed word, since the refinement unit has not left idle, and the others
with the last word that the macro read) and at edges 20 to 114 after the
release of ``rst_n``. On the patched RTL the run ends ``BENCH PASS``, with::

  CMD load: STATUS bit 2 reads 0 at edge 0 and 1 at edge 1, write response at edge 3
  CMD load: STATUS bit 2 reads 1 at edge 101 and 0 at edge 102
  CMD load: REFINE read at edge 101 returned 2 with 00000000, at edge 102 0 with 0022e214 (word 0022e214)
  store clear after rst_n: STATUS bit 2 reads 1 at edge 114 and 0 at edge 115
  store clear after rst_n: REFINE read at edge 114 returned 2 with 00000000, at edge 115 0 with 0022e214 (word 0022e214)

Three mutants of the patched RTL, made in a scratch copy, each fail the run:
a refusal one cycle too long (SLVERR at edges 102 and 115), one cycle too
short (OKAY at edges 101 and 114), and one that starts a cycle late (OKAY
at edge 1). The whole bench of release 1.1, with ``refine_load`` and the
16-cycle resets, passes in sign-off on the patched RTL and on the
synthesized and ECO'd netlists (``bench`` and ``gatesim``).

Sign-off
--------

The ECO'd top was judged with ``make signoff-eco SIGNOFF_FLAGS=--release``
at commit 37c57c0 in the working build, where the release's layout had been
rebuilt from a clean clone of that commit, in 2 h 6 min at the default job
count::

  SIGNOFF PASS pimc_top: 31 passed; not applicable: antenna, rebuilt, faults
  figures: bench_rx_latency_smp=6 bench_stream_rate_pct=100 synth_cells=34783 die_area_um2=1.6477e+05 core_area_um2=1.6292e+05 cell_area_um2=6966.9 wire_length_um=6.565e+05 power_mw=305.89 period_ns=0.7092 setup_slack_ns=0.008575 hold_slack_ns=0.012391 timed_endpoints=24440 exceptions=21 excepted_endpoints=3848 max_delays_ns=5.7092 multicycles=10

``lock`` judged the locked top limits (2 of 2 items), since the
configuration is named ``pimc_top``; ``make signoff-eco`` writes it to
``build/eco/signoff/pimc_top``, not over the release's reports. ``equiv``
proved the ECO'd netlist equal to the patched RTL synthesized again (4,953
registers' next states), ``rtl`` matched it to the patched RTL, ``levels``
found the channel's whole run of this session (``SIGNOFF PASS
pimc_channel``, 29 passed, the release's figures), and ``record`` found
every figure within 2% of the release's row in ``runs/signoff.csv``. The
mutant sample and its survivors (5, 18, 20, 91, 103, 104 and 107) are
those of release 1.0. Synthesis of the patched RTL gives 34,783 standard
cells against the release's 34,848 (the cause was not traced); the layout
keeps the release's cells, which ``equiv`` proves equal to it.

``make signoff-eco`` then ran the project's own checks on the ECO'd layout
(``make eco-checks``), all passing with the release's figures: skew within
a channel +12.8/-16.7 ps and top to channel +105.5/-84.4 ps, insertion
through the hierarchy at most 591.7 ps for ``clk_core``, the AXI4-Lite port
registers at 459.5 to 464.4 ps, flat timing in both modes at SS and FF,
outline, the SLVT share (17.67% of the whole block), the four-state reset
and divider phase simulations on the patched RTL and the ECO'd netlists,
and the scan shift through all 40 chains. ``make handoff-eco
check-handoff-eco`` wrote the top's views of release 1.1 into
``build/eco/handoff/pimc_top`` and checked them: the abstract and timing
views read cleanly at SS, TT and FF, the netlists with and without physical
cells agree, and the folder's summary finds the judged layout unchanged
since sign-off.

The release's layout was rebuilt from a clean clone of commit 12826b5
(``make all views-channel``, empty ``build/`` and ``HOME``), and its
netlists, DEFs, SPEF and channel views equal the working build's byte for
byte; ``make eco`` in that clone at commit 37c57c0 gave the ECO's netlist,
DEF, SPEF and reference synthesis equal byte for byte too. A whole ``make
signoff`` of both releases from one clean clone did not run: the channel's
run took 45 min and the ECO's 2 h 6 min on this machine, and the released
top's whole run was not repeated after release 1.0.

Not checked
-----------

* The single reads at the load's first and last edges read one word
  (``0x8060``); only the trains of reads move through the memory.
* Every load in the run starts at one divider phase, and that a load lasts
  the same number of edges rests on ``STATUS`` read again at the same two
  edges on a later load.
* The refinement's own load is refused on release 1.0 too, through
  ``STATUS`` bit 1, so that part of the run does not tell the releases
  apart.
* The bench asserts ``rst_n`` 0.13 ns after a rising edge of ``clk_core`` in
  every reset case, so an assertion in the low phase just before a
  ``clk_smp`` edge is not covered.
* The release 1.1 bench was not run on release 1.0's netlists, only on its
  RTL.
