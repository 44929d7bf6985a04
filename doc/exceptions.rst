Geocronite-PIMC timing exceptions
=================================

Every path among ``clk_core``, ``clk_half`` and ``clk_smp`` is timed. The
mode files of both levels (functional and shift, top and channel) have no
clock group and no false path among these clocks. A multicycle path stands
only on a transfer that a clock gate enable qualifies, and each one below
carries its reason in a comment right above it in the SDC.

The divided clocks are gated copies of ``clk_core``, so each divided edge is
a ``clk_core`` edge. A transfer that a divided clock launches or captures is
therefore timed one core cycle at a time unless an exception gives it the
cycles that the gate enable leaves. Every exception below rests on the five
phase counters stepping together, which these checks cover:

* the assertion in ``clock_gen`` that ``div_sync`` is high exactly when the
  top's phase is 3, outside reset and shift mode;
* the assertion in ``channel_clock_gen`` that a channel's phase is 3 whenever
  ``div_sync`` is high and its gates run;
* the testbench's forwarded-clock checks, which hold every rising edge of
  ``clk_half_out`` and ``clk_smp_out`` to a ``clk_core`` rising edge, to
  periods of exactly 2 and 4 core cycles outside reset, and every
  ``clk_smp_out`` edge to a ``clk_half_out`` edge;
* the divider simulation on the RTL and the netlists, which holds all five
  divider pairs in phase after reset and after scan exit
  (*Geocronite-PIMC verification*, Simulations).

None of the assertions has a label. They are named below by their module and
what they check.

Functional mode, channel partition
----------------------------------

The channel's one multicycle path is on its basis inputs. Their input delay
is set on ``clk_smp``, the clock of the top's broadcast register.

==========================  =====================  ========  ======  ==================================  ==================================
From                        To                     Setup     Hold    Reason                              Check
==========================  =====================  ========  ======  ==================================  ==================================
``basis_*`` ports           ``clk_core``           2, end    1, end  The broadcast is launched on the    In ``basis_delay``: ``basis_data``
(``clk_smp``)               registers                                top's ``clk_smp`` and held for a    and ``basis_valid`` are stable
                                                                     whole ``clk_smp`` cycle. The        through the core cycle in which
                                                                     channel captures it on a gated      the phase is 1. In
                                                                     ``clk_core`` that has only the      ``sign_corr_array``: both sign
                                                                     edge at which its phase counter     copies are stable through that
                                                                     steps from 1 to 2, two core         cycle. In ``pimc_top``: the
                                                                     cycles after the launch.            broadcast changes only in the core
                                                                                                         cycle after a ``clk_smp`` edge.
==========================  =====================  ========  ======  ==================================  ==================================

Functional mode, top
--------------------

The channel's timing view shows every channel register as clocked by its
``clk_core`` pin. Where the register inside the channel is on ``clk_half`` or
``clk_smp``, the transfer is qualified by that clock's gate enable inside the
channel, and it gets a multicycle path of the clock ratio. The channel reads
only bits 7:0 of ``basis_sign_a``, bits 15:8 of ``basis_sign_b`` and bits
23:0 of each 32-bit half of ``coef_data``, so the exceptions name only those
pins, because the others end no path.

===========================  =========================  ========  ========  ================================  ================================
From                         To                         Setup     Hold      Reason                            Check
===========================  =========================  ========  ========  ================================  ================================
``clk_smp``                  channel ``basis_data``,    2, end    1, end    As in the channel: captured two   In ``pimc_top``: the broadcast
                             ``basis_valid`` and the                        core cycles after the launch.     changes only in the core cycle
                             read sign pins                                                                   after a ``clk_smp`` edge. The
                                                                                                              channel's own two assertions
                                                                                                              above.
``clk_half``                 channel ``coef_valid``,    2, end    1, end    Captured inside the channel on    In ``pimc_top``: every
                             ``coef_addr``, the read                        ``clk_half``, whose gate enable   configuration, coefficient-load
                             ``coef_data`` pins,                            opens once in two core cycles.    and read-request output is stable
                             ``cfg_*``,                                                                       through every core cycle with an
                             ``acc_rd_req``,                                                                  odd phase.
                             ``acc_rd_addr``
channel ``acc_rd_valid``,    ``clk_half``               2, start  1, start  Launched inside the channel on    In ``pimc_top``: ``acc_rd_valid``
``acc_rd_data`` pins                                                        ``clk_half``.                     and ``acc_rd_data`` are stable
                                                                                                              through every core cycle with an
                                                                                                              odd phase.
``clk_smp`` (``rx_in_*``     channel ``rx_in_tdata``,   4, end    3, end    Captured inside the channel on    No assertion: the source is the
port delays)                 ``rx_in_tvalid`` pins                          ``clk_smp``, whose gate enable    RX front end, which launches on
                                                                            opens once in four core cycles.   ``clk_smp_out`` within the port
                                                                                                              budget. The testbench drives
                                                                                                              these inputs once a
                                                                                                              ``clk_smp_out`` period and
                                                                                                              checks every corrected sample.
channel ``rx_tap_*``,        ``clk_half``               2, start  1, start  Launched inside the channel on    In ``pimc_top``: ``status``,
``status``,                                                                 ``clk_smp`` and captured on the   ``rx_tap_data`` and
``rx_in_tready`` and                                                        next ``clk_half`` edge in the     ``rx_tap_valid`` change only in
``rx_out_*`` pins                                                           capture buffer and the register   the core cycle after a
                                                                            block, two core cycles later.     ``clk_smp`` edge.
the same pins                ``clk_smp`` (RX port       4, start  3, start  Launched inside the channel on    The testbench's launch check
                             output delays)                                 ``clk_smp`` and captured at the   (``pimc_tb``, multicycle path
                                                                            RX ports on the next ``clk_smp``  checks): ``rx_in_tready``,
                                                                            edge.                             ``rx_out_tvalid`` and
                                                                                                              ``rx_out_tdata`` change only at
                                                                                                              ``clk_smp_out`` edges outside
                                                                                                              reset.
===========================  =========================  ========  ========  ================================  ================================

Inside the top, the transfers between ``clk_core`` and the divided clocks
(``tx_ingress`` into ``basis_gen``, ``basis_gen`` into ``basis_bcast``) have
no exception and are timed in one core cycle. The assertion in ``pimc_top``
that ``tx_data`` changes only after a ``clk_smp`` edge checks the
assumption that ``basis_gen`` makes about its input.

The project's flat timing across the hierarchy reads the top's functional
file without its channel section, gives each channel copy its own
``clk_half`` and ``clk_smp`` on its gates, and keeps only the broadcast's
multicycle path. It therefore times every other transfer above between the
real divided clocks (*Geocronite-PIMC verification*, Flat timing).

Other exceptions, functional mode
---------------------------------

These do not lie among the functional clocks:

==================================  ============  ===================================================
Exception                           Level         Reason and proof
==================================  ============  ===================================================
``set_case_analysis 0`` on          both          Functional mode holds the scan controls low.
``scan_mode`` and ``scan_en``
``set_max_delay 709.2``             top           ``rst_n`` is asynchronous and reaches only the
(``-ignore_clock_latency``) and                   core reset synchronizer, so it keeps a bound on
``set_false_path -hold`` from                     its delay there but no hold check.
``rst_n``
``set_false_path -setup`` from      both          ``scan_in`` reaches only the chains' SI pins,
``scan_in``                                       which functional mode never selects because
                                                  ``scan_en`` is 0. The equivalence check of each
                                                  level proves it: with ``scan_en`` held at 0 and
                                                  ``scan_in`` left free, the netlist equals the RTL,
                                                  which has no scan path. The setup check cannot be
                                                  kept, because the hold padding that shift mode
                                                  needs on these inputs is longer than a core cycle
                                                  at the slow corner. The hold check stays.
==================================  ============  ===================================================

Shift mode
----------

Shift mode has one clock, ``scan_clk``, so there is nothing among the
functional clocks to list. Its files hold these:

==================================  ============  ===================================================
Exception                           Level         Reason
==================================  ============  ===================================================
``set_case_analysis 1`` on          both          Shift mode: every gate's test enable is high and
``scan_mode`` and ``scan_en``                     every register runs on ``scan_clk``.
``set_case_analysis 0`` on          channel       The top forces ``div_sync`` low while
``div_sync``                                      ``scan_mode`` is high, so that no stale pulse
                                                  reloads a channel's phase counter at scan exit.
``set_max_delay 5000``              top           As in functional mode, with one ``scan_clk``
(``-ignore_clock_latency``) and                   period as the bound.
``set_false_path -hold`` from
``rst_n``
==================================  ============  ===================================================

Shift mode has no multicycle path, no other false path and no clock group.

Layout flow files
-----------------

The flow's own files are read by synthesis and layout only, never by
sign-off. Each reads its level's functional file and frees ``scan_mode`` and
``scan_en`` so that shift paths get hold repair. They add:

* at both levels, ``set_false_path -setup`` from ``scan_in`` again, for the
  reason above;
* at the top, ``set_false_path -setup`` from ``scan_en`` and ``scan_mode``
  and to ``scan_out``, because these are static within each mode and the
  scan outputs are gated by ``scan_mode``, so their functional setup is a
  test path that functional mode never uses;
* at the top, ``set_clock_groups -physically_exclusive`` between
  ``scan_clk`` and the five functional clocks (``clk_core``, ``clk_half``,
  ``clk_smp``, ``clk_half_out``, ``clk_smp_out``), because the clock mux
  passes only one of them. This is the only clock group in the project.
