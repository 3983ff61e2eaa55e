#!/usr/bin/env python3
"""Check that the block's GDS holds no shape on the layers that belong to the chip."""

import argparse
import os
import sys

import klayout.db as db

CHIP_LAYERS = ("TopMetal2", "TopVia2")


def chip_layer_numbers(map_path):
    """GDS layer numbers of the chip's layers, from the platform's layer map."""
    numbers = {}
    with open(map_path) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) == 4 and words[0] in CHIP_LAYERS:
                numbers.setdefault(words[0], set()).add(int(words[2]))
    missing = [name for name in CHIP_LAYERS if name not in numbers]
    if missing:
        raise ValueError("%s has no entry for %s" % (map_path, ", ".join(missing)))
    return numbers


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default=os.path.join(root, "build/flow/cac/final.gds"))
    parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"))
    arguments = parser.parse_args()

    try:
        for path in (arguments.gds, arguments.map):
            if not os.path.isfile(path):
                raise ValueError("missing input %s" % path)
        numbers = chip_layer_numbers(arguments.map)
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print("check_gds_layers: cannot check: %s" % error)
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        print("check_gds_layers: cannot check: %s has %d top cells (%s)" % (arguments.gds, len(tops), " ".join(tops)))
        return 1

    # Every datatype of a chip layer counts, pins and labels included.
    forbidden = {number: name for name, values in numbers.items() for number in values}
    shapes = 0
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            shapes += count
            if count and info.layer in forbidden:
                found.append((forbidden[info.layer], info.layer, info.datatype, cell.name, count))

    print("check_gds_layers: %s, top cell %s, %d cells, %d layers, %d shapes" % (
        arguments.gds, tops[0], layout.cells(), len(layout.layer_indexes()), shapes))
    print("check_gds_layers: chip layers %s" % ", ".join(
        "%s (%s)" % (name, "/".join(str(number) for number in sorted(values))) for name, values in sorted(numbers.items())))
    for name, layer, datatype, cell, count in found:
        print("check_gds_layers: FAIL %s (%d/%d) in cell %s: %d shape%s" % (
            name, layer, datatype, cell, count, "" if count == 1 else "s"))
    if found:
        print("check_gds_layers: %d shapes on chip layers" % sum(entry[4] for entry in found))
        return 1
    print("check_gds_layers: no shape on a chip layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
