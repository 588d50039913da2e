.. ==========================================================================
.. run_025.rst  Seven revisions laid out again on the mended RTL
.. ==========================================================================

=====================================================================
Run 25: seven revisions on the mended RTL
=====================================================================

1. Run
======

Three faults of the RTL that every revision shares were mended (commits
7b9ae61 and 2defb29): a pilot phase table entry is cleared at the first
sample of the next block of its slot, so that a dropped block leaves no
stale phase for a block 64 numbers later; the sticky ``STATUS`` bits are
set from the two-cycle event level, so that events one or two core cycles
apart after a clear set the bit again; and ``STEP_MAX`` takes the core
reset through D. The testbench gained a test of each, which fails on the
RTL before the mends and passes on every revision's mended RTL
(``tb/README.rst``, section 3.5).

Every revision was then laid out again from its RTL with ``make gds``,
``make b0-gds``, ``make c0-gds``, ``make d0-gds`` and ``make c2-gds``, and
A1 and C1 by their ECO scripts on A0's and C0's new final databases
(``make a1-all``, ``make c1-all``), at 8 threads. Four of the first
builds stopped or missed a goal, and each was mended at its cause before
the final build:

- B0, C0 and C2 stopped at the scan stitch (``u_rst_core: no bypass mux``):
  with ``STEP_MAX``'s reset through D, synthesis moved the reset's inversion
  in front of the test-mode bypass multiplexer. The multiplexer is now an
  instantiated library cell (commit 56b5249).
- C0 stopped at the clock tree stage (``u_raw1.u_macro: no register loads
  its read data``), since placement had buffered every read-data net of
  that SRAM. The tree stage now follows buffers and inverters to the read
  registers.
- D0 missed its SRAM read gate by 0.000 ns at ``u_dly.q[34]``, whose clock
  came 0.25 ns before the mean of its SRAM's read registers. D0's lead now
  counts from the earliest read register.
- C2's cell area came to 1,001,527 um2 with the first form of the table
  clear, which put every tag and phase bit behind a hold multiplexer (the
  valid bits now sit on the free clock, commit 2defb29), and then to
  1,000,997 um2: 47 read registers of ``u_sum1`` stayed in the logic behind
  inverter pairs that the capture at the pins did not remove, and about
  880 of 1,240 hold buffers sat on scan links. The capture now removes
  inverter pairs, and C2 repairs its scan inputs to 0.05 ns of hold and the
  rest to 0.15 ns (commit c77927c).

A0, B0, C0, D0 and C2 were then built once more with the committed flow,
and their final DEF files were byte for byte those of the build before.
Those layouts placed A0's, B0's and D0's pins anew from the changed
netlists, and 182, 183 and 149 of their 194 signal pins moved against
release 6.0, which ``make pins-c0`` caught as a change of B0's pins. A0,
B0 and D0 now take their pins from files written from their released
final DEFs, which commit 540e9b7 rebuilt byte for byte (A0 5cda4843, B0
99125de4, D0 09b33bbb), and these three and A1 were built and signed off
once more (commit 89b0c82). C0's, C1's and C2's final DEFs and netlists
did not change. B0's sign-off on its layout with the released pins failed
hold by 0.014 ns at ``u_sum1.u_macro/A_DIN[47]`` at the fast corner, where
the flow's own extraction had given +0.021 ns. B0 now extracts its routes
by the sign-off's method and repairs them on it, as C0 does (commit
4731bdd), and was judged once more.
Each revision's sign-off ran with ``--record`` in a checkout of its own at
commit c77927c over the same build folder, so that no two runs wrote one
``runs/signoff.csv``; the rows of each were then taken into the
repository's. The own checks of ``make signoff`` ran on the same build
(section 3).

2. Result
=========

The sign-off runs ended as follows (``runs/signoff_verdicts_run25.txt``
holds their last lines, and ``runs/signoff_*_excerpt.txt`` excerpts of
their reports):

::

    hdc     SIGNOFF PASS hdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    hdc_a1  SIGNOFF PASS hdc_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    hdc_b0  SIGNOFF PASS hdc_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    hdc_c0  SIGNOFF PASS hdc_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    hdc_c1  SIGNOFF PASS hdc_c1: 30 passed; not applicable: rebuilt, levels, faults, record
    hdc_d0  SIGNOFF PASS hdc_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    hdc_c2  SIGNOFF PASS hdc_c2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. D0's
first run ended SIGNOFF FAIL on its ``rtl`` check alone: the reading of
the RTL was killed for memory (``yosys exited with -9``) while three
sign-off runs and the strict antenna checks went side by side. It passed
when run again with two runs at a time. C2's first run of this build
passed, but judged the layout that failed the ``scan_en`` check (section
1); the layout of commit 2b694e2 was judged again.

The following table gives the main figures of each revision in release
6.0 (runs 21 and 23) and in this run, in that order. Power is as the
sign-off weighs it, and D0's and C2's configurations add the SRAM accesses
themselves.

==========  ==================  ==================  =======================  ================
Revision    Setup, slow (ns)    Hold, fast (ns)     Cell area (um2)          Power (mW)
==========  ==================  ==================  =======================  ================
A0          +0.379 / +0.408     +0.045 / +0.082     1,081,976 / 1,077,808    49.19 / 49.15
A1          +0.379 / +0.408     +0.045 / +0.082     1,081,976 / 1,077,808    49.20 / 49.15
B0          +0.571 / +0.349     +0.051 / +0.109     987,567 / 987,193        43.04 / 43.05
C0          +0.156 / +0.132     +0.103 / +0.108     994,716 / 997,976        48.98 / 49.07
C1          +0.156 / +0.132     +0.103 / +0.108     994,716 / 997,976        48.99 / 49.07
D0          +0.124 / +0.263     +0.114 / +0.093     968,369 / 966,094        38.51 / 38.30
C2          +0.104 / +0.164     +0.109 / +0.103     999,562 / 992,582        43.41 / 43.36
==========  ==================  ==================  =======================  ================

Every goal holds: B0's and C0's cell area under 1,000,000 um2, B0's power
under 47.0 mW and C0's under 53.7 mW as the sign-off weighs them, D0's and
C2's power under 47.0 mW with the accesses, and D0's die. With the SRAM
accesses counted, B0 takes 47.9 mW against 47.0 and C0 and C1 54.6 mW
against 53.7, as before the mends.

3. Own checks
=============

The own checks of ``make signoff`` ran from ``scripts/run_steps.py`` on
the working build, and each passed that ran. The following ran on the
final layouts, netlists and sign-off runs of this run, which the hashes
that their logs name, or the times of their logs against those of the
final layouts, tie them to:

- floorplan targets on A0, C0, D0 and C2, scan shift through all 8
  chains and four-state outputs on all seven, base layers of A1 against
  A0 and of C1 against C0, strict antenna ratios of the seven GDS;
- ``make pins-c0``, ``pins-c1`` and ``pins-c2``: 196 pins with 473 shapes
  and the outline equal to B0's and C0's. ``pins-c0`` failed on the first
  layouts of this run, whose B0 pins had moved;
- the final netlists of all seven proved equal to their RTL
  (``tools/logs/final_equivalence_run25.txt``), and C1's and A1's
  equivalence;
- C0's fill costs on its layout of this run: 0.048 ns of setup at the
  kit's density floor and 0.034 ns with the platform's rules, and 0.019 ns
  with the kit's fill macros;
- C0's slack agreement of the flow and the sign-off on the 200 worst
  endpoints: within 6 ps;
- D0's SRAM path gate, schedule assertions and start-of-frame sweep
  against C1; C2's gates on the enable, loop and SRAM paths, gated and
  free register paths, port compare with C1 in every cycle of 17 runs, the
  25 narrowed gates and their control, and the power attribution of C1 and
  C2 (``runs/power_attribution_c2_run25.rst``);
- the reset domains of the seven synthesis netlists, and ``scan_en`` on
  the seven final layouts at the 50 MHz shift clock, C2 by +5.825 ns and
  B0 by +0.668 ns at the slow corner (``doc/checks.rst``, sections 9 and
  10);
- the hand-off views of all seven, built from the final databases of this
  run, and their read-back (``make handoff-check``), and the clock reports
  of A0, B0, C0, C1, D0 and C2 on those views (A1 has no report of its
  own); the integration notes give their figures (sections 4.1 and 11 to
  15).

The following did not run on the final layouts:

- ``make c0-kit-fill`` was stopped after the fill, the densities and the
  timing, before the sign-off's DRC of the filled GDS, which was last run
  in run 17;
- ``make slack-agreement-d0`` ran once, within 4 ps, on the layout and
  sign-off run that D0 had before it took its released pins, and not on
  the final layout;
- ``make slack-agreement-c2`` was not run;
- ``make b0-check-floorplan`` passed on B0's build before its final one,
  whose every stage from the floorplan on was redone when B0's routing
  took the sign-off's extraction, and was not repeated on the final
  build's placement.

CI on a clean clone of commit 2ff525d passed 29 of 29 steps in 684 s.

4. Noticed
==========

- B0's setup slack fell from +0.571 to +0.349 ns at the slow corner. Its
  flow extracted its routes by its own method until this run, and the
  first layout of this run lost 0.17 ns between the flow and the
  sign-off. This layout is the first B0 repaired on the sign-off's
  extraction.
- A1's ECO is the only stage that is redone on file dates rather than
  content. A checkout for a sign-off run made it redo A1's layout, and two
  such rebuilds ran into each other once. A1 was rebuilt once more and
  judged by the sign-off command directly.
- C2's mutant score was 27 of 30 in the run on its superseded layout and
  26 of 30 in the final run, at the bar of 26, with the same bench and
  RTL. The new survivor is D0's known one in the front end's CORDIC. The
  cause of the difference was not looked into.
- The fill analysis extracts with the router's own method, so its base
  slack of C0 is +0.039 ns where the sign-off gives +0.132 ns. The costs
  it measures are differences on one method.
- A0 to D0 keep a placement buffer under one leaf of their ``scan_en``
  tree. Each meets the check, B0 by the least.
- No release was cut: a clean checkout's ``make signoff`` and the release
  runs were not run on these layouts.
- C0's views in the build folder were built once more, late in the run,
  from the same final database (sha256 7b632eff of its ``6_final.odb``).
  Their read-back and clock report ran on the views built before from that
  database and were not repeated on the later copy.
- The views of A0, A1 and B0 carry the layout tool's own extraction, and
  their functional setup slack on the views reads +0.290 and +0.280 ns
  against the sign-off's +0.408 and +0.349 ns. B0's flow repairs on the
  sign-off's extraction from this run on, but its views were not moved to
  it. The views of C0, C1, D0 and C2 give the sign-off's slack.
