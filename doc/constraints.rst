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
                                                controls free, and ``scan_clk``
``pimc_channel.*.sdc``   the same               the same for the channel partition
=======================  =====================  =====================================

The mode files hold ``scan_mode`` and ``scan_en`` by case analysis, low in
functional mode and high in shift mode. The flow's file reads the functional
file and then frees both controls, so that the timer sees every scan shift
path and hold repair pads them. At the top it also creates ``scan_clk``,
which reaches the registers through the clock mux only when ``clk_core`` does
not, so the two are physically exclusive there. No file other than the
flow's has a clock group.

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

The top's port budgets count from the edge at the top's ``clk_core`` port.
A channel's own clock starts at its ``clk_core`` pin, 240 ps later.

Top port budgets
----------------

Every top budget is pin timing against the port clock, so the insertion
delay of the register that launches or captures the data is inside the
block's share. The figures are the specification's locked limits.

=====================  ==============  ==================  ==================
Ports                  Clock           Input (ps) max,     Output (ps) max,
                                       min                 min
=====================  ==============  ==================  ==================
``tx_in_*``            ``clk_smp``     1280, 0             1280, 0
``rx_in_*``            ``clk_smp``     1844, 150           1844, 0
``rx_out_*``           ``clk_smp``                         1844, 0
``s_axil_*``           ``clk_half``    710, 0              710, 0
``scan_in``,           ``clk_core``    250, 0              250, 0
``scan_out``
every port, shift      ``scan_clk``    1500, 0             1500, 0
=====================  ==============  ==================  ==================

In functional mode the scan data ports stay timed on ``clk_core``, with 35%
of its cycle for the outside. ``rst_n`` is asynchronous and reaches only the
reset synchronizers, so it has a bound of one period on its delay and no hold
check.

Channel port budgets
--------------------

The RX ports of the top reach the channel pins through port buffers only, so
the channel takes the top's budgets moved to its pin by the trunk's 240 ps.
An input arrives 240 ps earlier against the channel's clock, and an output is
needed 240 ps later. These budgets are pin timing as at the top.

==================  ========  ===========  ================  ==============
Ports               Bound     Top budget   Trunk insertion   Channel budget
                              (ps)         (ps)              (ps)
==================  ========  ===========  ================  ==============
``rx_in_tdata``,    max       1844         240               1604
``rx_in_tvalid``    min       150          240               -90
``rx_in_tready``,   max       1844         240               2084
``rx_out_*``        min       0            240               240
every port, shift   in max    1500         240               1260
                    in min    0            240               -240
                    out max   1500         240               1740
                    out min   0            240               240
==================  ========  ===========  ================  ==============

The channel pads its RX input hold for the whole hierarchy's insertion, which
the -90 ps minimum asks for.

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
