.. ==========================================================================
.. run_007.rst  Spare mix, repair to extracted wires, constant registers
.. ==========================================================================

==================================================================
Run 7: A0 with the new spare mix, repaired to extracted wires
==================================================================

1. Cause
========

The spare clusters held one XOR2 each and no flop in a chain, too little for
changes that are not known yet. The richer mix of the specification, section
7, placed 8.7% of the cell area in spares, and the first layout with it lost
0.29 ns of setup after extraction:

::

    extracted    slow  clk_core  setup_wns    0.217  (global route: 0.571)

The worst path ran from ``u_delay.cycle[1]`` through a ``nor2b_1`` and a
``buf_1`` with 1.2 ns slews. Across all nets the extracted capacitance was
1.05 times the global-route estimate, but 1.16 times at the median and 1.6
times at the 90th percentile for nets above 50 fF.

The size table of the specification, section 1.1, then showed 103 flops that
hold a constant and 54 that equal another, kept by the synthesis setting that
keeps every register. A check of the SRAM diodes found 425 of 1,077 driven
SRAM inputs behind repair buffers, with the diode left on the buffer's input.

2. Fixes
========

* Repair at the tree and at global route works to a 0.6 ns transition limit
  of the flow's own and a setup margin of 0.30 ns.
* Synthesis drops registers that hold a constant or equal another, and the
  seven read-data bits that no register drives are listed as constant
  outputs.
* Each SRAM diode follows its pin when repair buffers it (493 moved), and a
  repair buffer left without a load is removed.
* Spare flops have their reset tied high and are stitched into the chains.

3. Result
=========

The whole sign-off ran on the layout of commit f08f323 (out folder
``hdc.full2``, without ``--record``). Every check passed but ``record``,
whose figures had moved by more than 2% from run 6.

The following table gives the figures beside run 6.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 6
     - Run 7
   * - Setup slack, func, slow (ns)
     - 0.392
     - 0.379
   * - Setup slack, shift, slow (ns)
     - 4.442
     - 4.516
   * - Hold slack, fast (ns)
     - 0.085
     - 0.045
   * - Synthesized cells
     - 45,861
     - 45,478
   * - Cells without fillers
     - 61,575
     - 67,505
   * - Cell area (um2)
     - 1,029,699
     - 1,081,985
   * - Utilization
     - 55.45%
     - 57.32%
   * - Power, typical (mW)
     - 49.9
     - 49.2
   * - Worst static drop
     - 0.06%
     - 0.06%
   * - Mutants, all and control
     - 25 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - DRC markers
     - 0
     - 0

4. Not checked
==============

The run was not recorded. Metal density was not checked.
