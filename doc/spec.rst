.. ==========================================================================
.. spec.rst  Juterbog-HDC block specification
.. ==========================================================================

==================================================================
Juterbog-HDC VL-SNR header combiner, revisions A0 to D0
==================================================================

1. Design
=========

Juterbog-HDC (level and top module ``hdc``) sits between the demodulator's
timing recovery and the LDPC decoder of the DVB-S2X terminal modem. It takes
one soft sample per cycle of ``clk_core`` (140 MHz), separates the PLHEADER,
the VL-SNR header and the pilot blocks from the payload, and combines each
frame's header with the running sums of earlier frames. A first-order
Reed-Muller decoder decodes the PLS code and the VL-SNR header from those sums
in a decision-directed loop that re-estimates a phase for every 32-symbol
header block, three times per frame. The payload is delayed by exactly 1,900
cycles, derotated by a phase interpolated between pilot blocks, and leaves on
the east edge. Configuration and status use an AXI4-Lite slave on ``clk_axi``
(70 MHz, synchronous 2:1 with ``clk_core``).

The block is one flat level in IHP SG13G2 with seven single-port SRAMs of 256
words. The sizing parameter ``LANES`` is the number of header symbols that the
loop handles per cycle. It is 2 in revision A0, which gives three iterations
per frame. A value of 4 gives five iterations.

1.1 Size
--------

A0's current layout is that of run 25. Its synthesis gives 45,515 cells,
7,981 of them flops, and its final netlist 67,155 cells in 1,077,808 um2
beside the 520,218 um2 of the SRAMs. The tables of this section were made
on A0's layout of run 12, whose synthesis gave 45,478 cells, 7,979 of them
flops, in 756,160 um2 of cell footprints, and not again on run 25's
netlists. The outline was sized
from the first synthesis of the full design, about 46,000 cells in 766,000
um2 (section 7), which replaced the first estimate of 32,000 cells.

Synthesis flattens the design, so the figures by unit come from a second
synthesis of the same RTL with the flow's settings and one more, which keeps
every module and optimises across module borders before it sorts the cells
back into their modules. ``make size-table`` ran it beside the netlists of
run 12, and it gave 45,766 cells, 0.6% more than the flat one, and the same
7,979 flops. Cells built from the logic of several units are counted in a
row of their own, and areas are cell footprints. The following table gives
the figures by unit.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 10 14

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - Decode loop
     - ``u_loop``
     - 25,114
     - 4,149
     - 410,893
   * - Front end
     - ``u_frontend``
     - 8,535
     - 1,560
     - 144,889
   * - Payload derotator
     - ``u_payload_derot``
     - 4,746
     - 509
     - 65,228
   * - Pilot re-estimator
     - ``u_reest``
     - 2,202
     - 679
     - 47,619
   * - Header accumulator
     - ``u_accum``
     - 1,734
     - 334
     - 29,241
   * - Payload delay line
     - ``u_delay``
     - 577
     - 183
     - 12,534
   * - AXI4-Lite slave
     - ``u_axi``
     - 469
     - 78
     - 7,528
   * - Core shadows, events and statistics
     - ``u_regs``
     - 233
     - 79
     - 5,182
   * - Header port
     - ``u_header_out``
     - 71
     - 45
     - 2,482
   * - SRAM wrappers
     - ``u_dly0``, ``u_dly1``, ``u_sum0``, ``u_sum1``, ``u_raw0``, ``u_raw1``, ``u_pilot``
     - 1,442
     - 359
     - 26,623
   * - Reset synchronizers
     - ``u_rst_core``, ``u_rst_axi``
     - 4
     - 4
     - 196
   * - Across unit borders
     -
     - 639
     - 0
     - 5,839
   * - Total
     -
     - 45,766
     - 7,979
     - 758,252
   * - SRAM macros
     -
     - 7
     -
     - 520,218

The decode loop holds 55% of the cells. More than half of the flops hold
data rather than pipeline state. The following table gives the stores that
are built of flops, with their flops in the synthesis netlist of run 12.

.. list-table::
   :header-rows: 1
   :widths: 40 26 20 14

   * - Store
     - Instance
     - Entries x bits
     - Flops
   * - Header symbol FIFO
     - ``u_frontend.u_hfifo``
     - 48 x 17
     - 816
   * - Raw block line
     - ``u_loop``
     - 44 x 16
     - 704
   * - Transforms of PLS blocks 1 and 2
     - ``u_loop.u_decide``
     - 2 x 32 x 14
     - 896
   * - VL-SNR transform sums
     - ``u_loop.u_decide``
     - 32 x 19
     - 608
   * - Block transform
     - ``u_loop``
     - 32 x 14
     - 448
   * - Pilot phase table with tags
     - ``u_reest``
     - 16 x 19 and 1 x 5
     - 309
   * - Block phase table
     - ``u_loop``
     - 31 x 8 and 1 x 12
     - 260
   * - Pilot block queue
     - ``u_reest``
     - 16 x 7
     - 112
   * - Frame layout queue
     - ``u_delay``
     - 2 x 52
     - 104
   * - Accumulator issue queue
     - ``u_accum``
     - 2 x 50
     - 100
   * - Total
     -
     -
     - 4,352

The block transform, the transform sums and the raw block line are read
whole in one cycle, and the block transform adds to all 32 entries in every
cycle, so none of them can be a memory. The other stores can be written and
read in the same cycle, and they are read without a clock, in the cycle in
which their address is known, while the kit's SRAMs give data only after a
clock edge (section 3.1). The FIFO also passes a symbol straight through
when it is empty. The smallest two-port macros of the kit take 38,148 um2
(256 x 8 bits) and 39,384 um2 (64 x 22 bits), more than the flops of either
phase table. The FIFO's 816 scan flops take 51,819 um2, so it would be
smaller as the macro of 64 x 22 bits, but only with a change of the RTL.
The other flops are pipeline registers (526 of them in the two
arctangents), the 352 read-data registers of the SRAM wrappers, and
configuration, status and control.

Synthesis drops a register that holds a constant or equals another from
reset on. The registers that stay keep their RTL names, so that the checks
against the RTL still pair them one to one. Between the flow's synthesis at
commit 95ae8d2 and that at commit 168b036, 157 flops went and none came.
Of these, 101 had a tied data input, 11 had the same cell and inputs as a
flop that stayed, and 45 hold a constant or equal another register only
through the logic before them. The comparison was not repeated on run 12,
because the netlist of commit 95ae8d2 is no longer at hand. The following
table gives the 157 flops by register.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Register
     - Flops gone
     - Data input tied
     - Twin of a kept flop
     - Through logic
   * - ``u_axi.s_axi_rdata``
     - 9
     -
     -
     - 9
   * - ``u_frontend.u_cordic.stage``
     - 33
     - 18
     - 1
     - 14
   * - ``u_loop.corr_i``
     - 1
     -
     - 1
     -
   * - ``u_loop.corr_q``
     - 1
     -
     - 1
     -
   * - ``u_loop.lane_transform``
     - 1
     -
     - 1
     -
   * - ``u_loop.u_cordic.stage``
     - 33
     - 18
     - 1
     - 14
   * - ``u_loop.u_decide.index_low``
     - 5
     - 1
     - 4
     -
   * - ``u_loop.u_max.level1``
     - 64
     - 64
     -
     -
   * - ``u_loop.u_max.level3``
     - 8
     -
     -
     - 8
   * - ``u_payload_derot.part``
     - 2
     -
     - 2
     -
   * - Total
     - 157
     - 101
     - 11
     - 45

The 64 bits of ``level1`` are the upper four index bits of the 16
candidates of the first maximum-search stage, and the tied bits of each
``stage`` belong to the first stage of the arctangent. Two flops that hold a
constant remain, bit 51 of the first stage of each arctangent (the sign of
its x), whose data input is tied low in the synthesis netlist.

The layout adds cells of its own. The following table gives the growth from
the synthesis netlist to the final netlist of run 12, the layout of release
1.1. Each kind is recognised by the instance names that the layout
scripts and the repair commands give. A flop swapped for its scan twin
changes no count, because the scan flop takes the place and the name of the
flop. The kit has no tap cell, and fill cells are not counted in the
totals.

.. list-table::
   :header-rows: 1
   :widths: 50 16 18

   * - Kind
     - Cells
     - Area (um2)
   * - Synthesis netlist
     - 45,478
     - 756,160
   * - Flops swapped for their scan twins (7,979)
     - 0
     - +116,588
   * - Cells resized by repair (1,030)
     - 0
     - +2,504
   * - Cells removed by repair
     - -2,412
     - -20,434
   * - Spare cells
     - +7,320
     - +84,669
   * - Port buffers
     - +156
     - +1,491
   * - ``scan_en`` tree
     - +1,060
     - +8,021
   * - Clock tree buffers
     - +2,974
     - +34,693
   * - Hold buffers
     - +1,323
     - +12,282
   * - Repair buffers
     - +8,881
     - +66,980
   * - Rebuilt logic
     - +789
     - +7,570
   * - Tie cells at SRAM pins
     - +506
     - +3,672
   * - Antenna diodes
     - +1,429
     - +7,778
   * - Final netlist
     - 67,504
     - 1,081,976
   * - Fill, not counted
     - 90,505
     - 930,840

A cell serves the functional mode when an output port or an SRAM pin
depends on it through pins other than the scan pins ``SCD`` and ``SCE``. It
serves scan shift only when it reaches a chain output through them alone.
The following table gives the cells of the same final netlist by what they
serve.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Serves
     - Cells
   * - Functional mode
     - 55,591
   * - Among them, buffers and inverters that pass a tie level
     - 1,683
   * - Among them, flops that hold a constant
     - 2
   * - Scan shift only
     - 3,164
   * - Spare cells
     - 7,320
   * - Antenna diodes
     - 1,429
   * - Other cells that reach no output
     - 0
   * - Final netlist
     - 67,504

The shift-only cells are the ``scan_en`` tree, the buffers and inverters
that repair and hold fixing put between chained flops, the 54 clock buffers
that drive spare flops alone, and the buffers of the scan ports. Apart
from the spare cells and the antenna diodes, every cell reaches an output.
Global route removes any repair buffer that is left without a load once the
SRAM diodes follow their pins. At commit 168b036 one such buffer
(``fanout13838``) still drove nothing.

Most of the buffers and inverters that pass a tie level take the tie-high
level to the ``RESET_B`` pins of the 6,931 flops that have no reset, since
every flop of the kit has a reset pin. Repair builds them as buffer trees
behind the tie cells, where tie cells beside the flops would need fewer
cells. ``make size-table`` writes the tables of units, of growth and of what
the cells serve from the hierarchy-kept synthesis and the flow's two
netlists. With ``SIZE_BEFORE`` set to the flow's synthesis netlist of commit
95ae8d2, it adds the table of the registers that went.

2. Frame format
===============

2.1 Segments
------------

The block assumes the frame below. Positions count valid samples
(``smp_valid`` high) from the sample that carries ``smp_sof`` (position 0).
Header symbols are BPSK on the real axis after the demodulator's own
pi/2 de-rotation, so symbol value +1 is sent as a positive I sample.

The following table gives the segments in the order in which they arrive.

=============  ================  ==============  =========================================
Segment        Positions         Header symbol   Content
=============  ================  ==============  =========================================
SOF            0 to 25           h = 0 to 25     known sequence, one sample per symbol
PLS code       26 to 89          h = 26 to 89    64-symbol PLS codeword, one sample per symbol
VL-SNR header  90 to 1,889       h = 90 to 989   900 symbols, each spread as a chip pair
Payload        from 1,890        none            ``PAY_LEN`` symbols with pilot blocks between segments
=============  ================  ==============  =========================================

The header therefore holds 990 symbols in 1,890 samples. Each VL-SNR symbol
arrives as two equal chips in consecutive valid samples. The despread symbol
is ``floor((c0 + c1) / 2)`` for each of I and Q, where ``c0`` and ``c1`` are the
clamped chips (section 4.1).

The SOF sequence is the 26-bit value 0x18D2E82, sent most significant bit
first. Bit value 0 is the symbol +1 and bit value 1 is the symbol -1.

The 900 VL-SNR symbols are 28 code blocks of 32 symbols (h = 90 to 985) and
four tail symbols (h = 986 to 989) whose value is +1. All 28 code blocks carry
the same RM(1,5) codeword, the one of the 6-bit VL-SNR field. The demodulator
delivers the VL-SNR header in this form, with its code blocks, chip pairs and
tail symbols. The block does not map the header as EN 302 307-2 transmits it
into this form.

2.2 Payload and pilot blocks
----------------------------

The payload holds ``PAY_LEN`` symbols, one sample each. With ``PILOTS`` set, a
pilot block of 36 samples follows every ``SEG_LEN`` payload symbols, as long as
more payload follows. Payload segment ``s`` is the run of payload symbols
``s * SEG_LEN`` to ``(s + 1) * SEG_LEN - 1``, and pilot block ``s`` closes it.
The last segment has no closing pilot block. A pilot symbol is the
unmodulated point 1 + 0j.

A frame ends with its last payload symbol. Valid samples after it and before
the next ``smp_sof`` are discarded. A ``smp_sof`` before the end of a frame cuts
that frame (status ``FRAME_CUT``) and starts a new one.

2.3 Code definitions
--------------------

A 32-symbol block is decoded as a biorthogonal RM(1,5) codeword. For the index
``j`` (5 bits) and the complement bit ``n``, the codeword bit at block position
``k`` (0 to 31) is ``n XOR parity(j AND k)``, and bit 0 is sent as +1.

The PLS codeword is one aligned 64-symbol block (header symbols h = 26 to 89).
Its first half is the RM(1,5) codeword ``u`` of ``(j, n)``, and its second half is
``u`` when ``b`` is 0 and the complement of ``u`` when ``b`` is 1. The PLS field is
``hdr_pls = {b, n, j[4:0]}``, which gives 128 candidates.

As transmitted (EN 302 307-1, section 5.5.2.4), the PLS code interleaves each
bit of the word with its copy or complement and is scrambled by a fixed
64-bit sequence. The demodulator delivers the PLS code descrambled, with the
32 copies or complements after the 32 bits of the word. The block neither
descrambles nor reorders it.

The VL-SNR field is ``hdr_vlsnr = {n, j[4:0]}`` of the codeword that all 28 code
blocks carry.

3. Memories and header addressing
=================================

3.1 SRAMs
---------

All seven SRAMs are RM_IHPSG13_1P macros of 256 words, behind wrappers. Read
data is captured by a register at the pins in the cycle after the read, so a
read address registered in cycle t gives registered data in cycle t + 2.

The following table gives each instance and its use.

=========  =================================  ============  ==========================================================
Instance   Macro                              Wrapper       Contents and access
=========  =================================  ============  ==========================================================
u_dly0     RM_IHPSG13_1P_256x64_c2_bm_bist    hdc_sram_dly  payload delay line, even words, four 16-bit slots a word
u_dly1     RM_IHPSG13_1P_256x64_c2_bm_bist    hdc_sram_dly  payload delay line, odd words
u_sum0     RM_IHPSG13_1P_256x48_c2_bm_bist    hdc_sram_sum  header sums, even words, two symbols of 12-bit I and Q
u_sum1     RM_IHPSG13_1P_256x48_c2_bm_bist    hdc_sram_sum  header sums, odd words
u_raw0     RM_IHPSG13_1P_256x32_c2_bm_bist    hdc_sram_raw  raw header, even words, two symbols of 8-bit I and Q
u_raw1     RM_IHPSG13_1P_256x32_c2_bm_bist    hdc_sram_raw  raw header, odd words
u_pilot    RM_IHPSG13_1P_256x64_c2_bm_bist    hdc_sram_dly  pilot blocks, 16 slots of 16 words, four symbols a word
=========  =================================  ============  ==========================================================

The wrappers tie the BIST inputs inactive and A_DLY to 1. Nothing is assumed
about SRAM contents after power-up or reset.

3.2 Header addressing
---------------------

Header symbol ``h`` is stored at symbol address ``a = h + 6``, so that the PLS
codeword is aligned to a 64-symbol boundary. Word ``w = a / 2`` holds symbols
``2w`` and ``2w + 1``, bank ``w mod 2`` holds the word, and ``w / 2`` is its
address in the bank. The 1,024 addresses form 32 loop blocks of 32 symbols.

The following table gives the loop blocks.

===========  =================  ========================================================
Loop block   Addresses          Content
===========  =================  ========================================================
0            0 to 31            addresses 0 to 5 unused, 6 to 31 the SOF (known)
1, 2         32 to 95           PLS codeword, first and second half
3 to 30      96 to 991          VL-SNR code blocks
31           992 to 1,023       992 to 995 the tail symbols (known), the rest unused
===========  =================  ========================================================

Unused addresses are never written. The loop reads them and replaces their
sums and raw values by 0.

4. Processing
=============

All arithmetic is on two's complement integers. ``x >>> k`` is an arithmetic
shift right (rounding toward minus infinity), ``sat(x, m)`` clamps x to
``[-m, m]``, and phases are 12-bit unsigned fractions of a turn (4,096 is one
turn) that wrap modulo 4,096.

4.1 Front end
-------------

Every input is registered first. A sample ``-128`` on I or Q is clamped to
``-127``, so that ``-128`` never occurs in a clamped sample.

A frame starts at a valid sample with ``smp_sof`` high. At that sample the front
end latches the configuration shadows (section 6.3) as the frame's layout and
increments the frame counter. ``smp_sof`` with ``smp_valid`` low is ignored, and
so are valid samples while no frame is open.

The front end correlates the 26 SOF samples with the known sequence:
``CI = sum(s_k * I_k)``, ``CQ = sum(s_k * Q_k)``, where ``s_k`` is the k-th SOF
symbol. The arctangent of section 4.6 gives the frame's reference phase
``theta_ref = atan(CI, CQ)``.

Every header symbol (SOF, PLS and despread VL-SNR symbols, h = 0 to 989) is
derotated by ``theta_ref`` before it is stored, with the rotation of section
4.7 and ``sat(., 127)``. Symbols wait in a first-in first-out buffer of 48
entries until ``theta_ref`` is known. The derotated symbol is the header
symbol ``x_h`` of the accumulator and of the raw header.

4.2 Header accumulator
----------------------

For each header symbol, the sum at address ``a = h + 6`` becomes

``S = sat(((w * S) >>> 4) + x_h, 2047)``, separately for I and Q,

where ``w`` is the frame's weight (0 to 16, 16 being 1.0). The raw header SRAM
receives ``x_h`` at the same address. While the fresh flag is set the sum is
written as ``S = x_h`` without reading it. The fresh flag is set by a core
reset, and by a start of frame that follows a ``CLEAR_SUMS`` command. It is
cleared when a frame's header has been written completely (h = 989).

4.3 Decode loop
---------------

The loop starts once the last header symbol (h = 989) has been written, and
runs ``ITER`` iterations (3 at ``LANES`` = 2, 5 at 4). Each iteration reads all
1,024 addresses in order, ``LANES`` symbols per cycle, which takes 512 cycles at
2 lanes. The block phases ``phi_b`` (b = 0 to 31) are 0 at the start of the
first iteration. An iteration starts when the previous iteration's last phase
has been written.

For each symbol at address ``a`` in block ``b`` and position ``k = a mod 32``:

1. Derotation of the sum by ``phi_b`` (real part of section 4.7, no
   saturation): ``x = (S_I * c + S_Q * s + 512) >>> 10``.
2. Demapping: ``q_k = sat(x >>> 3, 255)``, and 0 at an unused address.
3. Transform: ``F[j] = sum over k of q_k * (-1)^parity(j AND k)``, j = 0 to 31.
4. Decision: ``j*`` is the smallest ``j`` with the largest ``|F[j]|``, and
   ``n* = 1`` when ``F[j*] < 0``.
5. Remodulation: ``d_k = +1`` when ``n* XOR parity(j* AND k)`` is 0, else ``-1``.
   Blocks 0 and 31 use their known symbols instead: ``d_k`` is the SOF symbol
   ``s_(k-6)`` for k = 6 to 31 in block 0, and +1 in block 31.
6. Correlation with the raw block ``r_k`` (0 at unused addresses):
   ``CI = sum(d_k * rI_k)``, ``CQ = sum(d_k * rQ_k)``.
7. New phase: ``phi_b = atan(CI, CQ)``, written to the block's phase-table
   entry. The next iteration derotates block b with it.

At the end of each iteration the header decision register is loaded once:

- PLS: with ``F1`` and ``F2`` the transforms of blocks 1 and 2 of that
  iteration, ``P_0[j] = F1[j] + F2[j]`` and ``P_1[j] = F1[j] - F2[j]``. The
  candidate ``{b, j}`` with the largest ``|P_b[j]|`` wins, the smallest index
  ``32b + j`` on a tie, and ``n = 1`` when that ``P_b[j] < 0``.
- VL-SNR: ``A[j] = sum of F_b[j]`` over blocks 3 to 30 of that iteration. The
  smallest ``j`` with the largest ``|A[j]|`` wins, and ``n = 1`` when
  ``A[j] < 0``.
- Confidence: ``hdr_conf = min(255, |A[j*]| >>> 8)``.

The header phase ``phi_hdr = theta_ref + phi_30`` (block 30 of that iteration)
is updated at the same time. It keeps its value when a loop is aborted before
its first iteration ends. After the last iteration the decision leaves on
the header port (section 5.3). A ``smp_sof`` while the loop runs aborts it
(status ``LOOP_ABORT``); such a frame gives no ``hdr_valid``.

4.4 Loop fill budget
--------------------

The fill of an iteration is the number of cycles from the first sum read of
block 0 to the cycle in which block 0's new phase is in the derotator's
coefficient register. The loop counts it in hardware as the cycles from that
read to the phase-table write, plus the fixed depth of the coefficient path
(table read, sine and cosine, coefficient register). The largest value since
the last ``CLEAR_STATS`` is ``FILL_MAX``, which is at most 56 by the
specification.

The following table gives the budget at 2 lanes. The RTL's own figure is
reported by ``FILL_MAX`` and recorded in the README.

=====================================================  ======
Loop stage                                             Cycles
=====================================================  ======
Address register to registered SRAM read data          2
Bank mux and derotation                                2
Demapping                                              1
Collecting one block (32 symbols at 2 a cycle)         16
Transform, 5 butterfly stages                          3
Maximum search over 64 candidates                      3
Remodulation and correlation with the raw block        3
Arctangent                                             7
Phase-table write                                      1
Phase-table read, sine and cosine, coefficient         3
Total                                                  41
=====================================================  ======

The joint PLS and VL-SNR decisions are taken beside the loop from the
transform outputs, so they add nothing to the fill. At 4 lanes the collection
takes 8 cycles and the fill is about 33.

4.5 Pilot blocks
----------------

Pilot samples (clamped) are written to the pilot SRAM as they arrive, four a
word, pilot block ``n`` in slot ``n mod 16``. The front end numbers pilot blocks
with a 6-bit sequence number that counts every pilot block that starts. A
block cut short by ``smp_sof`` is dropped, and its phase-table entry stays
empty. A write to the pilot SRAM wins over a read in the same cycle.

The re-estimator takes complete pilot blocks in order, whenever the loop is
idle. For block ``n`` it forms ``CI = sum(I)``, ``CQ = sum(Q)`` over its 36
samples and measures ``phi_meas = atan(CI, CQ)``. It then computes the wrapped
step from the previously measured pilot phase,

``step = ((phi_meas - phi_prev + 2048) mod 4096) - 2048``,

where ``phi_prev`` is the last measured phase of the same frame, or ``phi_hdr``
for the frame's first pilot block. ``phi_prev`` is loaded with every
measurement, whatever happens to the accepted phase. ``STEP_MAX`` holds the
largest ``|step|`` of the frame whose pilots were processed last. It restarts
with the step of each frame's first processed pilot block.

The accepted phase is loaded with ``phi_meas`` through a load enable, which is
always high in revision A0, and written with the tag ``n`` into entry
``n mod 16`` of the pilot phase table. Revision A1 gates that load enable when
``|step| > 1024`` (a strict quarter turn), so that the entry receives the
previously accepted phase.

Each entry of the pilot phase table holds a valid bit, the 6-bit tag and the
phase. The first sample of pilot block ``n`` clears the valid bit of entry
``n mod 16`` one cycle after the re-estimator takes that sample, and leaves
its tag and phase. The block's own write later fills the entry with tag ``n``,
and a write wins over a clear in the same cycle. A dropped block therefore
leaves its entry empty. A core reset clears every entry, so that a lookup
before the first write finds the phase late.

4.6 Arctangent
--------------

``atan(X, Y)`` takes 14-bit signed inputs and gives a 12-bit phase by CORDIC
with a 16-bit angle ``z`` (65,536 per turn) and 18-bit ``x`` and ``y``:

1. If ``X < 0``: ``x = -X``, ``y = -Y``, ``z = 32768``. Else ``x = X``, ``y = Y``,
   ``z = 0``. Then ``x = 4x``, ``y = 4y``.
2. For i = 0 to 11: if ``y >= 0``: ``x, y, z = x + (y >>> i), y - (x >>> i),
   z + A_i``; else ``x, y, z = x - (y >>> i), y + (x >>> i), z - A_i``. All
   three take the old values.
3. ``phi = ((z + 8) mod 65536) >> 4``.

The angles ``A_i`` are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
(``round(65536 * atan(2^-i) / 2pi)``).

4.7 Rotation, sine and cosine
-----------------------------

A phase ``phi`` selects ``k = phi >> 4`` (8 bits). The quarter table ``T[i]`` for
i = 0 to 64 is ``floor(1024 * cos(2 pi i / 256) + 0.5)``. With quadrant
``q = k >> 6`` and ``i = k mod 64``:

=====  ============  ============
q      c             s
=====  ============  ============
0      T[i]          T[64 - i]
1      -T[64 - i]    T[i]
2      -T[i]         -T[64 - i]
3      T[64 - i]     -T[i]
=====  ============  ============

Rotation by ``-phi`` of a complex value ``(I, Q)`` gives

``I' = (I * c + Q * s + 512) >>> 10`` and ``Q' = (Q * c - I * s + 512) >>> 10``.

4.8 Payload delay line and derotator
------------------------------------

Every cycle, the front end writes one 16-bit slot (I, Q) into the delay line:
the clamped sample for a payload symbol, ``(-128, 1)`` for the sample that
carries ``smp_sof``, and ``(-128, 0)`` for every other cycle (header and pilot
samples, gaps, discarded samples). The slot is read exactly 1,900 cycles
after it was written, less the fixed depth of the output pipeline. The
delay line is a ring of 2,048 slots in ``u_dly0`` and ``u_dly1``, four slots a
word, with the banks interleaved by word.

Each frame's layout (``PAY_LEN``, ``SEG_LEN``, ``PILOTS``, the sequence number of
its first pilot block and ``R = floor(2^24 / SEG_LEN)``) is pushed into a queue
of two entries at its start of frame, and the output side takes it when the
frame's start marker leaves the delay line. The output side counts the
frame's payload symbols ``p`` from 0 and tracks its segment ``s``.

At the first symbol of each segment the derotator fixes two endpoint phases:

- Opening phase: ``phi_hdr`` for segment 0, else the closing phase used for
  segment ``s - 1``.
- Closing phase: the pilot phase table's entry for the closing pilot block,
  if that entry is valid and holds the block's 6-bit tag. Otherwise the
  pilot phase is late, the closing phase is the opening phase, and status
  ``PHASE_LATE`` is set. The last segment of a frame, and every segment
  without pilots, has no closing pilot block and uses the opening phase as
  its closing phase.

For payload symbol ``m`` of the segment (m = 0, 1, ...), with
``delta = ((close - open + 2048) mod 4096) - 2048`` and ``slope = delta * R``:

``phi(m) = (open + ((m * slope) >>> 24)) mod 4096``,

and the symbol is rotated by ``-phi(m)`` (section 4.7) with ``sat(., 127)`` on
both parts.

4.9 Latency and deadlines
-------------------------

A payload sample driven in cycle ``t`` (captured at the end of that cycle)
leaves on ``sym_*`` with ``sym_valid`` high in cycle ``t + 1900``. This holds
for every payload symbol, with any pattern of gaps.

The header's last sample enters at cycle 0 of the frame's time line. Its
derotated symbol is written within 8 cycles, the loop starts by cycle 12 and
three iterations of at most 512 + 56 cycles end by cycle 1,716. Pilot blocks
that arrive while the loop runs wait in the pilot SRAM and are processed
afterwards, at most 20 cycles each. The first payload symbol leaves at cycle
1,901.

A pilot phase is on time when its block has been processed before the first
symbol of the segment that it closes leaves. Without gaps that holds for
``SEG_LEN`` from 128 to 1,440. Gaps in a payload segment and its closing pilot
block delay that pilot block. The phase of pilot block ``s`` is on time
whenever its last sample enters at least 40 cycles before the first symbol of
segment ``s`` leaves, and the loop has ended. A block that ends later may be
on time or late. A late block makes the rule of section 4.8, Payload delay
line and derotator, hold the opening phase for the whole segment and set
``PHASE_LATE``.

A frame whose payload and pilots take fewer than 1,760 samples may have its
loop aborted by the next start of frame.

4.10 Limits of use
------------------

The following table gives the ranges that the block is designed for.

========================  ==============================================
Quantity                  Range
========================  ==============================================
``PAY_LEN``               1 to 65,535 symbols
``SEG_LEN``               128 to 1,440 symbols
Weight ``w``              0 to 16 (16 is 1.0)
Frame length              at least 1,890 + 1,760 samples for a full loop
Pilot blocks in flight    at most 16 between arrival and output
========================  ==============================================

5. Outputs
==========

5.1 Symbols
-----------

``sym_i`` and ``sym_q`` carry the derotated payload symbol, with ``sym_valid``
high. ``sym_sof`` marks payload symbol 0 of a frame and ``sym_eof`` payload symbol
``PAY_LEN - 1``. A frame cut by an early start of frame leaves without
``sym_eof``. In cycles with ``sym_valid`` low, ``sym_i``, ``sym_q``, ``sym_sof`` and
``sym_eof`` are 0.

5.2 Throughput
--------------

The block accepts one sample in every cycle without limit. The sustained
throughput is one sample per cycle, and every payload symbol leaves exactly
1,900 cycles after it entered.

5.3 Header
----------

After the last iteration of a frame, ``hdr_pls``, ``hdr_vlsnr`` and ``hdr_conf``
take the decision and ``hdr_valid`` is high for one cycle. The three fields
hold their values until the next frame's decision.

6. Clocks, resets and configuration
===================================

6.1 Clocks
----------

``clk_axi`` comes from the same root as ``clk_core`` at half its frequency, and
each rising edge of ``clk_axi`` coincides with a rising edge of ``clk_core``.
Paths between the two are timed as synchronous paths with no exception and no
synchronizer.

The following table gives the clocks by mode.

======  ==============  ==============  ==================================
Mode    ``clk_core``    ``clk_axi``     ``scan_mode``, ``scan_en``
======  ==============  ==============  ==================================
func    140 MHz         70 MHz          0, 0
shift   50 MHz          50 MHz          1, 1 (the same shift clock on both)
======  ==============  ==============  ==================================

In ``shift`` every clock gate is forced on by its test enable (``scan_en``), and
each reset synchronizer is bypassed by ``scan_mode``. Scan chains do not mix
clock domains.

6.2 Resets
----------

``rst_core_n`` and ``rst_axi_n`` are asserted low, asynchronously, and each is
released through a two-flop synchronizer of its own clock. Each reset must be
held low for at least 8 cycles of ``clk_core`` (4 cycles of ``clk_axi``), long
enough for the other domain to see it for two of its own cycles.

Registers whose outputs the other domain reads take their own domain's
synchronized reset through the D input, so that their reset change is a
timed synchronous path. In the core these are ``FILL_MAX``, ``ITER_MIN``,
``ITER_LAST``, ``STEP_MAX``, ``FRAMES``, the ``HEADER`` flops, the commit
acknowledge, the event levels, and the decision and PLS change flags of
revisions A1 and C1. In the AXI domain they are the layout registers, the
commit request and the command levels. ``CORE_READY`` is the synchronized
core reset, registered once. All other flops that have a reset take it on
their asynchronous reset pin.

The following table gives what each reset does when it is asserted alone.

==============  ==========================================  ==================================================
Reset           Own domain                                  Seen by the other domain
==============  ==========================================  ==================================================
``rst_core_n``  front end, accumulator, loop, delay line,   AXI reads ``CORE_READY`` = 0 and core status at
                output and shadows to reset values; fresh   reset values; ``STATUS`` [3:0] keep their value;
                flag set; outputs 0; samples ignored        ``COMMAND`` writes get SLVERR; a commit not yet
                                                            applied stays pending and applies at the first
                                                            start of frame after release
``rst_axi_n``   AXI registers, status and interrupt to      the core keeps running with its shadows; a pending
                reset values; no AXI handshake              commit is cancelled unless a start of frame in the
                                                            cycle of the assertion applies it; no command is
                                                            seen
==============  ==========================================  ==================================================

After a core reset the shadows hold the reset values of section 6.3 until a
commit is applied. The outcome of either reset in the last cycles of a commit
is given in Juterbog-HDC ports and registers, section 4, Requests that meet.

6.3 Configuration crossing
--------------------------

The layout registers (``LAYOUT``, ``SEGMENT``, ``WEIGHT``) are written in the AXI
domain. A write to ``COMMIT`` raises a request. At the first start of frame
with the request high, the core copies the three registers into its shadows
and acknowledges. The request falls on the acknowledge, and the acknowledge
falls when the request has fallen. ``COMMIT_PENDING`` is high from the
``COMMIT`` write until both have fallen. While it is high, writes to
``LAYOUT``, ``SEGMENT``, ``WEIGHT`` and ``COMMIT`` complete with SLVERR and have no
effect, so that a frame always runs on a complete committed set.

A command (``CLEAR_SUMS``, ``CLEAR_STATS``) is a register bit that is high for
one ``clk_axi`` cycle after the write. The core acts on its rising edge through
a previous-value flop whose reset value is 1, so that neither reset alone
makes an edge. ``CLEAR_SUMS`` sets the fresh flag at the next start of frame.
``CLEAR_STATS`` sets ``FILL_MAX`` to 0 and ``ITER_MIN`` to 15.

A core event that the AXI domain must see (``LOOP_ABORT``, ``PHASE_LATE``,
``FRAME_CUT``, ``HDR_DONE``) is a level held for two core cycles. Since
``clk_axi`` is ``clk_core`` divided by two with aligned rising edges (section
6.1, Clocks), such a level is high at exactly one ``clk_axi`` edge. The AXI
domain sets the sticky status bit at every ``clk_axi`` edge at which the level
is high, so that events one or two core cycles apart each set the bit, also
after a write-1-to-clear between them. An event wins over a clear in the same
cycle. The first ``clk_axi`` edge after the synchronized AXI reset is released
sets nothing, so that a level that is high at the release does not count.

7. Floorplan and clocking
=========================

The outline is a rectangle of about 2:1 at 52% utilization, where
utilization is the area of standard cells and SRAMs over the core area. The
SRAMs are strips 118.78 um tall with all pins on one long edge and Metal1 to
Metal4 blocked. They stand in three rows, which bound two horizontal bands.

The following table gives the rows.

==========  ====================================  ===========  ===============================
Row         SRAMs, west to east                   Orientation  Pins face
==========  ====================================  ===========  ===============================
North edge  ``u_sum0``, ``u_sum1``                R0           south, into the loop band
Middle      ``u_raw0``, ``u_raw1``, ``u_pilot``   R0           south, into the payload band
South edge  ``u_dly0``, ``u_dly1``                MX           north, into the payload band
==========  ====================================  ===========  ===============================

Samples enter on the west edge and symbols and the header leave on the east
edge. AXI, the interrupt, clocks and resets use the north edge and the scan
ports the south edge. Signals route on Metal1 to Metal5. The power grid uses
Metal1 rails, horizontal Metal5 straps that also cross the SRAMs' Metal4
supply pins, and vertical TopMetal1 straps, which are the block's supply pins.
TopMetal2 is left to the chip. Static IR drop is at most 3% on each rail.
The chip's TopMetal2 straps are not placed yet, so the block is taken to be
fed where horizontal TopMetal2 straps, 300 um apart and the first 150 um above
the die's south edge, cross its TopMetal1 straps.

Spare cells take at least 3% of the standard-cell area, in mixed clusters no
more than 80 um apart. The mix is set for changes that are not yet known,
and sized on the two changes of revision A1. A 13-bit compare, as in the
decision-change status, needs 13 XOR functions, a reduction of 13 inputs and
a register. A hold on a large step, as in the pilot phase hold, needs about
a dozen NAND and NOR functions and a buffer for each polarity of an enable
with 12 loads. A routed change can also need a stronger driver or a delay
for hold, which nothing else in a cluster provides.

The following table gives one cluster. The gates stand in one row, and the
flop and the tie cells in the row above.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cells
     - Count
     - Use
   * - ``xor2_1``, ``xnor2_1``
     - 1 each
     - compares and parity, in either polarity
   * - ``nand4_1``, ``nor4_1``
     - 1 each
     - reduction of a compare, or a NAND or NOR of two or three inputs
   * - ``nand2_1``, ``nor2_1``
     - 1 each
     - enables and gating
   * - ``a21oi_1``, ``o21ai_1``, ``a22oi_1``
     - 1 each
     - AND-OR and OR-AND terms, set and clear of a sticky bit
   * - ``mux2_1``
     - 1
     - a select, or an XOR with ``inv_2`` on one input
   * - ``inv_2``, ``buf_2``, ``buf_4``
     - 1 each
     - polarity, and loads of up to 12 flops
   * - ``dlygate4sd3_1``
     - 1
     - hold repair of a changed path
   * - ``sdfrbpq_1``
     - 1 in every second cluster
     - a register, on a clock leaf and in a scan chain

Every gate input and the flop's D input are tied low, and the flop's reset
is tied high, so that a spare is still until it is wired in. A flop takes
``clk_core`` unless ``clk_axi`` registers outnumber ``clk_core`` registers
within one pitch of it, and it is stitched into the chain of its clock like
any other flop, so that a change can take it without touching the clock
tree or the chains.

On the 80 um grid, about seven clusters lie within 120 um of any register.
They hold 14 XOR functions, 7 wide NAND and 7 wide NOR gates and three or
four flops, which cover a 13-bit compare with its reduction and register at
one place. The 366 clusters take 84,669 um2: in run 8 that was 8.9% of the
cell area at the floorplan, 8.5% after placement and 7.8% in the final
layout.

The outline was sized from the first synthesis of the full design (766,000
um2 of standard cells and 520,218 um2 of SRAMs) at 52% utilization and 2:1,
and is frozen with the RTL. The following table gives it.

=============  =====================  ===============
Item           Width x height (um)    Area (um2)
=============  =====================  ===============
Die            2,390.40 x 1,202.04    2,873,356
Core           2,370.24 x 1,179.36    2,795,366
=============  =====================  ===============

8. Revision B0
==============

8.1 Aims
--------

Revision B0 is a full-layer revision with the function of revision A1. It
is built from A1's RTL (A0's RTL with the two changes of A1 applied) and is
judged on A1's testbench, with every target of sections 1 to 7 unchanged.
Its netlists are proved equal to A1's RTL. B0 has an outline of its own and
two goals of its own, which the following table gives against A1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A1 (run 11)
     - B0 goal
     - Change
   * - Standard-cell area of the final layout, fill left out
     - 1,081,976 um2
     - at most 1,000,000 um2
     - -7.6%
   * - Power with the workload's activity, typical corner
     - 49.2 mW
     - at most 47.0 mW
     - -4.5%

The goals were set against A1's layout of run 11. A1's layout of run 25 has
1,077,808 um2 of standard cells and takes 49.15 mW at the sign-off.

8.2 Causes and fixes
--------------------

The final layout of A1 has the cells of A0's. The following table gives
where its area and power go, by kind of cell. Areas and counts are those of
A0's final layout, and powers those of the sign-off's power check on it,
both in run 12 (with the same figures as run 11). The SRAMs take a further
4.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 24 10 13 11 42

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
     - Cause
   * - Flops
     - 7,979
     - 507,548
     - 25.9
     - the 3,479 flops on the free-running ``clk_core`` take 5.5 to 6.0 uW each, against 1.2 uW behind a clock gate of the RTL, and 1,311 of them hold their value under an enable
   * - Clock tree buffers
     - 2,974
     - 34,693
     - 12.2
     - sink clusters of at most 60 um hold 3.3 sinks on average, and leaf drivers are sized for an 85 ps slew
   * - Repair buffers
     - 7,207
     - 55,466
     - 2.2
     - a slew limit of 0.6 ns on every net and a setup margin of 0.3 ns; the core reset reaches the header FIFO through a chain of 20 buffers
   * - Spare clusters
     - 7,320
     - 84,669
     - 1.1
     - 20 cells in every cluster and a flop in every second one, 7.8% of the final cell area against a floor of 3%; each spare flop takes 6.2 uW on its clock leaf
   * - Tie levels
     - 2,191
     - 15,266
     - 0
     - one tie cell of each level for the whole block, behind which placement and repair build trees of 1,683 buffers and inverters, and a tie cell of its own for each of 506 SRAM pins
   * - Logic, hold buffers, ``scan_en`` tree, diodes, clock gates, port buffers
     - 39,833
     - 384,332
     - 3.9
     - the function, hold margins and test; left as A1 has them

B0 takes each cause at its source, and the RTL stays as it is.

- Flops. Synthesis builds the enables of registers as clock gates of the
  same cell as the RTL's own (``sg13g2_slgcp_1``), where enough bits share
  an enable and its path leaves time for the gate's setup: 74 gates over
  356 bits, beside the 114 gates of the RTL. The gates' test enables come
  tied low from synthesis, and the layout joins them to ``scan_en`` when
  the flops are swapped for their scan twins, so that the gated flops shift
  in ``shift`` as the others do. With ``scan_en`` low the netlist equals
  A1's RTL, with the gates proved as enables.
- Clock tree. Sink clusters may span 120 um, so that a leaf drives up to
  its fanout limit of 8 sinks, and the tree builder aims at a 150 ps slew at
  the registers at the slow corner, which gives smaller drivers than the
  sharpest edge. The sign-off's limit of 150 ps holds at the typical
  corner, where slews are about two thirds of those at the slow corner.
- Repair. Repair keeps a slew limit of 1.5 ns on data nets (the library
  allows 2.5 ns, and the SRAM pins keep their own 0.6 and 1.0 ns) and a
  setup margin of 0.05 ns. The flow times every repair with the 5% derates
  of the constraints and a propagated clock tree, and its last timing
  reads extracted parasitics, so the margin covers only the difference
  between the flow's extraction and the sign-off's. Clock-gating checks are
  timed with the gates' own clock arrivals after the tree is built.
- Resets. Each synchronized reset is a placed tree (section 8.5) that
  repair leaves as built, in the place of the buffers of synthesis.
- Spares. Two smaller kinds of cluster alternate on the same 80 um grid,
  with a flop in every fourth cluster (section 8.4).
- Tie levels. Each group of up to 8 nearby loads gets a tie cell of its
  own, the SRAM pins too (section 8.5).
- Placement. Global placement packs cells to a density of 0.72 in place of
  0.62, which shortens the clock and signal wires.

Trial layouts of run 12 took these fixes one at a time. The following table
gives the budget by kind that they reached together, against A1.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Kind
     - A1 area (um2)
     - B0 area (um2)
     - A1 power (mW)
     - B0 power (mW)
   * - Flops and clock gates
     - 511,064
     - 512,771
     - 26.1
     - 24.7
   * - Clock tree buffers
     - 34,693
     - 21,152
     - 12.2
     - 8.7
   * - Repair and hold buffers, reset trees
     - 67,748
     - 43,406
     - 2.3
     - 1.6
   * - Spare clusters
     - 84,669
     - 46,683
     - 1.1
     - 0.6
   * - Tie levels
     - 15,266
     - 7,432
     - 0
     - 0
   * - Logic, ``scan_en`` tree, diodes, port buffers
     - 368,534
     - 356,123
     - 3.6
     - 3.5
   * - Total of the standard cells
     - 1,081,976
     - 987,567
     - 45.2
     - 39.1

8.3 Outline
-----------

The outline is sized as in section 7, at 52% utilization and 2:1, from
B0's own area at the floorplan: 868,123 um2 of cells with their scan twins
and 520,218 um2 of SRAMs, and the spare clusters of section 8.4. The first
sizing took 36,124 um2 of spares, from a mix without ``xnor2_1``, ``buf_4``
and ``dlygate4sd3_1`` in the control clusters. With the mix of section 8.4
the floorplan estimate is 44,012 um2 and the planned utilization 52.2%, and
the outline stands. The core is 2,343.36 x 1,171.80 um (310 rows), with the
margins of A0 to the die edge. The SRAM rows, their orientations and the
pin edges are those of section 7. The middle row stands 555.66 um above the
die's south edge, and the north and south edges keep the stretches east of
the SRAMs for their pins.

The following table gives the outline, which is frozen for B0.

=============  =====================  ===============
Item           Width x height (um)    Area (um2)
=============  =====================  ===============
Die            2,363.52 x 1,194.48    2,823,177
Core           2,343.36 x 1,171.80    2,745,949
=============  =====================  ===============

8.4 Spare cells
---------------

The spare mix is sized on what revision A1 took and on changes not yet
known. A1 took 38 gates and one flop from 20 clusters: 14 XOR and XNOR
gates, 10 NAND4 and NOR4 gates, 4 ``inv_2``, and 2 each of ``buf_2``,
``nand2_1``, ``mux2_1`` and ``o21ai_1``, and one each of ``nor2_1`` and
``a21oi_1``. It took no ``a22oi_1``, so B0 has none. ``buf_4`` and
``dlygate4sd3_1`` stay for the drive and hold delay that a routed change
can need.

The following table gives the two kinds of cluster, which alternate like
the squares of a chess board on the 80 um grid of section 7, so that each
cluster has clusters of the other kind 80 um away.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Kind
     - Gates
     - Use
   * - Compare
     - ``xor2_1``, ``xnor2_1``, ``nand4_1``, ``nor4_1``, ``inv_2``
     - a compare in either polarity and its reduction
   * - Control
     - ``xor2_1``, ``xnor2_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``buf_2``, ``buf_4``, ``dlygate4sd3_1``
     - enables, selects, set and clear of a sticky bit, drive and hold delay

A control cluster on an odd column and an even line of the grid also holds
an ``sdfrbpq_1`` flop with its tie-high cell, which gives one flop every
160 um in both directions, beside the gates that set and clear it. Inputs,
resets and clocks are tied and connected as in section 7, and the flops
join the chains of their clocks.

About seven clusters lie within 120 um of any register, three or four of
each kind. They hold 14 XOR functions, 3 or 4 each of NAND4 and NOR4, 3 or
4 of each control gate and one or two flops, which covers a 13-bit compare
with its reduction and register, as change (b) of A1 needed. Any 20
neighbouring clusters hold 40 XOR functions, 10 each of NAND4, NOR4 and
``inv_2``, 10 of each control gate and five flops, which covers every type
that A1 took at least twice over. At the floorplan the 367 clusters take
46,683 um2, 5.1% of the cell area, and the floor of section 7 is 3% of the
final cell area.

8.5 Tie levels, resets and scan enable
--------------------------------------

After the first global placement, the trees of buffers and inverters that
stand behind the tie cells of synthesis are taken out, with each load's
level followed through the inverters. The loads of each level are halved
along the longer side of their spread, and the halves again, until each
group holds at most 8, the library's fanout limit. Each group gets a tie
cell at its centre, and repair leaves the groups as made, so that no tie
net carries a buffer or an inverter and no SRAM pin has a tie cell of its
own.

Each reset synchronizer's bypass multiplexer drives a tree built in the
same way from its loads by place, with at most 7 loads on a buffer, so that
every leaf has room for one more load in a later change. The leaves are
``buf_4`` and the levels above them ``buf_8``. The buffers that synthesis
put behind the multiplexer are taken out first, and loads behind an
inverter get a tree of their own behind that inverter. In B0's layout of
run 25, ``rst_core_n``'s 1,052 loads take 175 buffers in three levels, and
``rst_axi_n``'s 75 take 13. Repair leaves the trees as built and puts repeaters only on the wire
from each multiplexer, at the pins on the north edge, to the top of its
tree. The figure to reach is recovery met at the slow corner with the
farthest load no later than in A1, where the core reset took 4.4 ns from
its multiplexer to the header FIFO.

The ``scan_en`` tree keeps the structure of section 6 with ``buf_1`` in
place of ``buf_4``, since ``scan_en`` changes only between shifts at 50
MHz.

8.6 Clock trees
---------------

The tree builder takes the settings of section 8.2. The figures to reach
are at most 1,700 buffers on the two trees, a clock tree power under 9.5
mW, the sign-off's limit of 150 ps of slew at the registers at the typical
corner, and the registers on port paths within the sign-off's window of
their mean arrival. ``clk_axi`` is split under buffers of at most 8 loads
and balanced to ``clk_core`` with a chain of ``buf_4`` at its root, as in A0.

9. Revision C0
==============

9.1 Aims
--------

Revision C0 is the block of the modem's faster grade. It has the function
of revision A1 and is judged on A1's testbench, run at its own clocks. It
is a full-layer revision, laid out afresh from A1's RTL on B0's layout
architecture (section 8): the spare clusters, tie groups, reset trees,
inferred clock gates and clock tree settings of B0, with the settings of
this section where the faster clock needs them. It fits B0's place in the
chip, with B0's outline (section 8.3), B0's SRAM rows and every pin at
B0's position and layer.

The following table gives the clocks and the goals of C0 against B0. All
other targets of sections 1 to 7 stand, among them the port budgets, the
uncertainties, the 5% derates, hold at both corners, and the latency of
exactly 1,900 cycles (11.875 us at 160 MHz).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B0
     - C0
     - Change
   * - ``clk_core`` period
     - 7.142 ns (140 MHz)
     - 6.25 ns (160 MHz)
     - -12.5%
   * - ``clk_axi`` period, synchronous 2:1
     - 14.285 ns
     - 12.5 ns
     - -12.5%
   * - Scan shift period
     - 20.0 ns
     - 20.0 ns
     - none
   * - Die area
     - 2,823,177 um2
     - 2,823,177 to 2,823,178 um2
     - none
   * - Standard-cell area of the final layout, fill left out
     - 987,193 um2 in run 25 (goal 1,000,000)
     - at most 1,000,000 um2
     - at most +12,807 um2
   * - Power with the workload's activity, typical corner
     - 43.05 mW at 140 MHz in run 25 (goal 47.0)
     - at most 53.7 mW at 160 MHz
     - B0's goal per sample

C0's functional constraints are those of section 6 with each figure that
follows from the period derived again: the two clock periods, and the bound
on the reset inputs' assertion, which is 98% of a ``clk_core`` period taken
down to 0.1 ns (7.0 ns in A0, 6.1 ns in C0). In the functional mode the
scan ports keep the sample inputs' 2.9 ns, against the least of 40% of the
period (2.5 ns) that the sign-off configuration asks of them. Shift mode
does not change, with 8.0 ns on every port, 40% of 20 ns.

9.2 Where C0 starts
-------------------

The sign-off's timing of B0's routed layout, taken at the slow corner and
moved to 6.25 ns by taking 0.892 ns off each path's required time (1.784 ns
where both ends are on ``clk_axi``), misses setup at 86 endpoints by -0.321
ns at worst and -8.69 ns in all. None of them is a port. The following
table gives the path classes (``scripts/slack_classes.py --shift 0.892`` on
the sign-off of run 14, setup at the slow corner and hold at the fast one).

=================================  =========  ========  =======  ======  =======
Path class                         Endpoints  Setup ns  Failing  TNS ns  Hold ns
=================================  =========  ========  =======  ======  =======
SRAM read registers                704        -0.159    24       -1.49   +0.143
SRAM inputs                        429        +0.449    0        0.00    +0.051
Decision sums and values           1292       -0.321    33       -4.26   +0.143
Transform                          896        -0.222    12       -1.00   +0.144
Loop products                      192        -0.209    14       -1.85   +0.152
Derotator and arctangent           665        -0.035    3        -0.09   +0.152
Sample inputs                      18         +1.701    0        0.00    +0.191
Symbol and header outputs          41         +1.547    0        0.00    +0.181
AXI and interrupt ports            107        +1.871    0        0.00    +0.133
Scan ports                         11         +0.397    0        0.00    +0.175
Reset release (recovery, removal)  1048       +1.653    0        0.00    +0.379
Other clk_axi paths                83         +11.004   0        0.00    +0.163
Other clk_core paths               12298      +0.000    0        0.00    +0.133
clk_axi to clk_core                4          +3.863    0        0.00    +0.269
clk_core to clk_axi                4          +4.942    0        0.00    +0.148
=================================  =========  ========  =======  ======  =======

The SRAM read registers keep the SRAM's full clock-to-read-data, so at
6.25 ns their budget is as follows, at the slow corner with the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item of the 256x48 SRAMs' read path
     - ns
     - Left of 6.25 ns
   * - Uncertainty
     - 0.21
     - 6.04
   * - Clock to read data, 5.32 ns derated by 5%
     - 5.59
     - 0.45
   * - Setup of the read register (``sdfrbpq_1``), by slews
     - 0.13 to 0.34
     - 0.11 to 0.32
   * - Clock skew, derate of unshared branches, wire
     - the rest
     - 

As little as 0.11 ns is left for the skew between the SRAM's clock and its
read register's. The 256x32 SRAMs leave 0.14 ns more and the 256x64 ones
0.11 ns more. In A0 the SRAM clocks arrived 0.215 ns after their read
registers', and in the first C0 trial of run 15 (B0's settings at 6.25 ns)
``u_sum1``'s read registers kept +0.026 ns at the sign-off with the SRAM's
clock 0.13 ns after theirs, which leaves nothing for the fill of section
9.6.

The flow's final timing did not agree with the sign-off's either. On B0's
layout the flow's extraction was 0.27 ns optimistic on the worst decision
path. Run 15 found the causes: the flow's database holds the platform's
estimates in place of the tech LEF's resistances (Metal2 at five times the
LEF's, the vias at a tenth), the flow read nominal capacitance at both
corners where the sign-off spreads it to 1.12 at the slow corner and 0.88 at
the fast one, and the layout tool's extraction gives 5% more capacitance
than the sign-off's extraction tool on the same DEF.

9.3 Budgets at 6.25 ns
----------------------

The following table gives the budget of each path class at 6.25 ns at the
slow corner and what C0 does for it. The logic budget is the period less
the uncertainty, a clock-to-output of about 0.45 ns and a setup of about
0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Path class
     - Budget
     - Fix
   * - SRAM read registers
     - 0.11 to 0.25 ns for skew and wire
     - Each SRAM's clock leads the mean of its read registers by at least 0.25 ns (section 9.4). Placement keeps every read register within 70 um (Manhattan) of its read-data pin.
   * - SRAM inputs
     - 6.04 ns less the SRAM's setup (up to 0.97 ns on ``A_MEN``) and the lead
     - None. They kept +0.45 ns at 6.25 ns in B0's layout, whose SRAM clocks already led their read registers, and about 1 ns in the first C0 trial.
   * - Decision sums and values, transform, loop products, derotator and arctangent
     - 5.3 ns of logic and wire
     - Synthesis maps for 6.25 ns, and repair runs once more on the extracted routes with a margin of 0.12 ns (section 9.5).
   * - Sample inputs against 2.9 ns
     - 6.25 - 2.9 - 0.21 = 3.14 ns to the first register, less its setup
     - None; B0's layout kept +1.70 ns at 6.25 ns.
   * - Symbol and header outputs against 3.6 ns
     - 2.44 ns from the mean clock arrival at the registers, from which port budgets count (section 6.1)
     - None; B0's layout kept +1.55 ns at 6.25 ns.
   * - ``clk_core`` to ``clk_axi`` and back
     - one ``clk_core`` period, 6.25 ns, since every ``clk_axi`` edge is a ``clk_core`` edge
     - None; B0's layout kept +3.86 ns at 6.25 ns.
   * - AXI ports against 7.1 ns, and paths within ``clk_axi``
     - 12.5 - 7.1 - 0.21 = 5.19 ns at the ports
     - None; B0's layout kept +1.87 ns at 12.5 ns.
   * - Reset release (recovery)
     - 6.25 ns less uncertainty and recovery, plus the capture clock's insertion
     - None beyond B0's trees (section 9.7).

9.4 Clock trees
---------------

The tree builder keeps B0's settings: sink clusters of up to 8 sinks
within 120 um, a 150 ps slew aim at the slow corner, and ``clk_axi``
balanced to ``clk_core`` by a ``buf_4`` chain at its root. The sign-off of
run 25 gives a mean ``clk_core`` arrival of 1.67 ns at the slow corner and
0.71 ns at the fast one.

Once the tree is built, each SRAM's clock pin is taken up the tree, a level
at a time, until its arrival leads the mean arrival of its read registers
(the flops that its read data reaches) by at least 0.25 ns at the slow
corner. A leaf buffer that is left with no load goes, and no driver is given
more than the fanout limit of 8: a move that would give a driver a ninth
load is not made, and the SRAM keeps the lead that it has. The flow writes
each SRAM's lead after the tree (``4_cts_sram_clocks.txt``), and the
sign-off's slack of the read registers is the figure that counts. An earlier SRAM clock is paid for at the
SRAM's inputs, which keep about 1 ns (section 9.3), and it eases hold into
the SRAM.

9.5 Synthesis, placement and repair
-----------------------------------

C0 changes the flow of B0 in four places, each in C0's own settings over
B0's (``flow/setup_c0.tcl``) and C0's own constraints.

- Synthesis maps A1's RTL against the 6.25 ns constraints, with B0's
  clock gates.
- The clock tree leads the SRAM clocks (section 9.4).
- Extraction follows the sign-off's method. The routed DEF is extracted
  with the tech LEF's resistances by the sign-off's extraction tool, in a
  session of its own, and the slow and fast corners read the nominal
  capacitance spread to 1.12 and 0.88.
- A stage after detailed routing (``5_3_eco``) repairs setup with a margin
  of 0.12 ns and hold with 0.05 ns on those parasitics, routes only the
  nets that changed, and extracts again.

Placement density (0.72), repair before routing (slew limit 1.5 ns, setup
margin 0.05 ns, hold margin 0.15 ns), spares, ties, resets and the
``scan_en`` tree are B0's.

The flow's final timing must agree with the sign-off's within 0.03 ns on
each of the sign-off's 200 worst endpoints, for setup at the slow corner
and for hold at the fast one. ``scripts/slack_agreement.py`` compares the
flow's endpoint slacks (``6_final_endpoints.tsv``) with a sign-off run.
With the method above build 1 of run 15, a trial layout, agrees within
3 ps for setup and 10 ps for hold. The final layout agrees within 7 ps
for both, in run 16 and again in run 17. The repair margin of 0.12 ns
therefore holds the fill's cost (section 9.6) with room, and is not a
cover for the extraction.

The faster clock was expected to cost little area. Repair at 6.25 ns was
to add about 7,000 um2 to B0's cells, within the 12,433 um2 that the area
goal leaves, and power to scale with the clock, to about 49.2 mW from B0's
43.04 mW, with up to 2 mW more for the repair, under the goal of 53.7 mW.
C0's final layout of run 25 has 997,976 um2 of cells (+10,783 um2 over B0's
of the same run) and 49.07 mW at the sign-off, and 54.58 mW with the SRAM
accesses counted, which misses the goal of 53.7 mW by 0.88 mW (integration
notes, section 15.1).

9.6 Metal fill
--------------

The chip fills the metal layers over the block, and no revision's
extraction sees that fill. The sign-off's extraction tool reads no fill
shapes, so fill carried in C0's layout would still go unseen by its
sign-off timing, and the chip's density windows straddle the block's edges
and are filled with the die. C0 therefore leaves the fill to the chip and
is closed with the fill's cost in hand.

``make c0-fill-timing`` measures that cost. It fills a copy of C0's final
database on Metal2 to TopMetal1, once with the platform's fill rules and
once with the project's denser rules (``flow/fill_dense.json``), and
extracts and times the filled and unfilled copies by the same method: the
tech LEF's resistances, capacitance spread to 1.12 and 0.88, and one corner
a session. The layout tool's extraction does this, since it sees the fill
as grounded capacitance, and it reads about 4% more capacitance than the
sign-off's, so only the change between the two copies is taken. The
platform's rules leave Metal2 to Metal5 at 20 to 32%, under the kit's
floor of 35%, and the denser rules reach 37 to 39%. The layout tool's fill
leaves Metal1 unfilled, at the cells' 25%.

``make c0-kit-fill`` fills a copy of C0's final GDS with the kit's own fill
macros for Metal1 to TopMetal1. TopMetal2 is left to the chip, and no Activ
or GatPoly fill is drawn, because the rows are full of filler cells and the
sign-off refuses a device layer over a cell. The fill is kept out of the
SRAMs on Metal1 to Metal4, and keeps the kit's distance to metal (0.42 um,
3.0 um on TopMetal1) from the die's edge and from the SRAMs' outlines. The
shapes are read into a copy of the final database as fill and timed by the
method above, and the sign-off's DRC judges the filled GDS with the kit's
density rules (``signoff/hdc_c0_fill.toml``). The kit's Metal1 macro draws
squares of 1 and 3.5 um at 0.42 um from other Metal1. In run 17 it placed
1,085 squares in the rows, all of 1 um, which raise Metal1 over the rows
from 24.9 to 25.0%. Of its other 4,487 squares, all but one lie in the
margin between the core and the die's edge. Metal1 therefore stays under the floor of 35% with
the kit's own fill as well. On Metal2 to TopMetal1 the kit's fill is
thinner than the platform's rules, and every metal of the die stays under
its global floor (integration notes, section 12.4).

On C0's final layout of run 25 the fill at the floor costs 0.048 ns of the
worst setup slack at the slow corner, and no endpoint among the ten worst
loses more than 0.062 ns. The platform's rules cost 0.034 ns. Hold gains 10
ps at the fast corner. The kit's fill, which adds Metal1 that the other two
do not, costs 0.019 ns of setup, no more than 0.027 ns on any of the ten
worst endpoints, and gains 3 ps of hold. C0 is closed with at least 0.10 ns of setup
slack at the sign-off, about twice the cost at the floor, and its sign-off
of run 25 gives +0.132 ns. The integration notes give the
tables.

9.7 Spares, outline and resets
------------------------------

The spare mix and grid are B0's (section 8.4), 4.9% of the cell area at
placement, and the outline is B0's, whose planned utilization was 52.2%. C0's final
layout of run 25 takes 55.3% of the core with cells and SRAMs, against 54.9%
for B0's.

The reset synchronizers ``u_rst_core`` and ``u_rst_axi`` stand at the
reset pins on the north edge, as in B0, so that the asynchronous inputs
reach their first flops within the 6.1 ns bound. From each synchronizer's
bypass multiplexer, repair buffers the wire to the top of its tree, which
stands near the middle of its loads. The following table gives the core
reset's worst recovery path at the slow corner in C0's final layout, as
the sign-off times it with the derates (run 25).

==========================================================  ======
Item                                                        ns
==========================================================  ======
Clock to the synchronizer's second flop                     1.736
Clock to output of the flop, bypass multiplexer             0.661
Repeaters on the wire to the tree's top (17)                2.147
Tree, three levels                                          0.955
Data arrival at the farthest flop                           5.497
Capture: 6.25 + clock 1.553 - 0.21 + 0.050 pessimism        7.643
Required, after the flop's recovery time of 0.260           7.383
Slack                                                       1.886
==========================================================  ======

The repeaters on the wire take 2.1 ns, against 1.0 ns in B0's layout of the
same run (7 repeaters), and stay in this budget with 1.89 ns to spare.

10. Revision C1
===============

10.1 Aims
---------

Revision C1 is a metal-only respin of C0 for the 160 MHz grade. It adds a
PLS change status and interrupt enables for ``STATUS`` bits 5 and 4, and
changes nothing else. Both changes are built from C0's spare clusters
(section 8.4), with the rules of revision A1:

- each change takes fewer than 30 gates, repeaters included, with flops and
  tie cells counted apart,
- no instance is added, removed, moved or resized, and no layer below
  Metal1 differs from C0's GDS,
- C0's pins, outline and clock tree stay, and a spare flop keeps the clock
  and the chain position that C0 gave it,
- every target of C0, its goals included, holds at 6.25 and 12.5 ns.

C0's RTL, scripts and layout stay as released. C1's RTL is C0's with two
patches of its own (``eco/c1_pls_changed.patch`` and
``eco/c1_irq_enable.patch``), applied to a copy, and its layout is a script on
C0's final database (``eco/c1_eco.tcl``). Juterbog-HDC revision C1 metal-only
changes, the ECO record, gives the result.

10.2 Function
-------------

When a frame's header is taken, in the cycle after the last iteration's
decision load (``take`` in ``hdc_header_out``), the decision register
already holds the new decision, while the header port and ``HEADER`` still
hold the previous header. In that cycle the new PLS field (7 bits) is
compared with ``HEADER``'s PLS field. The compare counts only while
``HEADER`` ``VALID`` is set, so the first header after a core reset never
counts. The VL-SNR field and the confidence are not compared, and an
aborted loop gives no header and no compare.

A difference sets ``PLS_CHANGED``, a sticky flop in the core domain that
reads as ``STATUS`` bit 5. The compare is not registered (section 10.5), so
the bit sets at the ``clk_core`` edge that ends the take cycle, the edge at
which ``hdr_valid`` rises. A ``STATUS`` read returns it when the read's
``s_axi_arready`` cycle ends at a later ``clk_axi`` edge. The core's
one-cycle ``CLEAR_STATS`` pulse (the register ``u_regs.clear_stats``, which
also clears ``DEC_CHANGED``) and a core reset clear it, and a set wins over a
clear in the same cycle. A write to ``STATUS`` and an AXI reset leave it. The
core reset enters through D, since the AXI domain reads the flop.

``IRQ_EN`` bits 5 and 4 are read-write, reset to 0 by the AXI reset, and
written under byte strobe 0 with bits 3 to 0. ``irq`` is the registered OR
of the bitwise AND of ``STATUS`` [5:0] and ``IRQ_EN`` [5:0]. It rises at the
first ``clk_axi`` edge after the edge at which the bit or its enable sets.
Since bits 4 and 5 clear only by ``CLEAR_STATS`` or a core reset, ``irq``
stays high until one of these or until the enable is cleared.

10.3 Gate map
-------------

The spares were counted in C0's final database of run 25 before the changes
were mapped: 103 free ``sdfrbpq_1`` on ``clk_core`` leaves, and two on
``clk_axi`` leaves, ``spare_25_14_flop`` (``clknet_leaf_1_clk_axi``, at x =
1,986 um) and ``spare_27_14_flop`` (``clknet_leaf_6_clk_axi``, at x = 2,142
um), both at y = 1,145 um. Every other type has 183 or 184 free copies. The
registers of change (a) lie within 200 um of each other: ``dec_pls`` at x =
2,164 to 2,179 um, ``HEADER``'s flops at 2,107 to 2,147 um, ``take`` at
2,126 um, ``u_regs.clear_stats`` at 1,991 um and ``u_regs.core_ready`` at
2,002 um, all at y = 937 to 1,104 um.

The following table gives change (a), gate by gate. ``HEADER``'s PLS field
is ``u_header_out.hdr_status[6:0]`` and its ``VALID`` is
``u_header_out.hdr_status_valid``. Every input that the table does not name
stays on its cluster's tie-low.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Gates
     - Cell
     - Inputs and function
   * - 7
     - ``xor2_1``
     - A ``dec_pls[i]``, B ``hdr_status[i]``, i = 0 to 6: bit i differs
   * - 2
     - ``nor4_1``
     - the differences of bits 0 to 3, and of bits 4 to 6 on A to C: the bits are equal
   * - 1
     - ``nand2_1``
     - the two NOR4 outputs: a PLS bit differs
   * - 1
     - ``nand4_1``
     - A the difference, B ``take``, C and D ``VALID``: complement of the event
   * - 1
     - ``inv_2``
     - ``clear_stats``: its complement
   * - 1
     - ``inv_2``
     - the reset tree leaf at the D input of ``u_regs.core_ready``: the core reset active
   * - 1
     - ``nand2_1``
     - the complement of ``clear_stats`` and ``PLS_CHANGED``
   * - 1
     - ``a21oi_1``
     - A1 the event's complement, A2 the NAND2, B1 the reset: D of the flop, ``~reset & (event | ~clear_stats & PLS_CHANGED)``
   * - 2
     - ``nor4_1``
     - ``s_axi_araddr`` bits 3, 6, 7 and 8, and bits 9, 10 and 11 on A to C: the bits are low
   * - 1
     - ``nand4_1``
     - A and B the two NOR4 outputs, C ``s_axi_araddr[4]``, D ``s_axi_araddr[5]``: the word is neither ``STATUS`` (0x00C) nor ``IRQ_EN`` (0x00D), which differ in bit 2 alone
   * - 1
     - ``mux2_1``
     - S the NAND4, A0 ``s_axi_arready``, A1 tie-low: the pair is read
   * - 1
     - ``mux2_1``
     - S ``s_axi_araddr[2]``, A0 the pair read, A1 tie-low: ``STATUS`` is read
   * - 1
     - ``mux2_1``
     - S the ``STATUS`` read, A0 C0's D input of ``u_axi.s_axi_rdata[5]``, A1 ``PLS_CHANGED``
   * - 21, and 1 flop
     - 
     - a ``clk_core`` ``sdfrbpq_1`` spare, its reset pin left on its tie-high

The following table gives change (b). It reads the pair read of change (a),
whose four gates are counted in change (a). Alone, change (b) would take 13
gates.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Gates
     - Cell
     - Inputs and function
   * - 1
     - ``mux2_1``
     - S the select of C0's ``IRQ_EN`` D inputs, A1 the enable of their clock gate, A0 tie-low: the write of ``IRQ_EN`` is accepted with ``s_axi_wstrb[0]``
   * - 2
     - ``mux2_1``
     - S the accepted write, A0 the flop's own output, A1 ``s_axi_wdata[4]`` or ``[5]``: D of the enable flops
   * - 1
     - ``mux2_1``
     - S ``s_axi_araddr[2]``, A0 tie-low, A1 the pair read: ``IRQ_EN`` is read
   * - 2
     - ``mux2_1``
     - S the ``IRQ_EN`` read, A0 the D input before, A1 the enable: D of ``u_axi.s_axi_rdata[4]`` and ``[5]``
   * - 1
     - ``a21oi_1``
     - A1 ``IRQ_EN[4]``, A2 ``DEC_CHANGED``, B1 C0's D input of ``u_axi.irq``
   * - 1
     - ``nand2_1``
     - ``IRQ_EN[5]`` and ``PLS_CHANGED``
   * - 1
     - ``nand2_1``
     - the two above: D of ``u_axi.irq``
   * - 9, and 2 flops
     - 
     - the two ``clk_axi`` ``sdfrbpq_1`` spares, each reset pin moved from its tie-high to a leaf of the AXI reset tree

C0's synthesis splits the load of ``IRQ_EN`` [3:0] in two. An inferred clock
gate is enabled by the address and ``s_axi_wstrb[0]``, and the select in
front of each D takes ``s_axi_wdata`` when the write is accepted. The spare
flops sit on ``clk_axi`` leaves, so the first MUX2 ANDs the two. The script
checks that this gate clocks exactly the four ``IRQ_EN`` flops and that the
select is the AND partner of ``s_axi_wdata[0]`` in the ``a22oi_1`` of
``IRQ_EN[0]``. The enable flops' reset pins take leaves of the tree that
resets ``IRQ_EN`` [3:0], with the polarity of that tree's leaf at
``IRQ_EN[0]``. Every leaf keeps room for at least one load (section 8.5).
In run 25 that leaf, ``rst_axi_tree_0_1``, had room for both enables, and
it then has 8 loads.

A ``clk_core`` spare cannot stand in for an enable. It would capture the
AXI write data one ``clk_core`` period after the ``clk_axi`` edge, against an
input delay of 7.1 ns.

The address and write data are taken after their input buffers, and
``s_axi_wdata`` ahead of any hold buffer of C0. No repeater is planned,
because every gate comes from a cluster within about 200 um of the
registers that it joins. In run 25 the longest nets of the change, the
outputs of the enable flops with their read-back, ``irq`` and scan loads,
ran 537 and 371 um and met their budgets without a repeater. A spare ``buf_2`` or
``buf_4`` on a long wire, or a spare ``dlygate4sd3_1`` for a hold miss,
would count in its change.

10.4 Path budgets at 6.25 ns
----------------------------

The following table gives each new path's budget at the slow corner. A
register's clock-to-output is about 0.45 ns and its setup about 0.3 ns. Port
budgets count from the mean clock arrival (Juterbog-HDC integration notes,
section 4.2), and a path between the clocks has one ``clk_core`` period,
since every ``clk_axi`` edge is a ``clk_core`` edge (section 9.3).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Path
     - Budget
     - Logic on it
   * - ``dec_pls``, ``HEADER``, ``take`` and ``VALID`` to ``PLS_CHANGED``
     - 6.25 - 0.21 - 0.45 - 0.3 = 5.29 ns
     - five gates and up to 400 um of wire
   * - ``clear_stats`` to ``PLS_CHANGED``
     - 5.29 ns
     - three gates
   * - Core reset leaf to ``PLS_CHANGED``
     - 6.25 + 1.553 - 0.21 + 0.050 - 0.3 = 7.343 ns less the leaf's arrival, 5.497 ns at the farthest flop (section 9.7), so 1.85 ns
     - two gates
   * - ``PLS_CHANGED`` to ``s_axi_rdata[5]``
     - 5.29 ns, ``clk_core`` to ``clk_axi``
     - two MUX2
   * - ``DEC_CHANGED`` or ``PLS_CHANGED`` to ``irq``
     - 5.29 ns, ``clk_core`` to ``clk_axi``
     - two gates
   * - ``s_axi_araddr`` to ``s_axi_rdata[4]`` and ``[5]``
     - 12.5 - 7.1 - 0.21 - 0.3 = 4.89 ns from the port
     - an input buffer and up to six gates
   * - ``s_axi_awaddr``, ``s_axi_wdata`` and ``s_axi_wstrb`` to the enables
     - 4.89 ns from the port
     - C0's write decode and two MUX2
   * - Enables to ``s_axi_rdata`` and to ``irq``
     - 12.5 - 0.21 - 0.45 - 0.3 = 11.54 ns
     - one MUX2, or two gates
   * - AXI reset to the enables (recovery, removal)
     - as for ``IRQ_EN`` [3:0], on the same tree
     - none
   * - Hold at the fast corner
     - the capture flop's hold plus 0.05 ns, against the launch and capture clocks' difference
     - the shortest are one MUX2 after ``s_axi_wdata``'s input buffer, and two gates from ``take``

The clock gate's enable gains one MUX2 input, 40 to 130 um from the gate,
and keeps its own path to the gate. C0's worst ``clk_core`` setup slack is
+0.132 ns at the sign-off of run 25, in the loop's decision sums and
transform, which the change does not touch, and C0's crossing margins (integration notes, section 12.2) are
taken again on C1's layout by the clock report.

The flow's timing of C1's final layout, with the sign-off's extraction
method (section 9.5), checks these budgets. The following table gives the
worst slack of each group of new paths on C1's layout of run 25 (``make
c1-timing``). C1 needed no repeater, no hold delay and no resizing. The
sign-off gives the new endpoints at least +1.340 ns of setup at the slow
corner and +0.207 ns of hold at the fast one (Juterbog-HDC revision C1,
metal-only changes, section 3.3).

========================================  =========  =========  =========  =========
Paths                                     Setup      Hold       Setup      Hold
                                          slow (ns)  slow (ns)  fast (ns)  fast (ns)
========================================  =========  =========  =========  =========
(a) to ``PLS_CHANGED``, reset included    +2.993     +0.956     +4.971     +0.318
(a) ``STATUS`` read, read data 5          +1.344     +1.330     +3.744     +0.483
(b) ``IRQ_EN`` [5:4] write                +1.467     +0.657     +3.730     +0.206
(b) ``IRQ_EN`` read, read data 4 and 5    +1.344     +1.120     +3.744     +0.389
(b) ``irq``                               +4.395     +0.803     +5.398     +0.304
(b) AXI reset of ``IRQ_EN`` [5:4]         +10.877    +1.125     +11.730    +0.414
========================================  =========  =========  =========  =========

10.5 Registering the compare
----------------------------

A spare flop on ``clk_core`` could register the compare before the sticky
bit, which would then set one cycle later. With the registers of change (a)
within 200 um and five gates against 5.29 ns, the compare fits unregistered,
so no flop is spent on it and the bit sets with ``hdr_valid``.

10.6 Layout change and sign-off
-------------------------------

``eco/c1_eco.tcl`` finds the nets of both changes in C0's final database by
the register names that synthesis keeps, takes for each gate the nearest
free spare of its type, and uses a copy of the same polarity in a buffer
tree where a net already has 8 loads. It routes only the changed nets, on
Metal2 to Metal5, holds any C0 wire that the router would move, and stops on
a wiring, antenna or rule fault, as the script of A1 does (Juterbog-HDC
revision A1 metal-only changes, section 3). C0's final step then writes C1's
database, netlist and parasitics.

C1 is signed off by its own configuration, ``hdc_c1``, which includes C0's
limits. Its frozen table starts from C0's final DEF and keeps placement,
base layers, pins, pin order, outline and clock tree, and its goals allow no
cell added, removed, moved or resized. Equivalence is proved between C1's
final netlist and C0's RTL with C1's patches. C1's GDS is compared with
C0's below Metal1, and C1's LEF pins and outline with C0's.

11. Revision D0
===============

11.1 Aims
---------

Revision D0 is the block of the modem's derivative with fewer memory
macros. It has C1's function and register map at A0's clocks (``clk_core``
7.142 ns, ``clk_axi`` 14.285 ns), on five single-port SRAMs in place of
seven, and it is laid out on all layers from its own RTL on an outline of
its own. Its targets are A0's, and its goals are B0's cell area and power
on a die of at most 2,750,000 um2. The following changes make it:

- the payload delay line is one 512 x 64 macro and the raw header one
  512 x 32 macro, each behind a one-port wrapper, with the accesses that C1
  made on two banks in one cycle moved to different cycles,
- the outline is sized from D0's own area at 52% and 2:1, with two SRAM
  rows that face one band of logic,
- every SRAM is clocked ahead of its read registers by a lead that the read
  budgets of the 512-word macros set (section 11.4),
- the reset wire from each synchronizer to the top of its tree is buffered
  as planned rather than by repair (section 11.8),
- at least 8 spare flops sit on ``clk_axi`` leaves (section 11.9),
- the flow's final timing reads output budgets as the sign-off does
  (section 11.10),
- idle pipelines of the loop, the CORDIC, the maximum search, the
  accumulator and the front end take a clock edge only with valid data
  (section 11.12).

The requirements have every SRAM at 256 words. D0 departs from that by its
own definition: its delay line and raw header are single 512-word macros,
whose read takes 6.4 ns and needs a clock lead (section 11.4), and A0 to C1
keep their 256-word macros.

D0's RTL is C1's (A0's with the patches of A1 and C1) with nine files of
its own in ``d0/rtl``: the top level ``hdc``, the delay line ``hdc_delay``,
the accumulator ``hdc_accum`` and the wrappers ``hdc_sram_line`` and
``hdc_sram_hdr`` for the memories, and ``hdc_loop``, ``hdc_cordic``,
``hdc_loop_max`` and ``hdc_frontend`` for the clock enables of section
11.12. ``hdc_sram_raw`` is not used. The rest of C1's RTL is unchanged. A0 to C1 stay as released.

11.2 Memories
-------------

The following table gives D0's SRAMs. Read data is captured by a register
at the macro's pins in the cycle after the read, as in section 3.1.

=========  =================================  =============  ==========================================================
Instance   Macro                              Wrapper        Contents and access
=========  =================================  =============  ==========================================================
u_dly      RM_IHPSG13_1P_512x64_c2_bm_bist    hdc_sram_line  payload delay line, 512 words of four 16-bit slots
u_sum0     RM_IHPSG13_1P_256x48_c2_bm_bist    hdc_sram_sum   header sums, even words, as in section 3.1
u_sum1     RM_IHPSG13_1P_256x48_c2_bm_bist    hdc_sram_sum   header sums, odd words
u_raw      RM_IHPSG13_1P_512x32_c2_bm_bist    hdc_sram_hdr   raw header, word ``w`` of section 3.2 at address ``w``
u_pilot    RM_IHPSG13_1P_256x64_c2_bm_bist    hdc_sram_dly   pilot blocks, as in section 3.1
=========  =================================  =============  ==========================================================

The five macros take 464,703 um2, against 520,218 um2 for C1's seven. The
delay line keeps 2,048 slots and the raw header 1,024 symbol addresses. A
one-port wrapper takes a read request and a write request with one address.
``A_MEN`` is high only in a cycle with a request, ``A_WEN`` only with a
write and ``A_REN`` only with a read, so that no edge starts an access that
the schedule did not ask for.

11.3 One access a cycle
-----------------------

**Delay line.** The ring counter ``cycle`` of ``hdc_delay`` counts every
``clk_core`` cycle from the core reset, whatever ``smp_valid`` does, and its
two low bits are the ring phase. Word ``k`` holds the slots of cycles
``4k`` to ``4k + 3``. In C1 word ``k`` was written in cycle ``4k + 3``
together with the read of word ``k - 471`` from the other bank. In D0 the
fourth slot is held in the gather register like the first three, and the
word is written in cycle ``4k + 4``. The following table gives the phases.

=====  ===============================================  ==============================
Phase  Access                                           Output pipeline
=====  ===============================================  ==============================
0      write word ``k - 1``, the four gathered slots    lane 3 of the word read 5 cycles before
1      none                                             lane 0 (read data registered)
2      none                                             lane 1
3      read word ``k - 471``                            lane 2
=====  ===============================================  ==============================

Reads fall only in phase 3 and writes only in phase 0, so no pattern of
``smp_valid`` gaps and no ``smp_sof`` position can bring them together. The
read and its output pipeline are C1's, so a slot written in cycle ``t`` is on
the delay line's output in cycle ``t + 1,890``, and every payload symbol
leaves ``sym_*`` exactly 1,900 cycles after it entered. Word 511 is written
with the undefined gather register in the first cycle after a core reset
and read at cycle 1,883, before the line is primed at cycle 1,889, so it
never reaches the output.

**Raw header.** The accumulator writes a raw word when it issues the
word's operation (section 4.2), and the loop reads one word a cycle while
it reads (section 4.3). The time line of section 4.9, with ``H`` the cycle
of a frame's last header sample, gives the following, as measured in the
simulator on C1's and D0's RTL.

==================================================  ==============================================
Event                                               Cycle
==================================================  ==============================================
Last raw write of the header (word 497)             ``H + 4``
``header_written``, loop start                      ``H + 8``
Raw reads of the three iterations                   ``H + 9`` to 520, 539 to 1,050, 1,069 to 1,580
Third iteration's last phase write, loop end        ``H + 1,598``
Next header's first raw write                       ``S + 39``
==================================================  ==============================================

``S`` is the cycle in which ``smp_sof`` is driven. The loop starts on
``header_written``, four cycles after the last word operation issued, so
its reads begin after the last header write. A start of frame aborts a
running loop at the next edge, and the loop's last read is in the internal
start-of-frame cycle ``S + 1``, 38 cycles before the next header's first
raw write. A start of frame within 15 cycles before the last sum write
keeps the loop from starting. At the ports that is a ``smp_sof`` 1 to 7
cycles after the last header sample, whose outcome is given in Juterbog-HDC
ports and registers, section 4, Requests that meet.
``CLEAR_SUMS`` takes effect at the next header's first symbol and changes no
access. A core reset clears
the loop and the accumulator's queue at once. While the loop is busy the
accumulator's raw and sum writes are held off, as in C1, and the schedule
above keeps any header word from issuing then.

**Checks.** Each one-port wrapper fails the simulation with an error when a
read and a write share an edge, and the accumulator does when a header word
issues while the loop is busy. Both stand in the RTL, between
``translate_off`` and ``translate_on``, since the bench reaches no internal
signal and its runs are repeated on the flat netlists. ``make
d0-assertions`` runs D0's RTL without an error, and four copies with a
wrong schedule, on each of which the checks fire: the delay line written in
phase 3, a start of frame that no longer aborts the loop, that fault with
the raw write taken while the loop is busy, and the loop started without
the 15-cycle guard. The sign-off's bench runner stops on them too.

11.4 Read-path budgets
----------------------

The read path runs from the macro's clock through ``A_DOUT`` to its read
register at the pins. The following table gives it at the slow corner with
ideal clocks, from the kit's Liberty (``scripts/sram_budget.py`` reads the
tables and writes them). The clock slew is 0.15 ns, the load is the read
register's D pin with the wire across the 40 um pin channel (0.012 pF, as
routed in D0), and the read register is an ``sdfrbpq_1``. Slack is 7.142 -
0.21 - 1.05 x t(CLK-DOUT) - setup.

======  ===============  =============  ======  ===========================
Macro   CLK-DOUT (ns)    Setup (ns)     Slack   Lead for 1.0 ns of own tree
======  ===============  =============  ======  ===========================
512x64  6.502            0.313          -0.208  0.308
512x32  6.467            0.313          -0.172  0.272
256x48  5.355            0.313          +0.996  0
256x64  5.247            0.313          +1.109  0
======  ===============  =============  ======  ===========================

A 512-word read misses by 0.17 to 0.21 ns before any clock skew, so its
macro is clocked ahead of its read registers by a lead ``L``. The tree
branches that the macro and its registers do not share take the 5% derate
on each side, so ``L`` must cover the deficit and 10% of that insertion
delay ``D``. With ``D`` up to 1.0 ns, ``L`` is at least 0.31 ns. The read
registers of one SRAM reach the tree up to 0.25 ns apart, so the lead is
set against the earliest of them. D0 plans 0.40 ns for every SRAM, which
leaves about 0.09 ns. At the fast corner the same tree gives a lead of
about 0.21 ns.

The lead makes the macro's inputs due ``L`` earlier. The following table
gives the checks of the 512-word macros' inputs at the slow corner, the
worst entry of each table and the value at 0.15 ns slews, and what the lead
leaves. The 256-word macros have the same figures within 0.17 ns.

========================  ==========  ==========  =========  =========  ============================
Pin                       Setup       Setup 0.15  Hold       Hold 0.15  With the 0.40 ns lead
========================  ==========  ==========  =========  =========  ============================
A_ADDR                    -0.073      -0.593      1.380      0.845      least path 0.495 ns, was 0.895
A_DIN, A_BM (512x64)      -0.308      -0.702      1.218      0.933      least path 0.583 ns, was 0.983
A_DIN, A_BM (512x32)      -0.222      -0.621      1.075      0.787      least path 0.437 ns, was 0.837
A_MEN, A_WEN              0.974       0.446       0.911      0.376      longest path 6.09 ns
A_REN                     0.646       0.129       0.939      0.403      longest path 6.40 ns
========================  ==========  ==========  =========  =========  ============================

Setup of ``A_ADDR`` and ``A_DIN`` is negative, and the enables' setup of
up to 0.97 ns leaves 6.09 ns after the lead, which the enables' few gates
never use. Hold is larger at the slow corner than at the fast one (at most
0.64 ns there), so an address or data path from a register needs up to
0.58 ns of delay at the slow corner even with the lead, and hold repair
adds it (section 9.5). The 256-word macros take the same lead, which only
eases their hold.

The kit's model reads the array on every edge with ``A_MEN`` and ``A_REN``
high, so no read is held over two cycles and no SRAM path has a multicycle
exception. The following table gives an estimate of the macros' power at
140 MHz and the typical corner, from the Liberty's energy for a read, a
write and an idle edge, for the bench workload's frames of 4,878 cycles.

=========  ==============================  ==========  ==========
Revision   Accesses                         Macros      Power (mW)
=========  ==============================  ==========  ==========
C1         two delay banks, 1 in 4 each     7           9.49
D0         one delay line, 2 in 4           5           10.68
=========  ==============================  ==========  ==========

The delay line's one macro takes 5.4 mW against 4.8 mW for the two banks,
since a 512-word access costs more than a 256-word one.

The sign-off weighs each SRAM clock state by the duties of ``A_MEN``,
``A_WEN`` and ``A_REN`` taken as independent. D0's wrappers raise ``A_MEN``
exactly with ``A_REN`` or ``A_WEN`` and never both, so the delay line's read
and write every four cycles count at 1.96 mW instead of 5.22 mW. D0's
sign-off therefore adds to each macro the difference between its reads and
writes as the workload makes them and the independent product
(``scripts/sram_power.py``, ``signoff/hdc_d0_sram_power.toml``): 6.41 mW
for the five macros from the workload of run 19. With it D0 took 48.5 mW
against the goal of 47.0 mW, and its layout of run 25 takes 38.3 mW with
the clock enables of section 11.12. Counted the same way in run 25, B0
takes 47.9 mW and C1 54.6 mW against their goals of 47.0 and 53.7 mW, and
both miss them, where their sign-off runs give 43.0 and 49.1 mW.

11.5 Floorplan
--------------

The SRAMs stand in two rows on the core's north and south edges, with their
pins facing the one band of logic between them. The loop's memories are in
the north row, where the loop reads them, and the payload's in the south
row, beside the front end that writes them and the derotator that reads
them. The following table gives the rows.

==========  ======================================  ===========  ===============================
Row         SRAMs, west to east                     Orientation  Pins face
==========  ======================================  ===========  ===============================
North edge  ``u_sum0``, ``u_raw``, ``u_sum1``       R0           south, into the band
South edge  ``u_dly``, ``u_pilot``                  MX           north, into the band
==========  ======================================  ===========  ===============================

Each row stands on its core edge with equal gaps between its macros. The
north row keeps 480 um at its east end, where the AXI, interrupt, clock and
reset pins enter between ``u_sum1`` and the north-east corner. The 512-word
macros are 191.34 um tall and the others 118.78 um, so the band between
the channels is 686 um tall between ``u_raw`` and ``u_dly``, 759 um between
``u_sum0`` and ``u_dly`` and 832 um between ``u_sum1`` and ``u_pilot``. Each macro keeps
the 40 um pin channel of section 7 in front of its pins. Samples enter on
the west edge, symbols and the header leave on the east edge and the scan
ports use the south edge east of ``u_pilot``. The read registers of every
SRAM are placed at its pins, just past the channel, after global placement.

The outline is sized as in section 7, at 52% utilization and 2:1, from D0's
own area at the floorplan: 860,336 um2 of cells with their scan twins,
45,549 um2 of spare clusters with their flops (section 11.9) and 464,703
um2 of SRAMs. The following table gives it. It is frozen with D0's first
layout.

=============  =====================  ===============
Item           Width x height (um)    Area (um2)
=============  =====================  ===============
Die            2,314.08 x 1,171.80    2,711,639
Core           2,293.92 x 1,149.12    2,635,989
=============  =====================  ===============

The core has 304 rows and the margins of A0 to the die edge. The die is
111,539 um2 under B0's and 38,361 um2 under the goal of 2,750,000 um2. The
floorplan stage's own estimate of the spares, from the cluster mix of a
4 x 4 patch, is 42,935 um2 (51.9%), and the spares stage placed 45,549
um2, which the sizing takes.

11.6 Power grid
---------------

The grid is B0's: Metal1 rails, Metal5 straps at 52.92 um and TopMetal1
straps at 50.4 um, with Metal5 straps every 24 um over each macro across
its Metal4 supply pins. The 512-word macros are taller, so their VDDARRAY!
strips are longer and more Metal5 straps cross them. The static drop is
judged as in section 7, with the chip's TopMetal2 straps taken 300 um
apart.

11.7 Clock trees
----------------

The trees are built as in B0 (section 8.6). After the tree is built, each
SRAM's clock pin is taken up the tree a level at a time until it leads the
earliest arrival of its read registers by 0.40 ns at the slow corner
(section 9.4). The read registers are found from the read-data pins through
any buffers and inverters that placement put there. Placement times the read paths with that lead as a latency of
−0.40 ns on the SRAMs' clock pins, in its own constraints only
(``constraints/hdc_d0_place.sdc``), and the clock tree stage and those after
it read the functional constraints alone. At both stages every SRAM read
path at the slow corner must be met, with scan flops, clock gates, OCV and
uncertainty in, before anything is routed. ``flow/sram_paths.tcl`` times
every SRAM's read and input paths at both stages and stops on a miss, and
D0's global routing waits for it (``make d0-sram-paths``).

11.8 Resets
-----------

The reset synchronizers ``u_rst_core`` and ``u_rst_axi`` stand at the reset
pins in the north-east corner, as in B0, where global placement puts them,
so that the asynchronous inputs reach their first flops well within their
bound. That bound follows the rule of section 9.1 at 7.142 ns and is A0's
7.0 ns. C0's 6.1 ns was set for 6.25 ns.

Each synchronizer's bypass multiplexer drives a tree built over its loads
by location (section 8.5). In B0 and C0 the wire from the multiplexer to the
tree's first level was left to repair, which strung 7 buffers along it in
B0 and 17 in C0 in run 25 (section 9.7). In D0 the tree's top buffer stands at the centre of the
tree's first level, and the wire to it gets a ``buf_8`` beside the
multiplexer and one every 250 um after it, placed on the wire's path and
kept from repair. In run 25 the core reset's wire is 765 um long and takes
5 buffers, the AXI reset's 73 um and 2. The following table gives the core
reset's worst recovery path at the slow corner in D0's final layout, as
the sign-off times it with the derates (run 25).

==========================================================  ======
Item                                                        ns
==========================================================  ======
Clock to the synchronizer's second flop                     1.717
Flop's output and the bypass multiplexer                    0.585
Buffers on the wire to the tree's top (5)                   0.719
Tree, three levels                                          1.000
Data arrival at the flop                                    4.022
Capture: 7.142 + clock 1.608 - 0.21 + 0.060 pessimism       8.600
Required, after the flop's recovery time of 0.280           8.320
Slack                                                       4.298
==========================================================  ======

The wire takes 0.72 ns, where repair's buffers take 2.1 ns in C0. The
worst removal slack is 0.400 ns at the fast corner (``u_axi.irq_en[4]``).

11.9 Spares
-----------

The spare mix and grid are B0's (section 8.4), and ``clk_core`` spare flops
stay at B0's density of one every 160 um. Every cluster of the grid's two
northern lines and seven eastern columns, the corner where the AXI
registers stand, also holds a flop, which adds 11 flops. After global
placement the 8 spare flops nearest the centre of the AXI registers move to
``clk_axi`` and join its chain, so that a later change has AXI registers to
spare. At the floorplan the 361 clusters hold 100 flops and take 45,549
um2, 5.0% of the cell area, and the added flops are counted in the outline
(section 11.5) and in the goals.

11.10 Port budgets in the flow
------------------------------

On C0's final layout 67 output ports differed by more than 0.03 ns between
the flow's slack and the sign-off's, up to 146 ps at ``scan_out[7]``. The
extraction, loads, drivers and delays are the same on both sides, and the
data arrival agrees within 0.4 ps. The two timers read an output delay's
reference register differently. The sign-off's timer takes that register's
clock arrival on the data's side, late for setup and early for hold, with
no reconvergence credit. The router's timer takes it as a capture clock,
early for setup and late for hold, with credit for the clock path shared
with the launching register. The flow's figures were therefore pessimistic
by about 10% of the register's insertion delay. Two smaller causes added up
to 85 ps at a few register endpoints: the flow picked the reference
register before the parasitics were read, and the router's timer times
inputs of one gate that carry one signal as switching together.

D0's final stage reads its constraints again on the extracted parasitics,
restates each output delay against the clock's edge less its reference
register's arrival as the sign-off takes it (``flow/port_budgets.tcl``),
and times each input of a gate on its own, for its endpoint table. On C0's
final database the same change leaves no endpoint over 0.03 ns (worst 6.8
ps for setup and 2.4 ps for hold), and without it the stage reproduces
C0's released DEF, netlist and reports byte for byte. The flow's summary
and path report still read output budgets the router's way, which only
adds margin.

11.11 Bench cases
-----------------

D0 is judged on C1's bench, whose 12 runs are all that the sign-off allows,
so D0's cases play inside two of them, each part after a core reset. The
ring phase of a case cycle is fixed by the bench's core reset and the
two-flop synchronizer, and was confirmed in the simulator. The following
table gives them.

=========  ============================================================  ========================================
Run        Part                                                          Ring phases
=========  ============================================================  ========================================
gaps       gaps of 1, 2, 3 and 4 cycles inside payload                   each length starting in phases 0 to 3
framing    starts of frame that abort a loop at H + 800, H + 1,300 and     phases 1, 2 and 1
           H + 1,562, in its second and third iterations
framing    four shortest frames that keep a full loop (1,890 + 1,760)     starts of frame in phases 0, 2, 1 and 3
=========  ============================================================  ========================================

A start of frame in the third iteration's last 18 reads, in the cycle
after its last raw read (``H + 1,581``) or in the fill is not among them.
The model allows the loop's end anywhere from ``H + 1,567`` to ``H +
1,716`` and refuses a start of frame in that window, so the latest case
stands at ``H + 1,562``. ``make d0-abort-sweep`` covers that window apart
from the bench: it drives starts of frame at every cycle from ``H + 1,560``
to ``H + 1,602`` and at the iteration seams on D0's and C1's RTL, and
compares every output port cycle by cycle.

11.12 Power goal
----------------

D0's goal is B0's power, at most 47.0 mW with the workload's activity at
the typical corner and 140 MHz. D0's first layout (run 19) took 42.1 mW as
the sign-off weighs the SRAMs and 48.5 mW with their accesses counted
(section 11.4). The SRAM accesses are fixed by the architecture, and D0's
macros take 1.7 mW more than B0's, since a 512-word access costs more than
a 256-word one, so the logic had to save the difference.

Of D0's 8,000 flops, 3,318 sat behind no clock gate, 1,233 of them in the
loop, which works about a third of each frame, and most of the rest in the
accumulator's read-modify-write pipeline, which works only on header
symbols, and in the CORDIC. Synthesis gates few register enables in the
full design, since an enable that depends on a register of the synchronized
reset keeps its multiplexer. D0's own copies of ``hdc_loop``,
``hdc_cordic``, ``hdc_loop_max`` and ``hdc_accum`` therefore clock each
idle stage through an instantiated clock gate with the test enable, only
when the stage before it holds valid data or its unit is busy, and
``hdc_frontend`` passes the test enable to its CORDIC. Nothing that is read
without its valid bit changes, and the old and new RTL give the same
outputs at every edge of the 12 bench runs. The CORDIC's phase registers
and the maximum search's position bits stay on the free clock, since their
constant bits would otherwise defeat the sign-off's register compare. The
following table gives the power in run 20 against run 19, with the SRAM
accesses counted.

================================  ==========  ==========
Figure (mW)                       Run 19      Run 20
================================  ==========  ==========
Power                             48.52       38.51
Clock tree                        8.73        6.72
Sequential cells                  24.82       17.61
Combinational cells               4.66        4.11
SRAMs                             10.31       10.08
================================  ==========  ==========

6,117 flops sat behind a clock gate in run 20. In run 25, 6,101 of D0's
8,002 flops do, and D0 takes 38.30 mW, which meets the goal with 8.7 mW to
spare.

11.13 Run time of the sign-off
------------------------------

``make signoff`` took 244 minutes for five revisions in run 18, with its
steps one after another, and a sixth revision would have put it past five
hours. Its bar for six revisions is 4 hours on the project's machine (15
cores, 47 GB). ``make signoff`` therefore runs its steps side by side
(``scripts/run_steps.py``): each step names the cores it keeps busy, its
peak memory, the scratch folders it takes in turn with others, and the
steps whose results it reads, and starts once those have passed and its
cores and memory fit within 15 cores and 40 GB beside the running steps,
longest first. The flows of A0 to C1 keep the thread counts at which their
released layouts were built, so no released layout changes.

Run 21 ran a clean checkout's ``make signoff`` of the six revisions this
way: 74 of 74 steps passed in 174 minutes, against 172 predicted from run
18's step times. The six flows ended within 12 minutes, two sign-off runs at a time
ran from the second to the 119th minute beside the long checks, and the
six release runs two at a time for 52 minutes. The least free memory seen
was 7.3 GB of 47 GB. The final DEF and netlists of A0 to C1 were those of
runs 16 and 17. The run record (``runs/run_021.rst``) gives the schedule and
each step's start, end and time.

12. Revision C2
===============

12.1 Aims
---------

Revision C2 is the 160 MHz grade within B0's power. It has C1's function
and register map at C0's clocks (``clk_core`` 6.25 ns, ``clk_axi`` 12.5 ns),
and it is laid out afresh on all layers on C0's outline, SRAM rows and
pins, so that it takes C1's place in the chip with no change at the chip's
level. Its goals are C0's cell area of at most 1,000,000 um2 and a power of
at most 47.0 mW with the workload's activity at the typical corner and 160
MHz, with the SRAM accesses counted as they happen (section 11.4). That is
B0's budget at 140 MHz, so one supply and thermal plan serves both grades.
C1's layout of run 25 takes 54.6 mW counted this way.

C2's RTL is C1's (A0's with the patches of A1 and C1) with two files of its
own in ``c2/rtl``, the top level ``hdc`` and the accumulator ``hdc_accum``,
and with D0's ``hdc_loop``, ``hdc_cordic``, ``hdc_loop_max`` and
``hdc_frontend``, which serve C2 unchanged. C2 keeps C1's seven 256-word
SRAMs, wrappers and schedules. The following changes make it:

- the idle pipelines that D0 gates, in the loop, its CORDIC and maximum
  search and the front end's CORDIC, and the accumulator's stages take
  their clock through instantiated clock gates (section 12.3), while the
  pilot phase estimate, the payload derotator and the loop's decision
  registers stay on the free clock (section 12.2),
- the clock-gate enables are a path class of their own, judged at
  placement with the gates' lead estimated and again on the tree (section
  12.4),
- each SRAM's read registers stand at its pins and its clock leads them by
  0.25 ns, as in C0 (section 12.5),
- the reset wire from each synchronizer is buffered as planned (section
  11.8), and 8 spare flops sit on ``clk_axi`` (section 11.9),
- the flow's final timing reads output budgets as the sign-off does
  (section 11.10),
- hold repair takes the scan chains' links (the scan inputs, whose hold
  the scan flops' library checks in every mode) to 0.05 ns, the shift
  mode's hold uncertainty, and every other endpoint to the 0.15 ns that the
  SRAM inputs and the ports need (section 12.5).

A0 to D0 stay as released. The shared scripts gained settings that only C2
turns on (``stitch_repair``), an error where an SRAM has no read register
at the clock tree stage, and a floorplan check that follows scan links
through buffers, and every final DEF and netlist of A0 to D0 is rebuilt
byte for byte. The clock trees of C2 are deeper than C1's, so the chip's
clock must be balanced to C2's views (integration notes, section 15.3).

12.2 Power by unit
------------------

The sign-off writes the power of every instance, but the flat netlist keeps
unit names only on flops, clock gates and SRAMs. ``scripts/power_attribution.py``
therefore attributes flops, gates and SRAMs by name, and a flop counts as
gated when its clock net leads back through the tree to a clock gate. A
leaf clock buffer goes to the unit of its sinks, a leaf whose sinks lie in
several units to a row of its own, and the buffers above the leaves to the
unit below them where there is one. Logic, repair, hold and port buffers
keep their own power, which is split over the registers and gate enables
that each cell drives, through further logic. A synthesis that keeps the
hierarchy (the one that ``make size-table`` runs) gives the split by area
beside it, and both are estimates. The SRAM rows add each macro's access
power as it happens (section 11.4). ``make c1-power-attribution`` and
``make c2-power-attribution`` write the tables.

The following table gives the main groups on C1's layout of run 25, with
C1's sign-off run of run 25, against C2's layout of the same run, in mW
with the SRAM accesses counted (``runs/power_attribution_c1_run25.rst``
and ``runs/power_attribution_c2_run25.rst``, which hold every loop stage
and the ranking).

===========================================  =========  ========  =========  ========
Group                                        C1 free    C1 (mW)   C2 free    C2 (mW)
                                             flops                flops
===========================================  =========  ========  =========  ========
Front end                                    647        8.42      459        7.22
Payload derotator                            433        4.20      433        4.17
Loop decision (``u_decide``)                 135        2.32      135        2.29
Pilot phase estimate (``u_reest``)           332        2.36      332        2.38
Loop raw block line and block transform      0          4.86      0          4.91
Delay line control (``u_delay``)             79         1.01      79         1.01
Accumulator                                  334        3.04      15         0.78
Loop partial sums, correlation, products     294        3.42      2          1.33
Loop CORDIC                                  263        1.95      75         0.61
Loop maximum search                          332        3.11      3          0.54
Other loop stages                            209        1.78      90         1.18
SRAMs with wrappers and accesses             7          11.02     7          10.75
AXI, registers, header port, resets          157        0.95      158        0.89
Spare cells                                  105        0.82      114        1.02
Clock tree, shared leaves and upper levels   0          5.34      0          4.30
Total                                        3,327      54.58     1,902      43.36
===========================================  =========  ========  =========  ========

The following table gives the same totals by kind, in mW.

============================  ========  ========
Kind                          C1        C2
============================  ========  ========
Flops behind a gate           6.63      7.82
Flops on the free clock       21.80     12.46
Clock gates                   0.58      0.65
Clock tree                    9.59      7.36
Logic and buffers (estimate)  5.94      5.30
SRAMs with accesses           10.04     9.78
Total                         54.58     43.36
============================  ========  ========

C2 takes 11.22 mW less than C1. Each table ranks each group by the power
that gates on its free flops would save: their internal power and their
leaves' share, times the fraction of the workload in which the group
idles. The plan set C2's gates from C1's ranking on the layouts of run 23,
whose groups gave 10.65 mW, for a budget of 43.8 mW against the goal of
47.0 mW. C2's ranking names what is left. The pilot phase estimate idles
98% of the workload and would save about 2.4 mW, the payload derotator
idles 51% and would save about 1.8 mW, and the loop's decision registers
about 1.0 mW. These stay on the free clock in C2, which meets its goal
without them (section 12.10). The spare flops take 1.0 mW and must stay
on the free clock.

The SRAM rows take the sign-off's own figure for each macro and add the
difference between its accesses counted as they happen and the
independent product of its enables' duties (section 11.4). The plan's
review timed the macros' clock pins at the same duties with OpenSTA and
found the independent product about 0.46 mW higher for the seven macros
than ``scripts/sram_power.py`` takes it, which would make the added power
that much smaller. That difference was not reconciled with the sign-off's
own figure, so the power figures here keep the larger addition.

12.3 Clock enables
------------------

A stage takes an edge only when the stage before it holds valid data or its
unit is busy. The valid bits stay on the free clock and are reset, so a
reset, an abort or a flush closes every gate that they drive, and the gated
registers then keep stale data that nothing reads without its valid bit.
A stage is never gated on its own valid bit, because that bit is set in
the cycle after the data it marks arrives: a loop block arrives once in 16
cycles and most accumulator operations issue alone, so such a gate would
lose the data of every single valid cycle. In scan shift ``scan_en`` drives
each gate's test enable, so every flop shifts.

The following table gives the gates that C2 adds to C1's, with the
enable of each.

========================================  =====  ==========================================  ===============================================
Gated registers                           Gates  Enable                                      At reset, abort, gap and ``CLEAR_SUMS``
========================================  =====  ==========================================  ===============================================
Loop slot pipeline, coefficients, lane    1      ``loop_busy`` (replaces C1's raw-line        Low from reset; falls at an abort and after the
data and raw block line (``u_loop``)             gate ``u_gate_raw`` on the same enable)      last phase write; no gaps inside the loop
Loop partial sums                         1      ``best_valid``, the decided block            Cleared by reset and by the abort's flush
Loop correlation                          1      ``partial_valid``                            Cleared by reset and abort
Loop CORDIC x and y, stages 0 to 5,       7      ``in_valid``, then ``stage_valid[k-1]``      Cleared by reset; a block in flight at an abort
and its phase register                                                                        is dropped, since a phase write needs ``loop_busy``
Loop maximum search, three stages         3      ``in_valid``, ``valid_pipe[0]``, ``[1]``      Cleared by reset and by the abort's flush
Front end CORDIC (``u_frontend``)         7      as the loop's CORDIC                         Gaps in the samples leave ``in_valid`` low
Accumulator pending symbol                1      an even header symbol                        Symbols arrive only in a header
Accumulator queue                         1      ``head_valid``, an operation at the head     Idle outside a header
Accumulator read-modify-write stages      3      ``issue``, ``s1_valid``, ``s2_valid``         Idle outside a header; ``CLEAR_SUMS`` only
                                                                                              sets the fresh flag that each operation carries
========================================  =====  ==========================================  ===============================================

The CORDICs' phase registers ``z`` and the maximum search's position bits
stay on the free clock or are restructured, since synthesis reduces some
of their bits to constants, and a gated copy keeps its start state until
its first load and would defeat the register compares (section 11.12).
Synthesis adds 75 gates of its own from register enables, as it added
C1's. C2 has 213 clock gates in all.

12.4 Timing of the enables and the loop
---------------------------------------

C0 closed at +0.156 ns with its loop classes within 0.17 ns (integration notes, section 12.3),
and C2 puts clock gates in front of those registers. A gate stands above
its registers in the tree, so its clock pin leads theirs by the gate's
delay and the leaf levels below it, and its enable is due that much
earlier than the registers' data. OCV applies to the branches that the
gate and the enable's source do not share, and the sign-off's timer and
the router's take it so on the built tree.

Placement has ideal clocks. Its constraints (``constraints/hdc_c2_place.sdc``)
therefore give every gate's clock pin a latency of -1.05 ns and set the
gated clocks back to the ideal edge. The value is the largest mean lead of
a gate over its registers on the tree of C2's first layout (1.036 ns at
``u_loop.u_decide.u_gate_pls_first``, run 22), rounded up. On the final
layout's tree of run 25 the largest is 0.923 ns at ``u_loop.u_gate_busy``, and with
the 5% derate on the branch below the gate (about 0.05 ns) it stays within
1.05 ns. One value for every gate is pessimistic for setup at most gates
and credits hold at their enables, which placement does not repair. Hold
is repaired and judged on the tree with propagated clocks. The following
table gives the leads on the final layout's tree (``flow/gate_paths.tcl``,
``reports/gate_lead_4_cts.txt`` of run 25).

===========================  =====  ===================  ===================
Tree levels below the gate   Gates  Registers per gate   Lead at slow (ns)
===========================  =====  ===================  ===================
0                            14     3.6                  0.181 to 0.256
1                            95     6.0                  0.305 to 0.396
2                            90     20.3                 0.422 to 0.768
3                            9      97.6                 0.595 to 0.789
4                            5      574.2                0.885 to 0.923
===========================  =====  ===================  ===================

Before the tree is built, ``flow/gate_paths.tcl`` times the enables and
the loop's decision, transform and product registers at placement and on
the tree database, and global routing waits for it (``make
c2-gate-paths``). Every enable must be met at both stages, and the loop's
classes on the tree. Placement repairs slew and load but not setup, so at
placement the loop's classes may miss by up to 0.25 ns. That allowance was
set from C2's layouts rather than derived: the product class missed by
1.04 ns at the placement of run 22, before the nets from the SRAM read
registers were buffered, and by 0.20 ns at that of run 23. On the layout
of run 25 it misses by 0.186 ns at placement, and the tree stage's repair
brings it to +0.454 ns.

A gate adds its own delay to its group's clock unless the tree balances it,
against loop slacks of about 0.16 ns. ``flow/gated_paths.tcl`` times the
final layout's paths between gated and free registers, in both
directions, setup and hold at the slow and the fast corner, each corner in
a session of its own (``make c2-gated-paths``).

The following table gives those paths on C2's final layout of run 25,
with the enables beside them, setup at the slow corner and hold at both.

==================  ========  ========  ========  ========
Paths               Setup ns  Hold ns   Setup ns  Hold ns
                    slow      slow      fast      fast
==================  ========  ========  ========  ========
Gated to free       +0.415    +0.558    +3.774    +0.189
Free to gated       +0.630    +0.441    +3.818    +0.149
Gated to gated      +0.162    +0.370    +3.708    +0.136
Free to free        +0.335    +0.431    +3.728    +0.139
Gate enables        +1.272    +0.447    +4.201    +0.152
==================  ========  ========  ========  ========

On the layout of run 25 the worst setup path, +0.164 ns, runs into the
loop's transform (``u_loop.slot_pipe[5][0]`` to ``u_loop.transform[111]``).
The clock gate enables meet setup by 1.273 ns and hold by 0.152 ns.

The final setup slack of +0.164 ns holds C0's measured cost of the chip's
metal fill over the block, 0.048 ns at the kit's density floor on C0's
layout of run 25 (section 9.6), with 0.116 ns to spare. C2's own fill
timing was not run. Both modes hold ``scan_en`` constant, and an own check
times its change at 50 MHz to every scan enable and clock gate test enable
(Juterbog-HDC own checks, section 10): C2 meets it by 5.825 ns at the slow
corner.

12.5 Clock trees, gates and SRAM leads
--------------------------------------

The tree builder keeps C0's settings. A clock gate is a node of the tree,
so its group's tree hangs below it and the builder places no buffer
between the root's branch and the gate but those that the gate's distance
needs. The gates have no placement rule of their own: timing-driven
placement places each by its enable's path and its clock's, with the lead
of section 12.4. On the layout of run 25 the trees are 0.24 ns deeper
than C1's at the port registers at the slow corner (integration notes,
section 15.3), since the free registers are balanced to the gated ones.
Each SRAM's clock is taken up the tree until it leads the mean
arrival of its read registers by at least 0.25 ns at the slow corner
(section 9.4). The read registers stand at their SRAM's pins, past the
channel, as in D0, so that no placement buffer or inverter pair stands
between the SRAM and them, and the nets from them into the band are
buffered at the same stage (``stitch_repair``). Every SRAM read and input path at the slow corner must
be met at placement, with the lead as a pin latency, and on the tree
(``make c2-sram-paths``), before routing.

Hold is repaired at the tree stage and on the global routes in two passes.
The first leaves out the scan inputs and repairs every other endpoint to
0.15 ns at the fast corner. The second repairs the scan inputs to 0.05 ns
(``scan_hold_margin``). At 0.15 ns for all, about 880 of C2's 1,240 hold
buffers sat on the scan links, from each flop's output to the next one's
scan input, which need no more than the shift mode's own hold uncertainty.

12.6 Resets
-----------

The reset wires are built as in D0 (section 11.8): a ``buf_8`` beside each
bypass multiplexer and one every 250 um along the wire to the tree's top,
kept from repair. The asynchronous reset inputs keep C0's bound of 6.1 ns.

12.7 Spares
-----------

The spare plan is D0's (section 11.9) on C0's grid: B0's mix and
``clk_core`` flop density, a flop in every cluster of the north-east
corner, and the 8 spare flops nearest the AXI registers on ``clk_axi``.
Every spare flop stands on a leaf of the free clock, behind no functional
gate, and in a scan chain.

12.8 Floorplan
--------------

C2's floorplan is C0's: B0's outline (2,363.52 x 1,194.48 um), the three
SRAM rows of section 7 and every pin at C0's place and layer, from B0's
final DEF. The only change to the placement's guides is the move of every
SRAM's read registers to its pins after global placement (section 12.5).

12.9 Function checks
--------------------

C2 is judged on C1's testbench, whose 12 runs it passes at C0's clocks.
Beyond the sign-off, three checks cover the gates.

- ``make c2-port-compare`` runs C2's and C1's RTL side by side and compares
  every output port at every cycle over the 12 bench runs and over starts
  of frame swept across the loop's seams and its last reads, ``CLEAR_SUMS``
  and core resets, as D0's sweep does.
- ``make c2-gate-mutants`` makes, for each gate that C2 adds, a copy of the
  RTL whose enable is held low in the first cycle of every run of the
  enable, so that the stage loses its first valid cycle, and runs the
  compare on it. Each copy must fail. An enable that is too wide cannot
  fail the compare, so only narrowed enables are tried.
- ``make c2-final-equivalence`` proves C2's final netlist equal to its RTL.

C2's own bench part (``c2/cases.py``) plays inside the ``framing`` run,
after a core reset, since the bench allows 12 runs. A fresh frame is cut
after 124 samples of its header, so that its last symbol is 106 and its
lone even word 56 is written as the next frame's first symbol arrives. The
next frame's symbols then reach the accumulator one a cycle, its word 4
meets the write of word 56 on one bank three cycles later, and the issue
queue holds an operation in 31 cycles of the burst. Without such a cut no
run fills the queue. The port compare counts those cycles and fails when
there are none. With the part in, ``make c2-port-compare`` finds C2 equal to
C1 at every port in all 17 runs (the 12 bench runs and five sweeps, 1.85
million cycles), and ``make c2-gate-mutants`` sees all 25 narrowed copies
fail.

12.10 Results
-------------

C2's final layout of run 25 (commit 2b694e2's flow) ended SIGNOFF PASS at
``hdc_c2`` with 29 checks passed and nothing pending. The following table
gives its figures against those of C1's layout of run 25 and the goals.

==================================================  ==============  ==============  ==============
Figure                                              C1 (run 25)     C2 (run 25)     Target or goal
==================================================  ==============  ==============  ==============
Setup slack, functional, slow corner                +0.132 ns       +0.164 ns       at least 0
Hold slack, fast corner                             +0.108 ns       +0.103 ns       at least 0
Standard-cell area, fill left out                   997,976 um2     992,582 um2     at most 1,000,000
Power, SRAM accesses counted                        54.58 mW        43.36 mW        at most 47.0
Die area                                            2,823,177 um2   2,823,177 um2   B0's outline
Clock gates                                         188             213
Flops behind a gate, spares included                4,760 of 8,087  6,197 of 8,099
Cells                                               58,983          57,826
==================================================  ==============  ==============  ==============

The area goal is met by 7,418 um2, and C2 has 5,394 um2 of cells less
than C1. The power goal is met by 3.64 mW. The
following table gives the sign-off's slack by path class against C1's
(``scripts/slack_classes.py``, setup at the slow corner and hold at the
fast one).

=================================  ========  ========  ========  ========
Path class                         C1 setup  C2 setup  C1 hold   C2 hold
=================================  ========  ========  ========  ========
SRAM read registers                +0.341    +0.355    +0.143    +0.105
SRAM inputs                        +0.807    +0.898    +0.108    +0.115
Clock gate enables                 +1.278    +1.273    +0.257    +0.152
Decision sums and values           +0.132    +0.189    +0.147    +0.113
Transform                          +0.138    +0.164    +0.137    +0.129
Loop products                      +0.168    +0.386    +0.168    +0.115
Derotator and arctangent           +0.336    +0.336    +0.157    +0.122
Sample inputs                      +1.499    +1.744    +0.180    +0.216
Symbol and header outputs          +1.513    +1.526    +0.198    +0.189
AXI and interrupt ports            +1.190    +1.539    +0.153    +0.146
Scan ports                         +0.998    +1.086    +0.185    +0.138
Reset release                      +1.856    +3.210    +0.388    +0.389
Other ``clk_core`` paths           +0.261    +0.255    +0.127    +0.103
``clk_axi`` to ``clk_core``        +3.826    +3.934    +0.236    +0.281
``clk_core`` to ``clk_axi``        +4.396    +4.461    +0.225    +0.189
=================================  ========  ========  ========  ========

The reset release gains 1.4 ns from the planned reset wire (521 um with 4
``buf_8``, against repair's string of buffers in C0 and C1). No class loses
more than 0.006 ns of setup against C1 (``clk_core`` paths outside the
named classes), and hold is met in every class with at least 0.103 ns.

The router's repair warns, on C2's extracted routes of run 25, that
switching neighbours could move three nets ahead of reset pins by up to
0.69 of the supply (``rst_core_tree_1_2``). In run 25 it gave the same
warning at the clock tree stage on D0 (``rst_core_wire_4``, 0.65) and C0
(``rst_core_tree_1_2``, 0.69). The
sign-off has no noise check, and this coupling was not analysed further.
A reset wire kept apart from its neighbours or shielded would answer it
in a later revision.
