.. ==========================================================================
.. run_012.rst  A0 and A1 rebuilt; trial layouts of revision B0
.. ==========================================================================

==========================================================
Run 12: A0 and A1 rebuilt, and the trial layouts of B0
==========================================================

1. A0 and A1
============

A0 and A1 were built from the released flow (commit 639671a) on an empty
build folder, at 8 threads. A0's final layout has 67,504 cells in
1,081,976 um2, the figures of run 11, and its hashes are these:

::

    5cda4843d7fddb10...  build/flow/6_final.def
    073e23665b852754...  build/flow/6_final.v
    f489e40d6313b366...  build/flow/1_synth.v
    6ded58c1871a91f1...  build/a1/flow/6_final.def
    9d465f0583413c95...  build/a1/flow/6_final.v

After each change to the flow's scripts in this run, A0 was built again in
a folder of its own, and A1 once, from the changed scripts. Every build gave
these hashes again, so B0's settings leave A0 and A1 as released. The
sign-off's power check on A0's final layout gave 49.19 mW, and its
per-instance table gives the causes in the specification, section 8.2.
Run 11's files were not kept, so the layout is compared with run 11 by its
figures, not its bytes.

2. B0 trials
============

Each trial built B0 from A1's RTL to a filled, extracted layout with the
flow (75 to 120 s at 6 to 8 threads), and most were judged by the
sign-off's power check alone (2 to 3 minutes). The following table gives
the trials in order. Slacks are the flow's own, on its extraction, for
``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 12 12 12

   * - Trial
     - Change over the trial before
     - Cell area (um2)
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
   * - 1
     - two-kind spares, tie groups, reset trees, clusters of 120 um, on A0's outline
     - 1,021,081
     - 0.520
     - 0.077
     - failed
   * - 2
     - tie groups traced through the buffers and inverters that placement adds
     - 1,015,291
     - 0.621
     - 0.040
     -
   * - a
     - B0's outline, ``scan_en`` tree of ``buf_2``
     - 1,016,115
     - 0.483
     - 0.066
     -
   * - b
     - repair slew limit 1.0 ns, setup margin 0.15 ns
     - 1,003,822
     - 0.436
     - 0.060
     - 47.47
   * - c
     - repair slew limit 1.5 ns, setup margin 0.05 ns
     - 998,822
     - 0.512
     - 0.082
     - 47.45
   * - d
     - b with a 150 ps slew aim at the clock leaves
     - 994,369
     - 0.525
     - 0.082
     - 44.55
   * - e
     - d with sink clusters of 200 um
     - 993,379
     - 0.559
     - 0.043
     - 44.65
   * - f
     - d with a placement density of 0.72
     - 989,880
     - 0.524
     - 0.049
     - 44.52
   * - g
     - f with c's repair settings
     - 988,706
     - 0.563
     - 0.090
     - 44.52
   * - h
     - g with enables built as clock gates by synthesis
     - 984,421
     - 0.723
     - 0.080
     - 43.46
   * - i
     - the plan review's spare mix, reset leaves of 7
     - 991,490
     - 0.821
     - 0.064
     - 42.96
   * - j
     - i with the reset trees kept as built
     - 999,328
     - 0.666
     - 0.046
     -
   * - k
     - j with the tie groups kept as made
     - 991,205
     - 0.599
     - 0.059
     -
   * - l
     - k with a ``scan_en`` tree of ``buf_1``
     - 987,567
     - 0.739
     - 0.065
     - 43.04

Trial l is B0 as committed (``flow/setup_b0.tcl``). Its final DEF has the
hash 99125de470f705d7..., and B0 built in ``build/b0/flow`` gives the same.

3. Causes found
===============

Trial 1's power check failed: the tie groups named each new tie cell and
its net alike, and the netlist that sign-off wrote could not be read
(``Failed to detect width for identifier \tie_L_LO_11``). The nets now take
names of their own. The same trial stopped global routing once, where
repair had removed a cell whose pin carried an SRAM diode; the diode now
goes with the cell.

Trial 1 also found the tie nets split into one to eight loads by the time
of the stitch, since global placement buffers the single tie net of
synthesis. Trial 2 follows each load through those buffers and inverters.
After it, repair still gave 1,154 SRAM pins a tie cell of their own.

The clock tree's leaf drivers were the largest single cause of power after
the flops. With a 150 ps slew aim (trial d) the tree's power fell from
11.3 to 8.7 mW and its area from 29,573 to 19,262 um2, while the largest
clock slew at a register came to 152 ps at the slow corner. Wider sink
clusters (trial e) gave fewer buffers but no less power, and were left
out. The gates built by synthesis (trial h) gated 356 bits under 74 gates
and saved 1.06 mW.

In trial i, repair strung the reset tree's levels into one chain: the
latest header FIFO flop's reset passed 29 buffers, 4.7 ns from the
multiplexer at the slow corner. Keeping the tree as built (trial j) cut
that to 2.8 ns, but let repair keep every ``scan_en`` buffer that it had
removed in trial i, so the area rose by 7,838 um2. Keeping the tie groups
(trial k) and a ``scan_en`` tree of ``buf_1`` (trial l) took it back under
trial i. In trial l the same reset takes 3.2 ns from the multiplexer, 2.3
ns of it in the 15 repeaters that repair puts on the wire to the top of
the tree, and the tree's three levels keep their places:

::

    _38312_/X (sg13g2_mux2_1)                       2.186 ns
    load_slew8840/X (sg13g2_buf_8), 15th repeater   4.518
    rst_core_tree_buffer_2_0/X (sg13g2_buf_8)       4.786
    rst_core_tree_buffer_1_1/X (sg13g2_buf_8)       5.096
    rst_core_tree_buffer_0_6/X (sg13g2_buf_4)       5.416
    u_frontend.u_hfifo.hsym_q[4]/RESET_B            5.419   recovery slack 2.689

4. Trial h signed off in part
=============================

Trial h ran the whole sign-off as B0 (``signoff/hdc_b0.toml``), and every
check that ended passed: lock, design, size, bench, placement, structure,
antenna, grid, crossings, parasitics, electrical, corners, slack,
equivalence, coverage, macros, exceptions, constraints, clocks, sdc,
mutants, power, gate simulation, routing, IR drop, LVS and the RTL proof.
The run was stopped in ``drc``, after 25 minutes, when trial l replaced
it, so drc, goals and record did not run on trial h.

5. Not checked
==============

The trials other than h ran no timing, DRC or LVS of the sign-off, and
trials 2, a, j and k no power check.
