.. ==========================================================================
.. run_020.rst  Revision D0: clock enables, layout and recorded sign-off
.. ==========================================================================

=====================================================================
Run 20: revision D0 with the well keep-outs and clock enables
=====================================================================

1. Run
======

Two changes followed run 19. Commit 44a4710 blocks 3 um east of both
512-word SRAMs, where run 19's DRC found 27 NW.b1 markers, and commit
c1af4e3 gives the idle pipelines of the loop, the CORDIC, the maximum
search and the accumulator clock enables through instantiated clock gates
(the specification, section 11.12), after the SRAM access power of section
11.4 had put D0 at 48.5 mW against its goal of 47.0 mW. The layout of
commit 44a4710 passed the sign-off's DRC alone (``--only drc``, 3 of 3, no
marker). D0 was then rebuilt at commit c1af4e3 with ``make d0-gds`` at 8
threads, with routing held until every SRAM read path was met at placement
and on the tree (``make d0-sram-paths``). Its final DEF has the hash
09b33bbb8533c7cf... and its netlist fe6b323b63dc7cd7.... ``make
signoff-run-d0 SIGNOFF_D0_ARGS=--record`` judged it on the working build and
recorded D0's figures into ``runs/signoff.csv``, and D0's own checks ran on
the same build.

2. Result
=========

The sign-off ended ``SIGNOFF PASS hdc_d0: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, and wrote D0's 18 figures into
``runs/signoff.csv``. DRC passed with no marker (2,265 s), and the goals
with 38.51 mW against 47.0 mW, 968,369 um2 against 1,000,000 um2, the die of
2,711,639 um2 against 2,750,000 um2 and the SRAMs at 464,703 um2. Coverage
is 98.9% of lines and 97.4% of branches, and 26 of 30 and 19 of 20 mutants
were caught, at the bar of 26 of 30. The new survivor inverts a bit of the
last CORDIC stage's y, which nothing reads, so no test can see it; the
others are C1's.

The following table gives the main figures against B0's sign-off of run 16
and D0's first layout of run 19.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - B0
     - D0, run 19
     - D0, run 20
     - Goal
   * - Setup slack, func, slow (ns)
     - +0.571
     - +0.096
     - +0.124
     - 0
   * - Hold slack, fast (ns)
     - +0.051
     - +0.112
     - +0.114
     - 0
   * - Standard-cell area (um2)
     - 987,567
     - 971,315
     - 968,369
     - 1,000,000
   * - Die area (um2)
     - 2,823,177
     - 2,711,639
     - 2,711,639
     - 2,750,000
   * - Power, typical, SRAM accesses counted (mW)
     - 47.9
     - 48.5
     - 38.5
     - 47.0
   * - Power as the sign-off weighs the SRAMs (mW)
     - 43.04
     - 42.11
     - 32.10
     - none
   * - Flops behind a clock gate
     - 4,776 of 8,085
     - 4,682 of 8,000
     - 6,117 of 8,000
     - none
   * - Worst slack, shift mode, slow (ns)
     - +5.749
     - not kept
     - +6.586
     - 0

The clock enables take 10.0 mW: the clock tree 2.0 mW, the sequential
cells 7.2 mW and the combinational cells 0.5 mW, and the SRAMs 0.2 mW from
quieter data and address pins. The SRAM access counts do not change, and
``make d0-sram-power`` on this run's activity gives the same
``macro_mw`` figures as run 19's.

3. Slack by path class
======================

The following table gives the sign-off's worst setup slack at the slow
corner and hold slack at the fast corner by path class, for B0 (run 16) and
D0 (run 20, ``scripts/slack_classes.py``).

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Path class                          B0 ends     B0 setup    B0 hold     D0 ends     D0 setup    D0 hold
==================================  ==========  ==========  ==========  ==========  ==========  ==========
SRAM read registers                 704         +0.733      +0.143      512         +0.202      +0.135
SRAM inputs                         429         +1.341      +0.051      313         +1.204      +0.114
Decision sums and values            1292        +0.571      +0.143      1292        +0.164      +0.138
Transform                           896         +0.670      +0.144      896         +0.124      +0.142
Loop products                       192         +0.683      +0.152      192         +0.125      +0.139
Derotator and arctangent            665         +0.857      +0.152      665         +0.352      +0.153
Sample inputs                       18          +2.593      +0.191      18          +2.818      +0.122
Symbol and header outputs           41          +2.439      +0.181      41          +2.354      +0.188
AXI and interrupt ports             107         +3.655      +0.133      110         +3.651      +0.156
Scan ports                          11          +1.776      +0.175      13          +2.529      +0.126
Reset release (recovery, removal)   1048        +2.545      +0.379      1049        +4.511      +0.393
Other clk_axi paths                 83          +12.788     +0.163      90          +12.897     +0.163
Other clk_core paths                12298       +0.892      +0.133      12317       +0.351      +0.134
clk_axi to clk_core                 4           +4.755      +0.269      4           +5.433      +0.288
clk_core to clk_axi                 4           +5.834      +0.148      5           +5.428      +0.148
port to none                        2           +6.638      -           2           +6.642      -
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The SRAM read registers keep +0.202 ns (``u_dly`` and ``u_raw``), where B0's
256-word reads kept +0.733 ns. The worst setup slack, +0.124 ns, is on the
loop's transform, whose operands cross the band from the read registers at
the SRAMs' pins.

4. Cells, area and power by kind
================================

The following table gives the cells, their area and the sign-off's power
by kind for B0 (run 16) and D0 (run 20, ``scripts/power_table.py``). The
SRAM rows are the sign-off's own figures, without the 6.41 mW of access
power that D0's configuration adds.

.. list-table::
   :header-rows: 1

   * - Kind
     - B0 cells
     - B0 um2
     - B0 mW
     - D0 cells
     - D0 um2
     - D0 mW
   * - SRAMs
     - 7
     - 520,218
     - 4.0
     - 5
     - 464,703
     - 3.7
   * - Flops
     - 8,085
     - 513,640
     - 24.8
     - 8,000
     - 508,164
     - 17.6
   * - Clock gates
     - 188
     - 5,799
     - 0.5
     - 193
     - 5,953
     - 0.5
   * - Clock tree buffers
     - 1,587
     - 21,152
     - 8.7
     - 1,671
     - 22,116
     - 6.2
   * - Repair buffers
     - 4,027
     - 28,247
     - 1.5
     - 3,782
     - 25,169
     - 0.9
   * - Hold buffers
     - 1,288
     - 12,118
     - 0.1
     - 1,012
     - 8,707
     - 0.0
   * - Spare gates and their ties
     - 3,772
     - 40,015
     - 0.0
     - 3,695
     - 39,198
     - 0.0
   * - Ties, diodes, scan_en and reset trees
     - 3,145
     - 23,063
     - 0.0
     - 2,641
     - 19,802
     - 0.0
   * - Logic and port buffers
     - 35,162
     - 343,533
     - 3.5
     - 34,937
     - 339,258
     - 3.1
   * - Total
     - 57,261
     - 1,507,785
     - 43.0
     - 55,936
     - 1,433,071
     - 32.1

5. SRAM paths and own checks
============================

``make d0-sram-paths`` (the gate before routing) gave every SRAM read met
at placement with the planned lead as a pin latency and on the tree, with
leads of 0.456 to 0.503 ns. D0's own checks passed on this build: the
floorplan check (9 of 9), scan shift through all 8 chains, the four-state
outputs, the strict antenna check (0 markers in 31 rules, 716 s), the
schedule checks (``make d0-assertions``, 6 of 6), the start-of-frame sweep
against C1 (``make d0-abort-sweep``, 4 of 4 groups alike on every port),
and the hand-off views with their read-back and the clock report
(``make handoff-d0``, ``make handoff-check-d0``, ``make clock-report-d0``):
the ``clk_axi`` port may lag by 0.149 ns and lead by 0.285 ns at the fast
corner before a crossing fails.

The flow's final endpoint table agrees with this run's timing within 4 ps
on all 17,519 setup and 17,513 hold endpoints (``make
slack-agreement-d0``).

6. Not checked
==============

The release run of D0 and a clean checkout's ``make signoff`` of the six
revisions were not run. The kit's density rules were not run, as on every
revision.
