#!/usr/bin/env python3
# ==========================================================================
# cases.py  Revision D0 test vectors for the single-port SRAMs
# ==========================================================================

import argparse
import importlib
import os
import sys

sys.dont_write_bytecode = True
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

STATUS, LOOP_STAT = 0x030, 0x040
PLS_CHANGED = 0x20
ITER_LAST = 0xF00
RING_WORD = 4
FULL_LOOP_SAMPLES = 1760

hm = None
gc = None

# ---- Ring phase ----------------------------------------------------------------

# The delay line's ring counter leaves reset two cycles after the first
# record without the reset flag (the two flops of u_rst_core), and a sample
# reaches the delay line two cycles after it is driven, so a sample's slot
# index is its cycle less that record's. A later part of a case starts
# PART_SETTLE cycles after that record.
def ring_phase(cycle):
    return (cycle + gc.PART_SETTLE) % RING_WORD


def case_phase(records, cycle):
    resets = [t for t in range(cycle + 1) if (records[t] >> 23) & 1]
    if not resets or cycle < resets[-1] + 3:
        raise ValueError(f"cycle {cycle} follows no core reset release")
    return (cycle - resets[-1] - 1) % RING_WORD


def payload_kinds(layout):
    return [kind[0] == "p" for kind in gc.frame_plan(layout)]

# ---- Gaps at every ring phase ------------------------------------------------

# Each gap of 1 to 4 idle cycles starts on one ring phase, with payload
# samples on both sides, so that the slots around it fall into every lane
# of a delay-line word.
GAP_PLAN = [(length, phase) for length in range(1, 5) for phase in range(RING_WORD)]
GAP_SPACING = 37


def part_ring_gaps():
    rng = np.random.default_rng(1301)
    stream = gc.Stream(rng)
    pls, vlsnr = gc.fields(rng)
    layout = hm.Layout(1200, 1, 600, 16)
    writes = gc.config_writes(0, layout)
    stream.idle(gc.FIRST_SOF)

    # gaps in payload
    payload = payload_kinds(layout)
    pending = list(GAP_PLAN)
    placed = []
    next_position = 20

    def gaps(position):
        nonlocal next_position
        n = position - hm.HEADER_SAMPLES
        if not pending or n < next_position or not (payload[n - 1] and payload[n]):
            return 0
        length, phase = pending[0]
        if ring_phase(stream.cycle) != phase:
            return 0
        pending.pop(0)
        placed.append((stream.cycle, length, phase))
        next_position = n + GAP_SPACING
        return length

    samples, sent = gc.build_frame(gc.random_link(rng), layout, pls, vlsnr)
    stream.frame(samples, sent, gaps=gaps)
    assert not pending, pending

    # the plan against the model
    def checks(model):
        gc.expect_headers(model, pls, vlsnr)
        frame = model.frames[0]
        assert frame.end == "done" and frame.emitted == layout.pay_len
        entered = {t for _, t, _, _ in frame.payload}
        for start, length, _ in placed:
            assert start - 1 in entered and start + length in entered, (start, length)
            assert all(start + k not in entered for k in range(length))

    model = gc.complete(stream, writes, checks=checks)
    return model, stream, placed

# ---- Aborted loops ---------------------------------------------------------------

# Starts of frame counted from the last header sample, with the iterations
# that the loop completes before each. The first two fall in the middle of
# the reads of iterations 2 and 3, with more than the 39 cycles left that
# the next header takes to its first raw write. The third is the latest
# that the model's window for the end of iteration 3 admits. The start of
# frame in the cycle of iteration 3's last raw read (1,580 after the header)
# lies inside that window, so the model refuses it.
def abort_plan():
    latest = hm.LOOP_START_EARLY + hm.ITERATIONS * hm.ITERATION_SHORT - hm.ABORT_GUARD - 1
    return [(800, 1), (1300, 2), (latest, 2)]


def part_aborts():
    rng = np.random.default_rng(1302)
    stream = gc.Stream(rng)
    pls, vlsnr = gc.fields(rng)
    layout = hm.Layout(760, 1, 380, 16)
    writes = gc.config_writes(0, layout)
    stream.idle(gc.FIRST_SOF)

    # frames and their aborting starts
    aborts = abort_plan()
    stops = []
    for after, _ in aborts:
        samples, sent = gc.build_frame(gc.random_link(rng), layout, pls, vlsnr)
        header_end = stream.cycle + hm.HEADER_SAMPLES - 1
        stream.frame(samples, sent)
        stream.idle(header_end + after - stream.cycle)
        stops.append(stream.cycle)
    samples, sent = gc.build_frame(gc.random_link(rng), layout, pls, vlsnr)
    stream.frame(samples, sent)

    # ITER_LAST after each abort
    def reads_at(model):
        for stop in stops:
            yield (stop + gc.READ_MARGIN, LOOP_STAT, ITER_LAST)

    # the plan against the model
    def checks(model):
        gc.expect_headers(model, pls, vlsnr)
        frames = model.frames
        assert [f.loop_stop for f in frames] == ["abort"] * len(aborts) + ["done"]
        assert [f.completed for f in frames[:-1]] == [done for _, done in aborts]
        assert [f.header_end + after for f, (after, _) in zip(frames, aborts)] == stops
        assert all(f.end == "done" and f.emitted == layout.pay_len for f in frames)
        assert [(r.value >> 8) & 0xF for r in model.reads[:len(aborts)]] == [done for _, done in aborts]

    model = gc.complete(stream, writes, reads_at, checks)
    return model, stream, stops

# ---- Shortest frames at every ring phase -------------------------------------------

# Frames of 1,890 + 1,760 samples, each start of frame on the ring phase of
# the plan. Between phases 0 and 2, and between 1 and 3, no idle cycle is
# needed, so those frames follow each other at the shortest distance that
# keeps a full loop.
SOF_PHASES = [0, 2, 1, 3]


def part_ring_starts():
    rng = np.random.default_rng(1303)
    stream = gc.Stream(rng)
    pls, vlsnr = gc.fields(rng)
    shortest = hm.Layout(1724, 1, 862, 16)
    assert len(gc.frame_plan(shortest)) == FULL_LOOP_SAMPLES
    writes = gc.config_writes(0, shortest)
    stream.idle(gc.FIRST_SOF)

    # frames on their phases
    starts = []
    for phase in SOF_PHASES:
        stream.idle((phase - ring_phase(stream.cycle)) % RING_WORD)
        starts.append(stream.cycle)
        samples, sent = gc.build_frame(gc.random_link(rng), shortest, pls, vlsnr)
        stream.frame(samples, sent)

    # the plan against the model
    def checks(model):
        gc.expect_headers(model, pls, vlsnr)
        frames = model.frames
        assert [f.sof for f in frames] == starts
        assert all(f.loop_stop == "done" and f.completed == hm.ITERATIONS for f in frames)
        assert all(f.end == "done" and f.emitted == shortest.pay_len for f in frames)
        distances = [b.sof - a.header_end for a, b in zip(frames, frames[1:])]
        assert distances == [FULL_LOOP_SAMPLES + 1, FULL_LOOP_SAMPLES + 2, FULL_LOOP_SAMPLES + 1], distances

    model = gc.complete(stream, writes, checks=checks)
    return model, stream, starts

# ---- Cases --------------------------------------------------------------------------


def loaded_part(folder, name):
    records, writes, reads = hm.load_case(folder, name)
    stream = gc.Stream(None)
    stream.records = records
    return hm.HdcModel(records, writes, reads).run(), stream


def extend(folder, name, builds):
    """Plays the new parts after the case as it stands, each after a core reset."""
    parts = [loaded_part(folder, name)]
    marks = []
    for build in builds:
        model, stream, cycles = build()
        parts.append((model, stream))
        marks.append(cycles)
    model, stream = gc.combine(parts)
    offsets = []
    start = 0
    for _, part in parts:
        offsets.append(start)
        start += len(part.records) + gc.PART_RESET + gc.PART_SETTLE
    gc.write_case(name, model)
    return model, stream, offsets[1:], marks


def phases_in_case(records, offset, cycles):
    return [case_phase(records, offset + t) for t in cycles]


def main():
    global hm, gc
    parser = argparse.ArgumentParser(description="Adds the revision D0 parts to the C1 test vectors")
    parser.add_argument("--model", required=True, help="folder of the reference model")
    parser.add_argument("--cases", required=True, help="folder of the C1 cases, extended in place")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    hm = importlib.import_module("hdc_model")
    gc = importlib.import_module("gen_cases")
    gc.CASES_DIR = args.cases

    # C1's cases in place
    for name in ("gaps", "framing"):
        if not os.path.exists(os.path.join(args.cases, name + ".in.hex")):
            print(f"no case {name} in {args.cases}")
            return 1
        _, _, reads = hm.load_case(args.cases, name)
        if not any(r.addr == STATUS and r.mask & PLS_CHANGED for r in reads):
            print(f"{name} in {args.cases} reads no PLS_CHANGED, so C1's cases have not run")
            return 1

    # The bench allows no further run, so the gaps play in gaps and the
    # starts of frame in framing.
    model, stream, offsets, marks = extend(args.cases, "gaps", [part_ring_gaps])
    found = [(length, case_phase(stream.records, offsets[0] + t)) for t, length, _ in marks[0]]
    assert found == [(length, phase) for _, length, phase in marks[0]], found
    print(f"{'gaps':12s} cycles {len(model.stream):6d}  symbols {len(model.symbols):5d}  "
          f"headers {len(model.headers):2d}  D0 part from cycle {offsets[0]}")
    for t, length, phase in marks[0]:
        print(f"    gap of {length} from cycle {offsets[0] + t}, ring phase {phase}")

    # aborts, then the shortest frames after the core reset that lets the
    # run read ITER_MIN again
    model, stream, offsets, marks = extend(args.cases, "framing", [part_aborts, part_ring_starts])
    stops = [offsets[0] + t for t in marks[0]]
    starts = [offsets[1] + t for t in marks[1]]
    assert phases_in_case(stream.records, offsets[1], marks[1]) == SOF_PHASES
    print(f"{'framing':12s} cycles {len(model.stream):6d}  symbols {len(model.symbols):5d}  "
          f"headers {len(model.headers):2d}  D0 parts from cycles {offsets[0]} and {offsets[1]}")
    for stop, (after, done) in zip(stops, abort_plan()):
        print(f"    start of frame at cycle {stop}, {after} after the header, ring phase "
              f"{case_phase(stream.records, stop)}, loop aborted with {done} iterations done")
    for start, phase in zip(starts, SOF_PHASES):
        print(f"    shortest frame from cycle {start}, ring phase {phase}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
