.. ==========================================================================
.. c1.rst  Revision C1 metal-only changes and their spare-cell cost
.. ==========================================================================

=================================================
Juterbog-HDC revision C1, metal-only changes
=================================================

1. Changes
==========

Revision C1 is a metal-only respin of C0 for the 160 MHz grade. Its two
changes are kept as patches against C0's RTL, which is A0's RTL with A1's
patches, and are built in the layout from C0's spare clusters. No instance
is added, moved or resized and no layer below Metal1 changes. The
specification (section 10) gives the plan, and the interface document
(section 6) the function at the ports.

The following table gives the patches.

==============================  ==========================================  =============================================
Patch                           Change                                      Files
==============================  ==========================================  =============================================
``c1_pls_changed.patch``        (a) sticky ``PLS_CHANGED``, ``STATUS`` [5]  ``hdc_header_out.sv``, ``hdc_regs.sv``,
                                                                            ``hdc_axi.sv``, ``hdc.sv``
``c1_irq_enable.patch``         (b) ``IRQ_EN`` [5:4] and ``irq``            ``hdc_axi.sv``
==============================  ==========================================  =============================================

Change (b) reads ``PLS_CHANGED``, so its patch applies after that of (a).

In the take cycle of ``hdc_header_out`` the decision register holds the new
header and ``HEADER`` the previous one, so ``pls_change_evt`` is ``take &
hdr_status_valid & (dec_pls != hdr_status[6:0])``. ``PLS_CHANGED`` is a
core-domain flop in ``hdc_regs``, set by the event and cleared by
``clear_stats`` and the synchronized core reset, with the set winning, as
``DEC_CHANGED`` is. ``IRQ_EN`` widens to six bits, and ``irq`` takes
``{PLS_CHANGED, DEC_CHANGED, STATUS[3:0]} & IRQ_EN``.

2. Spare mapping
================

Both changes are mapped onto the spare types of B0 and C0 (the
specification, section 8.4) and wired from the spare clusters of C0's final
layout. The gate counts leave out the spare flops and the tie cells, which
are listed apart. The nets that a change reads are found in the database
by the register names that synthesis keeps, and each is followed through
buffers and inverters to its source. A net that already has 8 loads, the
cell library's fanout limit, is replaced by the copy of the same polarity in
its buffer tree nearest to the new load.

2.1 Change (a)
--------------

The following table gives the gates of change (a) by their output net, as
wired in run 25. The spare instances come from 12 clusters between the
decision register, ``HEADER`` and the AXI read-data registers.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Instance
     - Cell
     - Output net
   * - ``spare_27_12_xor2_1``
     - ``sg13g2_xor2_1``
     - ``c1_pls_differs_0``
   * - ``spare_28_12_xor2_1``
     - ``sg13g2_xor2_1``
     - ``c1_pls_differs_1``
   * - ``spare_26_12_xor2_1``
     - ``sg13g2_xor2_1``
     - ``c1_pls_differs_2``
   * - ``spare_27_11_xor2_1``
     - ``sg13g2_xor2_1``
     - ``c1_pls_differs_3``
   * - ``spare_27_13_xor2_1``
     - ``sg13g2_xor2_1``
     - ``c1_pls_differs_4``
   * - ``spare_28_13_xor2_1``
     - ``sg13g2_xor2_1``
     - ``c1_pls_differs_5``
   * - ``spare_27_14_xor2_1``
     - ``sg13g2_xor2_1``
     - ``c1_pls_differs_6``
   * - ``spare_27_11_nor4_1``
     - ``sg13g2_nor4_1``
     - ``c1_pls_low_equal``
   * - ``spare_27_13_nor4_1``
     - ``sg13g2_nor4_1``
     - ``c1_pls_high_equal``
   * - ``spare_27_12_nand2_1``
     - ``sg13g2_nand2_1``
     - ``c1_pls_differ``
   * - ``spare_27_13_nand4_1``
     - ``sg13g2_nand4_1``
     - ``c1_pls_change_n``
   * - ``spare_27_12_flop``
     - ``sg13g2_sdfrbpq_1``
     - ``c1_pls_changed``
   * - ``spare_25_13_inv_2``
     - ``sg13g2_inv_2``
     - ``c1_clear_stats_n``
   * - ``spare_24_14_inv_2``
     - ``sg13g2_inv_2``
     - ``c1_core_reset``
   * - ``spare_26_13_nand2_1``
     - ``sg13g2_nand2_1``
     - ``c1_keep_n``
   * - ``spare_26_13_a21oi_1``
     - ``sg13g2_a21oi_1``
     - ``c1_pls_changed_next``
   * - ``spare_24_14_nor4_1``
     - ``sg13g2_nor4_1``
     - ``c1_araddr_low_zero``
   * - ``spare_26_14_nor4_1``
     - ``sg13g2_nor4_1``
     - ``c1_araddr_high_zero``
   * - ``spare_24_14_nand4_1``
     - ``sg13g2_nand4_1``
     - ``c1_status_pair_n``
   * - ``spare_25_14_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_status_pair_read``
   * - ``spare_26_13_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_status_read``
   * - ``spare_27_14_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_read_data_5_status``

``c1_pls_differs_0`` to ``_6`` are XOR2 of ``dec_pls[i]`` and
``hdr_status[i]``. The two NOR4 give equal halves, the NAND2 a difference,
and the NAND4 (``take``, ``VALID`` on two inputs) the complement of the
event. ``c1_pls_changed_next`` is ``~reset & (event | ~clear_stats &
PLS_CHANGED)``. The NOR4 and NAND4 of the address decode take
``s_axi_araddr`` bits 3, 6, 7, 8, then 9, 10, 11, then 4 and 5, for the pair
of words 0x00C and 0x00D, and two MUX2 with one input on the cluster's
tie-low give the pair read and the ``STATUS`` read.

2.2 Change (b)
--------------

C0's synthesis splits the load of ``IRQ_EN`` [3:0]: an inferred clock gate
(``clockgate$_74``) is enabled by the address and ``s_axi_wstrb[0]``, and the
select in front of each D takes ``s_axi_wdata`` when the write is accepted.
The spare flops sit on ``clk_axi`` leaves, so ``c1_irq_enable_load`` ANDs the
gate's enable (``_02052_`` in run 25) with the select (``net4871``). The script checks
that the gate clocks exactly the four ``IRQ_EN`` flops and that the select is
the AND partner of ``s_axi_wdata[0]`` in the ``a22oi_1`` in front of
``IRQ_EN[0]``.

The following table gives the gates of change (b) by their output net.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Instance
     - Cell
     - Output net
   * - ``spare_25_12_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_irq_enable_load``
   * - ``spare_25_14_flop``
     - ``sg13g2_sdfrbpq_1``
     - ``c1_irq_enable_4``
   * - ``spare_28_13_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_irq_enable_4_next``
   * - ``spare_27_14_flop``
     - ``sg13g2_sdfrbpq_1``
     - ``c1_irq_enable_5``
   * - ``spare_27_12_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_irq_enable_5_next``
   * - ``spare_29_14_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_irq_enable_read``
   * - ``spare_26_11_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_read_data_4``
   * - ``spare_29_12_mux2_1``
     - ``sg13g2_mux2_1``
     - ``c1_read_data_5``
   * - ``spare_24_13_a21oi_1``
     - ``sg13g2_a21oi_1``
     - ``c1_irq_low_n``
   * - ``spare_27_14_nand2_1``
     - ``sg13g2_nand2_1``
     - ``c1_irq_pls_n``
   * - ``spare_25_14_nand2_1``
     - ``sg13g2_nand2_1``
     - ``c1_irq_next``

The enable flops' ``RESET_B`` pins move from their clusters' tie-high cells
to ``rst_axi_tree_0_1``, the leaf that resets ``IRQ_EN`` [0], [2] and [3],
which then has 8 loads. Their Q nets keep their
scan chain loads and are renamed ``c1_irq_enable_4`` and ``_5``.

2.3 Gate counts
---------------

Both changes stay under 30 gates. The four gates of the address pair decode
and pair read are counted in change (a), and change (b) reads them. Alone,
change (b) would take 13 gates.

The following table gives the cells of each change.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Change
     - Gates
     - Gates by type
     - Flops and ties
   * - (a)
     - 21
     - 7 ``xor2_1``, 4 ``nor4_1``, 2 ``nand4_1``, 2 ``nand2_1``, 2 ``inv_2``,
       1 ``a21oi_1``, 3 ``mux2_1``
     - 1 ``sdfrbpq_1`` spare flop on ``clk_core``, its ``RESET_B`` on the
       cluster's tie-high, and four gate inputs on tie-low cells
   * - (b)
     - 9
     - 6 ``mux2_1``, 1 ``a21oi_1``, 2 ``nand2_1``
     - 2 ``sdfrbpq_1`` spare flops on ``clk_axi``, and two gate inputs on
       tie-low cells

No repeater and no hold delay was needed.

3. Layout change
================

3.1 Method
----------

``eco/c1_eco.tcl`` runs on C0's final database and writes C1's fill stage to
``build/c1/flow``. C0's final step (``flow/final.tcl`` with C0's settings)
then writes C1's database, DEF, netlist and SPEF there, extracting by the
sign-off's method, and the GDS step merges the cell layouts. The script
follows A1's (Juterbog-HDC revision A1 metal-only changes, section 3): a
free spare gate has an open output, a free spare flop has its D input tied
low and is filed under its clock, each gate takes the free spare of its type
nearest to the mean place of the pins that it joins, and only the changed
nets are routed again, on Metal2 to Metal5. A C0 wire that the router moves
is held as fixed special wiring in the next round, and a spare whose pins a
held wire shuts in is set aside. The reset and tie trees of B0 and C0 are
dont_touch nets, so the script lifts their mark for each edit as it does for
the spares.

In run 25 the fourth round routed clean. The first moved
``u_axi.events_armed`` and ``net6119``, the second found no way into
``spare_24_13_mux2_1`` past them, and the third moved ``_06969_``.

3.2 Nets and wire
-----------------

The change adds 30 nets, one for each gate, and renames the Q nets of the
three spare flops, so 33 nets carry the prefix ``c1_``. No net is removed.
The script routed 107 nets in run 25. C0's 77 nets among them went from
4,238 um to 8,641 um of wire, and the 30 new nets took 4,633 um
(``build/c1/flow/reports/6_1_eco.txt``). The tie cells ``spare_24_14_tie1``
(net ``spare_24_14_low1``), ``spare_25_14_high`` and ``spare_27_14_high`` are
left without a load.

The longest nets of the change are the two enable flops' outputs (537 and
371 um, to their own MUX2, the read-back MUX2, ``irq``'s gates and their scan
loads), the ``IRQ_EN`` read enable (474 um) and the pair read (427 um),
since the nine MUX2 near the AXI registers come from control clusters up to
200 um away.

3.3 Timing
----------

The following table gives the worst slack of the paths through the new nets
in the functional mode, timed by ``make c1-timing`` on the flow's
extraction of C1's final layout (the sign-off's method, the specification,
section 9.5), one corner to a session, on C1's layout of run 25.

========================================  =========  =========  =========  =========
Paths                                     Setup      Hold       Setup      Hold
                                          slow (ns)  slow (ns)  fast (ns)  fast (ns)
========================================  =========  =========  =========  =========
(a) to ``PLS_CHANGED``, every input       +2.993     +0.956     +4.971     +0.318
(a) ``STATUS`` read, read data 5          +1.344     +1.330     +3.744     +0.483
(b) ``IRQ_EN`` [5:4] write                +1.467     +0.657     +3.730     +0.206
(b) ``IRQ_EN`` read, read data 4 and 5    +1.344     +1.120     +3.744     +0.389
(b) ``irq``                               +4.395     +0.803     +5.398     +0.304
(b) AXI reset of ``IRQ_EN`` [5:4]         +10.877    +1.125     +11.730    +0.414
========================================  =========  =========  =========  =========

The following table gives the flow's slack at the new endpoints
(``6_final_endpoints.tsv``) against the sign-off's own timing of the same
layout in run 25 (setup at the slow corner, hold at the fast one).

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Endpoint
     - Check
     - Flow (ns)
     - Sign-off (ns)
     - Flow minus sign-off
   * - ``u_axi.s_axi_rdata[5]``, D
     - setup
     - +1.3445
     - +1.3396
     - +0.0049
   * - ``u_axi.s_axi_rdata[4]``, D
     - setup
     - +1.4270
     - +1.4220
     - +0.0050
   * - ``spare_25_14_flop`` (``IRQ_EN[4]``), D
     - setup
     - +1.4668
     - +1.4618
     - +0.0050
   * - ``spare_27_14_flop`` (``IRQ_EN[5]``), D
     - setup
     - +1.5466
     - +1.5411
     - +0.0055
   * - ``spare_27_12_flop`` (``PLS_CHANGED``), D
     - setup
     - +2.9930
     - +2.9931
     - -0.0001
   * - ``u_axi.irq``, D
     - setup
     - +4.3951
     - +4.3957
     - -0.0006
   * - ``spare_27_12_flop`` (``PLS_CHANGED``), D
     - hold
     - +0.3178
     - +0.3606
     - -0.0428
   * - ``spare_27_14_flop`` (``IRQ_EN[5]``), D
     - hold
     - +0.2059
     - +0.2067
     - -0.0008
   * - ``spare_25_14_flop`` (``IRQ_EN[4]``), D
     - hold
     - +0.2247
     - +0.2255
     - -0.0008
   * - ``u_axi.irq``, D
     - hold
     - +0.3037
     - +0.3035
     - +0.0002

The flow reads the AXI paths about 5 ps over the sign-off. On the hold of
``PLS_CHANGED`` it reads 43 ps under the sign-off, beyond the 0.03 ns of
the specification's section 9.5, on the pessimistic side. The cause was not
traced. The sign-off's slack is the figure that counts, and both sides leave
more than 0.2 ns of hold.

The worst new setup path runs from ``s_axi_araddr[10]`` through C0's
read-data decode and the two MUX2 of the ``STATUS`` and ``IRQ_EN`` reads
to ``u_axi.s_axi_rdata[5]``. In run 25 the flow's worst slack of the whole
layout stays C0's on ``clk_core`` (+0.132 ns setup at the slow corner,
+0.108 ns hold at the fast one), and on ``clk_axi`` goes from +1.200 ns to
+1.196 ns at the slow corner.

4. Equivalence and sign-off
===========================

4.1 Equivalence
---------------

The netlist of C1's final database is proved equal to C1's RTL by ``make
c1-equivalence``, with C1's own synthesis stages as hints, ``scan_en`` held
at 0 and the scan outputs taken off both designs, as for A1. On C1's
final netlist of run 25 the target took 24 s with an exit of 0
(equivalent).

The script's first version took the clock gate's enable alone as the load of
the new enables. The check refused that netlist (not equivalent, a
difference at ``s_axi_rdata[5]`` in its fourth cycle), since the gate's
enable holds the address and strobe but not the accepted write. That is the
target seen to fail on a wrong netlist, and it led to the AND of section
2.2.

4.2 Sign-off
------------

C1 is judged by its own configuration (``signoff/hdc_c1.toml``), which
includes C0's limits, with a frozen table that starts from C0's final DEF.
The following table gives its checks in run 25, on the layout of sections 2
and 3.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result in run 25
   * - ``frozen``
     - pass, 6 of 6 items: placement, base layers, pins, pin order, outline
       and clock tree unchanged against C0's final DEF, 110 nets rerouted
   * - ``equiv``, ``rtl``
     - pass, 6 of 6 and 7 of 7 items, against C1's synthesis and C1's RTL
       with ``scan_en`` at 0
   * - ``slack``
     - pass, 39 of 39 items, both modes at the slow, typical and fast
       corners: +0.132 ns of setup and +0.108 ns of hold, C0's figures
   * - ``electrical``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``crossings``
     - pass
   * - ``routing``, ``antenna``, ``placement``, ``grid``, ``macros``, ``structure``
     - pass, 0 router violations
   * - ``drc``
     - pass, 3 of 3 items, density not checked, SRAM insides not checked
   * - ``lvs``
     - pass, 12 of 12 items, SRAMs as black boxes
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - pass, on C1's RTL and on its synthesized and final netlists (section 6)
   * - ``power``, ``ir``
     - pass, with the workload's activity at 6.25 ns: 49.07 mW against the
       goal of 53.7 mW, and a worst static drop of 0.094%

The sign-off's power leaves out the SRAM accesses as they happen. With
them counted C1 takes 54.58 mW and misses the goal of 53.7 mW by 0.88 mW
(Juterbog-HDC integration notes, section 15.1).

The base layers of C1's GDS equal C0's (``make base-layers-c1``: Activ,
GatPoly, Cont, pSD and NWell), and C1's LEF pins and outline equal C0's
(``make pins-c1``: 196 pins with 473 shapes), both on the layouts of run
25, where the sign-off's ``frozen`` check also found the base layers and
pins unchanged.

5. Building C1
==============

``make c1-rtl`` copies ``rtl/`` to ``build/c1/rtl`` and applies A1's and C1's
patches there, and never writes to ``rtl/``. A patch that no longer applies
stops the build.

The following table gives the targets, which run from the repository root.

======================================================  ==================================================
Command                                                 Result
======================================================  ==================================================
``make c1-bench``                                       ``build/c1/rtl``, ``tb``, ``model``, ``cases`` and ``design.json``
``make c1-synth``                                       ``build/c1/1_synth.v`` and its stages, for equivalence
``make c1-eco``                                         ``build/c1/flow/6_final.odb``, ``.def``, ``.v`` and ``.spef``
``make c1-gds``                                         ``build/c1/flow/6_final.gds``
``make c1-equivalence``                                 the proof of ``build/c1/flow/6_final.v``
``make c1-timing``                                      ``build/c1/flow/reports/c1_paths.txt``
``make signoff-run-c1``                                 the sign-off of ``hdc_c1``
``make base-layers-c1``                                 C1's GDS against C0's below Metal1
``make pins-c1``                                        C1's LEF pins and outline against C0's
======================================================  ==================================================

The layout targets start from C0's final database (``build/c0/flow``), which
``make c0-gds`` rebuilds byte for byte, and ``make signoff`` builds and judges
all five revisions.

6. C1 testbench
===============

The C1 testbench is the A1 testbench carried forward. The A0 bench
``hdc_tb`` takes ``a1_bench.patch`` and then ``c1_bench.patch``, and the
reference model takes ``a1_model.patch`` and then ``c1_model.patch``.
``a1_cases.py`` writes the A1 vectors with the C1 model, and ``c1_cases.py``
then rewrites them in place. The bench still checks at the ports only.

The sign-off allows twelve runs, and the A1 bench already has twelve. C1
therefore adds no run. Its vectors play as a second part of the case
``dec_changed``, and its directed checks follow that case in the run
``dec_changed``. ``c1_design.py`` adds nothing to the A1 ``design.json``.
It stops the build where the run ``dec_changed`` is missing, where the runs
exceed twelve, or where a run does not read ``build/c1/cases``.

The following table gives what ``make c1-bench`` builds, after ``c1-rtl``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Content
   * - ``build/c1/tb/hdc_tb.sv``
     - the A0 testbench with ``a1_bench.patch`` and ``c1_bench.patch``
   * - ``build/c1/model/``
     - the reference model with ``a1_model.patch`` and ``c1_model.patch``,
       and the case generator
   * - ``build/c1/cases/``
     - the A1 vectors rewritten by ``c1_cases.py``, then compared with a
       fresh run of the C1 model (``--check``)
   * - ``build/c1/design.json``
     - the A1 file from ``a1_design.py`` with the C0 clocks (6.25 ns and
       12.5 ns) and the C0 constraints, checked by ``c1_design.py``

The C1 bench is signed off with these commands:

.. code-block:: sh

   make c1-bench
   signoff run signoff/hdc_c1.toml --only lock,design,bench,coverage,mutants

6.1 Reference model
-------------------

A loop that completes its three iterations takes its header in its end
window. The C1 model compares the PLS field of the last iteration's decision
with that of the previous header since the last core reset, and a difference
raises ``PLS_CHANGED`` in that window. The first header after a core reset
and an aborted loop compare nothing. ``PLS_CHANGED`` is read as ``STATUS``
bit 5 with the same six-cycle margin as ``DEC_CHANGED``, and ``CLEAR_STATS``
and a core reset clear it. A read that meets a set or a clear of either bit
is refused as ambiguous.

``IRQ_EN`` reads back bits 5 to 0 under the byte strobes. The model covers
neither ``irq`` nor the AXI reset, and it refuses a set that meets a
``CLEAR_STATS`` because their windows overlap. The bench checks these
directly (section 6.3).

6.2 Cases
---------

``c1_cases.py`` takes every A1 case with its stimulus and writes, adds bit 5
to the mask of every ``STATUS`` read, and writes the C1 model's results. No
A0 or A1 case sets ``PLS_CHANGED``. The case ``dec_changed`` is then rebuilt
from two parts, the A1 case as it stands and the C1 part ``pls_changed``,
with the core reset of 8 cycles and 20 idle cycles between them that the
generator uses for cases of several parts. The generator checks that each
part gives the same results inside the case as alone.

The following table gives the rebuilt case.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Part
     - Cycles
     - Frames
     - Content
   * - A1 ``dec_changed``
     - 56,753
     - 14
     - unchanged stimulus, reads with bit 5 in the mask
   * - C1 ``pls_changed``
     - 85,784
     - 19
     - noiseless frames at phase 0, ``PAY_LEN`` 1,900, ``SEG_LEN`` 475,
       weight 16, a ``STATUS`` read (bits 0 to 5 and 9) after every loop
       and after every write or reset, and ``IRQ_EN`` writes and reads at
       the end

The whole case takes 142,565 cycles and gives 32 headers.

The frames of the C1 part carry PLS fields P (0x1B), Q (0x10) and R (0x50),
and VL-SNR fields A (0x38) and B (0x33). P and Q differ in the codeword
index. R is Q with its second PLS block turned over (bit ``b``), so on sums
that hold Q a frame of R works on that block alone. The sums then hold
3 Q + k R, and the decision turns to R only at the fourth frame of R, where
the second block's sum changes sign. The first two frames of R turn that
block by half a turn in the second iteration and back in the third, which
sets ``DEC_CHANGED``, and at the third the two PLS candidates tie and the
smaller index (Q) wins. ``CLEAR_SUMS`` is written about 200 cycles before the
frames that must decide their own field at once.

The following table gives the steps of the C1 part and the ``STATUS``
value that the read after each step expects (bits 0 to 3 are the A0 events,
which the core reset between steps 18 and 19 leaves).

.. list-table::
   :header-rows: 1
   :widths: 7 25 7 7 9 45

   * - Step
     - Frame or event
     - Bit 5
     - Bit 4
     - ``STATUS``
     - Check
   * - 1
     - P A, first after a core reset
     - 0
     - 0
     - 0x208
     - ``HEADER`` ``VALID`` low, no compare
   * - 2
     - P A
     - 0
     - 0
     - 0x208
     - same header
   * - 3
     - ``CLEAR_SUMS``, P B
     - 0
     - 0
     - 0x208
     - VL-SNR field alone changes
   * - 4
     - ``CLEAR_SUMS``, P B at amplitude 40
     - 0
     - 0
     - 0x208
     - confidence alone changes (0x1C to 0x11)
   * - 5
     - ``CLEAR_SUMS``, Q B
     - 1
     - 0
     - 0x228
     - PLS change between two frames
   * - 6
     - Q B
     - 1
     - 0
     - 0x228
     - sticky
   * - 7
     - Q, not B
     - 1
     - 1
     - 0x238
     - ``DEC_CHANGED`` set beside it
   * - 8
     - ``STATUS`` written with 0x30
     - 1
     - 1
     - 0x238
     - a write of 1 leaves both bits
   * - 9
     - ``CLEAR_STATS``
     - 0
     - 0
     - 0x208
     - clears both bits
   * - 10 to 12
     - R B, R B, R B
     - 0
     - 1
     - 0x218
     - the sums still decide Q
   * - 13
     - R B
     - 1
     - 1
     - 0x238
     - set once the frames of R outweigh the old sums
   * - 14
     - ``CLEAR_STATS``
     - 0
     - 0
     - 0x208
     - cleared
   * - 15
     - ``CLEAR_SUMS``, Q B aborted after two iterations
     - 0
     - 0
     - 0x20D
     - no header, so no compare, although both decisions differ from
       ``HEADER``
   * - 16
     - R B, fresh (``CLEAR_SUMS`` in the aborted frame)
     - 0
     - 0
     - 0x20F
     - same PLS field as the last header
   * - 17
     - ``CLEAR_STATS``
     - 0
     - 0
     - 0x20F
     - clears ``ITER_MIN`` after the aborted loop
   * - 18
     - ``CLEAR_SUMS``, Q B
     - 1
     - 0
     - 0x22F
     - set again
   * - 19
     - Q B, cut by a core reset after its loop
     - 0
     - 0
     - 0x20F
     - cleared by a core reset
   * - 20
     - R B, first after the core reset
     - 0
     - 0
     - 0x20F
     - ``VALID`` low, no compare, although R differs from the last header
   * - 21, 22
     - ``CLEAR_SUMS``, Q B, then Q B
     - 1
     - 0
     - 0x22F
     - set again after the reset
   * - 23
     - Q, not B
     - 1
     - 1
     - 0x23F
     - both bits set
   * - 24
     - ``STATUS`` written with 0x30
     - 1
     - 1
     - 0x23F
     - kept, and kept to the end of the case

After step 24, ``IRQ_EN`` is written with all ones (read 0x3F), with 0 under
strobes 0b1110 (read 0x3F), with 0x10 under strobe 0b0001 (read 0x10) and
with 0 (read 0).

6.3 Runs
--------

The eleven other runs replay the C1 vectors and check what they check in
A1, with these changes:

- the bench's register model keeps ``IRQ_EN`` bits 5 to 0, so the
  ``registers`` run expects 0x3F after a write of all ones,
- the bench follows ``PLS_CHANGED`` from the header port, setting it at a
  ``hdr_valid`` pulse whose ``hdr_pls`` differs from the previous pulse
  since the last core reset and clearing it at a ``CLEAR_STATS`` write and a
  core reset. Its ``STATUS`` reads check bit 5 against that state, except
  within 8 cycles of a set or clear, and after a command written by a reset
  sweep until the next set, ``CLEAR_STATS`` write or core reset.

In ``axi_reset`` the first own frame after the workload replay changes the
PLS field (0x35 after the workload's last header), so ``STATUS`` must read
0x220 after the AXI reset of the tail, where A1 reads 0x200.

``dec_changed`` replays the rebuilt case and then runs the directed checks
of the following table. ``irq`` is sampled 3 ``clk_axi`` cycles after the
write that it follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Expected
   * - end of the case
     - ``STATUS`` bits 5 and 4 set
   * - ``STATUS`` written with 0xF
     - ``STATUS`` 0x230 exactly
   * - ``IRQ_EN`` 0, 0x10, 0x20, 0xF
     - ``irq`` 0, 1, 1, 0
   * - ``IRQ_EN`` 0x30, then 0 under strobes 0b1110
     - ``IRQ_EN`` 0x30, ``irq`` 1
   * - AXI reset alone
     - ``STATUS`` 0x230, ``IRQ_EN`` 0, ``irq`` 0; then ``IRQ_EN`` written
       with all ones reads 0x3F and ``irq`` is 1
   * - core reset alone, ``IRQ_EN`` 0x30
     - ``STATUS`` 0x200, ``IRQ_EN`` 0x30, ``irq`` 0
   * - first own frame after the core reset (kind 1)
     - ``STATUS`` 0x208
   * - kind 2 frame
     - ``STATUS`` 0x238, ``HEADER`` as the bench decodes it
   * - ``IRQ_EN`` 0x30, 0, 0x20 with both bits set
     - ``irq`` 1, 0, 1
   * - ``CLEAR_STATS`` with ``IRQ_EN`` 0x20
     - ``STATUS`` 0x200, ``irq`` 0
   * - ``CLEAR_STATS`` at offsets -2 to 2 from the take
     - ``STATUS`` [5:4] 11, 11, 10, 00, 00, and exactly one offset with 10

The own frames run on a committed layout of 16 payload symbols without
pilots at weight 12. Kind 1 carries PLS 0x5A with its VL-SNR blocks
(0x2B) at amplitude 120. Kind 2 carries PLS 0x27 and the complemented
VL-SNR codeword at amplitude 64. On the sums of a kind 1 frame, kind 2
decides its own PLS field in every iteration, and its VL-SNR blocks turn by
half a turn and back, so it sets ``DEC_CHANGED`` at the last decision load
and ``PLS_CHANGED`` at the take in the next cycle. Its payload values are
not checked because its header phase ends at half a turn.

Each case of the offset sweep writes ``CLEAR_SUMS``, plays a kind 1 frame,
clears both bits, and plays a kind 2 frame with a ``CLEAR_STATS`` written in
a planned cycle. The take cycle is the cycle before ``hdr_valid``. The
command level rises at the handshake edge and the core's pulse follows one
core cycle later (the command path that A0 to C1 share), so a handshake 2
cycles before ``hdr_valid`` puts the pulse into the take cycle (offset 0).
The bench measures the delay from the start of frame to ``hdr_valid`` on
the first own frame and places each frame so that the handshake falls on a
``clk_axi`` edge. It stops the run unless the handshake comes in the planned
cycle and ``hdr_valid`` in the planned cycle of every frame. The
coincidence is also seen at the ports. Only a clear in the take cycle can
clear ``DEC_CHANGED``, set one cycle earlier, and keep ``PLS_CHANGED``, so
the offset that reads 10 is the take cycle, and the bench requires it at
offset 0 and at no other. The last own frame follows the sweep, so that
the figures read the statistics of a complete loop.

6.4 Results
-----------

The C1 bench was signed off (lock, design, bench, coverage and mutants) on
the C1 RTL built from the A1 and C1 patches, in run 17. All five checks
passed. The verdict was partial, because the other checks were not run.

The following table gives each run in run 17 (Verilator 5.046, one thread,
``clk_core`` at 6.25 ns). The times are the wall times that Verilator
printed, and they vary with the load of the machine. The sign-off counted
18.7 s of RTL simulation for the twelve runs (``rtl_simulation_s``).

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 18 14 10

   * - Run
     - Result
     - Time
     - Samples per cycle
     - Latency min to max
     - Iterations min
     - Fill max
   * - workload
     - pass
     - 0.4 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - gaps
     - pass
     - 0.4 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - framing
     - pass
     - 0.5 s
     - 0.9952
     - 1900 to 1900
     - 3
     - 36
   * - pilots
     - pass
     - 0.7 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - sums
     - pass
     - 0.9 s
     - 1.0000
     - 1900 to 1900
     - (left out)
     - 36
   * - reset
     - pass
     - 0.3 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - registers
     - pass
     - 0.6 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - axi_reset
     - pass
     - 3.5 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - core_reset
     - pass
     - 7.6 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - commit_sof
     - pass
     - 0.9 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - hold
     - pass
     - 0.5 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36
   * - dec_changed
     - pass
     - 2.3 s
     - 1.0000
     - 1900 to 1900
     - 3
     - 36

C1 thus shows a payload latency of exactly 1,900 cycles, three completed
iterations per frame and a ``FILL_MAX`` of 36, against 56 allowed. In
``dec_changed`` the offset sweep printed this line:

.. code-block:: text

   NOTE CLEAR_STATS from -2 to 2 cycles after the take, STATUS [5:4]: -2:11 -1:11 0:10 1:00 2:00

The following table gives the coverage and mutant figures of run 17.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Bar
   * - lines of the C1 RTL
     - 98.91 % (1,355 of 1,370)
     - 90 %
   * - branches of the C1 RTL
     - 98.07 % (610 of 622)
     - 90 %
   * - mutants over all modules
     - 27 of 30 caught
     - 26 of 30
   * - mutants in control logic
     - 19 of 20 caught
     - 14 of 20
   * - mutants surviving
     - ``u_loop.u_decide.pair_valid`` stuck at 1, ``u_loop.read_slot``
       never reset, an inverted term of ``u_accum.sum1_en``, and the inverted
       condition ``best_done & best_vlsnr`` of ``u_loop.u_decide.vlsnr_result``
     -

The survivors are the four of A1 and C0. Every line and branch that C1
adds was covered. One mutant fell in the logic that C1 adds,
``u_regs.pls_changed`` stuck at 0 (mutant 11), and ``dec_changed`` caught
it. No mutant fell in the ``IRQ_EN`` or ``irq`` logic.

6.5 Failure on a wrong design
-----------------------------

Each new check was run once on a design that must fail it, with the C1
bench and vectors of ``build/c1``, in Verilator 5.046 outside the sign-off,
built with the sign-off's options and run with the sign-off's plusargs. The
wrong designs are the C0 RTL and copies of the C1 RTL with one change. All
twelve runs were run on each design. Reads are numbered from 0 across the
case, so read n of the C1 part (n of 20 or more) follows step n - 19.

The following table gives the results.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Design
     - Run
     - Result
   * - C0 RTL
     - ``dec_changed``
     - fail: the reads of steps 5 to 8, 13, 18 and 21 to 24, the
       ``IRQ_EN`` reads, and the directed checks (sweep 01 01 00 00 00),
       31 mismatches
   * - C0 RTL
     - ``registers``
     - fail: ``IRQ_EN`` reads 0xF where 0x3F is due, 55 mismatches
   * - C0 RTL
     - ``axi_reset``
     - fail: ``STATUS`` 0x200 after the AXI reset of the tail
   * - C0 RTL
     - the nine other runs
     - pass
   * - C1, compare without ``VALID``
     - ``dec_changed``
     - fail: A1 steps 1 to 6 and 15 to 18 and the A1 part's last read, C1
       steps 1 to 4 and 20, and the first own frame after the core reset,
       17 mismatches; nine other runs fail too
   * - C1, VL-SNR field added to the compare
     - ``dec_changed``
     - fail: A1 steps 8 to 11, C1 steps 3 and 4
   * - C1, confidence added to the compare
     - ``dec_changed``
     - fail: C1 steps 2 to 4 and 10 to 12 among 21 mismatches; seven other
       runs fail
   * - C1, compare at every decision load instead of the take
     - ``dec_changed``
     - fail: A1 step 11, C1 steps 10 to 12, 15 (aborted loop) and 16, and
       the sweep (00 at offset 0)
   * - C1, ``PLS_CHANGED`` set one cycle late
     - ``dec_changed``
     - fail: the sweep reads 10 at offsets 0 and 1
   * - C1, ``CLEAR_STATS`` wins over a set
     - ``dec_changed``
     - fail: the sweep reads 00 at offset 0, so no offset reads 10
   * - C1, a core reset does not clear ``PLS_CHANGED`` (the flop starts at 0)
     - ``dec_changed``
     - fail: C1 steps 19 and 20, ``STATUS`` 0x220 and ``irq`` 1 after the
       directed core reset; ``reset`` fails too, from its random start
   * - C1, bit 5 not in ``irq``
     - ``dec_changed``
     - fail: ``irq`` 0 with only enable 5 set, twice
   * - C1, bit 4 not in ``irq``
     - ``dec_changed``
     - fail: ``irq`` 0 with only enable 4 set
   * - C1, ``IRQ_EN`` written without regard to the strobes
     - ``dec_changed``
     - fail: the read after the write under strobes 0b1110 (0 for 0x3F),
       the directed read and ``irq``; ``registers`` fails too
   * - C1, the AXI reset leaves ``IRQ_EN`` [5:4]
     - ``dec_changed``
     - fail: ``IRQ_EN`` 0x30 and ``irq`` 1 after the AXI reset;
       ``registers`` and ``axi_reset`` fail too

The eleven other runs passed on the C1 RTL with the A1 expectations, except
``registers`` (``IRQ_EN`` width) and ``axi_reset`` (bit 5 after the tail),
which needed the changes of section 7.3.

6.6 Limits
----------

The following are not checked by the C1 bench:

- a PLS change caused by a decision error at low SNR, because every frame of
  the C1 part is noiseless,
- a write of 1 to ``STATUS`` bit 5 in the cycle in which the bit sets,
- ``CLEAR_STATS`` farther than 2 cycles from the take, other than by the
  vector reads, which keep at least 40 cycles away,
- the take cycle apart from ``DEC_CHANGED``. The sweep finds it as the
  cycle after the one in which ``DEC_CHANGED`` sets, and the one-cycle depth
  of the command path was read in the RTL. A fault that moved both bits by
  the same number of cycles would fail the check at offset 0, but the bench
  could not tell it from a different depth of the command path,
- bit 5 in the reads of the reset sweeps that follow a command written by
  the sweep, and in any bench read within 8 cycles of a header pulse or a
  ``CLEAR_STATS``,
- the C1 logic at gate level, because the sign-off's gate-level simulation
  needs the C1 netlist and was not run, and the sign-off's goals check, which
  needs the C1 layout, was not run either. The bench figures of run 17 meet
  the goals of the C0 limits by value.

The C1 part has no case of its own. It plays only inside ``dec_changed``,
which now takes 142,565 cycles instead of 56,753.

7. Open points
==============

The figures of sections 2 and 3 come from C0's final database of run 25
and C1's layout made from it in the same run. C0's targets rebuild that database byte for byte. A later C0 database needs
``make c1-gds`` and a new sign-off run, and the instances, rounds and wire
lengths can then differ.

The slack of the changed paths in section 3.3 comes from the flow's own
timing sessions, not from the sign-off's timer, and covers the functional
mode at the slow and fast corners. The sign-off's slack check covers both
modes at every corner.
