#!/usr/bin/env python3
"""Copy a layout without its antenna diodes, the bad input of the stricter antenna check."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--cell", default="sg13g2_antennanp")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    diode = layout.cell_by_name(arguments.cell)
    if diode is None:
        print("remove_diodes: FAIL: %s has no cell %s" % (arguments.gds, arguments.cell))
        return 1
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == diode:
            instance.delete()
            removed += 1
    if removed == 0:
        print("remove_diodes: FAIL: %s places no %s" % (arguments.gds, arguments.cell))
        return 1
    layout.write(arguments.out)
    print("remove_diodes: %d diodes taken out of %s" % (removed, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
