Faults of release 1.2
=====================

Five faults of release 1.2 were reproduced at the ports with legal input,
mended in the RTL and given a fault regression run each
(*Geocronite-PIMC verification*, Fault regression benches). ``make
fault-bench-before`` runs the benches on the RTL of commit 2c35d2b and
``make fault-bench`` on the current RTL, in the simulator of the project's
own simulations. Both were run in this session's working tree at commit
242c78b::

  Fault benches on release 1.2: 9 of 9 fault runs failed, as they must, and 2 of 2 control runs passed
  Fault benches: 11 of 11 runs passed on the working RTL

The runs were also built with Verilator as sign-off builds benches, with the
same verdicts.

=====  ==========================================  ==============================================================
Fault  Run                                         First failing line on release 1.2
=====  ==========================================  ==============================================================
1      ``fault_channel_tb +test=sums``, 48 lanes   word 3 reads (54819, -279041), expected (-50203, 119321);
                                                   189 of 256 words wrong
1      ``+test=track``, 48 lanes                   word 195 reads (15443, -8952), expected (20346, 31189);
                                                   21 of 24 coefficients and 80 samples wrong
2      ``+test=lag_switch``, 48 lanes              tap 0, base 0 to 10: corrected sample 85 fits neither lag 3
                                                   nor lag 13
2      ``fault_top_tb +test=lag_switch``           channel 0, base 0 to 6: corrected sample 174 fits neither
                                                   lag 3 nor lag 9
3      ``+test=sums_wait``, 48 lanes               word 0 taken 4 core cycles after window 2 ended reads (0, 0),
                                                   expected (123544, -71616); status bit 2 low 1 slot after
                                                   the window's end
3      ``fault_top_tb +test=sums_wait``            SUMS word 89 I read 4 core cycles after window 2 ended
                                                   reads 0, expected -158365
4      ``+test=diag_skip +first_read=1`` and       STATUS read 1 (2) clk_half edges after the refine command
       ``+first_read=2``                           shows 0000000a
5      ``+test=scan_shift``                        sign_corr_array.sv:204: Assertion failed (28 times)
=====  ==========================================  ==============================================================

The 26-lane read-back runs pass on both, as the faults need 48 lanes.

The first mend of fault 3 also held the reads of words 192 to 215 from a
window's end to its dump. The locked testbench's ``saturation`` run then
failed (``CTRL write for window 531 reached slot 34011``), because its
coefficient reads near a window's end came back a window late. Only sum
reads wait for a pending dump now, and all ten locked runs pass. The shadow
gate simulation had to follow the shift counter's new text.

The channel's runs at 48 lanes cannot be an extra bench of sign-off, whose
mutants simulate the channel at its own parameters, so they run in ``make
ci`` only. The top's five runs are an extra bench of the top's sign-off
configuration.

Fault 2's mend switches a term's taps one sample apart: tap ``k`` takes the
new lag ``k`` samples after tap 0, at the sample that the specification's
Canceller section gives. The runs measured that sample at both levels, the
same at 48 and 26 lanes.
