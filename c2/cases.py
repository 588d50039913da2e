#!/usr/bin/env python3
# ==========================================================================
# cases.py  Revision C2 test vectors for the accumulator's issue queue
# ==========================================================================

import argparse
import importlib
import os
import sys

sys.dont_write_bytecode = True
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

STATUS = 0x030
PLS_CHANGED = 0x20
CUT_SAMPLES = 124
CUT_SPACING = 12
STRONG = 110.0
WEAK = 30.0
OTHER_PLS = 0x2B
OTHER_VLSNR = 0x15

hm = None
gc = None

# ---- Queued word operations --------------------------------------------------

# A header cut after 124 samples ends on symbol 106, an even symbol whose
# word (56) lies in bank 0. It is written alone once the next frame's first
# symbol reaches the accumulator, and that frame's first symbols leave the
# front end's buffer one a cycle, so symbol 3's word (4, bank 0) meets the
# write of word 56 and waits in the issue queue. Every second word of the
# burst waits after it.
#
# Both frames are fresh after the core reset, so the cut frame's sums stay
# only where the next frame fails to write. The cut frame is strong and
# carries other fields, so a word that the queue loses or repeats turns the
# next frame's decision towards them.
def cut_symbols(samples):
    return samples if samples <= 90 else 90 + (samples - 90) // 2


def pending_word(samples):
    last = cut_symbols(samples) - 1
    assert last % 2 == 0, f"a cut after {samples} samples ends on odd symbol {last}"
    return (last + hm.ADDRESS_OFFSET) >> 1


def part_queue():
    rng = np.random.default_rng(1201)
    stream = gc.Stream(rng)
    pls, vlsnr = gc.fields(rng)
    other = (pls ^ OTHER_PLS, vlsnr ^ OTHER_VLSNR)
    layout = hm.Layout(760, 1, 380, 16)
    writes = gc.config_writes(0, layout)
    stream.idle(gc.FIRST_SOF)
    assert pending_word(CUT_SAMPLES) % 2 == 0

    # strong cut header, weak whole frame
    samples, sent = gc.build_frame(gc.Link(rng, STRONG, 0.0, 0.0, 0.0), layout, *other)
    cut = stream.cycle
    stream.frame(samples, sent, stop=CUT_SAMPLES)
    stream.idle(CUT_SPACING)
    start = stream.cycle
    samples, sent = gc.build_frame(gc.Link(rng, WEAK, 0.0, 0.0, 0.0), layout, pls, vlsnr)
    stream.frame(samples, sent)

    # the plan against the model
    def checks(model):
        gc.expect_headers(model, pls, vlsnr)
        first, second = model.frames
        assert first.end == "cut" and first.fresh and first.count == CUT_SAMPLES
        assert second.sof - first.header_cycles[-1] > hm.CUT_GUARD
        assert second.fresh and second.hdr is not None and second.loop_stop == "done"
        assert model.headers == [second.hdr]

    model = gc.complete(stream, writes, checks=checks)
    return model, stream, (cut, start)

# ---- Cases ---------------------------------------------------------------------


def loaded_part(folder, name):
    records, writes, reads = hm.load_case(folder, name)
    stream = gc.Stream(None)
    stream.records = records
    return hm.HdcModel(records, writes, reads).run(), stream


def main():
    global hm, gc
    parser = argparse.ArgumentParser(description="Adds the revision C2 part to the C1 test vectors")
    parser.add_argument("--model", required=True, help="folder of the reference model")
    parser.add_argument("--cases", required=True, help="folder of the C1 cases, extended in place")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    hm = importlib.import_module("hdc_model")
    gc = importlib.import_module("gen_cases")
    gc.CASES_DIR = args.cases

    # C1's framing case in place
    name = "framing"
    if not os.path.exists(os.path.join(args.cases, name + ".in.hex")):
        print(f"no case {name} in {args.cases}")
        return 1
    _, _, reads = hm.load_case(args.cases, name)
    if not any(r.addr == STATUS and r.mask & PLS_CHANGED for r in reads):
        print(f"{name} in {args.cases} reads no PLS_CHANGED, so C1's cases have not run")
        return 1

    # The bench allows no further run, so the part plays in framing after a
    # core reset.
    model, stream, (cut, start) = part_queue()
    combined, whole = gc.combine([loaded_part(args.cases, name), (model, stream)])
    gc.write_case(name, combined)
    offset = len(whole.records) - len(stream.records)
    print(f"{name:12s} cycles {len(combined.stream):6d}  symbols {len(combined.symbols):5d}  "
          f"headers {len(combined.headers):2d}  C2 part from cycle {offset}")
    print(f"    header cut after {CUT_SAMPLES} samples from cycle {offset + cut}, symbol "
          f"{cut_symbols(CUT_SAMPLES) - 1} pending for word {pending_word(CUT_SAMPLES)}")
    print(f"    next start of frame at cycle {offset + start}, decided as {model.headers[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
