Channel, scan chains and shift budgets
======================================

The channel's scan flops were stitched into 8 chains by placement, and the
shift-mode budgets of its ports were split by what drives them at the top.
The channel was rebuilt from synthesis with ``make channel`` and judged with
``signoff run --only slack``. The final run is at commit d628d69.

Chains
------

Stitching runs right after global placement. The 21,516 scan flops are
grouped by their functional clock (9,681 on ``clk_core``, 8,663 on
``clk_half``, 3,172 on ``clk_smp``), each group is ordered along a serpentine
of horizontal stripes, and the whole order is cut into 8 chains of equal
length. Pure chains of one clock would have been 2,420, 2,888 and 3,172 flops
long, so the longest would shift 18% longer than a balanced one. The balanced
cut leaves two chains that join two clocks, each at one hop, and the
serpentines' starts are chosen so that the two flops of each such hop lie side
by side.

======  ======  ========  ========  =======  =========
Chain   Length  clk_core  clk_half  clk_smp  Wire (um)
======  ======  ========  ========  =======  =========
0       2,690   2,690                        4,945
1       2,690   2,690                        3,907
2       2,690   2,690                        3,918
3       2,690   1,611     1,079              3,944
4       2,689             2,689              4,142
5       2,689             2,689              4,242
6       2,689             2,206     483      3,586
7       2,689                       2,689    5,103
======  ======  ========  ========  =======  =========

The wire is the sum of the hops between flop origins. The flow times every
one of the 21,516 SI pins for hold. After routing, the ``clk_core`` to
``clk_half`` hop in chain 3 holds by 24.6 ps at FF and the ``clk_half`` to
``clk_smp`` hop in chain 6 by 19.0 ps.

First pass: the functional scan_in budget
-----------------------------------------

The first stitched build kept the functional budget of ``scan_in`` (250 ps
after the mean arrival on ``clk_core``) in the flow and added the shift
minimum of -240 ps at the pin. Hold repair stopped short of its margin on
all 8 chain heads, and 41 ends that missed hold took setup slack::

  FF     clk_core     hold     -315.3    -1237.5        4
  FF     clk_smp      hold     -341.0     -753.9       34

The two budgets cannot both be met on one path. Shift hold at FF needs about
450 ps of fast-corner delay between ``scan_in`` and the first flop, which the
delay cells stretch to more than 1 ns at SS, while the functional budget
leaves that path about 420 ps at SS. The flow now leaves the functional setup
of ``scan_in`` unchecked, because ``scan_in`` reaches SI pins only, which
functional mode never selects.

Results
-------

=========================  ================  ================  ================
Figure                     Before stitching  First pass        Final
=========================  ================  ================  ================
setup WNS, flow SS         22.0 ps           0.5 ps            1.1 ps
hold WNS, flow FF          13.1 ps           -341.0 ps         -34.5 ps (33)
hold, sign-off shift SS    -521.4 ps (3031)  not run           +18.7 ps
hold, sign-off shift TT    -451.6 ps (3031)  not run           +14.1 ps
hold, sign-off shift FF    -407.8 ps (3031)  not run           -39.2 ps (33)
hold, sign-off func FF     +13.2 ps          not run           +6.8 ps
setup, sign-off func SS    +26.4 ps          not run           -1223.8 ps (8)
setup, func SS, the rest   +26.4 ps          not run           +11.5 ps
cell area                  14,810 um2        not noted         15,141 um2
router violations          0                 0                 0
=========================  ================  ================  ================

Figures in brackets count the failing ends. The final layout has 6,587 delay
cells and 68% utilization, and global routing ended without overflow.

Sign-off's remaining misses::

  fail setup/func/SS: -1.2238 ns (at least 0), scan_in[7] to u_basis_delay.g_term[4].line[8]$_DFF_P_/SI;
       8 of 42952 endpoints miss, by 8.877 ns in all
  fail hold/shift/FF: -0.039215 ns (at least 0), rx_in_tdata[8] to u_rx_path.rx_tap_data[8]$_SDFF_PP0_/D;
       33 of 42952 endpoints miss, by 1.158 ns in all

The functional setup misses are the 8 chain heads. The functional file still
times ``scan_in`` against its 250 ps budget and needs the same exception as
the flow. The shift hold misses are the capture tap's 33 registers, fed by
``rx_in_tdata`` and ``rx_in_tvalid`` through one AND gate. They take ten
delay cells (HB4, 37 ps each at FF and about 113 ps at SS), and the
functional setup of the same paths is then at 1.1 ps, so repair could add no
more. The -240 ps minimum holds at every corner, while the trunk that it
stands for is faster at FF. These misses stay open for the budgets.

Scan shift simulation
---------------------

``make scan-sim-channel`` shifts 5,396 random bits through every chain of the
routed netlist in four states and compares each bit that comes out::

  chain 0: length 2690, 2707 bits out as shifted in: pass
  ...
  chain 7: length 2689, 2708 bits out as shifted in: pass
  8 passed, 0 failed

It took 12 s. With SI of one flop of chain 2 moved back to its D net in a
copy of the netlist, the same run failed::

  chain 2: length 2688, expected 2690, 1313 of 2707 bits wrong: FAIL
  7 passed, 1 failed

``make scan-sim-top`` ran on the placed top, which was stitched by the same
step (600 flops in each of its 8 chains), with the routed channel's netlist
in all four channels: all 40 chains passed, chains 8 to 39 at the channel's
lengths, in 25 s. It passed again on the routed top once that was written,
in 23 s.

Equivalence
-----------

``make equivalence-channel`` proved the routed netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs taken off both sides, and the
check ended with exit 0.

Not run
-------

The top was not judged by sign-off in shift mode, and its equivalence
check was not run, because its RTL and flow were changing at the time.
