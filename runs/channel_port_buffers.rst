Channel, port buffers kept
==========================

Cause and fix
-------------

The first pass failed sign-off's port buffer check on ``basis_valid``,
whose buffer setup repair had removed during placement. The clock tree stage
now puts a buffer back on each input that drives logic directly and marks
all 512 port buffers so that the repairs of the later stages keep them.
Only ``basis_valid`` needed a new buffer. The run is
``make gds-channel views-channel`` at commit b5130ef.

Results
-------

=============  ==============  ===============  ========  ==========  ============
Stage          Setup WNS (ps)  Hold WNS (ps)    Overflow  Router DRC  Area (um2)
=============  ==============  ===============  ========  ==========  ============
4_cts          13.4            10.3                                   14,661
5_1_grt        12.5            10.0             0                     14,722
5_2_route      22.0            7.7                        0           14,722
5_3_eco        22.0            13.1                       0           14,810
6_final        22.0            13.1                       0           14,810
=============  ==============  ===============  ========  ==========  ============

Setup is at SS and hold at FF. Global routing began with 1,064 tracks of
overflow on 823 gcell edges and ended with none. On the extracted wires
seven ends had less than the 10 ps of hold margin (7.7 ps at worst, on
``clk_half``), so the ECO stage repaired hold on the routed database. The
repair padded those ends and their near neighbours with 1,517 delay cells,
took the wires off the 2,742 nets that it touched, and routed them again in
3 s with no violation left. The whole run from the placed database to the
three views took 2 min 53 s on six cores: the tree 38 s, routing 50 s, the
ECO 24 s, finishing 24 s, the GDS merge 11 s and each view about 9 s.

The tree is unchanged by the new buffer. Its mean arrivals at SS are 331.2,
328.9 and 333.1 ps for ``clk_core``, ``clk_half`` and ``clk_smp``, and
193.7, 189.8 and 192.5 ps at FF. The final layout has 81,566 placed cells
(5,525 of them delay cells for hold), 66.3% utilization, and 6.2% SLVT cells.

Sign-off
--------

``signoff run --only slack,electrical,clocks,placement,routing``:

==============================  ===============  ===============
Figure                          First pass       Port buffers
==============================  ===============  ===============
setup slack, func SS            +19.1 ps         +26.4 ps
hold slack, func FF             +9.9 ps          +13.2 ps
hold slack, func SS             +19.6 ps         +24.9 ps
hold slack, shift SS            -526.9 ps        -521.4 ps
clock latency                   331.7 ps         331.8 ps
clock skew                      18.2 ps          17.8 ps
clock slew                      33.1 ps          33.9 ps
router violations               0                0
utilization                     66.0%            66.3%
==============================  ===============  ===============

::

  PASS  placement    4 of 4 items passed, 35 s
  PASS  electrical   13 of 13 items passed, 248 s
  FAIL  slack        33 of 36 items passed, 250 s
          fail hold/shift/SS: -0.52138 ns (at least 0), rst_core_n to u_clock_gen.release_count[3]$_DFFE_PP_/D;
               3031 of 42556 endpoints miss, by 1301 ns in all
  PASS  routing      5 of 5 items passed, 541 s
  PASS  clocks       16 of 16 items passed, 1193 s

The shift-mode hold misses are those of the first pass, whose record gives
their cause. They stay open until the chains are stitched and the flow's
constraints carry the shift budgets that layout can meet.
