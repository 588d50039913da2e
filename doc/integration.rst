.. ==========================================================================
.. integration.rst  Juterbog-HDC notes for the modem's top level
.. ==========================================================================

==================================================
Juterbog-HDC integration notes, revisions A0 to C2
==================================================

1. Block
========

Juterbog-HDC (``hdc``) is a hard block in IHP SG13G2, one flat level with
seven SRAMs, in three revisions. A0 and A1 are released, and A1 is a
metal-only change of A0 with the same outline, pins and cells. B0 is a
full-layer revision with the function of A1, built from A1's RTL and laid
out afresh to take less cell area and power (the specification, section 8).

B0 has its own outline, pin positions, supply straps, cells and clock
trees. Its ports, the edge and layer of every pin, the SRAM rows and all
interfaces are those of A0, so the port list, the layers, the port budgets,
the resets and the changes of A1 hold for B0 as written. Sections 2 to 9
give the figures of A0, which A1 shares, and section 10 gives those of B0
where they differ.

Revision D0 is a full-layer revision with C1's function on five SRAMs, laid
out from its own RTL on an outline of its own. Section 14 gives its figures.
Revision C2 replaces C1 in the 160 MHz grade, with C1's function, outline
and pins within B0's power, and section 15 gives its figures, with the
power of every revision counted with its SRAM accesses (section 15.1).

The block takes each frame's header at ``smp_i`` and ``smp_q`` in the form of
the specification, section 2, Frame format, and neither descrambles nor
reorders it. The demodulator therefore delivers the PLS code descrambled, with
the 32 copies or complements after the 32 bits of the word, where
EN 302 307-1, section 5.5.2.4, interleaves them and scrambles the code. It
delivers the VL-SNR header as 28 code blocks of one RM(1,5) codeword and four
tail symbols of +1, each symbol as a chip pair.

The die of A0 is 2,390.40 x 1,202.04 um with the origin at its south-west
corner, and the core lies 10.08 um inside the west and east edges and 11.34
um inside the south and north edges (the specification, section 7).

Unless a figure names another source, the figures of each revision come
from its final DEF, netlist, flow reports and sign-off of run 25, which laid
out every revision again from the current RTL. A0's final DEF has the hash
ee15eae26f57c4b9... and its netlist 9df701b6360054b9.... The views and
their read-back (section 11) and the scan shift of every revision, and the
clock report of every revision but A1, which has none of its own, were
made on these layouts in run 25. A figure that comes from an earlier run
names it. These layouts are not released: the views of
release 6.0 were built from the layouts before the mends of the RTL, whose
figures the integration notes of that release give.

2. Outline and routing
======================

2.1 Pins
--------

Every signal pin is a 0.20 x 0.72 um shape that reaches the die edge. Pins
on the north and south edges are on Metal2 and those on the west and east
edges on Metal3. The north and south pins lie in the widest stretch of their
edge that the SRAMs leave free, in A0 east of x = 1,987.52 um on the north
edge and east of x = 2,112.64 um on the south edge.

A revision's pins keep their places from layout to layout. A0, B0 and D0
take them from files that ``scripts/pin_file.py`` wrote from their final
DEFs of release 6.0 (``flow/pins_a0.tcl``, ``flow/pins_b0.tcl``,
``flow/pins_d0.tcl``), C0 and C2 take B0's, and A1 and C1 keep A0's and
C0's through their metal-only changes. The flow placed them first by edge
with ``flow/pins.tcl``.

The following table gives the pins of A0 by edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 46 8 26

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - North
     - Metal2
     - ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``, ``s_axi_*``, ``irq``
     - 117
     - x = 1,993.44 to 2,369.76
   * - East
     - Metal3
     - ``sym_*``, ``hdr_*``
     - 41
     - y = 168.42 to 1,001.70
   * - South
     - Metal2
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - x = 2,118.24 to 2,369.76
   * - West
     - Metal3
     - ``smp_*``
     - 18
     - y = 248.22 to 455.70

In A0, ``clk_core`` is at x = 2,278.56 um and ``clk_axi`` at x = 2,094.24
um. The port budgets of section 4.2 assume that the demodulator abuts the
west edge and that the decoder lies across a channel on the east
(``signoff/hdc.limits.toml``).

2.2 Layers and keep-outs
------------------------

The block uses Metal1 to TopMetal1 across its outline, so the chip must
keep its cells and its wires on those layers out of it. TopMetal2 is left
free for the chip. Signals may use Metal1 to Metal5 (the specification,
section 7), and the router used Metal2 to Metal5.

The following table gives the layers.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Layer
     - Use in the block
     - Chip over the block
   * - Metal1
     - cell rails and pins
     - no
   * - Metal2 to Metal5
     - signal routes, horizontal Metal5 supply straps
     - no
   * - TopMetal1
     - vertical supply straps, the block's supply pins
     - no
   * - TopMetal2
     - nothing
     - yes

3. Supply
=========

3.1 Straps
----------

The block's supply pins are its vertical TopMetal1 straps, which run over
the full die height, 0 to 1,202.04 um in A0. The VDD and VSS straps
alternate 25.2 um apart.

The following table gives the straps of A0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 14 14

   * - Net
     - Straps
     - Centres (um)
     - Pitch (um)
     - Width (um)
   * - VDD
     - 47
     - x = 48.88 to 2,367.28
     - 50.4
     - 2.2
   * - VSS
     - 47
     - x = 23.68 to 2,342.08
     - 50.4
     - 2.2

3.2 Feed and static drop
------------------------

The chip feeds the block from horizontal TopMetal2 straps with vias down to
every TopMetal1 strap of both nets. The static drop was measured with ideal
supplies at the crossings of the TopMetal1 straps with TopMetal2 straps 300
um apart, the first 150 um above the die's south edge (the specification,
section 7). That gives four rows, at y = 150, 450, 750 and 1,050 um, and
in A0 188 feed points on each net (``signoff/hdc_power.toml``, written from
the final DEF by ``scripts/power_sources.py``). The chip's straps must
cross the block at those rows, or more densely. With other rows the points
are written anew by ``make power-sources`` and the drop is measured again.

The specification allows 3% static drop on each rail. The drops of the
chip's grid and of the block add, so the limit is shared between the
levels. The block takes 0.1% of each rail, above the worst drop that the
sign-off's static drop check gave at the workload's activity on A0 of run
25, 0.058%.
The chip's grid between its supply and the feed rows may therefore drop up
to 2.9% on each rail. Dynamic drop was not checked.

4. Clocks
=========

4.1 Clock ports
---------------

``clk_core`` and ``clk_axi`` must come from one root, edge-aligned, with
``clk_axi`` at half the frequency, so that each rising edge of ``clk_axi``
coincides with a rising edge of ``clk_core`` (the specification, section
6.1). The block times the paths between them as synchronous paths without a
synchronizer. In A0 a chain of 11 buffers at the root of the ``clk_axi``
tree brings its mean arrival close to that of ``clk_core``, so that these
paths need no hold buffers. In shift mode both ports carry the same 50 MHz
shift clock.

The following table gives the insertion delay of each tree in A0, least,
mean and greatest, from ``make clock-report`` on A0's layout of run 25.
Each corner is timed in a session of its own on the extracted parasitics.
A port register is a register on an input or output port. A1 has no
report of its own, since its clock tree cells are A0's.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 16 16 16

   * - Corner
     - Clock
     - Sinks
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
   * - slow
     - ``clk_core``
     - 73 port registers
     - 1.759
     - 1.819
     - 1.874
   * - slow
     - ``clk_core``
     - 7 SRAMs
     - 1.577
     - 1.680
     - 1.893
   * - slow
     - ``clk_axi``
     - 74 port registers
     - 1.785
     - 1.796
     - 1.809
   * - typical
     - ``clk_core``
     - 73 port registers
     - 1.102
     - 1.140
     - 1.172
   * - typical
     - ``clk_core``
     - 7 SRAMs
     - 0.994
     - 1.056
     - 1.176
   * - typical
     - ``clk_axi``
     - 74 port registers
     - 1.109
     - 1.116
     - 1.125
   * - fast
     - ``clk_core``
     - 73 port registers
     - 0.727
     - 0.755
     - 0.779
   * - fast
     - ``clk_core``
     - 7 SRAMs
     - 0.661
     - 0.705
     - 0.770
   * - fast
     - ``clk_axi``
     - 74 port registers
     - 0.746
     - 0.751
     - 0.758

The ``clk_axi`` tree reaches its port registers 0.023 ns (slow), 0.024 ns
(typical) and 0.004 ns (fast) before the ``clk_core`` tree reaches its own.
The same report gives the margin that the paths between the two
clocks leave for skew that the chip adds between the two ports, with the
sign-off's derates and uncertainty included. The fast corner binds: the
``clk_axi`` port may lag the ``clk_core`` port by at most 0.141 ns and lead
it by at most 0.198 ns. The following table gives the margin at each
corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk_axi`` port late by at most (ns)
     - ``clk_axi`` port early by at most (ns)
   * - slow
     - 0.480
     - 0.538
   * - typical
     - 0.279
     - 0.311
   * - fast
     - 0.141
     - 0.198

4.2 Port budgets
----------------

Every budget counts from the clock edge at the block register nearest the
tree's mean arrival, that is the edge at the clock port plus the mean
arrival of section 4.1. An input budget is the time that the chip may take
after that edge, and a minimum of 0.0 ns means the chip must hold the input
until that edge. An output budget is the time that the chip may take from
the port to its own register, before the next edge.

The following table gives the functional budgets of
``constraints/hdc_func.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Clock
     - Max and min (ns)
     - Driver or load
   * - ``smp_*`` in
     - ``clk_core``
     - 2.9 and 0.0
     - ``sg13g2_buf_2``
   * - ``sym_*``, ``hdr_*`` out
     - ``clk_core``
     - 3.6 and 0.0
     - 50 fF
   * - ``s_axi_*`` in
     - ``clk_axi``
     - 7.1 and 0.0
     - ``sg13g2_buf_4``
   * - ``s_axi_*``, ``irq`` out
     - ``clk_axi``
     - 7.1 and 0.0
     - 30 fF
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk_core``
     - 2.9 and 0.0
     - ``sg13g2_buf_4``, 30 fF
   * - ``rst_core_n``, ``rst_axi_n``
     - none
     - 7.0 from the port, no hold check
     - ``sg13g2_buf_4``
   * - ``clk_core``, ``clk_axi``
     -
     -
     - ``sg13g2_buf_8``

In shift mode (``constraints/hdc_shift.sdc``) every data input and output
has 8.0 and 0.0 ns against the 20 ns shift clock, and the resets have 10.0
ns from the port. ``scan_en`` has the same 8.0 and 0.0 ns. It is a constant
in both modes' constraints, so the sign-off does not time it, and the own
check of Juterbog-HDC own checks, section 10, times its change against that
budget at every scan enable and clock gate test enable.

5. Resets
=========

``rst_core_n`` and ``rst_axi_n`` are asserted low and asynchronously, and
each is released inside the block through a two-flop synchronizer of its
own clock (the specification, section 6.2). Each must be held low for at
least 8 cycles of ``clk_core`` (4 cycles of ``clk_axi``) with both clocks
running, and at power-up both are held low for at least that long. No order
is required between them. Each can be asserted alone, with the effects
given in the specification, section 6.2.

6. Scan
=======

The block has full scan. In functional mode the chip holds ``scan_mode``
and ``scan_en`` low. For shift both are high, and ``clk_core`` and
``clk_axi`` carry one shift clock of up to 50 MHz. With ``scan_mode`` high
the resets bypass their synchronizers.

The following table gives the chains of A0 as the layout stitched them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 20 20

   * - Chains
     - Clock
     - Flops
     - In
     - Out
   * - 0 to 6
     - ``clk_core``
     - 1,155
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``clk_axi``
     - 79
     - ``scan_in[7]``
     - ``scan_out[7]``

The chains hold the 7,981 flops of the design and the 183 spare flops.
``make scan-check`` traces the chains in the final netlist and shifts
patterns through them (Juterbog-HDC own checks, section 1). Only the
functional and shift modes are constrained, so capture with ``scan_mode``
high was not timed, and no test patterns were generated.

7. Fill
=======

Metal fill and the density checks are left to the chip. The rows of A0 are
filled with 91,259 filler cells, but the layout carries no metal fill, and
the sign-off of run 25 did not check density. Section 12.4
gives the timing cost of the chip's fill over C0 and the densities that the
layout tool's fill with two sets of rules and the kit's own fill macros
reach. It also gives the sign-off's density rules on a copy of C0 filled by
the kit's macros (run 17), where Metal1 to Metal5, TopMetal1, TopMetal2 and
Activ stay under the kit's global floors.

8. Spares
=========

The spare cells of A0 stand in 366 fixed clusters on a grid of 80 um over
the core, outside the SRAMs and their pin channels (``flow/spares.tcl``),
and take 84,669 um2. The specification, section 7, gives the mix and its
use.
Every spare gate input and each spare flop's D input are tied low, the
flop's reset is tied high, and each spare flop is clocked and stitched into
the chain of its clock.

The following table gives the spare cells of A0.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Cell
     - In each cluster
     - In the block
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1``,
       ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_inv_2``, ``sg13g2_buf_2``,
       ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 of each
     - 366 of each, 5,124
   * - ``sg13g2_sdfrbpq_1``
     - 1 in every second cluster
     - 183, of which 2 on ``clk_axi``
   * - ``sg13g2_tiehi``, for the flop's reset
     - 1 with each flop
     - 183
   * - ``sg13g2_tielo``
     - 5
     - 1,830

Revision A1 is built from these cells (Juterbog-HDC revision A1, metal-only
changes, section 1). A1 takes 38 spare gates and one spare flop
(Juterbog-HDC revision A1, metal-only changes, section 3.2): 8 XOR2, 6
XNOR2, 6 NOR4, 4 NAND4, 4 INV, 2 each of NAND2, O21AI, MUX2 and BUF2, and one
each of NOR2 and A21OI. The A1 layout of run 25 leaves 5,086 spare gates
and 182 spare flops (180 on ``clk_core``, 2 on ``clk_axi``), in all 366
clusters.

9. Revision A1
==============

Revision A1 changes no port and no pin, and only metal layers differ from
A0 (Juterbog-HDC ports and registers, section 5, and Juterbog-HDC revision
A1, metal-only changes, section 1).

The following table gives the differences.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - A0
     - A1
   * - ``STATUS`` [4]
     - reserved, reads 0
     - ``DEC_CHANGED`` (RO), set when the last iteration's decision differs from the one
       before. Only ``CLEAR_STATS`` and a core reset clear it, and it has no interrupt enable.
   * - Accepted pilot phase
     - loaded with every measured phase
     - held when the step exceeds a quarter turn (``|step|`` > 1024)

10. Revision B0
===============

B0 behaves as A1 in the items of section 9. Its figures below come from the
final DEF, netlist and stage logs of run 25, whose final DEF has the hash
364a8755781cd7ca... and netlist b6c6238a005e49c0....

10.1 Outline and pins
---------------------

The die of B0 is 2,363.52 x 1,194.48 um with the origin at its south-west
corner, and its core of 2,343.36 x 1,171.80 um lies 10.08 um inside the
west and east edges and 11.34 um inside the south and north edges, as in A0
(the specification, section 8.3). The SRAM rows keep the order and
orientations of A0. The free stretches for pins lie east of x = 1,969.28 um
on the north edge and east of x = 2,094.88 um on the south edge.

Every pin keeps the port, edge, layer and shape that it has in A0, and only
its position differs. The following table gives the pin spans of both
layouts by edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 33 33

   * - Edge
     - Layer
     - Pins
     - A0, run 25 (um)
     - B0, run 25 (um)
   * - North
     - Metal2
     - 117
     - x = 1,993.44 to 2,369.76
     - x = 1,975.20 to 2,155.68
   * - East
     - Metal3
     - 41
     - y = 168.42 to 1,001.70
     - y = 148.26 to 1,009.26
   * - South
     - Metal2
     - 18
     - x = 2,118.24 to 2,369.76
     - x = 2,100.00 to 2,342.88
   * - West
     - Metal3
     - 18
     - y = 248.22 to 455.70
     - y = 294.42 to 449.82

In B0, ``clk_core`` is at x = 2,155.68 um and ``clk_axi`` at x = 2,010.72
um, the places of release 6.0 that every layout of B0 keeps
(``flow/pins_b0.tcl``). The LEF abstract of section 11 gives every pin.

10.2 Supply
-----------

The supply pins of B0 are vertical TopMetal1 straps, 2.2 um wide, over the
full die height of 0 to 1,194.48 um, with VDD and VSS alternating 25.2 um
apart. The straps start at the same offsets as in A0, and the narrower die
holds one VDD strap fewer. The following table gives the straps in the
final DEF of run 25, which has the straps of run 13.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 14 14

   * - Net
     - Straps
     - Centres (um)
     - Pitch (um)
     - Width (um)
   * - VDD
     - 46
     - x = 48.88 to 2,316.88
     - 50.4
     - 2.2
   * - VSS
     - 47
     - x = 23.68 to 2,342.08
     - 50.4
     - 2.2

The feed rows of section 3.2, at y = 150, 450, 750 and 1,050 um, cross
these straps at 184 points on VDD and 188 on VSS
(``signoff/hdc_b0_power.toml``, whose points match the straps of run 13).
With other rows the points are written anew by ``make b0-power-sources``.
The drop budget of section 3.2 was derived on A0. B0's static drop is
checked by its own sign-off on these points, and in run 25 its worst rail
dropped 0.053% (0.631 mV).

10.3 Clocks
-----------

The clock ports, their relation and the port budgets of sections 4.1 and
4.2 hold for B0, with the budgets counted from the mean arrivals of B0
given below. The trees of B0 are its own, and a chain of 8
``sg13g2_buf_4`` at the root of the ``clk_axi`` tree brings its mean
arrival close to that of ``clk_core``. Synthesis built 74 clock gates in B0
beside the 114 of the RTL, all ``sg13g2_slgcp_1``.

The following table gives the insertion delay of each tree in B0, from
``make clock-report-b0`` on the views of section 11 of B0's layout of run
25. Each corner is timed in a session of its own on the extracted
parasitics. The port sinks of ``clk_axi`` are the registers, and the clock
gates of synthesis, that capture an input or launch an output, and the
tree reaches the earliest of them 0.24 ns before the mean at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 16 16 16

   * - Corner
     - Clock
     - Sinks
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
   * - slow
     - ``clk_core``
     - 73 port registers
     - 1.443
     - 1.508
     - 1.596
   * - slow
     - ``clk_core``
     - 7 SRAMs
     - 1.230
     - 1.331
     - 1.554
   * - slow
     - ``clk_axi``
     - 75 port sinks
     - 1.310
     - 1.547
     - 1.577
   * - typical
     - ``clk_core``
     - 73 port registers
     - 0.924
     - 0.971
     - 1.018
   * - typical
     - ``clk_core``
     - 7 SRAMs
     - 0.787
     - 0.856
     - 0.981
   * - typical
     - ``clk_axi``
     - 75 port sinks
     - 0.815
     - 0.961
     - 0.983
   * - fast
     - ``clk_core``
     - 73 port registers
     - 0.631
     - 0.667
     - 0.691
   * - fast
     - ``clk_core``
     - 7 SRAMs
     - 0.532
     - 0.587
     - 0.658
   * - fast
     - ``clk_axi``
     - 75 port sinks
     - 0.551
     - 0.647
     - 0.665

The ``clk_axi`` tree reaches its port sinks 0.039 ns after the
``clk_core`` tree reaches its own at the slow corner, and 0.010 ns
(typical) and 0.021 ns (fast) before it. The same report gives the margin
for skew that the chip adds between the two ports, with the sign-off's
derates and uncertainty included. The fast corner binds again: the
``clk_axi`` port may lag the ``clk_core`` port by at most 0.149 ns and lead
it by at most 0.209 ns. A chip that must take any of the seven revisions
keeps within 0.141 ns late and 0.198 ns early, A0's and A1's margins (section
4.1); the margins of C0, C1, D0 and C2 are in sections 12.2, 13, 14.3 and
15.3. The following table gives the margin of B0 at each corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk_axi`` port late by at most (ns)
     - ``clk_axi`` port early by at most (ns)
   * - slow
     - 0.411
     - 0.643
   * - typical
     - 0.260
     - 0.359
   * - fast
     - 0.149
     - 0.209

10.4 Resets and scan
--------------------

The resets are used as in section 5. Inside B0 each synchronizer's bypass
multiplexer drives a placed tree with ``sg13g2_buf_4`` leaves and
``sg13g2_buf_8`` above them, and no buffer of a tree drives more than 7
loads. Loads behind an inverter have a tree of their own. The following
table gives the trees, from the stitch log and the final netlist of run 25.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Loads
     - Tree buffers
   * - ``rst_core_n``
     - 1,052, of which 23 behind an inverter
     - 175: 3 and 21 ``sg13g2_buf_8`` and 147 ``sg13g2_buf_4`` in three
       levels, and 4 ``sg13g2_buf_4`` behind the inverter
   * - ``rst_axi_n``
     - 75, of which 21 behind an inverter
     - 13: 2 ``sg13g2_buf_8`` and 8 ``sg13g2_buf_4`` in two levels, and 3
       ``sg13g2_buf_4`` behind the inverter

Scan works as in section 6. In B0, ``scan_en`` drives the test enables of
all 188 clock gates, the 74 of synthesis included, so that the gated flops
shift like the others.
The following table gives the chains of B0 as the stitch stage of run 25
built them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 20 20

   * - Chains
     - Clock
     - Flops
     - In
     - Out
   * - 0 to 6
     - ``clk_core``
     - 1,144
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``clk_axi``
     - 79
     - ``scan_in[7]``
     - ``scan_out[7]``

The chains hold the 7,982 flops of the design and the 105 spare flops.
``make scan-check-b0`` traces and shifts them as ``make scan-check`` does
for A0.

10.5 Spares and fill
--------------------

The spare cells of B0 stand in 367 fixed clusters on the grid of 80 um, in
two kinds that alternate like the squares of a chess board (the
specification, section 8.4), and take 46,683 um2 (spares log of run 25).
Inputs, resets and clocks are tied and connected as in section 8. Every
spare is free, since the changes of A1 are in the RTL of B0. The following
table gives the spare cells, counted in the final DEF of run 13. Run 25's
spares stage placed the same 367 clusters with 105 flops.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Cell
     - In each cluster
     - In the block
   * - compare cluster: ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_inv_2``
     - 1 of each
     - 184 clusters, 920 gates
   * - control cluster: ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``,
       ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 of each
     - 183 clusters, 1,830 gates
   * - ``sg13g2_sdfrbpq_1``
     - 1 in 105 of the control clusters
     - 105, of which 2 on ``clk_axi``
   * - ``sg13g2_tiehi``, for the flop's reset
     - 1 with each flop
     - 105
   * - ``sg13g2_tielo``
     - 2 (compare) or 3 (control)
     - 917

The rows of B0 are filled with 90,121 filler cells (final DEF of run 25).
As in A0, the layout carries no metal fill, and its density was not
checked.

11. Views
=========

``make handoff`` builds the views of each revision that is built into
``build/handoff/a0``, ``build/handoff/a1``, ``build/handoff/b0``,
``build/handoff/c0``, ``build/handoff/c1``, ``build/handoff/d0`` and
``build/handoff/c2``. They are not committed. The views that this section
and sections 12 to 15 describe were built from the layouts of run 25,
which are not released. The views of release 6.0 are built by ``make
handoff`` at that release's commit, from its layouts, before the mends of
the RTL.

The following table gives the views of each revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the block merged with the SRAMs' layouts
   * - LEF abstract
     - outline, pins and blockages
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - Verilog netlist
     - the final netlist
   * - SPEF
     - one for each RC corner
   * - SDC
     - functional and shift modes
   * - ECO record
     - A1 and C1 only, the spare cells that the change uses

C0's, C1's and C2's views are timed at 160 MHz. The SPEF of C0, C1, D0 and
C2 comes from the sign-off's extraction method, and that of A0, A1 and B0
from the layout tool's own extraction.

``make handoff-check`` reads every view back in a session of its own and
writes ``check.txt`` beside the views; ``make signoff`` runs it after
``make handoff``. The following table gives the tool that read each view
and what it held the view to. In run 25 every view of the seven revisions
passed, read back from views built from each revision's final layout of
that run.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - View
     - Read by
     - Check
   * - LEF abstract
     - the router
     - outline, the 194 signal pins against the Liberty model, VDD and VSS
       on TopMetal1, obstructions by layer
   * - Verilog netlist
     - OpenSTA
     - links with the cell and SRAM views at each corner
   * - SPEF
     - OpenSTA
     - every loaded net of the netlist annotated, at each corner
   * - Liberty
     - OpenSTA
     - the model's pins equal the netlist's ports; each port's setup and
       hold slack in a shell around the model lies within 50 ps under and
       5 ps over the flat netlist's, on the same plain constraints
   * - SDC
     - OpenSTA
     - each mode's constraints read on the netlist and parasitics at each
       corner with no warning, and met
   * - GDS
     - KLayout
     - top cell, outline equal to the LEF's, the SRAMs placed as in the
       netlist and drawn down to the base layers
   * - ECO record
     - not read by a tool
     - \-

The following table gives the read-back's figures for each revision in
run 25: the netlist's instances, the least and greatest difference of
model minus flat netlist over the 308 port slacks of all three corners,
and the functional mode's worst setup slack at the slow corner and hold
slack at the fast corner on the views.

========  ===========  ===================  ==================  =================
Revision  Instances    Liberty window (ps)  Setup, slow (ns)    Hold, fast (ns)
========  ===========  ===================  ==================  =================
A0        158,421      -12.5 to +0.5        +0.290              +0.084
A1        158,421      -15.1 to +0.5        +0.290              +0.084
B0        147,568      -8.3 to +1.3         +0.280              +0.109
C0        148,964      -8.2 to +1.4         +0.132              +0.108
C1        148,964      -7.1 to +1.4         +0.132              +0.108
D0        150,390      -14.8 to +1.1        +0.263              +0.116
C2        147,168      -10.4 to +1.5        +0.164              +0.103
========  ===========  ===================  ==================  =================

The setup slack of C0, C1, D0 and C2 on their views equals the sign-off's.
A0's and A1's read +0.290 ns and B0's +0.280 ns against the sign-off's
+0.408 and +0.349 ns, since their SPEF comes from the layout tool's
extraction. In shift mode the hold slack at the fast corner equals the
functional mode's or lies within 1 ps of it, except in D0, where it is
+0.093 ns, D0's hold slack at the sign-off. D0's GDS holds its five SRAMs,
the others seven.

The timing models are written as the block was signed off. The layout
tool's timer, by default, times the inputs of one gate that carry one
signal as switching together, which shortens that gate's least delay; the
sign-off's timer and the read-back time them one by one. Written with that
default, as in release 1.0, the models gave ``s_axi_wstrb[2]`` a hold slack
60 ps (slow), 37 ps (typical) and 26 ps (fast) under the flat netlist's,
where that input reaches two inputs of one AND-OR-invert gate on its way to
a register, and the slow model failed the check. From release 1.1 the
model sessions turn it off, and every port lies within the window at every
corner. A top that wants margin for inputs that switch together adds it on
its own side. On A0 and A1 it is at most 60 ps of hold, at
``s_axi_wstrb[2]``, and the models of B0 were not compared with that
default. The chip's own flat timing with the netlist and SPEF is not
affected.

12. Revision C0
===============

C0 is the block of the 160 MHz grade: ``clk_core`` at 6.25 ns and
``clk_axi`` at 12.5 ns, still from one root and synchronous 2:1, with scan
shift at 50 MHz. It behaves as A1 in the items of section 9 and takes B0's
place in the chip. Its figures below come from the final DEF, netlist, flow
reports and sign-off of run 25, whose final DEF has the hash
1b7974c7bf8af1d1... and netlist 43b7f690266309a3..., except the sign-off's
density rules on the filled GDS of section 12.4, which name run 17.

12.1 Outline, pins and supply
-----------------------------

The outline, core, SRAM rows and supply straps of C0 are those of B0 in
sections 10.1 and 10.2. Its pins are placed from B0's released final DEF
(``flow/pins_c0.tcl``, section 10.1), and ``make pins-c0`` compares C0's
LEF abstract with B0's: in run 25 the outline (2,363.52 x 1,194.48 um) and
all 196 pins, with their 473 shapes, are equal in name, direction, layer
and rectangle. The
same check fails on a pin moved by 0.48 um, on a pin moved to another layer
and on a taller outline (``make test-pins``). C0's feed points are B0's
(``signoff/hdc_c0_power.toml``), and on them the sign-off of run 25 gives
a worst static drop of 0.094% (1.128 mV), under the 0.1% of section 3.2.

12.2 Clocks
-----------

The port budgets of section 4.2 hold for C0 in ns: 2.9 ns on the samples,
3.6 ns on the symbols and header, and 7.1 ns on AXI and the interrupt,
counted from the mean arrivals below. Against the shorter periods they
leave the chip's side less time than at 140 MHz, which the chip's own
budgets must allow for. Each SRAM's clock is taken up the tree so that it
leads its read registers by at least 0.25 ns (the specification, section
9.4), so the SRAMs are clocked earlier than in B0.

The following table gives the insertion delay of C0's trees, from ``make
clock-report-c0`` on the views of section 11 of C0's layout of run 25,
each corner timed in a session of its own. The port sinks of ``clk_axi``
are as in B0 (section 10.3).

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 16 16 16

   * - Corner
     - Clock
     - Sinks
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
   * - slow
     - ``clk_core``
     - 73 port registers
     - 1.544
     - 1.635
     - 1.663
   * - slow
     - ``clk_core``
     - 7 SRAMs
     - 1.294
     - 1.315
     - 1.353
   * - slow
     - ``clk_axi``
     - 75 port sinks
     - 1.411
     - 1.653
     - 1.680
   * - typical
     - ``clk_core``
     - 73 port registers
     - 0.982
     - 1.043
     - 1.066
   * - typical
     - ``clk_core``
     - 7 SRAMs
     - 0.822
     - 0.840
     - 0.867
   * - typical
     - ``clk_axi``
     - 75 port sinks
     - 0.875
     - 1.026
     - 1.045
   * - fast
     - ``clk_core``
     - 73 port registers
     - 0.664
     - 0.706
     - 0.727
   * - fast
     - ``clk_core``
     - 7 SRAMs
     - 0.545
     - 0.570
     - 0.591
   * - fast
     - ``clk_axi``
     - 75 port sinks
     - 0.592
     - 0.690
     - 0.707

The ``clk_axi`` tree reaches its port sinks 0.018 ns after the
``clk_core`` tree reaches its own at the slow corner, and 0.017 ns
(typical) and 0.016 ns (fast) before it. The ``clk_axi`` port may lag the
``clk_core`` port by 0.559 ns (slow), 0.330 ns (typical) and 0.185 ns
(fast), and lead it by 0.752, 0.410 and 0.236 ns, before a crossing
fails.

12.3 Timing
-----------

The following table gives C0's sign-off slack by path class in run 25
(``scripts/slack_classes.py``), setup at the slow corner and hold at the
fast one.

=================================  =========  ========  =======
Path class                         Endpoints  Setup ns  Hold ns
=================================  =========  ========  =======
SRAM read registers                704        +0.340    +0.143
SRAM inputs                        429        +0.807    +0.108
Clock gate enables                 188        +1.278    +0.223
Decision sums and values           1292       +0.132    +0.147
Transform                          896        +0.138    +0.137
Loop products                      192        +0.168    +0.168
Derotator and arctangent           665        +0.336    +0.157
Sample inputs                      18         +1.499    +0.181
Symbol and header outputs          41         +1.519    +0.198
AXI and interrupt ports            106        +1.195    +0.155
Scan ports                         11         +0.998    +0.185
Reset release (recovery, removal)  1038       +1.886    +0.374
Other clk_axi paths                80         +10.960   +0.157
Other clk_core paths               12137      +0.261    +0.127
clk_axi to clk_core                4          +3.830    +0.236
clk_core to clk_axi                0          -         +0.222
port to none                       2          +5.915    -
=================================  =========  ========  =======

12.4 Metal fill
---------------

No revision carries metal fill, and no extraction of the block sees the
chip's fill (section 7). ``make c0-fill-timing`` fills a copy of C0's final
database on Metal2 to TopMetal1, with the platform's rules and with the
project's denser rules, and times each filled copy against the unfilled one
by the same extraction (the specification, section 9.6). ``make
c0-kit-fill`` fills a copy of C0's final GDS on Metal1 to TopMetal1 with the
kit's own fill macros, reads the shapes into a copy of the final database
as fill, and times it the same way. Both ran on C0's layout of run 25,
where ``make c0-kit-fill`` was stopped after the fill, the densities and
the timing, before the sign-off's DRC of the filled GDS, which the table
further below gives from run 17. The following table gives the density
over the core, less the SRAMs' obstructions, in run 25.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Without fill
     - Platform's rules
     - Denser rules
     - Kit's macros
     - Kit's floor
     - Fill added by the kit's macros (um2)
   * - Metal1
     - 24.8%
     - 24.8%
     - 24.8%
     - 24.8%
     - 35%
     - 18,832
   * - Metal2
     - 6.3%
     - 19.5%
     - 36.6%
     - 18.3%
     - 35%
     - 285,845
   * - Metal3
     - 9.2%
     - 23.9%
     - 36.8%
     - 18.2%
     - 35%
     - 218,044
   * - Metal4
     - 13.5%
     - 32.3%
     - 38.8%
     - 24.5%
     - 35%
     - 294,944
   * - Metal5
     - 12.2%
     - 32.3%
     - 39.0%
     - 23.3%
     - 35%
     - 328,041
   * - TopMetal1
     - 8.7%
     - 30.2%
     - 30.2%
     - 25.3%
     - 25%
     - 459,000

The following table gives the change of the worst slack by path group in
run 25.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Check
     - Group
     - Unfilled (ns)
     - Platform's rules
     - Denser rules
     - Kit's macros
   * - setup, slow
     - ``clk_core``
     - 0.039
     - -0.034
     - -0.048
     - -0.019
   * - setup, slow
     - ``clk_axi``
     - 1.154
     - -0.007
     - -0.011
     - -0.003
   * - recovery, slow
     - resets
     - 1.867
     - -0.077
     - -0.099
     - -0.020
   * - hold, fast
     - ``clk_core``
     - 0.109
     - +0.007
     - +0.010
     - +0.003

The unfilled slack of this analysis reads lower than the sign-off's on the
same layout (+0.132 ns), because the layout tool's extraction, which sees the fill,
gives more capacitance than the sign-off's. Only the change is
taken from it. With the denser fill the worst setup endpoints are in the
loop's decision sums, transform and products, and none of the ten worst
loses more than 0.062 ns (``u_loop.u_decide.vlsnr_sum[56]``). With the
kit's fill the ten worst are in the same paths and lose 0.013 to 0.027 ns.
C0's sign-off setup slack, +0.132 ns, holds either cost with about 0.08 ns
to spare, and hold gains from the fill.

The kit's Metal1 macro draws squares of 1 and 3.5 um at 0.42 um from other
Metal1. In run 25 it placed 5,591 squares. In run 17 it placed 5,572, of
which 1,085, all of 1 um, lay in the rows, one more in the core, and the
other 4,486 in the margin between the core and the die's edge. Metal1 over
the rows, which leave out the SRAMs, rises from 24.9 to 25.0% in run 25,
so the kit's own fill leaves Metal1 under its floor as well.

The sign-off's DRC, with the kit's density rules, judged the GDS filled by
the kit's macros (``signoff run signoff/hdc_c0_fill.toml --only drc``, run
17). It counts every layer over the die, 2,823,177 um2 with the SRAMs'
drawn metal, and the window rules over ten windows of 800 um. The main
rules found no marker at the fill. The following table gives every density
rule with its figure. The windows that passed were measured on the filled
GDS outside the sign-off, on the same ten windows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Rule
     - Limit
     - Run 17
     - Result
   * - AFil.g, AFil.g1
     - Activ over the die, 35 to 55%
     - 31.6% (as drawn)
     - AFil.g fails
   * - AFil.g2, AFil.g3
     - Activ in every window, 25 to 65%
     - 30.4 to 32.3%
     - pass
   * - GFil.g
     - GatPoly over the die, at least 15%
     - 21.1% (as drawn)
     - pass
   * - M1.j, M1.k
     - Metal1 over the die, 35 to 60%
     - 27.4%
     - M1.j fails
   * - M2.j, M2.k
     - Metal2 over the die, 35 to 60%
     - 22.0%
     - M2.j fails
   * - M3.j, M3.k
     - Metal3 over the die, 35 to 60%
     - 22.6%
     - M3.j fails
   * - M4.j, M4.k
     - Metal4 over the die, 35 to 60%
     - 22.4%
     - M4.j fails
   * - M5.j, M5.k
     - Metal5 over the die, 35 to 60%
     - 23.1%
     - M5.j fails
   * - M1Fil.h, M1Fil.k
     - Metal1 in every window, 25 to 75%
     - 25.6 to 30.7%
     - pass
   * - M2Fil.h, M2Fil.k
     - Metal2 in every window, 25 to 75%
     - 19.4 to 23.0%
     - M2Fil.h fails in all 10
   * - M3Fil.h, M3Fil.k
     - Metal3 in every window, 25 to 75%
     - 21.9 to 24.3%
     - M3Fil.h fails in all 10
   * - M4Fil.h, M4Fil.k
     - Metal4 in every window, 25 to 75%
     - 20.4 to 23.7%
     - M4Fil.h fails in all 10
   * - M5Fil.h, M5Fil.k
     - Metal5 in every window, 25 to 75%
     - 21.4 to 23.8%
     - M5Fil.h fails in all 10
   * - TM1.c, TM1.d
     - TopMetal1 over the die, 25 to 70%
     - 24.9%
     - TM1.c fails
   * - TM2.c, TM2.d
     - TopMetal2 over the die, 25 to 70%
     - 0.0%
     - TM2.c fails
   * - LBE.i
     - LBE over the die, at most 20%
     - 0.0%
     - pass
   * - Slt.i
     - slits in metal plates over 35 x 35 um, at least 6%
     - no marker on any metal
     - pass

TM2.c fails because the block draws no TopMetal2, which is the chip's.
The other failures are real shortfalls of the block alone. Activ is 31.6%
of the die as drawn, since no Activ fill can go into rows full of filler
cells. Metal1 to Metal5 stay under 35% with the kit's fill, and under 25%
in every window on Metal2 to Metal5. TopMetal1 misses its floor by 0.1
point, because the fill keeps 3.0 um from the die's edge. Without that
keep-out the same macros gave 25.3% over the die in a trial of run 17
that the sign-off did not judge. The kit's extra rules were not run on the
filled copy. The chip's fill, over the block and the rest of the die, and
the chip's density checks must bring every layer but TopMetal2, which the
chip draws, up to the kit's floors.

12.5 Resets, scan and spares
----------------------------

The resets, scan chains and spares of C0 are built as B0's (sections 10.4
and 10.5), on C0's own netlist. The chains hold 1,144 flops each on
``clk_core`` and 79 on ``clk_axi``, under a ``scan_en`` tree of 1,156
buffers, and the 367 spare clusters take 46,683 um2, 5.1% of the cell area
at the spares stage (stitch and spares logs of run 25). ``make scan-check-c0`` traces and shifts the
chains as for B0.

13. Revision C1
===============

C1 is a metal-only respin of C0 and takes C0's place in the chip. Its
outline, pins, SRAM rows, supply straps, clock trees and feed points are
C0's, and ``make pins-c1`` finds C1's LEF abstract equal to C0's in the
outline and all 196 pins with their 473 shapes (run 25). At the ports it
adds ``STATUS`` bit 5 (``PLS_CHANGED``) and ``IRQ_EN`` bits 5 and 4, whose
function the interface document gives (section 6). The figures below come
from C1's build and sign-off of run 25, on C0's layout of that run, whose
final DEF has the hash 7140dbbb699c10fb... and netlist 5dea30670324de43....

The port budgets and the timing of section 12.2 hold. ``make
clock-report-c1`` on C1's views of run 25 gives C0's insertion delays
within 6 ps at every corner, with 77 port sinks on ``clk_axi`` against
C0's 75, and the ``clk_axi`` port may lag the ``clk_core`` port by 0.185
ns or lead it by 0.236 ns at the fast corner before a crossing fails, as
in C0. The new paths reach the
AXI read data and ``irq``. In run 25 they keep at least +1.340 ns of setup
at the slow corner, and the worst setup slack of the AXI ports at the
sign-off goes from C0's +1.195 ns to +1.190 ns. The chip must allow for
that in its own budgets of ``s_axi_araddr``.

C1 takes 30 spare gates and three spare flops, among them both spare flops
on ``clk_axi``, so a later change that needs a ``clk_axi`` register has no
spare flop left. Every other type keeps at least 174 free copies, and 102
spare flops on ``clk_core`` stay free. The ECO record gives the cells that
C1 takes.

``make handoff`` builds C1's views with the ECO record (``eco/c1.rst``), and
``make handoff-check`` reads them back (section 11).

14. Revision D0
===============

D0 is the block of the modem's derivative with fewer memory macros. It has
C1's function, ports and registers at A0's clocks of 140 and 70 MHz, on
five single-port SRAMs in place of seven, and it is laid out on all layers
on an outline of its own (the specification, section 11, and Juterbog-HDC
ports and registers, section 7). The edge and layer of every pin and all
interfaces are those of A0, so the layers of section 2.2, the clock
relation of section 4.1, the port budgets of section 4.2, the resets of
section 5 and scan as in section 6 hold for D0.

The figures below come from the final DEF, netlist and stage logs of run
25, whose final DEF has the hash 47c7a9818c9109dd... and netlist the hash
fe0a4fd4fb0b1b1f....

14.1 Outline, pins and macros
-----------------------------

The die of D0 is 2,314.08 x 1,171.80 um with the origin at its south-west
corner, 49.44 um narrower and 22.68 um lower than B0's. Its core of
2,293.92 x 1,149.12 um holds 304 rows and lies 10.08 um inside the west and
east edges and 11.34 um inside the south and north edges, as in A0
(floorplan log of run 20, the outline that D0 keeps).

The five SRAMs stand in two rows on the core's north and south edges, with
their pins facing the one band of logic between them (the specification,
section 11.5). Each macro keeps a pin channel 40 um deep in front of its
pins, which a placement blockage keeps free of cells. The following table
gives the macros and their channels in the final DEF of run 25, which
writes R0 as N and MX as FS.

.. list-table::
   :header-rows: 1
   :widths: 13 29 9 17 17 15

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
     - Upper right (um)
     - Pin channel, y (um)
   * - ``u_sum0.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - R0
     - 60.96, 1,041.68
     - 657.44, 1,160.46
     - 1,001.68 to 1,041.68
   * - ``u_raw.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - 708.48, 969.12
     - 1,125.12, 1,160.46
     - 929.12 to 969.12
   * - ``u_sum1.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - R0
     - 1,176.00, 1,041.68
     - 1,772.48, 1,160.46
     - 1,001.68 to 1,041.68
   * - ``u_dly.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - MX
     - 251.52, 11.34
     - 1,036.00, 202.68
     - 202.68 to 242.68
   * - ``u_pilot.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - MX
     - 1,277.28, 11.34
     - 2,061.76, 130.12
     - 130.12 to 170.12

Further blockages keep a strip 3 um wide free of cells along the west edge
of every macro and along the north edge of the north row. The n-well of
the 512-word macros reaches their east edge, so a strip 3 um wide is also
kept east of each of them, at x = 1,125.12 to 1,128.12 um beside ``u_raw``
and at x = 1,036.00 to 1,039.00 um beside ``u_dly``. Without it, the PWell
between that n-well and the cells in the nearest sites was narrower than
the kit's rule NW.b1 allows (run 19).

Every pin keeps the port, edge, layer and 0.20 x 0.72 um shape that it has
in A0, and reaches the die edge. The floorplan places the north pins
between x = 1,777.48 and 2,309.08 um, east of ``u_sum1``, and the south
pins between x = 2,066.76 and 2,309.08 um, east of ``u_pilot``. The
following table gives the spans of the pin centres by edge in the final DEF
of run 25 beside those of B0's layout of the same run.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 33 33

   * - Edge
     - Layer
     - Pins
     - B0, run 25 (um)
     - D0, run 25 (um)
   * - North
     - Metal2
     - 117
     - x = 1,975.20 to 2,155.68
     - x = 1,778.40 to 2,292.96
   * - East
     - Metal3
     - 41
     - y = 148.26 to 1,009.26
     - y = 307.02 to 1,000.86
   * - South
     - Metal2
     - 18
     - x = 2,100.00 to 2,342.88
     - x = 2,067.36 to 2,292.96
   * - West
     - Metal3
     - 18
     - y = 294.42 to 449.82
     - y = 258.30 to 589.26

In D0, ``clk_core`` is at x = 2,186.40 um and ``clk_axi`` at x = 1,828.32
um, with ``rst_axi_n`` and ``rst_core_n`` between them at x = 1,912.80 and
1,927.20 um, the places of release 6.0 that every layout of D0 keeps
(``flow/pins_d0.tcl``). The LEF abstract of section 14.6 gives every pin.

14.2 Supply
-----------

The supply pins of D0 are vertical TopMetal1 straps, 2.2 um wide, over the
full die height of 0 to 1,171.80 um, with VDD and VSS alternating 25.2 um
apart from the offsets of A0 (the specification, section 11.6). The
following table gives the straps in the final DEF of run 25.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 14 14

   * - Net
     - Straps
     - Centres (um)
     - Pitch (um)
     - Width (um)
   * - VDD
     - 45
     - x = 48.88 to 2,266.48
     - 50.4
     - 2.2
   * - VSS
     - 46
     - x = 23.68 to 2,291.68
     - 50.4
     - 2.2

The feed rows of section 3.2, at y = 150, 450, 750 and 1,050 um, cross
these straps at 180 points on VDD and 184 on VSS
(``signoff/hdc_d0_power.toml``, written by ``make d0-power-sources``, whose
points match the straps of runs 20 and 25). With other rows the points are written
anew by the same target. The sign-off's static drop check of run 25, on
these straps and feed points, gave 0.059% on VDD and 0.050% on VSS (0.706
and 0.604 mV), under the 0.1% of each rail that section 3.2 gives the
block.

14.3 Clocks
-----------

D0 has 193 clock gates, all ``sg13g2_slgcp_1``. In the final netlist of run
25, 138 of them are instantiated in the RTL and 55 were inferred by
synthesis from register enables, and 6,101 of its 8,002 flops, spares
included, sit behind a gate. A chain of 11 ``sg13g2_buf_4`` at the root
of the ``clk_axi`` tree brings its mean arrival close to that of
``clk_core``.

After the tree is built, each SRAM's clock pin is taken up the tree until
it leads the earliest arrival of its read registers by at least 0.40 ns at
the slow corner (the specification, section 11.7). The following table
gives the leads at the clock tree stage of run 25
(``reports/4_cts_sram_clocks.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 24 20

   * - SRAM
     - Levels taken up
     - SRAM clock (ns)
     - Read registers, earliest (ns)
     - Lead (ns)
   * - ``u_dly``
     - 2
     - 1.335
     - 1.857
     - 0.522
   * - ``u_pilot``
     - 2
     - 1.309
     - 1.889
     - 0.580
   * - ``u_raw``
     - 2
     - 1.257
     - 1.819
     - 0.562
   * - ``u_sum0``
     - 3
     - 1.352
     - 1.767
     - 0.415
   * - ``u_sum1``
     - 2
     - 1.302
     - 1.835
     - 0.533

The following table gives the insertion delay of each tree in D0, from
``make clock-report-d0`` on the views of D0's layout of run 25 (section
14.6). Each corner is timed in a session of its own on the extracted
parasitics. The port sinks of ``clk_axi`` are as in B0 (section 10.3),
and the tree reaches the earliest of them 0.19 ns before the mean at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 16 16 16

   * - Corner
     - Clock
     - Sinks
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
   * - slow
     - ``clk_core``
     - 73 port registers
     - 1.563
     - 1.641
     - 1.693
   * - slow
     - ``clk_core``
     - 5 SRAMs
     - 1.099
     - 1.121
     - 1.150
   * - slow
     - ``clk_axi``
     - 79 port sinks
     - 1.593
     - 1.781
     - 1.846
   * - typical
     - ``clk_core``
     - 73 port registers
     - 0.970
     - 1.024
     - 1.057
   * - typical
     - ``clk_core``
     - 5 SRAMs
     - 0.677
     - 0.696
     - 0.718
   * - typical
     - ``clk_axi``
     - 79 port sinks
     - 0.984
     - 1.103
     - 1.145
   * - fast
     - ``clk_core``
     - 73 port registers
     - 0.635
     - 0.674
     - 0.699
   * - fast
     - ``clk_core``
     - 5 SRAMs
     - 0.437
     - 0.455
     - 0.471
   * - fast
     - ``clk_axi``
     - 79 port sinks
     - 0.663
     - 0.742
     - 0.771

The ``clk_axi`` tree reaches its port sinks 0.140 ns (slow), 0.079 ns
(typical) and 0.067 ns (fast) after the ``clk_core`` tree reaches its own.
The same report gives the margin for skew that the chip adds between the
two ports, with the sign-off's derates and uncertainty included. The fast
corner binds, where the ``clk_axi`` port may lag the ``clk_core`` port by
at most 0.152 ns and lead it by at most 0.330 ns. The following table
gives the margin at each corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk_axi`` port late by at most (ns)
     - ``clk_axi`` port early by at most (ns)
   * - slow
     - 0.493
     - 0.898
   * - typical
     - 0.284
     - 0.525
   * - fast
     - 0.152
     - 0.330

14.4 Resets and scan
--------------------

The resets are used as in section 5. Each synchronizer's bypass multiplexer
drives a planned wire of ``sg13g2_buf_8``, the first beside the
multiplexer, up to the top of a placed tree with ``sg13g2_buf_4`` leaves
and ``sg13g2_buf_8`` above them (the specification, section 11.8). No
buffer of a tree drives more than 7 loads, and loads behind an inverter
have a tree of their own. The following table gives the wires and trees,
from the stitch log of run 25 and the buffers counted by name in its final
netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Reset
     - Loads
     - Wire
     - Tree buffers
   * - ``rst_core_n``
     - 1,053, of which 25 behind two inverters
     - 765 um, 5 ``sg13g2_buf_8``
     - 174: 3 and 21 ``sg13g2_buf_8`` and 147 ``sg13g2_buf_4`` in three
       levels, and 3 ``sg13g2_buf_4`` behind the inverter with 20 loads
   * - ``rst_axi_n``
     - 83, of which 27 behind inverters
     - 73 um, 2 ``sg13g2_buf_8``
     - 12: 2 ``sg13g2_buf_8`` and 8 ``sg13g2_buf_4`` in two levels, and 2
       ``sg13g2_buf_4`` behind the inverter with 14 loads

In D0, ``scan_en`` drives the scan enables of all 8,002 flops and the test
enables of all 193 clock gates, the 55 of synthesis included. The stitch
built its tree of 1,145 buffers in four levels, and after repair 1,251
buffers and inverters carry it in the final netlist of run 25. The
following table gives the chains of D0 as the stitch of run 25 built them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 20 20

   * - Chains
     - Clock
     - Flops
     - In
     - Out
   * - 0 to 6
     - ``clk_core``
     - 1,130 (chains 0 and 3) or 1,131
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``clk_axi``
     - 87
     - ``scan_in[7]``
     - ``scan_out[7]``

The chains hold the 7,902 flops of the design and the 100 spare flops, and
the ``clk_axi`` chain holds 79 flops of the design and the 8 spare flops on
``clk_axi``. ``make scan-check-d0`` traces them in the final and the
stitched netlists of run 25 and shifts patterns through every chain of
both, with no wrong bit.

14.5 Spares and fill
--------------------

The spare cells of D0 stand in 361 fixed clusters on the grid of 80 um, in
B0's two kinds that alternate like the squares of a chess board, and take
45,549 um2, 5.0% of the cell area (spares log of run 25). Inputs, resets
and clocks are tied and connected as in section 8, and every spare is
free. The following table gives the spare gates by cell, counted in the
final DEF of run 25 among the instances named ``spare_*``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell
     - Each compare cluster
     - Each control cluster
     - In the block
   * - ``sg13g2_xor2_1``
     - 1
     - 1
     - 361
   * - ``sg13g2_xnor2_1``
     - 1
     - 1
     - 361
   * - ``sg13g2_nand4_1``
     - 1
     - 0
     - 183
   * - ``sg13g2_nor4_1``
     - 1
     - 0
     - 183
   * - ``sg13g2_inv_2``
     - 1
     - 0
     - 183
   * - ``sg13g2_nand2_1``
     - 0
     - 1
     - 178
   * - ``sg13g2_nor2_1``
     - 0
     - 1
     - 178
   * - ``sg13g2_a21oi_1``
     - 0
     - 1
     - 178
   * - ``sg13g2_o21ai_1``
     - 0
     - 1
     - 178
   * - ``sg13g2_mux2_1``
     - 0
     - 1
     - 178
   * - ``sg13g2_buf_2``
     - 0
     - 1
     - 178
   * - ``sg13g2_buf_4``
     - 0
     - 1
     - 178
   * - ``sg13g2_dlygate4sd3_1``
     - 0
     - 1
     - 178
   * - All gates
     - 5, in 183 clusters
     - 10, in 178 clusters
     - 2,695

Spare flops stand at B0's density of one every 160 um, and every cluster of
the grid's two northern lines and seven eastern columns holds one as well
(the specification, section 11.9). Each flop's clock net, followed to its
root in the final netlist of run 25, gives 92 flops on ``clk_core`` and 8
on ``clk_axi``, the 8 that the stitch moved to ``clk_axi`` after global
placement. The following table gives the spare flops and their ties.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Cell
     - Where
     - In the block
   * - ``sg13g2_sdfrbpq_1``
     - 93 control and 7 compare clusters
     - 100, of which 92 on ``clk_core`` and 8 on ``clk_axi``
   * - ``sg13g2_tiehi``, for the flop's reset
     - 1 with each flop
     - 100
   * - ``sg13g2_tielo``
     - 2 in each compare and 3 in each control cluster
     - 900

Outside the spares, 965 tie cells (74 ``sg13g2_tielo`` and 891
``sg13g2_tiehi``) hold 590 low and 7,127 high loads (stitch log and final
netlist of run 25). The rows of D0 are filled with 94,614 filler cells
(fill log and final DEF of run 25), of which 65,023 are ``sg13g2_fill_8``,
8,593 ``sg13g2_fill_4``, 9,933 ``sg13g2_fill_2`` and 11,065
``sg13g2_fill_1``. As in A0, the layout carries no metal fill.

14.6 Views
----------

``make handoff`` builds D0's views in ``build/handoff/d0`` as for the other
revisions, without an ECO record, and ``make handoff-check`` reads them
back and writes ``check.txt`` beside them. Section 11 gives the checks and
D0's figures of run 25.

15. Revision C2
===============

C2 is the 160 MHz grade within B0's power and replaces C1 in the chip. It
has C1's function, ports and registers at 160 and 80 MHz, with clock gates
on its idle pipelines, and it is laid out afresh on all layers on C0's
outline, SRAM rows and pins (the specification, section 12). The layers,
clock relation, port budgets, resets and scan of sections 2 to 6 hold as
for C0 and C1. The figures below come from C2's final layout of run 25,
laid out by the flow of commit 2b694e2, whose final DEF has the hash
463868a9d085ad8a... and netlist the hash 9891afdd64723709..., and from
that layout's sign-off, views and clock report.

15.1 Power
----------

The sign-off weighs each SRAM clock state by its enables' duties taken as
independent, and so counts too little SRAM power where the enables are
exclusive (the specification, section 11.4). The following table gives
every revision's power with the workload's activity at the typical corner,
as its sign-off figures it and with the SRAM accesses counted as they
happen. Every figure comes from the revision's sign-off of run 25.
``scripts/sram_power.py`` gives the accesses from run 25's activity.

==========  ========  =============  ===============  ============  =====================
Revision    Clock     Sign-off (mW)  Accesses added   Counted (mW)  Goal (mW)
==========  ========  =============  ===============  ============  =====================
A0          140 MHz   49.15          4.82             53.97         none
A1          140 MHz   49.15          4.82             53.97         none
B0          140 MHz   43.05          4.82             47.87         47.0, missed by 0.87
C0          160 MHz   49.07          5.51             54.58         53.7, missed by 0.88
C1          160 MHz   49.07          5.51             54.58         53.7, missed by 0.88
D0          140 MHz   38.30          in the sign-off  38.30         47.0
C2          160 MHz   43.36          in the sign-off  43.36         47.0
==========  ========  =============  ===============  ============  =====================

D0's and C2's sign-off configurations add the accesses themselves, so
their sign-off runs report 38.30 and 43.36 mW. B0, C0 and C1 miss their
goals when the accesses are counted. C2 replaces C1 in the fast grade, at
3.64 mW under B0's budget of 47.0 mW. B0 has no replacement yet. Every
figure leaves out glitch power, since the sign-off's activity comes from a
simulation without cell delays.

15.2 Outline, pins and supply
-----------------------------

C2's outline, core, SRAM rows, pins and supply straps are C0's, and its
feed points are C0's (``signoff/hdc_c2_power.toml``). ``make pins-c2``
compares C2's LEF abstract with C0's: the outline (2,363.52 x 1,194.48 um)
and all 196 pins, with their 473 shapes, are equal.

15.3 Clocks
-----------

C2 has 213 clock gates, all ``sg13g2_slgcp_1``: 138 instantiated in the RTL
and 75 inferred by synthesis. In run 25, 6,197 of its 8,099 flops, spares
included, sit behind a gate, against 4,760 of C1's 8,087. The following
table gives the insertion delay of C2's trees of run 25 from ``make
clock-report-c2`` on the views of section 15.5, each corner timed in a
session of its own.

=========  ============  ==================  ==========  =========  ============
Corner     Clock         Sinks               Least (ns)  Mean (ns)  Greatest (ns)
=========  ============  ==================  ==========  =========  ============
slow       ``clk_core``  73 port registers   1.759       1.881      1.930
slow       ``clk_core``  7 SRAMs             1.475       1.531      1.587
slow       ``clk_axi``   79 port sinks       1.715       1.912      2.008
typical    ``clk_core``  73 port registers   1.104       1.178      1.199
typical    ``clk_core``  7 SRAMs             0.927       0.956      0.989
typical    ``clk_axi``   79 port sinks       1.061       1.183      1.244
fast       ``clk_core``  73 port registers   0.724       0.776      0.799
fast       ``clk_core``  7 SRAMs             0.607       0.623      0.646
fast       ``clk_axi``   79 port sinks       0.718       0.797      0.838
=========  ============  ==================  ==========  =========  ============

The trees are 0.243 ns deeper than C1's at the port registers at the slow
corner (C1's mean 1.638 ns in its clock report of run 25), 0.134 ns at
the typical and 0.069 ns at the fast corner, because every clock gate stands a level above
its registers and the tree balances the free registers to the gated ones.
The chip's clock tree must be balanced to C2's views, which carry these
delays. The ``clk_axi`` tree reaches its port sinks 0.031 ns (slow), 0.005
ns (typical) and 0.021 ns (fast) after the ``clk_core`` tree reaches its
own. The ``clk_axi`` port may lag the ``clk_core`` port by 0.172 ns or
lead it by 0.276 ns at the fast corner, and by 0.482 and 0.772 ns at the
slow corner, before a crossing fails.

The port budgets of section 4.2 hold in ns, counted from these mean
arrivals. In run 25 each SRAM's clock leads the mean of its read registers
by 0.317 to 0.359 ns at the slow corner (``reports/4_cts_sram_clocks.txt``).

15.4 Resets, scan and spares
----------------------------

The reset wires are built as in D0 (section 14.4), with buffers every
250 um kept from repair: 521 um with 4 ``sg13g2_buf_8`` for the core reset
and 61 um with 2 for the AXI reset in run 25. The scan chains hold 1,144 or
1,145 flops each on ``clk_core`` and 87 on ``clk_axi`` (stitch log of run
25), and ``make scan-check-c2`` traces and shifts every chain of the final
netlist. The 367 spare clusters take 47,320 um2, 5.1% of the cell area at
the spares stage, with 114 flops, of which the 8 nearest the AXI registers
are on ``clk_axi``. Every spare flop stands on a leaf of the free
clock and in a scan chain. Unlike C1, C2 therefore has 8 spare ``clk_axi``
registers for a later change.

15.5 Views
----------

``make handoff`` builds C2's views in ``build/handoff/c2`` as for the other
revisions, timed at 160 MHz, and ``make handoff-check`` reads them back.
Section 11 gives the checks and C2's figures of run 25.
