Channel, first pass from placement to GDS
=========================================

The placed 26-lane channel (80,031 cells, 21,530 registers, 54 clock gates)
was taken through the clock tree, routing, the timing ECO, fill, the GDS
merge and the three timing views with ``make gds-channel views-channel``.
The tree was built from the ``clk_core`` pin for all three clocks with
low-threshold buffers, a skew bound of 20 ps and clock wires estimated on
M5. Hold was repaired at SS and FF with 10 ps in hand, and signals were
routed on M2 to M5. The stage scripts were not yet committed. They equal
those of commit b5130ef without the step that keeps the port buffers, and a
rerun from b5130ef with that step left out gave the same figures.

Results
-------

Setup is at SS and hold at FF, on placement estimates for the tree,
global-route estimates, and extracted wires from detailed routing on.

=============  ==============  ===============  ========  ==========  ============
Stage          Setup WNS (ps)  Hold WNS (ps)    Overflow  Router DRC  Area (um2)
=============  ==============  ===============  ========  ==========  ============
4_cts          1.0             10.2                                   14,659
5_1_grt        8.4             12.1             0                     14,747
5_2_route      16.9            10.2                       0           14,747
5_3_eco        16.9            10.2                       0           14,747
6_final        16.9            10.2                       0           14,747
=============  ==============  ===============  ========  ==========  ============

Global routing began with 1,057 tracks of overflow on 814 gcell edges and
cleared it in two extra rounds. The tightest area, at (113, 88) um beside
the accumulator macros, reached 95% of what detailed routing can fill.
Detailed routing converged in six iterations (14,114, 2,323, 481, 75, 35,
then 0 violations). No ECO was needed, because no end had under 10 ps of
hold or missed setup.

The tree has 1,067 buffers on up to 13 levels. The builder put the divider
gates three to five buffers below the root and gave the plain ``clk_core``
branch as many more buffers as the gates and their subtrees take, so the
three clocks reach their registers together. The mean
arrival at SS was 358 ps on placement estimates and fell to 331 ps once the
wires were extracted.

=========  ====================  ====================  ====================
Clock      Mean arrival SS (ps)  Mean arrival FF (ps)  Range SS, derated
=========  ====================  ====================  ====================
clk_core   331.4                 194.0                 299 to 363
clk_half   328.1                 189.3                 299 to 361
clk_smp    333.1                 192.5                 304 to 360
=========  ====================  ====================  ====================

Sign-off
--------

``signoff run --only slack,electrical,clocks,placement,routing`` on the
routed DEF and GDS gave setup +19.1 ps at SS and functional hold +9.9 ps at
FF. Placement, clocks and routing passed, with a clock latency of 331.7 ps,
a clock skew of 18.2 ps and 0 router violations. Two checks failed::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: basis_valid
  fail hold/shift/SS: -0.52694 ns (at least 0), rst_core_n to u_rx_path.rx_in_tready$_DFF_P_/SI;
       3031 of 42556 endpoints miss, by 1309 ns in all

Diagnosis
---------

The port buffer of ``basis_valid`` was already gone in the placed database.
Setup repair during placement rebuffered the 29 loads of that input and took
the port's own buffer out with the others. The clock tree stage now buffers
such an input again and marks every port buffer so that the later repairs
keep it (see *Channel, port buffers kept*).

The shift-mode hold misses are input ports to registers. Sign-off's shift
budget gives every input a minimum of -240 ps at the channel pin, while the
flow's constraints time the functional budgets only, so no stage saw these
paths. Of the 3,031 ends, 1,498 are scan inputs that still take the D net
because the chains are not yet stitched, 1,509 are D pins and 24 are gate
enables. The ends fed by ``rst_core_n`` and ``div_sync`` cannot be padded:
hold in shift needs at least 578 ps of path (330 ps of insertion, 240 ps of
budget and 8 ps of uncertainty), and functional setup leaves at most about
280 ps after the 400 ps budget at the mean arrival. This is open for the
constraints.
