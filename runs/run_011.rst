.. ==========================================================================
.. run_011.rst  Clean rebuild, sign-off, hand-off views and release runs
.. ==========================================================================

====================================================================
Run 11: clean checkout of 465e0a8, both revisions, views, release
====================================================================

1. Run
======

A fresh clone of commit 465e0a8 beside the locked limits, with its build
folder empty and an empty home folder, ran ``make signoff``: A0 from the RTL
to GDS, A1's RTL, bench and synthesis from the patches, the ECO on A0's
final database, both sign-off runs side by side (neither recording, both
compared with ``runs/signoff.csv``), the own checks on both revisions, the
strict antenna check on both GDS, both revisions' hand-off views, the clock
report and the read-back of the views, and, since both sign-off runs
passed, ``signoff run --release`` on both. It took 88 minutes: 41 for the
sign-off runs, 15 for the strict antenna check, 6 for the views and their
read-back and 18 for the release runs.

Commit 465e0a8 differs from release 1.0 (3bafb8d) in the hand-off timing
models, which are now timed with the inputs of a gate that carry one signal
switching one by one, as the sign-off's timer times them, and in the steps
of ``make signoff``. No file that the layout or the sign-off runs read
changed.

2. Result
=========

Both revisions ended SIGNOFF PASS, in the sign-off runs and in the release
runs, with nothing pending:

::

    SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both (20 of 20 items within 2% of the recorded
figures). All 13 steps of ``make signoff`` passed:

::

    PASS  signoff-runs      2475.6 s
    PASS  check-floorplan      5.3 s
    PASS  scan-check           5.3 s
    PASS  scan-check-a1        2.9 s
    PASS  xcheck               1.8 s
    PASS  xcheck-a1            1.8 s
    PASS  base-layers         66.4 s
    PASS  test-base-layers   199.8 s
    PASS  antenna-strict     922.2 s
    PASS  handoff             35.5 s
    PASS  clock-report         4.9 s
    PASS  handoff-check      331.2 s
    PASS  release           1085.6 s
    13 passed, 0 failed

The strict antenna check found 0 markers in 31 rules on each GDS. ``make
handoff-check`` passed every read-back on both revisions; each of the
308 port slacks of the timing models lay from 10.9 ps under to 0.9 ps over
the flat netlist's at the slow corner, 10.2 ps under to 0.4 ps over at
typical and 8.7 ps under to 0.4 ps over at fast. The clock report equals run
10's.

A0's and A1's final DEF and netlists are byte for byte those of runs 8 and
10, and the timing models byte for byte those built beforehand on run 8's
build with the same scripts.

The following table gives the main figures.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A0
     - A1
   * - Setup slack, func, slow (ns)
     - 0.379
     - 0.379
   * - Hold slack, fast (ns)
     - 0.045
     - 0.045
   * - Power, typical (mW)
     - 49.19
     - 49.20
   * - Cells after synthesis (A1: its reference netlist)
     - 45,478
     - 45,439
   * - DRC markers, strict antenna markers
     - 0, 0
     - 0, 0

3. Open
=======

Metal density was not checked, since the layout carries no metal fill.
