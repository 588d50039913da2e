.. ==========================================================================
.. run_019.rst  Revision D0: first layout, sign-off and own checks
.. ==========================================================================

=====================================================
Run 19: revision D0, first layout and sign-off
=====================================================

1. Run
======

D0's RTL (C1's with D0's five files) was synthesized and laid out with
``make d0-gds`` at 8 threads, with D0's settings over B0's
(``flow/setup_d0.tcl``) on the outline sized from D0's own area, at commit
7de9754's flow with the reset wire, the read registers at the pins and the
port budgets of the specification, sections 11.8 and 11.10. The final DEF
has the hash 3d5611c819a4a25c... and the netlist 806b535f42584b56.... It was
judged by ``signoff run signoff/hdc_d0.toml`` (without ``--record``, and
before the SRAM access power of section 11.4 joined the configuration), and
by D0's own checks. A0, A1, B0, C0 and C1 were rebuilt after the shared
scripts changed, and their final DEF and netlists kept the hashes of runs 16
and 17.

2. Result
=========

The sign-off ended ``SIGNOFF FAIL hdc_d0``: 28 checks passed, ``drc`` and
``record`` failed.

::

    FAIL  drc          3 of 4 items passed, 2643 s
            fail rule/NW.b1: 27 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (1125.96, 1134.00) in hdc, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hdc_d0: run once with --record

The 27 markers lie along the east edge of ``u_raw`` (x = 1,125.12 um), 1.68
um from the cells' n-wells in the nearest sites. The 512x32 macro's n-well
reaches its east edge, where the clock tree stage keeps sites clear only on
an SRAM's west edge and, upright, its north edge. Commit 44a4710 blocks 3 um
east of both 512-word macros at the floorplan. The record check asks for a
first run with ``--record``.

Every other check passed: bench (12 runs, latency 1,900, 3 iterations, fill
36), coverage, mutants (the survivors of C1), equivalence with D0's RTL,
crossings, slack, electrical, power, IR drop, LVS and routing. The
following table gives the main figures against B0's sign-off of run 16.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - B0
     - D0
     - Goal
   * - Setup slack, func, slow (ns)
     - +0.571
     - +0.096
     - 0
   * - Hold slack, fast (ns)
     - +0.051
     - +0.112
     - 0
   * - Standard-cell area (um2)
     - 987,567
     - 971,315
     - 1,000,000
   * - Die area (um2)
     - 2,823,177
     - 2,711,639
     - 2,750,000
   * - SRAM area (um2)
     - 520,218
     - 464,703
     - 464,700 to 464,705
   * - Power, typical, sign-off (mW)
     - 43.04
     - 42.11
     - 47.0
   * - Power with SRAM accesses counted (mW)
     - 47.9
     - 48.5
     - 47.0
   * - Cells after synthesis
     - 44,874
     - 44,762
     - 64,000
   * - Static drop, worst rail (%)
     - 0.064
     - 0.052
     - 3

3. Slack by path class
======================

The following table gives the sign-off's worst setup slack at the slow
corner and hold slack at the fast corner by path class, for B0 (run 16) and
D0 (``scripts/slack_classes.py``).

==================================  ============  ==========  ==========  ============  ==========  ==========
Path class                          B0 ends       B0 setup    B0 hold     D0 ends       D0 setup    D0 hold
==================================  ============  ==========  ==========  ============  ==========  ==========
SRAM read registers                 704           +0.733      +0.143      512           +0.166      +0.150
SRAM inputs                         429           +1.341      +0.051      313           +1.387      +0.112
Decision sums and values            1292          +0.571      +0.143      1292          +0.261      +0.132
Transform                           896           +0.670      +0.144      896           +0.096      +0.147
Loop products                       192           +0.683      +0.152      192           +0.112      +0.158
Derotator and arctangent            665           +0.857      +0.152      665           +0.230      +0.155
Sample inputs                       18            +2.593      +0.191      18            +2.816      +0.132
Symbol and header outputs           41            +2.439      +0.181      41            +2.406      +0.196
AXI and interrupt ports             107           +3.655      +0.133      110           +3.800      +0.143
Scan ports                          11            +1.776      +0.175      15            +1.858      +0.134
Reset release (recovery, removal)   1048          +2.545      +0.379      1049          +4.335      +0.422
Other clk_axi paths                 83            +12.788     +0.163      90            +12.953     +0.157
Other clk_core paths                12298         +0.892      +0.133      12291         +0.283      +0.130
clk_axi to clk_core                 4             +4.755      +0.269      4             +5.706      +0.236
clk_core to clk_axi                 4             +5.834      +0.148      5             +5.381      +0.142
port to none                        2             +6.638      -           2             +6.776      -
==================================  ============  ==========  ==========  ============  ==========  ==========

The SRAM read registers keep +0.166 ns, where B0's kept +0.733 ns, since a
512-word read takes 1.1 ns longer and the 0.40 ns lead returns part of it.
The loop's and the derotator's paths lose 0.4 to 0.6 ns against B0's,
because their read registers now stand at the SRAMs' pins and the read
data crosses the band to the logic. The worst setup slack, +0.096 ns, is on
the loop's transform. The reset release gains 1.8 ns from the buffered wire
(the specification, section 11.8).

4. Cells, area and power by kind
================================

The following table gives the cells, their area and the sign-off's power
by kind for B0 (run 16) and D0 (``scripts/power_table.py``). The SRAM rows
are the sign-off's own figures, before the access power of section 5.

.. list-table::
   :header-rows: 1

   * - Kind
     - B0 cells
     - B0 um2
     - B0 mW
     - D0 cells
     - D0 um2
     - D0 mW
   * - SRAMs
     - 7
     - 520,218
     - 4.0
     - 5
     - 464,703
     - 3.9
   * - Flops
     - 8,085
     - 513,640
     - 24.8
     - 8,000
     - 508,195
     - 24.8
   * - Clock gates
     - 188
     - 5,799
     - 0.5
     - 169
     - 5,213
     - 0.4
   * - Clock tree buffers
     - 1,587
     - 21,152
     - 8.7
     - 1,584
     - 20,700
     - 8.3
   * - Repair buffers
     - 4,027
     - 28,247
     - 1.5
     - 3,780
     - 25,227
     - 1.1
   * - Hold buffers
     - 1,288
     - 12,118
     - 0.1
     - 1,349
     - 11,558
     - 0.1
   * - Spare gates and their ties
     - 3,772
     - 40,015
     - 0.0
     - 3,695
     - 39,198
     - 0.0
   * - Ties, diodes, scan_en and reset trees
     - 3,145
     - 23,063
     - 0.0
     - 2,639
     - 19,782
     - 0.0
   * - Logic and port buffers
     - 35,162
     - 343,533
     - 3.5
     - 35,151
     - 341,441
     - 3.5
   * - Total
     - 57,261
     - 1,507,785
     - 43.0
     - 56,372
     - 1,436,018
     - 42.1

D0's flops and clock tree are B0's within 1%, and its logic takes 0.9 mW
less. The clock power is 8.73 mW against 9.19 mW, the sequential 24.82 mW
against 24.78 mW and the combinational 4.66 mW against 5.10 mW.

5. SRAM access power
====================

The sign-off weighs each SRAM clock state by the duties of ``A_MEN``,
``A_WEN`` and ``A_REN`` taken as independent. The following table gives,
from the workload's activity in this run, each D0 macro's clock-edge power
with reads and writes counted as the wrappers make them (``A_MEN`` exactly
with ``A_REN`` or ``A_WEN``, never both) and as the independent product
(``make d0-sram-power``).

::

    instance  macro    A_MEN  A_REN  A_WEN  exact_mw independent_mw
    u_dly     512x64   0.500  0.250  0.250     5.215          1.964
    u_pilot   256x64   0.008  0.003  0.005     0.062          0.001
    u_raw     512x32   0.343  0.259  0.084     1.802          0.539
    u_sum0    256x48   0.203  0.161  0.042     1.135          0.215
    u_sum1    256x48   0.203  0.161  0.042     1.137          0.216
    total                                      9.350          2.935

The difference, 6.41 mW, joined D0's sign-off configuration after this run
as the macros' ``macro_mw`` (commit d312742), which puts D0 at 48.5 mW
against the goal of 47.0 mW. B0's activity of run 16 counted the same way,
with its delay banks' ``A_WEN`` high without ``A_MEN`` three cycles in
eight, gives 4.8 mW more than its sign-off figure, 47.9 mW.

6. SRAM paths, agreement and own checks
=======================================

``make d0-sram-paths`` gave every SRAM read met at placement with the
planned lead as a pin latency (``u_dly`` +0.222 ns, ``u_raw`` +0.258 ns) and
on the clock tree (+0.097 and +0.284 ns), with leads of 0.465 to 0.558 ns.
The flow's final endpoint table agrees with this run's timing within 4 ps
on all 17,495 setup and 17,489 hold endpoints (``make slack-agreement-d0``).

D0's own checks passed: the floorplan check (9 of 9, two rows of mixed
heights aligned on their core edges), scan shift through all 8 chains
(7 x 1,130 flops and 90), the four-state outputs, the strict antenna check
(0 markers in 31 rules, 985 s), the schedule checks (``make d0-assertions``,
6 of 6), and the hand-off views with their read-back (every view passed;
the Liberty models within -7.1 to +1.0 ps of the flat netlist's port
slacks at the slow corner). The clock report gives the ``clk_axi`` port 0.142
ns late and 0.219 ns early at the fast corner before a crossing fails.

7. Not checked
==============

The release run was not made, since the sign-off failed. The kit's density
rules were not run, as on every revision. The layout after commit 44a4710
is judged in run 20.
