Channel, timing ECO with a wider hold margin
============================================

Cause
-----

The ECO stage had nothing to repair in the first pass, so its path through
repair, rerouting of the touched nets and detailed routing was unproven. It
was run once on a copy of the routed database of the port-buffer run
(commit b5130ef), with its hold margin raised from 10 to 25 ps, both in the
test that starts the repair and in the repair itself. This also prices a
wider margin against the flat-timing loss of 4 to 6 ps that the 10 ps is
meant to cover.

Results
-------

=====================  ===============  ===============
Figure                 Margin 10 ps     Margin 25 ps
=====================  ===============  ===============
ends under the margin  7                5,657
delay cells added      1,517            5,937
nets routed again      2,742            11,693
router violations      0                0
setup WNS, SS          22.0 ps          4.8 ps
hold WNS, FF           13.1 ps          23.8 ps
cell area              14,810 um2       15,082 um2
utilization            66%              68%
=====================  ===============  ===============

The 10 ps column is the ECO stage of the port-buffer run itself.
Detailed routing of the touched nets went 468, 53, 4, then 0 violations, and
the whole stage took 30 s. Setup fell most on ``clk_smp`` (from 22.0 to
4.8 ps) and on ``clk_core`` (from 22.0 to 13.0 ps).

Decision
--------

The ECO path works on a routed channel and routes clean. The margin stays
at 10 ps: 15 ps more of hold cost 272 um2, two points of utilization and
17 ps of setup, against a loss in flat timing of 4 to 6 ps.
