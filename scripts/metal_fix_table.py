"""Per-stage cost of the speed grade's metal fix trial, from sign-off's timing of the start and of the trial."""

import argparse
import csv
import json
import sys
from pathlib import Path


class Missing(Exception):
    pass


def statuses(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    report = json.loads(path.read_text())
    return report, {name: check.get("status") for name, check in report["checks"].items()}


def setup_slacks(folder, mode, corner):
    """{endpoint: setup slack in ns} as sign-off's timer found it."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"]:
            if len(fields) < 6:
                raise Missing(f"{path}: a slack line with {len(fields)} fields: {line}")
            slacks[fields[5]] = float(fields[4])
    if not slacks:
        raise Missing(f"{path} holds no setup slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trial", required=True, help="the trial's metal_fix.tsv")
    parser.add_argument("--start-signoff", required=True, help="sign-off's folder of the start's slack run")
    parser.add_argument("--trial-signoff", required=True, help="sign-off's folder of the trial's slack and frozen run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--cost", type=float, required=True, help="the cost in ns that a stage's slack should cover")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        _, start_checks = statuses(args.start_signoff)
        trial_report, trial_checks = statuses(args.trial_signoff)
        problems = []
        if start_checks.get("slack") not in ("pass", "fail"):
            problems.append(f"the start's slack check did not run: {start_checks.get('slack')}")
        if trial_checks.get("slack") not in ("pass", "fail"):
            problems.append(f"the trial's slack check did not run: {trial_checks.get('slack')}")
        if trial_checks.get("frozen") != "pass":
            problems.append(f"the frozen check is {trial_checks.get('frozen') or 'not run'}, not pass")
        before = setup_slacks(args.start_signoff, args.mode, args.corner)
        after = setup_slacks(args.trial_signoff, args.mode, args.corner)
        with open(args.trial) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        if not rows:
            raise Missing(f"{args.trial} holds no stage")
        for row in rows:
            for side, slacks in (("start", before), ("trial", after)):
                if row["endpoint"] not in slacks:
                    raise Missing(f"sign-off's timing of the {side} has no setup slack at {row['endpoint']}")
    except (Missing, KeyError, ValueError, OSError) as error:
        print(f"metal-fix-table: FAIL: {error}")
        return 1

    frozen = trial_report["checks"].get("frozen") or {"status": "not run", "items": [], "figures": {}}
    lines = [
        f"Metal fix trial: setup slack in ns, mode {args.mode} at {args.corner}, from sign-off's timer",
        "",
        f"{'unit':14} {'stage':15} {'source':16} {'drive':>5} {'spare':18} {'um':>6} {'reach':>6} "
        f"{'before':>8} {'after':>8} {'lost':>8} {'trial':>8}  endpoint",
    ]
    short_after = []
    short_before = []
    for row in rows:
        was, now = before[row["endpoint"]], after[row["endpoint"]]
        estimate = float(row["before_ns"]) - float(row["after_ns"])
        stage = f"{row['unit']} {row['stage']}"
        lines.append(f"{row['unit']:14} {row['stage']:15} {row['master']:16} {row['drive']:>5} {row['spare']:18} "
                     f"{float(row['distance_um']):6.1f} {float(row['reach_um']):6.1f} {was:8.3f} {now:8.3f} "
                     f"{was - now:8.3f} {estimate:8.3f}  {row['endpoint']}")
        if now < 0:
            short_after.append(f"{stage} ({now:+.3f})")
        if was < args.cost:
            short_before.append(f"{stage} ({was:+.3f})")
    lines += [
        "",
        "lost is sign-off's slack before less its slack after; trial is the same loss as the trial's own timing found it.",
        f"Slack after the fix below 0: {', '.join(short_after) or 'none'}",
        f"Slack before below the {args.cost:.1f} ns that a far spare can cost: {', '.join(short_before) or 'none'}",
        "",
        "Frozen check: " + ", ".join([frozen["status"]] + [f"{item['name']} {item['text']}" for item in frozen["items"]]),
        "Frozen figures: " + (", ".join(f"{name} {figure['value']}" for name, figure in frozen["figures"].items()) or "none"),
        f"Slack check of the trial: {trial_checks['slack']}; of the start: {start_checks['slack']}",
    ]
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if problems:
        for problem in problems:
            print(f"metal-fix-table: FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
