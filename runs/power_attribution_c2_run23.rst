.. ==========================================================================
.. power_attribution_c2_run23.rst  Written by make c2-power-attribution, run 23
.. ==========================================================================

Power attribution of revision C2
================================

Power is read from the per-instance table of the sign-off run hdc_c2 (workload activity, typical corner, build/signoff/hdc_c2/power/instances.tsv), with the final netlist build/c2/flow/6_final.v and the run's activity build/signoff/hdc_c2/activity/activity.tcl. Every figure is in mW.

1. Power by group
-----------------

The run draws 37.899 mW, and the SRAM accesses add 5.511 mW that the run misses, because it takes the enables of an SRAM as independent. The groups below add up to 43.410 mW. Each unit of hdc has a row, and the decode loop (``u_loop``) has one for each pipeline stage and sub-unit, sorted by register name. An SRAM's row holds its wrapper, macro and access power. The logic column is an estimate (section 3).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 9 9 9 9 9 9 9

   * - Group
     - Flops gated
     - Flops free
     - Gated flops
     - Free flops
     - Clock gates
     - Clock tree
     - Logic (estimate)
     - SRAM with accesses
     - Total
   * - ``u_rst_core``
     - 0
     - 2
     - 0.000
     - 0.014
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.014
   * - ``u_rst_axi``
     - 0
     - 2
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.007
   * - ``u_axi``
     - 6
     - 74
     - 0.000
     - 0.248
     - 0.002
     - 0.052
     - 0.000
     - 0.000
     - 0.303
   * - ``u_regs``
     - 0
     - 81
     - 0.000
     - 0.540
     - 0.000
     - 0.046
     - 0.000
     - 0.000
     - 0.586
   * - ``u_frontend``
     - 1,101
     - 459
     - 1.838
     - 3.224
     - 0.139
     - 0.508
     - 1.499
     - 0.000
     - 7.208
   * - ``u_accum``
     - 319
     - 15
     - 0.306
     - 0.107
     - 0.018
     - 0.106
     - 0.272
     - 0.000
     - 0.810
   * - ``u_loop`` control and events
     - 0
     - 51
     - 0.000
     - 0.334
     - 0.000
     - 0.022
     - 0.037
     - 0.000
     - 0.392
   * - ``u_loop`` slot pipeline
     - 50
     - 6
     - 0.115
     - 0.035
     - 0.001
     - 0.046
     - 0.004
     - 0.000
     - 0.201
   * - ``u_loop`` coefficients
     - 32
     - 0
     - 0.053
     - 0.000
     - 0.000
     - 0.028
     - 0.004
     - 0.000
     - 0.085
   * - ``u_loop`` products
     - 96
     - 0
     - 0.262
     - 0.000
     - 0.000
     - 0.058
     - 0.293
     - 0.000
     - 0.613
   * - ``u_loop`` demapped values
     - 18
     - 0
     - 0.056
     - 0.000
     - 0.000
     - 0.010
     - 0.031
     - 0.000
     - 0.097
   * - ``u_loop`` lane transform
     - 19
     - 0
     - 0.062
     - 0.000
     - 0.000
     - 0.013
     - 0.012
     - 0.000
     - 0.087
   * - ``u_loop`` block transform
     - 448
     - 0
     - 1.109
     - 0.000
     - 0.004
     - 0.310
     - 0.772
     - 0.000
     - 2.193
   * - ``u_loop.u_max``
     - 329
     - 3
     - 0.161
     - 0.021
     - 0.008
     - 0.018
     - 0.332
     - 0.000
     - 0.540
   * - ``u_loop.u_decide``
     - 1,504
     - 135
     - 0.868
     - 0.814
     - 0.007
     - 0.164
     - 0.461
     - 0.000
     - 2.316
   * - ``u_loop`` raw block line
     - 704
     - 0
     - 2.246
     - 0.000
     - 0.002
     - 0.387
     - 0.049
     - 0.000
     - 2.684
   * - ``u_loop`` partial sums
     - 165
     - 1
     - 0.172
     - 0.007
     - 0.003
     - 0.006
     - 0.478
     - 0.000
     - 0.666
   * - ``u_loop`` correlation
     - 31
     - 1
     - 0.011
     - 0.007
     - 0.003
     - 0.002
     - 0.007
     - 0.000
     - 0.030
   * - ``u_loop.u_cordic``
     - 188
     - 75
     - 0.038
     - 0.427
     - 0.018
     - 0.087
     - 0.038
     - 0.000
     - 0.608
   * - ``u_loop`` phase table
     - 260
     - 0
     - 0.010
     - 0.000
     - 0.076
     - 0.050
     - 0.002
     - 0.000
     - 0.138
   * - ``u_loop`` decision register
     - 0
     - 33
     - 0.000
     - 0.196
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.199
   * - ``u_reest``
     - 368
     - 311
     - 0.008
     - 1.879
     - 0.048
     - 0.338
     - 0.007
     - 0.000
     - 2.280
   * - ``u_delay``
     - 104
     - 79
     - 0.003
     - 0.565
     - 0.005
     - 0.075
     - 0.373
     - 0.000
     - 1.020
   * - ``u_payload_derot``
     - 76
     - 433
     - 0.001
     - 3.054
     - 0.005
     - 0.518
     - 0.642
     - 0.000
     - 4.219
   * - ``u_header_out``
     - 43
     - 2
     - 0.000
     - 0.014
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.019
   * - ``u_dly0``
     - 64
     - 1
     - 0.074
     - 0.009
     - 0.055
     - 0.013
     - 0.007
     - 2.681
     - 2.839
   * - ``u_dly1``
     - 64
     - 1
     - 0.075
     - 0.009
     - 0.055
     - 0.013
     - 0.007
     - 2.681
     - 2.840
   * - ``u_sum0``
     - 48
     - 1
     - 0.108
     - 0.009
     - 0.049
     - 0.047
     - 0.007
     - 1.364
     - 1.583
   * - ``u_sum1``
     - 48
     - 1
     - 0.107
     - 0.012
     - 0.049
     - 0.019
     - 0.020
     - 1.367
     - 1.574
   * - ``u_raw0``
     - 32
     - 1
     - 0.050
     - 0.010
     - 0.031
     - 0.005
     - 0.002
     - 0.807
     - 0.905
   * - ``u_raw1``
     - 32
     - 1
     - 0.078
     - 0.009
     - 0.031
     - 0.005
     - 0.003
     - 0.807
     - 0.934
   * - ``u_pilot``
     - 64
     - 1
     - 0.003
     - 0.007
     - 0.031
     - 0.000
     - 0.000
     - 0.074
     - 0.115
   * - Spare cells
     - 0
     - 114
     - 0.000
     - 0.769
     - 0.000
     - 0.269
     - 0.003
     - 0.000
     - 1.040
   * - Ties, diodes, scan enable and reset trees
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Leaves shared by several units
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 2.862
     - 0.000
     - 0.000
     - 2.862
   * - Clock tree above the leaves
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 1.405
     - 0.000
     - 0.000
     - 1.405
   * - Total
     - 6,213
     - 1,884
     - 7.814
     - 12.327
     - 0.646
     - 7.481
     - 5.363
     - 9.780
     - 43.410

2. Possible saving by gating
----------------------------

Groups are ranked below by what clock gates on their free flops could save: the free flops' internal power and their share of the leaf buffers, times the idle fraction of the group's signals in the workload. The gates' own power is not taken off.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 40 7 9

   * - Group
     - Free flops
     - Clock power
     - Signals (duty)
     - Idle
     - Possible saving
   * - ``u_reest``
     - 311
     - 2.325
     - ``u_frontend.plt_valid`` (0.018), ``u_reest.reading`` (0.003), ``u_reest.atan_waiting`` (0.004)
     - 0.982
     - 2.283
   * - ``u_payload_derot``
     - 433
     - 3.583
     - ``u_payload_derot.rot_valid`` (0.486)
     - 0.514
     - 1.841
   * - Spare cells
     - 114
     - 1.092
     - none, never busy
     - 1.000
     - 1.092
   * - ``u_loop.u_decide``
     - 135
     - 1.020
     - ``u_loop.block_done`` (0.016), ``u_loop.u_decide.scan_active`` (0.024)
     - 0.976
     - 0.995
   * - ``u_frontend``
     - 459
     - 3.805
     - ``u_frontend.in_valid`` (0.823)
     - 0.177
     - 0.672
   * - ``u_loop.u_cordic``
     - 75
     - 0.532
     - ``u_loop.u_cordic.stage_valid[0]`` (0.017), ``u_loop.u_cordic.out_valid`` (0.017)
     - 0.983
     - 0.523
   * - ``u_axi``
     - 74
     - 0.303
     - ``u_axi.s_axi_rvalid`` (0.000), ``u_axi.s_axi_bvalid`` (0.001)
     - 0.999
     - 0.302
   * - ``u_loop`` control and events
     - 51
     - 0.411
     - ``u_loop.loop_busy`` (0.268)
     - 0.732
     - 0.301
   * - ``u_loop`` decision register
     - 33
     - 0.243
     - ``u_loop.dec_load`` (0.001)
     - 0.999
     - 0.243
   * - ``u_accum``
     - 15
     - 0.133
     - ``u_accum.s1_valid`` (0.084), ``u_accum.pend_valid`` (0.157)
     - 0.843
     - 0.112
   * - ``u_loop`` slot pipeline
     - 6
     - 0.043
     - ``u_loop.reading`` (0.259), ``u_loop.slot_valid[5]`` (0.259)
     - 0.741
     - 0.032
   * - ``u_loop.u_max``
     - 3
     - 0.027
     - ``u_loop.block_done`` (0.016), ``u_loop.u_max.out_valid`` (0.016)
     - 0.984
     - 0.026
   * - ``u_header_out``
     - 2
     - 0.016
     - ``u_header_out.take`` (0.000)
     - 1.000
     - 0.016
   * - ``u_sum0``
     - 1
     - 0.012
     - ``u_sum0.read_done`` (0.161)
     - 0.839
     - 0.010
   * - ``u_dly1``
     - 1
     - 0.011
     - ``u_dly1.read_done`` (0.125)
     - 0.875
     - 0.010
   * - ``u_raw0``
     - 1
     - 0.011
     - ``u_raw0.read_done`` (0.130)
     - 0.870
     - 0.009
   * - ``u_dly0``
     - 1
     - 0.011
     - ``u_dly0.read_done`` (0.125)
     - 0.875
     - 0.009
   * - ``u_loop`` partial sums
     - 1
     - 0.009
     - ``u_loop.u_max.out_valid`` (0.016)
     - 0.984
     - 0.009
   * - ``u_pilot``
     - 1
     - 0.009
     - ``u_pilot.read_done`` (0.003)
     - 0.997
     - 0.009
   * - ``u_loop`` correlation
     - 1
     - 0.009
     - ``u_loop.partial_valid`` (0.016)
     - 0.984
     - 0.009
   * - ``u_raw1``
     - 1
     - 0.010
     - ``u_raw1.read_done`` (0.130)
     - 0.870
     - 0.009
   * - ``u_sum1``
     - 1
     - 0.011
     - ``u_sum1.read_done`` (0.161)
     - 0.839
     - 0.009
   * - ``u_delay``
     - 79
     - 0.648
     - none, busy in every cycle
     - 0.000
     - 0.000
   * - ``u_regs``
     - 81
     - 0.658
     - none, busy in every cycle
     - 0.000
     - 0.000
   * - ``u_rst_axi``
     - 2
     - 0.008
     - none, busy in every cycle
     - 0.000
     - 0.000
   * - ``u_rst_core``
     - 2
     - 0.017
     - none, busy in every cycle
     - 0.000
     - 0.000

3. Logic split
--------------

The logic, repair, hold and port buffers draw 5.362 mW. Each cell's own power is split evenly over the pins it drives and followed through further logic to the registers and clock gate enables it ends at. Shares that end at an SRAM input or an output port go to the registers and SRAMs that drive the cell, and 0.000 mW with neither end in a unit is counted in the row of ties, diodes, scan enable and reset trees. A split by combinational area, from a synthesis of the revision's RTL with the hierarchy kept (build/power_attribution/c2/units/units.v), is given beside it for comparison. It was not used, because area takes no account of activity: logic that idles with its unit is given as much power as logic that switches in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14

   * - Unit
     - By registers driven (used)
     - By area (comparison)
     - Combinational area (um2)
   * - ``u_loop``
     - 1.687
     - 1.499
     - 104,261
   * - ``u_frontend``
     - 1.499
     - 0.985
     - 68,537
   * - ``u_payload_derot``
     - 0.642
     - 0.581
     - 40,392
   * - ``u_loop.u_decide``
     - 0.461
     - 0.726
     - 50,497
   * - ``u_delay``
     - 0.373
     - 0.051
     - 3,522
   * - ``u_loop.u_max``
     - 0.332
     - 0.377
     - 26,249
   * - ``u_accum``
     - 0.272
     - 0.197
     - 13,737
   * - ``u_loop.u_cordic``
     - 0.038
     - 0.419
     - 29,176
   * - ``u_sum1``
     - 0.020
     - 0.028
     - 1,949
   * - ``u_sum0``
     - 0.007
     - 0.028
     - 1,920
   * - ``u_reest``
     - 0.007
     - 0.197
     - 13,739
   * - ``u_dly0``
     - 0.007
     - 0.028
     - 1,947
   * - ``u_dly1``
     - 0.007
     - 0.027
     - 1,896
   * - ``u_raw1``
     - 0.003
     - 0.013
     - 918
   * - ``u_raw0``
     - 0.002
     - 0.013
     - 918
   * - ``u_axi``
     - 0.000
     - 0.056
     - 3,866
   * - ``u_regs``
     - 0.000
     - 0.025
     - 1,731
   * - ``u_header_out``
     - 0.000
     - 0.003
     - 212
   * - ``u_pilot``
     - 0.000
     - 0.026
     - 1,798
   * - ``u_rst_core``
     - 0.000
     - 0.000
     - 0
   * - ``u_rst_axi``
     - 0.000
     - 0.000
     - 0
   * - top level
     - 0.000
     - 0.083
     - 5,793

4. Clock network
----------------

The clock network is traced back from every clock pin to clk_axi and clk_core. A flop counts as gated where a clock gate lies on that path. A clock buffer whose sinks all lie in one unit, through any buffers and gates below it, is counted in that unit and split over the unit's groups by its sinks. The other buffers go to the two rows of their own, by whether they drive a flop, SRAM or clock gate directly (leaves) or not. The buffers draw the following.

.. list-table::
   :header-rows: 1
   :widths: 44 10 12

   * - Cells
     - Count
     - Power
   * - Leaves of one unit
     - 1,257
     - 2.778
   * - Buffers above the leaves of one unit
     - 231
     - 0.436
   * - Leaves shared by several units
     - 166
     - 2.862
   * - Clock tree above the leaves
     - 79
     - 1.405
   * - Clock gates
     - 213
     - 0.646

