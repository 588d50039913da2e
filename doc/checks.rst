.. ==========================================================================
.. checks.rst  Own checks of scan shift and unknown outputs
.. ==========================================================================

=========================================
Juterbog-HDC own checks, revision A0
=========================================

1. Design
=========

The sign-off command neither traces the scan chains nor runs a four-state
simulation, so the block carries two checks of its own. Each prints one line
a check and closes with ``N passed, N failed``. Each exits non-zero on any
failure, and a check that cannot run (a missing netlist or RTL file, a
simulator error, a time-out) counts as failed. Neither target rebuilds a
netlist: both read a copy of what the flow last wrote.

The following table gives the checks.

====================  =========  ==========================================================  ========
Target                Result     Figures                                                     Time (s)
====================  =========  ==========================================================  ========
``scan-check``        34 passed  chains of 1,149, 1,150, 1,149, 1,150, 1,149, 1,150, 1,150     5.2
                                 and 89 flops (8,136) in both netlists, as the stitch
                                 reported; 2,332 shift cycles, 0 wrong bits
``test-scan-check``   1 passed   4 faults caught: chain 2 traced to 399 flops, 750 flops     5.5
                                 on no chain, 776 wrong bits on chain 2, 608 on chain 5
``xcheck``            28 passed  3,992 cycles checked in each design, 0 unknown; 169         2.5
                                 ``sym_valid`` cycles, 1 ``hdr_valid``, 4 AXI responses
``test-xcheck``       1 passed   ``s_axi_bvalid`` unknown in 86 cycles from the release,     0.7
                                 ``s_axi_awready`` and ``s_axi_wready`` in 64, 3 of 4
                                 responses
====================  =========  ==========================================================  ========
