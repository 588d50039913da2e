.. ==========================================================================
.. design_review.rst  Findings against the plan and their cover
.. ==========================================================================

===========================
Juterbog-HDC design review
===========================

1. Findings
===========

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, and a second time later by reading the plan
and the requirements. Each finding below has a failing case that was worked
through the plan. The testbench runs are named by their plusarg
(``+test=NAME``) and the sign-off checks by their name.

The following table gives the findings of the first review.

====  ==========================================  ========  ==================================================  ================================================
Id    Failing case                                Severity  Fix                                                 Cover
====  ==========================================  ========  ==================================================  ================================================
R1    A command kept as a toggle: a reset of one  high      A command is a one-cycle level, and the core acts   ``axi_reset`` (after one and after two
      domain alone flips one copy and the core                on its rising edge through a previous-value flop    ``CLEAR_SUMS``), ``core_reset`` (a command
      clears the sums of earlier frames                       that resets to 1; commands during a core reset get  during the reset gets SLVERR), ``registers``
                                                              SLVERR
R2    Asynchronous reset assertion of one domain  high      Registers read by the other domain take their own   sign-off ``crossings`` and ``slack`` on the
      reaches flops of the other domain untimed               synchronized reset through the D input              layout; ``axi_reset`` and ``core_reset`` from
                                                                                                                  random starts in gate-level simulation
R3    The output side used the next frame's       high      Each frame's layout travels with it in the delay     ``layout`` (pilots on, off, other lengths, back
      layout for the tail of the current frame                line's queue and is taken when its start marker     to back)
                                                              leaves
R4    A layout written as two registers is split  medium    The layout takes effect at the first start of        ``commit_sof`` (a commit in each cycle around a
      by a start of frame between the writes                  frame after a ``COMMIT`` write                       start of frame)
R5    A gap inside a frame was counted as a       medium    Positions count valid samples, and a gap passes      ``gaps`` (gaps in header, pilots and payload,
      position and shifted every boundary                     the delay line as a slot that leaves with            every symbol checked at 1,900 cycles)
                                                              ``sym_valid`` low
R6    A short first frame after reset left        medium    The sums are written without reading them until     ``sof`` (a header cut at about 500 symbols after
      unwritten sums that the next frame adds to              one complete header has been written                 a reset, then full frames)
R7    The fill budget left out the raw read and   medium    The raw block is read with its sums and buffered,   ``FILL_MAX`` in every traffic run, held at 56 by
      the way back to the derotator                           and the fill counts to the derotator's use           the goal ``bench_max_fill_max``
R8    Change (a) of A1 held the step too, tested  medium    A0 computes the wrapped step before writing a       ``steps`` (``STEP_MAX`` at steps of 1,023, 1,024
      the boundary wrongly and needed 36 gates                pilot phase and reports each frame's largest;        and 1,025 in both directions); the A1 case and
                                                              the derotator's slope comes from the stored          the patch's gate count come with the respin
                                                              endpoints; A1 gates only the load enable
====  ==========================================  ========  ==================================================  ================================================

The following table gives the findings of the second review.

====  ==========================================  ========  ==================================================  ================================================
Id    Failing case                                Severity  Fix                                                 Cover
====  ==========================================  ========  ==================================================  ================================================
S1    With the step measured from the accepted    high      The step is measured from a previous measured       ``steps`` (a step followed by blocks at the new
      phase, a real phase jump held once is held              phase that every measurement loads, and the          phase); the held case runs with the A1 respin
      for every later block of the frame                      accepted phase is a separate register with the
                                                              load enable
S2    Repeated headers at 0 and 180 degrees       high      Each frame's reference phase is measured on its     ``workload`` (one frame turned by 180 degrees),
      cancel in the sums, and a single header at              26 known SOF symbols, and every header symbol is     ``saturation`` (phase wrapping through 0)
      180 degrees decodes as its complement                   derotated by it before it is summed and stored
S3    Two 32-symbol PLS halves decided apart      medium    The PLS code is one aligned 64-symbol block with a  every vector run checks ``hdr_pls``;
      cannot separate codewords that agree in                 joint decision over 128 candidates from the two     ``FILL_MAX`` shows that the phase blocks, still
      one half and are complements in the other               halves' transforms, beside the loop                   32 symbols, keep the fill
S4    Input gaps delay the closing pilot block    medium    The specification gives the closing-phase deadline  ``late`` (pilot 0 late by a wide margin,
      past the time its segment must leave                    and, when it is missed, holds the opening phase      ``PHASE_LATE``), ``gaps`` (gaps within the
                                                              for the segment and sets ``PHASE_LATE``              deadline)
S5    A weight written after a commit and before  medium    Layout writes get SLVERR while a commit is          ``registers``, ``commit_sof``, ``axi_reset``
      the start of frame runs with the committed              pending, and the request is an AXI-domain flop, so
      layout, and an AXI reset during a pending               an AXI reset cancels the commit with the
      commit loads reset values                               configuration
====  ==========================================  ========  ==================================================  ================================================

2. Cases that held
==================

Three iterations of at most 512 + 56 cycles start by cycle 12 after the last
header sample and end by cycle 1,716, so the first pilot block's phase is
ready by about cycle 1,740, inside the 1,900 at which the first payload
symbol leaves. The delay line holds 2,048 slots against 1,900 needed, and
the sum and raw banks hold 1,024 symbol addresses against 996 used. Delay-line
reads and writes never meet on one bank, because the banks are interleaved by
word. The SRAM strips (4,380 um in all) fit three rows of the outline.
