.. ==========================================================================
.. README.rst  Revision A1 metal-only changes and their spare-cell cost
.. ==========================================================================

=================================================
Juterbog-HDC revision A1, metal-only changes
=================================================

1. Changes
==========

Revision A1 is a metal-only respin of A0. Its two changes are kept as
patches against the A0 RTL and are built in the layout from the spare
clusters, so that no instance is added, moved or resized and no layer below
Metal1 changes. Each patch applies alone, and both apply together in either
order.

The following table gives the patches.

==========================  ==========================================  =============================================
Patch                       Change                                      Files
==========================  ==========================================  =============================================
``a1_step_hold.patch``      (a) pilot phase hold on a large step        ``hdc_reest.sv``
``a1_dec_changed.patch``    (b) sticky ``DEC_CHANGED``, ``STATUS`` [4]  ``hdc_loop.sv``, ``hdc_regs.sv``,
                                                                        ``hdc_axi.sv``, ``hdc.sv``
==========================  ==========================================  =============================================

1.1 Pilot phase hold
--------------------

The load enable of the accepted pilot phase is gated when the step held in
the step register is larger than a quarter turn, ``|step| > 1024``. A step of
exactly +1024 or -1024 is accepted. The step is the 12-bit wrapped step from
the previous measured phase, so the previous measured phase still follows
every measurement and the block after a held one is measured from the held
block's own phase. A held block writes its tag with the previously accepted
phase into the pilot phase table.

The test decodes the step register bits directly
(``step[11] ? ~step[10] : step[10] & (step[9:0] != 0)``) rather than the
magnitude used for ``STEP_MAX``, so that it reads only register outputs, which
the A0 netlist keeps by name.

For a frame's first pilot block the step is taken from ``phi_hdr``, and a held
first block writes the last accepted phase of the previous frame (0 after a
core reset), because the accepted-phase register is not reloaded at a start
of frame.

1.2 Decision change status
--------------------------

At the last iteration's load of the decision register (``dec_last`` with
``dec_load``) the register's input, the new PLS and VL-SNR fields (13 bits),
is compared with its output, the previous iteration's decision. The
confidence is not compared. A difference sets the sticky bit ``DEC_CHANGED``,
a core-domain flop in ``hdc_regs``. It reads as ``STATUS`` bit 4, which reads 0
in A0.

``DEC_CHANGED`` is cleared by ``CLEAR_STATS`` and by a core reset, and a set
wins over a clear in the same cycle, as for ``FILL_MAX`` and ``ITER_MIN``. The
AXI domain reads the flop directly, so its reset enters through D. A write to
``STATUS`` does not clear it, an AXI reset alone leaves it, and it does not
reach ``irq``.

2. Gate counts
==============

2.1 Method
----------

The A0 RTL, each patch alone and both together were synthesized with the
flow's synthesis script (slow corner library, technology LEF, same polarity,
kept registers and the flow's dont-use list). The changed modules were also
synthesized alone with the same settings and a clock of 7.142 ns (14.284 ns
for ``hdc_axi``). In both, the totals move by far more than the change itself,
in either direction, because synthesis restructures unrelated logic.

The following table gives the cell totals, in which registers are included.

========================================  ========  ========  ========
Synthesis                                 A0        A1        Change
========================================  ========  ========  ========
Whole design, patch (a)                   45,864    45,827    -37
Whole design, patch (b)                   45,864    45,902    +38
Whole design, both patches                45,864    45,822    -42
``hdc_reest`` alone, patch (a)            2,368     2,371     +3
``hdc_loop`` alone, patch (b)             25,242    25,227    -15
``hdc_regs`` alone, patch (b)             303       309       +6
``hdc_axi`` alone, patch (b)              491       496       +5
========================================  ========  ========  ========

Only one register is added in the whole design (``u_regs.dec_changed``), and
every other register name is the same in A0 and A1. In the whole-design
netlists, the logic cone of the 12 accepted-phase registers grows from 30 to
38 cells with patch (a), and the cone of ``u_regs.dec_changed`` has 25 cells, 20
of them used by nothing else.

Each change's own logic was therefore synthesized alone, with the A0 nets
that it reads as ports, once with the flow's library and once restricted to
the spare cell types. A mapping by hand onto the spare types was proven equal
to the patch's function by a SAT miter, which fails as it should on a mapping
with one input moved.

2.2 Cells of each change
------------------------

The following table gives the change's own cells by type. The gate count
leaves out the flop and tie cells, which are listed after the gates.

==================================  =====  ==========================================================
Change and mapping                  Gates  Cells
==================================  =====  ==========================================================
(a) flow library                    7      2 nor4, 2 a21oi, 1 nand3, 1 nor2, 1 nor2b
(a) spare types, synthesis          13     7 nor2, 3 nand2, 2 a21oi, 1 inv_2
(a) spare types, by hand            13     6 nor2, 5 nand2, 1 mux2, 1 inv_2
(b) flow library                    22     7 xor2, 6 xnor2, 2 nand4, 2 nor4, 1 nand3, 1 nand2b, 1 a21o,
                                           1 a21oi, 1 inv_1, plus 1 dfrbpq_1 and 1 tiehi
(b) spare types, synthesis          34     13 xor2, 10 nor2, 5 nand2, 4 inv_2, 2 a21oi, plus 1 dfrbpq_1
                                           and 1 tiehi
(b) spare types, by hand            29     13 xor2, 9 nor2, 4 nand2, 2 mux2, 1 a22oi, plus 1 scan flop
==================================  =====  ==========================================================

The hand mappings reuse A0 nets and give both polarities of the accepted-phase
enable, because the A0 enable of each of the 12 accepted-phase registers is an
a22oi that takes ``measure_done`` and its complement. Synthesis of (b) alone
builds its own ``dec_load & dec_last`` and the inverters of the clear and the
reset, which the hand mapping takes from A0.

The following table gives the A0 nets that the hand mapping of (b) takes.

================================  ==============================================
A0 net                            Found in the A0 netlist as
================================  ==============================================
``dec_load & dec_last``           the D input of ``u_header_out.hdr_valid``
``~clear_stats``                  an inverter on ``u_regs.clear_stats``
``~rst_n`` (core)                 an inverter on the core reset synchronizer
``STATUS`` word decode            the decode that gates ``CORE_READY`` into bit 9
``s_axi_arready``, read-data D    the read handshake flop, the D net of bit 4
================================  ==============================================

The read-data term takes two MUX2. One forms the ``STATUS`` decode AND
``s_axi_arready`` with its other input tied low, and the other passes
``DEC_CHANGED`` to the D net of read-data bit 4 while ``STATUS`` is read, which
is correct because bit 4 reads 0 in A0. The spare flop's ``RESET_B`` needs a high level, from a tie-high net nearby
or from an ``inv_2`` on the cluster's tie-low, so (b) takes 29 or 30 gates.
These nets must be found again in the frozen A0 netlist.

3. Spare cover
==============

The following table gives the content of each spare cluster, as placed on an
80 um grid.

=============================  =======  ============================================
Cell                           Count    Use in these changes
=============================  =======  ============================================
``sg13g2_nand2_1``             1        NAND2
``sg13g2_nor2_1``              1        NOR2
``sg13g2_xor2_1``              1        XOR2
``sg13g2_mux2_1``              1        MUX2, or XOR2 with ``inv_2`` on one input
``sg13g2_a21oi_1``             1        a21oi, or NAND2 or NOR2 with inputs tied
``sg13g2_a22oi_1``             1        a22oi, or NAND2 or NOR2 with inputs tied
``sg13g2_inv_2``               1        INV
``sg13g2_buf_2``               1        BUF, for the 12-load enables of (a)
``sg13g2_sdfrbpq_1``           0 or 1   the ``DEC_CHANGED`` flop, every second cluster
=============================  =======  ============================================

Change (a) needs 11 NAND2 or NOR2 functions, one MUX2 and one INV, which three
clusters hold, and a BUF for each enable polarity if the 12 loads need one.
In the current A0 placement four clusters lie within 90 um of the step and
accepted-phase registers.

Change (b) is bound by its 13 XOR2. A cluster gives one XOR2, and a second
from its MUX2 and ``inv_2``, so the compare draws on at least seven clusters.
Eight clusters lie within 120 um of the decision registers in the current A0
placement, four of them with a flop. The read-data mux pair comes from the
clusters at the north edge, where four lie within 90 um of the read-data
register. The two changes lie about 470 um apart and share no cluster.

4. Checks
=========

Both changes were checked by directed simulation in testbenches that are not
part of the repository. The A1 RTL cases ran in the simulator and in
Verilator with the same results, and the other rows in Verilator. Change (a) ran on ``hdc_reest`` alone, with
the arctangent replaced by a model that returns set phases. Change (b) ran on
``hdc_loop``, ``hdc_regs`` and ``hdc_axi`` together, with the decision unit's
results forced for each iteration while the loop made ``dec_load`` and
``dec_last`` itself, and ``STATUS`` was read over AXI.

The following table gives the results. Each check was also run once on a
design or an expectation that must fail, to show that it can.

==========  ==========================================  ==========  ========  ======
Change      Design and expectation                      Checks      Passed    Failed
==========  ==========================================  ==========  ========  ======
(a)         A1 RTL, hold expected                       38          38        0
(a)         A1 netlist of ``hdc_reest``, hold expected  38          38        0
(a)         A0 RTL and netlist, no hold expected        38          38        0
(a)         A0 RTL, hold expected                       38          32        6
(b)         A1 RTL                                      15          15        0
(b)         A1 RTL without ``dec_last`` in the compare  15          11        4
==========  ==========================================  ==========  ========  ======

The cases of (a) are 19 pilot blocks in three frames: steps of +1023, +1024,
+1025, -1023, -1024 and -1025, the same across phase 0, a step of -2048, a
block after each hold, a held first block of a frame, and the sequence 0,
100, 100, 100 degrees. Each block checks its table entry and
``STEP_MAX``. The cases of (b) are a change at the last load, changes only at
earlier loads (also from the previous frame's decision), a change of the
confidence alone, single-bit changes in the PLS and the VL-SNR field, the bit
held over a frame without a change, ``CLEAR_STATS``, a core reset, an AXI reset
alone, a W1C write of bit 4 and a loop aborted after a change at its second
load.

In the 0, 100, 100, 100 degree sequence (1138 of 4096) only the first 100
degree block is held, and the next one is accepted because its step from the
previous measured phase is 0.

5. Building A1
==============

``eco/Makefile.inc`` copies ``rtl/`` to ``build/a1/rtl`` and applies the patches
there, and never writes to ``rtl/``. A patch that no longer applies stops the
build. ``A1_PATCHES`` selects the patches, so that each can be built alone.

The following table gives the targets, which run from the repository root.

======================================================  ==================================================
Command                                                 Result
======================================================  ==================================================
``make -f eco/Makefile.inc a1-rtl``                     ``build/a1/rtl`` with both patches
``make -f eco/Makefile.inc a1-rtl A1_PATCHES=PATCH``    ``build/a1/rtl`` with the patch ``PATCH`` alone
``make -f eco/Makefile.inc a1-synth``                   ``build/a1/1_synth.v`` and ``build/a1/reports/``
======================================================  ==================================================

The file can also be included by the top-level ``Makefile``, after
``tools/tools.mk``.

6. Open points
==============

The spare mapping has not been timed, routed or checked for equivalence
against the A1 RTL in a layout. The A0 nets of section 2.2 were found in the
synthesized A0 netlist and must be found again in the frozen one. Change (b)
was not simulated at gate level. The repository's bench compares with the A0
reference model, which has no A1 behaviour, so it cannot check A1. On the A1
RTL its pilot cases (``steps``, ``late``, ``saturation``, ``sof``, ``layout``,
``reset``, ``commit_sof``) give other payload symbols than on the A0 RTL, as the
hold expects, and the other cases give the same results.
