Hold pad trim and the minimum slack by mode
===========================================

The top's ECO stage now takes out every hold pad that no mode or corner
needs. Release 1.1's trim only removed pads on paths short of setup, and
its check of each pad read the pin's ``slack_min`` after ``set_mode``,
which looked like the flow mode's figure in every mode.

Minimum slack by mode
---------------------

``scripts/probe_min_slack.tcl`` reads a copy of release 1.1's routed top
(``5_3_eco.odb``) with both modes, as the ECO stage does, and compares the
property after ``set_mode`` and ``set_scene`` with the paths that each scene
gives through the same pad. The property is the worst over every scene of
both modes, whichever mode or scene is set. With the hold uncertainty raised
by 100 ps in shift mode only, it follows shift in every mode; raised by
200 ps in func as well, it follows func::

  hold12211 read       prop(func)  149.85 prop(shift)  149.85 | SS 231.84 FF 149.85 shift_SS 233.06 shift_FF 150.68
  hold12211 shift+100  prop(func)   50.68 prop(shift)   50.68 | SS 231.84 FF 149.85 shift_SS 133.06 shift_FF  50.68
  hold12211 func+200   prop(func)  -50.15 prop(shift)  -50.15 | SS  31.84 FF -50.15 shift_SS 133.06 shift_FF  50.68

It looked like the flow mode's figure because the flow's constraints carry
the shift budgets on ``scan_clk`` too, so func is never better than shift
(by 0 to 0.84 ps over all 4,911 pads). The old trim's worst over both modes
was therefore right. ``flow/common/trim_hold.tcl`` now asks each scene for
its own paths (``min_slack_in_scene``), which matches ``report_checks
-scenes`` exactly on the probed pads.

Trim over every mode and corner
-------------------------------

``trim_hold_surplus`` takes each pad, the one with the most slack to spare
after its own delay first, out of the routed top and times the joined net
again in SS and FF of both modes. It puts the pad back where any hold slack
falls under 10 ps, or where setup ends under 5 ps at SS and worse than
before, and otherwise may size it down. The joined nets are timed on
estimated wires until they are routed, and the estimate can give twice the
routed capacitance, so ``trim_hold_restore`` puts pads back behind every end
that the extracted wires leave under the margin, in up to two passes. TT is
not loaded; it lies between SS and FF.

On the release 1.2 top (flow of commit b4bfe10, ``5_3_eco.log``):

===============================================  ==============  ==============
Figure                                           Without trim    With trim
===============================================  ==============  ==============
Hold pads                                        4,594           2,441
Pads removed / sized down by the trim                            2,341 / 394
Put back / sized back (passes 1 and 2)                           188 / 38
Setup WNS at SS, ``clk_half`` (flow, routed)     +1.8 ps         +13.4 ps
Hold WNS at FF, worst clock (flow, routed)       not kept        +9.8 ps
Hold WNS at SS, worst clock (flow, routed)       +27.3 ps        +9.9 ps
===============================================  ==============  ==============

The ends left a few tenths of a picosecond under the 10 ps margin after the
second pass are positive; sign-off judges them. The removed pads of
release 1.1's top took 0.11 mW, so the power gained is small; the setup
margin of the AXI4-Lite inputs is the larger gain. The channel keeps its
pads: its ECO stage loads the flow mode only, and its pads take 0.05 mW.
