.. ==========================================================================
.. run_006.rst  Clean rebuild and recorded sign-off of A0
.. ==========================================================================

=====================================================
Run 6: clean checkout of e286e55, recorded sign-off
=====================================================

1. Cause
========

Run 5 was laid out partly by hand while the floorplan script changed, so
its layout could not be rebuilt by ``make``. The outline was then frozen at
a core of 2,370.24 x 1,179.36 um, the static drop was fed at the assumed
crossings with the chip's TopMetal2 straps, and ``make signoff`` was run on
a fresh clone with an empty build folder.

The first such rebuild failed electrical on one port:

::

    FAIL  electrical   18 of 19 items passed, 120 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

Timing repair had split the net between ``rst_core_n`` and its port buffer
(``rebuffer7358``) and left the reset synchronizer's pin on the port itself.

2. Fix
======

The clock tree stage now marks every net between a port and its buffer as
do-not-touch once ``buffer_ports`` has run (192 nets, the two clock ports
aside), so that repair works only behind the buffers. The rebuilt layout
passed electrical, slack and clocks in a short run before the whole one.

3. Result
=========

The following table gives the flow's own figures for clk_core in ns.

======================================  ============  ===========  ===========
Stage                                   Setup, slow   Hold, slow   Hold, fast
======================================  ============  ===========  ===========
Placed, with port buffers               -0.887        -0.609       -0.254
Tree built, before repair               -0.945        -0.474       -0.208
Tree repaired                           0.507         0.246        0.150
Global routes, before repair            0.353         0.006        -0.011
Global routes, repaired                 0.544         0.315        0.150
Extracted after fill                    0.508         0.252        0.094
======================================  ============  ===========  ===========

The following table gives the sign-off's figures beside those of run 5.

===================================  ===========  ==================
Figure                               Run 5        Run 6
===================================  ===========  ==================
Setup slack, func, slow (ns)         0.542        0.392
Setup slack, shift, slow (ns)        4.595        4.442
Hold slack, func, fast (ns)          0.036        0.085
Hold slack, shift, fast (ns)         0.036        0.085
Clock slew, typical (ps)             55           66
Port skew (ps)                       94           96
Power, typical (mW)                  50.9         49.9
Worst static drop (%)                0.07 (pins)  0.06 (feed points)
DRC markers                          0            0
Cells without fillers                61,974       61,575
Cell area (um2)                      1,033,087    1,029,699
Utilization                          55.60%       55.45%
Wire length (m)                      3.00         2.99
===================================  ===========  ==================

The whole run ends SIGNOFF OPEN: 27 checks pass, and the only open item is
the benches' mutant score (25 of 30 caught over all modules, against 26).
The project's own checks (floorplan targets, scan shift through all 8
chains, four-state outputs) passed after it. The run took 31 minutes, 29 of
them in drc, and wrote ``signoff.csv`` with ``--record``. Its check table
is kept in ``signoff_a0_excerpt.txt``.

4. Not checked
==============

Metal density was not checked, since the layout has no metal fill. The
SRAMs are black boxes to drc and lvs. The lock check is N/A in a clone
that has no locked files beside it.
