#!/usr/bin/env python3
"""Print the chain lengths of the stitching report as the scan testbench's plusargs."""

import argparse
import re
import sys

CHAIN_CLOCKS = ["clk_pix"] * 7 + ["clk_reg"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", action="store_true", help="leave out the spare flops (spare_<n>_*)")
    parser.add_argument("report")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    lengths = {}
    try:
        with open(arguments.report) as report:
            for line in report:
                match = re.match(r"chain (\d+) (\S+) (\d+) flops, first \S+, last \S+$", line.strip())
                if not match:
                    raise ValueError("%s: unparsed line: %s" % (arguments.report, line.strip()))
                chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
                if chain >= len(CHAIN_CLOCKS) or chain in lengths or clock != CHAIN_CLOCKS[chain]:
                    raise ValueError("%s: chain %d on %s is not one of the planned chains" % (arguments.report, chain, clock))
                lengths[chain] = length
        if len(lengths) != len(CHAIN_CLOCKS):
            raise ValueError("%s: %d chains, %d planned" % (arguments.report, len(lengths), len(CHAIN_CLOCKS)))

        # A flop left off every chain would not show in the shift. Spare flops
        # have every input tied and belong to no chain.
        flops = 0
        spares = 0
        with open(arguments.netlist) as netlist:
            for line in netlist:
                match = re.match(r"\s*sg13g2_sdf\w+\s+\\?(\S*)", line)
                if match and arguments.spares and match.group(1).startswith("spare_"):
                    spares += 1
                elif match:
                    flops += 1
    except (OSError, ValueError) as error:
        print("scan_lengths: cannot read the chains: %s" % error, file=sys.stderr)
        return 1
    if flops != sum(lengths.values()):
        print("scan_lengths: %s has %d scan flops, the chains of %s hold %d" % (
            arguments.netlist, flops, arguments.report, sum(lengths.values())), file=sys.stderr)
        return 1
    if arguments.spares:
        print("scan_lengths: %d spare flops off the chains" % spares, file=sys.stderr)
    print(" ".join("+length%d=%d" % (chain, lengths[chain]) for chain in sorted(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
