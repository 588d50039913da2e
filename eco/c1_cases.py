#!/usr/bin/env python3
# ==========================================================================
# c1_cases.py  Revision C1 test vectors from the C1 reference model
# ==========================================================================

import argparse
import glob
import importlib
import os
import sys

sys.dont_write_bytecode = True
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

STATUS, COMMAND, IRQ_EN, FRAMES = 0x030, 0x020, 0x034, 0x04C
DEC_CHANGED = 0x10
PLS_CHANGED = 0x20
STATUS_MASK = 0x23F
FRAME_GAP = 600
ABORT_AFTER_HEADER = 1350

hm = None
gc = None
a1 = None

# ---- Cases of revisions A0 and A1 --------------------------------------------


def rerun_case(folder, name):
    """Same stimulus and reads as before, STATUS bit 5 read too, results of the C1 model."""
    stream, writes, reads = hm.load_case(folder, name)
    for r in reads:
        if r.addr & 0xFFC == STATUS:
            r.mask |= PLS_CHANGED
    model = hm.HdcModel(stream, writes, reads).run()
    gc.write_case(name, model)
    return model

# ---- PLS change status ---------------------------------------------------------

# Clean frames at phase 0. P and Q differ in the codeword index, R is Q with
# its second PLS block turned over (b), so that on sums of Q a frame of R
# pulls only that block. VL-SNR fields A and B differ in the codeword index.
# Each step gives the PLS_CHANGED value that the read after it expects, and
# whether CLEAR_SUMS is written before its frame.
PLS_PLAN = [
    ("P A", 0, False),            # first header after the core reset
    ("P A", 0, False),
    ("P B", 0, True),             # VL-SNR field alone changes
    ("P B weak", 0, True),        # confidence alone changes
    ("Q B", 1, True),             # PLS change
    ("Q B", 1, False),            # sticky
    ("Q not B", 1, False),        # sets DEC_CHANGED too
    ("clear bits", 1, False),     # STATUS written with bits 5 and 4
    ("CLEAR_STATS", 0, False),    # clears bits 5 and 4
    ("R B", 0, False),            # R is decided once its frames outweigh Q
    ("R B", 0, False),
    ("R B", 0, False),
    ("R B", 1, False),
    ("CLEAR_STATS", 0, False),
    ("Q B aborted", 0, True),     # no header, so no compare
    ("R B", 0, False),            # fresh, the same PLS as the last header
    ("CLEAR_STATS", 0, False),
    ("Q B", 1, True),
    ("Q B core reset", 0, False),  # cut late in its payload by a core reset
    ("R B", 0, False),            # first header after the core reset
    ("Q B", 1, True),
    ("Q B", 1, False),
    ("Q not B", 1, False),
    ("clear bits", 1, False),
]

# IRQ_EN writes at the end of the part, each followed by a read
IRQ_PLAN = [(0xF, 0xFFFFFFFF), (0xE, 0x00000000), (0x1, 0x00000010), (0xF, 0x00000000)]


def part_pls_changed():
    rng = np.random.default_rng(1101)
    pls, vlsnr = gc.fields(rng)
    pls = (pls & 0x3F) or 0x15
    q_pls = pls ^ 0x0B
    fields = {"P A": (pls, vlsnr, 64), "P B": (pls, vlsnr ^ 0x0B, 64), "P B weak": (pls, vlsnr ^ 0x0B, 40),
              "Q B": (q_pls, vlsnr ^ 0x0B, 64), "Q not B": (q_pls, vlsnr ^ 0x0B ^ 0x20, 64),
              "R B": (q_pls ^ 0x40, vlsnr ^ 0x0B, 64)}
    layout = hm.Layout(1900, 1, 475, 16)
    stream = gc.Stream(rng)
    writes = gc.config_writes(0, layout)
    stream.idle(gc.FIRST_SOF)

    # stimulus, with CLEAR_SUMS before the frames that need it
    release = None
    abort_clear = None
    first = True
    for step, _, clear in PLS_PLAN:
        kind = step.replace(" aborted", "").replace(" core reset", "")
        if kind not in fields:
            continue
        if not first:
            stream.idle(FRAME_GAP)
        first = False
        if clear:
            writes.append((stream.cycle - FRAME_GAP // 3, COMMAND, 0xF, 0x1))
        pls_code, vl_code, amplitude = fields[kind]
        samples, sent = gc.build_frame(gc.Link(rng, float(amplitude), 0.0, 0.0, 0.0), layout, pls_code, vl_code)
        if step.endswith("aborted"):
            # The next frame starts between the ends of the second and the
            # third iteration, and CLEAR_SUMS in the payload makes it fresh.
            sof = stream.cycle
            abort_clear = sof + hm.HEADER_SAMPLES + 200
            writes.append((abort_clear, COMMAND, 0xF, 0x1))
            stream.frame(samples, sent, stop=hm.HEADER_SAMPLES - 1 + ABORT_AFTER_HEADER)
            first = True
        elif step.endswith("core reset"):
            release = a1.reset_in_frame(stream, samples, sent, writes)
        else:
            stream.frame(samples, sent)

    # reads after every loop and after every event that must leave or clear
    # the bit
    writes.sort(key=lambda w: w[0])
    ends = iter(f.loop_end[1] for f in hm.HdcModel(stream.records, writes).run().frames)
    reads = []
    for step, _, _ in PLS_PLAN:
        if step.endswith("core reset"):
            next(ends)
            cycle = release + gc.READ_MARGIN
        elif step.split()[0] in "PQR":
            cycle = next(ends) + gc.READ_MARGIN
        else:
            cycle = reads[-1][0] + 2 * gc.READ_MARGIN
            if step == "clear bits":
                writes.append((cycle, 0x030, 0xF, PLS_CHANGED | DEC_CHANGED))
            else:
                writes.append((cycle, COMMAND, 0xF, 0x2))
            cycle += 2 * gc.READ_MARGIN
        reads.append((cycle, STATUS, STATUS_MASK))
    cycle = reads[-1][0]
    for strobe, data in IRQ_PLAN:
        cycle += 2 * gc.READ_MARGIN
        writes.append((cycle, IRQ_EN, strobe, data))
        cycle += gc.READ_MARGIN
        reads.append((cycle, IRQ_EN, 0xFFFFFFFF))

    writes.sort(key=lambda w: w[0])
    end = max(gc.case_end(hm.HdcModel(stream.records, writes).run()), cycle) + gc.READ_MARGIN
    reads += [(end, STATUS, STATUS_MASK), (end, FRAMES, 0xFFFF)]
    stream.idle(end + 2 * gc.READ_MARGIN - stream.cycle)
    model = hm.HdcModel(stream.records, writes, reads).run()

    # the plan against the model
    frames = [f for f in model.frames if f.loop_stop is not None]
    stops = [f.loop_stop for f in frames]
    assert stops.count("abort") == 1 and stops.count("done") == len(stops) - 1, stops
    aborted = frames[stops.index("abort")]
    assert aborted.completed == 2, aborted.completed
    assert abort_clear < frames[stops.index("abort") + 1].sof
    status = [r for r in model.reads if r.addr == STATUS]
    expected = [bit for _, bit, _ in PLS_PLAN] + [1]
    assert [int(bool(r.value & PLS_CHANGED)) for r in status] == expected, [hex(r.value) for r in status]
    dec = [int(bool(r.value & DEC_CHANGED)) for r in status]
    for n, (step, _, _) in enumerate(PLS_PLAN):
        if step in ("Q not B", "clear bits"):
            assert dec[n] == 1, (n, step)
        if step in ("CLEAR_STATS", "Q B core reset", "P A", "P B", "P B weak"):
            assert dec[n] == 0, (n, step)
    assert [r.value for r in model.reads if r.addr == IRQ_EN] == [0x3F, 0x3F, 0x10, 0x00]
    headers = [f.hdr for f in frames if f.hdr is not None]
    assert headers[2][:2] == headers[3][:2] and headers[2][2] != headers[3][2], headers[2:4]
    return model, stream


def loaded_part(folder, name):
    records, writes, reads = hm.load_case(folder, name)
    stream = gc.Stream(None)
    stream.records = records
    return hm.HdcModel(records, writes, reads).run(), stream

# ---- Command line ------------------------------------------------------------


def main():
    global hm, gc, a1
    parser = argparse.ArgumentParser(description="Rewrites the A1 test vectors for revision C1")
    parser.add_argument("--model", required=True, help="folder of the C1 reference model")
    parser.add_argument("--cases", required=True, help="folder of the A1 cases, rewritten in place")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    hm = importlib.import_module("hdc_model")
    gc = importlib.import_module("gen_cases")
    a1 = importlib.import_module("a1_cases")
    a1.hm, a1.gc = hm, gc
    gc.CASES_DIR = args.cases

    names = sorted(os.path.basename(p)[:-len(".in.hex")] for p in glob.glob(os.path.join(args.cases, "*.in.hex")))
    if "dec_changed" not in names:
        print(f"no case dec_changed in {args.cases}")
        return 1
    for name in names:
        model = rerun_case(args.cases, name)
        changes = sum(1 for e in model.events if e[0] == PLS_CHANGED)
        print(f"{name:12s} symbols {len(model.symbols):5d}  headers {len(model.headers):2d}  PLS changes {changes}")

    # The bench allows no further run, so the C1 part plays in dec_changed,
    # after A1's part and a core reset.
    model, stream = gc.combine([loaded_part(args.cases, "dec_changed"), part_pls_changed()])
    gc.write_case("dec_changed", model)
    changes = sum(1 for e in model.events if e[0] == PLS_CHANGED)
    print(f"{'dec_changed':12s} symbols {len(model.symbols):5d}  headers {len(model.headers):2d}  "
          f"PLS changes {changes}  cycles {len(model.stream)}  (A1 part and the C1 part)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
