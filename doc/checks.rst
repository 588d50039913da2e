.. ==========================================================================
.. checks.rst  Own checks of floorplan, scan shift and unknown outputs
.. ==========================================================================

=========================
Juterbog-HDC own checks
=========================

1. Design
=========

The sign-off command neither traces the scan chains nor runs a four-state
simulation, so the block carries two checks of its own. Each prints one line
a check and closes with ``N passed, N failed``. Each exits non-zero on any
failure, and a check that cannot run (a missing netlist or RTL file, a
simulator error, a time-out) counts as failed. Neither target rebuilds a
netlist: both read a copy of what the flow last wrote.

The following table gives the checks on the final netlists of run 25, in
which ``make signoff``'s steps ran ``scan-check`` and ``xcheck`` on every
revision's final layout, and ``scan-check`` of the full-layer revisions on
the stitched netlist as well. The times are wall times. The tests of the
checks give their results of run 8 (a clean checkout of commit a2b9d8d),
on A0's netlist of that run; they were not run in run 25.

=====================  =========  ==========================================================  ========
Target                 Result     Figures in run 25                                           Time (s)
=====================  =========  ==========================================================  ========
``scan-check``         34 passed  A0: chains of 1,155 flops each on ``clk_core`` and 79 on       4.0
                                  ``clk_axi`` (8,164) in both netlists, as the stitch
                                  reported; 2,342 shift cycles, 0 wrong bits
``scan-check-a1``      17 passed  A1's final netlist: A0's chains, 0 wrong bits                  5.0
``scan-check-b0``,     34 passed  chains of 1,144 flops each and 79 (8,087) in both              4.0
``scan-check-c0``                 netlists; 2,320 shift cycles, 0 wrong bits
``scan-check-c1``      17 passed  C1's final netlist: C0's chains, 0 wrong bits                  2.0
``scan-check-d0``      34 passed  chains of 1,130 or 1,131 flops and 87 (8,002) in both          4.0
                                  netlists; 2,294 shift cycles, 0 wrong bits
``scan-check-c2``      34 passed  chains of 1,144 or 1,145 flops and 87 (8,099) in both          4.0
                                  netlists; 2,322 shift cycles, 0 wrong bits
``xcheck`` and the     28 passed  on each of the seven final netlists and its RTL: 3,992         2.0
six revision targets   each       cycles checked in each design, 0 unknown; 169
                                  ``sym_valid`` cycles, 1 ``hdr_valid``, 4 AXI responses
``test-scan-check``    1 passed   run 8: 4 faults caught: chain 2 traced to 399 flops, 739     \-
                                  flops on no chain, 778 wrong bits on chain 2, chain 5
                                  unknown
``test-xcheck``        1 passed   run 8: ``s_axi_bvalid`` unknown in 86 cycles from the        \-
                                  release, ``s_axi_awready`` and ``s_axi_wready`` in 64, 3
                                  of 4 responses
=====================  =========  ==========================================================  ========

2. Floorplan check
==================

``check-floorplan`` reads the placed and stitched DEF (``3_2_stitch.def``) with
the flow's settings and holds it to the floorplan of the specification,
section 7. For B0 (``make b0-check-floorplan``) it reads B0's settings over
A0's, so that B0's outline and its two kinds of spare cluster are the
reference, and in run 14 it passed all nine items on B0 (53.3% utilization,
367 clusters at 4.9% of the cell area, neighbours at most 78 um apart). ``test-check-floorplan`` runs it on a broken DEF
(``tests/check_floorplan/bad.def``) and passes only when all seven faults in
it are reported. Both run in CI.

The following table gives the items.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Passes when
   * - utilization
     - cells and SRAMs over the core lie between 1 point under and 4 points
       over the planned 52%
   * - outline
     - the core is 2:1 within 10%
   * - sram rows
     - the seven SRAMs stand in the three rows, order and orientations of the
       floorplan table
   * - keep-outs
     - every SRAM channel and middle-row gap carries its placement blockage,
       and no cell stands in one
   * - pins
     - every port is on the edge and layer that the interface gives
   * - layers
     - signals end at Metal5, the grid is on Metal1, Metal5 and TopMetal1, and
       nothing is on TopMetal2
   * - scan chains
     - eight chains run from ``scan_in`` to ``scan_out`` with every scan flop once,
       each on one clock, and none ends on a synchronizer's first stage
   * - scan_en tree
     - every scan enable hangs on the ``scan_en`` buffer tree, at a fanout of 8
       at most
   * - spares
     - every cluster holds the full mix, fixed and tied, the clusters are at
       most 80 um apart and take at least 3% of the cell area, and spare flops
       sit on both clocks

The outline was sized at 52% on the first synthesis and then frozen, so the
window is measured from that plan. One point under it allows synthesis to
shrink the logic a little. Four points over it cover what is added before
the check reads the placement: the spare clusters (3.0 points), the
``scan_en`` tree and the port buffers. The clock trees, the hold and repair
buffers and the antenna diodes come after the check and are not held to it.

The following table gives the utilization at each stage, from the flow's
stage logs and summaries of run 8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Utilization
     - Source
   * - Floorplan, with spares
     - 52.83%
     - ``2_4_spares.log``
   * - Placed and stitched
     - 54.34%
     - ``place_summary.txt``, ``check-floorplan``
   * - Final, without fillers
     - 57.32%
     - ``6_final_summary.txt``

3. Strict antenna check
=======================

The sign-off's antenna check and the kit's antenna deck both pass a gate
whose net has a diode of any size, or a driver that only a higher metal
joins, and the SRAMs' pins carry no antenna figures. A net into an SRAM can
then break the antenna rule in the GDS while both pass. ``antenna-strict``
derives a stricter copy of the kit's deck in ``build/antenna_strict``, in
which only a diode of more than 0.16 um2 on the net clears its gates, runs it
on the merged GDS of each revision side by side (KLayout, 4 threads each) and
fails on any marker. It exits 2 when it cannot run: a missing GDS, a kit deck
without the lines that it changes, a crash, a time-out (90 minutes) or a
report without a ratio rule for each routing layer. It is a step of ``make
signoff`` from release 1.1 on; release 1.0 was built and signed off without
it, and the check then ran as a target of its own on run 8's GDS.

``test-antenna-strict`` runs the check on a copy of A0's GDS with its 1,429
antenna diodes taken out, which must fail, and on a missing GDS, which must
fail as unable to run.

The following table gives the results. The GDS files of run 8 were checked
on their own; run 11 ran the check inside ``make signoff``, on layouts whose
DEF and netlists equal run 8's.

.. list-table::
   :header-rows: 1
   :widths: 34 14 38 14

   * - GDS
     - Result
     - Markers
     - Time
   * - A0, run 8
     - pass
     - 0
     - 11 min
   * - A1, run 8
     - pass
     - 0
     - 11 min
   * - A0, run 11
     - pass
     - 0
     - 15 min
   * - A1, run 11
     - pass
     - 0
     - 15 min
   * - A0, run 14
     - pass
     - 0
     - 15 min
   * - A1, run 14
     - pass
     - 0
     - 15 min
   * - B0, run 14
     - pass
     - 0
     - 13 min
   * - A0 without its antenna diodes
     - fail
     - 36: 4 on Metal3 and 8 each on Metal4, Metal5, TopMetal1 and
       TopMetal2, in the cumulative ratio rule Ant.b
     - 11 min
   * - missing GDS
     - cannot run
     - \-
     - 0 min

Each run took 4 threads. The run 8 files were checked beside the sign-off
runs of run 10, run 11 ran A0 and A1 side by side after its sign-off runs,
and run 14 ran the three revisions side by side. In run 25 the check
passed with 0 markers in 31 rules on the GDS of all seven revisions of that
run, in 10 to 18 minutes each.


4. Checks of revision C0
========================

C0 carries three checks of its own beside the checks above, which it passes
as B0 does (``make c0-check-floorplan``, ``scan-check-c0``, ``xcheck-c0``
and ``antenna-strict-c0``). Each exits 1 on a difference and 2 on an input
that it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Check
     - Results in run 25
   * - ``slack-agreement-c0``
     - the flow's final slack of each of the sign-off's 200 worst endpoints, setup at the slow corner and hold at the fast one, within 0.03 ns of the sign-off's (the specification, section 9.5)
     - pass on the final layout: setup within 6 ps (mean -1 ps), hold within 3 ps
   * - ``pins-c0``
     - the outline and every pin's name, direction, use, layer and rectangle in C0's LEF abstract equal B0's
     - pass: 196 pins with 473 shapes
   * - ``c0-fill-timing``
     - metal fill on a copy of the final database with two rule sets, filled and unfilled copies extracted and timed alike, table of the change (integration notes, section 12.4)
     - written: -0.048 ns of setup with the denser rules, -0.034 ns with the platform's
   * - ``c0-kit-fill``
     - the kit's fill macros on a copy of the final GDS, the shapes read into a copy of the database as fill and timed as above, and the sign-off's DRC with the kit's density rules on the filled GDS (integration notes, section 12.4)
     - the fill, densities and timing written: -0.019 ns of setup; stopped before the sign-off's DRC of the filled GDS, whose verdict is run 17's: the density rules fail on Metal1 to Metal5, TopMetal1, TopMetal2 and Activ

``test-slack-agreement`` runs the agreement on copies of the flow's slacks
with every setup slack 0.05 ns better (must fail), and with the slow
corner's endpoints left out, a slack that is no number, the worst setup
slack given as nan, the setup slacks labelled with the fast corner and
an endpoint given twice (each must fail as unable to run). ``test-pins`` runs the pin compare on copies of B0's LEF
with one pin moved 0.48 um north, one pin moved to TopMetal1 and the
outline 0.42 um taller (each must fail), and on a LEF cut off before its
pins (unable to run). The fill table's script was seen to fail on a
truncated worst-path file and on a missing group file.

5. Checks of revision C1
========================

C1 passes the checks of C0 that apply to a layout change (``scan-check-c1``,
``xcheck-c1`` against C1's RTL, and ``antenna-strict-c1``), and three of its
own. Each exits 1 on a difference and 2 on an input that it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Check
     - Results in run 25
   * - ``base-layers-c1``
     - every layer below Metal1 of C1's GDS equals C0's
     - pass: Activ, GatPoly, Cont, pSD and NWell equal
   * - ``pins-c1``
     - the outline and every pin of C1's LEF abstract equal C0's
     - pass: 196 pins with 473 shapes
   * - ``c1-timing``
     - the worst setup and hold slack of each group of new paths on the flow's extraction, at the slow and fast corners (the specification, section 10.4)
     - written: +1.344 ns of setup and +0.206 ns of hold at worst
   * - ``scan-check-c1``
     - the chains of C1's final netlist, the three spare flops among them
     - 17 passed: chain 7 traced through 79 flops, 0 wrong bits
   * - ``xcheck-c1``
     - no control output unknown after reset, on C1's RTL and final netlist
     - 28 passed

The base-layer compare and the pin compare are A1's and C0's scripts, whose
tests (``test-base-layers``, ``test-pins``) were seen to fail on a wrong
input.

C1 has no placement of its own, so its floorplan check is C0's
(``c0-check-floorplan`` on C0's placed and stitched DEF), and the sign-off's
``frozen`` check holds C1's placement, pins, outline and clock tree to C0's
final DEF. The floorplan check is not made for a final DEF. Run on C0's and
C1's in run 17, it failed three of its nine items on both: the utilization,
which then counts the filler cells, the scan chains, and the spares (C0's
spare share over a cell area with fillers, and C1's wired spares as
untied inputs). The cause of the scan chain item was not traced.

6. Checks of revision D0
========================

D0 passes the floorplan, scan, four-state and strict antenna checks of
the other full-layer revisions (``d0-check-floorplan`` with D0's row table
of the specification, section 11.5, ``scan-check-d0``, ``xcheck-d0``,
``antenna-strict-d0``) and the following checks of its own, each of which
exits 1 on a miss. The following table gives them with their results in
run 25 and the bad input that each was seen to fail on.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Target
     - Check and result in run 25
     - Seen to fail on
   * - ``d0-assertions``
     - the one-port wrappers' and the accumulator's RTL checks: silent on
       D0's RTL, firing on four copies with a wrong schedule; 6 of 6
     - D0's RTL with the delay line written in phase 3, and a copy with
       the checks deleted
   * - ``d0-abort-sweep``
     - D0's ports against C1's, cycle by cycle, with starts of frame from
       H + 1,560 to H + 1,602 and at the iteration seams, ``CLEAR_SUMS``
       and core resets in the loop's reads; 4 of 4 groups alike
     - a copy whose start of frame no longer aborts the loop, and one
       whose delay line is a cycle late
   * - ``d0-sram-paths``
     - every SRAM read and input path at placement, with the planned lead,
       and on the tree; D0's global routing waits for it; met
     - the planned lead set to 0 (``u_dly`` -0.178 ns, ``u_raw`` -0.142
       ns at placement)
   * - ``slack-agreement-d0``
     - the flow's final slack against the sign-off's on every endpoint;
       within 4 ps on the layout and sign-off run that D0 had before it
       took its released pins in run 25, and not run on the final layout
     - the bad tables of ``test-slack-agreement``
   * - ``d0-sram-power``
     - writes the SRAM access power of D0's sign-off from a D0 sign-off
       run's enable duties; equal from run 19's and run 20's activity (not
       a step of ``make signoff``, not run in run 25)
     - an activity without one macro's ``A_WEN``, and a macro list short
       of ``u_sum1``

7. Checks of revision C2
========================

C2 passes the floorplan, scan, four-state and strict antenna checks of the
other full-layer revisions (``c2-check-floorplan``, ``scan-check-c2``,
``xcheck-c2``, ``antenna-strict-c2``) and the following checks of its own,
each of which exits 1 on a miss. The following table gives them with their
results in run 25 and the bad input that each was seen to fail on.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Target
     - Check and result in run 25
     - Seen to fail on
   * - ``c2-port-compare``
     - C2's RTL against C1's at every output port and every cycle, over the
       12 bench runs and sweeps of starts of frame at the loop's seams and
       last reads, ``CLEAR_SUMS``, core resets and scan enables; counts the
       cycles in which the accumulator's issue queue holds an operation in
       ``framing`` and fails on none; 17 of 17 runs alike, the queue used
       in 31 cycles
     - a copy with one gate narrowed, a trace cut short, a run that does
       not finish, and C1's cases before C2's own part (queue never used)
   * - ``c2-gate-mutants``
     - for each of the 25 clock gates that C2 adds to C1, a copy whose
       enable loses the first cycle of every run of it must fail the port
       compare; 25 of 25 fail
     - ``test-c2-gates``: an unmutated copy and one with a gate wrapped but
       not narrowed are both reported as survivors
   * - ``c2-gate-paths``
     - every clock gate enable and the loop's decision, transform and
       product registers at placement, with the gates' lead of -1.05 ns,
       and on the tree; C2's global routing waits for it; enables +1.043
       and +0.940 ns, the loop's classes within the 0.25 ns allowance at
       placement and +0.376 ns or more on the tree
     - a lead of -3.0 ns (enables -1.510 ns at 50 gates) and constraints
       at 5.6 ns (every loop class negative on the tree)
   * - ``c2-gated-paths``
     - setup and hold between gated and free registers in both directions
       and at the enables, on the final layout, each corner in a session
       of its own; least setup +0.162 ns, least hold +0.136 ns (fast)
     - constraints at 5.6 ns with 0.5 ns of hold uncertainty (every class
       negative)
   * - ``c2-sram-paths``
     - every SRAM read and input path at placement and on the tree; met
     - as ``d0-sram-paths``
   * - ``slack-agreement-c2``
     - the flow's final slack against the sign-off's on every endpoint;
       not run in run 25; within 11 ps on C2's layout of run 23
     - the bad tables of ``test-slack-agreement``
   * - ``c1-power-attribution``, ``c2-power-attribution``
     - power by unit and loop stage from a sign-off run's per-instance
       table, adding up to the run's total with the SRAM accesses within
       0.1%; C1 54.58 mW, C2 43.36 mW
     - a per-instance table cut in mid-line or at a line boundary, and a
       cut activity file
   * - ``pins-c2``
     - C2's LEF pins and outline against C0's; 196 pins and 473 shapes
       equal
     - as ``pins-c0`` (``test-pins``)

8. Final netlists against the RTL
=================================

The sign-off's compare of the final netlist with the RTL (``rtl``) passes
on every revision, but notes that it is not a full proof: in run 21, 238 to
370 of about 25,000 compare points, registers fed by the multipliers of the
loop, the payload derotator, the header FIFO's rotation and the
accumulator, rested on 20,000 random cycles, and the count differed between
two runs of one netlist (``runs/run_021.rst``, section 4). The project's
equivalence check therefore proves each final netlist equal to its
revision's RTL, with the revision's synthesis stages as hints, ``scan_en``
held at 0 and the scan outputs taken off both designs, as ``a1-equivalence``
and ``c1-equivalence`` already did for A1 and C1. Each target exits 0 only
on a proof.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Netlist
     - Result in run 25
   * - ``final-equivalence``
     - A0's ``build/flow/6_final.v``
     - equivalent, certificate accepted
   * - ``a1-equivalence``
     - A1's final netlist
     - equivalent, certificate accepted
   * - ``b0-final-equivalence``
     - B0's final netlist
     - equivalent, certificate accepted
   * - ``c0-final-equivalence``
     - C0's final netlist
     - equivalent, certificate accepted
   * - ``c1-equivalence``
     - C1's final netlist
     - equivalent, certificate accepted
   * - ``d0-final-equivalence``
     - D0's final netlist
     - equivalent, certificate accepted
   * - ``c2-final-equivalence``
     - C2's final netlist
     - equivalent, certificate accepted

In run 25 the seven targets ran as steps of ``make signoff``'s own checks
on the final netlists of that run, and each proved its netlist equivalent
(``tools/logs/final_equivalence_run25.txt``). On a copy of D0's final netlist with one XOR of the payload
derotator's ``prod_is`` sum made an XNOR, the check gave no proof and exited
2 (no relation between the registers was found), so the target fails on
it. As for A1's wrong netlists (``eco/README.rst``), the checker reports no
proof there rather than a counterexample.

9. Resets of registers read across clocks
=========================================

Registers whose outputs the other clock domain reads take their own
domain's synchronized reset through D (the specification, section 6.2). The
sign-off's crossing check does not judge reset domains, and before commit
7b9ae61 ``u_reest.step_max`` (12 bits, ``clk_core``) took the core reset on
its ``RESET_B`` pin while the AXI read data register read it directly.
``reset-domains`` (A0) and ``reset-domains-a1`` to ``reset-domains-c2``
read a revision's synthesis netlist as it stands, with the slow libraries,
and trace each register's clock through buffers, inverters and clock gates
to ``clk_core`` or ``clk_axi``. A register of one clock is read by the other
where its output reaches, through combinational logic, any pin but the
clock of a register, SRAM or clock gate of the other clock. Such a register
fails where its asynchronous reset or set pin is driven by anything but a
tie cell. Both directions are checked. The check exits 1 on a failing
register, and 2 where the netlist or a library cannot be read, a cell is
missing from the libraries, or a clock pin reaches neither clock port.

No register is exempt. The flops of the reset synchronizers (``u_rst_core``
and ``u_rst_axi``) reach only registers of their own clock, and the block
has no other synchronizer because its two clocks come from one root at 2:1.

The following table gives the registers that each clock reads of the other
in the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Read by
     - Registers
   * - ``clk_axi``
     - ``u_header_out.hdr_status[20:0]``, ``hdr_status_valid``,
       ``u_reest.step_max[11:0]``, and ``u_regs`` ``commit_ack``,
       ``core_ready``, ``event_level[3:0]``, ``fill_max[7:0]``,
       ``frames[15:0]``, ``iter_last[3:0]``, ``iter_min[3:0]``, with
       ``dec_changed`` from A1 on and ``pls_changed`` from C1 on
   * - ``clk_core``
     - ``u_axi`` ``cfg_pay_len[15:0]``, ``cfg_pilots``,
       ``cfg_seg_len[10:0]``, ``cfg_weight[4:0]``, ``clear_stats_level``,
       ``clear_sums_level`` and ``commit_req``

The following table gives the results on the synthesis netlists of run 25,
and on A0's netlist synthesized from the RTL of commit 540e9b7, before the
mend. Each run took 3 to 5 s.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Netlist
     - Core read by AXI
     - AXI read by core
     - Result
   * - A0, RTL of 540e9b7
     - 72
     - 36
     - fail: ``u_reest.step_max[11:0]``, ``RESET_B`` from
       ``u_rst_core.stage[1]``, ``rst_core_n`` and ``scan_mode`` through
       the test-mode bypass
   * - A0
     - 72
     - 36
     - pass
   * - A1, B0, C0
     - 73
     - 36
     - pass
   * - C1, D0, C2
     - 74
     - 36
     - pass

The final netlists of A0 and C2 gave the same counts and passed.
``test-reset-domains`` runs the check on
``tests/reset_domains/bad.v``, in which two core registers and one AXI
register under a clock gate are read across with their resets on
``RESET_B``, one through the gate's enable. It passes only when the check
fails and names those three and no other, passes on a copy with their
``RESET_B`` pins tied, and cannot run on a copy cut off in an instance or
on a missing netlist.

10. scan_en at the shift clock
==============================

Both modes hold ``scan_en`` constant, at 0 in the functional constraints
and at 1 in the shift constraints, so neither times its change at the scan
enables of the flops or at the test enables of the clock gates (``SCE`` of
``sg13g2_slgcp_1``). ``scan-en-paths-a0`` to ``scan-en-paths-c2`` read a
revision's final database with its parasitics at one corner a session,
apply the revision's shift constraints, release ``scan_en`` from its case
value and time it from the port to every ``SCE`` pin, against the budget
that the integration notes, section 4.2, give ``scan_en`` with the other
shift inputs: 8.0 ns maximum and 0.0 ns minimum from the shift clock's mean
arrival. A corner fails on a negative
setup or hold slack, on fewer enables reached than the layout holds, on an
enable that is on no net, and on a file that cannot be read. A0, A1 and B0
extract with the flow's own rules, one extraction for both corners, and
the other revisions read each corner's own.

The following table gives the results on the final layouts of run 25.
Reached counts the enables that the setup paths reached, of the scan flops'
and clock gates' enables that the layout holds, and the hold paths reached
the same number. The tree delay runs from the port to the nearest enable on
the hold paths and to the farthest on the setup paths. Every revision
passes.

.. list-table::
   :header-rows: 1
   :widths: 10 9 11 11 18 16 25

   * - Revision
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Reached
     - Tree delay (ns)
     - Worst setup endpoint
   * - A0
     - slow
     - +4.646
     - +1.080
     - 8,278 of 8,278
     - 1.051 to 6.598
     - ``u_loop.u_decide.pls_first[48]``
   * - A0
     - fast
     - +8.839
     - +0.427
     - 8,278 of 8,278
     - 0.458 to 2.741
     - ``u_loop.u_max.level3[0][2]``
   * - A1
     - slow
     - +4.643
     - +1.083
     - 8,278 of 8,278
     - 1.053 to 6.600
     - ``u_loop.u_decide.pls_first[48]``
   * - A1
     - fast
     - +8.839
     - +0.428
     - 8,278 of 8,278
     - 0.459 to 2.742
     - ``u_loop.transform[49]``
   * - B0
     - slow
     - +0.668
     - +2.496
     - 8,275 of 8,275
     - 2.490 to 10.302
     - ``clockgate$_11``
   * - B0
     - fast
     - +7.845
     - +0.934
     - 8,275 of 8,275
     - 0.948 to 3.635
     - ``clockgate$_11``
   * - C0
     - slow
     - +2.718
     - +0.986
     - 8,275 of 8,275
     - 0.936 to 8.259
     - ``clockgate$_12``
   * - C0
     - fast
     - +8.580
     - +0.335
     - 8,275 of 8,275
     - 0.365 to 2.893
     - ``clockgate$_12``
   * - C1
     - slow
     - +2.717
     - +0.986
     - 8,275 of 8,275
     - 0.936 to 8.259
     - ``clockgate$_12``
   * - C1
     - fast
     - +8.579
     - +0.335
     - 8,275 of 8,275
     - 0.365 to 2.893
     - ``clockgate$_12``
   * - D0
     - slow
     - +3.791
     - +1.842
     - 8,195 of 8,195
     - 1.859 to 7.024
     - ``clockgate$_14``
   * - D0
     - fast
     - +8.940
     - +0.666
     - 8,195 of 8,195
     - 0.717 to 2.505
     - ``clockgate$_14``
   * - C2
     - slow
     - +5.825
     - +1.187
     - 8,312 of 8,312
     - 1.169 to 5.253
     - ``u_frontend.u_layout_gate.u_cell``
   * - C2
     - fast
     - +9.476
     - +0.405
     - 8,312 of 8,312
     - 0.445 to 2.081
     - ``u_loop.u_decide.pls_second[302]``

On A0 to D0, placement's repair buffers the net from the port to the
clock gates' test enables, which the scan swap joins to ``scan_en``, and
the stitch took the first of those buffers for an enable, so one leaf of
the tree carries repair's chains. Where those chains run on ``buf_1`` the
margin is thin: B0 meets setup at the slow corner by 0.668 ns, at the test
enable of a synthesis clock gate 10.3 ns after the port. C2's first layout of run 25 failed there,
-0.123 ns at ``clockgate$_2`` 10.9 ns after the port. C2's stitch now
removes placement's buffers and inverter pairs from the net and builds its
tree over all 8,312 enables (``scan_en_through_repeaters``), and the tree
reaches them in 1.2 to 5.3 ns. A0 to D0 keep their trees, since each of
their layouts meets the check as it stands.

``test-scan-en-paths`` runs the check on A0's final layout at the slow
corner three times, and passes only when each run fails for its own reason:
with 19.0 ns of the 20 ns period given to ``scan_en`` (setup -4.386 ns),
with three enables taken off the tree in the session (8,275 of 8,278
reached, 3 on no net), and on a layout folder that does not exist. Each
session took about 2 s with 4 threads.
