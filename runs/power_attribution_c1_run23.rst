.. ==========================================================================
.. power_attribution_c1_run23.rst  Written by make c1-power-attribution, run 23
.. ==========================================================================

Power attribution of revision C1
================================

Power is read from the per-instance table of the sign-off run hdc_c1 (workload activity, typical corner, build/signoff/hdc_c1/power/instances.tsv), with the final netlist build/c1/flow/6_final.v and the run's activity build/signoff/hdc_c1/activity/activity.tcl. Every figure is in mW.

1. Power by group
-----------------

The run draws 48.985 mW, and the SRAM accesses add 5.510 mW that the run misses, because it takes the enables of an SRAM as independent. The groups below add up to 54.495 mW. Each unit of hdc has a row, and the decode loop (``u_loop``) has one for each pipeline stage and sub-unit, sorted by register name. An SRAM's row holds its wrapper, macro and access power. The logic column is an estimate (section 3).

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
     - 4
     - 74
     - 0.000
     - 0.248
     - 0.001
     - 0.097
     - 0.000
     - 0.000
     - 0.346
   * - ``u_regs``
     - 0
     - 80
     - 0.000
     - 0.533
     - 0.000
     - 0.036
     - 0.000
     - 0.000
     - 0.569
   * - ``u_frontend``
     - 913
     - 647
     - 1.833
     - 4.282
     - 0.122
     - 0.699
     - 1.492
     - 0.000
     - 8.429
   * - ``u_accum``
     - 0
     - 334
     - 0.000
     - 2.193
     - 0.000
     - 0.299
     - 0.556
     - 0.000
     - 3.048
   * - ``u_loop`` control and events
     - 0
     - 51
     - 0.000
     - 0.333
     - 0.000
     - 0.022
     - 0.033
     - 0.000
     - 0.389
   * - ``u_loop`` slot pipeline
     - 0
     - 56
     - 0.000
     - 0.370
     - 0.000
     - 0.064
     - 0.003
     - 0.000
     - 0.437
   * - ``u_loop`` coefficients
     - 0
     - 32
     - 0.000
     - 0.189
     - 0.000
     - 0.030
     - 0.004
     - 0.000
     - 0.222
   * - ``u_loop`` products
     - 0
     - 96
     - 0.000
     - 0.665
     - 0.000
     - 0.088
     - 0.305
     - 0.000
     - 1.058
   * - ``u_loop`` demapped values
     - 0
     - 18
     - 0.000
     - 0.133
     - 0.000
     - 0.025
     - 0.034
     - 0.000
     - 0.193
   * - ``u_loop`` lane transform
     - 0
     - 19
     - 0.000
     - 0.147
     - 0.000
     - 0.017
     - 0.012
     - 0.000
     - 0.177
   * - ``u_loop`` block transform
     - 448
     - 0
     - 1.117
     - 0.000
     - 0.004
     - 0.292
     - 0.754
     - 0.000
     - 2.167
   * - ``u_loop.u_max``
     - 0
     - 332
     - 0.000
     - 2.252
     - 0.000
     - 0.409
     - 0.412
     - 0.000
     - 3.074
   * - ``u_loop.u_decide``
     - 1,504
     - 135
     - 0.855
     - 0.810
     - 0.007
     - 0.136
     - 0.437
     - 0.000
     - 2.245
   * - ``u_loop`` raw block line
     - 704
     - 0
     - 2.278
     - 0.000
     - 0.004
     - 0.376
     - 0.054
     - 0.000
     - 2.711
   * - ``u_loop`` partial sums
     - 0
     - 166
     - 0.000
     - 1.229
     - 0.000
     - 0.188
     - 0.519
     - 0.000
     - 1.936
   * - ``u_loop`` correlation
     - 0
     - 32
     - 0.000
     - 0.257
     - 0.000
     - 0.035
     - 0.122
     - 0.000
     - 0.414
   * - ``u_loop.u_cordic``
     - 0
     - 263
     - 0.000
     - 1.550
     - 0.000
     - 0.295
     - 0.096
     - 0.000
     - 1.941
   * - ``u_loop`` phase table
     - 260
     - 0
     - 0.032
     - 0.000
     - 0.076
     - 0.017
     - 0.005
     - 0.000
     - 0.131
   * - ``u_loop`` decision register
     - 0
     - 33
     - 0.000
     - 0.196
     - 0.000
     - 0.020
     - 0.000
     - 0.000
     - 0.217
   * - ``u_reest``
     - 368
     - 311
     - 0.010
     - 1.871
     - 0.048
     - 0.315
     - 0.008
     - 0.000
     - 2.252
   * - ``u_delay``
     - 104
     - 79
     - 0.000
     - 0.577
     - 0.005
     - 0.074
     - 0.354
     - 0.000
     - 1.009
   * - ``u_payload_derot``
     - 76
     - 433
     - 0.001
     - 3.049
     - 0.005
     - 0.546
     - 0.640
     - 0.000
     - 4.241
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
     - 0.008
     - 2.681
     - 2.841
   * - ``u_dly1``
     - 64
     - 1
     - 0.076
     - 0.009
     - 0.055
     - 0.013
     - 0.008
     - 2.681
     - 2.842
   * - ``u_sum0``
     - 48
     - 1
     - 0.115
     - 0.010
     - 0.048
     - 0.018
     - 0.006
     - 1.495
     - 1.692
   * - ``u_sum1``
     - 48
     - 1
     - 0.119
     - 0.010
     - 0.048
     - 0.011
     - 0.011
     - 1.498
     - 1.696
   * - ``u_raw0``
     - 32
     - 1
     - 0.051
     - 0.010
     - 0.031
     - 0.031
     - 0.003
     - 0.806
     - 0.931
   * - ``u_raw1``
     - 32
     - 1
     - 0.076
     - 0.010
     - 0.031
     - 0.005
     - 0.005
     - 0.807
     - 0.935
   * - ``u_pilot``
     - 64
     - 1
     - 0.004
     - 0.007
     - 0.031
     - 0.000
     - 0.000
     - 0.074
     - 0.116
   * - Spare cells
     - 0
     - 105
     - 0.000
     - 0.729
     - 0.000
     - 0.122
     - 0.002
     - 0.000
     - 0.853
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
     - 3.286
     - 0.000
     - 0.000
     - 3.286
   * - Clock tree above the leaves
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 2.059
     - 0.000
     - 0.000
     - 2.059
   * - Total
     - 4,776
     - 3,309
     - 6.642
     - 21.713
     - 0.577
     - 9.639
     - 5.884
     - 10.041
     - 54.495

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
   * - ``u_loop.u_max``
     - 332
     - 2.704
     - ``u_loop.block_done`` (0.016), ``u_loop.u_max.out_valid`` (0.016)
     - 0.984
     - 2.660
   * - ``u_reest``
     - 311
     - 2.317
     - ``u_frontend.plt_valid`` (0.018), ``u_reest.reading`` (0.003), ``u_reest.atan_waiting`` (0.004)
     - 0.982
     - 2.274
   * - ``u_accum``
     - 334
     - 2.630
     - ``u_accum.s1_valid`` (0.084), ``u_accum.pend_valid`` (0.157)
     - 0.843
     - 2.218
   * - ``u_loop.u_cordic``
     - 263
     - 1.915
     - ``u_loop.u_cordic.stage_valid[0]`` (0.017), ``u_loop.u_cordic.out_valid`` (0.017)
     - 0.983
     - 1.883
   * - ``u_payload_derot``
     - 433
     - 3.573
     - ``u_payload_derot.rot_valid`` (0.486)
     - 0.514
     - 1.836
   * - ``u_loop`` partial sums
     - 166
     - 1.429
     - ``u_loop.u_max.out_valid`` (0.016)
     - 0.984
     - 1.406
   * - Spare cells
     - 105
     - 0.991
     - none, never busy
     - 1.000
     - 0.991
   * - ``u_loop.u_decide``
     - 135
     - 1.004
     - ``u_loop.block_done`` (0.016), ``u_loop.u_decide.scan_active`` (0.024)
     - 0.976
     - 0.980
   * - ``u_frontend``
     - 647
     - 5.092
     - ``u_frontend.in_valid`` (0.823)
     - 0.177
     - 0.900
   * - ``u_loop`` products
     - 96
     - 0.780
     - ``u_loop.slot_valid[2]`` (0.259)
     - 0.741
     - 0.578
   * - ``u_loop`` slot pipeline
     - 56
     - 0.444
     - ``u_loop.reading`` (0.259), ``u_loop.slot_valid[5]`` (0.259)
     - 0.741
     - 0.329
   * - ``u_axi``
     - 74
     - 0.301
     - ``u_axi.s_axi_rvalid`` (0.000), ``u_axi.s_axi_bvalid`` (0.001)
     - 0.999
     - 0.301
   * - ``u_loop`` control and events
     - 51
     - 0.407
     - ``u_loop.loop_busy`` (0.268)
     - 0.732
     - 0.298
   * - ``u_loop`` correlation
     - 32
     - 0.272
     - ``u_loop.partial_valid`` (0.016)
     - 0.984
     - 0.268
   * - ``u_loop`` decision register
     - 33
     - 0.240
     - ``u_loop.dec_load`` (0.001)
     - 0.999
     - 0.240
   * - ``u_loop`` coefficients
     - 32
     - 0.234
     - ``u_loop.slot_valid[1]`` (0.259)
     - 0.741
     - 0.173
   * - ``u_loop`` lane transform
     - 19
     - 0.168
     - ``u_loop.slot_valid[4]`` (0.259)
     - 0.741
     - 0.125
   * - ``u_loop`` demapped values
     - 18
     - 0.154
     - ``u_loop.slot_valid[3]`` (0.259)
     - 0.741
     - 0.114
   * - ``u_header_out``
     - 2
     - 0.016
     - ``u_header_out.take`` (0.000)
     - 1.000
     - 0.016
   * - ``u_raw0``
     - 1
     - 0.011
     - ``u_raw0.read_done`` (0.130)
     - 0.870
     - 0.010
   * - ``u_raw1``
     - 1
     - 0.011
     - ``u_raw1.read_done`` (0.130)
     - 0.870
     - 0.010
   * - ``u_dly1``
     - 1
     - 0.010
     - ``u_dly1.read_done`` (0.125)
     - 0.875
     - 0.009
   * - ``u_sum1``
     - 1
     - 0.010
     - ``u_sum1.read_done`` (0.161)
     - 0.839
     - 0.009
   * - ``u_sum0``
     - 1
     - 0.010
     - ``u_sum0.read_done`` (0.161)
     - 0.839
     - 0.008
   * - ``u_pilot``
     - 1
     - 0.008
     - ``u_pilot.read_done`` (0.003)
     - 0.997
     - 0.008
   * - ``u_dly0``
     - 1
     - 0.009
     - ``u_dly0.read_done`` (0.125)
     - 0.875
     - 0.008
   * - ``u_delay``
     - 79
     - 0.643
     - none, busy in every cycle
     - 0.000
     - 0.000
   * - ``u_regs``
     - 80
     - 0.648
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

The logic, repair, hold and port buffers draw 5.884 mW. Each cell's own power is split evenly over the pins it drives and followed through further logic to the registers and clock gate enables it ends at. Shares that end at an SRAM input or an output port go to the registers and SRAMs that drive the cell, and 0.000 mW with neither end in a unit is counted in the row of ties, diodes, scan enable and reset trees. A split by combinational area, from a synthesis of the revision's RTL with the hierarchy kept (build/power_attribution/c1/units/units.v), is given beside it for comparison. It was not used, because area takes no account of activity: logic that idles with its unit is given as much power as logic that switches in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14

   * - Unit
     - By registers driven (used)
     - By area (comparison)
     - Combinational area (um2)
   * - ``u_loop``
     - 1.845
     - 1.651
     - 104,509
   * - ``u_frontend``
     - 1.492
     - 1.074
     - 67,978
   * - ``u_payload_derot``
     - 0.640
     - 0.644
     - 40,780
   * - ``u_accum``
     - 0.556
     - 0.200
     - 12,652
   * - ``u_loop.u_decide``
     - 0.437
     - 0.802
     - 50,772
   * - ``u_loop.u_max``
     - 0.412
     - 0.419
     - 26,514
   * - ``u_delay``
     - 0.354
     - 0.056
     - 3,531
   * - ``u_loop.u_cordic``
     - 0.096
     - 0.457
     - 28,925
   * - ``u_sum1``
     - 0.011
     - 0.032
     - 1,998
   * - ``u_dly0``
     - 0.008
     - 0.031
     - 1,941
   * - ``u_reest``
     - 0.008
     - 0.215
     - 13,595
   * - ``u_dly1``
     - 0.008
     - 0.030
     - 1,921
   * - ``u_sum0``
     - 0.006
     - 0.030
     - 1,929
   * - ``u_raw1``
     - 0.005
     - 0.015
     - 924
   * - ``u_raw0``
     - 0.003
     - 0.015
     - 929
   * - ``u_axi``
     - 0.000
     - 0.061
     - 3,865
   * - ``u_regs``
     - 0.000
     - 0.027
     - 1,709
   * - ``u_header_out``
     - 0.000
     - 0.003
     - 212
   * - ``u_pilot``
     - 0.000
     - 0.029
     - 1,809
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
     - 0.092
     - 5,848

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
     - 1,128
     - 3.972
   * - Buffers above the leaves of one unit
     - 188
     - 0.321
   * - Leaves shared by several units
     - 200
     - 3.286
   * - Clock tree above the leaves
     - 92
     - 2.059
   * - Clock gates
     - 188
     - 0.577

