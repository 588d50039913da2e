.. ==========================================================================
.. run_018.rst  Clean rebuild of five revisions, sign-off, views and release
.. ==========================================================================

=====================================================================
Run 18: clean checkout of ec00292, five revisions, release 4.0
=====================================================================

1. Run
======

A fresh clone of commit ec00292 beside the locked limits, with its build
folder empty and an empty home folder, ran ``make signoff
SIGNOFF_C1_ARGS=--record``: A0 from the RTL to GDS, A1's RTL, bench,
synthesis and ECO, B0 and C0 from A1's RTL to GDS with their own settings,
C1's RTL, bench and synthesis and its ECO script on C0's rebuilt final
database, the five sign-off runs two at a time (C1's recording its figures
into ``runs/signoff.csv``, which held none of C1's, and the others compared
with their rows), the own checks on the five revisions, C0's slack
agreement and both metal fill analyses, C1's equivalence, new-path timing,
base layers and pins against C0, the strict antenna check on the five GDS,
the hand-off views of all five, the clock reports, the read-back of every
view, and, since all five sign-off runs passed, ``signoff run --release``
on each. It took 244 minutes.

Commit 0172a5f adds C1's 18 recorded figures, the clone's
``runs/signoff.csv`` after the run, to ec00292. Its tree is the tree that
the release runs read. The rows equal those that C1's sign-off of run 17
recorded.

2. Result
=========

All five revisions ended SIGNOFF PASS in their sign-off runs, with nothing
pending:

::

    SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hdc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_c1: 30 passed; not applicable: rebuilt, levels, faults, record

and in their release runs:

::

    SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hdc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_c1: 31 passed; not applicable: rebuilt, levels, faults

C1's sign-off run recorded its figures, so its ``record`` check did not
apply there, and its release run compared them. Every step of ``make
signoff`` ended as follows:

::

    PASS  signoff-runs      7146.4 s
    PASS  check-floorplan      4.2 s
    PASS  b0-check-floorplan    10.0 s
    PASS  c0-check-floorplan    10.3 s
    PASS  scan-check           4.6 s
    PASS  scan-check-a1        3.2 s
    PASS  scan-check-b0        3.8 s
    PASS  scan-check-c0        3.8 s
    PASS  scan-check-c1        2.4 s
    PASS  xcheck               1.7 s
    PASS  xcheck-a1            2.1 s
    PASS  xcheck-b0            1.9 s
    PASS  xcheck-c0            2.0 s
    PASS  xcheck-c1            1.9 s
    PASS  c1-equivalence      33.7 s
    PASS  c1-timing            2.7 s
    PASS  slack-agreement-c0     0.5 s
    PASS  test-slack-agreement     1.3 s
    PASS  c0-fill-timing     110.0 s
    PASS  c0-kit-fill       1538.9 s
    PASS  base-layers         74.9 s
    PASS  test-base-layers   207.9 s
    PASS  base-layers-c1      58.0 s
    PASS  antenna-strict    1602.0 s
    PASS  handoff             96.5 s
    PASS  clock-report-a0      6.0 s
    PASS  clock-report-b0      5.4 s
    PASS  clock-report-c0      5.5 s
    FAIL  clock-report-c1      0.1 s
    PASS  handoff-check      570.5 s
    PASS  pins-c0              0.2 s
    FAIL  pins-c1              0.2 s
    PASS  test-pins            0.6 s
    PASS  release           2673.3 s
    32 passed, 2 failed
    make: *** [Makefile:212: signoff] Error 1

The final DEF and netlists of A0, A1, B0 and C0 are byte for byte those of
run 16 (``5cda4843...`` and ``073e2366...``, ``6ded58c1...`` and
``9d465f05...``, ``99125de4...`` and ``8fe8bb43...``, ``736007ba...`` and
``64ec7272...``). C1's are those of run 17 (``0f29b63f...`` and
``d7fdbc96...``).

The following table gives the main figures of the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 35 13 13 13 13 13

   * - Figure
     - A0
     - A1
     - B0
     - C0
     - C1
   * - ``clk_core`` period (ns)
     - 7.142
     - 7.142
     - 7.142
     - 6.25
     - 6.25
   * - Setup slack, func, slow (ns)
     - 0.379
     - 0.379
     - 0.571
     - 0.156
     - 0.156
   * - Hold slack, fast (ns)
     - 0.045
     - 0.045
     - 0.051
     - 0.103
     - 0.103
   * - Standard-cell area (um2)
     - 1,081,976
     - 1,081,976
     - 987,567
     - 994,716
     - 994,716
   * - Power, typical (mW)
     - 49.19
     - 49.20
     - 43.04
     - 48.98
     - 48.98
   * - Cells after synthesis
     - 45,478
     - 45,439
     - 44,874
     - 45,608
     - 45,442
   * - Die area (um2)
     - 2,873,356
     - 2,873,356
     - 2,823,177
     - 2,823,177
     - 2,823,177
   * - Worst slack, shift mode, slow (ns)
     - 4.516
     - 4.511
     - 5.749
     - 5.902
     - 5.888
   * - Static drop, worst rail (%)
     - 0.059
     - 0.059
     - 0.064
     - 0.056
     - 0.056

3. The hand-off of C1
=====================

``clock-report-c1`` and ``pins-c1`` failed:

::

    clock-report-c1: build/handoff/c1 is not built (make handoff-c1)
    compare_pins: build/handoff/c1/hdc.lef is missing

The Makefile at ec00292 set ``REVISIONS``, the list that ``make handoff`` and
``make handoff-check`` take, with ``:=`` before C1's folder variable was set,
so the list never held C1, and both targets passed on A0 to C0 alone. The
two checks that need C1's views then failed, as they must where an input is
missing. Commit 24784f1 sets C1's folders at the top of the Makefile, and
``make -n handoff`` then lists C1. On run 18's build, ``handoff-c1``,
``clock-report-c1``, ``handoff-check-c1`` and ``pins-c1`` then passed (4 of
4 in 297 s): every view of C1 read back, its Liberty models within -7.4 to
+0.6 ps of the flat netlist's port slacks at the slow corner, its clock
margins C0's within 1 ps, and its 196 pins and 473 shapes equal to C0's.
The rest of run 18 did not depend on the list.

4. C1's own checks and the fill analyses
========================================

C1's equivalence with its RTL, its new-path timing, its base layers and
pins against C0's, its scan chains (the three spare flops among them) and
its four-state outputs passed with the figures of run 17 (the checks
document, section 5), and its hand-off views read back clean. The kit's
fill analysis on C0 gave run 17's figures again: 0.018 ns of setup, and
the sign-off's density rules failing on Metal1 to Metal5, TopMetal1,
TopMetal2 and Activ (``SIGNOFF FAIL hdc_c0_fill``, which the target lets
through as the expected finding). ``c0-fill-timing`` gave run 16's figures.

5. Not checked
==============

Metal density is met on no revision, since the layouts carry no fill
(section 3 and the integration notes, section 12.4). The kit's extra DRC
rules were run in the sign-off runs but not in the release runs, nor on the
filled copy.
