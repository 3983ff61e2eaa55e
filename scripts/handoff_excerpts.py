#!/usr/bin/env python3
"""Write the report excerpts of one revision's sign-off run and hand-off views."""

import argparse
import hashlib
import json
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PATH_EXCERPTS = [("func", "slow_1p08V_125C"), ("func", "fast_1p32V_m40C"),
                 ("shift", "slow_1p08V_125C"), ("shift", "fast_1p32V_m40C")]
# Paths given in full, every cell with its delay
FULL_PATHS = [("func", "slow_1p08V_125C", "setup"), ("func", "fast_1p32V_m40C", "hold")]
RAILS = ["VDD", "VSS"]

# The reports give slack to four decimals, the figures to six.
SLACK_TOLERANCE_NS = 0.00006


class ExcerptError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as report:
            return report.read()
    except OSError as error:
        raise ExcerptError("cannot read %s: %s" % (path, error.strerror))


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise ExcerptError("report.json has no figure %s" % key)
    return float(value)


def check_item(report, check, item):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry
    raise ExcerptError("report.json has no item %s of the check %s" % (item, check))


def read_paths(path):
    """Every path of a timing report, as its lines, start, end and slack."""
    text = read_text(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise ExcerptError("%s: no path" % path)
    paths = []
    for block in blocks:
        lines = block.rstrip("\n").split("\n")
        start = re.match(r"Startpoint: (\S+)", lines[0])
        end = re.search(r"^Endpoint: (\S+)", block, flags=re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", block, flags=re.M)
        if not (start and end and slack):
            raise ExcerptError("%s: unparsed path that starts with: %s" % (path, lines[0]))
        paths.append({"lines": lines, "start": start.group(1), "end": end.group(1),
                      "slack": float(slack.group(1))})
    return paths


def slack_line(lines):
    """Index of the path's slack line, which read_paths has found in it."""
    return next(index for index, line in enumerate(lines) if re.search(r"slack \((MET|VIOLATED)\)", line))


def path_excerpt(path):
    """The path's header and its closing sum, without the cells between."""
    lines = path["lines"]
    header = []
    for line in lines:
        if not line.strip():
            break
        header.append(line)
    if not header or not header[-1].startswith("Path Type:"):
        raise ExcerptError("unparsed header of the path from %s" % path["start"])
    separators = [index for index, line in enumerate(lines) if re.match(r"^-{20,}$", line)]
    slack_index = slack_line(lines)
    before = [index for index in separators if index < slack_index]
    if len(before) < 3:
        raise ExcerptError("unparsed sum of the path from %s" % path["start"])
    closing = [line for line in lines[before[-2] + 1:slack_index + 1] if not re.match(r"^-{20,}$", line)]
    return header + ["..."] + closing


def path_in_full(path):
    """The path as the report prints it, up to its slack line."""
    return path["lines"][:slack_line(path["lines"]) + 1]


def read_rail(path, rail):
    text = read_text(path)
    values = {}
    for key, label in (("worst_v", "Worstcase IR drop"), ("average_v", "Average IR drop"),
                       ("percent", "Percentage drop"), ("power_w", "Total power"), ("supply_v", "Supply voltage")):
        match = re.search(r"^%s\s*:\s*(\S+)\s*(V|W|%%)\s*$" % label, text, flags=re.M)
        if not match:
            raise ExcerptError("%s: no line %s" % (path, label))
        values[key] = float(match.group(1))
    net = re.search(r"^Net\s*:\s*(\S+)\s*$", text, flags=re.M)
    if not net or net.group(1) != rail:
        raise ExcerptError("%s: not the report of %s" % (path, rail))
    return values


def read_manifest(folder):
    text = read_text(os.path.join(folder, "MANIFEST"))
    views = []
    table = False
    for line in text.split("\n"):
        words = line.split()
        if words[:2] == ["File", "Source"]:
            table = True
        elif table and not words:
            break
        elif table:
            views.append(words[0])
    if not views:
        raise ExcerptError("%s/MANIFEST: no table of views" % folder)
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def excerpts(signoff, handoff, name, commit, shown_signoff, shown_handoff):
    report_path = os.path.join(signoff, "report.json")
    try:
        report = json.loads(read_text(report_path))
    except ValueError as error:
        raise ExcerptError("%s: %s" % (report_path, error))
    if report.get("name") != name:
        raise ExcerptError("%s is the run of %s, not of %s" % (report_path, report.get("name"), name))
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
        raise ExcerptError("%s: no verdict" % report_path)

    title = "Sign-off excerpts of %s" % name
    out = [
        ".. Generated by scripts/handoff_excerpts.py from the sign-off run %s and the views in %s, "
        "commit %s. Do not edit." % (shown_signoff, shown_handoff, commit),
        "",
        title,
        "=" * len(title),
        "",
        "These excerpts come from the sign-off run in ``%s`` of commit %s, whose verdict was "
        "SIGNOFF %s, and from the hand-off views in ``%s``." % (shown_signoff, commit, verdict, shown_handoff),
        "",
    ]

    # Worst slack
    rows = []
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(signoff, "timing", mode, corner)
            cells = [mode, corner]
            for check, report_name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                value = figure(report, "%s_slack_%s_%s_ns" % (check, mode, corner))
                paths = read_paths(os.path.join(folder, report_name))
                path = min(paths, key=lambda entry: entry["slack"])
                if abs(path["slack"] - value) > SLACK_TOLERANCE_NS:
                    raise ExcerptError("%s/%s: worst path %.4f ns, the run's figure %.6f ns" % (
                        folder, report_name, path["slack"], value))
                worst[(mode, corner, check)] = path
                cells.append("%+.3f" % value)
            rows.append(cells)
    out += ["Worst slack", "-----------", "",
            "Slack in ns at every mode and corner, from the run's figures. The worst path of each "
            "agrees with ``setup.rpt`` and ``hold.rpt`` of its folder.", ""]
    out += list_table([15, 30, 20, 20], ["Mode", "Corner", "Setup", "Hold"], rows)

    # Worst paths
    out += ["Worst paths", "-----------", ""]
    for mode, corner in PATH_EXCERPTS:
        for check in ("setup", "hold"):
            path = worst[(mode, corner, check)]
            heading = "%s, %s, %s" % (mode, corner, check)
            full = (mode, corner, check) in FULL_PATHS
            out += [heading, "~" * len(heading), "",
                    "From ``%s`` to ``%s``, slack %+.4f ns (``timing/%s/%s/%s.rpt``%s)." % (
                        path["start"], path["end"], path["slack"], mode, corner, check,
                        ", in full" if full else ", header and sum"),
                    "", ".. code-block:: text", ""]
            lines = path_in_full(path) if full else path_excerpt(path)
            out += ["    " + line if line.strip() else "" for line in lines]
            out.append("")

    # IR drop
    power_mw = figure(report, "power_mw")
    total = check_item(report, "power", "total").get("text", "")
    rows = []
    for rail in RAILS:
        values = read_rail(os.path.join(signoff, "ir", "%s.log" % rail), rail)
        item = check_item(report, "ir", "drop/%s" % rail).get("text", "")
        if not item:
            raise ExcerptError("report.json: the item drop/%s has no text" % rail)
        rows.append([rail, "%.3f" % (values["worst_v"] * 1000), "%.3f" % values["percent"],
                     "%.3f" % (values["average_v"] * 1000), item])
    notes = report.get("checks", {}).get("ir", {}).get("notes", [])
    out += ["IR drop", "-------", "",
            "Static drop of each rail on the power of the bench's workload, %.2f mW (power check: %s). "
            "Drops are from ``ir/VDD.log`` and ``ir/VSS.log``, the last column is the ir check's item." % (
                power_mw, total.rstrip(".")), ""]
    out += list_table([8, 14, 10, 14, 54], ["Rail", "Worst (mV)", "Worst (%)", "Mean (mV)", "Sign-off item"], rows)
    if notes:
        out += ["The ir check notes: %s." % "; ".join(note.rstrip(".") for note in notes), ""]

    # Views
    # The views must come from the layout that the run signed off.
    layouts = [key for key in report.get("inputs", {}) if key.endswith("/final.gds")]
    if len(layouts) > 1:
        layouts = [key for key in layouts if "/%s/" % name in key]
    if len(layouts) != 1:
        raise ExcerptError("%s: %d inputs named final.gds, one expected" % (report_path, len(layouts)))
    layout_sum = sha256(os.path.join(handoff, "cac.gds")) if os.path.isfile(os.path.join(handoff, "cac.gds")) else None
    if layout_sum != report["inputs"][layouts[0]]:
        raise ExcerptError("%s/cac.gds is not %s, which the run signed off" % (handoff, layouts[0]))
    listed = read_manifest(handoff)
    present = sorted(entry for entry in os.listdir(handoff)
                     if os.path.isfile(os.path.join(handoff, entry)) and entry != "MANIFEST")
    for view in listed:
        if view not in present:
            raise ExcerptError("%s: %s is in the MANIFEST but not built" % (handoff, view))
    for view in present:
        if view not in listed:
            raise ExcerptError("%s: %s is not in the MANIFEST" % (handoff, view))
    rows = [["``%s``" % view, "``%s``" % sha256(os.path.join(handoff, view))] for view in listed + ["MANIFEST"]]
    out += ["Views", "-----", "",
            "SHA-256 of every view in the hand-off folder and of its MANIFEST. The GDS is the one that "
            "the run signed off, ``%s``." % layouts[0], ""]
    out += list_table([30, 70], ["File", "SHA-256"], rows)
    return "\n".join(out).rstrip("\n") + "\n"


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return relative if not relative.startswith("..") else os.path.abspath(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the run's folder, such as build/signoff/cac")
    parser.add_argument("--handoff", required=True, help="the revision's hand-off folder, such as build/handoff/cac")
    parser.add_argument("--name", required=True, help="cac or cac_final")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--out", required=True, help="the excerpt file, such as doc/handoff/cac.rst")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        print("handoff_excerpts: FAIL: %s is no commit hash" % arguments.commit, file=sys.stderr)
        return 1
    try:
        text = excerpts(arguments.signoff, arguments.handoff, arguments.name, arguments.commit,
                        shown(arguments.signoff), shown(arguments.handoff))
    except ExcerptError as error:
        print("handoff_excerpts: FAIL: %s" % error, file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write(text)
    print("handoff_excerpts: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
