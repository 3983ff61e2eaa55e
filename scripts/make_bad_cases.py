#!/usr/bin/env python3
"""Write the faulty copies of real inputs on which the project's own checks must fail."""

import argparse
import json
import os
import re
import sys


class Failure(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise Failure("%s: '%s' found %d times, once expected" % (where, old.strip(), text.count(old)))
    return text.replace(old, new)


# Scan netlist

def chain_ends(report):
    """First and last flop of each chain in the stitching report."""
    ends = {}
    for line in read(report).splitlines():
        match = re.match(r"chain (\d+) \S+ \d+ flops, first (\S+), last (\S+)$", line)
        if not match:
            raise Failure("%s: unparsed line: %s" % (report, line))
        ends[int(match.group(1))] = (match.group(2).replace("\\", ""), match.group(3).replace("\\", ""))
    return ends


def scan_pin(text, instance):
    """Span of the net expression on the SCD pin of an instance."""
    header = re.search(r"^\s*\w+\s+%s\s+\(" % re.escape("\\" + instance + " "), text, re.M)
    if not header:
        raise Failure("instance %s not found in the netlist" % instance)
    pin = re.compile(r"\.SCD\(((?:\\\S+ )|[^)]*)\)").search(text, header.end())
    if not pin or text.find(";", header.end(), pin.start()) >= 0:
        raise Failure("instance %s has no SCD pin" % instance)
    return pin.start(1), pin.end(1)


def scan_swap(netlist, report, output):
    # The last links of chains 1 and 4 trade their scan inputs, so both chains keep their length.
    ends = chain_ends(report)
    first, second = ends[1][1], ends[4][1]
    text = read(netlist)
    spans = sorted([scan_pin(text, first), scan_pin(text, second)])
    (a1, a2), (b1, b2) = spans
    text = text[:a1] + text[b1:b2] + text[a2:b1] + text[a1:a2] + text[b2:]
    write(output, text)
    print("make_bad_cases: %s, scan inputs of %s and %s swapped" % (output, first, second))


def scan_cut(netlist, report, output):
    last = chain_ends(report)[7][1]
    text = read(netlist)
    start, end = scan_pin(text, last)
    write(output, text[:start] + text[end:])
    print("make_bad_cases: %s, scan input of %s (chain 7) cut" % (output, last))


# SRAM straps

def band_strap(text, instance, scale):
    """The DEF line of the 16 um Metal5 strap that crosses the instance's lower or upper band."""
    component = re.search(r"^\s*- %s RM_\S+ \+ \w+ \( (-?\d+) (-?\d+) \) (\w+) ;" % re.escape(instance), text, re.M)
    if not component:
        raise Failure("SRAM instance %s not found in the DEF" % instance)
    x, y = int(component.group(1)), int(component.group(2))
    for match in re.finditer(r"^(\s+NEW Metal5 %d \+ SHAPE STRIPE) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+|\*) \)$" % (16 * scale),
                             text, re.M):
        if x <= int(match.group(2)) <= x + 10 * scale and y <= int(match.group(3)) <= y + 191.34 * scale:
            return match
    raise Failure("no Metal5 band strap over %s" % instance)


def sram_strap(def_path, output, move):
    text = read(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Failure("%s: no UNITS DISTANCE MICRONS line" % def_path)
    scale = int(units.group(1))
    instance = r"u_line_buffer.g_store\[2\].u_store.g_macro\[1\].u_sram.u_macro"
    strap = band_strap(text, instance, scale)
    if move:
        # Moved 10 um, the strap still crosses the stubs but no longer covers their vias.
        start_x, start_y, end_x, end_y = strap.group(2, 3, 4, 5)
        end_y = end_y if end_y == "*" else str(int(end_y) + 10 * scale)
        moved = "%s ( %s %d ) ( %s %s )" % (strap.group(1), start_x, int(start_y) + 10 * scale, end_x, end_y)
        text = text[:strap.start()] + moved + text[strap.end():]
        print("make_bad_cases: %s, band strap of %s moved 10 um north" % (output, instance.replace("\\", "")))
    else:
        text = text[:strap.start()] + text[strap.end() + 1:]
        print("make_bad_cases: %s, band strap of %s removed" % (output, instance.replace("\\", "")))
    write(output, text)


def macro_moved(def_path, output):
    # One SRAM moved a single site east, the smallest legal change of its place.
    text = read(def_path)
    component = re.search(r"^(\s*- \S+ RM_\S+ \+ \w+ \( )(-?\d+)( -?\d+ \) \w+ ;)", text, re.M)
    if not component:
        raise Failure("%s: no SRAM component" % def_path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    moved = component.group(1) + str(int(component.group(2)) + round(0.48 * units)) + component.group(3)
    write(output, text[:component.start()] + moved + text[component.end():])
    print("make_bad_cases: %s, %s moved 0.48 um east" % (output, component.group(1).split()[1]))


# Spare clusters

def spare_removed(def_path, output):
    # The cluster nearest to the most cells is removed with its tie nets, so that
    # the cells it served have only the clusters around it left.
    text = read(def_path)
    component = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    places = {}
    spares = {}
    for match in component.finditer(text):
        name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        cluster = re.match(r"(spare_\d+)_", name)
        if cluster:
            spares.setdefault(cluster.group(1), []).append((x, y))
        else:
            places[name] = (x, y)
    if not spares:
        raise Failure("%s: no spare cells" % def_path)
    centres = {cluster: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cluster, cells in spares.items()}
    served = dict.fromkeys(centres, 0)
    for x, y in places.values():
        served[min(centres, key=lambda cluster: (centres[cluster][0] - x) ** 2 + (centres[cluster][1] - y) ** 2)] += 1
    removed = max(served, key=served.get)

    for section in ("COMPONENTS", "NETS"):
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s$" % (section, section), text, re.S | re.M)
        if not match:
            raise Failure("%s: no %s section" % (def_path, section))
        statements = re.findall(r"^    - .*?;\n", match.group(2), re.S | re.M)
        if "".join(statements) != match.group(2):
            raise Failure("%s: unparsed statements in %s" % (def_path, section))
        kept = [statement for statement in statements if not statement.startswith("    - %s_" % removed)]
        body = "%s %d ;\n%s" % (section, len(kept), "".join(kept))
        text = text[:match.start()] + body + text[match.end(2):]
    write(output, text)
    print("make_bad_cases: %s, cluster %s removed (%d cells, the nearest cluster to %d cells)"
          % (output, removed, len(spares[removed]), served[removed]))


# RTL

def rtl_no_reset(root, design, output):
    # reg_ack keeps its value while rst_reg_n is low, as if its reset had been left out.
    files = json.loads(read(os.path.join(root, design)))["files"]
    for name in files:
        text = read(os.path.join(root, name))
        if name.endswith("cac_regs.sv"):
            text = replace_once(text, "            reg_ack <= 1'b0;\n", "", name)
        write(os.path.join(output, os.path.basename(name)), text)
    write(os.path.join(output, "rtl.f"), "".join(os.path.join(os.path.abspath(output), os.path.basename(name)) + "\n"
                                                   for name in files))
    print("make_bad_cases: %s, %d RTL files, reset of reg_ack removed" % (output, len(files)))


def transfer_reset(root, design, output):
    # rst_pix_n clears transfer_events and transfer_count again, and a send may leave during the
    # reset and in its first cycle after it, which reloads the test revisions' transfer_result.
    files = json.loads(read(os.path.join(root, design)))["files"]
    found = False
    for name in files:
        text = read(os.path.join(root, name))
        if name.endswith("cac_cfg_sync.sv"):
            found = True
            text = replace_once(text, "assign send = send_ready & status_idle & ", "assign send = status_idle & ", name)
            text = replace_once(text, "            transfer_events <= pending_events;\n"
                                      "            transfer_count <= frame_count;\n", "", name)
            text = replace_once(text, "            report_reset <= 1'b1;\n",
                                "            report_reset <= 1'b1;\n"
                                "            transfer_events <= '0;\n"
                                "            transfer_count <= '0;\n", name)
            text = replace_once(text, "                report_reset <= 1'b0;\n",
                                "                report_reset <= 1'b0;\n"
                                "                transfer_events <= pending_events;\n"
                                "                transfer_count <= frame_count;\n", name)
        write(os.path.join(output, os.path.basename(name)), text)
    if not found:
        raise Failure("%s names no cac_cfg_sync.sv" % design)
    write(os.path.join(output, "rtl.f"), "".join(os.path.join(os.path.abspath(output), os.path.basename(name)) + "\n"
                                                   for name in files))
    print("make_bad_cases: %s, %d RTL files, transfer registers reset by rst_pix_n and sent during it"
          % (output, len(files)))


def result_late(root, design, output):
    # The memory test's result register takes the end of the test one cycle late, through
    # an extra register, so DONE comes 20,488 cycles after the judgement. The copy gets a
    # design.json of its own, from which the checks take its files as they do the revision's.
    source = os.path.dirname(os.path.join(root, design))
    target = os.path.relpath(os.path.abspath(output), root)
    files = json.loads(read(os.path.join(root, design)))

    def moved(name):
        return os.path.join(target, os.path.relpath(os.path.join(root, name), source))

    model = os.path.join(os.path.dirname(design), "tb", "cac_sram_model.sv")
    for name in files["files"] + files["bench"]["files"] + [model]:
        text = read(os.path.join(root, name))
        if name.endswith("cac_mbist.sv"):
            text = replace_once(text, "    assign finish = trail_last[5];\n",
                                "    logic finish_late;\n\n"
                                "    always_ff @(posedge engine_clk or negedge rst_n) begin\n"
                                "        if (!rst_n) begin\n"
                                "            finish_late <= 1'b0;\n"
                                "        end else begin\n"
                                "            finish_late <= trail_last[5];\n"
                                "        end\n"
                                "    end\n\n"
                                "    assign finish = finish_late;\n", name)
        write(os.path.join(root, moved(name)), text)
    files["files"] = [moved(name) for name in files["files"]]
    files["bench"]["files"] = [moved(name) for name in files["bench"]["files"]]
    write(os.path.join(output, "design.json"), json.dumps(files, indent=2) + "\n")
    print("make_bad_cases: %s, %d RTL files, the memory test's result one cycle late" % (output, len(files["files"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["scan-swap", "scan-cut", "strap-removed", "strap-moved",
                                           "macro-moved", "spare-removed", "rtl-no-reset", "result-late",
                                           "transfer-reset"])
    parser.add_argument("--netlist")
    parser.add_argument("--report")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.case == "scan-swap":
            scan_swap(arguments.netlist, arguments.report, arguments.out)
        elif arguments.case == "scan-cut":
            scan_cut(arguments.netlist, arguments.report, arguments.out)
        elif arguments.case in ("strap-removed", "strap-moved"):
            sram_strap(arguments.def_path, arguments.out, arguments.case == "strap-moved")
        elif arguments.case == "macro-moved":
            macro_moved(arguments.def_path, arguments.out)
        elif arguments.case == "spare-removed":
            spare_removed(arguments.def_path, arguments.out)
        elif arguments.case == "result-late":
            result_late(arguments.root, arguments.design, arguments.out)
        elif arguments.case == "transfer-reset":
            transfer_reset(arguments.root, arguments.design, arguments.out)
        else:
            rtl_no_reset(arguments.root, arguments.design, arguments.out)
    except (Failure, OSError, KeyError, TypeError) as error:
        print("make_bad_cases: cannot write %s: %s" % (arguments.case, error))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
