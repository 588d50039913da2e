.. ==========================================================================
.. run_024.rst  Clean rebuild of seven revisions, sign-off, views and release
.. ==========================================================================

=====================================================================
Run 24: clean checkout of fef63eb, seven revisions, release 6.0
=====================================================================

1. Run
======

A fresh clone of commit fef63eb beside the locked limits, with its build
folder empty and an empty home folder, ran ``make signoff`` with no
recording argument, from 09:39:01 to 13:19:21 UTC on 2026-12-25: A0 to D0 as in
run 21, and C2 from its RTL to GDS with its own settings, its sign-off
run, its own checks (the gates before routing, the gated and free paths,
the port compare with C1, the narrowed gates and their control, the SRAM
path gate, the slack agreement, the power attribution of C1 and C2),
the final netlists' equivalence of all seven revisions, the strict
antenna check, views, read-back, clock report and pin compare of each, and,
since all seven sign-off runs passed, ``signoff run --release`` on each.
Every sign-off run compared its figures with its rows of
``runs/signoff.csv``, C2's among them, which run 23 recorded. A first
start of the run stopped at its first step, since the shell it was started
from had no kit or flow paths; it was started again in a fresh build
folder.

``make signoff`` ran its 100 steps side by side with
``scripts/run_steps.py`` (15 cores and 40 GB as its budget). It passed all
100 in 13,219 s (220 minutes), against the bar of 4 hours, and against 217
minutes that the schedule predicted from run 21's step times and
estimates for C2's steps.

2. Result
=========

All seven revisions ended SIGNOFF PASS in their sign-off runs and in their
release runs, with nothing pending (``runs/signoff_release_run24.txt``):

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
    hdc_c2  sign-off:  SIGNOFF PASS hdc_c2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hdc_c2  release:   SIGNOFF PASS hdc_c2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF and netlists, by the first eight digits of their SHA-256
hashes, are those of the earlier runs:

=========  ==========  ==========  ==============
Revision   DEF         Netlist     Equal to
=========  ==========  ==========  ==============
A0         5cda4843    073e2366    runs 16 and 21
A1         6ded58c1    9d465f05    runs 16 and 21
B0         99125de4    8fe8bb43    runs 16 and 21
C0         736007ba    64ec7272    runs 16 and 21
C1         0f29b63f    d7fdbc96    runs 17 and 21
D0         09b33bbb    fe6b323b    runs 20 and 21
C2         b528d098    6451a4b3    run 23
=========  ==========  ==========  ==============

C2's sign-off run of this run is the first with C2's own bench part in
``framing``. It raised coverage to 99.4% of lines and 98.2% of branches
(98.9% and 97.4% in run 23) and kept the mutants at 26 of 30 and 19 of 20,
with the survivors of run 23. Its recorded figures were met within 2%.

3. Schedule
===========

The following summary is ``scripts/run_steps.py``'s, as the run printed
it. Times are seconds from the start.

::

    PASS  gds                        110.1 s  from      0 to    110 s
    PASS  b0-gds                      78.1 s  from      0 to     78 s
    PASS  c0-gds                     207.2 s  from      0 to    207 s
    PASS  signoff-run-b0            2239.4 s  from     78 to   2317 s
    PASS  signoff-run               2349.5 s  from    110 to   2460 s
    PASS  d0-gds                     297.3 s  from    207 to    504 s
    PASS  a1-all                      73.1 s  from    504 to    578 s
    PASS  c1-all                      99.1 s  from    578 to    677 s
    PASS  c2-gds                     253.2 s  from    677 to    930 s
    PASS  c0-kit-fill               1481.7 s  from    930 to   2412 s
    PASS  signoff-run-c0            2315.4 s  from   2317 to   4633 s
    PASS  antenna-strict-b0          998.7 s  from   2412 to   3410 s
    PASS  signoff-run-d0            2498.5 s  from   2460 to   4958 s
    PASS  antenna-strict-a0          870.4 s  from   3410 to   4281 s
    PASS  antenna-strict-c0          803.5 s  from   4281 to   5084 s
    PASS  signoff-run-a1            2540.4 s  from   4633 to   7173 s
    PASS  slack-agreement-c0           1.0 s  from   4633 to   4634 s
    PASS  test-slack-agreement         2.0 s  from   4634 to   4636 s
    PASS  signoff-run-c1            2504.4 s  from   4958 to   7462 s
    PASS  slack-agreement-d0           1.0 s  from   4958 to   4959 s
    PASS  antenna-strict-d0          932.5 s  from   5084 to   6017 s
    PASS  antenna-strict-a1         1027.5 s  from   6017 to   7044 s
    PASS  antenna-strict-c1         1028.6 s  from   7044 to   8073 s
    PASS  signoff-run-c2            2498.3 s  from   7173 to   9672 s
    PASS  antenna-strict-c2          963.5 s  from   7462 to   8426 s
    PASS  check-floorplan              6.0 s  from   7462 to   7468 s
    PASS  b0-check-floorplan          11.0 s  from   7468 to   7479 s
    PASS  c0-check-floorplan          15.0 s  from   7479 to   7494 s
    PASS  d0-check-floorplan          24.0 s  from   7494 to   7518 s
    PASS  c2-check-floorplan          20.0 s  from   7518 to   7538 s
    PASS  test-base-layers           242.1 s  from   8073 to   8315 s
    PASS  base-layers                 79.0 s  from   8315 to   8394 s
    PASS  base-layers-c1              80.0 s  from   8394 to   8474 s
    PASS  c0-fill-timing             114.1 s  from   8426 to   8540 s
    PASS  c1-equivalence              39.0 s  from   8474 to   8513 s
    PASS  final-equivalence           27.0 s  from   8513 to   8540 s
    PASS  a1-equivalence              35.0 s  from   8540 to   8575 s
    PASS  b0-final-equivalence        48.0 s  from   8540 to   8588 s
    PASS  c0-final-equivalence        49.0 s  from   8575 to   8624 s
    PASS  d0-final-equivalence        43.0 s  from   8588 to   8631 s
    PASS  c2-final-equivalence        43.0 s  from   8624 to   8667 s
    PASS  handoff-a0                  24.0 s  from   8631 to   8655 s
    PASS  handoff-a1                  22.0 s  from   8655 to   8677 s
    PASS  handoff-b0                  19.0 s  from   8667 to   8686 s
    PASS  handoff-c0                  42.0 s  from   8677 to   8719 s
    PASS  handoff-c1                  43.0 s  from   8686 to   8729 s
    PASS  test-pins                    1.0 s  from   8686 to   8687 s
    PASS  handoff-d0                  47.0 s  from   8719 to   8766 s
    PASS  pins-c0                      1.0 s  from   8719 to   8720 s
    PASS  handoff-c2                  53.0 s  from   8729 to   8782 s
    PASS  pins-c1                      1.0 s  from   8729 to   8730 s
    PASS  handoff-check-a0           201.1 s  from   8766 to   8967 s
    PASS  handoff-check-a1           195.1 s  from   8782 to   8977 s
    PASS  pins-c2                      1.0 s  from   8782 to   8783 s
    PASS  handoff-check-b0           172.1 s  from   8967 to   9139 s
    PASS  handoff-check-c0           163.1 s  from   8977 to   9140 s
    PASS  handoff-check-c1           156.1 s  from   9139 to   9295 s
    PASS  handoff-check-d0           147.1 s  from   9140 to   9287 s
    PASS  handoff-check-c2           151.1 s  from   9287 to   9438 s
    PASS  clock-report-a0              7.0 s  from   9295 to   9302 s
    PASS  clock-report-b0              6.0 s  from   9302 to   9308 s
    PASS  clock-report-c0              6.0 s  from   9308 to   9314 s
    PASS  clock-report-c1              6.0 s  from   9314 to   9320 s
    PASS  clock-report-d0              6.0 s  from   9320 to   9326 s
    PASS  clock-report-c2              7.0 s  from   9326 to   9333 s
    PASS  d0-assertions               45.0 s  from   9333 to   9378 s
    PASS  d0-abort-sweep              46.0 s  from   9378 to   9424 s
    PASS  d0-sram-paths                1.0 s  from   9424 to   9425 s
    PASS  scan-check                   6.0 s  from   9425 to   9431 s
    PASS  scan-check-a1                4.0 s  from   9431 to   9435 s
    PASS  scan-check-b0                6.0 s  from   9435 to   9441 s
    PASS  scan-check-c0                5.0 s  from   9438 to   9443 s
    PASS  scan-check-c1                3.0 s  from   9441 to   9444 s
    PASS  scan-check-d0                5.0 s  from   9443 to   9448 s
    PASS  scan-check-c2                6.0 s  from   9444 to   9450 s
    PASS  xcheck                       3.0 s  from   9448 to   9451 s
    PASS  xcheck-a1                    2.0 s  from   9450 to   9452 s
    PASS  xcheck-b0                    2.0 s  from   9451 to   9453 s
    PASS  xcheck-c0                    2.0 s  from   9452 to   9454 s
    PASS  xcheck-c1                    2.0 s  from   9453 to   9455 s
    PASS  xcheck-d0                    2.0 s  from   9454 to   9456 s
    PASS  xcheck-c2                    2.0 s  from   9455 to   9457 s
    PASS  c2-sram-paths                1.0 s  from   9456 to   9457 s
    PASS  c2-gate-paths                1.0 s  from   9457 to   9458 s
    PASS  c2-gated-paths               5.0 s  from   9457 to   9462 s
    PASS  c2-port-compare             82.0 s  from   9458 to   9540 s
    PASS  c1-timing                    3.0 s  from   9462 to   9465 s
    PASS  c1-power-attribution        17.0 s  from   9465 to   9482 s
    PASS  c2-gate-mutants            140.1 s  from   9540 to   9681 s
    PASS  release-ready                1.0 s  from   9672 to   9673 s
    PASS  slack-agreement-c2           1.0 s  from   9672 to   9673 s
    PASS  c2-power-attribution        22.0 s  from   9672 to   9694 s
    PASS  release-hdc               1003.5 s  from   9673 to  10676 s
    PASS  release-hdc_a1            1047.6 s  from   9694 to  10741 s
    PASS  release-hdc_b0             901.5 s  from  10676 to  11578 s
    PASS  release-hdc_c0             884.4 s  from  10741 to  11626 s
    PASS  release-hdc_c1             890.4 s  from  11578 to  12468 s
    PASS  release-hdc_d0            1068.5 s  from  11626 to  12694 s
    PASS  release-hdc_c2             751.2 s  from  12468 to  13219 s
    PASS  test-c2-gates              142.1 s  from  12694 to  12836 s
    peak load: 15 of 15 cores, 38 of 40 GB
    finished at 13219 s (220 min)
    100 passed, 0 failed, 0 not run

The machine's memory and one-minute load average were sampled every 15 s
from the first second to the end, 881 samples. The least available memory
was 5.7 GB of 47 GB (42.7 GB in use at 1,413 s, with the sign-off runs of
B0 and A0, C0's kit fill and the continuous-integration run below). No
step ran out of memory. The load average was 13.7 on mean and above 15 in
280 samples (32%), up to 44.1 at 617 s, while the flows and the first two
sign-off runs ran beside the continuous-integration run. The seven release
runs went two at a time from 9,673 s to 13,219 s.

4. Noticed
==========

- A continuous-integration run of the same commit, on a clone of its own
  at the lowest priority, overlapped the first 25 minutes of this run and
  took 1,527 s there, against 515 s for the last one on a quiet machine.
- The release runs took 751 to 1,069 s each, and the schedule's
  prediction of 217 minutes took run 21's times for the six older
  revisions. The run ended 20 minutes inside its bar.
- The final netlists of all seven revisions were proved equal to their
  RTL as steps of the run (``final-equivalence``, ``a1-equivalence``,
  ``b0-``, ``c0-``, ``d0-`` and ``c2-final-equivalence`` and
  ``c1-equivalence``).

5. Not checked
==============

Metal density is met on no revision, since the layouts carry no fill. The
router's coupling warning on the reset nets of C2, D0 and C0 is not
covered by any check (the specification, section 12.10).
