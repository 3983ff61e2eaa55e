#!/usr/bin/env python3
"""SRAM power of a bench run from its access counts and the macro's Liberty energies."""

import argparse
import re
import sys

MACROS = 8

# Energy of one clock edge at A_CLK, by the enables that the edge sees
READ_WHEN = "A_MEN & !A_WEN & A_REN"
WRITE_WHEN = "A_MEN & A_WEN & !A_REN"


class Failure(Exception):
    pass


def clock_energies(liberty):
    """Cell name, rise energies of A_CLK (pJ) by their when condition, and the leakage (nW)."""
    with open(liberty) as handle:
        text = handle.read()
    cell = re.search(r"^cell\((\w+)\)", text, re.M)
    if not cell:
        raise Failure("%s: no cell" % liberty)
    if '"1e-12 * J/toggle' not in text or 'leakage_power_unit            : "1nW"' not in text:
        raise Failure("%s: energies not in pJ or leakage not in nW" % liberty)
    pin = re.search(r"pin\(A_CLK\)\s*\{(.*?)\n   \}", text, re.S)
    if not pin:
        raise Failure("%s: no pin A_CLK" % liberty)
    energies = {}
    for when, value in re.findall(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\{\s*'
                                  r'values\s*\(([0-9.]+)\);', pin.group(1)):
        energies[" ".join(when.split())] = float(value)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)\s*;", text, re.M)
    if READ_WHEN not in energies or WRITE_WHEN not in energies or not leakage:
        raise Failure("%s: no read or write energy at A_CLK, or no leakage" % liberty)
    return cell.group(1), energies[READ_WHEN], energies[WRITE_WHEN], float(leakage.group(1))


def run_counts(log):
    """Power window (ns) and the SRAM accesses inside it, from a bench log."""
    with open(log) as handle:
        text = handle.read()
    start = re.findall(r"^FIGURE power_start_ns (\d+)$", text, re.M)
    end = re.findall(r"^FIGURE power_end_ns (\d+)$", text, re.M)
    counts = re.findall(r"^SRAM accesses in the power window: (\d+) reads, (\d+) writes$", text, re.M)
    if len(start) != 1 or len(end) != 1 or len(counts) != 1:
        raise Failure("%s: expected one power window and one access count, found %d, %d and %d"
                      % (log, len(start), len(end), len(counts)))
    if "BENCH PASS" not in text:
        raise Failure("%s: the run did not pass" % log)
    window = float(end[0]) - float(start[0])
    if window <= 0:
        raise Failure("%s: empty power window" % log)
    return window, int(counts[0][0]), int(counts[0][1])


def signoff_share(instances, cell):
    """Each macro instance's power (mW) in sign-off's instance table of the same run."""
    powers = []
    with open(instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Failure("%s: not an instance power table" % instances)
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] == cell:
                powers.append(float(fields[total]) * 1e3)
    if len(powers) != MACROS:
        raise Failure("%s: %d instances of %s, expected %d" % (instances, len(powers), cell, MACROS))
    return powers


def write_config(path, include, cell, added, source, busy):
    with open(path, "w") as handle:
        handle.write("# Written by scripts/sram_power.py from %s; do not edit.\n" % source)
        handle.write("# Every macro is topped up from sign-off's mean share to the power of a busy macro,\n")
        handle.write("# with the counted accesses shared by %d of the %d.\n" % (busy, MACROS))
        handle.write('include = ["%s"]\n\n[power]\nmacro_mw.%s = %.4f\n' % (include, cell, added))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="bench log of the power run")
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty at the power corner")
    parser.add_argument("--period", type=float, required=True, help="pixel clock period of the run (ns)")
    parser.add_argument("--instances", help="sign-off's instance power table of the same run")
    parser.add_argument("--busy", type=int, default=MACROS,
                        help="macros that share the accesses at one time (default: all)")
    parser.add_argument("--include", help="configuration for the IR run, with --config")
    parser.add_argument("--config", help="write an IR configuration that adds the missing SRAM power")
    arguments = parser.parse_args()
    if bool(arguments.config) != bool(arguments.include) or (arguments.config and not arguments.instances):
        parser.error("--config needs --include and --instances")
    if not 1 <= arguments.busy <= MACROS:
        parser.error("--busy must be 1 to %d" % MACROS)
    try:
        cell, read_energy, write_energy, leakage = clock_energies(arguments.liberty)
        window, reads, writes = run_counts(arguments.log)
        shares = signoff_share(arguments.instances, cell) if arguments.instances else None
    except (Failure, OSError) as error:
        print("sram_power: FAIL: %s" % error)
        return 1

    # pJ over ns gives mW
    dynamic = (reads * read_energy + writes * write_energy) / window
    static = MACROS * leakage * 1e-6
    cycles = window / arguments.period
    print("sram_power: %s" % arguments.log)
    print("sram_power: window %.0f ns, %.0f cycles of %.2f ns" % (window, cycles, arguments.period))
    print("sram_power: %d reads at %.2f pJ, %d writes at %.2f pJ, %.2f accesses a cycle"
          % (reads, read_energy, writes, write_energy, (reads + writes) / cycles))
    print("sram_power: %.2f mW in accesses and %.4f mW of leakage, %.2f mW for the %d macros"
          % (dynamic, static, dynamic + static, MACROS))
    if shares is None:
        return 0

    # A busy macro takes its share of the accesses, and the static drop is
    # then worked out as if every macro were busy, which bounds each group.
    busy = dynamic / arguments.busy + leakage * 1e-6
    mean = sum(shares) / len(shares)
    added = busy - mean
    print("sram_power: sign-off gives the macros %.2f mW, %.3f to %.3f mW each"
          % (sum(shares), min(shares), max(shares)))
    print("sram_power: a busy macro takes %.3f mW with %d busy, so each macro gets %.3f mW more"
          % (busy, arguments.busy, added))
    if arguments.config:
        if added <= 0:
            print("sram_power: FAIL: sign-off's share is not below the count figure, nothing to add")
            return 1
        write_config(arguments.config, arguments.include, cell, added, arguments.log, arguments.busy)
        print("sram_power: %s written" % arguments.config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
