.. ==========================================================================
.. run_005.rst  Layout of the RTL at ff73acc, recorded sign-off
.. ==========================================================================

==========================================================
Run 5: RTL at ff73acc relaid, global-route adjustments
==========================================================

1. Cause
========

The RTL changed after run 4 (the header port's clock gate opens in reset,
and the header is taken one cycle after the last decision load), and the
outline was resized to 2,793,668 um2 of core. A sign-off of the run 4 layout
against the new RTL failed rtl on 39 registers (``hdr_vlsnr``,
``u_header_out.hdr_conf`` and more) and gatesim on the saturation run, as
expected of a layout older than its RTL, so that run was stopped before drc.

The new netlist was laid out from synthesis. With the adjustments of run 4
(0.55, 0.45, 0.15 and 0.15 on Metal2 to Metal5) global routing ended with 9
tracks over on 9 edges of Metal3 and Metal5, about the tightest spot at
(705.6, 806.4) um.

2. Fix
======

The adjustments are now 0.5, 0.3, 0.1 and 0.05. Global routing then ends
with one track over on a single Metal5 edge, which has free tracks beside
it, and detailed routing went from 488 violations to none.

The floorplan script did not run while this layout was made, since it was
being changed, so stages 4 to 6 and the GDS were run by hand from the
placed database that make had built a few minutes before from the same RTL
and outline.

3. Result
=========

The following table gives the flow's own figures for clk_core, in ns.

======================================  ============  ===========  ===========
Stage                                   Setup, slow   Hold, slow   Hold, fast
======================================  ============  ===========  ===========
Placed, with port buffers               -0.888        -0.605       -0.252
Tree built, before repair               -0.967        -0.461       -0.187
Tree repaired, 1,263 hold buffers       0.435         0.251        0.150
Global routes, before repair            0.535         0.057        0.010
Global routes, repaired, 356 more       0.535         0.318        0.150
Extracted after fill                    0.563         0.176        0.061
======================================  ============  ===========  ===========

The following table gives the sign-off's figures of this run beside those
of run 4.

===================================  ===========  ===========
Figure                               Run 4        Run 5
===================================  ===========  ===========
Setup slack, func, slow (ns)         0.296        0.542
Setup slack, shift, slow (ns)        3.948        4.595
Hold slack, func, fast (ns)          0.056        0.036
Hold slack, shift, fast (ns)         0.056        0.036
Clock slew, typical (ps)             55           55
Port skew (ps)                       88           94
Power, typical (mW)                  50.2         50.9
Worst static drop (%)                0.04         0.07
DRC markers                          0            0
Cells without fillers                61,055       61,974
Cell area (um2)                      1,030,737    1,033,087
Utilization                          55.48%       55.60%
===================================  ===========  ===========

The whole run ends SIGNOFF OPEN: 28 checks pass, and the only open item is
the benches' mutant score (25 of 30 caught over all modules, against 26).
Setup and hold are met in both modes at the slow, typical and fast corners,
and routing, antennas, drc, lvs, clocks, electrical limits and the static
drop pass. The run was made with ``--record`` and wrote the first row of
``signoff.csv``. It took 35 minutes, most of it in drc. Its check table is kept in
``signoff_a0_excerpt.txt``.

4. Not checked
==============

Metal density was not checked, since the layout has no metal fill. The
SRAMs are black boxes to drc and lvs. The make flow was not run from
synthesis to GDS on the final scripts, since the floorplan stage stopped
in a script that was being changed.
