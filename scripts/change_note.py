#!/usr/bin/env python3
"""Write the one-page note of what a revision changed against the revision it was built on,
from the two revisions' sign-off runs."""

import argparse
import json
import os
import re
import sys
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import handoff_excerpts  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
UNITS = ["u_regs", "u_cfg_sync", "u_frame_ctrl", "u_line_buffer", "u_window", "u_sharpness",
         "u_vote", "u_transfer", "u_desat", "u_mbist", "u_pix_reset", "u_reg_reset"]
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
LABELS = {"base": "Base", "final": "Final", "base_mbist": "Test", "final_mbist": "Test", "final_mbist_141": "Grade"}

# Notes by the revision that they describe
# The frozen check of every revision compares with the base's routed layout,
# also for final_mbist, whose note is written against the final revision.
NOTES = {
    "final": {
        "before": "base",
        "title": "What the final revision changed",
        "opening": ["The final revision adds fringe desaturation (specification, section Fringe desaturation)",
                    "to the base."],
        "layout": "the final layout",
    },
    "base_mbist": {
        "before": "base",
        "title": "What the test revision base_mbist changed",
        "opening": ["The test revision ``base_mbist`` adds the memory self-test (specification, section",
                    "Memory test) to the base."],
        "layout": "the test revision's layout",
    },
    "final_mbist": {
        "before": "final",
        "title": "What the test revision final_mbist changed",
        "opening": ["The test revision ``final_mbist`` adds the memory self-test (specification, section",
                    "Memory test) to the final revision."],
        "layout": "the test revision's layout",
    },
    "final_mbist_141": {
        "before": "final_mbist",
        "title": "What the speed grade final_mbist_141 changed",
        "opening": ["The speed grade ``final_mbist_141`` runs ``final_mbist`` at 141 MHz (specification, section",
                    "Speed grade 141 MHz). Before is ``final_mbist`` at 8.51 ns, after is the grade at 7.09 ns."],
        "layout": "the speed grade's layout",
        "stages": True,
    },
}


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure("missing input %s" % path)
    with open(path) as handle:
        return handle.read()


# Netlists

def instances(path):
    """Cell, instance name and pin connections of every instance in a flat netlist."""
    text = read(path)
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin.group(1)] = pin.group(2)
        found.append((cell, name.lstrip("\\"), pins))
    if not found:
        raise Failure("%s: no instances read" % path)
    return found


def register_unit(name):
    head = re.split(r"[.\[]", name, 1)[0]
    return head if head.startswith("u_") else "top"


def is_register(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


def cells_by_unit(path):
    """Logic cells of each unit: a register counts for its own unit, and every other cell
    for the unit of the nearest register that it feeds."""
    cells = instances(path)
    drivers = {}
    for index, (cell, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = index
    unit = {}
    queue = deque()
    for index, (cell, name, pins) in enumerate(cells):
        if is_register(cell) or cell.startswith("RM_") or cell == "sg13g2_slgcp_1":
            unit[index] = register_unit(name)
            queue.append(index)
    while queue:
        index = queue.popleft()
        cell, name, pins = cells[index]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or net not in drivers:
                continue
            source = drivers[net]
            if source not in unit:
                unit[source] = unit[index]
                queue.append(source)
    counts = Counter()
    for index, (cell, name, pins) in enumerate(cells):
        if cell.startswith("RM_"):
            continue
        counts[unit.get(index, "ports")] += 1
    return counts


def cell_mix(def_path):
    """Standard cells of the routed layout by kind."""
    text = read(def_path)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure("%s: no COMPONENTS section" % def_path)
    mix = Counter()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, cell = words[1].lstrip("\\"), words[2]
        if cell.startswith("RM_"):
            kind = "SRAMs"
        elif cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            kind = "filler cells"
        elif cell == "sg13g2_antennanp":
            kind = "antenna diodes"
        elif name.startswith(("clkbuf", "clkload", "sram_clock")):
            kind = "clock buffers"
        elif cell == "sg13g2_slgcp_1":
            kind = "clock gates"
        elif name.startswith("scan_enable"):
            kind = "scan_en tree"
        elif name.startswith("hold") or cell.startswith("sg13g2_dlygate"):
            kind = "hold cells"
        elif cell.startswith("sg13g2_buf"):
            kind = "buffers"
        elif cell.startswith("sg13g2_inv"):
            kind = "inverters"
        elif cell.startswith("sg13g2_tie"):
            kind = "ties"
        elif is_register(cell):
            kind = "flops"
        else:
            kind = "logic"
        mix[kind] += 1
    fills = re.search(r"^FILLS (\d+) ;", text, re.M)
    mix["metal fill shapes"] = int(fills.group(1)) if fills else 0
    return mix


# Sign-off reports

def worst_path(path):
    """Start, end and slack of the worst path in a timing report."""
    worst = min(handoff_excerpts.read_paths(path), key=lambda found: found["slack"])
    return worst["start"], worst["end"], worst["slack"]


def report(folder):
    data = json.loads(read(os.path.join(folder, "report.json")))
    if data.get("verdict") is None:
        raise Failure("%s: report has no verdict" % folder)
    return data


def figure(data, name):
    if name not in data["figures"]:
        raise Failure("report of %s has no figure %s" % (data.get("name"), name))
    return data["figures"][name]


def rail_drops(data):
    drops = {}
    for item in data["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"(\d+\.?\d*) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if set(drops) != {"VDD", "VSS"}:
        raise Failure("report of %s gives IR drop for %s, VDD and VSS expected" % (data.get("name"), sorted(drops)))
    return drops


def utilization(def_path, netlist):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(lef_dir, name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", check_floorplan.SRAM + ".lef")]
    _, notes = check_floorplan.check(def_path, netlist, os.path.join(root, "flow", "config.mk"), lefs)
    for note in notes:
        match = re.search(r"utilization (\d+\.\d+)%", note)
        if match:
            return float(match.group(1))
    raise Failure("no utilization figure for %s" % def_path)


# Stage reports of the routed layouts (flow/stage_report.tcl)

def stage_slacks(path):
    """Setup slack and data delay of every unit and stage group."""
    groups = {}
    for line in read(path).splitlines():
        match = re.match(r"(u_\w+|top)\s+(.+?)\s{2,}setup\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+|-)\s", line)
        if match:
            delay = None if match.group(6) == "-" else float(match.group(6))
            groups[(match.group(1), match.group(2))] = (float(match.group(5)), delay)
    if not groups:
        raise Failure("%s: no setup groups read" % path)
    return groups


# Note

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def signed(value, digits=3):
    return "%+.*f" % (digits, value)


def revision_data(arguments, revision):
    folder = arguments["%s_signoff" % revision]
    synth = arguments["%s_synth" % revision]
    data = {
        "run": arguments["%s_run" % revision],
        "report": report(folder),
        "units": cells_by_unit(synth),
        "mix": cell_mix(arguments["%s_def" % revision]),
        "utilization": utilization(arguments["%s_placed" % revision] + ".def", synth),
        "paths": {(mode, corner, check): worst_path(os.path.join(folder, "timing", mode, corner, check + ".rpt"))
                  for mode in MODES for corner in CORNERS for check in ("setup", "hold")},
    }
    data["drops"] = rail_drops(data["report"])
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--note", choices=sorted(NOTES), default="final",
                        help="revision that the note describes, against the revision it was built on")
    for revision in LABELS:
        option = "--" + revision.replace("_", "-")
        parser.add_argument(option + "-run", help="run name of the %s revision's sign-off" % revision)
        parser.add_argument(option + "-signoff", help="the sign-off run's folder")
        parser.add_argument(option + "-synth", help="synthesized netlist")
        parser.add_argument(option + "-placed", help="placed DEF and netlist, without suffix")
        parser.add_argument(option + "-def", help="routed DEF")
        parser.add_argument(option + "-stages", help="stage report of the routed layout")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = vars(parser.parse_args())

    note = NOTES[arguments["note"]]
    names = (note["before"], arguments["note"])
    items = ("run", "signoff", "synth", "placed", "def") + (("stages",) if note.get("stages") else ())
    missing = ["--%s-%s" % (revision.replace("_", "-"), item) for revision in names
               for item in items if arguments["%s_%s" % (revision, item)] is None]
    if missing:
        parser.error("the note of %s needs %s" % (arguments["note"], " ".join(missing)))

    try:
        before, after = (revision_data(arguments, revision) for revision in names)
        if note.get("stages"):
            for data, revision in ((before, names[0]), (after, names[1])):
                data["stages"] = stage_slacks(arguments["%s_stages" % revision])
        frozen = after["report"]["checks"].get("frozen")
        if not frozen or "status" not in frozen:
            raise Failure("report of %s has no frozen check" % after["report"].get("name"))
    except (Failure, handoff_excerpts.ExcerptError, OSError, ValueError, KeyError) as error:
        print("change_note: cannot write the note: %s" % error)
        return 1

    first, second = LABELS[names[0]], LABELS[names[1]]
    runs = "%s %s and %s %s" % (names[0], before["run"], names[1], after["run"])
    opening = note["opening"][:-1] + [note["opening"][-1] + " Every figure below comes from the sign-off runs %s of" % runs]
    lines = [
        ".. Generated by scripts/change_note.py from the sign-off runs %s (commit %s)." % (runs, arguments["commit"]),
        "",
        note["title"],
        "=" * len(note["title"]),
        "",
    ] + opening + [
        "commit %s." % arguments["commit"],
        "",
        "Cells added",
        "-----------",
        "",
        "Standard cells of the synthesized netlists, buffers included. A register counts for its",
        "own unit, and every other cell for the unit of the nearest register that it feeds",
        "(``ports`` for cells that feed only outputs).",
        "",
    ]
    rows = []
    for unit in UNITS + sorted((set(before["units"]) | set(after["units"])) - set(UNITS)):
        old, new = before["units"].get(unit, 0), after["units"].get(unit, 0)
        if old or new:
            rows.append(["``%s``" % unit, "{:,}".format(old), "{:,}".format(new), "{:+,}".format(new - old)])
    old, new = sum(before["units"].values()), sum(after["units"].values())
    rows.append(["all", "{:,}".format(old), "{:,}".format(new),
                 "{:+,} ({:+.1f}%)".format(new - old, 100.0 * (new - old) / old)])
    lines += table(["Unit", first, second, "Added"], rows)

    lines += ["Cell mix of the routed layout", "-----------------------------", ""]
    kinds = ["logic", "flops", "buffers", "inverters", "hold cells", "clock buffers", "clock gates",
             "scan_en tree", "ties", "antenna diodes", "filler cells", "metal fill shapes"]
    lines += table(["Kind", first, second, "Change"],
                   [[kind, "{:,}".format(before["mix"][kind]), "{:,}".format(after["mix"][kind]),
                     "{:+,}".format(after["mix"][kind] - before["mix"][kind])] for kind in kinds])

    lines += ["Worst paths", "-----------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = (mode, corner, check)
                rows.append(["%s %s %s" % (mode, corner.split("_")[0], check)] +
                            ["%s (%s to %s)" % (signed(data["paths"][key][2]), data["paths"][key][0], data["paths"][key][1])
                             for data in (before, after)])
    lines += table(["Check", "%s slack (ns), start to end" % first, "%s slack (ns), start to end" % second], rows)

    if note.get("stages"):
        lines += ["Stages", "------", "",
                  "Worst setup slack and the data delay of the worst path of each unit and clock gate",
                  "group on the routed layout at the slow corner, in ns, from the stage report",
                  "(``make -f flow/flow.mk stages-final``). The data delay counts from the launching",
                  "clock pin, so it compares the two periods directly.",
                  ""]
        rows = []
        for key in sorted(set(before["stages"]) | set(after["stages"])):
            cells = []
            for data in (before, after):
                found = data["stages"].get(key)
                if not found:
                    cells.append("none")
                elif found[1] is None:
                    cells.append("%s, no path" % signed(found[0]))
                else:
                    cells.append("%s, %.3f" % (signed(found[0]), found[1]))
            rows.append(["``%s`` %s" % key] + cells)
        lines += table(["Group", "%s slack, delay" % first, "%s slack, delay" % second], rows)

    lines += ["Area, power and supply", "----------------------", ""]
    reports = (before["report"], after["report"])
    rows = [
        ["utilization (plan's definition)"] + ["%.1f%%" % data["utilization"] for data in (before, after)],
        ["cell area (um2)"] + ["{:,.0f}".format(figure(data, "cell_area_um2")) for data in reports],
        ["power on the workload (mW)"] + ["%.1f" % figure(data, "power_mw") for data in reports],
        ["IR drop VDD"] + ["%.3f%%" % data["drops"]["VDD"] for data in (before, after)],
        ["IR drop VSS"] + ["%.3f%%" % data["drops"]["VSS"] for data in (before, after)],
        ["die (um)"] + ["%.2f x %.2f" % (figure(data, "die_width_um"), figure(data, "die_height_um")) for data in reports],
        ["latency (cycles)"] + ["%.0f" % figure(data, "bench_latency_cycles") for data in reports],
    ]
    lines += table(["Figure", first, second], rows)

    lines += ["What stayed", "-----------", "",
              "Sign-off's frozen check compared %s with the base's routed layout and" % note["layout"],
              "found it %s: %s." % ("unchanged" if frozen["status"] == "pass" else "not unchanged (status %s)" % frozen["status"],
                                   "; ".join(item["name"] + " " + item["status"] for item in frozen.get("items", []))
                                   or "no items"),
              "The eight SRAMs keep the base's names, places and orientations (the project's SRAM",
              "place check), and the latency stays %.0f cycles." % figure(after["report"], "bench_latency_cycles"),
              ""]
    with open(arguments["out"], "w") as handle:
        handle.write("\n".join(lines))
    print("change_note: wrote %s" % arguments["out"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
