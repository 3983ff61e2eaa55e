#!/usr/bin/env python3
"""Write the small GDS cases of the chip-layer check: one clean, one with a TopMetal2 shape."""

import argparse
import os

import klayout.db as db


def drawing_layers(map_path, names):
    """GDS layer and datatype of each named layer's drawn shapes, from the platform's layer map."""
    layers = {}
    with open(map_path) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) == 4 and words[0] in names and "NET" in words[1].split(","):
                layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def write_case(path, layers, chip_shape):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cac")
    strap = layout.create_cell("strap")

    # A rail and a supply strap, placed twice in the block
    strap.shapes(layout.layer(*layers["Metal1"])).insert(db.Box(0, 0, 20000, 440))
    strap.shapes(layout.layer(*layers["TopMetal1"])).insert(db.Box(0, 0, 1640, 20000))
    if chip_shape:
        strap.shapes(layout.layer(*layers["TopMetal2"])).insert(db.Box(0, 0, 20000, 2000))
    top.shapes(layout.layer(*layers["Metal5"])).insert(db.Box(0, 5000, 40000, 5800))
    for x in (0, 25000):
        top.insert(db.CellInstArray(strap.cell_index(), db.Trans(x, 0)))

    # Without timestamps the cases come out byte for byte the same on every run.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    print("make_gds_cases: wrote %s" % path)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    arguments = parser.parse_args()

    layers = drawing_layers(arguments.map, ("Metal1", "Metal5", "TopMetal1", "TopMetal2"))
    os.makedirs(arguments.out, exist_ok=True)
    write_case(os.path.join(arguments.out, "gds_clean.gds"), layers, False)
    write_case(os.path.join(arguments.out, "gds_topmetal2.gds"), layers, True)


if __name__ == "__main__":
    main()
