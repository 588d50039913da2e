.. ==========================================================================
.. design_review.rst  Findings against the plan and their cover
.. ==========================================================================

===========================
Juterbog-HDC design review
===========================

1. Findings
===========

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, and a second time later by reading the plan
and the requirements. Each later revision's plan had a review of its own. Each finding below has a failing case that was worked
through the plan. The testbench runs are named by their plusarg
(``+test=NAME``) and the sign-off checks by their name.

The following table gives the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A command kept as a toggle: a reset of one domain alone flips one copy, and the core clears the sums of earlier frames
     - high
     - A command is a one-cycle level, and the core acts on its rising edge through a previous-value flop that resets to 1. Commands during a core reset get SLVERR.
     - ``axi_reset`` (after one and after two ``CLEAR_SUMS``), ``core_reset`` (a command during the reset gets SLVERR), ``registers``
   * - R2
     - Asynchronous reset assertion of one domain reaches flops of the other domain untimed
     - high
     - Registers read by the other domain take their own synchronized reset through the D input.
     - ``make reset-domains`` and ``reset-domains-a1`` to ``reset-domains-c2`` on every revision's synthesis netlist, which fail on a register read by the other clock with a reset on its asynchronous pin (Juterbog-HDC own checks, section 9); the sign-off's ``crossings`` judges no reset domain; ``reset_read`` in ``registers`` reads ``STEP_MAX`` and ``LOOP_STAT`` loaded at the first ``clk_axi`` edge of a core reset; ``axi_reset`` and ``core_reset`` in gate-level simulation from random starts
   * - R3
     - The output side used the next frame's layout for the tail of the current frame
     - high
     - Each frame's layout travels with it in the delay line's queue and is taken when its start marker leaves.
     - ``framing``, layout part (pilots on, off, other lengths, back to back)
   * - R4
     - A layout written as two registers is split by a start of frame between the writes
     - medium
     - The layout takes effect at the first start of frame after a ``COMMIT`` write.
     - ``commit_sof`` (a commit in each cycle around a start of frame)
   * - R5
     - A gap inside a frame was counted as a position and shifted every boundary
     - medium
     - Positions count valid samples, and a gap passes the delay line as a slot that leaves with ``sym_valid`` low.
     - ``gaps`` (gaps in header, pilots and payload, every symbol checked at 1,900 cycles)
   * - R6
     - A short first frame after reset left unwritten sums that the next frame adds to
     - medium
     - The sums are written without reading them until one complete header has been written.
     - ``framing``, start-of-frame part (a header cut at about 500 symbols after a reset, then full frames)
   * - R7
     - The fill budget left out the raw read and the way back to the derotator
     - medium
     - The raw block is read with its sums and buffered, and the fill counts to the derotator's use.
     - ``FILL_MAX`` in every traffic run (36 cycles), held at 56 by the goal ``bench_max_fill_max``
   * - R8
     - Change (a) of A1 held the step too, tested the boundary wrongly and needed 36 gates
     - medium
     - A0 computes the wrapped step before writing a pilot phase and reports each frame's largest. The derotator's slope comes from the stored endpoints, and A1 gates only the load enable.
     - ``pilots``, steps part (``STEP_MAX`` at steps of 1,023, 1,024 and 1,025 in both directions); A1 holds at 1,025 and not at 1,024 (A1 run ``hold``)

The following table gives the findings of the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - With the step measured from the accepted phase, a real phase jump held once is held for every later block of the frame
     - high
     - The step is measured from a previous measured phase that every measurement loads, and the accepted phase is a separate register with the load enable.
     - ``pilots``, steps part (a step followed by blocks at the new phase); in A1 only the first block of 0, 100, 100, 100 degrees is held (A1 run ``hold``)
   * - S2
     - Repeated headers at 0 and 180 degrees cancel in the sums, and a single header at 180 degrees decodes as its complement
     - high
     - Each frame's reference phase is measured on its 26 known SOF symbols, and every header symbol is derotated by it before it is summed and stored.
     - ``workload`` (one frame turned by 180 degrees), ``sums``, saturation part (phase wrapping through 0)
   * - S3
     - Two 32-symbol PLS halves decided apart cannot separate codewords that agree in one half and are complements in the other
     - medium
     - The PLS code is one aligned 64-symbol block with a joint decision over 128 candidates from the two halves' transforms, beside the loop.
     - every vector run checks ``hdr_pls``; ``FILL_MAX`` shows that the phase blocks, still 32 symbols, keep the fill
   * - S4
     - Input gaps delay the closing pilot block past the time its segment must leave
     - medium
     - The specification gives the closing-phase deadline and, when it is missed, holds the opening phase for the segment and sets ``PHASE_LATE``.
     - ``pilots``, late part (pilot 0 late by a wide margin), ``gaps`` (gaps within the deadline)
   * - S5
     - A weight written after a commit and before the start of frame runs with the committed layout, and an AXI reset during a pending commit loads reset values
     - medium
     - Layout writes get SLVERR while a commit is pending, and the request is an AXI-domain flop, so an AXI reset cancels the commit together with the configuration.
     - ``registers``, ``commit_sof``, ``axi_reset``

The plan of revision B0 (the specification, section 8) changes the
layout's architecture, so it was reviewed against the requirements and the
targets of B0 before its layout, by a reviewer who had no part in it and
got only the requirements and the plan. The following table gives the
findings and the runs that cover them. Run 13 is B0's first full sign-off
run and run 14 the clean rebuild of all three revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - The mix dropped ``buf_4`` and ``dlygate4sd3_1`` because A1 took none; a change like A1's change (a) with two stages of hold delay finds one ``buf_2`` or none within 120 um
     - medium
     - Control clusters hold ``buf_4`` and ``dlygate4sd3_1`` again, at about 5,700 um2 of spare area.
     - ``make check-floorplan`` on B0 (every cluster holds one of the two mixes), run 13
   * - B2
     - Within 120 um of a register the clusters held 10 or 11 XOR functions, short of the 13 of a 13-bit compare; flops stood only in compare clusters, away from the set and clear gates
     - medium
     - Both kinds hold ``xor2_1`` and ``xnor2_1`` (14 XOR functions within 120 um), and flops stand in control clusters.
     - ``make check-floorplan`` on B0, the count of section 8.4
   * - B3
     - Reset leaves of 8 loads leave 5 free leaf loads in the block, so a change that needs a reset load must reach across the die or break the fanout limit
     - medium
     - Reset leaves hold at most 7 loads, so every leaf has room for one more.
     - run 13 (178 buffers over 1,058 loads of ``rst_core_n``)
   * - B4
     - The quantified savings (spares and clock buffers, about 62,500 um2) fell 19,500 um2 short of the area goal, with no figure for repair
     - medium
     - The plan gives the budget by kind that the trial layouts of run 12 reached together.
     - sign-off ``goals`` (``cell_area_um2``) in runs 13 and 14
   * - B5
     - A setup margin of 0.05 ns with no statement of how the flow covers the sign-off's 5% derates; inferred clock gates chosen with ideal clocks
     - medium
     - The plan states that every repair is timed with the constraints' derates and a propagated tree, and that gating checks are timed after the tree.
     - sign-off ``slack`` (setup and gating) in runs 13 and 14
   * - B6
     - Splitting loads once along the longer side makes strips the full height of the core, with tie and reset drivers up to 586 um from their loads
     - low
     - The plan states the halving, again and again, until each group holds at most 8 (the flow's recursive split).
     - run 13 (reset path to the header FIFO), sign-off ``electrical``
   * - B7
     - The plan's counts did not add up: A1's gates by type summed to 39, the reset tree's levels, the spares by which the outline was sized, and the tie level's area
     - low
     - Corrected; the tie level now keeps its groups, so its area falls.
     - none needed
   * - B8
     - B0's frozen outline stands in no sign-off goal
     - low
     - B0's sign-off configuration holds the frozen die area as a goal until its limits carry it.
     - sign-off ``goals`` (``die_area_um2``) in runs 13 and 14

The plan of revision C0 (the specification, section 9) changes the
layout's architecture again, so it was reviewed in the same way before C0's
final layout, against the requirements and C0's targets. The following
table gives the findings and the runs that cover them. Run 15 holds C0's
trials and its first sign-off runs, and run 16 the clean rebuild of all
four revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The fill's cost was measured with the platform's rules, which leave Metal2 to Metal5 at 20 to 32%; scaled to the kit's 35% floor it comes near the 0.10 ns held in hand, and the reason given for leaving fill to the chip applies to any fill
     - high
     - The cost is measured at the floor with the project's denser rules (37 to 39% on Metal2 to Metal5): 0.039 ns on C0's final layout in run 15, against 0.036 ns with the platform's. The plan states why fill stays the chip's (section 9.6) and that Metal1 and the kit's window rules stay unchecked.
     - ``make c0-fill-timing`` (both rule sets) in runs 15 and 16
   * - C2
     - The output budget of 2.44 ns seemed to leave out the launch clock's insertion of about 1.5 ns
     - medium
     - The plan states that port budgets count from the mean clock arrival at the registers (section 6.1), so the insertion is credited, and gives B0's shifted slack of +1.55 ns.
     - sign-off ``slack`` and ``sdc`` on C0 in runs 15 and 16
   * - C3
     - The starting table counted 62 of the 86 failing endpoints: the SRAM read paths and every ``clk_axi`` path were not moved to the new periods
     - medium
     - ``slack_classes.py`` moves every setup and recovery path by its own period change, ``clk_axi`` by twice; the table now adds up to 86 endpoints and -8.69 ns, with the 24 SRAM read registers.
     - the table of section 9.2, remade from run 14's sign-off
   * - C4
     - The SRAM clock lead is set before routing and never checked on the final layout
     - medium
     - The plan names the sign-off's slack of the read registers as the figure that counts and gives it for C0's final layout.
     - sign-off ``slack``, path class table of run 16
   * - C5
     - The scan ports' func-mode budget was compared with 40% of the period, a limit thought to hold in shift mode only
     - low
     - The plan names both: the sign-off configuration's own entry asks 40% of the period in the functional mode (2.5 ns), and shift mode keeps 8.0 ns.
     - sign-off ``sdc``
   * - C6
     - A repair margin of 0.12 ns with an agreement tolerance of 0.03 ns could end at 0.09 ns, under the 0.10 ns held for the fill
     - low
     - The measured agreement on the final layout is 7 ps for setup (3 ps on build 1 of run 15). The closing rule is the sign-off's own slack, checked against the fill's cost at the floor.
     - ``slack-agreement-c0`` in runs 15 and 16
   * - C7
     - The reset assertion bound of 6.2 ns was not derived as A0's 7.0 ns was (98% of the period)
     - low
     - The bound is 98% of 6.25 ns taken down to 0.1 ns: 6.1 ns.
     - sign-off ``slack`` (path delay) in run 16
   * - C8
     - The recovery table's required time and slack did not add up (7.19 ns, not 7.25), and the reason given for fewer repeaters than B0 had no basis
     - low
     - The table is taken from the sign-off's path report of C0's final layout, with the derates, and the repeater count is stated as measured.
     - sign-off ``slack`` (recovery) in run 16
   * - C9
     - Moving an SRAM clock up the tree can give a driver a ninth load
     - low
     - The plan states that such a move is not made and the SRAM keeps its lead; the sign-off's slack of the read registers decides.
     - sign-off ``electrical`` (fanout) and ``slack``

The following table gives the findings of the review of revision C1's plan
(the specification, section 10), which worked cases through the function,
the gate map and the path budgets from the requirements, the interface
document and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The address NAND4 named none of its inputs, so under the plan's own rule two of them would stay on tie-low and the pair would never be decoded
     - medium
     - Every gate row names its inputs, and each MUX2 that serves as an AND names its tied input.
     - ``make c1-equivalence`` and the sign-off's ``equiv`` and ``rtl`` on C1 in run 17
   * - D2
     - ``clear_stats`` was not identified; if the two-cycle AXI command bit were taken, a PLS change in the first cycle would be cleared in the second
     - medium
     - The plan names the core register ``u_regs.clear_stats``, the one-cycle pulse that clears ``DEC_CHANGED``, and budgets its path.
     - the C1 bench's ``CLEAR_STATS`` cases, equivalence in run 17
   * - D3
     - The core reset's input to ``PLS_CHANGED`` had no budget, and the farthest leaf leaves only 1.75 ns
     - medium
     - A row for the reset and one for ``clear_stats``, with the registers' places; the leaf taken is the one at ``u_regs.core_ready``.
     - ``make c1-timing`` (+2.993 ns for every input of the flop) and the sign-off's ``slack``, in run 25
   * - D4
     - The AXI reset leaf of the enables was ambiguous: a leaf of the inverted tree holds them in reset, and both on one leaf give it 9 loads
     - medium
     - The leaves are those of the tree at ``IRQ_EN[0]``'s reset pin, same polarity, one load each, and recovery and removal have a row.
     - equivalence, ``make c1-timing`` (recovery +10.877 ns, removal +0.414 ns), the sign-off's ``electrical``, in run 25
   * - D5
     - The hold row gave no figure, no tap point and no crossing margin; the path from ``s_axi_wdata`` through one MUX2 may come within 0.1 ns of zero
     - medium
     - The plan names the taps (after the input buffers, ahead of C0's hold buffers) and gives the hold slack of each group from the routed layout; a hold miss takes a spare ``dlygate4sd3_1`` in its change.
     - ``make c1-timing`` (+0.206 ns at the fast corner on the write path), the sign-off's ``slack``, the clock report, in run 25
   * - D6
     - The interface document had no C1 section, still said that ``irq`` covers bits 3 to 0 and that ``DEC_CHANGED`` has no enable, and the plan left out the combined-sums caveat and what A0 to C0 read
     - medium
     - The interface document gains C1's table, its caveats and the new cases of the table of requests that meet.
     - the interface document, the C1 bench
   * - D7
     - The budget table miscounted the gates on four paths and cited the port budget rule in the wrong place
     - low
     - The counts and the citation are corrected.
     - the specification, section 10.4
   * - D8
     - The spare types per cluster were never checked; the eight MUX2 near the AXI registers reach clusters 200 um away
     - low
     - The plan gives the distance, and the ECO record lists the cluster of every gate.
     - the ECO record of run 17
   * - D9
     - Positions and spare names named no run, the ``clk_core`` spare was not named, and the spares seemed confirmed only by the script
     - low
     - The spares and places are counted in C0's final DEF of run 16, before the mapping.
     - the specification, section 10.3
   * - D10
     - ``irq`` read as an OR of two vectors, and its cycle was not given
     - low
     - ``irq`` is the registered OR of the bitwise AND, and rises at the first ``clk_axi`` edge after the bit or enable sets.
     - the C1 bench's ``irq`` cases
   * - D11
     - Change (b) uses four gates of change (a) that it does not count
     - low
     - The ECO record counts them in (a) and gives (b) alone as 13 gates, under 30.
     - the ECO record
   * - D12
     - The clock gate's enable gains a load with no budget row
     - low
     - The plan states the added MUX2 input and its distance; the sign-off's gating check times the gate.
     - the sign-off's ``slack`` (gating) in run 17

Revision D0's job was reviewed before the plan was written, and the
following table gives the faults found in it. The job was changed to avoid
each of them before the plan was made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - C1 writes word k of the delay line in cycle 4k + 3 and reads the word 471 back in the same cycle, on the other bank because 471 is odd. Read "exactly 1,900 cycles later" on one macro, the read meets a write every fourth cycle
     - high
     - The fourth slot is held in the gather register and the word is written in phase 0, a cycle after its last slot, while the read stays in phase 3 (the specification, section 11.3). Each one-port wrapper fails a simulation with an error when a read and a write share an edge.
     - ``make d0-assertions`` (silent on D0's RTL, fires on the delay line written in phase 3), the 12 bench runs with latency 1,900 and D0's gap and phase cases in ``gaps`` and ``framing``
   * - T2
     - A read held over two cycles with the enables high starts a second access on the second edge, which a multicycle path would hide at -0.15 ns and which adds about 2.4 mW
     - high
     - Both 512-word macros are read in one cycle with a clock lead, no SRAM path has an exception, and ``A_MEN`` and ``A_REN`` are high only in the cycle of a read. The plan estimates the macros' power from the Liberty's access energies.
     - the sign-off's ``exceptions`` and ``slack`` on every SRAM read path, the specification's section 11.4 (D0's macros 10.68 mW against C1's 9.49 mW)
   * - T3
     - Placement times with ideal clocks, so a gate that every SRAM read meets at placement could not pass: without the lead a 512x32 read has -0.12 ns and a 512x64 read -0.15 ns before any wire
     - medium
     - Placement reads the planned lead as a latency on the SRAMs' clock pins, in its own constraints only, and the read paths are checked again on the clock tree database.
     - ``make d0-sram-paths``: at placement +0.222 ns (``u_dly``) and +0.258 ns (``u_raw``), on the tree +0.097 and +0.284 ns
   * - T4
     - Spare flops in proportion to each clock's registers put about 790 on ``clk_core`` for 8 on ``clk_axi``, which breaks the cell area, power and die goals
     - medium
     - ``clk_core`` spare flops stay at B0's density, and the north-east clusters, where the AXI registers stand, each take a flop, of which the 8 nearest the AXI registers move to ``clk_axi``.
     - ``make d0-check-floorplan`` (92 spare flops on ``clk_core`` and 8 on ``clk_axi``), the sign-off's ``goals``
   * - T5
     - An assertion on the SRAM ports cannot sit in the bench, which reaches no internal signal and whose runs are repeated on the flat netlists
     - medium
     - The checks stand in D0's wrapper and accumulator RTL and are seen to fire on copies with a wrong schedule.
     - ``make d0-assertions``, and the sign-off's bench on a copy with the delay line written in phase 3, which stops every run at the wrapper's error

D0's plan (the specification, section 11, and the interface document,
section 7) was then reviewed by a reviewer who had no part in it, who
worked the schedules through in a simulation of D0's and C1's RTL side by
side, the read budgets through the kit's Liberty and the outline through
the placed floorplan. The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The gate that every SRAM read path is met before routing was only a table: the lead step stops quietly where a driver is full, and a macro left at its own leaf misses by 0.14 to 0.22 ns with nothing stopping the flow before the sign-off
     - medium
     - ``flow/sram_paths.tcl`` fails on any read or input setup miss, and on the tree on any input hold miss, and D0's global routing waits for it at placement and on the tree (``make d0-sram-paths``). With the lead set to 0 it fails at placement on ``u_dly`` (-0.178 ns) and ``u_raw`` (-0.142 ns).
     - ``make d0-sram-paths`` in every D0 build, the sign-off's ``slack``
   * - E2
     - The requirements have every SRAM at 256 words, and the plan did not say that D0's two 512-word macros depart from that
     - medium
     - The specification, section 11.1, states the departure and that it comes with the lead and the gate of E1.
     - E1's cover
   * - E3
     - The read budget took 10 um of wire and the mean read register; 40 um across the pin channel and the earliest register leave about 0.07 ns of the lead, not 0.1 ns, and the data pins' row took the 256x48's figures
     - low
     - Section 11.4 takes the routed load (0.012 pF), gives a least lead of 0.31 ns and the margin, and gives the data pins of each 512-word macro.
     - ``scripts/sram_budget.py``, the sign-off's ``slack`` (SRAM read registers +0.166 ns in run 19)
   * - E4
     - The time line of section 11.3 was a cycle off: the first raw read is at H + 9 and ``header_written`` comes four cycles after the last issue; "start + 38" did not say which start; the phase table named the wrong word for lane 3
     - low
     - The table and the text are corrected, with the start of frame's port cycle ``S``.
     - the review's simulation, ``make d0-abort-sweep``
   * - E5
     - No bench case puts a start of frame in the third iteration's last 18 reads or in the fill, since the model refuses them
     - low
     - ``make d0-abort-sweep`` drives starts of frame at every cycle from H + 1,560 to H + 1,602 and at the iteration seams on D0's and C1's RTL and compares every port
     - ``make d0-abort-sweep``
   * - E6
     - The band heights of section 11.5 did not match the placed floorplan
     - low
     - Corrected to 686, 759 and 832 um.
     - ``make d0-check-floorplan``
   * - E7
     - The reset bound cited the wrong section and D0's settings cited two wrong sections
     - low
     - Corrected.
     - the specification, section 11.8
   * - E8
     - The die area was rounded down, the floorplan's spare estimate differed from the sizing's without a word, T3's figures differed from section 11.4's, and the power table was not marked as an estimate
     - low
     - Corrected; T3 gives the job's figures before any wire, and section 11.4 those at the routed load.
     - the specification, sections 11.4 and 11.5

Revision C2's job was checked before it was filed, and the following table
gives the faults found in it. The job was changed to avoid each of them
before the plan was made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A stage gated on its own valid bit takes no edge in the cycle its data arrives, so it loses the data of every single valid cycle: a loop block arrives once in 16 cycles and most accumulator operations issue alone
     - high
     - Each stage's gate opens with the valid bit of the stage before it or with its unit's busy flag, and the valid bits stay on the free clock (the specification, section 12.3).
     - ``make c2-gate-mutants`` (every added gate with its enable narrowed by its first valid cycle fails the port compare with C1), ``make c2-port-compare``
   * - P2
     - Gated registers whose bits synthesis reduces to constants keep their start state until the first load, which defeats the sign-off's register compares
     - medium
     - The CORDICs' phase registers and the maximum search's position bits stay on the free clock or are restructured, as in D0.
     - the sign-off's ``equiv`` and ``rtl`` on C2's final netlist, ``make c2-final-equivalence``
   * - P3
     - A release bar that asked for every goal met would be unreachable while one goal stayed pending
     - medium
     - A goal that three well-founded attempts miss stays pending with its best figure and cause, C2 ends at SIGNOFF OPEN, and the release is declared from the six released revisions with C2's state written plainly.
     - the README's release section
   * - P4
     - Power by unit cannot be read from the flat netlist, which keeps unit names only on flops, clock gates and SRAMs
     - medium
     - Flops, gates and SRAMs are attributed by name, leaf clock buffers by their sinks with shared leaves in a row of their own, and logic from a synthesis that keeps the hierarchy, marked as an estimate.
     - ``make c1-power-attribution`` and ``make c2-power-attribution``, the specification, section 12.2
   * - P5
     - One wrong enable in one copy cannot show that gating changes no output anywhere
     - medium
     - Every added gate gets a narrowed copy of its own, and C2's ports are compared with C1's at every cycle over the 12 bench runs and a start-of-frame sweep.
     - ``make c2-gate-mutants``, ``make c2-port-compare``

C2's plan (the specification, section 12) was then reviewed by a reviewer
who had no part in it, who worked the enables through a simulation of C2's
and C1's RTL side by side (266,000 cycles with 38 loop aborts, 6 core
resets, 3 ``CLEAR_SUMS`` and 322 frames cut inside their header), the power
budget through the per-instance tables and the enable timing through the
flow's reports. C2 equalled C1 at every port, and every narrowed gate but
one was caught by the reviewer's stimulus. The following table gives the
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Q1
     - The accumulator's issue queue fills only when a start of frame cuts a header. No bench run or sweep did, so the copy with ``u_accum.u_gate_queue`` narrowed matched C1 exactly
     - medium
     - C2's own bench cases cut headers so that the queue fills, and the port compare counts the queue's loads and fails when there are none.
     - ``c2/cases.py`` in the bench, ``make c2-port-compare``, ``make c2-gate-mutants`` (25 of 25)
   * - Q2
     - The copy with ``u_loop.u_gate_busy`` narrowed is caught only by one ``LOOP_STAT`` read after an abort at the last read of iteration 2
     - low
     - Left as it is: the sweep's starts of frame at the seams catch it, and the mutant check requires that.
     - ``make c2-gate-mutants``
   * - Q3
     - The independent product of the SRAM enables' duties that ``scripts/sram_power.py`` takes is about 0.46 mW under what OpenSTA gives for the macros' clock pins, so the added access power may be that much too large
     - medium
     - Stated in the plan; the power figures keep the larger addition, which only adds margin.
     - the specification, section 12.2
   * - Q4
     - The predicted and realised savings of 10.4 and 9.8 mW could not be traced to the attribution tables
     - low
     - Corrected to 10.65 and 9.98 mW, with 1.08 mW more in the upper tree, from the tables of run 23.
     - the specification, section 12.2
   * - Q5
     - The plan gave free-flop counts and totals only, without the split by kind, the loop's stages or the ranking
     - medium
     - The plan gives the split by kind, and the run record carries both revisions' full tables with every loop stage and the ranking.
     - ``runs/power_attribution_c1_run23.rst``, ``runs/power_attribution_c2_run23.rst``
   * - Q6
     - The plan cited a section 12.10 that did not exist
     - low
     - Section 12.10 gives the results.
     - the specification, section 12.10
   * - Q7
     - C1's spare row counts the three spare flops that C1's change took, which C2 counts in its register units
     - low
     - Left as it is, about 0.02 mW.
     - none
   * - Q8
     - The lead table came from the first layout's tree, not from the final one
     - medium
     - The table is taken from the final layout's tree, and the text says where the -1.05 ns came from and why it still covers the largest lead with its derate.
     - ``make c2-gate-paths`` (``reports/gate_lead_4_cts.txt``)
   * - Q9
     - One placement latency for every gate is pessimistic for setup and credits hold at the enables, and covers the largest lead only with little room for the derate
     - low
     - Stated in the plan; hold is repaired and judged on the tree with propagated clocks.
     - ``make c2-gated-paths`` (enable hold +0.141 ns at the fast corner)
   * - Q10
     - The 0.25 ns allowance for the loop's classes at placement is not derived
     - low
     - The plan says it was set from C2's layouts, with the figures seen at placement and on the tree.
     - ``make c2-gate-paths``
   * - Q11
     - The paths between gated and free registers had no setup figures at the fast corner
     - low
     - ``flow/gated_paths.tcl`` times setup and hold at both corners.
     - ``make c2-gated-paths``
   * - Q12
     - The final setup slack leaves little room for the chip's metal fill, and C2 has no fill timing of its own
     - medium
     - The plan compares it with C0's measured fill cost (0.039 ns at the kit's floor); C2's own fill timing stays unrun.
     - the specification, section 12.4
   * - Q13
     - No table shows ``scan_en`` timed at the gates' test enables
     - low
     - Both modes hold ``scan_en`` constant, so neither times it. An own check times its change at 50 MHz from the port to every scan enable and every gate's test enable, at both corners, with the 8.0 ns budget of the other shift inputs.
     - ``make scan-en-paths-a0`` to ``scan-en-paths-c2`` (Juterbog-HDC own checks, section 10)
   * - Q14
     - Text faults: runs not cited, C0's closure cited to the wrong section, an aborted CORDIC block said to be dropped by its owner queue, and no rule for placing the gates
     - low
     - Corrected: the block is dropped because a phase write needs ``loop_busy``, and the plan says that the gates are placed by timing-driven placement with the lead.
     - the specification, sections 12.3 to 12.5

2. Cases that held
==================

Three iterations of at most 512 + 56 cycles start by cycle 12 after the last
header sample and end by cycle 1,716, so the first pilot block's phase is
ready by about cycle 1,740, inside the 1,900 at which the first payload
symbol leaves. The delay line holds 2,048 slots against 1,900 needed, and
the sum and raw banks hold 1,024 symbol addresses against 996 used. Delay-line
reads and writes never meet on one bank, because the banks are interleaved by
word. The SRAM strips (4,380 um in all) fit three rows of the outline.

For B0, the outline's ratio and rows, the die margins, the utilization of
51.9% by the first sizing, and the SRAM rows and pin counts against the
2,343 um core held. So did A1's area and power tables, the spare floor
(3.4% even at A1's final area), the power goal against the causes named
(about 4.8 mW against the 2.2 mW needed), the clock-tree slew at the
typical corner, recovery and removal on the reset trees, the gated flops
in shift mode, and the chip's TopMetal2 straps over B0's outline. The
``scan_en`` tree at 50 MHz was not timed then. It is timed by the own
check of Juterbog-HDC own checks, section 10.
