#!/usr/bin/env python3
"""Judge the report of the stricter antenna deck: no gate over the allowed ratio."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Cumulative ratios and the value that each rule compares
RATIO_KEYS = dict([("Ant.b_" + name, key) for name, key in zip(METALS, METAL_KEYS)] +
                  [("Ant.d_" + name, key) for name, key in zip(VIAS, VIA_KEYS)])

# Rules that carry no ratio: any marker fails. The Ant.e and Ant.f rules
# cannot fire, since the stricter deck counts a diode only where it is joined.
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    ["Ant.e_" + name for name in METALS] + ["Ant.f_" + name for name in VIAS]


class AntennaError(Exception):
    pass


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise AntennaError("cannot read %s: %s" % (path, error))
    categories = {entry.findtext("name", "").strip("'") for entry in root.iter("category")
                  if entry.find("name") is not None}
    missing = [rule for rule in list(RATIO_KEYS) + PLAIN_RULES if rule not in categories]
    if missing:
        raise AntennaError("%s has no category %s, so the deck did not run to its end" % (
            path, ", ".join(missing)))
    items = root.find("items")
    if items is None:
        raise AntennaError("%s has no item list" % path)
    return items


def item_values(item):
    shape = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        named = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if named:
            values[named.group(1)] = float(named.group(2))
        elif text.startswith("polygon: ") or text.startswith("box: "):
            shape = text.split(": ", 1)[1]
    return shape, values


def judge(report, log, allowed):
    if log is not None:
        try:
            text = open(log).read()
        except OSError as error:
            raise AntennaError("cannot read %s: %s" % (log, error))
        if "Executing rule Ant.i" not in text:
            raise AntennaError("%s does not reach the last rule, Ant.i" % log)

    # Worst ratio of each gate over every rule that marked it
    gates = {}
    plain = []
    for item in read_report(report):
        rule = item.findtext("category", "").strip("'")
        shape, values = item_values(item)
        if shape is None:
            raise AntennaError("a marker of %s has no shape" % rule)
        if rule in RATIO_KEYS:
            key = RATIO_KEYS[rule]
            if key not in values:
                raise AntennaError("the marker of %s at %s has no value %s" % (rule, shape, key))
            if values[key] > gates.get(shape, (0.0, ""))[0]:
                gates[shape] = (values[key], rule)
        elif rule in PLAIN_RULES:
            plain.append((rule, shape))
        else:
            raise AntennaError("unknown rule %s in %s" % (rule, report))

    over = sorted(((ratio, rule, shape) for shape, (ratio, rule) in gates.items() if ratio > allowed), reverse=True)
    standing = sorted(((ratio, rule, shape) for shape, (ratio, rule) in gates.items() if ratio <= allowed), reverse=True)
    for ratio, rule, shape in standing:
        print("antenna: %s ratio %.1f at gate %s, within the allowed %g" % (rule, ratio, shape, allowed))
    for ratio, rule, shape in over:
        print("antenna: FAIL %s ratio %.1f at gate %s, over the allowed %g" % (rule, ratio, shape, allowed))
    for rule, shape in plain:
        print("antenna: FAIL %s at %s" % (rule, shape))
    worst = max([ratio for ratio, _, _ in over + standing], default=0.0)
    print("antenna: %d gates marked, %d over %g, %d other markers, worst ratio %.1f" % (
        len(gates), len(over), allowed, len(plain), worst))
    return not over and not plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's report database (.lyrdb)")
    parser.add_argument("--log", help="the deck's log, which must reach its last rule")
    parser.add_argument("--allowed", type=float, required=True, help="the highest ratio that may stand")
    arguments = parser.parse_args()
    try:
        clean = judge(arguments.report, arguments.log, arguments.allowed)
    except AntennaError as error:
        print("antenna: FAIL: %s" % error)
        return 1
    if not clean:
        print("antenna: FAIL %s" % arguments.report)
        return 1
    print("antenna: PASS %s" % arguments.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
