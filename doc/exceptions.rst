Geocronite-PIMC timing exceptions
=================================

Every path among ``clk_core``, ``clk_half`` and ``clk_smp`` is timed. No SDC
of a mode has a clock group or a false path among these clocks. A multicycle
path stands only on a transfer that a clock gate enable qualifies, and each
one below carries its reason in a comment right above it in the SDC.

The divided clocks are gated copies of ``clk_core``, so each divided edge is
a ``clk_core`` edge. A transfer that a divided clock launches or captures is
therefore timed one core cycle at a time unless an exception gives it the
cycles that the gate enable leaves.

Channel partition
-----------------

==========================  =====================  ========  ======  ==================================
From                        To                     Setup     Hold    Reason
==========================  =====================  ========  ======  ==================================
``basis_*`` ports           ``clk_core``           2, end    1, end  The broadcast is launched on the
(``clk_smp``)               registers                                top's ``clk_smp`` and held for a
                                                                     whole ``clk_smp`` cycle. The
                                                                     channel captures it on the core
                                                                     edge at which its phase counter
                                                                     steps from 1 to 2, two core
                                                                     cycles after the launch.
==========================  =====================  ========  ======  ==================================

Top
---

The channel's timing view shows every channel register as clocked by its
``clk_core`` pin. Where the register inside the channel is on ``clk_half`` or
``clk_smp``, the transfer is qualified by that clock's gate enable inside the
channel, and it gets a multicycle path of the clock ratio.

===========================  =========================  ========  ========  ==================================
From                         To                         Setup     Hold      Reason
===========================  =========================  ========  ========  ==================================
``clk_smp``                  channel ``basis_*`` pins   2, end    1, end    As in the channel: captured two
                                                                            core cycles after the launch.
``clk_half``                 channel ``coef_*``,        2, end    1, end    Captured inside the channel on
                             ``cfg_*``, ``acc_rd_req``,                     ``clk_half``, whose gate enable
                             ``acc_rd_addr`` pins                           opens once in two core cycles.
channel ``acc_rd_valid``,    ``clk_half``               2, start  1, start  Launched inside the channel on
``acc_rd_data`` pins                                                        ``clk_half``.
``clk_smp`` (``rx_in_*``     channel ``rx_in_tdata``,   4, end    3, end    Captured inside the channel on
port delays)                 ``rx_in_tvalid`` pins                          ``clk_smp``, whose gate enable
                                                                            opens once in four core cycles.
channel ``rx_tap_*``,        ``clk_half``               2, start  1, start  Launched inside the channel on
``status`` pins                                                             ``clk_smp`` and captured on the
                                                                            next ``clk_half`` edge, two core
                                                                            cycles later.
channel ``rx_in_tready``,    ``clk_smp`` (RX port       4, start  3, start  Launched inside the channel on
``rx_out_*`` pins            output delays)                                 ``clk_smp``.
===========================  =========================  ========  ========  ==================================

Other exceptions
----------------

These do not lie among the functional clocks:

* ``rst_n`` has a bound of one period (5 ns in shift mode) on its delay to the
  reset synchronizers and no hold check, because it is asynchronous.
* The mode files hold ``scan_mode`` and ``scan_en`` by case analysis.
* In functional mode the setup check from ``scan_in`` is cut at both levels
  (``set_false_path -setup``), and its hold check stays. ``scan_in`` reaches
  only the chains' SI pins, which functional mode never selects because
  ``scan_en`` is 0. The equivalence check of each level proves it: with
  ``scan_en`` held at 0 and ``scan_in`` left free, the netlist equals the
  RTL, which has no scan path. The setup check cannot be kept, because the
  hold padding that shift mode needs on these inputs is longer than a core
  cycle at the slow corner.
* The flow's top file makes ``scan_clk`` and the functional clocks physically
  exclusive, because the clock mux passes only one of them.

Assertions in ``pimc_top`` check that each source above stays stable over
the core cycles that its exception gives it.
