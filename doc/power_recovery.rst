Power recovery plan, release 1.2
================================

Release 1.2 keeps the function of release 1.1 and every limit of the
specification, and cuts the power of the testbench's ``workload`` run at TT.
The goals are 54.7 mW for a channel (release 1.1: 60.78 mW) and 270 mW for
the top with four channels (305.89 mW), both on sign-off's ``power_mw``
with the ``[power]`` settings of release 1.1. The breakdown behind this plan
is the run record "Release 1.1: where the workload power goes", from the
release 1.1 sign-off power reports of both levels.

Where the power goes
--------------------

Most of the recoverable power is clock-pin energy of the macros. The
register file and SRAM views charge a fixed energy on every edge of each
clock pin, whether or not the macro is enabled, and in the ``workload`` run
the macros are enabled on few edges. The top counts each channel at its own
sign-off figure, so every milliwatt saved in the channel saves four at the
top.

===========================================  ========  ===============  ==============  =================
Macro                                        Count     Liberty power    Enable duty     Clock edges
                                                       each (mW)        (workload)      needed
===========================================  ========  ===============  ==============  =================
Accumulator register file (channel)          3         3.92             ``ren`` 13.7%,  a dump: 35 reads
                                                                        ``wen`` 13.9%   and 35 writes in
                                                                                        128 ``clk_half``
Capture buffer SRAM 256x128 (top)            4         2.02             ``ce`` 0        none
Gram SRAM 256x64 (top)                       3         2.02             ``ce`` 0        none
Coefficient store 128x64 (top)               1         2.02             ``ce`` 2.3%     bus and loads
===========================================  ========  ===============  ==============  =================

The fixed power per instance that the limits add for the IR drop analysis
(2 mW per register file, 31 mW for the top's eight SRAMs) is not affected by
any change and stays in every figure.

In the channel, the correlator's 5,200 shadow registers (``shadow`` in
``corr_lane``) take 4.59 mW. They shift on every ``clk_half`` edge, although
the dump reads them for only 35 edges of each 128-edge window; after those
the chain holds its head constants. The 5,200 ring registers (11.30 mW)
accumulate on every core edge and are not a candidate.

Recoveries
----------

=====  ========================================  ==============  ==================================================
Step   Change                                    Estimated gain  Cost and risk
=====  ========================================  ==============  ==================================================
P1     A clock gate (``clock_gate``) in front    9.8 mW per      Six gates per channel. The enables are the
       of each register file clock pin: ``rclk`` channel,       registered ``read_enable`` and ``write_enable``,
       enabled by that macro's ``read_enable``,  39 mW at the    a whole ``clk_half`` cycle ahead of the gate.
       ``wclk`` by ``write_enable``. The macro   top             The tree builder must pull each gate's clock pin
       sees the same enabled edges, so its                       earlier by the gate's delay, so that the macro
       behaviour is unchanged.                                   pins stay within the channel's skew (60 ps) and
                                                                 insertion (380 / 450 ps).
P2     Clock gates in front of the correlator's  3.3 mW in the   Eight gates, one per lane group of each half
       shadow registers, open at each load and   registers and   (800 registers on three, 200 on the fourth), fed
       for the 35 shifts after it, and from      1.1 mW in their by each group's ``load_copy`` and one counter in
       reset for 36 edges. The dump needs the    leaf buffers,   ``sign_corr_array``. The counter reloads from
       first 34 shifts; after 35 the chain       per channel     ``window_valid`` (as ``load_copy`` and the
       holds its head constants in either                        coefficient update's drain do), not from the
       design.                                                   dump's start, which a clear can cancel, and it
                                                                 takes ``clk_half``'s reset, during which the
                                                                 gates stay open. From reset on, every shadow
                                                                 register holds what release 1.1 holds. The ring
                                                                 to shadow paths are short, so the gated leaves
                                                                 must not arrive later than the ring's.
P3     A clock gate in front of each SRAM's      15.1 mW at the  Eight gates. The enable is the SRAM's own
       clock pin at the top, enabled by its      top             ``ce``, a mux of registered requests. The SRAM's
       ``ce``.                                                   ``ce`` setup check stays, and the gate's own
                                                                 check is added one gate delay earlier in a
                                                                 1,418 ps cycle. The top's clock tree script
                                                                 tells these gates from the clock generator's by
                                                                 instance (``u_clock_gen``), puts them behind the
                                                                 ``clk_half`` register feed and leaves them out of
                                                                 the generator's placement latency.
P4     Trim the top's hold pads wherever every   about 0.1 mW    All 4,911 pads of the top take 0.194 mW, so this
       mode and corner keeps the 10 ps hold                      step is for area and for the pads that P1 to P3
       margin after the pad is removed, and fix                  make unnecessary, not for power. The trim must
       the trim's reading of each mode's slack.                  keep 10 ps of hold at SS, TT and FF in both modes,
                                                                 and flat timing must still meet.
=====  ========================================  ==============  ==================================================

Every gate takes ``scan_mode`` as its test enable, as the existing gates do,
so in shift mode the gated registers shift and the macros are clocked as
before. The gates' enables are timed by the cell's own clock-gating checks
in both modes and at every corner; no exception is added. The counter of
P2 joins the scan chains, which stay at 40, and after scan it counts down
to zero and stops.

P1 and P3 make up about 54 mW of the top's 68 mW of recovery, and rest on
the clock-pin energy of the placeholder macro views. Their figures are
estimates, as every macro figure of the project is.

Left out
--------

* Coefficient pipeline registers in the canceller (``coefficient``, 1.43 mW
  in 384 registers) change on every core edge, since they step through the
  four tap groups of a sample. The coefficients in force already sit behind
  a gate.
* The basis delay lines advance every slot.
* Leakage is 0.56 mW of 60.78 mW at TT, so no setup margin is traded for it.
* ``part_hold`` and ``write_data`` in ``acc_bank`` (0.32 mW), the coefficient
  update's ``queue`` (0.43 mW) and the top's refinement registers (about
  1.5 mW in 1,731 registers that hold in the ``workload`` run) would each
  need gates of their own on many enables for a small share of the goals.

Verification
------------

The locked testbench runs on the RTL and on both netlists of each level
(sign-off ``bench`` and ``gatesim``), and ``equiv`` and ``rtl`` compare each
netlist with the new RTL. The gates and the counter are new candidates for
mutants. A gate whose enable is stuck high changes power only, and no
testbench run can catch it; the bars of 26 of 30 and 14 of 20 must still be
met, and any such survivor is listed with its reason. The own checks (skew,
insertion, flat timing, scan shift through 40 chains, four-state reset,
divider phases) run on the new layout, and the clock-pin arrival of every
gated macro is reported against the insertion limits. Power and IR drop are
also taken on the ``refine`` run's activity, where the SRAMs and the
refinement's multipliers are busy, before and after. There the gates are
open and the figures should match release 1.1's; an IR drop over the
limit there is a finding, not a sign-off item, since the limits judge the
``workload`` run.
