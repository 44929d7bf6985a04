Geocronite-PIMC design review
=============================

The requirements and the plan were reviewed by working concrete cases
through them step by step. Each row below is a case that failed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 27 17 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A first clock budget put the channel's ``clk_core`` registers at
       330 ps and its divided-clock registers at 400 ps. The lane dump into
       ``acc_bank``, the canceller sum into the ``rx_path`` subtraction
       register and ``coef_update`` into the canceller then saw 70 ps of skew
       against the 60 ps limit.
     - High
     - All three channel subtrees are built to one target of 360 ps, within
       20 ps of each other. The ``clk_core`` subtree carries a buffer delay
       that matches the clock gate.
     - Skew script on every cross-ratio flop pair, from the first clock tree
       on, at SS and FF.
     - Run: skew within a channel +12.8/-16.7 ps at SS and +12.7/-13.8 ps at FF, passes (clock tree check of release 1.0, ``doc/verification.rst``).
   * - R2
     - An ``s_axil_rdata`` register clocked at 540 ps arrives at
       540 x 1.05 + 97 + 40 = 704 ps, but 1418 - 710 - 43 = 665 ps is
       required (-38 ps). Top registers that feed the channels must sit at
       520 ps or later, so one register cannot serve both.
     - High
     - The AXI4-Lite port registers sit on an early ``clk_half`` branch
       (470 ps at most). Top registers facing the channels sit at 540 to
       600 ps, and every read-back path has a staging register between the
       two groups.
     - Setup slack on the ``s_axil_*`` outputs at SS in sign-off, and the
       insertion script's figures for each register group.
     - Run: AXI4-Lite port registers at 459.5 to 464.4 ps at SS, under 470 ps (clock tree check of release 1.0, ``doc/verification.rst``), the earliest of them 59.2 ps before the mean of ``clk_half`` against the 70.9 ps allowed (sign-off's clock check, ``runs/signoff_top.rst``), and sign-off's slack check of that top meets setup on every ``s_axil_*`` path at SS (``runs/signoff_top.rst``).
   * - R3
     - The 268 RX ports were wired straight to channel pins, with no buffer
       at the top. RX input hold needs about 560 ps of padding for a 600 ps
       capture insertion against the 150 ps minimum input delay, but a
       channel budgeted from its own pins pads only about 300 ps.
     - Medium
     - A 10 um strip below the channel row holds the port buffers and hold
       cells. The channel's budgets are moved to its pins from the
       forwarded ``clk_smp_out`` edge at the top's port, by the port buffer,
       the trunk and the channel's own gate, at the corner where each bound
       binds (*Geocronite-PIMC constraints*, Channel port budgets), and hold
       repair uses SLVT delay cells and buffers only.
     - The top's electrical check, and hold slack on ``rx_in_*`` at FF in
       flat timing across the hierarchy.
     - Run: flat timing meets on the RX inputs in both modes at SS and FF (``doc/verification.rst``, release 1.0), and sign-off's electrical check of that top passes (``runs/signoff_top.rst``).
   * - R4
     - At an estimated 2.3 to 3.5 W/mm2 over the channels, point feeds on M9
       from bumps 40 um apart drop 2.3 to 3.8% in the top, over a 2% share.
       A channel fed along its M5 straps drops only about 0.2% of its 1%.
     - Medium
     - The 3% is split as 0.5% in each channel and 2.5% in the top. Each
       bump feeds the strap segments under its 16 um pad.
     - Static IR drop in sign-off at both levels with the workload's power,
       and a first estimate from the first channel's workload power before
       the outline is frozen.
     - Run: the channel's IR drop at its M5 pins is 0.25% (VDD) and 0.23% (VSS) with the workload's power, after its M5 straps were set 2.7 um apart (0.66% before; ``runs/signoff_channel.rst``). The top's drop at the 1,701 bump feed points is 1.55% (VDD) and 2.42% (VSS) against its 2.5%, worst at the channels' middle row, on the second grid of commit 392533c, the same in the release's sign-off; the first grid of the rebuild dropped 3.25% on VSS (``runs/top_grid_rebuild.rst``).
   * - R5
     - An update from running sums, ``w(k+1) = w(k) + mu A(k)`` with
       ``A(k) = A(k-1) + c(k)``, gives the error
       ``e(k+1) = (2 - mu g) e(k) - e(k-1)``, whose roots lie on the unit
       circle for ``0 < mu g < 4``. At ``mu g = 0.01`` the error swings at
       full size every 63 windows and never decays.
     - High
     - ``coef_update`` takes each window's partial sums at the 24 tap lags
       from the dump stream, before they are added into the macros. The
       macros keep the long-term sums for read-back only.
     - Testbench convergence run with a known PIM channel, in which the
       residual power falls below a stated level and stays there, checked
       against the reference model.
     - Run: bench ``convergence`` passes.
   * - R6
     - At 40 lanes the residual of sample ``n`` reaches the lanes at core
       edge ``4n + 20``, while the sign data of TX sample ``n`` enters at
       ``4n + 18`` and that of ``n + 1`` at ``4n + 22``, halfway through the
       sweep. A sign line of lags + 2 = 22 entries then lacks lags 21 and 22
       for all 8 terms, which is 16 of the 160 correlations.
     - Medium
     - Each sign line holds lags + 4 samples plus one for every residual
       register stage, and the specification gives the exact alignment.
     - Testbench runs with a single-lag PIM path at the first lag (3) and at
       the last (22), each of which must peak at its lag in the read-back.
     - Run: bench ``lags`` passes at lag 3 and lag 15.
   * - R7
     - Over 512 samples a Gram diagonal entry reaches
       512 x 2 x 2048^2 = 2^32 and a cross-correlation
       512 x 2 x 2048 x 32768 = 2^36. Each stored I or Q part has 32 bits,
       and the 768-word map has no room for wider words.
     - High
     - The MACs accumulate in 40-bit registers and store with fixed
       arithmetic right shifts (2 bits for the Gram matrix, 6 for the
       cross-correlations). The solution's scale and the reference model
       carry both shifts.
     - Testbench refinement of 512 full-scale samples against the reference
       model.
     - Run: bench ``refine`` passes, all 768 words equal to the model.
   * - R8
     - Shift was entered with the top's counter at 3 and ``div_sync`` high.
       At the first core edge after scan exit the channel reloaded 1 while
       the top went to 0, so the channel's ``clk_half`` fired on three
       consecutive core edges (two 709 ps periods in a 1418 ps domain).
     - Medium
     - The counters and both ``div_sync`` registers are left out of the
       chains. While ``scan_mode`` is high, ``div_sync`` is forced low and
       the channel's reload is blocked. ``scan_mode`` changes only while
       ``clk_core`` is stopped.
     - Divider phase simulation on the RTL and on the final netlist, ending
       shift with the counter at 3 and ``div_sync`` high.
     - Run: divider phase simulation passes on the RTL, on the top's RTL with the channel's netlist and on both final netlists (``doc/verification.rst``, release 1.0).
   * - R9
     - A read is accepted on a ``clk_half`` edge while the master holds
       RREADY low, and then ``rst_n`` asserts. RVALID clears, and a master
       with a reset of its own waits for it forever.
     - Medium
     - ``rst_n`` also resets the AXI4-Lite interface, and the
       *Geocronite-PIMC integration notes* require the master to be reset
       with ``rst_n``. ``s_axil_aresetn`` alone clears only the handshake
       state and keeps the configuration.
     - Testbench reset runs that assert each reset alone in mid-traffic and
       make an access in the first cycle after it ends.
     - Run: bench ``resets`` passes.
   * - R10
     - A phase toggle launched on ``clk_smp`` with a 1,844 ps budget can
       reach the port up to 908 ps after the edge, past the next core edge
       at 709 ps. A neighbor sampling it on ``clk_core`` is then one core
       cycle off, depending on the corner.
     - Low
     - The divided clocks are forwarded as clocks (``clk_half_out`` and
       ``clk_smp_out``), with generated clocks on the output ports.
     - Sign-off's clock and constraint checks on the forwarded clocks, and
       flat timing of the forwarded edges.
     - Run: the forwarded clocks are generated clocks on the ports, and sign-off's slack check of the routed top passes in both modes at all corners (``runs/signoff_top.rst``). Sign-off's clock check of the top passes too. Flat timing of the forwarded edges is not yet reported on its own.
   * - R11
     - A chain hop from a ``clk_core`` flop at 480 ps to a ``clk_half`` flop
       at 540 ps has -20 to -55 ps of hold slack in shift at SS with 5% OCV.
       With the scan controls fixed by case analysis in the flow, the flow's
       timer never sees the path, and the miss first shows at sign-off.
     - Medium
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so
       shift paths get hold repair. Chains stay within one clock's
       registers where they can.
     - Shift-mode hold slack at SS and FF in sign-off, and the scan shift
       simulation through every chain on the final netlist.
     - Run: scan shift simulation passes on all 40 chains of the final netlists, and the channel's sign-off meets shift-mode hold at SS, TT and FF (``runs/signoff_channel.rst``). Sign-off's slack check of the release's top meets shift-mode hold at SS, TT and FF (``runs/signoff_top.rst``).
   * - R12
     - The RX decimator and TX source take their clock from ``clk_smp_out``,
       and ``rst_n`` asserts in mid-traffic. With both gates held open in
       reset, ``clk_smp_out`` pulses on every core edge, so its period falls
       from 2,836.8 ps to 709.2 ps and neighbors that are not reset run at
       four times their rated clock. Timing sees only the generated clocks,
       and zero-delay simulation has no setup check, so both pass.
     - High
     - The divided and forwarded clocks stop low while ``rst_n`` is asserted
       and restart with full periods. The internal reset is held 16 core
       cycles after the restart, so every divided domain sees at least two
       edges of its own clock (specification, Clocking).
     - Testbench reset runs, with a check that no period of ``clk_half_out``
       or ``clk_smp_out`` is shorter than nominal, and the divider phase
       simulation after reset.
     - Run: bench ``resets`` passes, and every run checks that no forwarded period is shorter than nominal.
   * - R13
     - ``tx_in_tvalid[2]`` is low for one ``clk_smp`` cycle. A usual stream
       join drops ``tready`` on the other three TX paths until path 2 is
       valid. RX cannot stall, so from then on TX sample ``k`` enters one
       slot after RX sample ``k`` and every tap and correlation lag is off
       by one. The sustained workload keeps every input valid and passes
       either way.
     - High
     - ``tx_in_tready`` and ``rx_in_tready`` stay high outside reset, delay
       lines and window counters advance in every slot, and a missing
       sample counts as zero (specification, Sample index and lag).
     - Testbench gap run with single-cycle ``tvalid`` gaps on each TX and
       RX stream, checked against the reference model.
     - Run: bench ``gaps`` passes.
   * - R14
     - Software reads a correlation sum during a dump, which holds each
       macro's read port for up to 54 ``clk_half`` cycles at 40 lanes.
       ``s_axil_aresetn`` pulses and clears only the handshake, so the
       request in the channel survives. The old response then completes a
       read of another address issued in the first cycle after reset, and
       every later read takes its predecessor's data.
     - Medium
     - ``s_axil_aresetn`` drops any channel read-back in flight.
       ``s_axil_arready`` stays low until the stale response has returned
       and been discarded (specification, Resets).
     - Testbench reset run that pulses ``s_axil_aresetn`` during a dump with
       a read-back outstanding, then reads another address in the first
       cycle after release.
     - Run: bench ``resets`` passes.
   * - R15
     - TX path 3 is muted while 512 samples are captured, so every Gram row
       and diagonal entry of a product containing it is 0. A very weak path
       gives the same after the 2-bit shift. Gauss-Seidel divides 0 by 0, a
       divider commonly returns a saturated value, and all four channels
       load it. When TX 3 resumes, the canceller adds a large false signal
       to every RX stream.
     - High
     - An unknown whose stored diagonal ``Re(G[i][i])`` is below 1024 is
       skipped and loaded as 0, and the sticky ``diag_skip`` flag is set
       (specification, Least-squares refinement).
     - Testbench muted-path run that mutes TX 3 during capture, refines and
       resumes it, checking the coefficients and ``diag_skip`` against the
       reference model.
     - Run: bench ``refine`` passes with TX path 3 muted, and the resumed path adds no false signal.
   * - R16
     - A channel with zero coefficients tracks, and a window covers samples
       0 to 63. A refinement loads the 24 coefficients one per ``clk_half``
       cycle during samples 40 to 51, so the canceller mixes old and new
       taps. The update after sample 63 rests on 40 samples taken with zero
       coefficients. At a step that corrects half the error per window this
       adds about 0.5 x 40/64 = 31% to correct values, and cancellation
       falls to about 10 dB. The plan named no winner when a load and an
       update meet on one coefficient.
     - Medium
     - Loads go to a shadow set, which is switched in all at once at a slot
       boundary. The window that holds the first RX sample corrected with
       the new set is not used for an update, so the load wins
       (specification, Coefficient load).
     - Testbench load-during-tracking run that loads in mid-window and
       checks every tap and the residual against the reference model.
     - Run: bench ``load_track`` passes.
   * - R17
     - Each long-term sum has 32-bit I and Q parts. A full-scale correlated
       residual adds 2^22 per 64-sample dump and reaches 2^31 after 512
       dumps (32,768 samples or 93 us), and at a tenth of that correlation
       after 0.93 ms. A plain adder wraps, and software reads a large sum of
       the wrong sign with no warning.
     - Medium
     - Long-term sums saturate I and Q separately at 32 bits and set a
       sticky overflow flag in the channel, which the clear command resets
       (specification, Correlation windows).
     - Testbench saturation run beyond 512 full-scale dumps, checking the
       saturated sums, the flag and its clear.
     - Run: bench ``saturation`` passes after 513 full-scale windows.

Release 1.1 findings
--------------------

The change of release 1.1 (``REFINE`` reads refused while ``STATUS`` shows a
load) and the plan for its ECO were reviewed the same way, against the
specification, the interface and the released RTL and netlist. The review
ran beside the first layout script, which added a gate and was rewritten
after rows R19 and R20. Each row below is a case that failed or that the
documents left open. W is the ``clk_half_out`` edge at which a ``CMD`` load
write is accepted.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 27 17 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R18
     - The plan's bench found the first cycle after a load by polling
       ``STATUS``, but reads are accepted only every 4 to 6 edges, so a poll
       that sees bit 2 clear is 1 to 6 edges past the end. On release 1.0 a
       read at W+2 to W+100 returns the previous word read from that macro,
       so a check that reads one address twice, or reads before any
       refinement, passes on release 1.0.
     - High
     - A load from one divider phase lasts the same number of edges each
       time. The bench repeats the load and finds the edges where bit 2
       rises and falls with single ``STATUS`` reads at chosen edges, then
       reads ``REFINE`` at the last edge that shows the load and the first
       that does not, after a refinement whose 768 words the model gives,
       each read at a fresh word with a nonzero half.
     - Bench run ``refine_load`` of release 1.1 (``eco/release_1_1.patch``).
     - See ``runs/eco_1_1.rst``.
   * - R19
     - The plan added an OR of the three ``STATUS`` bit 2 terms and an
       AND-NOT into the accept term. The patch's new term equals the
       existing ``unit_busy`` term by term, and the released netlist already
       holds it inverted (net ``_07511_``), so those gates rebuild what is
       there and add a gate level.
     - Medium
     - The patch accepts a ``REFINE`` read on ``!unit_busy``, as a ``COEF``
       read is accepted. The ECO moves pin A of the accept gate ``_41683_``
       from ``_07494_`` (``memory_busy`` inverted) to ``_07511_``, in the
       metal alone.
     - Sign-off ``equiv`` and ``rtl`` of the ECO'd top against the patched
       RTL, and ``frozen`` with its figures.
     - Fixed: 0 cells added, 2 nets routed again (``runs/eco_1_1.rst``).
   * - R20
     - The plan started the ECO before fill and filled again, so that every
       fill cell would count as added and the base layers could not be kept.
     - Medium
     - The ECO starts from the released final database with its fill, and
       the ECO's configuration keeps the base layers and the wiring on M1,
       M8 and M9.
     - Sign-off ``frozen`` (``base_layers``, ``layers``).
     - Fixed.
   * - R21
     - The incremental router could move clock wires beside the AXI4-Lite
       port registers, whose skew to the mean of ``clk_half`` is 59.2 ps of
       70.9 ps, and ``clock_tree`` in ``[frozen]`` compares cells, not wires.
     - Medium
     - Only the two changed nets lose their wires, and a goal bounds the
       nets routed again at 2, so a clock net routed again fails the goal.
     - Sign-off ``frozen`` (``nets_rerouted``), ``goals`` and ``clocks``.
     - Fixed: 2 nets routed again.
   * - R22
     - A configuration named ``pimc_top`` writes its reports to
       ``build/signoff/pimc_top`` unless it is given another folder, over the
       reports of release 1.0. Another name would leave the locked limits of
       the top unjudged by the lock check.
     - High
     - The ECO's configuration keeps the name ``pimc_top``, so that the lock
       check judges the locked limits, and ``make signoff-eco`` always runs
       it with ``--out build/eco/signoff/pimc_top``.
     - Sign-off ``lock`` of the ECO's configuration (2 of 2 items).
     - Fixed.
   * - R23
     - A configuration that read the project's ``design.json`` would judge
       the ECO'd netlist against the unpatched RTL and run the old bench.
     - Medium
     - ``make eco`` writes ``build/eco/design.json`` from the patched copy,
       and ``files.synth`` is the patched RTL synthesized again.
     - Sign-off ``rtl``, ``equiv`` and ``bench`` of the ECO'd top.
     - Fixed.
   * - R24
     - ``make signoff`` rebuilt release 1.0 alone, and the plan named no
       hand-off views of release 1.1.
     - Medium
     - ``make signoff`` also builds and judges the ECO, and ``make
       handoff-eco`` and ``make check-handoff-eco`` write and check the
       top's views of release 1.1.
     - The runs in ``runs/eco_1_1.rst``.
     - Fixed.
   * - R25
     - The interface gives ``rst_n`` a minimum of 16 ``clk_core`` cycles but
       no minimum for ``s_axil_aresetn``, so a bench case "at the minimum"
       of that reset was undecided, and two ``rst_n`` cases of the bench
       hold the reset for 9 and 13 cycles.
     - Medium
     - The bench of release 1.1 adds a case of exactly 16 cycles for each
       reset and keeps the shorter ``rst_n`` cases as probes, which
       ``tb/README.rst`` names as outside the specification.
     - Bench run ``resets`` of release 1.1.
     - See ``runs/eco_1_1.rst``.
   * - R26
     - The interface told you that a ``REFINE`` read during a load returns
       OKAY, against its own rule that an access to a busy memory returns
       SLVERR, and the specification listed only commands and
       coefficient-store accesses as refused during the store clear.
     - Medium
     - The interface, the specification and the integration notes state
       release 1.1's behaviour and name release 1.0's.
     - The bench run ``refine_load``.
     - Fixed.
   * - R27
     - A ``REFINE`` word is read in two halves. A refinement between the two
       reads gives an I part of one solution and a Q part of the next, both
       with OKAY. This is older than the ECO.
     - Low
     - The interface says so and tells you to read ``STATUS`` before and
       after.
     - Not tested.
     - Documented.
   * - R28
     - A read accepted at W returns the addressed word with one cycle to
       spare, because the load command is registered one cycle after the
       request and the refinement unit leaves idle at W+3.
     - Low
     - The bench reads ``REFINE`` at W with a fresh word.
     - Bench run ``refine_load``.
     - Covered.
   * - R29
     - The power recovery plan put the top's new SRAM clock gates on the
       ``clk_half`` gate's output net, which the top's tree script leaves
       unbuffered for the forwarded clock's gate, because it told gates
       apart by cell type. The SRAM pins would have hung off the divider's
       gate without a tree, and the placement latency of the generator's
       gates would have been set on them too.
     - High
     - The top's tree and placement scripts tell the clock generator's gates
       by instance (``u_clock_gen``); the SRAM gates are built behind the
       ``clk_half`` register feed.
     - Top clock tree report, electrical check and sign-off ``clocks``.
     - Fixed: a first tree left ``u_clock_gen.slot_first`` unbuffered at
       461.7 ps of slew, since all of the generator's cells were skipped;
       only its gates are now. Covered by the project's clock tree check of
       release 1.2.
   * - R30
     - The plan gave no rule for balancing the new gates. A gated leaf one
       gate delay late turns the short ring-to-shadow paths of the
       correlator (5,200 ends) into hold repair, and the macro inputs
       need 50 ps of hold.
     - Medium
     - The tree builder balances through the gates; the gated sinks must
       keep the channel's 20 ps tree target.
     - Skew script on every cross-ratio pair, hold pad counts before and
       after, sign-off ``slack``.
     - One gate per lane group took the channel's tree from 367-379 to
       414-421 ps; one gate per lane keeps it at 363-375 ps. Skew 14.5 ps
       at most; the ring-to-shadow paths took about 1,600 more hold pads
       (``runs/power_1_2.rst``).
   * - R31
     - No check measured the clock arrival at the macros' pins, which the
       gates of the plan move.
     - Medium
     - The 1.2 run record reports each gated macro pin's arrival at SS and
       FF against the insertion limits.
     - Run record of release 1.2.
     - Covered: ``make probe-macro-clock-pins`` on the release 1.2
       layout gives the late arrival at every gated macro clock pin, the
       register files at 374.6 ps at most in the channel (limit 450) and
       640.5 ps through the hierarchy (765), the top's SRAMs at 581.5 ps
       (765), at SS; FF is earlier (``runs/power_1_2.rst``).
   * - R32
     - The top's skew to the channels (104.4 of 120 ps) and the port
       registers' skew (67.0 of 70.9 ps in the flow) leave little room,
       and gating most of the channel's ``clk_half`` registers could move
       its ``clk_half`` mean.
     - Medium
     - The top's targets follow the channel's views; the skew is measured
       again on the 1.2 layout.
     - Skew script across the hierarchy, sign-off ``clocks`` of the top.
     - Covered: top to channel +80.3 / -76.2 ps at SS.
   * - R33
     - The plan's shadow-chain gate needed three rules it did not state:
       the load edge must be enabled by ``load_copy`` itself, the shift
       count must restart on every window (``window_valid``), not on the
       dump's start, which a clear can cancel while the coefficient update
       still drains the chains, and the counter needs a reset.
     - High
     - The gate's enable is ``load_copy`` or a nonzero count; the count
       reloads on ``window_valid`` at the load decode and on
       ``clk_half``'s reset.
     - The locked bench (``load_track``, ``resets``, ``saturation`` and the
       streaming runs) on RTL and both netlists, and ``equiv`` and ``rtl``.
     - Fixed in the RTL. Covered: the release 1.2 run passes the locked
       bench, ``equiv`` and ``rtl`` at both levels
       (``runs/release_1_2.rst``).
   * - R34
     - With the shadow chains gated, their registers would keep their
       power-up state until the first load, where release 1.1's chains
       settle within 35 edges.
     - Medium
     - The gates stay open during ``clk_half``'s reset and for 36 edges
       after it, so from reset on the chains match release 1.1.
     - Four-state reset simulation on RTL and both netlists.
     - Fixed in the RTL. Covered: the reset simulation passes on the RTL
       and both netlists in the release 1.2 run (``runs/release_1_2.rst``).
   * - R35
     - A gate enable stuck high changes power only, so no testbench run
       can catch it as a mutant, and the channel's control mutants stand
       at 16 of 20 against a bar of 14.
     - Medium
     - The mutant bars are judged on the new RTL before layout. The power
       goals on each level's netlist stand as the detector of a stuck gate.
     - Sign-off ``mutants`` at both levels; ``power_mw`` goals.
     - Bars met (channel 29 of 30 and 16 of 20, top 27 of 30 and 16 of
       20). Top survivor 8 is a shift-count bit in a gate enable; the
       locked testbench does not check the dump's last addresses against
       it. Listed in the README.
   * - R36
     - The plan claimed about 1 mW for the hold pad trim; the top's 4,911
       pads take 0.194 mW in all.
     - Low
     - The plan now gives about 0.1 mW and keeps the trim for the pads the
       gates make unnecessary, judged in every mode and corner and by flat
       timing.
     - Run record of release 1.2, flat timing, sign-off ``slack``.
     - Fixed in the plan.
   * - R37
     - The plan named 14 shadow gates; the RTL has four lane groups per
       half, so eight.
     - Low
     - Corrected to eight.
     - Gate count of the synthesized channel.
     - Fixed.
   * - R38
     - The plan said the SRAM gate's check replaces the SRAM's enable
       setup; both checks remain, and every SRAM input is timed to the
       gated pin.
     - Low
     - Corrected in the plan.
     - Sign-off ``slack`` on the SRAM pins.
     - Fixed in the plan.
   * - R39
     - The plan left out other registers that hold in the ``workload``
       run (the top's refinement registers, about 1.5 mW, and the
       coefficient update's queue, 0.43 mW), and stated no bar for the
       ``refine`` run, in which the SRAM gates are open and the top's VSS
       drop stood at 2.42% of 2.5%.
     - Low
     - Listed as left out with their gains. The ``refine`` run's power and
       IR drop are recorded before and after, and a drop over the limit is
       a finding.
     - Sign-off ``power`` and ``ir`` on the ``refine`` activity.
     - Recorded in ``runs/power_1_2.rst``.
   * - R40
     - New gated subtrees add scan hops between clock subtrees, and the
       shift counter can hold any value at scan exit.
     - Low
     - The counter counts down to zero and stops; shift-mode hold is judged
       at every corner.
     - Sign-off shift-mode hold, scan shift simulation through 40 chains.
     - Covered: scan shift through all 40 chains passes; shift-mode hold
       meets in both levels' sign-off at every corner, +11.1 ps in the
       channel and +4.0 ps at the top (FF), the top's the thinnest
       (``runs/release_1_2.rst``).
   * - R41
     - The plan's step names clashed with this table's rows, and the
       specification did not list the new gates.
     - Low
     - Steps renamed P1 to P4; the specification's Clocking section lists
       every data clock gate.
     - Document review.
     - Fixed.
