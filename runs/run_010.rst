.. ==========================================================================
.. run_010.rst  Clean rebuild, sign-off and release runs of A0 and A1
.. ==========================================================================

=============================================================
Run 10: clean checkout of 3bafb8d, both revisions, release
=============================================================

1. Run
======

A fresh clone of commit 3bafb8d beside the locked limits, with its build
folder empty and an empty home folder, ran ``make signoff``: A0 from the RTL
to GDS, A1's RTL, bench and synthesis from the patches, the ECO on A0's
final database, both sign-off runs side by side (neither recording, both
compared with ``runs/signoff.csv``), the own checks on both revisions, and,
since both passed, ``signoff run --release`` on both. It took 58 minutes:
37.5 for the sign-off runs and 14.4 for the release runs. ``make handoff``,
``make handoff-check`` and ``make clock-report`` then ran on the same build.

2. Result
=========

Both revisions ended SIGNOFF PASS, in the sign-off runs and in the release
runs, with nothing pending:

::

    SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both (20 of 20 items within 2% of the recorded
figures). Every own check passed: the floorplan check and its test, scan
shift on both netlists, four-state outputs on both netlists, the base-layer
compare of A0 and A1 and its test. The release runs' ``drc`` left out the
kit's extra rules, as the sign-off does in a release of over 10,000 cells;
the sign-off runs before them ran the full deck and passed (37 minutes).

A0's and A1's final DEF and netlists are byte for byte those of run 8, so
the layout of run 8 was rebuilt exactly. The GDS files differ from run 8's
only in their time stamps' bytes.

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
   * - Setup slack, shift, slow (ns)
     - 4.516
     - 4.511
   * - Hold slack, fast (ns)
     - 0.045
     - 0.045
   * - Power, typical (mW)
     - 49.19
     - 49.20
   * - Static drop, VSS
     - 0.06%
     - 0.06%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - DRC markers
     - 0
     - 0

``make handoff`` built every view of both revisions. ``make
handoff-check`` read each back and failed on one item in each revision: the
slow Liberty model gives ``s_axi_wstrb[2]`` 60 ps less hold slack than the
flat netlist, outside the check's 50 ps window (Juterbog-HDC integration
notes, section 10). Every other read-back passed.

3. Open
=======

The slow timing model's one port outside the read-back window. Metal density
was not checked.
