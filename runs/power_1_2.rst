Release 1.2: power recovery
===========================

Release 1.2 keeps release 1.1's function and limits and cuts the power of
the testbench's ``workload`` run at TT from 60.78 to 47.21 mW in a channel
(-22.3%, goal 54.7 mW) and from 305.89 to 236.68 mW at the top with four
channels (-22.6%, goal 270 mW). Clock gates now stand in front of every
macro clock pin and in front of each correlator lane's shadow registers
(*Power recovery plan, release 1.2*), and the top's hold pads are trimmed
(``runs/hold_trim_1_2.rst``).

The power figures come from ``signoff run --record --only
power,routing,placement`` of the channel and ``--only power,placement`` of
the top on the layout of commit b4bfe10, whose figures are in
``runs/signoff.csv``. A partial channel run does not count as the channel's
own run at the top, so the top's recording run set the channel's power to
its recorded 47.2077 mW per copy; a whole run counts the channel's own
figure. The breakdown is ``scripts/power_breakdown.py`` on those runs'
folders, as for release 1.1 (``runs/power_1_1.rst``).

Power by class
--------------

================================  ========  ========  ========  ========
Class (mW)                        Channel   Channel   Top       Top
                                  1.1       1.2       1.1       1.2
================================  ========  ========  ========  ========
Channels, each at its own run                         243.126   188.831
Flops                             25.689    22.648    6.361     6.373
Macros, Liberty                   11.754    1.973     16.188    1.076
Macros, fixed ``macro_mw``        6.000     6.000     31.000    31.000
Clock tree                        8.713     7.977     3.587     3.639
Logic                             7.146     7.165     3.067     3.121
Repair buffers                    1.259     1.208     2.328     2.522
Hold pads                         0.157     0.155     0.194     0.072
Port buffers                      0.043     0.040     0.031     0.032
Clock gates                       0.021     0.042     0.009     0.011
``power_mw``                      60.782    47.208    305.892   236.678
================================  ========  ========  ========  ========

The register files' Liberty power fell from 3.92 to 0.66 mW each: their
clock pins now see only the 13.7% and 13.9% of edges that read or write,
and the 0.13 mW of leakage stays. The seven SRAMs that the ``workload``
run never enables now take only their leakage, and the coefficient store
its 2.3% of edges. The lanes' shadow registers fell from 4.53 to 1.50 mW.
The channel's clock tree fell by 0.74 mW, less than the leaf share of the
shadow registers, because the gated branches take deeper trees. The fixed
``macro_mw`` (6 mW a channel, 31 mW at the top) follows no activity.

==================  ========  ========   ==================  ========  ========
Channel unit (mW)   1.1       1.2        Top unit (mW)       1.1       1.2
==================  ========  ========   ==================  ========  ========
u_sign_corr_array   19.680    16.510     u_ch0 to u_ch3      243.936   189.649
u_acc_bank          18.374    8.585      u_capture_buffer    28.587    21.028
u_canceller         11.268    11.371     u_ls_refine         21.236    13.697
clock tree          8.713     7.977      u_basis_gen         7.520     7.681
u_basis_delay       1.837     1.836      clock tree          3.587     3.639
u_coef_update       0.586     0.594      the rest            1.025     0.984
u_rx_path           0.230     0.247
other               0.093     0.089
==================  ========  ========   ==================  ========  ========

Cells, clock tree and hold pads
-------------------------------

===============================================  ==============  ==============
Figure                                           Release 1.1     Release 1.2
===============================================  ==============  ==============
Channel standard cells after synthesis           69,559          69,649
Channel clock gates                              54              86
Channel hold pads                                5,069           6,710
Channel cell area (sign-off)                     14,351 um2      14,528 um2
Channel wire length (sign-off)                   396,265 um      416,473 um
Top's own standard cells after synthesis         34,783          34,677
Top's own hold pads                              4,911           2,441
Top's own cell area (sign-off)                   6,966 um2       6,801 um2
Channel insertion at SS, core / divided (ps)     343.0 / 344.4   342.3 / 349.7
Channel skew at SS, largest pair                 +12.8 / -16.7   +14.5 / -13.9
Top to channel skew at SS, largest pair          +105.5 / -84.4  +80.3 / -76.2
Insertion through both levels, core / divided    591.7 / 593.1   589.9 / 597.2
===============================================  ==============  ==============

Cell counts after synthesis are sign-off's ``synth_cells``, standard cells
only; the synthesis report's totals also count the macro instances.
The clock figures are the largest values of the project's clock tree check
on each layout
(release 1.2: ``make own-checks`` on the layout of commit b4bfe10). The
channel's extra hold pads sit on the short paths from the ring registers on
``clk_core`` into the gated shadow registers; they take 0.155 mW in all,
no more than release 1.1's pads.

Clock arrival at the gated macro clock pins
-------------------------------------------

The project's clock tree check measures registers and leaves the macros
out, so a probe (``make probe-macro-clock-pins``,
``scripts/probe_macro_clock_pins.tcl``) lists the early and late clock
arrival at every macro clock pin behind its gate, in func mode, with the
insertion limit of its clock. It ran on the clean build of commit 2c35d2b
(the release 1.2 layout). Every pin is on ``clk_half``:

==============================================  ==============  ==============  ======
Pins, late arrival (ps)                         SS              FF              Limit
==============================================  ==============  ==============  ======
Channel register files, ``rclk`` and ``wclk``   367.5 to 374.6  214.9 to 220.5  450
The same through the hierarchy, four copies     621.0 to 640.5  373.3 to 389.3  765
Top SRAMs, ``clk``                              572.8 to 581.5  318.2 to 325.2  765
==============================================  ==============  ==============  ======

All 6 and 32 pins are within their limits at both corners. The probe
was seen to fail once on a bad input: with the channel's ``clk_half``
limit set to 370 ps in a scratch copy, it reported two register file pins
over and exited 1.

Timing and IR drop on the ``workload`` run
------------------------------------------

Sign-off figures of release 1.1 (``runs/release_1_0.rst``,
``runs/eco_1_1.rst``; the ECO left the channel and these top figures
unchanged) and of the release 1.2 run (``runs/release_1_2.rst``, a clean
clone of commit 2c35d2b). Hold is the least over both modes and every
corner; the flow's figures are its last reports.

===============================================  ==============  ==============
Figure                                           Release 1.1     Release 1.2
===============================================  ==============  ==============
Channel setup at SS, sign-off / flow             +5.3 / +1.2 ps  +2.4 / -0.1 ps
Channel hold, sign-off                           +11.9 ps        +11.1 ps
Channel static IR drop, VDD                      0.247%          0.183%
Top setup at SS, sign-off / flow                 +8.6 / +2.1 ps  +15.9 / +13.4 ps
Top hold, sign-off                               +12.4 ps        +4.0 ps
Top hold at FF in func mode, sign-off            +12.4 ps        +8.4 ps
Top static IR drop, VDD / VSS                    1.55% / 2.42%   0.98% / 1.88%
Port skew of ``clk_half`` at SS                  59.2 ps         52.9 ps
===============================================  ==============  ==============

The top's least hold in release 1.2 is in shift mode at FF, a TX input
into its ingress register; the trim kept 10 ps in the flow's scenes, on
the flow's own extraction, whose wires there carry more capacitance than
sign-off's (``runs/release_1_2.rst``). Release 1.1's channel flow
figure is the run table's for the channel layout of commit 89f5d85, whose
cell area and sign-off figures equal release 1.0's clean-clone run.

The ``refine`` run
------------------

The ``refine`` run captures 512 slots and solves the refinement, so the
SRAMs and the refinement's multipliers are busy. Its power and IR drop
were taken with ``--only power,ir`` and ``[power] workload =
"test=refine"`` in a configuration outside the project, on release 1.1's
layouts (the channel of 132ae1f and the ECO'd top) and on release 1.2's.
At the top the channels were counted at their own ``refine`` figures.
Both levels draw less in the ``refine`` run than in the ``workload`` run,
in both releases, and the drop stays under the limits (0.5% and 2.5%).

=====================================  ==============  ==============
Figure, ``refine`` run at TT           Release 1.1     Release 1.2
=====================================  ==============  ==============
Channel power                          49.06 mW        33.86 mW
Channel IR drop                        0.247%          0.177%
Top power with four channels           256.33 mW       182.71 mW
Top IR drop, worst net                 1.956%          1.350%
=====================================  ==============  ==============

What was not run
----------------

Power comes from a run without cell delays, so glitches are not counted,
and every macro figure rests on the placeholder macro views, so it is an
estimate. TT is the power corner only; SS and FF are not judged for power.
