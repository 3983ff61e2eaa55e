#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of cac, or of an abstract and a DEF."""

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Outline:
    def __init__(self, path):
        self.path = path
        self.size = None
        self.pins = {}

    def pin(self, name):
        return self.pins.setdefault(name, {"direction": None, "use": None, "shapes": []})


def nanometres(text, scale):
    return round(float(text) * scale)


def read_lef(path, macro="cac"):
    outline = Outline(path)
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise ValueError("%s:%d: unparsed SIZE: %s" % (path, number, line.strip()))
                outline.size = (nanometres(words[1], 1000), nanometres(words[3], 1000))
            elif words[0] == "PIN":
                pin = outline.pin(words[1])
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                inside = False
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 6 or words[-1] != ";" or layer is None:
                    raise ValueError("%s:%d: unparsed RECT: %s" % (path, number, line.strip()))
                x0, y0, x1, y1 = (nanometres(word, 1000) for word in words[1:5])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError("%s:%d: pin shape of a kind this script does not read: %s" % (path, number, line.strip()))
    if outline.size is None:
        raise ValueError("%s: no MACRO %s with a SIZE" % (path, macro))
    return outline


def read_def(path):
    outline = Outline(path)
    scale = None
    statement = []
    in_pins = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3]) / 1000.0
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ValueError("%s:%d: unparsed DIEAREA: %s" % (path, number, line.strip()))
                outline.size = (round((numbers[2] - numbers[0]) / scale), round((numbers[3] - numbers[1]) / scale))
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement.extend(words)
                if statement[-1] == ";":
                    read_def_pin(outline, statement, scale, path, number)
                    statement = []
    if outline.size is None or not in_pins:
        raise ValueError("%s: no DIEAREA or no PINS section" % path)
    return outline


def read_def_pin(outline, words, scale, path, number):
    """One PINS statement. Shapes of each PORT are placed at that port's position."""
    if words[0] != "-":
        raise ValueError("%s:%d: unparsed pin: %s" % (path, number, " ".join(words)))
    pin = outline.pin(words[1])
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            if words[index + 2] == "MASK" or words[index + 2] == "SPACING" or words[index + 2] == "DESIGNRULEWIDTH":
                raise ValueError("%s:%d: pin layer option this script does not read" % (path, number))
            x0, y0, x1, y1 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
            shapes.append((words[index + 1], x0, y0, x1, y1))
            index += 9
            continue
        elif word in ("POLYGON", "VIA"):
            raise ValueError("%s:%d: pin shape of a kind this script does not read" % (path, number))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                raise ValueError("%s:%d: unknown orientation %s" % (path, number, orientation))
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in shapes:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, round(min(xs) / scale), round(min(ys) / scale),
                                      round(max(xs) / scale), round(max(ys) / scale)))
            shapes = []
            index += 6
            continue
        index += 1
    if shapes:
        raise ValueError("%s:%d: pin %s has shapes without a position" % (path, number, words[1]))


def read_outline(path):
    return read_def(path) if path.endswith(".def") else read_lef(path)


def micron(shape):
    layer, x0, y0, x1, y1 = shape
    return "%s (%.3f %.3f) (%.3f %.3f)" % (layer, x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000)


def compare(reference, other):
    findings = []
    if reference.size != other.size:
        findings.append("FAIL size: %.3f x %.3f um in %s, %.3f x %.3f um in %s" % (
            reference.size[0] / 1000, reference.size[1] / 1000, reference.path,
            other.size[0] / 1000, other.size[1] / 1000, other.path))
    for name in sorted(set(reference.pins) | set(other.pins)):
        if name not in other.pins:
            findings.append("FAIL %s: pin missing in %s" % (name, other.path))
            continue
        if name not in reference.pins:
            findings.append("FAIL %s: pin missing in %s" % (name, reference.path))
            continue
        first, second = reference.pins[name], other.pins[name]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                findings.append("FAIL %s: %s %s, against %s" % (name, key, second[key], first[key]))
        first_shapes, second_shapes = sorted(set(first["shapes"])), sorted(set(second["shapes"]))
        if not first_shapes:
            findings.append("FAIL %s: no shape in %s" % (name, reference.path))
        for shape in first_shapes:
            if shape not in second_shapes:
                findings.append("FAIL %s: %s is missing in %s" % (name, micron(shape), other.path))
        for shape in second_shapes:
            if shape not in first_shapes:
                findings.append("FAIL %s: %s is new in %s" % (name, micron(shape), other.path))
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF or DEF (by its extension .def)")
    parser.add_argument("other", help="LEF or DEF to compare with the reference")
    arguments = parser.parse_args()

    try:
        reference = read_outline(arguments.reference)
        other = read_outline(arguments.other)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL compare_lef: cannot read: %s" % error)
        return 1
    findings = compare(reference, other)
    for finding in findings:
        print(finding)
    shapes = sum(len(set(pin["shapes"])) for pin in reference.pins.values())
    print("compare_lef: %s and %s, %.3f x %.3f um, %d pins, %d pin shapes, %d findings" % (
        arguments.reference, arguments.other, reference.size[0] / 1000, reference.size[1] / 1000,
        len(reference.pins), shapes, len(findings)))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
