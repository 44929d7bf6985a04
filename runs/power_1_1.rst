Release 1.1: where the workload power goes
==========================================

This record breaks down the power of the release 1.1 sign-off power reports
(channel and top, workload run at TT): 60.78 mW for the channel and
305.9 mW for the top with its four channels. The figures come from
``scripts/power_breakdown.py``, which reads each level's ``report.json``,
``power/instances.tsv``, ``power/clocks.log``, ``power/mode.sdc``, the
macro Liberty and the workload's ``activity/activity.tcl``, together with
the level's final netlist (``build/pimc_channel/6_final.v`` and the ECO'd
``build/eco/pimc_top/6_final.v``, as ``make signoff`` builds them at
commit 132ae1f)::

  python3 scripts/power_breakdown.py LEVEL --netlist build/pimc_channel/6_final.v \
    --limits signoff/pimc_channel.limits.toml
  python3 scripts/power_breakdown.py LEVEL --netlist build/eco/pimc_top/6_final.v \
    --limits signoff/pimc_top.limits.toml --child pimc_channel=CHANNEL_LEVEL

LEVEL is the folder of the level's sign-off power run. The activity is
that of the testbench's ``workload`` run on the final netlist, without
cell delays, so glitch power is left out. Every macro figure rests on
typical-only Liberty and on the ``macro_mw`` settings, so it is an
estimate.

Reconciliation
--------------

Sign-off's ``power_mw`` is the sum of the instance table plus the fixed
``[power] macro_mw`` of each macro instance, and at the top plus each
channel's own ``power_mw``. The channel's instance table holds one channel,
not four: its sum plus 3 x 2 mW gives ``power_mw`` exactly. The channel's
activity is that of ``u_ch0`` in the top testbench. The script stops when
the instances miss any figure by more than 0.1%.

=====================  ===========  ===========  ===========  ===========
Figure (mW)            Channel      Instances    Top          Instances
=====================  ===========  ===========  ===========  ===========
internal               41.234       41.234       24.906       24.906
switching              12.985       12.985       5.712        5.712
leakage                0.562        0.562        1.148        1.148
``macro_mw`` added                  6.000                     31.000
channels' own runs                                            4 x 60.782
power_mw               60.782       60.782       305.892      305.892
=====================  ===========  ===========  ===========  ===========

The clock network of ``clocks.log`` gives the timer's ``clock_power_mw``
(8.734 and 3.595 mW) and the flops give ``sequential_power_mw`` (25.689
and 6.361 mW) exactly.

By class
--------

======================================  =========  =======  =========  =======
Class                                   Channel    Share    Top own    Share
======================================  =========  =======  =========  =======
Channels (own runs)                                         243.126    79.5%
Flops                                   25.689     42.3%    6.361      2.1%
Macros, Liberty                         11.754     19.3%    16.188     5.3%
Macros, ``macro_mw``                    6.000      9.9%     31.000     10.1%
Clock tree buffers and inverters        8.713      14.3%    3.587      1.2%
Logic                                   7.146      11.8%    3.067      1.0%
Repair buffers                          1.259      2.1%     2.328      0.8%
Hold pads                               0.157      0.3%     0.194      0.1%
Port buffers                            0.043      0.1%     0.031      0.0%
Clock gates                             0.021      0.0%     0.009      0.0%
Sum                                     60.782              305.892
======================================  =========  =======  =========  =======

Hold pads are the instances named ``hold<N>``, the names that the flow's
hold repair gives. They are mostly SLVT delay cells (``HB1`` to ``HB4``),
and a few are buffers that setup repair resized. Delay cells under other
names are counted where their names put them: 1,405 in the channel and
1,109 at the top are repair buffers (``rebuffer<N>``, ``load_slew<N>``), and
the top's 575 port buffers are ``HB1xp67``. Repair buffers are
``rebuffer``, ``load_slew``, ``max_length`` and ``wire`` instances. The
clock tree is every cell whose output the timer sees as a clock, less the
gates, plus the top's ``scan_clk`` port buffer.

By unit
-------

Named cells go to their unit by their instance path. Cells that the tools
made go to the unit of the nearest register, macro or named cell that they
feed. At the top each ``u_ch`` row holds the channel's own run and the
top's buffers that feed its pins.

==================  ========  ======   ==================  ========  ======
Channel unit        mW        Share    Top unit            mW        Share
==================  ========  ======   ==================  ========  ======
u_sign_corr_array   19.680    32.4%    u_ch0 to u_ch3      243.936   79.7%
u_acc_bank          18.374    30.2%    u_capture_buffer    28.587    9.3%
u_canceller         11.268    18.5%    u_ls_refine         21.236    6.9%
clock tree          8.713     14.3%    u_basis_gen         7.520     2.5%
u_basis_delay       1.837     3.0%     clock tree          3.587     1.2%
u_coef_update       0.586     1.0%     u_axil_regs         0.337     0.1%
u_rx_path           0.230     0.4%     u_tx_ingress        0.278     0.1%
u_clock_gen         0.050     0.1%     u_basis_bcast       0.180     0.1%
port buffers        0.043     0.1%     others              0.230     0.1%
==================  ========  ======   ==================  ========  ======

By clock domain
---------------

Flops and macros count in the domain of the clock that reaches their clock
pin, traced from the clock sources of the mode SDC through the network.
Other cells count in the domain of the register they feed, and the clock
tree in the domain that it carries.

==========  ========  ======  ========  ======
Domain      Channel   Share   Top       Share
==========  ========  ======  ========  ======
clk_core    31.763    52.3%   253.555   82.9%
clk_half    26.313    43.3%   51.742    16.9%
clk_smp     2.705     4.5%    0.593     0.2%
scan_clk                      0.001     0.0%
==========  ========  ======  ========  ======

The top's ``clk_core`` row holds the four channels.

Where the power goes
--------------------

The four channels take 79.5% of the top. In a channel, the flops take 42%
and two thirds of that (16.7 mW) are the 11,132 flops of
``u_sign_corr_array``. The three register files take 17.75 mW of a
channel, and the eight SRAMs 47.2 mW of the top's own 62.8 mW, both
mostly clock pins and the fixed ``macro_mw``.

Registers that hold their value
   The table lists the channel's register groups that are clocked on every
   edge of their clock and whose Q toggles in under 10% of those cycles. In
   the channel 81 groups with 6,730 flops qualify, at 8.13 mW including
   their share of the leaf buffers. At the top 186 groups with 3,177 flops
   qualify, at 4.27 mW. The lanes' ``shadow`` registers alone take 6.16 mW
   per channel (24.6 mW over four), clocked at 703 M cycles/s with Q
   toggling in 3.6% of cycles. The flop figure is the flops' whole internal
   power, which for a holding flop is mostly its clock pin. The leaf figure
   is each leaf buffer's power divided over the clock pins that it drives.

Macro clocks
   Each register file's Liberty power is 3.92 mW, of which 3.78 mW (96.5%)
   is the clock-pin energy of 1.345 pJ per edge on ``rclk`` and ``wclk`` at
   703 M cycles/s. Its ``ren_in`` is high 13.7% of the time and ``wen_in``
   13.9%. At the top each SRAM's clock pin takes 1.89 mW of its 2.02 mW.
   The four capture-buffer SRAMs and the three refinement SRAMs see
   ``ce_in`` and ``we_in`` low for the whole workload, and the coefficient
   store has ``ce_in`` high 2.33% and ``we_in`` 1.55% of the time. Those
   seven SRAMs therefore take 13.3 mW of clock-pin power and 29 mW of
   ``macro_mw`` for no access. The ``macro_mw`` figures are fixed settings
   and do not follow activity, so that part moves only with the setting.

Hold pads
   The top's 4,911 hold pads take 0.194 mW (0.06%). Traced back through
   chains of pads, 966 sit behind port buffers (0.042 mW), 678 behind
   registers (0.033 mW), 27 behind ports and 3,240 behind logic (0.120
   mW). The channel's 5,069 pads take 0.157 mW. Removing pads saves little
   power.

Clock tree
   In the channel, the free ``clk_core`` tree takes 5.61 mW and the trees
   behind gates 3.12 mW. The ``clk_core`` leaves (levels 9 to 11, 288 free
   buffers) take 5.15 mW, and the ``clk_half`` level 6 (275 buffers) 1.87
   mW. At the top, the free tree takes 2.00 mW and the gated trees 1.60
   mW, and the ``clk_core`` leaf level (84 buffers) 1.44 mW. The 54 RTL
   clock gates in the channel cost 0.021 mW.

==========================================================  ========  =====  ========  =======
Channel register group (clock)                              Flops     Q per  Flops     With
                                                                      cycle  (mW)      leaf
==========================================================  ========  =====  ========  =======
u_sign_corr_array lanes' ``u_lane.shadow`` (clk_half)       5,200     0.036  4.533     6.161
u_coef_update.queue (clk_half)                              384       0.003  0.308     0.427
u_acc_bank.write_data (clk_half)                            192       0.069  0.174     0.230
u_canceller.minus_two (clk_core)                            72        0.069  0.144     0.186
u_canceller.plus_two (clk_core)                             72        0.040  0.141     0.182
u_acc_bank.part_hold (clk_half)                             144       0.068  0.130     0.173
u_sign_corr_array lanes' ``u_lane.start`` (clk_core)        52        0.008  0.096     0.127
u_coef_update.tap_start (clk_half)                          64        0.000  0.054     0.079
u_acc_bank.coef_hold (clk_half)                             64        0.002  0.053     0.072
u_acc_bank.acc_rd_data (clk_half)                           64        0.002  0.052     0.072
u_coef_update.stage_coefficient (clk_half)                  48        0.023  0.040     0.055
u_coef_update.stage_rounded (clk_half)                      48        0.023  0.040     0.054
u_basis_delay.g_term[*].filled (clk_smp)                    80        0.000  0.034     0.046
u_clock_gen.reset_age (clk_core)                            11        0.000  0.018     0.024
u_basis_delay.g_term[*].entry (clk_smp)                     40        0.000  0.017     0.023
u_acc_bank.read_address (clk_half)                          18        0.044  0.015     0.021
u_coef_update.term_pointer (clk_half)                       12        0.008  0.010     0.015
u_clock_gen.release_count (clk_core)                        4         0.000  0.007     0.011
u_sign_corr_array.g_half[*].g_group[*].load_copy (clk_half) 8         0.016  0.007     0.009
u_acc_bank.request_address (clk_half)                       8         0.001  0.006     0.009
==========================================================  ========  =====  ========  =======

The top's largest such groups are ``u_basis_gen.sample`` (128 flops, 0.330
mW, Q in 6.2% of cycles), the refinement MACs' ``product``,
``accumulator_real`` and ``accumulator_imag`` and ``u_ls_refine.tap``
(212 to 240 flops and 0.25 to 0.29 mW each, Q never toggling), and
``u_basis_gen.held_self`` and ``held_cross`` (72 flops each, about 0.19
mW).

What was not done
-----------------

No change was made or timed, and no saving above is a result. Whether a
group can be gated depends on its enable, which was not traced. The
workload never runs the capture or the refinement, so their units show
near-zero logic power here. Glitches are not counted. A tool-made cell
that feeds several units is counted in the first one that the trace
reaches.

The script was seen to fail on bad input: with 5,000 instances cut from the
channel's ``instances.tsv`` it stopped with ``FAIL netlist and
instances.tsv differ``, and with ``power_mw`` raised by 1 mW in a copy of
``report.json`` with ``FAIL instances do not add up to report.json within
0.1%: power_mw``; both exited 1.
