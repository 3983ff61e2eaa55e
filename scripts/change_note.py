#!/usr/bin/env python3
"""Write the one-page note of what a revision changed against the revision it was built on,
from the two revisions' sign-off runs, or a snapshot of one run's figures for a later note."""

import argparse
import json
import os
import re
import shlex
import sys
import textwrap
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
CHECKS = [(mode, corner, check) for mode in MODES for corner in CORNERS for check in ("setup", "hold")]
FIGURES = ["cell_area_um2", "power_mw", "die_width_um", "die_height_um", "bench_latency_cycles"]

# Cells kept apart from the logic cells
# The revision bit cells are in the synthesized netlist, the spare cells only
# from the floorplan on.
REVISION_CELL = re.compile(r"u_regs\.u_revision_bit_\d+\.u_(high|low)$")
SPARE_PREFIX = "spare_"
APART = ["revision cells", "spare cells"]
SNAPSHOT_FORMAT = 1
ITEMS = ("run", "signoff", "synth", "placed", "def")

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
    # Release 1.3's grade against release 1.2's, which only a snapshot still holds
    "grade_tapeout": {
        "revision": "final_mbist_141",
        "before": "final_mbist_141",
        "snapshot": "release-1.2",
        "labels": ("Release 1.2", "Release 1.3"),
        "title": "What release 1.3 changed in the speed grade",
        "opening": ["Release 1.3 rebuilds the speed grade ``final_mbist_141`` for the chip's tapeout with the",
                    "rebalanced RTL, four revision bit cells and 47 spare cell clusters (specification, section",
                    "Speed grade for tapeout). Both releases run ``clk_pix`` at 7.09 ns."],
        "layout": "the speed grade's layout",
        "stages": True,
        "apart": True,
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


def apart_kind(name):
    if REVISION_CELL.match(name):
        return "revision cells"
    if name.startswith(SPARE_PREFIX):
        return "spare cells"
    return None


def register_unit(name):
    head = re.split(r"[.\[]", name, 1)[0]
    return head if head.startswith("u_") else "top"


def is_register(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


def cells_by_unit(path):
    """Logic cells of each unit: a register counts for its own unit, and every other cell
    for the unit of the nearest register that it feeds. Revision and spare cells are left out."""
    cells = instances(path)
    drivers = {}
    for index, (cell, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = index
    unit = {}
    queue = deque()
    for index, (cell, name, pins) in enumerate(cells):
        if apart_kind(name):
            continue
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
        if cell.startswith("RM_") or apart_kind(name):
            continue
        counts[unit.get(index, "ports")] += 1
    return counts


def cells_apart(synth, placed_netlist):
    counts = Counter({kind: 0 for kind in APART})
    counts["revision cells"] = sum(1 for _, name, _ in instances(synth) if apart_kind(name) == "revision cells")
    counts["spare cells"] = sum(1 for _, name, _ in instances(placed_netlist) if apart_kind(name) == "spare cells")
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
        if apart_kind(name):
            kind = apart_kind(name)
        elif cell.startswith("RM_"):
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


def revision_data(arguments, revision, stages=False):
    folder = arguments["%s_signoff" % revision]
    synth = arguments["%s_synth" % revision]
    placed = arguments["%s_placed" % revision]
    data = {
        "run": arguments["%s_run" % revision],
        "report": report(folder),
        "units": cells_by_unit(synth),
        "apart": cells_apart(synth, placed + ".v"),
        "mix": cell_mix(arguments["%s_def" % revision]),
        "utilization": utilization(placed + ".def", synth),
        "paths": {key: worst_path(timing_report(folder, key)) for key in CHECKS},
    }
    data["drops"] = rail_drops(data["report"])
    if stages:
        data["stages"] = stage_slacks(arguments["%s_stages" % revision])
    return data


def timing_report(folder, key):
    mode, corner, check = key
    return os.path.join(folder, "timing", mode, corner, check + ".rpt")


def input_files(arguments, revision):
    folder = arguments["%s_signoff" % revision]
    placed = arguments["%s_placed" % revision]
    return ([os.path.join(folder, "report.json"), arguments["%s_synth" % revision], placed + ".def", placed + ".v",
             arguments["%s_def" % revision], arguments["%s_stages" % revision]] +
            [timing_report(folder, key) for key in CHECKS])


def check_signed_off(data, arguments, revision):
    """The netlist and routed DEF that the figures come from must be the ones that the sign-off
    run read, which its report lists by checksum."""
    signed_off = set(data["report"].get("inputs", {}).values())
    for item in ("synth", "def"):
        path = arguments["%s_%s" % (revision, item)]
        if handoff_excerpts.sha256(path) not in signed_off:
            raise Failure("%s is not among the inputs of the sign-off run %s" % (path, data["report"].get("name")))


# Snapshots
# A snapshot keeps exactly the figures that a note reads of one revision, so a
# later note can compare with a layout that its own build no longer holds.

def note_figures(data):
    return {
        "run": data["run"],
        "figures": {name: figure(data["report"], name) for name in FIGURES},
        "drops": dict(data["drops"]),
        "units": dict(sorted(data["units"].items())),
        "apart": {kind: data["apart"][kind] for kind in APART},
        "mix": dict(sorted(data["mix"].items())),
        "utilization": data["utilization"],
        "paths": {" ".join(key): {"start": data["paths"][key][0], "end": data["paths"][key][1],
                                  "slack": data["paths"][key][2]} for key in CHECKS},
        "stages": [{"unit": unit, "group": group, "slack": slack, "delay": delay}
                   for (unit, group), (slack, delay) in sorted(data["stages"].items())],
    }


def write_snapshot(arguments, revision):
    data = revision_data(arguments, revision, stages=True)
    if data["report"]["verdict"] != "PASS":
        raise Failure("the sign-off run %s has the verdict %s, PASS expected"
                      % (data["report"].get("name"), data["report"]["verdict"]))
    check_signed_off(data, arguments, revision)
    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    snapshot = {
        "generated": "Written by scripts/change_note.py from the build of the sign-off run %s of %s at commit %s. "
                     "Write it again with the command below and do not edit it."
                     % (data["run"], revision, arguments["commit"]),
        "command": command,
        "format": SNAPSHOT_FORMAT,
        "revision": revision,
        "commit": arguments["commit"],
        "signoff": {"name": data["report"]["name"], "version": data["report"].get("version"),
                    "verdict": data["report"]["verdict"]},
        "inputs": {path: handoff_excerpts.sha256(path) for path in input_files(arguments, revision)},
    }
    snapshot.update(note_figures(data))
    written = arguments["out"] + ".new"
    with open(written, "w") as handle:
        json.dump(snapshot, handle, indent=1)
        handle.write("\n")

    # Read back as a note would
    again = read_snapshot(written, revision, data["run"])
    if note_figures(again) != note_figures(data):
        raise Failure("%s does not read back as written" % written)
    os.replace(written, arguments["out"])


def read_snapshot(path, revision, run):
    try:
        snapshot = json.loads(read(path))
        if snapshot.get("format") != SNAPSHOT_FORMAT:
            raise Failure("%s: format %s, %d expected" % (path, snapshot.get("format"), SNAPSHOT_FORMAT))
        if (snapshot["revision"], snapshot["run"]) != (revision, run):
            raise Failure("%s holds %s of run %s, %s of run %s expected"
                          % (path, snapshot["revision"], snapshot["run"], revision, run))
        figures = {name: snapshot["figures"][name] for name in FIGURES}
        data = {
            "run": snapshot["run"],
            "commit": snapshot["commit"],
            "report": {"name": snapshot["signoff"]["name"], "verdict": snapshot["signoff"]["verdict"],
                       "figures": figures},
            "drops": {rail: float(snapshot["drops"][rail]) for rail in ("VDD", "VSS")},
            "units": Counter(snapshot["units"]),
            "apart": Counter({kind: snapshot["apart"][kind] for kind in APART}),
            "mix": Counter(snapshot["mix"]),
            "utilization": float(snapshot["utilization"]),
            "paths": {},
            "stages": {},
        }
        for key in CHECKS:
            path_entry = snapshot["paths"][" ".join(key)]
            data["paths"][key] = (path_entry["start"], path_entry["end"], float(path_entry["slack"]))
        for stage in snapshot["stages"]:
            delay = None if stage["delay"] is None else float(stage["delay"])
            data["stages"][(stage["unit"], stage["group"])] = (float(stage["slack"]), delay)
    except KeyError as error:
        raise Failure("%s: no entry %s" % (path, error))
    except (TypeError, ValueError, AttributeError) as error:
        raise Failure("%s: unreadable entry (%s)" % (path, error))
    if not data["stages"]:
        raise Failure("%s: no stages" % path)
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
    parser.add_argument("--snapshot", choices=sorted(LABELS),
                        help="write the figures that a note reads of this revision to --out, in place of a note")
    parser.add_argument("--before-snapshot", help="snapshot that the note reads as before")
    parser.add_argument("--commit", required=True, help="commit that the run of the note's or the snapshot's revision built")
    parser.add_argument("--out", required=True)
    arguments = vars(parser.parse_args())

    # Snapshot
    if arguments["snapshot"]:
        revision = arguments["snapshot"]
        missing = ["--%s-%s" % (revision.replace("_", "-"), item) for item in ITEMS + ("stages",)
                   if arguments["%s_%s" % (revision, item)] is None]
        if missing:
            parser.error("the snapshot of %s needs %s" % (revision, " ".join(missing)))
        try:
            write_snapshot(arguments, revision)
        except (Failure, handoff_excerpts.ExcerptError, OSError, ValueError, KeyError) as error:
            print("change_note: cannot write the snapshot: %s" % error)
            return 1
        print("change_note: wrote %s" % arguments["out"])
        return 0

    note = NOTES[arguments["note"]]
    names = (note["before"], note.get("revision", arguments["note"]))
    built = names[1:] if note.get("snapshot") else names
    items = ITEMS + (("stages",) if note.get("stages") else ())
    missing = ["--%s-%s" % (revision.replace("_", "-"), item) for revision in built
               for item in items if arguments["%s_%s" % (revision, item)] is None]
    if note.get("snapshot") and not arguments["before_snapshot"]:
        missing.append("--before-snapshot")
    if missing:
        parser.error("the note of %s needs %s" % (arguments["note"], " ".join(missing)))

    try:
        if note.get("snapshot"):
            before = read_snapshot(arguments["before_snapshot"], names[0], note["snapshot"])
            after = revision_data(arguments, names[1], stages=True)
            check_signed_off(after, arguments, names[1])
        else:
            before, after = (revision_data(arguments, revision, note.get("stages")) for revision in names)
        frozen = after["report"]["checks"].get("frozen")
        if not frozen or "status" not in frozen:
            raise Failure("report of %s has no frozen check" % after["report"].get("name"))
    except (Failure, handoff_excerpts.ExcerptError, OSError, ValueError, KeyError) as error:
        print("change_note: cannot write the note: %s" % error)
        return 1

    first, second = note.get("labels", (LABELS[names[0]], LABELS[names[1]]))
    if note.get("snapshot"):
        header = ("from the snapshot of the sign-off run %s of %s (commit %s) in %s and the sign-off run %s %s"
                  % (before["run"], names[0], before["commit"], arguments["before_snapshot"], names[1], after["run"]))
        sources = ("The figures of %s come from a snapshot of the sign-off run %s (commit %s), which the "
                   "generator took from that run's build, because a build of %s no longer holds that layout. "
                   "Every figure of %s comes from the sign-off run %s of commit %s."
                   % (first.lower(), before["run"], before["commit"], second.lower(), second.lower(), after["run"],
                      arguments["commit"]))
        opening = textwrap.wrap(" ".join(note["opening"] + [sources]), 90)
    else:
        runs = "%s %s and %s %s" % (names[0], before["run"], names[1], after["run"])
        header = "from the sign-off runs %s" % runs
        opening = note["opening"][:-1] + [note["opening"][-1] +
                                          " Every figure below comes from the sign-off runs %s of" % runs,
                                          "commit %s." % arguments["commit"]]
    apart = note.get("apart") or any(data["apart"][kind] for data in (before, after) for kind in APART)
    lines = [
        ".. Generated by scripts/change_note.py %s (commit %s)." % (header, arguments["commit"]),
        "",
        note["title"],
        "=" * len(note["title"]),
        "",
    ] + opening + [
        "",
        "Cells added",
        "-----------",
        "",
        "Standard cells of the synthesized netlists, buffers included. A register counts for its",
        "own unit, and every other cell for the unit of the nearest register that it feeds",
        "(``ports`` for cells that feed only outputs).",
        "",
    ]
    if apart:
        lines[-1:-1] = [
            "The revision bit cells (``u_regs.u_revision_bit_*``) are counted from the synthesized",
            "netlist and the spare cells (``spare_*``) from the placed netlist, since the floorplan",
            "adds them. Neither counts in a unit or in the row all.",
        ]
    rows = []
    for unit in UNITS + sorted((set(before["units"]) | set(after["units"])) - set(UNITS)):
        old, new = before["units"].get(unit, 0), after["units"].get(unit, 0)
        if old or new:
            rows.append(["``%s``" % unit, "{:,}".format(old), "{:,}".format(new), "{:+,}".format(new - old)])
    old, new = sum(before["units"].values()), sum(after["units"].values())
    rows.append(["all", "{:,}".format(old), "{:,}".format(new),
                 "{:+,} ({:+.1f}%)".format(new - old, 100.0 * (new - old) / old)])
    if apart:
        for kind in APART:
            old, new = before["apart"][kind], after["apart"][kind]
            rows.append([kind, "{:,}".format(old), "{:,}".format(new), "{:+,}".format(new - old)])
    lines += table(["Unit", first, second, "Added"], rows)

    lines += ["Cell mix of the routed layout", "-----------------------------", ""]
    kinds = ["logic", "flops", "buffers", "inverters", "hold cells", "clock buffers", "clock gates",
             "scan_en tree", "ties", "antenna diodes", "filler cells", "metal fill shapes"]
    if apart:
        lines += ["Spare and revision cells have rows of their own and count in no other kind.", ""]
        kinds[kinds.index("ties") + 1:kinds.index("ties") + 1] = APART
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
        if note.get("snapshot"):
            lines[-3:] = ["(``make -f flow/flow.mk stages-final``).", ""]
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
    if apart:
        lines[-1:-1] = ["", "The utilization leaves the spare cells out, as the floorplan check does, and the cell",
                        "area of sign-off counts them."]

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
