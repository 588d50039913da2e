.. ==========================================================================
.. run_008.rst  Clean rebuild and sign-off of A0 and A1
.. ==========================================================================

===================================================
Run 8: clean checkout of a2b9d8d, both revisions
===================================================

1. Run
======

A fresh clone of commit a2b9d8d beside the locked limits ran
``make signoff SIGNOFF_ARGS=--record``: A0 from the RTL to GDS, A1's RTL,
bench and synthesis from the patches, the ECO on A0's final database, both
sign-off runs side by side, and the own checks. It took 38.6 minutes.

2. Result
=========

A0 ended SIGNOFF PASS with 29 checks passed and wrote its figures to
``runs/signoff.csv``. A1 passed 30 checks and failed one:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hdc_a1: run once with --record, and commit it

The A1 run is started without ``--record`` so that two runs side by side never
write one file, so A1 has no recorded figures, and the release step stopped
before its runs. The own checks passed: floorplan, scan shift and four-state
on both netlists, the base-layer compare of A0 and A1 and its test.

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
   * - Static drop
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

3. Open
=======

A1 needs one recorded run (``signoff run signoff/hdc_a1.toml --record``) and
then both release runs. Metal density was not checked.
