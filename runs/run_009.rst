.. ==========================================================================
.. run_009.rst  Recorded sign-off run of A1 on run 8's build
.. ==========================================================================

=================================================
Run 9: A1 recorded on run 8's build of a2b9d8d
=================================================

1. Run
======

In the clean checkout of run 8, on its build, ``signoff run
signoff/hdc_a1.toml --record`` ran alone, with its own output folder, so that
no other run wrote ``runs/signoff.csv`` at the same time. Nothing was rebuilt:
A1's database, netlist and GDS are those that run 8 made from A0's final
database. It took 39 minutes, 35 of them in ``drc``.

2. Result
=========

A1 ended SIGNOFF PASS with 30 checks passed and ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable. ``record`` wrote A1's 18 figures to
``runs/signoff.csv``, which is committed with this record, so that later A1
runs are compared with them. Every figure equals run 8's A1 figure.

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hdc_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The row ``hdc_a1:record`` of ``signoff/pending`` is removed with this run, and
the pending list, now empty, with it.

3. Open
=======

Both revisions need a sign-off from a clean checkout that compares with the
recorded figures, and then both release runs.
