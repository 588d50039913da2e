.. ==========================================================================
.. run_023.rst  Revision C2: final layout, sign-off, checks and attribution
.. ==========================================================================

=====================================================================
Run 23: revision C2, final layout
=====================================================================

1. Run
======

Three changes followed run 22, all in C2's own settings and constraints.
The stitch stage buffers the nets that the read registers' move to the
SRAM pins lengthened (``stitch_repair``, 499 buffers on 492 nets).
Placement's constraints give every clock gate's clock pin a latency of
-1.05 ns, the largest lead of a gate over its registers on run 22's tree.
Global routing waits for ``make c2-gate-paths``, which times every gate
enable and the loop's decision, transform and product registers at
placement and on the tree. C2 was rebuilt with ``make c2-gds`` at 8
threads (final DEF ``b528d0988ee83ff0...``, netlist
``6451a4b3cdee306d...``; a trial folder with the same settings gave the
same hashes), and ``make signoff-run-c2 SIGNOFF_C2_ARGS=--record`` judged
it on the working build and recorded C2's 18 figures. C1's sign-off ran on
its rebuilt layout on the same build, for the attribution. The views,
clock report, pin compare, final equivalence, scan and four-state checks,
strict antenna check, slack agreement and C2's gate checks ran on the
same layout.

2. Result
=========

The sign-off ended ``SIGNOFF PASS hdc_c2: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` in 40 minutes, 32 of them in DRC,
with no marker. The goals passed with 43.41 mW against 47.0 mW, 999,562 um2
against 1,000,000 um2 and the die of 2,823,177 um2. Coverage is 98.9% of
lines and 97.4% of branches. Mutants reached 26 of 30 and 19 of 20, at the
bar of 26: the survivor that is new against C1 inverts a bit of the front
end CORDIC's last-stage y, which nothing reads, and the other four are
C1's. The following table gives the main figures against C1's sign-off on
its rebuilt layout and C2's run 22.

================================  ==========  ==========  ==========  ==========
Figure                            C1          C2, run 22  C2, run 23  Goal
================================  ==========  ==========  ==========  ==========
Setup slack, func, slow (ns)      +0.156      +0.122      +0.104      0
Hold slack, fast (ns)             +0.103      +0.118      +0.109      0
Cell area (um2)                   994,716     999,707     999,562     1,000,000
Power, accesses counted (mW)      54.50       43.64       43.41       47.0
Wire length (m)                   2.76        2.76        2.80
================================  ==========  ==========  ==========  ==========

The following table gives power by kind of cell as the sign-off weighs it,
before the SRAM accesses' 5.51 mW are added, and the cells of each kind
(``scripts/power_table.py``).

=====================================  ========  =======  ========  =======
Kind                                   C1 cells  C1 mW    C2 cells  C2 mW
=====================================  ========  =======  ========  =======
SRAMs                                  7         4.5      7         4.3
Flops                                  8,085     28.4     8,097     20.1
Clock gates                            188       0.6      213       0.6
Clock tree buffers                     1,608     9.6      1,733     7.5
Repair buffers                         4,045     1.6      4,472     1.6
Hold buffers                           1,278     0.1      1,490     0.1
Spare gates and their ties             3,772     0.0      3,781     0.0
Ties, diodes, ``scan_en``, resets      3,144     0.0      3,148     0.0
Logic and port buffers                 36,036    4.2      35,961    3.7
Total                                  58,163    49.0     58,902    37.9
=====================================  ========  =======  ========  =======

``make c1-power-attribution`` and ``make c2-power-attribution`` split the
same runs by unit and loop stage (``runs/power_attribution_c1_run23.rst``
and ``runs/power_attribution_c2_run23.rst``, written by those targets).
4,776 of C1's 8,085 flops and 6,213 of C2's 8,097 sit behind a gate.

3. Own checks
=============

Every own check passed on this layout:

- ``make c2-gate-paths``: enables +0.907 ns at placement and +1.001 ns on
  the tree; the loop's classes -0.010 (decision), +0.239 (transform) and
  -0.203 ns (products) at placement, within the 0.25 ns allowance, and
  +0.254, +0.232 and +0.233 ns on the tree.
- ``make c2-gated-paths``: every class between gated and free registers met
  at both corners, the least setup +0.103 ns (gated to gated) and the least
  hold +0.141 ns (enables, fast).
- ``make c2-sram-paths``: every SRAM read and input path met at placement
  and on the tree, the least read slack +0.138 ns (``u_sum1``) at
  placement and +0.174 ns on the tree.
- ``make slack-agreement-c2``: over every endpoint, 17,836 for setup and
  17,830 for hold, the flow and the sign-off agree within 11 ps (worst
  ``u_sum1.q[12]``, setup) and 3 ps (hold).
- ``make c2-final-equivalence``: the final netlist is equivalent to C2's
  RTL (38 s).
- ``make pins-c2``: 196 pins with 473 shapes and the outline equal to C0's.
- ``make handoff-c2`` and ``make handoff-check-c2``: every view read back;
  the Liberty models lie within -8.1 to +0.9 ps of the flat netlist's port
  slacks.
- ``make scan-check-c2``, ``make xcheck-c2``, ``make antenna-strict-c2``
  and ``make c2-check-floorplan`` passed. The floorplan check first failed
  its scan chains, since the stitch stage's buffers now stand on some chain
  links, and it now follows a link through buffers.
- ``make c2-port-compare`` and ``make c2-gate-mutants``: after C2's own
  bench part was added (commit 4619931), C2 equals C1 at every port in 17
  runs, and all 25 narrowed gates fail. Before it, the copy with
  ``u_accum.u_gate_queue`` narrowed survived, since no run filled the
  accumulator's issue queue.

C2's own bench part was added after this sign-off run, so the sign-off's
bench, coverage, mutants and gate-level runs with it in ran in run 24.

4. Noticed
==========

- The trees are 0.43 ns deeper than in run 22 (1.79 to 2.11 ns at the slow
  corner). The cause was not isolated; the change of placement with the
  gates' lead is the likely one.
- The cell area is 438 um2 under its goal.
