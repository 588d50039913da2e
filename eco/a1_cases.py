#!/usr/bin/env python3
# ==========================================================================
# a1_cases.py  Revision A1 test vectors from the A1 reference model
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

STATUS, COMMAND, STEP_MAX, FRAMES = 0x030, 0x020, 0x044, 0x04C
DEC_CHANGED = 0x10
STATUS_MASK = 0x21F
QUARTER = 1024
DEGREES_100 = 1138

hm = None
gc = None

# ---- Revision A0 cases -------------------------------------------------------


def rerun_case(folder, name):
    """Same stimulus as the A0 case, expected results of the A1 model, STATUS bit 4 read too."""
    stream, writes, reads = hm.load_case(folder, name)
    for r in reads:
        if r.addr & 0xFFC == STATUS:
            r.mask |= DEC_CHANGED
    model = hm.HdcModel(stream, writes, reads).run()
    gc.write_case(name, model)
    return model

# ---- Core reset inside a frame ------------------------------------------------

# The reset cuts the frame late in its payload, after its loop and pilot
# blocks. The hole puts no symbol due at the reset edge, where the model
# cannot tell whether it leaves.
def reset_in_frame(stream, samples, sent, writes):
    stop = len(samples) - 10
    stream.frame(samples, sent, gaps=lambda n: 14 if n == stop - hm.LATENCY + 9 else 0, stop=stop)
    stream.junk(8, reset=True)
    release = stream.cycle
    stream.junk(50)
    writes.append((release + 4, gc.COMMIT, 0xF, 1))
    return release

# ---- Pilot phase hold ----------------------------------------------------------

# Pilot phases of each frame as offsets from the carrier at the first pilot
# block (the second frame at phase 0 exactly), the payload's own phase where
# it differs, and the blocks that A1 holds.
HOLD_FRAMES = [
    ("single outlier",         [0, 1500, 0, 0],          [0, 0, 0, 0], [0, 1, 1, 0]),
    ("0, 100, 100, 100 deg",   [0, DEGREES_100, DEGREES_100, DEGREES_100], None, [0, 1, 0, 0]),
    ("steps of +-1024",        [0, 1024, 1024, 0],       None,         [0, 0, 0, 0]),
    ("steps of +-1025",        [0, 1025, 1025, 0],       None,         [0, 1, 0, 1]),
    ("held first block",       [1500, 1500, 1500, 1500], None,         [1, 0, 0, 0]),
    ("consecutive held",       [0, 1100, 2200, 3300],    None,         [0, 1, 1, 1]),
    ("cut by a core reset",    [0, 0, 0, 0],             None,         [0, 0, 0, 0]),
    ("held first after reset", [1500, 1500, 1500, 1500], None,         [1, 0, 0, 0]),
]


def hold_frame(rng, layout, pls, vlsnr, pilots, payload, absolute):
    if absolute:
        link = gc.Link(rng, 80.0, 10.0, 0.0, 0.0)
        first = 0
    else:
        link = gc.random_link(rng, sigma=(10, 15))
        first = int(round(link.carrier(hm.HEADER_SAMPLES + layout.seg_len + 18) * 4096))
        first += int(rng.integers(-20, 21))
    start = link.carrier(hm.HEADER_SAMPLES)
    anchors = [start] + [(first + p) / 4096 for p in (payload or pilots)]

    def payload_phase(kind):
        if kind[0] != "p":
            return 0.0
        segment, m = divmod(kind[1], layout.seg_len)
        if segment >= len(anchors) - 1:
            return anchors[-1]
        delta = (anchors[segment + 1] - anchors[segment] + 0.5) % 1.0 - 0.5
        return anchors[segment] + delta * m / layout.seg_len

    samples, sent = gc.build_frame(link, layout, pls, vlsnr, payload_phase,
                                   [[gc.pilot_point(first + p)] * hm.PILOT_SAMPLES for p in pilots])
    return samples, sent, [(first + p) % 4096 for p in pilots]


def case_hold():
    rng = np.random.default_rng(909)
    stream = gc.Stream(rng)
    pls, vlsnr = gc.fields(rng)
    layout = hm.Layout(1800, 1, 360, 16)
    writes = gc.config_writes(0, layout)
    stream.idle(gc.FIRST_SOF)
    measured = []
    for what, pilots, payload, _ in HOLD_FRAMES:
        samples, sent, phases = hold_frame(rng, layout, pls, vlsnr, pilots, payload, what.startswith("0,"))
        if what.startswith("cut"):
            reset_in_frame(stream, samples, sent, writes)
        else:
            stream.frame(samples, sent)
        measured.append(phases)

    def reads_at(model):
        for frame in model.frames:
            if frame.end == "done":
                yield (frame.pilots[-1].window[1] + gc.READ_MARGIN, STEP_MAX, 0xFFF)

    def checks(model):
        gc.expect_headers(model, pls, vlsnr)
        frames = model.frames
        assert len(frames) == len(HOLD_FRAMES)
        for frame, phases, (what, _, _, held) in zip(frames, measured, HOLD_FRAMES):
            assert [b.phi_meas for b in frame.pilots] == phases, what
            assert [int(b.held) for b in frame.pilots] == held, (what, [b.step for b in frame.pilots])
        assert [b.step for b in frames[2].pilots[1:]] == [QUARTER, 0, -QUARTER]
        assert [b.step for b in frames[3].pilots[1:]] == [QUARTER + 1, 0, -QUARTER - 1]
        assert frames[4].segments[0].closing == frames[3].pilots[2].phi_meas
        assert frames[6].end == "reset" and frames[7].first_seq == 0
        assert frames[7].segments[0].closing == 0

    return gc.finish("hold", stream, writes, reads_at, checks)

# ---- Decision change status ------------------------------------------------------

# Clean frames at phase 0. A frame with a complemented codeword on sums
# that hold the codeword turns the phases of its blocks by half a turn and
# back, so its decision changes at the last iteration (not A for the
# VL-SNR field, not P for the PLS field). A frame with an orthogonal VL-SNR
# codeword (B) correlates to 0 in every VL-SNR block, whose phases then stay
# at the arctangent of (0, 0), so its decision changes at the second
# iteration only. A frame of A with its first ten VL-SNR blocks complemented
# (part not A) keeps its decision and changes only its confidence at the
# last iteration. Each step gives the bit that the read after it expects.
DEC_PLAN = [
    ("A", 0), ("A", 0), ("A", 0), ("not A", 1), ("A", 1), ("clear bit", 1), ("CLEAR_STATS", 0),
    ("B", 0), ("A", 0), ("part not A", 0), ("not P", 1), ("CLEAR_STATS", 0), ("not A", 1),
    ("core reset", 0), ("A", 0), ("A", 0), ("not A", 1), ("clear bit", 1),
]
DEC_CHANGES = {"A": (0, 0), "part not A": (0, 0), "not A": (1, 1), "not P": (1, 1), "B": (1, 0)}
PART_BLOCKS = range(3, 13)


def complement_blocks(samples, blocks):
    """Negates the header samples of the VL-SNR symbols in the given loop blocks."""
    for b in blocks:
        for h in range(32 * b - hm.ADDRESS_OFFSET, 32 * b - hm.ADDRESS_OFFSET + 32):
            for n in (90 + 2 * (h - 90), 91 + 2 * (h - 90)):
                samples[n] = (-samples[n][0], -samples[n][1])


def case_dec_changed():
    rng = np.random.default_rng(910)
    stream = gc.Stream(rng)
    pls, vlsnr = gc.fields(rng)
    fields = {"A": (pls, vlsnr), "part not A": (pls, vlsnr), "not A": (pls, vlsnr ^ 0x20),
              "not P": (pls ^ 0x20, vlsnr), "B": (pls, vlsnr ^ 0x0B)}
    layout = hm.Layout(1900, 1, 475, 16)
    writes = gc.config_writes(0, layout)
    stream.idle(gc.FIRST_SOF)
    kinds = []
    for step, _ in DEC_PLAN:
        if step in fields or step == "core reset":
            kind = step if step in fields else "A"
            samples, sent = gc.build_frame(gc.Link(rng, 64.0, 0.0, 0.0, 0.0), layout, *fields[kind])
            if kind == "part not A":
                complement_blocks(samples, PART_BLOCKS)
            if step == "core reset":
                release = reset_in_frame(stream, samples, sent, writes)
            else:
                stream.frame(samples, sent)
            kinds.append(kind)

    # reads after every loop and after every event that must leave or clear
    # the bit
    ends = iter(f.loop_end[1] for f in hm.HdcModel(stream.records, writes).run().frames)
    reads = []
    for step, _ in DEC_PLAN:
        if step in fields:
            cycle = next(ends) + gc.READ_MARGIN
        elif step == "core reset":
            next(ends)
            cycle = release + gc.READ_MARGIN
        else:
            cycle = reads[-1][0] + 2 * gc.READ_MARGIN
            if step == "clear bit":
                writes.append((cycle, STATUS, 0xF, DEC_CHANGED))
            else:
                writes.append((cycle, COMMAND, 0xF, 0x2))
            cycle += 2 * gc.READ_MARGIN
        reads.append((cycle, STATUS, STATUS_MASK))

    writes.sort(key=lambda w: w[0])
    end = gc.case_end(hm.HdcModel(stream.records, writes).run()) + gc.READ_MARGIN
    reads += [(end, STATUS, STATUS_MASK), (end, FRAMES, 0xFFFF)]
    stream.idle(end + 2 * gc.READ_MARGIN - stream.cycle)
    model = hm.HdcModel(stream.records, writes, reads).run()

    assert len(model.frames) == len(kinds)
    for frame, kind in zip(model.frames, kinds):
        decisions = [(it.pls, it.vlsnr) for it in frame.iterations]
        assert frame.completed == hm.ITERATIONS, kind
        changes = (int(decisions[1] != decisions[0]), int(decisions[2] != decisions[1]))
        assert changes == DEC_CHANGES[kind], (kind, decisions)
        if kind == "part not A":
            assert frame.iterations[2].conf != frame.iterations[1].conf
    expected = [bit for _, bit in DEC_PLAN] + [1]
    assert [int(bool(r.value & DEC_CHANGED)) for r in model.reads[:-1]] == expected, \
        [hex(r.value) for r in model.reads]
    gc.write_case("dec_changed", model)
    return model

# ---- Command line ------------------------------------------------------------


def main():
    global hm, gc
    parser = argparse.ArgumentParser(description="Writes the revision A1 test vectors")
    parser.add_argument("--model", required=True, help="folder of the A1 reference model")
    parser.add_argument("--cases", default="tests/cases", help="folder of the A0 cases")
    parser.add_argument("--out", required=True, help="folder for the A1 cases")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    hm = importlib.import_module("hdc_model")
    gc = importlib.import_module("gen_cases")
    gc.CASES_DIR = args.out
    os.makedirs(args.out, exist_ok=True)

    names = sorted(os.path.basename(p)[:-len(".in.hex")] for p in glob.glob(os.path.join(args.cases, "*.in.hex")))
    if not names:
        print(f"no cases in {args.cases}")
        return 1
    for name in names:
        model = rerun_case(args.cases, name)
        print(f"{name:12s} symbols {len(model.symbols):5d}  headers {len(model.headers):2d}  "
              f"held blocks {sum(b.held for b in model.blocks)}")
    for name, build in (("hold", case_hold), ("dec_changed", case_dec_changed)):
        model = build()
        print(f"{name:12s} symbols {len(model.symbols):5d}  headers {len(model.headers):2d}  "
              f"held blocks {sum(b.held for b in model.blocks)}  cycles {len(model.stream)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
