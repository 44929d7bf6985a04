Release 1.2
===========

Release 1.2 is the design, flow and checks of commit 2c35d2b: release 1.1's
function with the clock gates and the hold pad trim of the power recovery
(``runs/power_1_2.rst``). A clean clone of that commit, with an empty
``build/`` and an empty ``HOME``, was rebuilt and judged with::

  make signoff SIGNOFF_FLAGS=--release
  make handoff check-handoff

``make signoff`` rebuilt both levels from synthesis to GDS, with the
channel's views, ran ``signoff run --release`` on the channel and then on
the top, and then the project's own checks (``make own-checks
scan-sim-channel scan-sim-top``). It ended with exit status 0 after 151 min
28 s. The hand-off views and their checks took 4 min 40 s more, also with exit
status 0. Under ``--release`` no item may stand open;
``tb/pending`` holds the locked bench's one row, and ``signoff/pending``
does not exist.

Verdicts
--------

The channel, in 28 min::

  SIGNOFF PASS pimc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_rx_latency_smp=6 bench_stream_rate_pct=100 synth_cells=69649 die_area_um2=23002 core_area_um2=22343 cell_area_um2=14528 wire_length_um=4.1647e+05 power_mw=47.208 period_ns=0.7092 setup_slack_ns=0.002382 hold_slack_ns=0.011092 timed_endpoints=86296 exceptions=8 excepted_endpoints=424 multicycles=3

The top, in 1 h 45 min::

  SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: bench_rx_latency_smp=6 bench_stream_rate_pct=100 synth_cells=34677 die_area_um2=1.6477e+05 core_area_um2=1.6292e+05 cell_area_um2=6801 wire_length_um=6.5899e+05 power_mw=236.68 period_ns=0.7092 setup_slack_ns=0.015881 hold_slack_ns=0.004037 timed_endpoints=24456 exceptions=21 excepted_endpoints=3848 max_delays_ns=5.7092 multicycles=10

``lock`` passed at both levels (0 of 44 locked files missing or changed at
the channel). ``goals`` passed at both levels, ``power_mw`` among them
(47.208 mW against 54.7, 236.68 mW against 270), and ``record`` passed (17
of 17 and 18 of 18 figures within 2% of ``runs/signoff.csv``). The top
counted the channel's own power from the channel's passing run, 47.208 mW a
copy, the figure that the top's recording run had been given.

Items of note from the top's run::

  pass setup/func/SS: 0.015881 ns (at least 0), s_axil_arvalid to u_axil_port.read_address[4]$_DFFE_PP_/D
  pass hold/func/FF: 0.008441 ns (at least 0), u_axil_port.write_data[23]$_DFFE_PP_/QN to u_axil_regs.coef_held_i[23]$_DFFE_PP_/SI
  pass hold/func/SS: 0.028227 ns (at least 0), u_ls_refine.g_mac[0].u_mac.product[0][2]$_DFF_P_/QN to u_ls_refine.g_mac[0].u_mac.product[0][0]$_DFF_P_/SI
  pass hold/shift/FF: 0.004037 ns (at least 0), tx_in_tdata[29] to u_tx_ingress.tx_data[29]$_DFF_P_/D
  pass hold/shift/TT: 0.004807 ns (at least 0), scan_in[2] to u_basis_gen.operand_next[1]$_DFF_P_/SI
  pass port_skew/func/SS/clk_half: 0.05291 ns (at most 0.07092), u_axil_port.s_axil_rdata[25]$_DFFE_PP_/CLK at 0.4626, mean 0.5155; 0 of 107 port registers over
  pass drop/VDD: 0.977 % (at most 2.5), 6.84 mV at u_ch0 (74.04, 100.44)
  pass drop/VSS: 1.8819 % (at most 2.5), 13.2 mV at u_ch0 (73.848, 100.44)
  pass total: 236.7 mW on the run test=workload, mode func, corner TT
  pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
  pass lines: 99.126 % (at least 90), 1588 of 1602 covered
  pass branches: 98.281 % (at least 90), 686 of 698 covered

The top's survivors are 5, 8, 18, 91, 104, 105 and 108, as in the mutant
run on the release 1.2 RTL before this one; survivor 8 (bit 1 of the shadow
chains' shift count stuck at 0) is the weakness that the README lists.

and from the channel's::

  pass setup/func/SS: 0.002382 ns (at least 0), rx_in_tdata[24] to u_rx_path.rx_tap_data[24]$_SDFF_PP0_/D
  pass hold/func/FF: 0.011704 ns (at least 0), u_canceller.minus_one[56]$_DFF_P_/QN to u_canceller.plus_two[56]$_DFF_P_/SI
  pass hold/shift/FF: 0.011092 ns (at least 0), coef_data[21] to u_coef_update.g_shadow[12].shadow_inverted[21]$_DFF_P_/D
  pass drop/VDD: 0.18271 % (at most 0.5), 1.28 mV at clkbuf_leaf_109_clk_core (56.862, 120.69)
  pass total: 47.21 mW on the run test=workload, mode func, corner TT
  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Margins that this run shows thin: the channel's setup at SS (+2.4 ps, the
RX input into the capture tap, as in releases 1.0 and 1.1) and the top's
shift-mode hold at FF (+4.0 ps, a TX input port into its ingress register,
where the flow's last report gave +11.6 ps for ``scan_clk`` at FF). Release
1.0's top had +12.4 ps of hold in sign-off; the hold pad trim
(``runs/hold_trim_1_2.rst``) kept a 10 ps margin in the flow's scenes, on
the flow's own extraction.

The gap comes from the wires. ``scripts/probe_parasitics_hold.tcl`` read the
routed top of this clone as the ECO stage times it and reported the path
into ``u_tx_ingress.tx_data[29]$_DFF_P_/D`` in the shift scene at FF: +14.02
ps on the flow's own extraction and +4.11 ps on sign-off's FF parasitics
(``build/signoff/pimc_top/parasitics/FF.spef``), against sign-off's +4.04
ps. Sign-off's wires on the five buffered nets behind the port carry 10 to
19% less capacitance (5.95 against 6.87 fF on the first), so the data
arrive 7.6 ps earlier, and the capture clock arrives 2.2 ps later. Sign-off
notes that one set of RC rules serves its slow and fast corners. With a
missing SPEF file the probe fails (exit 1).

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
  DIVIDER PHASE PASS: five divider pairs in phase after reset and after scan exit
  Scan shift simulation of pimc_channel: passed                    (8 passed, 0 failed)
  Scan shift simulation of pimc_top: passed                        (40 passed, 0 failed)
  Hand-off views of pimc_channel at SS, TT, FF: PASS
  Hand-off views of pimc_top at SS, TT, FF: PASS
  Timing view against layout at SS: PASS (largest difference 0.89 ps over 2056 figures)
  Timing view against layout at TT: PASS (0.83 ps)
  Timing view against layout at FF: PASS (0.32 ps)
  Netlists of pimc_channel with and without physical cells: PASS
  Netlists of pimc_top with and without physical cells: PASS

Both hand-off folders' README files say that the last sign-off run of their
level gives SIGNOFF PASS on the build from which the folder was written.

The clock tree, utilization and SLVT figures equal those of the earlier
clean clone of commit 5db415c (``doc/verification.rst``) to the last digit
printed: channel skew +14.5 / -13.9 ps, top to channel +80.3 / -76.2 ps,
insertion at most 342.3 / 349.7 ps in the channel and 589.9 / 597.2 ps
through both levels, AXI4-Lite port registers 464.7 to 474.0 ps, SLVT
20.15%, utilization 61.88% placed and 68.53% routed.

What was not compared
---------------------

The working build of the layout of commit b4bfe10, from which the
recording runs and the power records were made, was not at hand for this
run, so its files were not compared byte for byte with this clone's. The
sign-off figures of this run equal the recorded ones to their printed
digits (``record`` at both levels), and the flow's last reports give the
same setup and hold figures as the README's.
