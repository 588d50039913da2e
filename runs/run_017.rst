.. ==========================================================================
.. run_017.rst  Revision C1 on C0's routes, slack agreement, kit's fill
.. ==========================================================================

=====================================================================
Run 17: revision C1, C0's slack agreement and the kit's metal fill
=====================================================================

1. Run
======

C1 was built on C0's final database of run 16, which ``make c0-gds``
rebuilds byte for byte, with ``make c1-all`` at 8 threads: C1's RTL and
bench from the patches, its synthesis for the equivalence hints, the ECO
script and C0's final step, and the GDS. Each version was judged by ``make
c1-equivalence`` and ``make c1-timing``, then by a sign-off run of the
layout checks (``--only`` without the bench, 39 minutes), a bench run
(lock, design, bench, coverage and mutants) and a whole sign-off run that
recorded C1's figures. The own checks of C1 (scan, four-state, base layers,
pins, hand-off views and their read-back, clock report) ran on the same
build. Beside it, run 17 looked into the two findings of the release 3.0
review: the slack agreement of C0 in runs 15 and 16, and the kit's own
metal fill over C0.

2. C1's layout change
=====================

The first version of the script wired the new ``IRQ_EN`` flops' MUX2 select
to the enable of the clock gate that clocks ``IRQ_EN`` [3:0]. Equivalence
refused it:

::

    [eqcheck] Found difference for PO: s_axi_rdata[5] (index 0)
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

Its counterexample loads ``IRQ_EN[5]`` in a cycle with the ``IRQ_EN``
address and ``s_axi_wstrb[0]`` but no accepted write. C0's synthesis splits
the load between the clock gate (address and strobe) and a select in front
of each D (the accepted write), so the gate's enable alone is not the load.
The script now takes the select as the AND partner of ``s_axi_wdata[0]`` in
the ``a22oi_1`` in front of ``IRQ_EN[0]`` and ANDs it with the gate's enable
in a spare MUX2, which takes change (b) from 8 to 9 gates. The second
version is equivalent to C1's RTL (exit 0, 62 s).

Each version routed clean in its third round. The first round moved
``u_loop.u_decide.best_index[5]``, which the next rounds hold, and the
second found no way into ``spare_26_11_mux2_1`` past it, which was set
aside. An earlier edit stopped on the reset tree, whose nets are dont_touch
in B0 and C0 (``ODB-0373``), so the script lifts that mark for each edit as
it does for the spares.

The following table gives the spare cells that C1 takes, by kind, from
the free spares that the script found in C0's final database.

============================  ======  ==========  ==========
Cell                          Free    Change (a)  Change (b)
============================  ======  ==========  ==========
``xor2_1``                    367     7           0
``xnor2_1``                   367     0           0
``nor4_1``                    184     4           0
``nand4_1``                   184     2           0
``inv_2``                     184     2           0
``nand2_1``                   183     2           2
``a21oi_1``                   183     1           1
``mux2_1``                    183     3           6
``nor2_1``, ``o21ai_1``       183     0           0
``buf_2``, ``buf_4``          183     0           0
``dlygate4sd3_1``             183     0           0
``sdfrbpq_1``, ``clk_core``   103     1           0
``sdfrbpq_1``, ``clk_axi``    2       0           2
============================  ======  ==========  ==========

The layout keeps C0's 58,156 cells and 994,716 um2. The following table
gives the sign-off's slack by path class (``scripts/slack_classes.py``),
setup at the slow corner and hold at the fast one, of C0 in run 16 and of
C1 in run 17.

=================================== ========= ========= ========= ========= ========= =========
Path class                          C0 ends   C0 setup  C0 hold   C1 ends   C1 setup  C1 hold
=================================== ========= ========= ========= ========= ========= =========
SRAM read registers                 704       +0.304    +0.118    704       +0.304    +0.118
SRAM inputs                         429       +0.853    +0.103    429       +0.854    +0.103
Decision sums and values            1292      +0.165    +0.134    1292      +0.165    +0.134
Transform                           896       +0.156    +0.122    896       +0.156    +0.122
Loop products                       192       +0.170    +0.142    192       +0.170    +0.142
Derotator and arctangent            665       +0.380    +0.156    665       +0.380    +0.156
Sample inputs                       18        +1.946    +0.124    18        +1.946    +0.124
Symbol and header outputs           41        +1.507    +0.200    41        +1.501    +0.200
AXI and interrupt ports             107       +2.119    +0.153    109       +1.286    +0.152
Scan ports                          11        +1.663    +0.142    11        +1.663    +0.143
Reset release (recovery, removal)   1048      +1.772    +0.376    1050      +1.760    +0.377
Other clk_axi paths                 83        +11.048   +0.153    82        +11.047   +0.152
Other clk_core paths                12298     +0.236    +0.128    12299     +0.236    +0.128
clk_axi to clk_core                 4         +4.219    +0.228    4         +4.213    +0.230
clk_core to clk_axi                 4         +4.831    +0.225    5         +4.327    +0.226
port to none                        2         +5.772    -         2         +5.768    -
=================================== ========= ========= ========= ========= ========= =========

The new paths enter the AXI ports, where the worst setup slack goes from
+2.119 to +1.286 ns (``s_axi_araddr`` through the pair decode and three MUX2
to ``s_axi_rdata[5]``). The two enable flops add two reset endpoints and
``PLS_CHANGED`` one crossing from ``clk_core`` to ``clk_axi``. Every other
class keeps C0's slack within 12 ps, and the worst of the layout stays
C0's: +0.156 ns of setup in the transform and +0.103 ns of hold.

3. C1's sign-off
================

The layout run passed every check that it ran:

::

    SIGNOFF PARTIAL hdc_c1 (not signed off): 20 passed; not run: lock, design,
    bench, coverage, mutants, gatesim, size, power, ir, rebuilt, levels, goals,
    faults, record

The bench run passed lock, design, bench, coverage and mutants (27 of 30
and 19 of 20, the survivors of A1 and C0), and the ECO record gives its
figures (section 6). The whole run then signed C1 off and wrote its 18
figures into ``runs/signoff.csv``:

::

    PASS  frozen       6 of 6 items passed, 367 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=9.9472e+05 wire_length_um=2.7561e+06 power_mw=48.985
             period_ns=6.25 setup_slack_ns=0.15571 hold_slack_ns=0.10318 ...
    SIGNOFF PASS hdc_c1: 30 passed; not applicable: rebuilt, levels, faults, record

Its goals held no cell added, removed, moved or resized, and C0's area and
power goals (994,716 um2 and 48.98 mW at 160 MHz, against 1,000,000 um2
and 53.7 mW). The signal wire grew by 8,880 um (0.3%) over C0's. At the new endpoints the flow reads the port paths about 22 ps under the
sign-off and the hold of ``PLS_CHANGED`` 41 ps under it, beyond the 0.03 ns
of C0's agreement rule on the pessimistic side, with every new endpoint
above +0.2 ns of hold at the sign-off (the ECO record, section 3.3); the
cause was not traced. On the sign-off's 200 worst endpoints C1's flow
agrees within 7 ps, as C0's does. The clock report of C1's hand-off views gives the
crossing margins of C0 within 1 ps (``clk_axi`` may lag by 0.143 ns and
lead by 0.229 ns at the fast corner).

4. The kit's metal fill over C0
===============================

``make c0-kit-fill`` ran the kit's fill macros on a copy of C0's final GDS
(753 s for the fill, the reading as fill and the timing, 902 s for the
sign-off's DRC with the density rules). Metal1 over the rows went from
24.9% to 25.0% with 1,085 squares of 1 um, so Metal1 stays under the kit's
floor of 35% with the kit's own fill too. The sign-off's density rules
failed on Metal1 to Metal5 (22.0 to 27.4% of the die), on the windows of
Metal2 to Metal5 (19.4 to 24.3%), on TopMetal1 (24.9%), on Activ as drawn
(31.6%) and on TopMetal2 (0%), which the block never draws:

::

    FAIL  drc          3 of 15 items passed, 902 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2Fil.h: 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
                 coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The kit's fill is thinner than the platform's rules on Metal2 to TopMetal1
and costs 0.018 ns of setup at the slow corner, against 0.039 ns for the
denser rules. The integration notes (section 12.4) give every rule's figure
and the slack by group. The layouts of the revisions do not change.

5. C0's slack agreement in runs 15 and 16
=========================================

Run 15 recorded C0's flow within 3 ps of the sign-off for setup (worst at
``u_raw0.q[13]``) and within 10 ps for hold. Run 16 recorded 7 ps for both
(worst at ``u_sum1.q[3]`` and ``u_axi.cfg_pay_len[0]``) on the same final
DEF (``736007ba...``). Neither side moved. Run 15's figure was taken on
build 1, the build before the pins were placed at B0's places and the reset
bound was set to 6.1 ns. The final layout's agreement was first measured in
run 16, and its figure of 7 ps is the right one for that layout.

Both tables name every endpoint in the same way. The flow's table and the
sign-off's timing of run 16 hold the same 17,794 setup and 17,788 hold
endpoints, and every name on one side is found on the other. No name is
escaped, bus bits keep plain brackets, and SRAM pins read
``u_sum0.u_macro/A_DIN[23]`` on both sides. Where a sign-off endpoint is
missing from the flow's table, ``scripts/slack_agreement.py`` stops with
exit 2 ("is not in"), so no pair is dropped. Run 16's record gives the
register names without their cell suffix and pin (``u_sum1.q[3]`` for
``u_sum1.q[3]$_DFFE_PP_/D``).

Neither table moves on the final layout. ``flow/final.tcl`` was run again
on a copy of ``6_1_fill.odb`` with C0's settings (``FLOW_SETTINGS`` set to
``flow/setup_c0.tcl``) at 4, 2 and 1 threads. The three endpoint tables are
byte for byte the table of run 16, which was written at 8 threads, and the
SPEF files differ from run 16's in their ``*DATE`` line only. Two sign-off
runs with ``--only slack`` (``-j 4`` and ``-j 2``) gave slack lines equal,
line for line, to run 16's at both corners, with +0.1557 ns of setup and
+0.10318 ns of hold.

Build 1 was built again from c402930 in a folder of its own, with
``flow/pins.tcl`` placing the pins and the reset bound at 6.2 ns, the value
before review finding C7. It gave the flow's setup slack of +0.139 ns,
994,476 um2 of cells and the sign-off's +0.139 ns of setup and +0.103 ns
of hold, which is run 15's row for build 1. Its agreement is run 15's
printout, line for line:

::

    check   endpoints  mean_ns worst_ns  worst endpoint (flow minus sign-off)
    setup         200   -0.001   -0.003  u_raw0.q[13]$_DFFE_PP_/D
    hold          200   -0.000   -0.010  u_sum0.u_macro/A_DIN[23]
    PASS: within 0.030 ns

The final layout gives, in run 16 and in every re-run above:

::

    check   endpoints  mean_ns worst_ns  worst endpoint (flow minus sign-off)
    setup         200   -0.001   -0.007  u_sum1.q[3]$_DFFE_PP_/D
    hold          200    0.001    0.007  u_axi.cfg_pay_len[0]$_DFFE_PP_/SCD
    PASS: within 0.030 ns

The two layouts put different endpoints among the sign-off's 200 worst. On
the final layout ``u_raw0.q[13]`` ranks 285th for setup and
``u_sum0.u_macro/A_DIN[23]`` 609th for hold, so neither is compared. The
final layout's 200 worst setup endpoints include the read registers of
``u_sum1`` and ``u_raw1``, on which the flow reads up to 7 ps under the
sign-off. Its 200 worst hold endpoints include 17 registers fed from input
ports (``smp_i``, ``smp_q`` and ``scan_in``), on which the flow reads 7 ps
over. Build 1's 200 worst held the read registers of ``u_raw0``, at 3 ps
at most, and one SRAM data pin of ``u_sum0`` at 10 ps for hold. Every
figure here is well inside the 0.03 ns of the specification, section 9.5.
The specification's sentence was first written for "the trial layouts of
run 15" (commit 634414c) and widened to "C0's layouts of run 15" in
191f525, and run 15's record gives the figure "on every build" next to
build 1's printout.

The following table gives the agreement of each pair of tables that was
compared.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 8 10 8 10

   * - Layout
     - Flow's table
     - Sign-off's timing
     - Setup worst (ps)
     - Setup endpoint
     - Hold worst (ps)
     - Hold endpoint
   * - Build 1, as recorded in run 15
     - run 15
     - run 15
     - -3
     - ``u_raw0.q[13]``
     - -10
     - ``u_sum0.u_macro/A_DIN[23]``
   * - Build 1, built again (DEF ``065b0232...``)
     - run 17, 4 threads
     - run 17, ``-j 4``
     - -3
     - ``u_raw0.q[13]``
     - -10
     - ``u_sum0.u_macro/A_DIN[23]``
   * - Final (``736007ba...``)
     - run 16, 8 threads
     - run 16
     - -7
     - ``u_sum1.q[3]``
     - +7
     - ``u_axi.cfg_pay_len[0]``
   * - Final
     - run 17, 4, 2 and 1 threads
     - run 16
     - -7
     - ``u_sum1.q[3]``
     - +7
     - ``u_axi.cfg_pay_len[0]``
   * - Final
     - run 16
     - run 17, ``-j 4`` and ``-j 2``
     - -7
     - ``u_sum1.q[3]``
     - +7
     - ``u_axi.cfg_pay_len[0]``

The agreement script has three gaps that no run above fell into. A slack
of ``nan`` on either side drops out of every comparison, and the check
passes. The flow table's corner column is not read, so setup slacks
labelled with the fast corner pass. An endpoint given twice in the flow's
table keeps its last slack, where the sign-off's side keeps the smaller.
Each was seen to pass with exit 0 on a copy of run 16's table. The change
in ``slack_agreement.patch`` takes only finite slacks, requires the slow
corner for setup and the fast one for hold, stops on a second line for an
endpoint, reads a short sign-off line as unreadable, and stops where the
sign-off has fewer endpoints than ``--count``. It adds three bad inputs to
``tests/slack_agreement/run.py``. With the change the test passes all 7
cases on run 16's tables and the agreement of run 16 is unchanged. The
committed script exits 0 on the 3 new cases, and the test then reports 4
of 7.

Outside the 200 worst endpoints the two sides differ more, mainly on port
paths. Over all endpoints of the final layout, 68 setup endpoints (67 of
them output ports) and 52 hold endpoints (49 output ports) differ by more
than 0.03 ns, the largest at ``scan_out[7]`` with 146 ps under the
sign-off for setup and 72 ps under for hold. In build 1 the registers fed
from input ports differed by up to 36 ps for setup and 22 ps for hold.
Every endpoint over 0.03 ns, in either layout, keeps at least 1.03 ns of
setup slack or 0.199 ns of hold slack at the sign-off, so none of them
enters the 200 worst. Their cause was not traced.

The following were not checked:

- The trials t1 to t3 were not built again, since their settings were not
  committed, so run 15's "from t3 on" stays unconfirmed for t3.
- The flow's final timing was not run at 8 threads here. Run 16's table,
  written at 8 threads, stands for it.
- Build 1 was rebuilt at 4 threads, and its reset bound of 6.2 ns comes
  from review finding C7. Run 15 recorded no hash of build 1's DEF to
  compare with.
- Which of the two changes after build 1 (the pin places or the reset
  bound) brought the read registers of ``u_sum1`` into the 200 worst was
  not separated.
- The per-endpoint differences on the SRAM read paths and the port paths
  were not traced to their parts of the path.

6. Not checked
==============

- C1's bench plays its cases inside ``dec_changed`` (the sign-off allows
  twelve runs), and the ECO record lists what that bench leaves out
  (section 6.6).
- The kit's extra DRC rules were not run on the filled copy, and the
  fill's TopMetal1 keep-off of 3.0 um from the die's edge leaves TopMetal1
  0.1 point under its floor.
