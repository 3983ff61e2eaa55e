#!/usr/bin/env python3
"""Hold a layout of the speed grade to release 1.3's placed slack and metal fix trial."""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


STAGE = r"(stage \d+|\S+)"
NUMBER = r"(-?\d+\.\d+)"


def read_floor(path):
    """Placed floor and {(unit, stage): slack after the far spare} of the floor file."""
    placed = None
    stages = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "placed" and len(fields) == 2:
            placed = float(fields[1])
        elif fields[0] == "trial" and len(fields) == 4:
            stages[(fields[1], fields[2])] = float(fields[3])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if placed is None or not stages:
        raise Unreadable(f"{path}: no placed floor or no stage")
    return placed, stages


def worst_placed(path, skipped):
    """Worst setup slack of the placed stage report, over every group but the skipped ones."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or not lines[0].startswith("unit "):
        raise Unreadable(f"{path}: no header line")
    row = re.compile(rf"^(\S+)\s+{STAGE}\s+(setup|recovery|SRAM input)\s+\d+\s+\d+\s+{NUMBER}\s+\S+\s+(\S+), from \S+$")
    worst = None
    ended = False
    for line in lines[1:]:
        if re.match(r"^endpoints \d+, failing \d+$", line):
            ended = True
            continue
        match = row.match(line)
        if not match or ended:
            raise Unreadable(f"{path}: unparsed line: {line}")
        unit, stage, check, slack, endpoint = match.groups()
        if check != "setup" or (unit, stage) in skipped:
            continue
        if worst is None or float(slack) < worst[0]:
            worst = (float(slack), unit, stage, endpoint)
    if not ended or worst is None:
        raise Unreadable(f"{path}: no endpoint count or no setup group")
    return worst


def trial_slacks(path):
    """{(unit, stage): sign-off's slack after the far spare} of the metal fix table."""
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("unit "))
    except StopIteration:
        raise Unreadable(f"{path}: no header line")
    row = re.compile(rf"^(\S+)\s+{STAGE}\s+\S+\s+\d+\s+\S+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\S+$")
    slacks = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = row.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed line: {line}")
        unit, stage, _, _, _, after, _, _ = match.groups()
        slacks[(unit, stage)] = float(after)
    if not slacks:
        raise Unreadable(f"{path}: no stage")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floor", required=True, help="release 1.3's figures")
    parser.add_argument("--placed", required=True, help="stage report of the placed design")
    parser.add_argument("--trial", required=True, help="table of the metal fix trial")
    args = parser.parse_args()

    try:
        placed_floor, stage_floors = read_floor(args.floor)
        skipped = {("u_line_buffer", "u_capture_gate")}
        placed = worst_placed(args.placed, skipped)
        after = trial_slacks(args.trial)
    except (Unreadable, OSError, ValueError) as error:
        print(f"grade-floor: FAIL: cannot run: {error}")
        return 1

    # A stage that met a one-gate fix in release 1.3 must still meet it; one
    # that missed must miss by no more.
    failures = []
    slack, unit, stage, endpoint = placed
    verdict = "ok" if slack >= placed_floor else "WORSE"
    print(f"grade-floor: placed {slack:+.3f} ns on {unit} {stage} ({endpoint}), floor {placed_floor:+.3f} ns: {verdict}")
    if verdict != "ok":
        failures.append(f"placed {unit} {stage}")
    for key in list(stage_floors) + [key for key in after if key not in stage_floors]:
        name = " ".join(key)
        if key not in after:
            print(f"grade-floor: {name}: not in the trial")
            failures.append(name)
            continue
        if key not in stage_floors:
            print(f"grade-floor: {name}: release 1.3 has no figure")
            failures.append(name)
            continue
        floor = min(0.0, stage_floors[key])
        verdict = "ok" if after[key] >= floor else "WORSE"
        print(f"grade-floor: {name:30} after the far spare {after[key]:+.3f} ns, release 1.3 {stage_floors[key]:+.3f},"
              f" floor {floor:+.3f}: {verdict}")
        if verdict != "ok":
            failures.append(name)

    if failures:
        print(f"grade-floor: FAIL: worse than release 1.3 on {', '.join(failures)}")
        return 1
    print(f"grade-floor: PASS, placed slack and {len(after)} stages of the trial")
    return 0


if __name__ == "__main__":
    sys.exit(main())
