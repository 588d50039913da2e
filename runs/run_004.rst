.. ==========================================================================
.. run_004.rst  Wells beside the SRAMs, port buffers, hold margin
.. ==========================================================================

===================================================================
Run 4: wells beside the SRAMs, port buffers and a wider hold margin
===================================================================

1. Cause
========

The first whole sign-off of the routed layout (run 3) failed drc on 605
markers of rule NW.b1 and electrical on 89 ports that meet logic with no
buffer, and it met hold at the fast corner by only 29 ps.

The NW.b1 markers stand along the west edge of every SRAM and the north
edge of the three SRAMs of the middle row, where the SRAMs' n-wells reach
their outlines. The rows end 1.92 um short of an SRAM, and the cells'
n-wells reach past their own outlines, so the p-well between the two was
1.68 um wide at a west edge and 1.79 um at a north edge, against 1.8 um.

The sign-off's hold slack at the fast corner was 35 ps under the flow's own
figure after extraction (0.029 against 0.064 ns). The worst paths run from
the input ports (``scan_in[3]``, ``smp_sof``, ``smp_valid``) to their first
registers.

2. Fix
======

The clock tree stage now starts with three changes to the placed layout:

- A placement blockage 3 um wide along the west edge of each SRAM and along
  the north edge of each upright one. Legalizing moves the cells out of it,
  and the 174 spare cells that stood there are moved with them and fixed
  again.
- A buffer on every port that switches (73 inputs and 89 outputs).
- A hold margin of 0.15 ns in place of 0.1 ns, at both corners, in every
  repair.

The wells were checked before the whole run with the kit's deck, tables
nwell and nbulay alone, on the new GDS: no marker in 5 minutes. The port
buffers and the wider margin cost 1,035 hold buffers at the tree against
407, and 0.4 points of utilization.

3. Result
=========

The following table gives the sign-off's figures before and after.

===================================  ===========  ===========
Figure                               Run 3        Run 4
===================================  ===========  ===========
NW.b1 markers                        605          0
Ports without a buffer               89           0
Setup slack, func, slow (ns)         0.409        0.296
Hold slack, func, fast (ns)          0.029        0.056
Hold slack, shift, fast (ns)         0.029        0.056
Clock slew, typical (ps)             65           55
Cells without fillers                60,322       61,055
Cell area (um2)                      1,019,192    1,030,737
Utilization                          55.07%       55.48%
===================================  ===========  ===========

Every check of the layout now passes. The testbench passed on the RTL and
on both netlists in this run, so power and static drop were measured for
the first time: 50.2 mW at the typical corner on the workload, and a worst
drop of 0.54 mV (0.04%) with both rails fed over their TopMetal1 pins.
Setup slack fell by 0.11 ns with the port buffers and the added hold
buffers. The only failing item is the benches' mutant score (25 of 30
caught, against 26).

The flow's own figures for the clk_core tree and its repair are given in
the following table, in ns at the slow corner unless marked.

======================================  ============  ===========  ===========
Stage                                   Setup, slow   Hold, slow   Hold, fast
======================================  ============  ===========  ===========
Tree built, before repair               -0.305        -0.446       -0.180
Tree repaired, 1,035 hold buffers       0.461         0.288        0.150
Global routes, before repair            0.489         -0.007       -0.008
Global routes, repaired, 264 more       0.489         0.291        0.150
Extracted after fill                    0.504         0.200        0.078
======================================  ============  ===========  ===========

The clk_core tree has 2,466 buffers, its registers are reached between 1.42
and 1.68 ns at the slow corner by the tree builder's estimate, and the
SRAMs' clock pins 0 to 0.3 ns ahead of the registers' mean after
extraction. The chain at the clk_axi root has 10 buffers. Global routing
ended with no overflow and detailed routing with no violation.

4. Not checked
==============

Metal density was not checked, since the layout has no metal fill. The
SRAMs are black boxes to drc and lvs.
