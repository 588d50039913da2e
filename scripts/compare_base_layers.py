#!/usr/bin/env python3
# ==========================================================================
# compare_base_layers.py  Layers below Metal1 of two GDS files, by XOR
# ==========================================================================
import argparse
import itertools
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CannotRun(Exception):
    pass


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    return pathlib.Path(root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"


def kit_layers(kit):
    """Names of the kit's layers, the routing stack, and the layers below Metal1."""
    layer_map = kit / "sg13g2.map"
    properties = kit / "sg13g2.lyp"
    for path in (layer_map, properties):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")

    # Metal1's number comes from the layer map, which lists the routing stack.
    metal1 = None
    stack = set()
    for line in layer_map.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and re.fullmatch(r"(Metal\d|Via\d|TopMetal\d|TopVia\d)", words[0]):
            stack.add(int(words[2]))
            if words[0] == "Metal1":
                metal1 = int(words[2])
    if metal1 is None:
        raise CannotRun(f"{layer_map} has no Metal1")

    # The layer properties list the process layers bottom up, so those ahead
    # of Metal1 are the base layers.
    names = {}
    base = []
    below = True
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        pair = (int(source.group(1)), int(source.group(2)))
        names.setdefault(pair, entry.findtext("name") or "unnamed")
        if pair[0] == metal1:
            below = False
        if below:
            base.append(pair)
    if below:
        raise CannotRun(f"{properties} never reaches Metal1")
    if not base or any(layer in stack for layer, _ in base):
        raise CannotRun(f"{properties} gives no base layers apart from the routing stack")
    return names, stack, base


def read(path):
    if not pathlib.Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def drawn(layout, top):
    """Layer index of each layer and datatype pair that holds shapes."""
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            pairs[(info.layer, info.datatype)] = index
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files on every layer below Metal1.")
    parser.add_argument("first", help="GDS of the earlier revision")
    parser.add_argument("second", help="GDS of the later revision")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    args = parser.parse_args()

    try:
        names, stack, base = kit_layers(kit_folder())
        first, first_top = read(args.first)
        second, second_top = read(args.second)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise CannotRun(f"database units differ, {first.dbu} and {second.dbu} um")
    except CannotRun as problem:
        print(f"base-layers: FAIL, cannot compare: {problem}")
        return 2

    # Every datatype of a base layer counts, also one that the kit does not name.
    numbers = {layer for layer, _ in base}
    first_all = drawn(first, first_top)
    second_all = drawn(second, second_top)
    first_pairs = {pair: index for pair, index in first_all.items() if pair[0] in numbers}
    second_pairs = {pair: index for pair, index in second_all.items() if pair[0] in numbers}
    pairs = sorted(set(first_pairs) | set(second_pairs))
    others = sorted(pair for pair in set(first_all) | set(second_all) if pair[0] not in numbers | stack)
    print(f"base-layers: {args.first} ({first_top.name}) against {args.second} ({second_top.name})")
    print(f"base-layers: {len(base)} kit layers below Metal1, "
          f"{len(pairs)} layer and datatype pairs drawn in either file")
    if others:
        print("base-layers: not compared, neither below Metal1 nor in the routing stack: " +
              ", ".join(f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}" for pair in others))
    if not pairs:
        print("base-layers: FAIL, neither file has shapes below Metal1")
        return 1

    # Both layouts are flattened tile by tile, and each pair's XOR is kept.
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = first.dbu
    results = {}
    script = []
    empty = db.Region()
    for number, pair in enumerate(pairs):
        for label, top, found in (("a", first_top, first_pairs), ("b", second_top, second_pairs)):
            if pair in found:
                processor.input(f"{label}{number}", top.begin_shapes_rec(found[pair]))
            else:
                processor.input(f"{label}{number}", empty)
        results[pair] = db.Region()
        processor.output(f"x{number}", results[pair])
        script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false);")
    processor.queue("".join(script))
    processor.execute("base layer XOR")

    failed = False
    for pair in pairs:
        difference = results[pair].merged()
        label = f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}"
        if pair not in first_pairs or pair not in second_pairs:
            missing = args.first if pair not in first_pairs else args.second
            print(f"FAIL  {label:28s} missing in {missing}")
            failed = True
        elif difference.is_empty():
            print(f"pass  {label:28s} equal")
            continue
        else:
            print(f"FAIL  {label:28s} {difference.count()} polygons, "
                  f"{difference.area() * first.dbu * first.dbu:.3f} um2 differ")
            failed = True
        for polygon in itertools.islice(difference.each(), 3):
            box = polygon.bbox()
            print(f"      at ({box.left * first.dbu:.3f}, {box.bottom * first.dbu:.3f}) to "
                  f"({box.right * first.dbu:.3f}, {box.top * first.dbu:.3f}) um")

    print(f"base-layers: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
