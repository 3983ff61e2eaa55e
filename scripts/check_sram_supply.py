#!/usr/bin/env python3
"""Check that every SRAM's pin-side VDD! stubs are strapped and connected on Metal5."""

import argparse
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
STUB_PIN = "VDD!"
STUB_LAYER = "Metal4"
STRAP_LAYER = "Metal5"
STUBS = 64
NET = "VDD"


class Failure(Exception):
    pass


# Macro LEF

def read_stubs(path, macro):
    """Size of the macro and its VDD! rectangles on Metal4 that stop short of the far edge."""
    with open(path) as lef:
        text = lef.read()
    body = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        raise Failure("%s: no MACRO %s" % (path, macro))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    pin = re.search(r"^\s*PIN %s\s*$(.*?)^\s*END %s\s*$" % (re.escape(STUB_PIN), re.escape(STUB_PIN)),
                    body.group(1), re.S | re.M)
    if not size or not pin:
        raise Failure("%s: %s has no SIZE or no pin %s" % (path, macro, STUB_PIN))
    width, height = float(size.group(1)), float(size.group(2))

    stubs = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == STUB_LAYER:
            x1, y1, x2, y2 = map(float, words[1:5])
            if y2 - y1 < height:
                stubs.append((x1, y1, x2, y2))
    return (width, height), stubs


# Placed DEF

def transform(rect, orient, location, size):
    """Macro rectangle to die coordinates for a DEF orientation and placement point."""
    maps = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in maps:
        raise Failure("orientation %s is not a DEF orientation" % orient)
    turn = maps[orient]
    outline = [turn(0, 0), turn(size[0], size[1])]
    shift_x = location[0] - min(point[0] for point in outline)
    shift_y = location[1] - min(point[1] for point in outline)
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [point[0] + shift_x for point in corners]
    ys = [point[1] + shift_y for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def section(text, name, path):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise Failure("%s: no %s section" % (path, name))
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_vias(statements, scale, path):
    """Rectangles of each DEF via on its bottom, cut and top layers, around its origin."""
    vias = {}
    for statement in statements:
        name = statement.split()[1]
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if rule:
            numbers = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                               ("ORIGIN", 2), ("OFFSET", 4)):
                found = re.search(r"\+ %s((?:\s+-?\d+){%d})" % (key, count), statement)
                numbers[key] = [int(value) for value in found.group(1).split()] if found else None
            if re.search(r"\+ PATTERN", statement) or None in (numbers["CUTSIZE"], numbers["CUTSPACING"],
                                                                numbers["ENCLOSURE"]):
                raise Failure("%s: via %s has a form this check does not read" % (path, name))
            rows, columns = numbers["ROWCOL"] or (1, 1)
            cut_w, cut_h = numbers["CUTSIZE"]
            space_x, space_y = numbers["CUTSPACING"]
            origin_x, origin_y = numbers["ORIGIN"] or (0, 0)
            offset = numbers["OFFSET"] or (0, 0, 0, 0)
            half_w = (columns * cut_w + (columns - 1) * space_x) / 2.0
            half_h = (rows * cut_h + (rows - 1) * space_y) / 2.0
            bottom_x, bottom_y, top_x, top_y = numbers["ENCLOSURE"]
            cut = (origin_x - half_w, origin_y - half_h, origin_x + half_w, origin_y + half_h)
            bottom = (cut[0] - bottom_x + offset[0], cut[1] - bottom_y + offset[1],
                      cut[2] + bottom_x + offset[0], cut[3] + bottom_y + offset[1])
            top = (cut[0] - top_x + offset[2], cut[1] - top_y + offset[3],
                   cut[2] + top_x + offset[2], cut[3] + top_y + offset[3])
            layers = rule.groups()
            vias[name] = {layers[0]: [bottom], layers[1]: [cut], layers[2]: [top]}
        else:
            rects = re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rects:
                raise Failure("%s: via %s has a form this check does not read" % (path, name))
            vias[name] = {}
            for layer, *corners in rects:
                vias[name].setdefault(layer, []).append(tuple(int(value) for value in corners))
        for layer in vias[name]:
            vias[name][layer] = [tuple(value / scale for value in rect) for rect in vias[name][layer]]
    return vias


def read_supply_net(statements, net, scale, path):
    """Wire rectangles by layer and via placements of one special net."""
    wires = {}
    placements = []
    found = False
    for statement in statements:
        words = statement.split()
        if words[1] != net:
            continue
        found = True
        for chunk in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
            chunk = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|VOLTAGE)\b", chunk)[0]
            tokens = chunk.split()
            layer, width = tokens[0], int(tokens[1]) / scale
            points = []
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
                    y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
                    if points and width > 0:
                        (x1, y1), half = points[-1], width / 2.0
                        if y1 == y:
                            rect = (min(x1, x), y - half, max(x1, x), y + half)
                        elif x1 == x:
                            rect = (x - half, min(y1, y), x + half, max(y1, y))
                        else:
                            raise Failure("%s: diagonal %s wire of %s" % (path, layer, net))
                        wires.setdefault(layer, []).append(rect)
                    points.append((x, y))
                    index = end + 1
                elif re.match(r"^[A-Za-z_]", token) and points and token not in ("DO", "BY", "STEP"):
                    placements.append((token, points[-1]))
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if tokens[index] != "N":
                            raise Failure("%s: turned via %s on %s" % (path, token, net))
                        index += 1
                    if index < len(tokens) and tokens[index] == "DO":
                        raise Failure("%s: via array %s on %s is not read by this check" % (path, token, net))
                else:
                    raise Failure("%s: unparsed %s wiring of %s near '%s'" % (path, layer, net, " ".join(tokens[index:index + 6])))
    if not found:
        raise Failure("%s: no special net %s" % (path, net))
    return wires, placements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Failure("%s: no UNITS DISTANCE MICRONS line" % path)
    scale = float(units.group(1))

    instances = []
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match or match.group(2) != SRAM:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            raise Failure("%s: %s is not placed" % (path, match.group(1)))
        instances.append((match.group(1).replace("\\", ""), int(place.group(1)) / scale,
                          int(place.group(2)) / scale, place.group(3)))

    vias = read_vias(section(text, "VIAS", path), scale, path) if re.search(r"^VIAS\b", text, re.M) else {}
    wires, placements = read_supply_net(section(text, "SPECIALNETS", path), NET, scale, path)
    return instances, vias, wires, placements


# Check

def inside(inner, outer, tolerance=1e-6):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance and
            inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def overlap(first, second):
    x1, y1 = max(first[0], second[0]), max(first[1], second[1])
    x2, y2 = min(first[2], second[2]), min(first[3], second[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def check(def_path, lef_path):
    size, stubs = read_stubs(lef_path, SRAM)
    if len(stubs) != STUBS:
        raise Failure("%s: %d %s stubs on %s found, %d expected" % (lef_path, len(stubs), STUB_PIN, STUB_LAYER, STUBS))
    instances, vias, wires, placements = read_def(def_path)
    if not instances:
        raise Failure("%s: no instance of %s" % (def_path, SRAM))

    # Cut arrays of the via from the stub layer to the strap layer
    cuts = []
    for name, (x, y) in placements:
        if name not in vias:
            raise Failure("%s: via %s of %s has no definition in the DEF" % (def_path, name, NET))
        if STUB_LAYER in vias[name] and STRAP_LAYER in vias[name]:
            cut_layers = [layer for layer in vias[name] if layer not in (STUB_LAYER, STRAP_LAYER)]
            for layer in cut_layers:
                for rect in vias[name][layer]:
                    cuts.append((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
    straps = wires.get(STRAP_LAYER, [])

    failures = []
    strapped = 0
    for name, x, y, orient in instances:
        missing_strap = []
        missing_via = []
        for stub in stubs:
            placed = transform(stub, orient, (x, y), size)
            vertical = placed[3] - placed[1] > placed[2] - placed[0]
            crossings = []
            for strap in straps:
                common = overlap(placed, strap)
                spans = (strap[0] <= placed[0] and strap[2] >= placed[2]) if vertical else \
                        (strap[1] <= placed[1] and strap[3] >= placed[3])
                if common and spans:
                    crossings.append(common)
            if not crossings:
                missing_strap.append(placed)
            elif not any(inside(cut, common) for cut in cuts for common in crossings):
                missing_via.append(placed)
            else:
                strapped += 1
        for kind, stubs_left in (("no %s %s strap across it" % (NET, STRAP_LAYER), missing_strap),
                                 ("no via from %s to the strap" % STUB_LAYER, missing_via)):
            if stubs_left:
                first = stubs_left[0]
                failures.append("%s (%s): %d of %d %s stubs have %s, the first at x %.2f, y %.2f to %.2f um"
                                % (name, orient, len(stubs_left), len(stubs), STUB_PIN, kind,
                                   (first[0] + first[2]) / 2, first[1], first[3]))
    return failures, len(instances), strapped, len(straps), len(cuts)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build/flow/cac/placed.def"))
    parser.add_argument("--lef", default=lef)
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_path, arguments.lef):
            if not os.path.isfile(path):
                raise Failure("missing input %s" % path)
        failures, instances, strapped, straps, cuts = check(arguments.def_path, arguments.lef)
    except (Failure, OSError, ValueError, IndexError) as error:
        print("check_sram_supply: cannot check: %s" % error)
        return 1
    print("check_sram_supply: %s, %d instances of %s, %d %s stubs each" % (
        arguments.def_path, instances, SRAM, STUBS, STUB_PIN))
    print("check_sram_supply: %d %s %s wires and %d via cut arrays from %s to %s read" % (
        straps, NET, STRAP_LAYER, cuts, STUB_LAYER, STRAP_LAYER))
    for failure in failures:
        print("check_sram_supply: FAIL %s" % failure)
    print("check_sram_supply: %d of %d stubs crossed by a %s strap with a via inside both" % (
        strapped, instances * STUBS, STRAP_LAYER))
    if failures:
        print("check_sram_supply: %d violations" % len(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
