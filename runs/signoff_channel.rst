Channel sign-off
================

The routed channel, the same layout as below (its final DEF equal byte for
byte), was judged in a clean clone of commit 166fb5d with ``make signoff
SIGNOFF_FLAGS=--release`` (``runs/release_1_0.rst``), in 32 minutes::

  SIGNOFF PASS pimc_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the same figures: setup +5.3 ps and hold +11.9 ps, IR drop 0.25%,
60.8 mW, 29 of 30 and 16 of 20 mutants, coverage 97.98% and 96.0%. ``lock``
had no copy of the locked limits to compare in the clone; it passed in the
run below.

Earlier run
-----------

The routed channel, built at commit 89f5d85, was judged with ``signoff run
signoff/pimc_channel.toml -j 6`` at commit 2ee1e9e, with the bench of commit
fc845fe, in 58 minutes::

  SIGNOFF PASS pimc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout inputs did not change after commit 89f5d85: the shared ECO script
of commit b0977bb gives the same final DEF byte for byte. The RTL changed
only in simulation-only assertion guards, and it synthesizes to the same
netlist byte for byte. The figures agreed with ``runs/signoff.csv`` within
2% (``record``), and the outline goal on ``die_area_um2`` (23,002 against
23,003 um2) passed. The same layout had passed at commit 3aaf6e6 with the
bench of commit 48a7e51 (49 minutes at ``-j 8``), and at commits 0bd2735 and
82cc7a0 before it.

The bench of commit fc845fe ends the ``convergence`` run with a shift-mode
entry and exit with a tracking update pending. It caught mutant 10, so 29 of
30 mutants over all modules and 16 of 20 in control logic were caught.

Earlier runs
------------

The first whole run, on the layout of commit 5be9dd8, failed four checks:

==========  ==============================================================
Check       Cause
==========  ==============================================================
gatesim     random ``rx_out_tdata`` before slot 0 and an uncleared
            coefficient 95, from random starts
ir          0.66% of drop at the accumulator macros, against 0.5%
slack       a pending row for shift hold that the layout by then met
sdc         the inner ports' budgets read as pin timing in shift mode
==========  ==============================================================

The RTL now holds ``rx_out_tdata`` at 0 until slot 0 with the other RX
outputs and keeps the coefficient store's clear phase a cycle past its last
word (commit 9659353). The channel's M5 straps stand 2.7 um apart instead of
5.4, so that each macro's M4 bars meet three straps of each supply (commit
89f5d85). The inner ports' budgets count from the mean arrival, which
the configuration now states (commit f7a6be3).

The second run, on the layout of 89f5d85, passed everything but the
gate-level simulation from all ones, which stopped every run at its first
core edge::

  fail synth/test=workload: fails from ones: %Error: pimc_top.sv:481: Assertion failed in pimc_tb.dut

The bench asserted ``rst_n`` 1 ns after time 0, so the first core edge came
while the reset synchronizers still read released and the RX and TX ready
outputs of the arbitrary start states differed. The bench now asserts it an
eighth of a period after time 0 (commit 82cc7a0), and the third run passed.
The fourth, at commit 0bd2735, repeated it with the top's fixes in the
channel's assertions and the wider ``lags`` run.

Figures
-------

======================================  ===================================
Figure                                  Value
======================================  ===================================
setup slack, func SS                    +5.3 ps, ``rx_in_tdata[6]`` to the
                                        capture tap
hold slack, func FF                     +11.9 ps
shift-mode hold                         met at SS, TT and FF
utilization                             67.7%, 14,351 um2 of cells
power, workload at TT                   60.8 mW (8.7 mW in the clock tree)
static IR drop                          0.247% VDD, 0.234% VSS (at most 0.5)
lines and branches covered              97.98% and 96.0%
mutants caught                          29 of 30 over all, 16 of 20 in
                                        control logic
gate-level simulation                   18 of 18 runs, three random starts
                                        and all ones
DRC                                     47 of 234 windows, clean
LVS                                     clean (metal and vias to the cells'
                                        pins; the kit has no device deck)
======================================  ===================================

The DRC deck ran on a sample of windows, and markers in nine rules that
stock blocks break too were not judged. The accumulator macros have typical
views only, so paths through them, their power and the IR drop there are
estimates. Five mutants survived (20, 94, 99, 104 and 107);
``tb/README.rst`` argues for each why no port changes in zero-delay
simulation, which is an argument, not a proof.
