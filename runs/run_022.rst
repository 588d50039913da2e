.. ==========================================================================
.. run_022.rst  Revision C2: first layout and its sign-off
.. ==========================================================================

=====================================================================
Run 22: revision C2, first layout
=====================================================================

1. Run
======

A fresh machine rebuilt C0 and C1 (``make c0-gds``, ``make c1-all``) with
the final DEF and netlist hashes of run 21 (C0 ``736007ba``/``64ec7272``,
C1 ``0f29b63f``/``d7fdbc96``), and later A0, B0 and D0 with theirs
(``5cda4843``/``073e2366``, ``99125de4``/``8fe8bb43``,
``09b33bbb``/``fe6b323b``). C2 was then built from commit cb5b756 with
``make c2-gds`` at 8 threads: C1's RTL with C2's top level and accumulator
and D0's gated loop units, on C0's outline and pins, with D0's reset wire,
``clk_axi`` spares and port budgets. ``signoff run signoff/hdc_c2.toml
--only power`` gave the workload's activity, from which ``make
c2-sram-power`` wrote C2's SRAM access power, and ``make signoff-run-c2
SIGNOFF_C2_ARGS=--record`` judged the layout on the working build.

The first build stopped at the clock tree stage. Placement had put buffers
between some SRAMs and their read registers, so that no read register
stood directly on ``u_sum1``'s read data and only 6 of 32 on ``u_raw1``'s,
and the stage's lead loop divided by the empty register count. The stage now stops with the SRAM's name, and C2
takes D0's ``sram_capture_at_pins``, which moves the read registers to the
pins and removes those buffers after global placement (304 registers moved,
28 buffers removed).

2. Result
=========

The sign-off ended ``SIGNOFF PASS hdc_c2: 29 passed`` in 38 minutes, with
setup +0.122 ns, hold +0.118 ns, 999,707 um2 of cells and 43.64 mW with the
SRAM accesses counted. Its figures were not kept, since run 23 judged a
changed layout.

The placement report read -1.046 ns at ``u_loop.product_q[1][22]``, from
``u_sum1.q[45]``, whose output drove 0.288 pF at a 1.79 ns slew with no
buffer: the read registers moved to the SRAM pins after placement's last
repair, so their output nets were never buffered. The clock tree stage's
repair closed it. The flow's gate on the enable and loop paths before
routing (section 12.4 of the specification) would have stopped this
layout at placement. Run 23 buffers those nets at the move.

3. Noticed
==========

- The clock tree's insertion was 1.36 to 1.67 ns at the slow corner.
- The sign-off's mutants reached 26 of 30, at the bar. The new survivor
  inverts a bit of the front end CORDIC's last-stage y, which nothing
  reads, as in D0. The others are C1's.
