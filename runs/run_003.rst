.. ==========================================================================
.. run_003.rst  Clock trees, routing, GDS and the first whole sign-off
.. ==========================================================================

==============================================================
Run 3: placed layout to GDS, first whole sign-off (A0 layout)
==============================================================

1. Result
=========

The placed layout of run 1 was taken through clock tree synthesis, timing
repair, global and detailed routing, filler cells and a merged GDS, and the
whole sign-off was run on it. Setup and hold are met in both modes at all
three corners, routing, antennas and LVS are clean, and the layout misses
on 605 n-well markers (NW.b1) beside the SRAMs and on 89 ports without a
buffer. The testbench fails on the RTL itself, so every check that runs it
fails too.

2. Stages
=========

Every stage reads the database of the one before and keeps its own ODB and
DEF. Hold is repaired at the slow and fast corners together, with a margin
of 0.1 ns. The following table gives the worst slack of clk_core in ns at
the end of each stage (clk_axi has over 2.8 ns of setup slack and meets
hold by at least 0.07 ns throughout).

======================================  ============  ===========  ===========
Stage                                   Setup, slow   Hold, slow   Hold, fast
======================================  ============  ===========  ===========
Placed, ideal clocks                    -0.162        -0.620       -0.258
Tree built, before repair               -0.268        -0.517       -0.244
Tree repaired, 407 hold buffers         0.431         0.226        0.100
Global routes, before repair            0.494         0.017        -0.007
Global routes, repaired, 190 more       0.494         0.228        0.101
Extracted after fill                    0.503         0.179        0.064
======================================  ============  ===========  ===========

The clk_core tree has 2,532 buffers and reaches the registers between
1.58 and 1.83 ns at the slow corner, with the skew held to 0.3 ns so that
the port registers stay near the mean arrival. The tree builder gave clk_axi's 91 registers a single level of 13 buffers
under the port, 1.5 ns earlier than clk_core. Two buffers now split those
leaves, and a chain of 11 buffers at the root brings its mean arrival to
1.77 ns against clk_core's 1.79 ns, so that the synchronous crossings need
no hold padding.

With the global-route adjustments of 0.55 on Metal2, 0.45 on Metal3 and 0.15
above, the routes end with no overflow (0.65 on Metal2 left one track over).
Detailed routing went from 489 violations to none in five passes. The router's
own antenna check found nothing, and the 1,427 diodes beside the SRAM pins
stand in for the antenna areas that the SRAM LEFs do not state.

The following table gives the area and run times.

==============================  =============================
Figure                          Value
==============================  =============================
Cells without fillers           60,322
Cell area                       1,019,192 um2
Utilization with the SRAMs      55.07%
Global route wire length        3.97 m (0 overflow)
Routed wire length              2.86 m, 445,298 vias
Clock tree and repair stage     25 s
Global and detailed routing     5 s and 5 s
Fill, final database, GDS       1 s, 5 s and 8 s
Whole sign-off                  32 minutes (drc 32 of them)
==============================  =============================

3. Sign-off
===========

The following lines come from the sign-off report.

::

    OPEN  drc          3 of 4 items passed, 1897 s
            fail rule/NW.b1: 605 of '5.1.NW.b1 : Min. PWell width between NWell
            regions (different net) is 1.8 um' at (1193.22, 679.12) in hdc,
            (1390.20, 1149.12) in hdc, (1390.20, 1141.56) in hdc and 602 more
    OPEN  electrical   18 of 19 items passed, 82 s
            fail port_buffers: 89 ports meet logic with no buffer or pad between:
            irq, rst_axi_n, rst_core_n, s_axi_araddr[10], s_axi_araddr[11] and 84 more

The following table gives the timing figures of the sign-off.

===================================  ========  ========  ========
Figure                               Slow      Typical   Fast
===================================  ========  ========  ========
Setup slack, func (ns)               0.409     2.666     2.910
Hold slack, func (ns)                0.180     0.085     0.029
Hold slack, shift (ns)               0.180     0.085     0.029
Mean clk_core arrival (ns)           1.786     1.126     0.751
Mean clk_axi arrival (ns)            1.773     1.098     0.740
===================================  ========  ========  ========

Clock slew at the registers is 65 ps at the typical corner and port skew
67 ps. The worst hold path runs from ``scan_in[3]`` to ``u_delay.cycle[9]``
at the fast corner.

4. Diagnosis
============

The NW.b1 markers lie along the west edge of every SRAM and along the north
edge of the three SRAMs of the middle row. The SRAMs' n-wells reach those
edges, and the rows stop 1.92 um short of them. The cells' own n-wells reach
past their outlines, so the p-well between the two is 1.68 um wide at the
west edges and 1.79 um at the north edges, against 1.8 um. The router's
checker does not look at wells.

The port buffers were left out: timing repair places none, and the placed
netlist has the ports wired straight into logic.

The testbench fails on the RTL in every run (for example 11,734 mismatches
in the workload run), so bench, coverage, mutants, gatesim, power, ir and
the goals on bench figures have nothing to judge. It has no bearing on the
layout.

5. Not checked
==============

Metal density was not checked, since the layout has no metal fill. Power and
static drop are unmeasured until the workload passes. The SRAMs are black
boxes to drc and lvs.
