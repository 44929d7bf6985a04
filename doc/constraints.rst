Geocronite-PIMC constraints
===========================

The constraints are written in ps and fF, the units of the ASAP7 libraries.
Each level has one SDC file for each mode and one for the layout flow, all in
``constraints/``:

=======================  =====================  =====================================
File                     Read by                Purpose
=======================  =====================  =====================================
``pimc_top.func.sdc``    sign-off               functional mode of the top
``pimc_top.shift.sdc``   sign-off               scan shift mode of the top
``pimc_top.flow.sdc``    synthesis and layout   functional mode with the scan
                                                controls free, ``scan_clk`` and
                                                the shift budgets of the ports
``pimc_channel.*.sdc``   the same               the same for the channel partition
=======================  =====================  =====================================

The mode files hold ``scan_mode`` and ``scan_en`` by case analysis, low in
functional mode and high in shift mode. The flow's file reads the functional
file, frees both controls and adds the shift budgets that are tighter than the
functional ones, so that the timer sees every scan shift path and hold repair
pads them (see *Layout flow*). At the top it also creates ``scan_clk``, which
reaches the registers through the clock mux only when ``clk_core`` does not,
so the two are physically exclusive there. No file other than the flow's has a
clock group.

Clocks
------

=================  ===============================  ===========  ===========  ==========
Clock              Source                           Period (ps)  Setup        Hold
                                                                 uncertainty  uncertainty
=================  ===============================  ===========  ===========  ==========
``clk_core``       port                             709.2        21           8
``clk_half``       gate output, edges 1 2 5         1418.4       43           8
``clk_smp``        gate output, edges 1 2 9         2836.8       85           8
``clk_half_out``   output port, from ``clk_half``   1418.4       43           8
``clk_smp_out``    output port, from ``clk_smp``    2836.8       85           8
``scan_clk``       port (top), ``clk_core`` pin     5000         150          8
                   (channel), shift mode only
=================  ===============================  ===========  ===========  ==========

The divided clocks are generated clocks on the outputs of the clock gates,
never on a register. Every cell and net has a derate of 5% early and late,
and the SRAMs and accumulator macros, which have a typical view only, take
10%.

Insertion delay
---------------

The channel's port budgets rest on the insertion delay budget of the clock
tree at the slow corner:

==================================================  ==========
Segment                                             Budget (ps)
==================================================  ==========
top ``clk_core`` port to the clock mux and root     40
root to each channel's ``clk_core`` pin (trunk)     200
channel pin to every channel register               360
==================================================  ==========

The insertion budget counts from the edge at the top's ``clk_core`` port.
A channel's own clock starts at its ``clk_core`` pin, 240 ps later. The
top's port budgets count from the forwarded clocks' edges at their ports
(see *Top port budgets*).

Top port budgets
----------------

Every data budget is pin timing against the port clock, so the insertion
delay of the register that launches or captures the data is inside the
block's share. The stream and AXI4-Lite budgets are set on the forwarded
clocks ``clk_smp_out`` and ``clk_half_out``, whose generated clocks stand on
the output ports, so each budget counts from the forwarded edge at its port,
as the neighbor sees it. The figures are the specification's locked limits,
except for the scan data ports in functional mode, whose budgets are the
project's own and count from the mean arrival of the ``clk_core``
registers.

=====================  ================  ==================  ==================
Ports                  Clock             Input (ps) max,     Output (ps) max,
                                         min                 min
=====================  ================  ==================  ==================
``tx_in_*``            ``clk_smp_out``   1280, 0             1280, 0
``rx_in_*``            ``clk_smp_out``   1844, 150           1844, 0
``rx_out_*``           ``clk_smp_out``                       1844, 0
``s_axil_*``           ``clk_half_out``  710, 0              710, 0
``scan_in``,           ``clk_core``      250, 0              250, 0
``scan_out``
every port, shift      ``scan_clk``      1500, 0             1500, 0
=====================  ================  ==================  ==================

In functional mode the scan data ports stay timed on ``clk_core``, with 35%
of its cycle for the outside. The setup side of ``scan_in`` cannot be met
together with its shift hold (see *Shift mode budgets*), and the flow leaves it
unchecked. ``rst_n`` is asynchronous and reaches only the
reset synchronizers, so it has a bound of one period on its delay and no hold
check.

Channel port budgets
--------------------

The RX ports of the top reach the channel pins through port buffers only, so
the channel takes the top's budgets moved to its pin. The top's RX budgets
count from the ``clk_smp_out`` port. An input then passes a port buffer of up
to 50 ps at SS, and the trunk delivers the channel's clock to its pin. The
channel's delays are set on its own ``clk_smp``, whose generated clock the
timer starts at the channel's gate, so that gate's delay is taken off as
well. Each bound takes the figures, at the corner where it binds, that ask
the most of the channel. These budgets are pin timing as at the top.

The budgets were derived from the flow's reports of the layout before the
current one. The current layout's figures are these, from the flow's final
reports of both levels:

==================  ========  ===========  ===========================  =========  =========
Ports               Bound     Top budget   Port clock, buffer, trunk,   Asked      Channel
                              (ps)         channel gate (ps)            (ps)       budget (ps)
==================  ========  ===========  ===========================  =========  =========
``rx_in_tdata``,    max       1844         +236, +50, -206, -214 (SS)   1710       1750
``rx_in_tvalid``    min       150          +115, +0, -159, -111 (FF)    -5         0
``rx_in_tready``,   max       1844         -198, +50, +244, +187 (SS)   2127       2120
``rx_out_*``        min       0            -135, +0, +134, +127 (FF)    126        110
==================  ========  ===========  ===========================  =========  =========

Two bounds ask slightly more than the budgets give: the input minimum by
5 ps and the output maximum by 7 ps. The channel's shift budget already asks
its RX inputs for a minimum of -150 ps, and flat timing across the hierarchy
times the top's own budgets from its ports through both levels' wires, so
that check, and not the channel's budget, judges these two bounds (see
*Geocronite-PIMC verification*, Flat timing).

The channel pads its RX input hold for the whole hierarchy's insertion, which
the minimum of 0 ps asks for.

The other channel ports face registers of the top. Their budgets count from
the mean clock arrival at the channel's registers (``at_mean_arrival``),
because the top's registers that exchange data with the channels are built
to the same arrival. The top takes 35% of the cycle that each transfer has,
and 400 ps of a core cycle for the reset and phase inputs, whose wires cross
the north band to all four channels.

======================================  ==============  =============  ===========
Ports                                   Clock           Cycle (ps)     Top's share
                                                                       (ps)
======================================  ==============  =============  ===========
``rst_core_n``, ``div_sync``            ``clk_core``    709.2          400
``basis_*``                             ``clk_smp``,    1418.4 (two    500
                                        captured on     core cycles)
                                        ``clk_core``
``coef_*``, ``cfg_*``, ``acc_rd_req``,  ``clk_half``    1418.4         500
``acc_rd_addr``, ``acc_rd_valid``,
``acc_rd_data``
``rx_tap_*``, ``status``                ``clk_smp``     2836.8         1000
``scan_in``, ``scan_out``               ``clk_core``    709.2          250
======================================  ==============  =============  ===========

These budgets are in ``signoff/pimc_channel.toml``, which is not locked.

Shift mode budgets
------------------

In shift mode ``scan_clk`` enters the top's clock mux and reaches every
register of both levels through the same trunk, gates and subtrees as
``clk_core``. The channel sees it on its ``clk_core`` pin. Each channel port
then takes one of two budgets, depending on what lies on the other side.

The inner ports (``rst_core_n``, ``basis_*``, ``coef_*``, ``cfg_*``,
``acc_rd_*``, ``rx_tap_*`` and ``status``) are launched or captured by top
registers on the same tree. Those registers keep their arrival against the
channel's registers in shift mode, and the same cells and wires lie between
them, so each of these ports keeps its functional budget, counted from the
mean arrival of ``scan_clk``. The minimum stays 0 ps, as in functional mode,
and the maximum leaves far more slack in the 5 ns shift cycle.

The ports that reach top ports through port buffers only (``rx_in_*``,
``rx_in_tready``, ``rx_out_*``, ``scan_in`` and ``scan_out``) take the
top's shift budget of 1.5 ns each way, moved to the channel pin as in
functional mode. ``scan_clk`` is created on its port, so these budgets have
no gate delay:

========  ===========  ================  ==============
Bound     Top budget   Buffer, trunk     Channel budget
          (ps)         (ps)              (ps)
========  ===========  ================  ==============
in max    1500         +50, -215 (SS)    1335
in min    0            +0, -150 (FF)     -150
out max   1500         +0, +240 (SS)     1740
out min   0            +0, +140 (FF)     140
========  ===========  ================  ==============

The top forces ``div_sync`` low while ``scan_mode`` is high, so that no stale
pulse reloads a channel's phase counter at scan exit. The channel's shift
file therefore holds ``div_sync`` at 0 by case analysis.

The -150 ps minimum asks the channel to pad each such input for the trunk and
its own insertion at FF, about 150 + 200 + 8 = 358 ps of path. An earlier
budget moved the minimum by the trunk's 240 ps at SS. At FF that asked about
90 ps more padding than the hierarchy needs, which delay cells stretch to
about 200 ps at SS, and the RX inputs then missed functional setup into the
capture tap in flat timing. Hold repair uses the SLVT delay cells only, whose
delay grows 1.8 times from FF to SS, close to the LVT clock tree's 1.7, where
the RVT ones grow 2.2 times, so that a pad that hold asks for at FF takes the
least setup at SS.

Scan chains
-----------

Each level has 8 chains of its own, from ``scan_in[i]`` to ``scan_out[i]``
for chain ``i``. A channel's chains pass straight through the top, from
``scan_in[8c+8+i]`` to ``scan_out[8c+8+i]`` for chain ``i`` of channel ``c``,
so no chain crosses between levels. The top gates every scan output with
``scan_mode``, so functional mode has no path through them. The chains are stitched by placement after global
placement, in equal lengths. Each clock's registers are ordered along a
serpentine of horizontal stripes, and the order is cut into the chains, so
that at most two chains at each level join two clocks. The counters, the
``div_sync`` registers, a channel's gate and reset sequencing, the top's
reset sequencing and the reset synchronizers stay out of the chains.

=========  ======  ==============================================  ======
Level      Chain   Registers                                       Length
=========  ======  ==============================================  ======
channel    0-2     ``clk_core``                                    2690
channel    3       1611 ``clk_core``, 1079 ``clk_half``            2690
channel    4, 5    ``clk_half``                                    2689
channel    6       2206 ``clk_half``, 483 ``clk_smp``              2689
channel    7       ``clk_smp``                                     2689
top        0, 1    ``clk_core``                                    600
top        2       488 ``clk_core``, 112 ``clk_half``              600
top        3-6     ``clk_half``                                    600
top        7       247 ``clk_half``, 353 ``clk_smp``               600
=========  ======  ==============================================  ======

Every scan flop has an inverted output only, so a chain inverts its data once
for each flop. A bit shifted into a chain of odd length comes out inverted.

Layout flow
-----------

The flow's file keeps the functional budgets and adds the shift budgets that
ask more. In the channel, ``scan_clk`` arrives on the ``clk_core`` pin and
reaches the same registers through the same gates, so the shift minimum of
-150 ps on ``scan_in``, ``rx_in_tdata`` and ``rx_in_tvalid`` is timed from a
``clk_core`` edge at the pin. That is the check that shift mode makes. The
chain hops themselves are register to register paths on the functional
clocks, whose hold check is the same as in shift mode, and with ``scan_en``
and ``scan_mode`` free the timer sees them through every scan flop and
clock gate. At the top, the shift budgets of every data port are set on
``scan_clk`` beside the functional ones.

``scan_in`` reaches the chains' SI pins only, which functional mode never
selects. The padding that shift hold asks for there is longer than the core
cycle at the slow corner, so the flow does not check its functional setup.

An AXI4-Lite input must take pads for its shift hold, which counts from the
``scan_clk`` port, while its functional setup counts from the later
``clk_half_out`` edge, and the valid and ready inputs reach the same
registers as the data through deep logic. Pads behind such a join delay the
deep path too, so the flow pads each AXI4-Lite input behind its port buffer
before the repair, by its worst hold slack at FF as far as its longest path
keeps 20 ps of setup at SS, and the repair pads the rest. The path from the
``clk_core`` port to the forwarded clocks' ports (the root mux, the gates
and the output buffers) is built of SLVT cells, and the gates' clock pins
take 100 ps at SS, so that the forwarded edges leave as early as the gates'
enables allow.

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output carries 4 fF, at both levels. The channel's timing views for the
top are written from the functional file without its ``set_driving_cell``
line, because the timing model would otherwise count the driver's delay into
every arc that starts at a port.

Exceptions
----------

Every exception among the functional clocks is listed with its reason in
*Geocronite-PIMC timing exceptions*.
