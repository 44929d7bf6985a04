Top sign-off
============

The routed top of commit 392533c with the ECO stage of commit 166fb5d
(``runs/top_port_skew_eco.rst``), on the views and GDS of the channel built
at commit 89f5d85, was judged in a clean clone of commit 166fb5d with
``make signoff SIGNOFF_FLAGS=--release`` (``runs/release_1_0.rst``), in
1 h 59 min::

  SIGNOFF PASS pimc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures: setup +8.6 ps (``s_axil_araddr[8]`` into
``u_axil_port.read_address[8]`` at SS) and hold +12.4 ps over every mode and
corner, power 305.9 mW at TT with the four channels, IR drop 1.55% (VDD)
and 2.42% (VSS) at the bump feed points, 27 of 30 and 16 of 20 mutants
caught. The port registers' skew to the mean of ``clk_half`` at SS is now
59.2 ps against 70.9 ps::

  pass port_skew/func/SS/clk_half: 0.059204 ns (at most 0.07092), u_axil_port.write_address[11]$_DFFE_PP_/CLK at 0.4583, mean 0.5175; 0 of 107 port registers over

The top's timing figures in ``runs/signoff.csv`` were then renewed on the
same layout in the working build with ``signoff run -j 12 --record --only
slack,clocks signoff/pimc_top.toml`` at commit 166fb5d, in 57 minutes::

  PASS  slack        48 of 48 items passed, 2121 s
  PASS  clocks       13 of 13 items passed, 3410 s
  N/A   record       3 figures were written to runs/signoff.csv, not compared

The runs below judged earlier layouts.

Fourth run
----------

The routed top of commit 392533c, on the views and GDS of the channel built
at commit 89f5d85, was judged with ``signoff run -j 10 --record
signoff/pimc_top.toml`` at commit c53e940, with the bench of commit
fc845fe::

  SIGNOFF FAIL pimc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

in 1 h 58 min. Its figures: setup +10.2 ps and hold +12.4 ps over every mode and
corner, power 305.9 mW at TT with the four channels, IR drop 1.55% (VDD) and
2.42% (VSS) at the bump feed points.

One item failed, and stood in ``signoff/pending`` until the fix::

  fail port_skew/func/SS/clk_half: 0.072847 ns (at most 0.07092), u_axil_port.read_request$_SDFF_PP0_/CLK at 0.4445, mean 0.5173; 8 of 107 port registers over

On this layout the AXI4-Lite port registers' branch reaches them at 444.5
to 465.1 ps, and the mean of ``clk_half`` moved to 517.3 ps, so the earliest
eight lie up to 1.9 ps beyond 5% of the period before it. The window that
the budgets leave for these registers is 446.4 to 470 ps. The clock step of
the ECO stage of commit 166fb5d moved them (``runs/top_port_skew_eco.rst``).

The first two runs below judged the top of commit 64b858c, on the first
supply grid. The third judged the top rebuilt at commit c5dced4 with the
grid's own M6 and M7 straps and the SLVT swap of commit b0977bb
(``runs/top_grid_rebuild.rst``).

First run
---------

The first whole run, at commit fae5384, was stopped after 54 minutes, once
it had shown four failures; the checks after LVS had not run. Every other
check up to then passed: size, design, equivalence, bench, placement,
coverage, RTL, mutants, grid, electrical, parasitics, corners and LVS.

============  =======================================================  ======================================
Check         Report                                                   Fix
============  =======================================================  ======================================
structure     11 unread inputs not listed: ``s_axil_araddr[0]``,       listed under ``[[allow]]`` with their
              ``s_axil_araddr[1]``, ``s_axil_awaddr[0]`` ...           reason (word-aligned registers, ignored
                                                                       strobes, no field above bit 28)
gatesim       0 of 18: ``channel_clock_gen.sv:100`` at time 0 on the   the channel's assertions wait until
              synthesized netlist, ``coef_update.sv:339`` at 45 ns on  their domain has taken its reset, in
              the final one, from every start                          simulation only (commit bb664ba)
crossings     34 crossings with no entry: ``rst_n`` into the core      ``[[crossing]]`` entries in
              reset synchronizer, ``scan_in`` into the channels'       functional mode: reset, and static for
              chain heads                                              the scan data
slack         nothing fails under the pending rows for shift hold at   rows removed
              TT and FF
============  =======================================================  ======================================

The gate-level simulation runs the channels as their RTL inside the top's
netlist. After power-up the channel's divided clocks first run after
``rst_n`` rises, and on that first edge the half-rate reset register still
holds its start value. From every start at least one channel drew 1
there, so its assertions were armed on arbitrary state, although the domain's registers
are reset on the following edges as the specification requires. The run
at time 0 failed for the same reason on the core-clock assertions. The
channel's own gate-level simulation runs its netlist, which has no
assertions, and did not show it.

Each fix was checked with ``signoff run --only`` on the same layout before
the whole run was repeated::

  PASS  gatesim      18 of 18 items passed, 534 s
  PASS  structure    7 of 7 items passed, 104 s
  PASS  crossings    4 of 4 items passed, 222 s

Second run
----------

The second whole run, at commit 16c1ab8 with ``-j 12``, passed every check
up to DRC, among them gate-level simulation (18 of 18), crossings, power,
LVS, electrical and slack (48 of 48, setup at SS and hold at TT and FF in
both modes). DRC failed on two rules of the top's power grid::

  fail rule/M6.W.2: 834 of 'Max. vertical width of M6 : 640nm' at (438.97, 213.08) in pimc_top ...
  fail rule/V6.S.1-2-3: 53579 of 'Min. spacing between V6 : 45nm' at (444.34, 213.28) in pimc_top ...

The top's grid joins its M5 straps straight to the 1.6 um M8 straps, so the
stacked vias between them land on M6 pads as wide as the M8 strap and carry
via arrays 34 nm apart. The grid needs M6 and M7 straps of its own between
M5 and M8, with a cut pitch of at least 0.078 um on the M6 to M7 vias, and
the top must then be rebuilt from its floorplan. Both rules are listed in
``signoff/pending``. The deck ran on 342 of the die's 1,710 windows.

Later in the same run the clock (13 of 13), constraint (21 of 21),
constrained-path, exception and grid checks passed as well. When this
record was written, 92 minutes into the run, the checks of macros, routing,
IR drop and levels had not yet ended, so their outcome at the top is not
recorded here. The IR analysis at the 1,701 bump feed points was still
solving.

Third run
---------

The third whole run, on the layout of commits c5dced4 and b0977bb, at the
state of commit b0977bb (1 h 52 min at ``-j 10``), passed DRC with no marker
in a judged rule, routing, macros and levels, and every check that had
passed before, and failed the IR drop on VSS::

  SIGNOFF FAIL pimc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
  fail drop/VSS: 3.2466 % (at most 2.5), 22.7 mV at u_ch0 (73.848, 100.44)

VDD dropped 2.36% there. The grid was changed again (commit 392533c) and the
top rebuilt from its floorplan; ``runs/top_grid_rebuild.rst`` gives the cause
and the figures.
