Top: cells outside the named units
==================================

The routed top of release 1.0 (the layout of commit 166fb5d, rebuilt in
this checkout into ``build/pimc_top``) holds 55,022 logic cells. The layout
picture draws 33,979 of them in the named units and 21,043 as buffers and
other cells: 20,939 cells with tool-made names and 104 synthesized gates
that its neighbour vote leaves unlabelled. This record breaks the cells
outside the ``u_*`` instances down by cause and by the stage that made them,
and says which of them a later layout could take back.

The figures come from::

  python3 scripts/count_top_cells.py build/pimc_top/{2_floorplan,3_place,4_cts}.def \
    build/pimc_top/{5_2_route,5_3_eco,6_final}.def

The script dates each cell of ``6_final.def`` by the first DEF that holds
it, and sorts it by its name and its connections in that DEF. It ends with
an error on a DEF whose sections are incomplete, whose component count
differs from its header, or that holds a cell of no known class. A copy of
``3_place.def`` cut off at 3 MB stopped it with ``FAIL
cut_in_components.def: no complete COMPONENTS section``, and one cut at
20 MB with ``no complete PINS and NETS sections``. A copy of
``5_3_eco.def`` with one hold pad renamed stopped it with ``FAIL 1
components of no known class, first spare10885 (BUFx4_ASAP7_75t_R)``.

Counts
------

The ``5_2_route`` column holds the repairs on the global routes, whose
instances ``5_1_grt.def`` already has. Fill is placed only in ``6_final``.

=========================================  =========  =======  =====  =========  =======  ======
Class                                      Floorplan  3_place  4_cts  5_2_route  5_3_eco  Total
=========================================  =========  =======  =====  =========  =======  ======
Synthesized gates of the units             28,971                                         28,971
Taps and end caps                          13,909                                         13,909
Channel control and read-back buffers                 926      84     1,969               2,979
``repair_design`` buffers, other logic                36       1      2,940               2,977
Broadcast repeaters                                   1,075    69     1,812               2,956
SRAM pin buffers                                      916      1      1,294               2,211
Hold pads, TX inputs                                           1,248  423                 1,671
``repair_timing`` buffers, other logic                1,193    140    124                 1,457
Hold pads, register paths                                      519    731        118      1,368
Logic rebuilt by setup repair (``remap``)             709      405    60                  1,174
Hold pads, AXI4-Lite inputs                                    715    252        12       979
Port net buffers                                      354             307                 661
Scan enable tree                                      331             301                 632
Port buffers                                          585                                 585
Hold pads, scan chain hops                                     113    310        142      565
Clock tree builder buffers                                     352                        352
Hold pads, RX inputs                                                  180                 180
Hold pads, scan ports                                 8        93     46         1        148
Clock trunk, feeds and delay buffers                           36                         36
Synthesis glue (channel scan-out gates)    32                                             32
Scan-out gates of the top's chains                    8                                   8
Tie cells from synthesis                   2                                              2
Fill                                                                                      1,645,238
Outside the units                                                                         1,709,091
Inside the units                           4,969      121                                 5,090
All components                                                                            1,714,181
=========================================  =========  =======  =====  =========  =======  ======

Without fill and taps, 49,944 cells lie outside the units, of which
28,971 are synthesized gates, two are tie cells and 32 are glue. The other
20,939 are the picture's buffers.

Causes
------

Buffers made by repair for slew, load, length and setup are the largest
group (13,873 with the port net buffers). Four fan-outs dominate: the
basis broadcast, from the broadcast register through one inverter per bit
to the same pin of all four channels (2,956, two thirds of them on the
global routes), the coefficient, configuration and read-back wires of the
channels (2,979), the SRAM pins (2,211) and the scan enable (632). The
route stage's ``repair_design`` alone inserted 8,949 buffers and reported
7,571 nets into or over blocks that need sharper edges. Resizing adds no
cells. It changed 14,745, 18,692 and 9,983 instances at placement, the
tree stage and the route stage.

The 4,911 hold pads are SLVT delay cells, except 171 buffers, most of them
RVT, into which setup repair sized them. They split by what feeds them. The
TX, AXI4-Lite, RX and scan ports feed 2,978, and registers feed 1,368 on
data paths and 565 on scan hops. Placement made 8, the tree stage 2,688
and the route stage 1,942, all before detailed routing. The ECO stage made
273 on the extracted wires and took back 4.

Port buffers (585, including the 8 ``scan_in`` buffers) and their nets'
buffers (661) follow from the rule that every port has a buffer. The clock
cells (388) are the hand-built trunk and feeds, the insertion-matching delay
buffers and the tree builder's buffers. The 121 tie cells that placement
repair made, one per load, are named after their load, so they count inside
the units.

What could be taken back
------------------------

The worst hold path through each pad was timed on ``6_final.odb`` with its
SPEF in three modes, each at SS and FF: the flow's constraints, sign-off's
shift constraints and sign-off's functional constraints. Setup was timed at
SS:

=========================  =====  ============  ============  ============  =========
Hold pads                  Cells  Flow hold     Shift hold    Func. hold    Setup SS
=========================  =====  ============  ============  ============  =========
TX inputs                  1,671  +111.9 ps     +112.7 ps     +207.8 ps     +57.8 ps
AXI4-Lite inputs           979    +44.1 ps      +44.9 ps      +142.3 ps     +2.1 ps
RX inputs                  180    +74.6 ps      +75.4 ps      +311.7 ps     +136.2 ps
Register paths             1,368  +24.5 ps      +24.5 ps      +24.5 ps      +160.9 ps
Scan chain hops            565    +19.1 ps      +19.1 ps      +19.1 ps      +461.8 ps
=========================  =====  ============  ============  ============  =========

Each figure is the worst over the class. The median pad takes 27 ps at the
hold corner on the TX and AXI4-Lite paths, 19 ps on the RX paths and 11 to
15 ps on register paths. Most pads were added on placement and global-route
estimates, and on the extracted wires many of them hold more than their own
delay over the 10 ps margin. A pad can go when it drives a single end and the group of pads
behind that end keeps at least 10 ps of hold after its removal, the largest
first. With every budget kept, this takes back about 2,000 pads: 519 TX,
153 AXI4-Lite, 180 RX, 40 scan port, 715 register-path and 421 scan-hop
pads. The RX pads (+75 ps of shift hold through pads of 10 to 20 ps) and
the TX pads (more than +110 ps) are the clearest. Only the AXI4-Lite pads
buy setup, because they lie on the top's worst setup path::

  s_axil_awvalid to u_axil_port.write_address[6]$_DFFE_PP_/D
  setup at SS +2.1 ps; hold through hold12691 +76.8 ps flow, +77.7 ps shift, +175.0 ps functional

The shift-mode budgets set about 100 ps more padding on the AXI4-Lite
inputs, and 95 ps more on the TX inputs, than the functional budgets do. In
shift mode these inputs reach only the D pins of scan flops, which capture
SI while ``scan_en`` is high. The kit's flops keep an unconditional hold
check on D, so sign-off still times them. If the shift mode stopped
checking D, about 720 more pads could go (977 TX and 418 AXI4-Lite in
all). That would change the constraints and the scan rule of the
specification's Scan section, so it needs a review. Any such change is a
timing ECO followed by a new sign-off, because the removed pads' nets must
be routed again and the 10 ps margin must still be met after
extraction.

The other classes have no timing slack to give back. Buffers on the
broadcast, channel, SRAM and scan enable nets meet slew, capacitance and
length limits. The broadcast's multicycle setup leaves them slack, but a
net without them breaks the limits. Port buffers are a sign-off rule, and
the clock cells set insertion and skew. Fewer repeaters would need other
drivers or other placement, which means a new layout, not an ECO.

Not checked
-----------

The counts of removable pads are estimates from the timing of each pad's
own worst path. They were not tried by removing the pads and routing again,
and they leave out pads shared by several ends (a few hundred). The timing
uses the flow's extraction and corners (SS and FF), not sign-off's, which
read the AXI4-Lite port registers' clock about 35 ps later. The causes of
the 2,977 buffers on other logic and of the ``remap`` cells were not traced
beyond their names and stages. The script's classes rest on instance names
and on the output pin names of the kit, the channel and the SRAMs.
