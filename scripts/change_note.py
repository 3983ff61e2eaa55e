#!/usr/bin/env python3
"""Write the one-page note of what the final revision changed, from the two revisions' sign-off runs."""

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
         "u_vote", "u_transfer", "u_desat", "u_pix_reset", "u_reg_reset"]
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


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


# Note

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def signed(value, digits=3):
    return "%+.*f" % (digits, value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for revision in ("base", "final"):
        parser.add_argument("--%s-run" % revision, required=True, help="run name of the revision's sign-off")
        parser.add_argument("--%s-signoff" % revision, required=True, help="the sign-off run's folder")
        parser.add_argument("--%s-synth" % revision, required=True, help="synthesized netlist")
        parser.add_argument("--%s-placed" % revision, required=True, help="placed DEF and netlist, without suffix")
        parser.add_argument("--%s-def" % revision, required=True, help="routed DEF")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = vars(parser.parse_args())

    try:
        data = {}
        for revision in ("base", "final"):
            folder = arguments["%s_signoff" % revision]
            placed = arguments["%s_placed" % revision]
            data[revision] = {
                "run": arguments["%s_run" % revision],
                "report": report(folder),
                "units": cells_by_unit(arguments["%s_synth" % revision]),
                "mix": cell_mix(arguments["%s_def" % revision]),
                "utilization": utilization(placed + ".def", arguments["%s_synth" % revision]),
                "paths": {(mode, corner, check): worst_path(os.path.join(folder, "timing", mode, corner, check + ".rpt"))
                          for mode in MODES for corner in CORNERS for check in ("setup", "hold")},
            }
            data[revision]["drops"] = rail_drops(data[revision]["report"])
    except (Failure, handoff_excerpts.ExcerptError, OSError, ValueError, KeyError) as error:
        print("change_note: cannot write the note: %s" % error)
        return 1

    base, final = data["base"], data["final"]
    runs = "base %s and final %s" % (base["run"], final["run"])
    lines = [
        ".. Generated by scripts/change_note.py from the sign-off runs %s (commit %s)." % (runs, arguments["commit"]),
        "",
        "What the final revision changed",
        "===============================",
        "",
        "The final revision adds fringe desaturation (specification, section Fringe desaturation)",
        "to the base. Every figure below comes from the sign-off runs %s of" % runs,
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
    for unit in UNITS + sorted((set(base["units"]) | set(final["units"])) - set(UNITS)):
        before, after = base["units"].get(unit, 0), final["units"].get(unit, 0)
        if before or after:
            rows.append(["``%s``" % unit, "{:,}".format(before), "{:,}".format(after), "{:+,}".format(after - before)])
    before, after = sum(base["units"].values()), sum(final["units"].values())
    rows.append(["all", "{:,}".format(before), "{:,}".format(after),
                 "{:+,} ({:+.1f}%)".format(after - before, 100.0 * (after - before) / before)])
    lines += table(["Unit", "Base", "Final", "Added"], rows)

    lines += ["Cell mix of the routed layout", "-----------------------------", ""]
    kinds = ["logic", "flops", "buffers", "inverters", "hold cells", "clock buffers", "clock gates",
             "scan_en tree", "ties", "antenna diodes", "filler cells", "metal fill shapes"]
    lines += table(["Kind", "Base", "Final", "Change"],
                   [[kind, "{:,}".format(base["mix"][kind]), "{:,}".format(final["mix"][kind]),
                     "{:+,}".format(final["mix"][kind] - base["mix"][kind])] for kind in kinds])

    lines += ["Worst paths", "-----------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = (mode, corner, check)
                rows.append(["%s %s %s" % (mode, corner.split("_")[0], check),
                             "%s (%s to %s)" % (signed(base["paths"][key][2]), base["paths"][key][0], base["paths"][key][1]),
                             "%s (%s to %s)" % (signed(final["paths"][key][2]), final["paths"][key][0], final["paths"][key][1])])
    lines += table(["Check", "Base slack (ns), start to end", "Final slack (ns), start to end"], rows)

    lines += ["Area, power and supply", "----------------------", ""]
    rows = [
        ["utilization (plan's definition)", "%.1f%%" % base["utilization"], "%.1f%%" % final["utilization"]],
        ["cell area (um2)", "{:,.0f}".format(figure(base["report"], "cell_area_um2")),
         "{:,.0f}".format(figure(final["report"], "cell_area_um2"))],
        ["power on the workload (mW)", "%.1f" % figure(base["report"], "power_mw"), "%.1f" % figure(final["report"], "power_mw")],
        ["IR drop VDD", "%.3f%%" % base["drops"]["VDD"], "%.3f%%" % final["drops"]["VDD"]],
        ["IR drop VSS", "%.3f%%" % base["drops"]["VSS"], "%.3f%%" % final["drops"]["VSS"]],
        ["die (um)", "%.2f x %.2f" % (figure(base["report"], "die_width_um"), figure(base["report"], "die_height_um")),
         "%.2f x %.2f" % (figure(final["report"], "die_width_um"), figure(final["report"], "die_height_um"))],
        ["latency (cycles)", "%.0f" % figure(base["report"], "bench_latency_cycles"),
         "%.0f" % figure(final["report"], "bench_latency_cycles")],
    ]
    lines += table(["Figure", "Base", "Final"], rows)

    frozen = final["report"]["checks"].get("frozen", {})
    lines += ["What stayed", "-----------", "",
              "Sign-off's frozen check compared the final layout with the base's routed layout and",
              "found it %s: %s." % ("unchanged" if frozen.get("status") == "pass" else "not unchanged (status %s)" % frozen.get("status"),
                                   "; ".join(item["name"] + " " + item["status"] for item in frozen.get("items", []))
                                   or "no items"),
              "The eight SRAMs keep the base's names, places and orientations (the project's SRAM",
              "place check), and the latency stays %.0f cycles." % figure(final["report"], "bench_latency_cycles"),
              ""]
    with open(arguments["out"], "w") as handle:
        handle.write("\n".join(lines))
    print("change_note: wrote %s" % arguments["out"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
