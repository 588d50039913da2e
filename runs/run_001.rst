.. ==========================================================================
.. run_001.rst  First layout of the RTL to global placement
.. ==========================================================================

===========================================
Run 1: RTL at 11fbab7 to global placement
===========================================

1. Result
=========

The RTL at commit 11fbab7 was synthesized at the slow corner and laid out
through timing-driven global placement, scan stitching and legalization.
Synthesis gave 45,864 cells (40,136 without buffers and ties), of which
8,135 are registers, in 766,433 um2 beside 520,218 um2 of SRAMs. That is
43% over the planned 32,000 cells and within the limit of 64,000.

The outline was sized for 52.0% with the flops at their scan size and the
spare clusters counted in. Timing-driven placement added 4.2% of cell area,
so the placed layout stands at 53.6%. The following table gives the
floorplan.

================================  ==================================
Figure                            Value
================================  ==================================
Die                               2390.40 x 1202.04 um
Core                              2370.24 x 1179.36 um (2.01:1)
Utilization, planned and placed   52.0% and 53.6%
Spare clusters                    368, 50,411 um2 (5.4% of cells)
Scan chains                       7 x 1,149 or 1,150 on clk_core, 89 on clk_axi
scan_en tree                      1,164 buffers in 4 levels
================================  ==================================

2. Timing
=========

Timing is taken at the slow corner with ideal clocks, 5% derates and
0.21 ns of setup uncertainty. The following lines come from the placed
summary.

::

    clk_axi    setup_wns    2.991  setup_tns      0.000  hold_wns    0.316
    clk_core   setup_wns   -0.162  setup_tns     -0.377  hold_wns   -0.620

The worst clk_core paths start at the read registers of ``u_sum1`` and
end in the loop's products (``u_loop.product_q``, ``u_loop.product_i``).
The read register drives 0.16 pF over the channel and the band, with a
slew of 1.0 ns, and the path then runs through some 25 gates. Repair after
the tree is expected to buffer that net. The hold misses are the SRAM data
inputs, whose library hold time is 0.9 ns with an ideal clock.

3. Not checked
==============

No clock tree, routing or extraction was run. The bench compiled for over
50 minutes in the sign-off run and was stopped, so the function group is
unchecked here.
