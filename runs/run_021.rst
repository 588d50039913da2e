.. ==========================================================================
.. run_021.rst  Clean rebuild of six revisions, sign-off, views and release
.. ==========================================================================

=====================================================================
Run 21: clean checkout of 6b278a8, six revisions, release 5.0
=====================================================================

1. Run
======

A fresh clone of commit 6b278a8 beside the locked limits, with its build
folder empty and an empty home folder, ran ``make signoff`` with no
recording argument, from 03:05:51 to 06:00:12 UTC on 2026-12-25: A0 from
the RTL to GDS, A1's RTL, bench, synthesis and ECO, B0, C0 and D0 from
their RTL to GDS with their own settings, C1's RTL, bench and synthesis and
its ECO script on C0's rebuilt final database, the six sign-off runs, every
own check on the six revisions, C0's and D0's slack agreements, C0's two
metal fill analyses, C1's equivalence, new-path timing, base layers and
pins, D0's SRAM path gate, one-port checks and start-of-frame sweep, the
strict antenna check on the six GDS, the hand-off views of all six, their
clock reports, the read-back of every view and the pin compares, and, since
all six sign-off runs passed, ``signoff run --release`` on each.

Every revision's sign-off run compared its figures with its rows of
``runs/signoff.csv``, D0's among them, which run 20 recorded and commit
29dffd4 holds. Commit 6b278a8 is therefore the tree that the sign-off runs
and the release runs read, and no figure was written back.

``make signoff`` ran its 74 steps side by side with
``scripts/run_steps.py`` (15 cores and 40 GB as its budget). It passed all
74 in 10,461 s (174 minutes), against the bar of 4 hours, against 172
minutes that the schedule predicted from run 18's step times, and against
244 minutes for five revisions one after another in run 18.

2. Result
=========

All six revisions ended SIGNOFF PASS in their sign-off runs and in their
release runs, with nothing pending (``runs/signoff_release_run21.txt``):

::

    hdc     sign-off:  SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc     release:   SIGNOFF PASS hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc_a1  sign-off:  SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    hdc_a1  release:   SIGNOFF PASS hdc_a1: 31 passed; not applicable: rebuilt, levels, faults
    hdc_b0  sign-off:  SIGNOFF PASS hdc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc_b0  release:   SIGNOFF PASS hdc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc_c0  sign-off:  SIGNOFF PASS hdc_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc_c0  release:   SIGNOFF PASS hdc_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc_c1  sign-off:  SIGNOFF PASS hdc_c1: 31 passed; not applicable: rebuilt, levels, faults
    hdc_c1  release:   SIGNOFF PASS hdc_c1: 31 passed; not applicable: rebuilt, levels, faults
    hdc_d0  sign-off:  SIGNOFF PASS hdc_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc_d0  release:   SIGNOFF PASS hdc_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF and netlists, by the first eight digits of their SHA-256
hashes, are those of the earlier runs:

=========  ==========  ==========  ===========
Revision   DEF         Netlist     Equal to
=========  ==========  ==========  ===========
A0         5cda4843    073e2366    run 16
A1         6ded58c1    9d465f05    run 16
B0         99125de4    8fe8bb43    run 16
C0         736007ba    64ec7272    run 16
C1         0f29b63f    d7fdbc96    run 17
D0         09b33bbb    fe6b323b    run 20
=========  ==========  ==========  ===========

The release runs' figures equal the recorded ones. The following table
gives the main ones, from each release run's report.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12 12

   * - Figure
     - A0
     - A1
     - B0
     - C0
     - C1
     - D0
   * - ``clk_core`` period (ns)
     - 7.142
     - 7.142
     - 7.142
     - 6.25
     - 6.25
     - 7.142
   * - Setup slack, func, slow (ns)
     - 0.379
     - 0.379
     - 0.571
     - 0.156
     - 0.156
     - 0.124
   * - Hold slack, fast (ns)
     - 0.045
     - 0.045
     - 0.051
     - 0.103
     - 0.103
     - 0.114
   * - Standard-cell area (um2)
     - 1,081,976
     - 1,081,976
     - 987,567
     - 994,716
     - 994,716
     - 968,369
   * - Power, typical (mW)
     - 49.19
     - 49.20
     - 43.04
     - 48.98
     - 48.98
     - 38.51
   * - Worst slack, shift mode, slow (ns)
     - 4.516
     - 4.511
     - 5.749
     - 5.902
     - 5.888
     - 6.586
   * - Static drop, worst rail (%)
     - 0.059
     - 0.059
     - 0.064
     - 0.056
     - 0.056
     - 0.068

D0's power includes the 6.415 mW of SRAM accesses that its configuration
adds (the specification, section 11.4), as in run 20.

3. Schedule and step times
==========================

The following summary is ``scripts/run_steps.py``'s, as the run printed
it. Each step started once the steps that it reads had passed and its
cores and memory, as the Makefile's table weighs them, fitted beside the
running ones. Times are seconds from the start.

::

    PASS  gds                        121.1 s  from      0 to    121 s
    PASS  b0-gds                      86.1 s  from      0 to     86 s
    PASS  c0-gds                     217.2 s  from      0 to    217 s
    PASS  signoff-run-b0            2345.4 s  from     86 to   2431 s
    PASS  signoff-run               2479.5 s  from    121 to   2601 s
    PASS  d0-gds                     288.3 s  from    217 to    505 s
    PASS  a1-all                      80.1 s  from    505 to    586 s
    PASS  c1-all                     113.1 s  from    586 to    699 s
    PASS  c0-kit-fill               1609.8 s  from    699 to   2308 s
    PASS  antenna-strict-b0          989.7 s  from   2308 to   3298 s
    PASS  signoff-run-c0            2262.2 s  from   2431 to   4694 s
    PASS  signoff-run-d0            2387.2 s  from   2601 to   4988 s
    PASS  antenna-strict-a0          818.3 s  from   3298 to   4116 s
    PASS  antenna-strict-c0          772.4 s  from   4116 to   4889 s
    PASS  signoff-run-a1            2280.1 s  from   4694 to   6974 s
    PASS  slack-agreement-c0           1.0 s  from   4694 to   4695 s
    PASS  test-slack-agreement         2.0 s  from   4695 to   4697 s
    PASS  antenna-strict-d0          904.5 s  from   4889 to   5793 s
    PASS  signoff-run-c1            2135.0 s  from   4988 to   7123 s
    PASS  slack-agreement-d0           1.0 s  from   4988 to   4989 s
    PASS  antenna-strict-a1          804.3 s  from   5793 to   6598 s
    PASS  antenna-strict-c1          800.4 s  from   6598 to   7398 s
    PASS  test-base-layers           190.1 s  from   6974 to   7164 s
    PASS  check-floorplan              5.0 s  from   6974 to   6979 s
    PASS  b0-check-floorplan          10.0 s  from   6979 to   6989 s
    PASS  c0-check-floorplan          12.0 s  from   6989 to   7001 s
    PASS  d0-check-floorplan          16.0 s  from   7001 to   7017 s
    PASS  release-ready                1.0 s  from   7123 to   7124 s
    PASS  base-layers                 72.0 s  from   7123 to   7195 s
    PASS  release-hdc                868.5 s  from   7164 to   8032 s
    PASS  release-hdc_a1             952.6 s  from   7398 to   8351 s
    PASS  release-hdc_b0             869.5 s  from   8032 to   8902 s
    PASS  release-hdc_c0             894.5 s  from   8351 to   9245 s
    PASS  release-hdc_c1             933.5 s  from   8902 to   9835 s
    PASS  release-hdc_d0            1042.5 s  from   9245 to  10288 s
    PASS  base-layers-c1              63.0 s  from   9835 to   9898 s
    PASS  handoff-a0                  20.0 s  from   9835 to   9855 s
    PASS  handoff-a1                  20.0 s  from   9855 to   9875 s
    PASS  handoff-b0                  21.0 s  from   9875 to   9896 s
    PASS  handoff-c0                  40.0 s  from   9896 to   9936 s
    PASS  c0-fill-timing              99.0 s  from   9936 to  10036 s
    PASS  pins-c0                      1.0 s  from   9936 to   9937 s
    PASS  test-pins                    1.0 s  from   9936 to   9937 s
    PASS  c1-equivalence              55.0 s  from  10036 to  10091 s
    PASS  handoff-c1                  39.0 s  from  10091 to  10130 s
    PASS  handoff-d0                  33.0 s  from  10091 to  10124 s
    PASS  handoff-check-a0           134.0 s  from  10124 to  10258 s
    PASS  handoff-check-a1           133.0 s  from  10130 to  10263 s
    PASS  handoff-check-b0           112.0 s  from  10258 to  10370 s
    PASS  handoff-check-c0           101.0 s  from  10263 to  10364 s
    PASS  handoff-check-c1           102.0 s  from  10288 to  10390 s
    PASS  pins-c1                      1.0 s  from  10288 to  10289 s
    PASS  handoff-check-d0            97.1 s  from  10364 to  10461 s
    PASS  clock-report-a0              5.0 s  from  10370 to  10375 s
    PASS  clock-report-b0              4.0 s  from  10375 to  10379 s
    PASS  clock-report-c0              4.0 s  from  10379 to  10383 s
    PASS  clock-report-c1              4.0 s  from  10383 to  10387 s
    PASS  clock-report-d0              4.0 s  from  10387 to  10391 s
    PASS  d0-assertions               27.0 s  from  10390 to  10417 s
    PASS  d0-sram-paths                1.0 s  from  10391 to  10392 s
    PASS  scan-check                   4.0 s  from  10392 to  10396 s
    PASS  scan-check-a1                3.0 s  from  10396 to  10399 s
    PASS  scan-check-b0                4.0 s  from  10399 to  10403 s
    PASS  scan-check-c0                4.0 s  from  10403 to  10407 s
    PASS  scan-check-c1                2.0 s  from  10407 to  10409 s
    PASS  scan-check-d0                4.0 s  from  10409 to  10413 s
    PASS  xcheck                       2.0 s  from  10413 to  10415 s
    PASS  xcheck-a1                    2.0 s  from  10415 to  10417 s
    PASS  d0-abort-sweep              31.0 s  from  10417 to  10448 s
    PASS  xcheck-b0                    2.0 s  from  10417 to  10419 s
    PASS  xcheck-c0                    2.0 s  from  10419 to  10421 s
    PASS  xcheck-c1                    2.0 s  from  10421 to  10423 s
    PASS  xcheck-d0                    2.0 s  from  10423 to  10425 s
    PASS  c1-timing                    3.0 s  from  10425 to  10428 s
    peak load: 15 of 15 cores, 38 of 40 GB
    finished at 10461 s (174 min)
    74 passed, 0 failed, 0 not run

The six flows ended within 699 s, each at the thread count of its released
layout. Two sign-off runs then ran side by side from 86 s to 7,123 s,
beside C0's kit fill and the strict antenna checks one at a time, and the
release runs two at a time from 7,164 s to 10,288 s. The hand-off views,
their read-back and the short checks followed, since two release runs
weighed 14 of the 15 cores.

The machine's memory and one-minute load average were sampled every 15 s
from 882 s to the end, 642 samples; the first 882 s, the six flows and the
start of the first two sign-off runs, were not sampled. The least free
memory was 7.3 GB of 47 GB (41.0 GB in use, at 5,671 s, with the sign-off
runs of A1 and C1 and the strict antenna check of D0 running), and each of
the two sign-off runs' own processes held 10 to 11 GB when read at about
5,700 s. No step ran out of memory. The load average, which counts
runnable threads, was 12.3 on mean and above 15 in 206 of the samples
(32%), up to 29.1 at 2,879 s, with the sign-off runs of C0 and D0 448 s
and 278 s into their checks, before their DRC, beside the strict antenna
check of B0. Over the 20-minute windows from 20 to 40, 60 to 80 and 100 to
120 minutes it was 6.7 to 8.2 on mean. The cores that the table gives a
step are a mean over its run, and a run keeps more threads runnable for
part of its time and fewer for the rest. The schedule was not changed for
it, since the run ended within its bar.

4. Noticed
==========

- The sign-off's compare of the final netlist with the RTL (``rtl``)
  notes, on every revision in both runs, that it is not a full proof: 238
  to 370 of about 25,000 compare points rest on 20,000 random cycles. In
  D0's release run, whose list (``rtl/points.txt``) was read, the 238 are
  registers fed by multipliers, products and their sums: 94 in the loop,
  83 in the payload derotator, 55 in the header FIFO's rotation and 4 in
  the accumulator, and 2 bits of the CORDICs' first stages. The count differs
  between two runs of one netlist (A1: 245 in its sign-off run and 368 in
  its release run; D0: 366 and 238), so which points stay unproven
  depends on the run and not only on the netlist. The check passes,
  and the compare of the synthesized and final netlists (``equiv``)
  carries no such note. After the run, the project's equivalence check
  proved the final netlists of A0, A1, B0, C0 and D0 equal to their RTL on
  this run's build (``make final-equivalence``, ``a1-equivalence``,
  ``b0-final-equivalence``, ``c0-final-equivalence`` and
  ``d0-final-equivalence``, each exit 0), and C1's was proved as a step of
  the run (``c1-equivalence``). On a copy of D0's final netlist with one
  XOR of the payload derotator made an XNOR, the check found no proof and
  exited 2. These targets were not part of ``make signoff`` at 6b278a8;
  the commit that adds them puts them in its schedule
  (``doc/checks.rst``, section 7).
- The release runs leave out the kit's extra DRC rules above 10,000 cells,
  as in runs 16 and 18; the sign-off runs of this run ran them, with no
  marker.

5. Not checked
==============

Metal density is met on no revision, since the layouts carry no fill (the
integration notes, section 12.4). The first 882 s of the run were not
sampled for memory and load.
