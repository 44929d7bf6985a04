Release 1.0
===========

Release 1.0 is the design, flow and checks of commit 166fb5d. A clean clone
of that commit, with an empty ``build/`` and an empty ``HOME``, was rebuilt
and judged with::

  make signoff SIGNOFF_FLAGS=--release
  make handoff check-handoff

``make signoff`` rebuilt both levels from synthesis to GDS, with the
channel's views, ran ``signoff run --release`` on the channel and then on
the top, and then the project's own checks (``make own-checks
scan-sim-channel scan-sim-top``). It ended with exit status 0 after 170 min
32 s; the hand-off views and their checks took 4 min 28 s more, also with
exit status 0. Under ``--release`` no item may stand open, and neither
``signoff/pending`` nor ``tb/pending`` exists at this commit.

Verdicts
--------

The channel, in 32 min::

  SIGNOFF PASS pimc_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: bench_rx_latency_smp=6 bench_stream_rate_pct=100 synth_cells=69559 die_area_um2=23002 core_area_um2=22343 cell_area_um2=14351 wire_length_um=3.9627e+05 power_mw=60.782 period_ns=0.7092 setup_slack_ns=0.005257 hold_slack_ns=0.011934 timed_endpoints=86208 exceptions=8 excepted_endpoints=424 multicycles=3

The top, in 1 h 59 min::

  SIGNOFF PASS pimc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  figures: bench_rx_latency_smp=6 bench_stream_rate_pct=100 synth_cells=34848 die_area_um2=1.6477e+05 core_area_um2=1.6292e+05 cell_area_um2=6966.9 wire_length_um=6.565e+05 power_mw=305.89 period_ns=0.7092 setup_slack_ns=0.008575 hold_slack_ns=0.012391 timed_endpoints=24440 exceptions=21 excepted_endpoints=3848 max_delays_ns=5.7092 multicycles=10

``lock`` had nothing to compare in the clone, which holds no copy of the
locked limits; it passes in the working tree. ``record`` passed at both
levels (17 of 17 and 18 of 18 figures within 2% of ``runs/signoff.csv``).

Items of note from the top's run::

  pass port_skew/func/SS/clk_half: 0.059204 ns (at most 0.07092), u_axil_port.write_address[11]$_DFFE_PP_/CLK at 0.4583, mean 0.5175; 0 of 107 port registers over
  pass setup/func/SS: 0.008575 ns (at least 0), s_axil_araddr[8] to u_axil_port.read_address[8]$_DFFE_PP_/D
  pass hold/func/FF: 0.012391 ns (at least 0), u_ls_refine.g_mac[1].u_mac.product[3][1]$_DFF_P_/QN to u_ls_refine.g_mac[1].u_mac.product[3][13]$_DFF_P_/SI
  pass drop/VDD: 1.5546 % (at most 2.5), 10.9 mV at u_ls_refine.u_store.u_macro (332.736, 279.696)
  pass drop/VSS: 2.4229 % (at most 2.5), 17 mV at u_ch0 (73.848, 100.44)
  pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

and from the channel's::

  pass setup/func/SS: 0.005257 ns (at least 0), rx_in_tdata[6] to u_rx_path.rx_tap_data[6]$_SDFF_PP0_/D
  pass hold/func/FF: 0.011934 ns (at least 0), u_sign_corr_array.g_half[0].g_group[2].g_lane[0].g_used.u_lane.negate[1]$_DFF_P_/QN to ...
  pass drop/VDD: 0.24729 % (at most 0.5), 1.73 mV at u_acc_bank.g_macro[0].u_sums.u_macro (123.044, 59.424)
  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

Own checks and hand-off
-----------------------

From the same clone (``doc/verification.rst`` describes each check)::

  Clock tree of pimc_channel at SS: PASS
  Clock tree of pimc_channel at FF: PASS
  Clock tree of pimc_top at SS: PASS
  Clock tree of pimc_top at FF: PASS
  Flat timing in func mode at SS: PASS
  Flat timing in func mode at FF: PASS
  Flat timing in shift mode at SS: PASS
  Flat timing in shift mode at FF: PASS
  Outline: PASS
  SLVT share: PASS
  RESET OUTPUTS PASS: 13 outputs known from core cycle 40 on       (three views)
  DIVIDER PHASE PASS: five divider pairs in phase after reset and after scan exit   (three views)
  Scan shift simulation of pimc_channel: passed                    (8 chains)
  Scan shift simulation of pimc_top: passed                        (40 passed, 0 failed)
  Hand-off views of pimc_channel at SS, TT, FF: PASS
  Hand-off views of pimc_top at SS, TT, FF: PASS
  Timing view against layout at SS: PASS (largest difference 0.90 ps over 2056 figures)
  Timing view against layout at TT: PASS (0.83 ps)
  Timing view against layout at FF: PASS (0.36 ps)
  Netlists of pimc_channel with and without physical cells: PASS
  Netlists of pimc_top with and without physical cells: PASS

Both hand-off folders' README files say that the last sign-off run of their
level gives SIGNOFF PASS on the build from which the folder was written.

The clean build against the working build
-----------------------------------------

The clone's synthesized netlists (``1_synth.v``), final DEFs and netlists
of both levels, and the channel's SS timing view are equal byte for byte to
those of the working build from which ``runs/top_port_skew_eco.rst`` was
written; the GDS files differ only in the time stamp that the writer puts in
them. So the flow repeats exactly at its pinned thread counts, and the
figures of the working build are those of the release.

Against the README's figures before this release, which came from the top
of commit 392533c:

============================================  ==================  ==================
Figure                                        392533c             Release 1.0
============================================  ==================  ==================
Top sign-off setup at SS                      +10.2 ps            +8.6 ps
Top sign-off hold                             +12.4 ps            +12.4 ps
Port skew of ``clk_half`` at SS               72.8 ps (fail)      59.2 ps
AXI4-Lite port registers at SS (own check)    446.0 to 465.1 ps   459.5 to 464.4 ps
Top flow setup at SS                          +5.0 ps             +2.1 ps
Top flow hold at SS / FF                      +32.1 / +12.6 ps    +32.1 / +12.6 ps
Top cell area (flow)                          107,467 um2         107,468 um2
SLVT share, top's own cells                   23.03%              23.04%
============================================  ==================  ==================

The differences come from the ECO stage's clock step and the repair's
different course after it (``runs/top_port_skew_eco.rst``). Every other
figure of the README's table (the channel's, skew and insertion through the
hierarchy, IR drop, power, mutants, coverage, outline) is the same to its
last printed digit.
