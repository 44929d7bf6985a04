Sign-off after release 1.2
==========================

This run judged commit 181820a: the five fault mends of commit 242c78b
(``runs/faults_1_2.rst``) and the layout of commit 30195b6, with the budgets
on the forwarded clocks (``runs/forwarded_budgets.rst``). It was made in the
working tree of the commit, with ``build/`` laid out by the flow of that
commit, and it records the figures in ``runs/signoff.csv``; it is not a
``--release`` run.

``make signoff SIGNOFF_FLAGS=--record`` judged the channel, in 17 min, at
commit a195c12, whose files that the channel's sign-off reads equal
181820a's::

  SIGNOFF PASS pimc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_rx_latency_smp=6 bench_stream_rate_pct=100 synth_cells=70389 die_area_um2=23002 core_area_um2=22343 cell_area_um2=14550 wire_length_um=3.9795e+05 power_mw=46.68 period_ns=0.7092 setup_slack_ns=0.016859 hold_slack_ns=0.009129 timed_endpoints=86300 exceptions=8 excepted_endpoints=424 multicycles=3

The same command's run of the top was stopped, because a clean-clone CI run
of the commit before had failed its early sign-off on the sdc check::

  fail uncertainty/func: clk_half_out: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.043]); clk_smp_out: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.085])

Commit 181820a gives both forwarded clocks the divided clocks' limits in
the top's configuration, and ``signoff run --record signoff/pimc_top.toml``
then judged the top alone, in 74 min, beside a clean-clone CI run::

  SIGNOFF PASS pimc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: bench_rx_latency_smp=6 bench_stream_rate_pct=100 synth_cells=34723 die_area_um2=1.6477e+05 core_area_um2=1.6292e+05 cell_area_um2=6753.4 wire_length_um=6.4821e+05 power_mw=234.43 period_ns=0.7092 setup_slack_ns=0.022272 hold_slack_ns=0.003965 timed_endpoints=24456 exceptions=21 excepted_endpoints=3848 max_delays_ns=5.7092 multicycles=10

Items of note from the top's run::

  pass setup/func/SS: 0.022272 ns (at least 0), s_axil_wdata[12] to u_axil_port.write_data[12]$_DFFE_PP_/D
  pass hold/func/FF: 0.011074 ns (at least 0), u_axil_port.write_data[17]$_DFFE_PP_/QN to u_ls_refine.store_request_wdata[51]$_DFFE_PP_/SI
  pass hold/shift/FF: 0.003965 ns (at least 0), tx_in_tdata[12] to u_tx_ingress.tx_data[12]$_DFF_P_/D
  pass port_skew/func/SS/clk_half: 0.056462 ns (at most 0.07092), u_axil_port.read_request$_SDFF_PP0_/CLK at 0.4658, mean 0.5222; 0 of 107 port registers over
  pass drop/VSS: 1.8609 % (at most 2.5), 13 mV at u_ch0 (73.848, 100.44)
  pass total: 234.4 mW on the run test=workload, mode func, corner TT
  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
  pass lines: 99.146 % (at least 90), 1626 of 1640 covered
  pass branches: 98.31 % (at least 90), 698 of 710 covered

And from the channel's::

  pass setup/func/SS: 0.016859 ns (at least 0), u_canceller.accumulator[111]$_DFF_P_/QN to u_canceller.estimate[21]$_DFF_P_/D
  pass hold/func/FF: 0.009129 ns (at least 0), u_coef_update.g_pending[15].pending_inverted[27]$_DFF_P_/QN to u_coef_update.g_pending[17].pending_inverted[27]$_DFF_P_/SI
  pass drop/VSS: 0.145 % (at most 0.5), 1.02 mV at clkbuf_leaf_231_clk_core (94.338, 10.8)
  pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The top's extra bench (the five fault runs of ``fault_top_tb``) counted in
its coverage and mutants. The RX input into the channel's capture tap is no
longer the channel's worst setup path. The top's control mutants are at
their bar; its survivors are 18, 90, 92, 98, 105, 106 and 108, the
channel's 18, 94, 99, 104, 106 and 108 (README, open items).

Afterwards ``make own-checks scan-sim-channel scan-sim-top`` passed every
check on the same layout (``doc/verification.rst``), and ``make handoff
check-handoff`` passed, the channel's Liberty within 0.92, 0.86 and 0.35 ps
of its layout at SS, TT and FF.

Before and after
----------------

==================================  ==================  ==================
Figure                              Release 1.2         Commit 181820a
==================================  ==================  ==================
Channel setup / hold FF             +2.4 / +11.7 ps     +16.9 / +9.1 ps
Top setup / hold FF (func)          +15.9 / +8.4 ps     +22.3 / +11.1 ps
Top shift hold FF                   +4.0 ps             +4.0 ps
Power, channel / top (TT)           47.21 / 236.68 mW   46.68 / 234.43 mW
Channel ``synth_cells``             69,649              70,389
Top ``synth_cells``                 34,677              34,723
Top IR drop VSS / VDD               1.88 / 0.98%        1.86 / 0.97%
==================================  ==================  ==================

Not run: ``--release`` at either level; a byte-for-byte comparison of this
build with a clean clone's (the clean-clone CI run rebuilt both levels and
its flow check printed the same slack figures).
