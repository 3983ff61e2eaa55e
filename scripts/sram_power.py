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
    """Rise energies of A_CLK (pJ) by their when condition, and the leakage (nW)."""
    with open(liberty) as handle:
        text = handle.read()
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
    return energies[READ_WHEN], energies[WRITE_WHEN], float(leakage.group(1))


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="bench log of the power run")
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty at the power corner")
    parser.add_argument("--period", type=float, required=True, help="pixel clock period of the run (ns)")
    arguments = parser.parse_args()
    try:
        read_energy, write_energy, leakage = clock_energies(arguments.liberty)
        window, reads, writes = run_counts(arguments.log)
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
