Geocronite-PIMC verification
============================

Sign-off judges each level with its own checks. The project's own scripts
cover the targets that sign-off does not measure: clock skew and insertion
delay, timing of the flat design across the hierarchy, the outline, the SLVT
share, and two short four-state simulations of the top. Each script has a
make target, prints its progress and figures as it runs, and exits with 1 on
a miss or when it cannot run.

The scripts read the outputs of the last flow run under ``build/`` and never
rebuild them, so you run the flow first. Every figure that misses is printed
on a line that begins with ``MISS``, followed by its key and its figure.
While it misses, that line stands in ``signoff/pending`` under the same key.
These keys have no colon, so sign-off leaves them to the project.

Scripts
-------

The scripts are in ``scripts/``.

====================  ========================  ========================================  ============================================
Target                Script                    Measures                                  Limit
====================  ========================  ========================================  ============================================
``check-clock-tree``  ``check_clock_tree.tcl``  skew on flop pairs that share a path,     skew 60 ps in a channel and 120 ps from top
                                                and the insertion delay of every          to channel; insertion 380 ps (``clk_core``)
                                                register, at SS and FF                    and 450 ps (divided) in a channel, 650 ps
                                                                                          and 765 ps through the hierarchy
``flat-timing``       ``flat_timing.tcl``       setup and hold of every clock, and the    no negative slack, a timed path through
                                                worst paths through each channel          every interface, parasitics on every net
                                                interface, on the flat block in both      with a load
                                                modes at SS and FF
``check-outline``     ``check_outline.py``      channel utilization, channel outline,     62 % within one point at the floorplan and
                                                die aspect and plain channels, from the   at most 70 % when routed; height 1.4 times
                                                DEFs                                      the width within 0.03; die 1.8 to 2.2 times
                                                                                          as wide as high; plain channels at most
                                                                                          12 um
``check-slvt``        ``check_slvt.py``         SLVT share of the logic cells of each     28 %
                                                level and of the whole block
``reset-sim``         ``reset_outputs_tb.sv``   every control output of the top, from     none unknown from the 40th core cycle of
                                                an unknown start, in and after reset      reset on; readies and valids low in reset
``divider-sim``       ``divider_phase_tb.sv``   the edges of all five divider pairs       every divided edge of every channel on the
                                                after reset and after scan exit           top's edge of that clock, and no other
``shadow-gate-sim``   ``shadow_gate_tb.sv``     the correlator's chain heads with its     equal at every core edge from reset on; a
                                                shadow gates against a copy whose gates   copy with bit 1 of the shift count stuck
                                                are always open, in RTL simulation        at 0 in the gate enable must differ
====================  ========================  ========================================  ============================================

``make own-checks`` runs them all. The timing scripts share
``scripts/read_timing.tcl``, and the simulations ``scripts/run_sim.py`` and
the top's instance in ``scripts/top_bench.svh``.

Clock skew and insertion delay
------------------------------

The latency of a register is its clock arrival midway between the early and
the late arrival, from the ``clk_core`` port, on the extracted wires of the
corner and with the functional constraints. Skew is the capture register's
latency minus the launch register's, as the reference document on skew,
latency and insertion delay defines it, and both signs are held to the
limit. A pair counts when a timing path runs from the launch register's
clock pin to a data input of the capture register other than its scan input,
so cross-ratio pairs such as a ``clk_core`` lane register into an
``acc_bank`` register on ``clk_half`` are included. Macros are left out.
Pairs within the top are reported without a limit, because the AXI4-Lite
port registers sit on an early branch on purpose and their staging registers
do not.

At the top the script times the flat block. Inside each level it follows
every register's fan-out. At each channel pin it joins every register that
reaches the pin with every register that the pin reaches, and takes the
extremes of their latencies for each pair of clocks. The top's registers
that take part are the channel-facing group. The report gives the insertion
delay of the AXI4-Lite port registers (``u_axil_port``), the channel-facing
registers, the other top registers and the channel registers, each by clock,
from the clock port, and for the channel registers also from their channel's
clock pin.

Flat timing
-----------

The script links the top's final netlist with the channel's, reads the
channel's SPEF once for each copy with ``read_spef -path``, and then the
top's SPEF. In shift mode it reads the top's shift constraints as they are.
In functional mode it reads the top's functional constraints up to their
section on the channel partitions. That section holds the multicycle paths
that the channel's timing view needs, because the view clocks every channel
register by its ``clk_core`` pin. In the flat design each channel copy gets
its own ``clk_half`` and ``clk_smp`` on its gates instead, named
``clk_half_u_ch0`` and so on, with the same edges and uncertainty as the
top's, and the broadcast keeps its multicycle path of two core cycles. Every
other transfer between the top and a channel is then timed between the real
clocks in one cycle of the capturing clock.

The report gives the worst slack, the total negative slack and the number of
failing endpoints for each capture clock, and the worst setup and hold path
through each channel interface: the basis broadcast, the RX input and output
ports, the coefficient load, the configuration, the correlation read-back,
the capture tap and status, reset and phase, and the scan ports. The full
paths go to ``flat_paths_MODE_CORNER.txt`` beside the report.

Both timing scripts fail when a net with a load has no parasitics. To look
at a level that has not reached its final netlist, set ``CHECK_TOP_NETLIST``
to a netlist written from its database by ``scripts/write_netlist.tcl`` and
``CHECK_TOP_SPEF`` empty. The top's own wires then carry no parasitics, and
the report says so.

Outline and SLVT share
----------------------

The utilization counts every component of the DEF but the fillers, macros
and taps included, over the bounding box of the rows. It is judged at the
floorplan, where the channel outline is sized for 62%, and again on the
routed channel, after the clock tree and repair. A plain channel is the gap
between neighbouring channel copies in the top's DEF. The SLVT share counts
logic cells, without fillers, taps and macros, and the whole block counts
each channel copy.

Simulations
-----------

Both testbenches drive the top from its ports and start every register
unknown. They switch the design's own assertions off until reset has cleared
the registers, because their reset terms are unknown from such a start, and
the divider run again from scan entry, because shifting leaves the
functional registers in no state that the assertions describe. Each runs three
times: on the RTL, on the top's RTL with the channel's final netlist, and on
both final netlists. The cells are modelled from their Liberty, and the clock
gate by hand.

The reset run holds ``rst_n`` and ``s_axil_aresetn`` low for 64 core cycles,
then runs four stream paths at full rate, reads ``ID`` and writes ``CTRL``.
It samples every control output in the high and in the low phase of each
core cycle, because a forwarded clock can be unknown only while ``clk_core``
is high.

The shadow gate run (``make shadow-gate-sim``, also a CI step) drives two
correlator arrays of the channel's size (``LANES`` = 26) from the channel's
clock generator with the same random signs, residuals, slot counts and
window valids for 24 windows: the design's array, and a copy written by the
make rule with every shadow gate's enable tied high. The specification's
Clocking section says that the gated chains hold what free-running ones
would; every word passes through the chain heads in a dump, so the heads must
be equal at every falling core edge from the divided reset on. The rule also
writes a copy with bit 1 of the shift count stuck at 0 in the gate enable,
which closes the gates for two of the 35 shifts; that copy must fail the same
run, or the target fails. This mutant survives the locked testbench at the
top (sign-off's mutant 8), whose runs do not compare the dump's last
addresses with words that the skipped shifts change.

The divider run samples the top's ``clk_half_out`` and ``clk_smp_out`` and
each channel's gate outputs in the high phase of every core cycle. After
reset each channel must start within 80 core cycles and from then on fire on
exactly the top's edges, and the top's periods must be 2 and 4 core cycles.
The run then stops ``clk_core`` low three core edges after a ``clk_smp``
edge, so that the top's counter is at 3 and ``div_sync`` is high, shifts 40
``scan_clk`` cycles with ``scan_mode`` changed only while both clocks are
low, and checks that ``div_sync`` is still high when shift ends. From the
first core edge after that, all ten divided clocks must fire together.

Last results
------------

These runs are those of commit 181820a, whose layout commit 30195b6 made.
Release 1.2's runs, on the layout of commit b4bfe10, are in
``runs/release_1_2.rst``. Release 1.0's runs are in ``runs/release_1_0.rst``.

=====================  ========================================================  ========================
Check                  Figures                                                   Result
=====================  ========================================================  ========================
Clock tree, channel    SS: skew 19.2 to -18.5 ps over 208,527 pairs; insertion   pass
                       ``clk_core`` 344.2 to 365.9 ps, ``clk_half`` 349.3 to
                       367.6 ps, ``clk_smp`` 348.1 to 355.6 ps. FF: skew 11.6
                       to -13.1 ps; insertion at most 215.2 and 213.0 ps
Clock tree, top        SS: channel pairs 19.2 to -18.5 ps, top to channel 83.0   pass
                       to -78.2 ps over 8,488 pairs; insertion through the
                       hierarchy at most 589.2 ps (``clk_core``) and 590.8 ps
                       (divided), channel registers at most 363.7 ps from their
                       pin, AXI4-Lite port registers 466.1 to 479.4 ps. FF: top
                       to channel 63.4 to -61.8 ps
Flat timing            every interface and path group meets in both modes at     pass
                       SS and FF; hold at FF +10.4 ps at the least; RX inputs
                       +74.8 ps of setup at SS and +54.1 ps of shift hold at FF
Outline                channel utilization 61.73% at the floorplan and 68.63%    pass
                       routed, outline 1.397; plain channels 10.368 um
SLVT share             channel 20.08%, top 23.74%, whole block 20.55%            pass
Scan shift simulation  all 8 channel chains and all 40 chains of the top         pass
Reset simulation       13 control outputs known on the RTL, on the top's RTL     pass
                       with the channel's netlist, and on both final netlists
Divider simulation     five divider pairs in phase after reset and after scan    pass
                       exit, on the same three views
Shadow gate            the design's chain heads equal free-running ones at       pass
simulation             every compared core edge; the stuck-bit copy differs at
                       4,434
Fault regression       11 of 11 runs pass; on release 1.2's RTL all 9 fault       pass
benches                runs fail and both controls pass
=====================  ========================================================  ========================

They come from ``make own-checks scan-sim-channel scan-sim-top`` and
``make fault-bench-before`` in the working tree of that commit.

The shadow gate simulation was added after release 1.2 and needs only the
RTL; its figures are from ``make shadow-gate-sim`` in the working tree of
the commit that added it, whose RTL is release 1.2's.

The AXI4-Lite port registers' latest clock, 479.4 ps, is 9.4 ps later than
the plan's 470 ps; the check's limit is the 765 ps of the hierarchy, and
sign-off's setup on the ``s_axil_*`` outputs judges what the later clock
costs.

The flat timing reads the timer's settings from ``tools/timer_settings.tcl``
before its libraries. The timer's default joint model of a gate's inputs
took the registers that load one constant with ``scan_en`` at 0 as one
signal, and gave the full adders behind them negative delays, -6.9 ps of
hold at FF on the last layouts; with the model off the flat hold equals the
flow's (``runs/flat_hold_diagnosis.rst``). The flat misses of earlier
layouts (setup on the RX inputs into the capture tap and on ``scan_in``,
hold behind ``scan_in[5]``) are gone: the channel's RX and scan budgets now
count the top's gate, port buffer and trunk at the corner where each binds
(``doc/constraints.rst``).

Each check was also seen to fail once on a bad input in a scratch copy. The
skew limit set to 10 ps and the ``clk_core`` insertion limit to 300 ps gave
seven misses on the channel, the largest -21.6 ps of skew and 337.0 ps of
insertion. A channel SPEF cut after 39,999 of its 83,649 nets left 172,388
drivers of the flat block without parasitics. Moving ``u_ch1`` 5 um east in
the top's DEF gave a plain channel of 15.368 um. Renaming the channel's RVT
cells to SLVT gave 85.21% in the channel. Cutting the input of the buffer
that drives the channel's ``rx_in_tready`` left that output unknown in 1,118
samples, and tying the channel's ``div_sync`` input low kept every channel's
dividers stopped after reset.

Fault regression benches
------------------------

Two benches in ``tb/`` stand beside the locked testbench ``pimc_tb``, with runs that fail on release
1.2's RTL and pass on the current one. They compute their expected values
from the specification's formulas, so they have no case files.

=========================  ===============================================================
Run                        What it checks
=========================  ===============================================================
``fault_channel_tb``,      at ``LANES`` = 48, every read-back word of two counted windows
``+test=sums``             against its own sum (also run at 26 lanes)
``+test=track``            at 48 lanes, ``mu`` = 3 and base lags 0: words 192 to 215 and
                           the corrected samples after one tracked window (also at 26)
``+test=lag_switch``       at 48 lanes, base lag changes up and down, at a ``clk_smp``
                           edge and mid-slot: every corrected sample fits the old or the
                           new lag, and tap ``k`` switches ``k`` samples after tap 0 at the
                           sample that the specification's Canceller section gives
``+test=sums_wait``        at 48 lanes, a read of word 0 taken 1 to 4 slots after a
                           counted window's end returns the sum with the window, and
                           ``status`` bit 2 stays set from the window's end
``fault_top_tb``,          ``LAGS_LO`` changes on all four channels, timed from the
``+test=lag_switch``       write's ``s_axil_bvalid``
``+test=sums_wait``        a ``SUMS`` read of word 89 taken 1 to 4 slots after a window's
                           end, and ``CH_STAT0``
``+test=diag_skip``        after a refinement that ends with ``diag_skip`` set, no
                           ``STATUS`` read shows bit 1 with bit 3 (``+first_read=1`` and
                           ``2`` start the reads at different edges)
``+test=scan_shift``       400 shift cycles entered at each divider phase, then a reset:
                           no assertion fires and the corrected samples follow RX
=========================  ===============================================================

``make fault-bench`` runs all eleven in the simulator of the project's own
simulations, and ``make ci`` runs it as a step. ``make fault-bench-before``
runs them on the RTL of release 1.2 (commit 2c35d2b) and passes only if
every fault run fails there and the two 26-lane read-back runs pass. The top's
runs are also an extra bench of the top's sign-off configuration, where
coverage and mutants count them. The channel's runs set ``LANES``, which no
bench of sign-off may, so they stand in ``make fault-bench`` only.
