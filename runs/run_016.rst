.. ==========================================================================
.. run_016.rst  Clean rebuild of A0, A1, B0 and C0, sign-off, views and release
.. ==========================================================================

========================================================================
Run 16: clean checkout of c402930, four revisions, release 3.0
========================================================================

1. Run
======

A fresh clone of commit c402930 beside the locked limits, on a machine
whose build cache was empty, with its build folder empty and an empty home
folder, ran ``make signoff SIGNOFF_C0_ARGS=--record``: A0 from the RTL to
GDS, A1's RTL, bench, synthesis and ECO, B0 and C0 from A1's RTL to GDS
with their own settings, the four sign-off runs two at a time (C0's
recording its figures into ``runs/signoff.csv``, which held none of C0's
yet, and A0's, A1's and B0's compared with their rows), the own checks on
the four revisions, C0's slack agreement and metal fill analysis, the
strict antenna check on the four GDS, the hand-off views of all four, the
clock reports of A0, B0 and C0, the read-back of every view, C0's pin
compare against B0, and, since all four sign-off runs passed, ``signoff run
--release`` on each. It took 132 minutes: 6 for the four builds, 74 for the sign-off
runs, 11 for the strict antenna check, 9 for the views and their
read-back, 27 for the release runs and 5 for the other checks.

Commit c6df9ad adds C0's 18 recorded figures, the clone's
``runs/signoff.csv`` after the run, to c402930. Its tree is the tree that
the release runs read.

2. Result
=========

All four revisions ended SIGNOFF PASS in their sign-off runs, with nothing
pending:

::

    SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hdc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and in the release runs, each with ``record`` (20 of 20 items) and
``goals`` (10 of 10) passed:

::

    SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hdc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults

C0's sign-off run recorded its figures, so its ``record`` check did not
apply there; its release run compared them (20 of 20 items). C0's goals, the
die area of B0's outline, a cell area of at most 1,000,000 um2 and a power
of at most 53.7 mW, passed with the locked targets (``goals``, 10 of 10).
All 26 steps of ``make signoff`` passed:

::

    PASS  signoff-runs      4464.1 s
    PASS  check-floorplan      3.7 s
    PASS  b0-check-floorplan     7.9 s
    PASS  c0-check-floorplan     7.7 s
    PASS  scan-check           3.6 s
    PASS  scan-check-a1        2.3 s
    PASS  scan-check-b0        4.0 s
    PASS  scan-check-c0        3.3 s
    PASS  xcheck               1.3 s
    PASS  xcheck-a1            1.5 s
    PASS  xcheck-b0            1.3 s
    PASS  xcheck-c0            1.4 s
    PASS  slack-agreement-c0     0.3 s
    PASS  test-slack-agreement     0.8 s
    PASS  c0-fill-timing      95.7 s
    PASS  base-layers         58.8 s
    PASS  test-base-layers   169.8 s
    PASS  antenna-strict     659.3 s
    PASS  handoff             81.2 s
    PASS  clock-report-a0      4.1 s
    PASS  clock-report-b0      3.2 s
    PASS  clock-report-c0      3.2 s
    PASS  handoff-check      433.8 s
    PASS  pins-c0              0.1 s
    PASS  test-pins            0.5 s
    PASS  release           1599.9 s
    26 passed, 0 failed

The final DEF and netlists of A0, A1 and B0 are byte for byte those of run
14: ``5cda4843...`` and ``073e2366...`` for A0, ``6ded58c1...`` and
``9d465f05...`` for A1, ``99125de4...`` and ``8fe8bb43...`` for B0. C0's
final DEF is that of run 15's final build (``736007ba...``), and its final
netlist is ``64ec7272...``. The strict antenna check found 0 markers in 31
rules on each of the four GDS, and every view of the four revisions read
back clean.

The following table gives the main figures of the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - A0
     - A1
     - B0
     - C0
   * - ``clk_core`` period (ns)
     - 7.142
     - 7.142
     - 7.142
     - 6.25
   * - Setup slack, func, slow (ns)
     - 0.379
     - 0.379
     - 0.571
     - 0.156
   * - Hold slack, fast (ns)
     - 0.045
     - 0.045
     - 0.051
     - 0.103
   * - Setup slack, shift, slow (ns)
     - 4.516
     - 4.511
     - 5.749
     - 5.902
   * - Standard-cell area (um2)
     - 1,081,976
     - 1,081,976
     - 987,567
     - 994,716
   * - Power, typical (mW)
     - 49.19
     - 49.20
     - 43.04
     - 48.98
   * - Cells after synthesis (A1: its reference netlist)
     - 45,478
     - 45,439
     - 44,874
     - 45,608
   * - Die area (um2)
     - 2,873,356
     - 2,873,356
     - 2,823,177
     - 2,823,177
   * - Static drop, worst rail (%)
     - 0.059
     - 0.059
     - 0.064
     - 0.056
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches (%)
     - 98.9, 98.0
     - 98.9, 98.1
     - 98.9, 98.1
     - 98.9, 98.1

3. C0's own checks
==================

- ``c0-check-floorplan``: 9 of 9 on the placed and stitched layout, with
  53.65% of the core taken by cells and SRAMs (planned 52%), B0's outline
  (core 2.00:1, die 2,363.52 x 1,194.48 um), the SRAM rows and keep-outs,
  117, 18, 41 and 18 pins on the north, south, east and west edges, 8 scan
  chains, the ``scan_en`` tree (8,098 enables under 1,159 buffers), and 367
  spare clusters at 4.9% of the cell area, 78 um apart at most.
- ``scan-check-c0``: 34 of 34; the 8 chains (1,143 to 1,144 flops on
  ``clk_core``, 82 on ``clk_axi``) shift in the final and stitched netlists.
- ``xcheck-c0``: 28 of 28; no output of the RTL or of the final netlist is
  unknown in 3,992 cycles after reset, and both give 4 AXI responses of 4
  with the one SLVERR.
- ``slack-agreement-c0``: the flow's final slack against the sign-off's, on
  the 200 worst endpoints of each: setup within 7 ps (mean -1 ps, worst at
  ``u_sum1.q[3]``), hold within 7 ps; the tolerance is 30 ps.
  ``test-slack-agreement`` saw it fail on all three bad inputs.
- ``c0-fill-timing``: the platform's fill rules cost 0.036 ns of
  ``clk_core`` setup at the slow corner, and the denser rules at the kit's
  floor (36.6 to 38.5% on Metal2 to Metal5) 0.039 ns, and the reset
  recovery paths 0.121 ns of their 1.75 ns; hold gained 5 to 10 ps. The setup and hold figures of ``clk_core``
  equal run 15's.
- ``pins-c0``: 196 pins with 473 shapes and the outline, 2,363.52 x 1,194.48 um,
  equal to B0's; ``test-pins`` saw the compare fail on a pin moved 0.48 um,
  a pin moved to TopMetal1 and a taller outline, and stop on a cut-off LEF.
- ``handoff-check``: the views of all four revisions read back; C0's
  Liberty models are timed at 6.25 and 12.5 ns.

4. Not checked
==============

Metal density was not checked on any revision, since the layouts carry no
metal fill; C0's fill cost was measured on a filled copy of its database
only (section 3). Metal1 stays at the cells' 24.8%, under the kit's floor,
and the kit's window and ceiling rules were not run on a filled layout.
The release runs left out the kit's extra DRC rules, as the sign-off does
in a release of over 10,000 cells; the sign-off runs before them ran the
full deck and passed. The before-and-after tables of C0 against B0 (slack
by path class, cells, area and power by kind) are those of run 15,
section 4, whose layout and sign-off figures this run met again.
