.. ==========================================================================
.. run_014.rst  Clean rebuild of A0, A1 and B0, sign-off, views and release
.. ==========================================================================

==================================================================
Run 14: clean checkout of 6d8bfb8, three revisions, release 2.0
==================================================================

1. Run
======

A fresh clone of commit 6d8bfb8 beside the locked limits, with its build
folder empty and an empty home folder, ran ``make signoff``: A0 from the RTL
to GDS, A1's RTL, bench, synthesis and ECO, B0 from A1's RTL to GDS with its
own settings, the three sign-off runs two at a time (none recording, all
compared with ``runs/signoff.csv``), the own checks on the three revisions,
the strict antenna check on the three GDS, the hand-off views of all three,
the clock reports of A0 and B0, the read-back of every view, and, since all
three sign-off runs passed, ``signoff run --release`` on each. It took 134
minutes: 75 for the sign-off runs, 15 for the strict antenna check, 7 for
the views and their read-back and 29 for the release runs.

2. Result
=========

All three revisions ended SIGNOFF PASS in their sign-off runs and in their
release runs, with nothing pending:

::

    SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hdc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed on all three (20 of 20 items each), and B0's goals, the
locked ``cell_area_um2`` and ``power_mw`` and its own frozen die area, passed
(10 of 10). All 17 steps of ``make signoff`` passed:

::

    PASS  signoff-runs      4524.1 s
    PASS  check-floorplan      4.1 s
    PASS  b0-check-floorplan     9.1 s
    PASS  scan-check           5.8 s
    PASS  scan-check-a1        2.6 s
    PASS  scan-check-b0        3.5 s
    PASS  xcheck               1.9 s
    PASS  xcheck-a1            1.8 s
    PASS  xcheck-b0            1.4 s
    PASS  base-layers         58.1 s
    PASS  test-base-layers   175.9 s
    PASS  antenna-strict     879.5 s
    PASS  handoff             55.3 s
    PASS  clock-report-a0      4.6 s
    PASS  clock-report-b0      4.4 s
    PASS  handoff-check      391.2 s
    PASS  release           1738.6 s
    17 passed, 0 failed

The final DEF and netlists of A0 and A1 are byte for byte those of run 12
(``5cda4843...`` and ``073e2366...`` for A0, ``6ded58c1...`` and
``9d465f05...`` for A1), and B0's those of run 13 (``99125de4...`` and
``8fe8bb43...``). The strict antenna check found 0 markers in 31 rules on
each GDS, and every view of the three revisions read back clean.

The following table gives the main figures.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - A0
     - A1
     - B0
   * - Setup slack, func, slow (ns)
     - 0.379
     - 0.379
     - 0.571
   * - Hold slack, fast (ns)
     - 0.045
     - 0.045
     - 0.051
   * - Standard-cell area (um2)
     - 1,081,976
     - 1,081,976
     - 987,567
   * - Power, typical (mW)
     - 49.19
     - 49.20
     - 43.04
   * - Cells after synthesis (A1: its reference netlist)
     - 45,478
     - 45,439
     - 44,874
   * - Die area (um2)
     - 2,873,356
     - 2,873,356
     - 2,823,177

3. B0 against A1
================

The following table gives the growth from the synthesis netlist to the
final netlist by kind, for A0's layout (which A1 shares, cell for cell) and
for B0's, from ``make size-table`` and ``make b0-size-table`` on the
layouts of runs 12 and 13, which run 14 rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - A0 and A1 cells
     - A0 and A1 area (um2)
     - B0 cells
     - B0 area (um2)
   * - Synthesis netlist
     - 45,478
     - 756,160
     - 44,874
     - 752,292
   * - Flops swapped for their scan twins
     - 0
     - +116,588
     - 0
     - +115,953
   * - Cells resized by repair
     - 0
     - +2,504
     - 0
     - +630
   * - Cells removed by repair
     - -2,412
     - -20,434
     - -2,357
     - -20,456
   * - Spare cells
     - +7,320
     - +84,669
     - +3,877
     - +46,683
   * - Port buffers
     - +156
     - +1,491
     - +156
     - +1,390
   * - ``scan_en`` tree
     - +1,060
     - +8,021
     - +1,156
     - +8,390
   * - Clock tree buffers
     - +2,974
     - +34,693
     - +1,587
     - +21,152
   * - Hold buffers
     - +1,323
     - +12,282
     - +1,288
     - +12,118
   * - Repair buffers
     - +8,881
     - +66,980
     - +4,027
     - +28,247
   * - Rebuilt logic
     - +789
     - +7,570
     - +658
     - +6,510
   * - Tie cells at SRAM pins
     - +506
     - +3,672
     - 0
     - +0
   * - Tie cells by their loads
     - 0
     - +0
     - +1,015
     - +7,366
   * - Reset trees
     - 0
     - +0
     - +192
     - +3,041
   * - Antenna diodes
     - +1,429
     - +7,778
     - +781
     - +4,251
   * - Final netlist
     - 67,504
     - 1,081,976
     - 57,254
     - 987,567

The following table gives the power of the two final layouts by kind of
cell, from the sign-off power checks of A1 and B0 in run 14
(``scripts/power_table.py``). Spare flops count as flops.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - A1 cells
     - A1 mW
     - B0 cells
     - B0 mW
   * - SRAMs
     - 7
     - 4.0
     - 7
     - 4.0
   * - Flops
     - 8,162
     - 27.0
     - 8,085
     - 24.8
   * - Clock gates
     - 114
     - 0.2
     - 188
     - 0.5
   * - Clock tree buffers
     - 2,974
     - 12.2
     - 1,587
     - 8.7
   * - Repair buffers
     - 8,881
     - 2.1
     - 4,027
     - 1.5
   * - Hold buffers
     - 1,323
     - 0.1
     - 1,288
     - 0.1
   * - Spare gates and their ties
     - 7,137
     - 0.0
     - 3,772
     - 0.0
   * - Ties, diodes, scan_en and reset trees
     - 2,998
     - 0.0
     - 3,145
     - 0.0
   * - Logic and port buffers
     - 35,915
     - 3.6
     - 35,162
     - 3.5
   * - Total
     - 67,511
     - 49.2
     - 57,261
     - 43.0

In rounded figures, the 6.2 mW saved come from the clock tree, 2.2 mW from the flops
(the gates that synthesis added, and 78 spare flops fewer on the clock),
0.6 mW from repair buffers and 0.1 mW from logic, against 0.3 mW more in
clock gates.

4. Not checked
==============

Metal density was not checked on any revision, since the layouts carry no
metal fill. The release runs left out the kit's extra DRC rules, as the
sign-off does in a release of over 10,000 cells; the sign-off runs before
them ran the full deck and passed.
