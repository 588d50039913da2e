#!/usr/bin/env python3
# ==========================================================================
# compare_pins.py  Pins and outline of two block LEFs
# ==========================================================================
"""Compares the macro outline (SIZE, ORIGIN, FOREIGN) and every pin's name,
direction, use and port shapes (layer and rectangle) of two LEF abstracts.
Antenna figures are left out. Exits 1 on any difference, and 2 where a LEF
cannot be read."""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"compare_pins: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    outline, pins = {}, {}
    pin, layer = None, None
    in_macro = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if in_macro:
                fail(f"{path}:{number}: more than one MACRO")
            in_macro = True
        elif not in_macro:
            continue
        elif pin is None and words[0] in ("SIZE", "ORIGIN", "FOREIGN", "CLASS"):
            outline[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin is not None and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            if layer is None:
                fail(f"{path}:{number}: a shape with no layer")
            try:
                numbers = tuple(round(float(value), 3) for value in words[1:] if value != "MASK")
            except ValueError:
                fail(f"{path}:{number}: cannot read '{raw.strip()}'")
            pins[pin]["shapes"].append((layer, words[0], numbers))
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin, layer = None, None
    if not in_macro or "SIZE" not in outline:
        fail(f"{path}: no MACRO with a SIZE")
    if not pins:
        fail(f"{path}: no PIN")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="the LEF that stands (B0's)")
    parser.add_argument("candidate", type=pathlib.Path, help="the LEF to compare (C0's)")
    args = parser.parse_args()

    reference_outline, reference_pins = read(args.reference)
    candidate_outline, candidate_pins = read(args.candidate)
    faults = []
    for key in sorted(set(reference_outline) | set(candidate_outline)):
        if reference_outline.get(key) != candidate_outline.get(key):
            faults.append(f"outline {key}: {reference_outline.get(key)} against {candidate_outline.get(key)}")
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            faults.append(f"pin {name}: missing")
        elif name not in reference_pins:
            faults.append(f"pin {name}: not in the reference")
        else:
            for key in ("DIRECTION", "USE", "shapes"):
                if reference_pins[name][key] != candidate_pins[name][key]:
                    faults.append(f"pin {name} {key.lower()}: {reference_pins[name][key]} against {candidate_pins[name][key]}")
    shapes = sum(len(pin["shapes"]) for pin in reference_pins.values())
    for fault in faults[:50]:
        print(fault)
    if faults:
        print(f"compare-pins: FAIL, {len(faults)} differences over {len(reference_pins)} pins")
        return 1
    print(f"compare-pins: PASS, {len(reference_pins)} pins with {shapes} shapes and the outline "
          f"{reference_outline['SIZE']} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
