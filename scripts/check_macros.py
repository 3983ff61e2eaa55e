#!/usr/bin/env python3
"""Hold the SRAMs of a layout to the base revision's names, places and orientations."""

import argparse
import re
import sys

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_COUNT = 8


class Failure(Exception):
    pass


def srams(path):
    """Placement of every SRAM instance in the DEF, by instance name."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        raise Failure("%s has no UNITS or COMPONENTS section" % path)
    placed = {}
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] != SRAM:
            continue
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            raise Failure("%s: SRAM %s is not placed" % (path, words[1]))
        placed[words[1].replace("\\", "")] = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
    if len(placed) != SRAM_COUNT:
        raise Failure("%s: %d SRAMs found, %d expected" % (path, len(placed), SRAM_COUNT))
    return int(units.group(1)), placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base revision's DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF to check")
    arguments = parser.parse_args()

    try:
        base_units, base = srams(arguments.base)
        units, layout = srams(arguments.def_path)
    except (Failure, OSError) as error:
        print("check_macros: cannot check: %s" % error)
        return 1

    failures = []
    if units != base_units:
        failures.append("DEF units %d, the base has %d" % (units, base_units))
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            failures.append("%s is missing" % name)
        elif name not in base:
            failures.append("%s is not in the base" % name)
        elif layout[name] != base[name]:
            status, x, y, orient = layout[name]
            base_status, base_x, base_y, base_orient = base[name]
            failures.append("%s at (%.3f, %.3f) %s %s, the base has (%.3f, %.3f) %s %s"
                            % (name, x / units, y / units, orient, status,
                               base_x / base_units, base_y / base_units, base_orient, base_status))
    for failure in failures:
        print("check_macros: FAIL %s" % failure)
    if failures:
        return 1
    print("check_macros: %d SRAMs as in the base, %s" % (len(layout), arguments.base))
    return 0


if __name__ == "__main__":
    sys.exit(main())
