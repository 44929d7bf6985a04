Port budgets on the forwarded clocks
====================================

Release 1.2 set every TX, RX and AXI4-Lite budget of the top on ``clk_smp``
and ``clk_half`` at the outputs of its clock gates. The requirements give the
budgets relative to the port clock, which the neighbor sees at the
``clk_smp_out`` and ``clk_half_out`` ports. On release 1.2's layout those
edges left 252 to 298 ps (``clk_smp_out``) and 256 to 305 ps
(``clk_half_out``) after the ``clk_core`` port at SS, against about 185 ps
at the gate, so every input arrived up to 110 ps later than the timing
assumed. The channel's RX budgets were derived from the same gate.

The budgets now stand on the forwarded clocks, with the specification's
figures, and the channel's RX budgets were derived again from the forwarded
edge. All layouts below were made with the RTL of the five fault mends,
eight threads, in this session's working tree; each line gives the flow's
own report of the stage named.

Channel budgets
---------------

The first derivation, from the forwarded edge through the port buffer and
the trunk, gave an RX input maximum of 1980 ps. The routed channel then read
+0.3 ps of setup and -105.4 ps of hold at FF on ``rx_in_tvalid`` into
``rx_tap_data``: the shift budget's -150 ps minimum needs about 410 ps of
pads at FF, which leave too little of the setup window. The path report
showed why the window had been so thin since release 1.0: the timer starts
the channel's ``clk_smp`` at the channel's own gate, 202 to 231 ps after its
``clk_core`` pin at SS, and adds that latency to every input delay on it::

  189.66  189.66   clock network delay (propagated)
 1865.00 2054.66 v input external delay

Taking that gate's delay off as well gave 1750 ps in and 2120/110 ps out
(*Geocronite-PIMC constraints*, Channel port budgets), and the channel met
setup with 12 to 13 ps to spare.

Top
---

=====  ========================================================  ==================  ===============
Run    Change                                                    Setup at SS (ps)    Hold at FF (ps)
=====  ========================================================  ==================  ===============
a      budgets on the forwarded clocks only                      -302.2 at global    (not routed)
                                                                 route, 43 ends
b      each AXI4-Lite input padded at its port before the        -185.5 at global    (not routed)
       repair, by its worst hold slack                           route, 28 ends
c      b limited by the setup of each input's longest path;      +6.2                -3.3, 1 end
       forwarded path on SLVT cells, gates at 100 ps
d      c with the ECO trim keeping 15 ps of hold                 +6.9                +12.2
e      d after the channel's output budgets moved                -2.8, 6 ends        +13.0
f      e with the port pads open to the trim, padded to 10 ps    +8.5                +13.0
final  f with the sum-read wait narrowed in the channel          +12.9               +7.8
=====  ========================================================  ==================  ===============

Run a missed by 302 ps at global route, on ``s_axil_rready`` into
``u_axil_port.read_valid``. The AXI4-Lite inputs need about 280 ps of pads
at FF for their shift-mode hold, which counts from the ``scan_clk`` port,
and the repair put the pads behind the joins where the valid and ready
inputs meet the data, so the deep valid paths carried them too::

  1701.45 v _41465_/Y (AND3x2_ASAP7_75t_R)
  ...
  2120.57 ^ hold70757/Y (BUFx4_ASAP7_75t_R)
  -302.24   slack (VIOLATED)

Run b padded every AXI4-Lite input behind its port buffer first. The setup
repair then resized those pads to buffers and the hold repair padded behind
the joins again (-185.5 ps on ``s_axil_bready``). ``s_axil_wvalid``, whose
shortest path needs the full pads and whose longest path has about 250 ps
of logic at SS, cannot fit both with the forwarded edge at 298 ps.

Run c limited each input's port pads to what its longest path allows, kept
them from resizing, and moved the forwarded edges earlier: the root mux, the
clock gates and the forwarded clocks' buffers on SLVT cells, and the gates'
clock pins matched to 100 ps instead of 120. The forwarded edges then left
at 200 to 236 ps at SS, and setup met. One TX input then read -3.3 ps of
hold at FF in the final extraction, 13 ps worse than the ECO's own, so run
d has the trim keep 15 ps. The trim's restore also stopped on a removed pad
whose load a later removal had taken, which it now skips.

Run e met hold but missed setup by 2.8 ps on ``s_axil_wdata[5]``, whose
port pads the trim could not take back. Run f frees them for the trim and
pads them to 10 ps of hold margin. The final layout adds the mend of the
sum-read wait (the locked bench's ``saturation`` run had shown that
coefficient reads must not wait for a pending dump).

Final figures
-------------

================================  ================================
Figure                            Value
================================  ================================
``clk_smp_out`` at SS, FF         198 to 233 ps, 115 to 134 ps
``clk_half_out`` at SS, FF        200 to 236 ps, 116 to 135 ps
Channel, routed setup / hold      +13.2 ps (SS) / +9.9 ps (FF)
Top, routed setup / hold          +12.9 ps (SS) / +7.8 ps (FF)
AXI4-Lite port pads               676 before the trim
Top hold pads trimmed             2399 of 4861
Router violations                 0 at both levels
================================  ================================

The flow check of the routed levels (``make check-flow``) passed both, 24
and 36 checks. The sign-off figures are in the README.
