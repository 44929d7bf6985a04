Flat hold miss at FF inside the channels
========================================

The flat timing of the top at FF in functional mode missed hold on 4 ends
inside the channels, worst on one carry-save adder path of the canceller:

.. code-block:: text

   MISS flat_hold_clk_core_func_ff -6.9 ps, 4 ends, TNS -27.6 ps,
     u_ch0/u_canceller.stage_rows[1451]$_DFF_P_/QN -> u_ch0/u_canceller.loop_input[362]$_DFF_P_/D

The same path in the channel's own flow reports had +47.2 ps, and sign-off's
slack check of the channel passed hold at FF with +11.9 ps on its worst
path. All runs below read the routed channel built at commit 89f5d85 (``6_final.v``,
``6_final.spef``, ``6_final.odb``) and, for the flat design, the routed top
built at commit 64b858c, with its SPEF. Every timing session used 4 threads.

The path in three timers
------------------------

The path was reported with ``report_checks -path_delay min -format
full_clock_expanded -fields {slew cap input_pin} -digits 1`` in three
sessions:

* Flow: the layout tool on ``6_final.odb`` with the slow and fast libraries, the FF
  scene of ``flow/common/corners.tcl``, ``constraints/pimc_channel.flow.sdc``,
  propagated clocks and the flow's ``6_final.spef``, as the finishing stage
  sets it up.
* Sign-off: OpenROAD on sign-off's own exported ``final.odb``, its own FF
  extraction, the libraries and ``constraints/pimc_channel.func.sdc`` that its
  functional FF script lists, with propagated clocks and on-chip variation.
  Its ``hold.rpt`` does not hold this path, so the session only added the
  report command. Its own slack table (``sta.tsv``) gives the same +45.8 ps.
* Flat: the layout tool with ``scripts/read_timing.tcl`` at FF in functional mode, with
  the Makefile's ``CHECK_TIMING`` inputs.

Figures are in ps. Clock figures are arrival times at the register's clock pin.

==============================  ========  =========  ============  ===========
Stage                           Flow      Sign-off   Flat before   Flat after
==============================  ========  =========  ============  ===========
launch clock at CLK             181.2     181.1      315.6         315.6
CLK to QN (SDFHx1, RVT)         42.3      41.7       42.3          42.3
``_081351_`` CI to SN (FAx1)    15.0      14.9       -0.8          15.0
``_081352_`` CI to SN (FAx1)    17.6      17.4       -4.1          17.6
``_081353_`` CI to SN (FAx1)    10.6      10.5       -5.3          10.6
slew at D                       10.5      10.4       8.4           10.5
data arrival                    267.1     266.0      348.0         401.4
capture clock at CLK            212.1     212.4      367.5         367.5
clock uncertainty               8.0       8.0        8.0           8.0
clock reconvergence pessimism   -6.9      -7.0       -27.9         -27.9
library hold time               6.7       6.8        7.3           6.7
slack                           +47.2     +45.8      -6.9          +47.2
==============================  ========  =========  ============  ===========

The flat clock arrivals include the top's tree to the channel pin (136.0 ps
early, 157.5 ps late). That common part is given back by the larger
reconvergence credit, so capture minus launch, less that credit, is 24.0 ps
in the flat design and in the flow, and 24.3 ps in sign-off. The caps on the
path agree within 0.2 fF in every session.

The full adder stages in the flat session before the fix:

.. code-block:: text

     Cap   Slew  Delay   Time   Description
     2.2   22.0   42.3  357.9 ^ u_ch0/u_canceller.stage_rows[1451]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
           22.0    0.1  358.0 ^ u_ch0/_081351_/CI (FAx1_ASAP7_75t_R)
     1.5   14.5   -0.8  357.2 v u_ch0/_081351_/SN (FAx1_ASAP7_75t_R)
           14.5    0.1  357.3 v u_ch0/_081352_/CI (FAx1_ASAP7_75t_R)
     1.5   18.0   -4.1  353.2 ^ u_ch0/_081352_/SN (FAx1_ASAP7_75t_R)
           18.0    0.1  353.3 ^ u_ch0/_081353_/CI (FAx1_ASAP7_75t_R)
     0.6    8.4   -5.3  348.0 v u_ch0/_081353_/SN (FAx1_ASAP7_75t_R)

The same stages in sign-off's session:

.. code-block:: text

     2.0   21.2   41.7  222.8 ^ u_canceller.stage_rows[1451]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1.5   16.3   14.9  237.8 v _081351_/SN (FAx1_ASAP7_75t_R)
     1.5   18.2   17.4  255.3 ^ _081352_/SN (FAx1_ASAP7_75t_R)
     0.6   10.4   10.5  266.0 v _081353_/SN (FAx1_ASAP7_75t_R)

Everything else matches. Every session read extracted parasitics, and the flat
session found no driver without them. The derates are 0.95 early and 1.05
late on cells and nets in all three. All three read the kit's FF libraries,
and the fast RVT simple cells come from the file under two names in each.
Sign-off reads its own copies of the SEQ libraries, which differ from the
kit's only in the ``when`` condition of the ``ICG*`` clock-to-GCLK arcs. No
clock gate lies on this path.

Cause
-----

The three timers part at the full adders. No Liberty table gives these arcs
a negative delay: no entry of the FF tables of ``FAx1_ASAP7_75t_R`` for CI to
SN lies below 9.3 ps. The figures come from the layout tool's joint
model of a gate's inputs (on by default), which times
inputs that carry one signal as switching together. It engages here only
because the functional constraints hold ``scan_en`` at 0. Each launching
register of the adder tree (``stage_rows[1385]``, ``[1417]`` and ``[1451]``,
330 of them in all) has its D pin on a tie-high cell, so with scan off they
all load the same constant, and the timer takes their outputs as one signal.
The flow's timing uses ``pimc_channel.flow.sdc``, which frees ``scan_en`` for
shift-mode hold repair, so the model never engages there. This is also why
the flow's hold repair never padded these paths.

Channel sessions on the same netlist and SPEF at FF, changing one input at a
time, all in the layout tool:

=================================================  ===================  ========
Session                                            Adder delays (ps)    Slack
=================================================  ===================  ========
netlist and SPEF, FF libraries, functional SDC     -0.8, -4.1, -5.3     -6.9
same, from ``6_final.odb``                         -0.8, -4.1, -5.3     -6.9
same, slow libraries read first                    -0.8, -4.1, -5.3     -6.9
same, in an FF scene                               -0.8, -4.1, -5.3     -6.9
functional SDC with ``scan_mode`` free             -0.8, -4.1, -5.3     -6.9
functional SDC with ``scan_en`` free               15.0, 17.6, 10.6     +47.2
flow SDC                                           15.0, 17.6, 10.6     +47.2
shift SDC                                          15.0, 17.6, 10.6     +47.2
functional SDC, joint model off                    15.0, 17.6, 10.6     +47.2
flow session with the joint model set on           15.0, 17.6, 10.6     +47.2
=================================================  ===================  ========

The top plays no part: the channel alone in ``scripts/read_timing.tcl``
(``CHECK_LEVEL=pimc_channel``) gives the same -6.9 ps.

The model is not right for this cell. A transistor-level simulation of
``FAx1_ASAP7_75t_R`` from the kit's extracted cell netlist (ngspice with the
FF models, 0.77 V, 0 C, 22 ps input slew, 1.5 fF on SN and 1 fF on CON) gave
these CI-to-SN delays:

===============================================  ===========
Case                                             Delay (ps)
===============================================  ===========
CI rises alone, A and B low (SN falls)           16.1
A, B and CI rise together (SN falls)             13.7
CI falls alone, A and B high (SN rises)          19.6
A, B and CI fall together (SN rises)             17.5
===============================================  ===========

Switching together saves about 2 ps on this arc. It does not take the output
ahead of its input, as the joint model's -0.8 ps does. The flat figure is
pessimistic by about 54 ps on this path, and the flow and sign-off are not
optimistic. The launching registers hold a constant in functional mode, so
the path switches only at the first clock edge, and no hold repair of the
channel is needed for it.

Fix
---

The flat timing and the clock tree check now read the timer's own settings
before their libraries, from ``tools/timer_settings.tcl``, which turns the
joint model off. ``tools/tools.mk`` exports its path
as ``CHECK_TIMER_SETTINGS``, and ``scripts/read_timing.tcl`` fails when that
is unset or names no file (checked once, with ``FAIL timer settings: no file
''``). The tool's command stays in ``tools/``, and the scripts keep to
OpenROAD's commands.

Results
-------

Both columns were run with the ``flat-timing`` target's loop and inputs, into
a folder of their own. The "before" column ran with the joint model set on,
which is the timer's default, and its figures equal those of the last
``make flat-timing`` reports in both modes. The "after" column used
``tools/timer_settings.tcl``. Worst slack in ps:

============================  =========  =========
Group and check               Before     After
============================  =========  =========
func SS clk_core setup        +12.6      +13.0
func SS clk_core hold         +22.1      +30.3
func SS clk_half setup        +2.6       +3.0
func SS clk_smp (channel)     +23.9      +26.2
func SS read_back setup       +96.3      +106.3
func SS configuration setup   +192.9     +197.1
shift SS read_back setup      +3570.8    +3580.8
func FF clk_core setup        +314.9     +315.2
func FF clk_core hold         -6.9 (4)   +12.4
func FF clk_half hold         +13.0      +13.0
func FF clk_smp hold          +17.4      +17.4
shift SS scan_clk hold        +30.3      +30.3
shift FF scan_clk hold        +12.4      +12.4
misses                        1          0
============================  =========  =========

The count of failing ends is in brackets. Every other group and interface
moved by less than 3 ps, and no figure went down. The flat ``clk_core`` hold is
now the flow's own figure at both corners (+30.3 ps at SS and +12.4 ps at FF
in ``6_final_scenes.txt``). All four runs found every driver with
parasitics. The clock tree check of the channel at FF passes with the same
figures as before.

Commands
--------

=====================  =====================================================================
Figures                Command
=====================  =====================================================================
flow path              the layout tool on a script that sources ``flow/common/setup.tcl``,
                       reads ``6_final.odb``, sources ``flow/common/corners.tcl`` with
                       scenes SS and FF, reads ``pimc_channel.flow.sdc``, the platform's
                       ``setRC.tcl`` and ``6_final.spef``, and reports the path with
                       ``-scenes FF``
sign-off path          ``openroad -no_splash -no_init -threads 4 -exit`` on a script that
                       reads the libraries, ``final.odb``, FF extraction and SDC that
                       sign-off's functional FF script lists, and reports the path
flat path              the layout tool on a script that sources
                       ``scripts/read_timing.tcl`` with ``CHECK_LEVEL=pimc_top
                       CHECK_MODE=func CHECK_CORNER=FF`` and the ``CHECK_TIMING`` inputs
channel sessions       the layout tool on one script of the channel's netlist or database,
                       with the libraries, SDC, scene and joint model as the table says
cell simulation        ``ngspice -b``, one deck a case, with the kit's OSDI BSIM-CMG model
before and after       the ``flat-timing`` loop over func and shift at SS and FF, with
                       ``CHECK_REPORTS`` in a folder of its own and ``CHECK_TIMER_SETTINGS``
                       naming a file that sets the joint model on, or
                       ``tools/timer_settings.tcl``
clock tree check       the layout tool on ``scripts/check_clock_tree.tcl`` with
                       ``CHECK_LEVEL=pimc_channel CHECK_CORNER=FF``
=====================  =====================================================================

Not checked
-----------

* The joint model also moved setup, by up to 10 ps on the read-back
  interface at SS. The simulation above covers only the full adder's CI-to-SN
  arc. The other cells were not simulated, and these setup paths were not
  compared with sign-off.
* The ECO's 10 ps hold margin was priced against a flat-timing loss of 4 to
  6 ps. How much of that loss came from this model was not measured.
* The runs above read the top routed at commit 64b858c. The top's figures
  on its rebuilt layout are in the top's sign-off record.
