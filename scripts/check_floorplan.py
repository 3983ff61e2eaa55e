#!/usr/bin/env python3
"""Check the placed cac layout against its floorplan."""

import argparse
import math
import os
import re
import sys
import tempfile
from collections import defaultdict, deque

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CORRIDOR = 80.0
COLUMN_GAP = 50.0
STUB_DEPTH = 38.8
TOP_SIGNAL_LAYER = "Metal5"
CHIP_LAYER = "TopMetal2"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAIN_CLOCKS = ["clk_pix"] * 7 + ["clk_reg"]
SPARE_RADIUS = 120.0
LOGIC_SUBCLASSES = (None, "TIEHIGH", "TIELOW")
SOUTH_PORTS = ["clk_pix", "clk_reg", "rst_pix_n", "rst_reg_n", "test_mode", "scan_en",
               "scan_in*", "scan_out*"]


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF views

def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = {"size": None, "class": "SITE" if words[0] == "SITE" else None, "subclass": None,
                             "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                    if len(words) > 2 and words[2] != ";":
                        macro["subclass"] = words[2]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# Placed DEF

def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Failure("%s: no UNITS DISTANCE MICRONS line" % path)
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise Failure("%s: no rectangular DIEAREA" % path)
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    if not rows:
        raise Failure("%s: no ROW statements" % path)
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Failure("%s: unparsed component: %s" % (path, statement[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise Failure("%s: unparsed pin: %s" % (path, statement[:80]))
        name = unescape(match.group(1))
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "net": unescape(match.group(2)),
            "layers": layers,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": "+ SPECIAL" in statement,
        }
    design["pins"] = pins

    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        if not statement.startswith("- PLACEMENT"):
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect:
            blockages.append({"soft": "+ SOFT" in statement,
                              "rect": [int(value) / scale for value in rect.groups()]})
    design["blockages"] = blockages

    special_layers = defaultdict(set)
    special_wires = []
    for statement in def_statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", statement):
            special_layers[layer].add(net)
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", statement):
            layer, width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            special_wires.append((net, layer, int(width) / scale,
                                  int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    design["special_layers"] = special_layers
    design["special_wires"] = special_wires

    nets = {}
    routed_layers = set()
    for statement in def_statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Failure("%s: unparsed net: %s" % (path, statement[:80]))
        name, rest = match.groups()
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# Synthesized netlist and settings

def netlist_cell_area(path, lef):
    """Standard-cell area of the netlist with every flop counted as its scan twin."""
    area = 0.0
    count = 0
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = statement.match(line)
            if not match or match.group(1) == "module":
                continue
            master = match.group(1)
            if master not in lef:
                raise Failure("%s: instance %s of %s, which no LEF view has" % (path, match.group(2), master))
            if lef[master]["class"] == "BLOCK":
                continue
            twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
            if twin != master and twin in lef:
                master = twin
            width, height = lef[master]["size"]
            area += width * height
            count += 1
    if count == 0:
        raise Failure("%s: no standard cells found" % path)
    return area


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Checks

def side_of(location, die, tolerance=1.0):
    x, y = location
    x1, y1, x2, y2 = die
    sides = {"west": abs(x - x1), "east": abs(x2 - x), "south": abs(y - y1), "north": abs(y2 - y)}
    side = min(sides, key=sides.get)
    return side if sides[side] <= tolerance else None


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
               for pattern in patterns)


class Checker:

    def __init__(self, design, lef, settings, cell_area, spares=False):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.cell_area = cell_area
        self.spares = spares
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def run(self):
        self.outline()
        self.macros()
        self.pins()
        self.layers()
        self.macro_grids()
        self.keepouts()
        self.chains()
        if self.spares:
            self.spare_reach()
        return self.failures

    def outline(self):
        rows = self.design["rows"]
        sites = {row[0] for row in rows}
        if len(sites) != 1 or next(iter(sites)) not in self.lef:
            raise Failure("rows of sites %s, one site of the LEF expected" % sorted(sites))
        row_height = self.lef[next(iter(sites))]["size"][1]
        self.core = [min(row[1] for row in rows), min(row[2] for row in rows),
                     max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + row_height]
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        self.srams = {name: component for name, component in self.design["components"].items()
                      if component["master"] == SRAM}
        macro_area = sum(self.lef[component["master"]]["size"][0] * self.lef[component["master"]]["size"][1]
                         for component in self.design["components"].values()
                         if self.lef.get(component["master"], {}).get("class") == "BLOCK")
        utilization = 100.0 * self.cell_area / (width * height - macro_area)
        aspect = width / height
        self.notes.append("core %.2f x %.2f um, aspect %.4f, utilization %.2f%% (cells %.0f um2, macros %.0f um2)"
                          % (width, height, aspect, utilization, self.cell_area, macro_area))
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            self.fail("utilization %.2f%% is outside %.0f +/- %.0f points" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
        if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
            self.fail("core aspect %.4f is outside %.1f +/- %.0f%%" % (aspect, ASPECT, 100 * ASPECT_TOLERANCE))

    def box(self, component):
        x, y = component["location"]
        width, height = self.lef[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def sram_box(self, name):
        return self.box(self.srams[name])

    def macros(self):
        if len(self.srams) != 8:
            self.fail("%d instances of %s, 8 expected" % (len(self.srams), SRAM))
            return
        for name, component in sorted(self.srams.items()):
            if component["orient"] not in ("N", "FS"):
                self.fail("SRAM %s has orientation %s, only R0 (N) and MX (FS) are allowed" % (name, component["orient"]))
        boxes = {name: self.sram_box(name) for name in self.srams}
        lefts = sorted({round(box[0], 3) for box in boxes.values()})
        bottoms = sorted({round(box[1], 3) for box in boxes.values()})
        if len(lefts) != 2 or len(bottoms) != 4:
            self.fail("SRAMs stand in %d columns and %d rows, 2 and 4 expected" % (len(lefts), len(bottoms)))
            return
        west = [box for box in boxes.values() if round(box[0], 3) == lefts[0]]
        east = [box for box in boxes.values() if round(box[0], 3) == lefts[1]]
        corridor = min(box[0] for box in boxes.values()) - self.core[0]
        gap = min(box[0] for box in east) - max(box[2] for box in west)
        self.notes.append("corridor %.2f um, column gap %.2f um" % (corridor, gap))
        if corridor < CORRIDOR:
            self.fail("west corridor %.2f um is under %.0f um" % (corridor, CORRIDOR))
        if gap < COLUMN_GAP:
            self.fail("column gap %.2f um is under %.0f um" % (gap, COLUMN_GAP))
        expected = ["N", "FS", "N", "FS"]
        for index, bottom in enumerate(reversed(bottoms)):
            orients = {component["orient"] for name, component in self.srams.items()
                       if round(boxes[name][1], 3) == bottom}
            if orients != {expected[index]}:
                self.fail("SRAM row %d from the north has orientations %s, %s expected so that the pairs face their channels"
                          % (index + 1, sorted(orients), expected[index]))
        self.bank = {
            "band": (sorted(box[3] for box in boxes.values())[3], bottoms[2]),
            "gap": (max(box[2] for box in west), min(box[0] for box in east)),
            "east": max(box[2] for box in boxes.values()),
            "west": min(box[0] for box in boxes.values()),
        }

    def pins(self):
        if not hasattr(self, "bank"):
            self.fail("pins not checked, since the SRAM bank is not in place")
            return
        die = self.design["die"]
        band_low, band_high = self.bank["band"]
        gap_low, gap_high = self.bank["gap"]
        rules = [
            (["pix_in_*"], "west", 1, band_low, band_high, "the pixel band"),
            (["pix_out_*"], "east", 1, band_low, band_high, "the pixel band"),
            (["reg_*"], "north", 0, self.bank["east"], die[2], "the east part"),
            (SOUTH_PORTS, "south", 0, gap_low, gap_high, "the column gap"),
        ]
        for name, pin in sorted(self.design["pins"].items()):
            if pin["special"]:
                continue
            if pin["location"] is None:
                self.fail("pin %s is not placed" % name)
                continue
            rule = next((rule for rule in rules if matches(name, rule[0])), None)
            if rule is None:
                self.fail("pin %s has no side in the plan" % name)
                continue
            patterns, side, axis, low, high, where = rule
            found = side_of(pin["location"], die)
            position = pin["location"][axis]
            if found != side or not low <= position <= high:
                self.fail("pin %s is at (%.2f, %.2f) um on the %s edge, expected on the %s edge within %s (%.2f to %.2f um)"
                          % (name, pin["location"][0], pin["location"][1], found, side, where, low, high))
        clock = self.design["pins"].get("clk_pix")
        if clock and clock["location"]:
            middle = (gap_low + gap_high) / 2
            if abs(clock["location"][0] - middle) > 2.0:
                self.fail("clk_pix is at x %.2f um, not at the foot of the column gap (%.2f um)"
                          % (clock["location"][0], middle))

    def layers(self):
        top = self.settings.get("MAX_ROUTING_LAYER")
        if top != TOP_SIGNAL_LAYER:
            self.fail("MAX_ROUTING_LAYER is %s, %s expected" % (top, TOP_SIGNAL_LAYER))
        if CHIP_LAYER in self.design["special_layers"]:
            self.fail("the power grid draws on %s, which belongs to the chip" % CHIP_LAYER)
        limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
        for layer in sorted(self.design["routed_layers"]):
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                self.fail("signal wires on %s, above %s" % (layer, TOP_SIGNAL_LAYER))
        for name, pin in self.design["pins"].items():
            for layer in pin["layers"]:
                if not pin["special"] and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                    self.fail("pin %s is on %s, above %s" % (name, layer, TOP_SIGNAL_LAYER))
        grid = {layer for layer in self.design["special_layers"] if layer in LAYER_ORDER}
        for layer in ("Metal1", "Metal5", "TopMetal1"):
            if layer not in grid:
                self.fail("the power grid has no wires on %s" % layer)

    def macro_grids(self):
        """Metal5 straps over each SRAM: VDD across the stub band, VDD and VSS over the array."""
        straps = [wire for wire in self.design["special_wires"] if wire[1] == "Metal5" and wire[4] == wire[6]]
        for name in sorted(self.srams):
            x1, y1, x2, y2 = self.sram_box(name)
            if self.srams[name]["orient"] == "FS":
                band = (y2 - STUB_DEPTH, y2)
                array = (y1, y2 - STUB_DEPTH)
            else:
                band = (y1, y1 + STUB_DEPTH)
                array = (y1 + STUB_DEPTH, y2)
            found = defaultdict(int)
            for net, layer, width, wx1, wy, wx2, _ in straps:
                if min(wx1, wx2) > x1 + 10 or max(wx1, wx2) < x2 - 10:
                    continue
                if band[0] <= wy - width / 2 and wy + width / 2 <= band[1]:
                    found[(net, "band")] += 1
                elif array[0] <= wy - width / 2 and wy + width / 2 <= array[1]:
                    found[(net, "array")] += 1
            for net, region in (("VDD", "band"), ("VDD", "array"), ("VSS", "array")):
                if not found[(net, region)]:
                    self.fail("SRAM %s has no %s strap on Metal5 across its %s" % (name, net, region))

    def keepouts(self):
        halo = [float(value) for value in self.settings.get("MACRO_PLACE_HALO", "0 0").split()]
        if min(halo) <= 0:
            self.fail("MACRO_PLACE_HALO gives no halo around the SRAMs")
            return
        halo_x, halo_y = halo[0], halo[-1]
        boxes = [self.sram_box(name) for name in self.srams]
        inside = []
        for name, component in self.design["components"].items():
            master = self.lef.get(component["master"])
            if master is None or master["class"] == "BLOCK" or component["location"] is None:
                continue
            x, y = component["location"]
            width, height = master["size"]
            for bx1, by1, bx2, by2 in boxes:
                if x < bx2 + halo_x - 0.01 and x + width > bx1 - halo_x + 0.01 and \
                        y < by2 + halo_y - 0.01 and y + height > by1 - halo_y + 0.01:
                    inside.append(name)
                    break
        if inside:
            self.fail("%d cells lie within the %.1f um halo of an SRAM, such as %s" % (len(inside), halo_x, inside[0]))
        if hasattr(self, "bank"):
            soft = [blockage["rect"] for blockage in self.design["blockages"] if blockage["soft"]]
            spans = {"west corridor": (self.core[0], self.bank["west"]), "column gap": self.bank["gap"]}
            for where, (low, high) in spans.items():
                covered = [rect for rect in soft if rect[0] <= low + 0.01 and rect[2] >= high - 0.01]
                if len(covered) < 4:
                    self.fail("%d soft blockages span the %s beside the SRAM rows, 4 expected" % (len(covered), where))

    # Spare cells

    def spare_reach(self):
        """Every logic cell's centre within SPARE_RADIUS of a spare cluster's centre."""
        clusters = defaultdict(list)
        for name, component in self.design["components"].items():
            match = re.match(r"(spare_\d+)_", name)
            if match and component["location"] is not None:
                clusters[match.group(1)].append(self.box(component))
        if not clusters:
            self.fail("no spare clusters (cells named spare_<n>_*) in the layout")
            return
        centres = {}
        for cluster, boxes in clusters.items():
            centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for boxes in clusters.values() for box in boxes)
        self.notes.append("spares: %d clusters, %d cells of %.0f um2, counted apart from the logic cells and "
                          "the utilization" % (len(clusters), sum(map(len, clusters.values())), spare_area))

        farthest = []
        for name, component in self.design["components"].items():
            master = self.lef.get(component["master"])
            if master is None:
                self.fail("cell %s is a %s, which no LEF view has" % (name, component["master"]))
                return
            if name.startswith("spare_") or component["location"] is None:
                continue
            if master["class"] != "CORE" or master["subclass"] not in LOGIC_SUBCLASSES:
                continue
            x1, y1, x2, y2 = self.box(component)
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
            farthest.append((distance, name, cluster))
        if not farthest:
            self.fail("no logic cells to measure against the spare clusters")
            return
        distance, name, cluster = max(farthest)
        over = [entry for entry in farthest if entry[0] > SPARE_RADIUS]
        self.notes.append("spares: %d logic cells measured, the farthest %s at %.1f um from %s (centre %.2f, %.2f um)"
                          % (len(farthest), name, distance, cluster, *centres[cluster]))
        if over:
            self.fail("%d logic cells lie over %.0f um from every spare cluster, the farthest %s at %.1f um "
                      "from %s (centre %.2f, %.2f um)" % (len(over), SPARE_RADIUS, name, distance, cluster,
                                                         *centres[cluster]))

    # Scan chains

    def pin_direction(self, instance, pin):
        master = self.lef.get(self.design["components"].get(instance, {}).get("master"))
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def build_connectivity(self):
        self.net_of = {}
        self.drivers = {}
        for net, terminals in self.design["nets"].items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    port = self.design["pins"].get(pin)
                    if port and self.port_is_input(pin):
                        self.drivers[net] = ("PIN", pin)
                elif self.pin_direction(instance, pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)

    def port_is_input(self, name):
        terminals = self.design["nets"].get(self.design["pins"][name]["net"], [])
        return not any(self.pin_direction(instance, pin) == "OUTPUT" for instance, pin in terminals if instance != "PIN")

    def clock_of(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None
            driver, pin = self.drivers[net]
            if driver == "PIN":
                return pin
            if pin == "GCLK":
                net = self.net_of.get((driver, "CLK"))
            elif pin in ("X", "Y"):
                net = self.net_of.get((driver, "A"))
            else:
                return None
        return None

    def loads_through_buffers(self, net):
        """SCD pins and ports reached from a net, through buffers and inverters."""
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for instance, pin in self.design["nets"].get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((instance, pin))
                elif pin == "A" and self.pin_direction(instance, pin) == "INPUT":
                    master = self.design["components"][instance]["master"]
                    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                        for output in ("X", "Y"):
                            following = self.net_of.get((instance, output))
                            if following and following not in seen:
                                seen.add(following)
                                queue.append(following)
        return found

    def first_sync_stage(self, flop):
        """A flop whose Q feeds, besides the scan path, only the D pin of a flop in its own instance."""
        net = self.net_of.get((flop, "Q"))
        if net is None:
            return False
        loads = []
        for instance, pin in self.design["nets"][net]:
            if instance == "PIN" or instance == flop or pin == "SCD":
                continue
            master = self.design["components"][instance]["master"]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                continue
            if self.pin_direction(instance, pin) == "INPUT":
                loads.append((instance, pin))
        if len(loads) != 1 or loads[0][1] != "D":
            return False
        scope = flop[:flop.rfind(".") + 1]
        other = loads[0][0]
        return scope != "" and other[:other.rfind(".") + 1] == scope

    def chains(self):
        self.build_connectivity()
        flops = {name for name, component in self.design["components"].items()
                 if "SCD" in self.lef.get(component["master"], {}).get("pins", {})
                 and not (self.spares and name.startswith("spare_"))}
        plain = [name for name, component in self.design["components"].items()
                 if re.match(r"sg13g2_df", component["master"])]
        if plain:
            self.fail("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))
        stitched = set()
        for chain, clock_name in enumerate(CHAIN_CLOCKS):
            scan_in = "scan_in[%d]" % chain
            scan_out = "scan_out[%d]" % chain
            if scan_in not in self.design["pins"] or scan_out not in self.design["pins"]:
                self.fail("chain %d: port %s or %s is missing" % (chain, scan_in, scan_out))
                continue
            net = self.design["pins"][scan_in]["net"]
            members = []
            ended = False
            for _ in range(len(flops) + 1):
                loads = self.loads_through_buffers(net)
                nexts = [instance for instance, pin in loads if pin == "SCD"]
                if ("PIN", scan_out) in loads and not nexts:
                    ended = True
                    break
                if len(nexts) != 1:
                    self.fail("chain %d: after %d flops the chain %s" % (
                        chain, len(members), "ends without reaching %s" % scan_out if not nexts else "forks"))
                    break
                flop = nexts[0]
                if flop in stitched:
                    self.fail("chain %d: flop %s is on two chains or on a loop" % (chain, flop))
                    break
                stitched.add(flop)
                members.append(flop)
                net = self.net_of.get((flop, "Q"))
                if net is None:
                    self.fail("chain %d: Q of %s is open" % (chain, flop))
                    break
            if not ended:
                continue
            if not members:
                self.fail("chain %d: %s drives %s with no flop between" % (chain, scan_in, scan_out))
                continue
            clocks = defaultdict(int)
            for flop in members:
                clocks[self.clock_of(flop)] += 1
            if set(clocks) != {clock_name}:
                self.fail("chain %d: flops on clocks %s, all on %s expected"
                          % (chain, dict(sorted(clocks.items(), key=str)), clock_name))
            if self.first_sync_stage(members[-1]):
                self.fail("chain %d ends on %s, the first stage of a synchronizer" % (chain, members[-1]))
            self.notes.append("chain %d: %d flops on %s" % (chain, len(members), "/".join(map(str, clocks))))
        missing = flops - stitched
        if missing:
            self.fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))


def check(def_path, netlist_path, config_path, lef_paths, spares=False):
    lef = read_lef(lef_paths)
    settings = read_settings(config_path)
    design = read_def(def_path)
    cell_area = netlist_cell_area(netlist_path, lef)
    checker = Checker(design, lef, settings, cell_area, spares)
    failures = checker.run()
    return failures, checker.notes


# Self-test

def synthetic_layout(lef, folder, defect=None, spares=False):
    """Write a layout that meets the plan, or one with the named defect, and return its files."""
    scale = 1000
    sram_width, sram_height = lef[SRAM]["size"]
    flop_width, flop_height = lef["sg13g2_sdfrbpq_1"]["size"]
    buffer_width = lef["sg13g2_buf_1"]["size"][0]
    core_height = 1247.40
    core_width = round(ASPECT * core_height / 0.48) * 0.48
    margin_x, margin_y = 10.08, 11.34
    die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    corridor = 60.0 if defect == "corridor" else 100.0
    west_x = margin_x + corridor
    east_x = west_x + sram_width + 70.0
    channel = 110.0
    band = core_height - 4 * sram_height - 2 * channel
    bottoms = [margin_y, margin_y + sram_height + channel,
               margin_y + 2 * sram_height + channel + band, margin_y + core_height - sram_height]
    orients = ["FS", "N", "FS", "N"]
    if defect == "orientation":
        orients[3] = "S"

    components = []
    for row, (bottom, orient) in enumerate(zip(bottoms, orients)):
        for column, x in enumerate((west_x, east_x)):
            components.append(("sram_%d_%d" % (row, column), SRAM, x, bottom, orient))

    # Scan flops in a row of the east part, one chain each, clocked as planned
    east_part = east_x + sram_width + 20
    nets = defaultdict(list)
    for chain, clock in enumerate(CHAIN_CLOCKS):
        if defect == "chain_clock" and chain == 2:
            clock = "clk_reg"
        previous = "scan_in[%d]" % chain
        nets[previous].append(("PIN", previous))
        for link in range(3):
            flop = "u_block.chain%d_%d" % (chain, link)
            y = margin_y + 400 + 3.78 * (2 * chain)
            components.append((flop, "sg13g2_sdfrbpq_1", east_part + 20 * link, y, "N"))
            nets[previous].append((flop, "SCD"))
            nets[clock].append((flop, "CLK"))
            previous = "chain%d_q%d" % (chain, link)
            nets[previous].append((flop, "Q"))
        buffer = "scan_buffer_%d" % chain
        components.append((buffer, "sg13g2_buf_1", east_part + 80, margin_y + 400 + 3.78 * (2 * chain), "N"))
        nets[previous].append((buffer, "A"))
        nets["scan_out_net_%d" % chain] += [(buffer, "X"), ("PIN", "scan_out[%d]" % chain)]
    if defect == "sync_end":
        components.append(("u_block.chain0_sync", "sg13g2_sdfrbpq_1", east_part + 100, margin_y + 400, "N"))
        nets["chain0_q2"].append(("u_block.chain0_sync", "D"))
        nets["clk_pix"].append(("u_block.chain0_sync", "CLK"))
        nets["sync_q"].append(("u_block.chain0_sync", "Q"))
    nets["clk_pix"].append(("PIN", "clk_pix"))
    nets["clk_reg"].append(("PIN", "clk_reg"))
    if defect == "halo":
        components.append(("stray", "sg13g2_buf_1", west_x + 100, bottoms[0] + sram_height + 2, "N"))

    # Spare clusters, one beside the scan flops and one in the west corridor
    if spares:
        clusters = [(0, east_part + 60, margin_y + 420), (1, margin_x + 20, margin_y + 420)]
        for index, x, y in clusters:
            if defect == "spare_missing" and index == 0:
                continue
            components.append(("spare_%d_inv_0" % index, "sg13g2_inv_1", x, y, "N"))
            components.append(("spare_%d_tielo_0" % index, "sg13g2_tielo", x + 1.44, y, "N"))

    band_low, band_high = bottoms[1] + sram_height, bottoms[2]
    gap_middle = west_x + sram_width + 35.0
    pins = [("pix_in_data[0]", "west", (band_low + band_high) / 2),
            ("pix_out_data[0]", "east", (band_low + band_high) / 2),
            ("reg_req", "north", east_x + sram_width + 50),
            ("clk_pix", "south", gap_middle), ("clk_reg", "south", gap_middle - 10)]
    for chain in range(8):
        pins.append(("scan_in[%d]" % chain, "south", gap_middle - 30 + 3 * chain))
        pins.append(("scan_out[%d]" % chain, "south", gap_middle + 6 + 3 * chain))
    if defect == "pin_side":
        pins[0] = ("pix_in_data[0]", "north", east_x + sram_width + 60)
    for name, side, position in pins:
        nets.setdefault(name if name.startswith(("clk", "scan_in")) else name + "_net", []).append(("PIN", name))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cac ;",
             "UNITS DISTANCE MICRONS %d ;" % scale,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die[2] * scale, die[3] * scale)]
    rows = int(round(core_height / 3.78))
    for row in range(rows):
        lines.append("ROW ROW_%d CoreSite %d %d N DO %d BY 1 STEP 480 0 ;" % (
            row, margin_x * scale, round((margin_y + 3.78 * row) * scale), int(round(core_width / 0.48))))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y, orient in components:
        status = "FIXED" if master == SRAM else "PLACED"
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, round(x * scale), round(y * scale), orient))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % (len(pins) + 2))
    for name, side, position in pins:
        x, y = {"west": (0, position), "east": (die[2], position),
                "south": (position, 0), "north": (position, die[3])}[side]
        layer = "Metal3" if side in ("west", "east") else "Metal2"
        net = name if name.startswith(("clk", "scan_in")) else name + "_net"
        if name.startswith("scan_out"):
            net = "scan_out_net_%s" % name[9:-1]
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL + PORT + LAYER %s ( -100 0 ) ( 100 200 ) "
                     "+ PLACED ( %d %d ) N ;" % (name, net, layer, round(x * scale), round(y * scale)))
    for net in ("VDD", "VSS"):
        lines.append("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 "
                     "( -2500 -600000 ) ( 2500 600000 ) + PLACED ( 100000 600000 ) N ;" % (net, net))
    lines.append("END PINS")
    gap_low, gap_high = west_x + sram_width, east_x
    lines.append("BLOCKAGES 8 ;")
    for bottom in bottoms:
        for low, high in ((margin_x, west_x), (gap_low, gap_high)):
            lines.append("    - PLACEMENT + SOFT RECT ( %d %d ) ( %d %d ) ;" % (
                round(low * scale), round(bottom * scale), round(high * scale), round((bottom + sram_height) * scale)))
    lines.append("END BLOCKAGES")
    special = {"VDD": [], "VSS": []}
    for name, master, x, y, orient in components:
        if master != SRAM:
            continue
        band_y = y + sram_height - 19.4 if orient == "FS" else y + 19.4
        array_y = y + 60 if orient == "FS" else y + 120
        special["VDD"].append("Metal5 16000 + SHAPE STRIPE ( %d %d ) ( %d * )" % (
            round(x * scale), round(band_y * scale), round((x + sram_width) * scale)))
        special["VDD"].append("Metal5 6000 + SHAPE STRIPE ( %d %d ) ( %d * )" % (
            round(x * scale), round(array_y * scale), round((x + sram_width) * scale)))
        special["VSS"].append("Metal5 6000 + SHAPE STRIPE ( %d %d ) ( %d * )" % (
            round(x * scale), round((array_y + 18) * scale), round((x + sram_width) * scale)))
    for net in special:
        special[net].append("Metal1 440 + SHAPE FOLLOWPIN ( %d %d ) ( %d * )" % (
            margin_x * scale, margin_y * scale, (margin_x + core_width) * scale))
        special[net].append("TopMetal1 5000 + SHAPE STRIPE ( %d %d ) ( * %d )" % (
            100 * scale, margin_y * scale, (margin_y + core_height) * scale))
    if defect == "chip_layer":
        special["VDD"].append("TopMetal2 5000 + SHAPE STRIPE ( %d %d ) ( %d * )" % (
            margin_x * scale, 600 * scale, (margin_x + core_width) * scale))
    lines.append("SPECIALNETS 2 ;")
    for net, wires in special.items():
        lines.append("    - %s ( * %s ) + USE %s" % (net, net, "POWER" if net == "VDD" else "GROUND"))
        lines.append("      + ROUTED " + "\n      NEW ".join(wires) + " ;")
    lines.append("END SPECIALNETS")
    lines.append("NETS %d ;" % len(nets))
    for net, terminals in nets.items():
        lines.append("    - %s %s ;" % (net, " ".join("( %s %s )" % terminal for terminal in terminals)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    def_path = os.path.join(folder, "placed.def")
    with open(def_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Netlist of plain flops whose scan twins fill half of the free core
    free = core_width * core_height - 8 * sram_width * sram_height
    target = free * UTILIZATION / 100.0
    if defect == "utilization":
        target *= 0.8
    count = int(round(target / (flop_width * flop_height)))
    netlist_path = os.path.join(folder, "cac.v")
    with open(netlist_path, "w") as handle:
        handle.write("module cac();\n")
        for index in range(count):
            handle.write("  sg13g2_dfrbpq_1 r%d (.D(), .Q(), .CLK(), .RESET_B());\n" % index)
        for index in range(8):
            handle.write("  %s m%d ();\n" % (SRAM, index))
        handle.write("endmodule\n")

    config_path = os.path.join(folder, "config.mk")
    with open(config_path, "w") as handle:
        handle.write("export MAX_ROUTING_LAYER = %s\n" % ("TopMetal1" if defect == "routing_layer" else "Metal5"))
        handle.write("export MACRO_PLACE_HALO = 10 10\n")
    return def_path, netlist_path, config_path


DEFECTS = {
    "utilization": "utilization",
    "orientation": "orientation",
    "corridor": "corridor",
    "pin_side": "pin pix_in_data[0]",
    "chip_layer": "TopMetal2",
    "routing_layer": "MAX_ROUTING_LAYER",
    "chain_clock": "chain 2",
    "halo": "halo",
    "sync_end": "first stage of a synchronizer",
}
SPARE_DEFECTS = {
    "spare_missing": "from every spare cluster",
}


def self_test(lef_paths):
    lef = read_lef(lef_paths)
    cases = [(None, False)] + [(defect, False) for defect in DEFECTS] + \
            [(None, True)] + [(defect, True) for defect in SPARE_DEFECTS]
    errors = 0
    with tempfile.TemporaryDirectory() as folder:
        for defect, spares in cases:
            failures, _ = check(*synthetic_layout(lef, folder, defect, spares), lef_paths, spares)
            if defect is None:
                good = not failures
                detail = "; ".join(failures) if failures else "no violation"
            else:
                expected = SPARE_DEFECTS[defect] if spares else DEFECTS[defect]
                good = any(expected in failure for failure in failures)
                detail = "; ".join(failures) if failures else "no violation found"
            name = defect or ("clean, spares" if spares else "clean layout")
            print("%s %-14s %s" % ("ok  " if good else "FAIL", name, detail))
            errors += not good
    print("%d passed, %d failed" % (len(cases) - errors, errors))
    return 1 if errors else 0


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build/flow/cac/placed.def"))
    parser.add_argument("--netlist", default=os.path.join(root, "build/synth/cac.v"))
    parser.add_argument("--config", default=os.path.join(root, "flow/config.mk"))
    parser.add_argument("--lef", nargs="+", default=[os.path.join(lef_dir, name) for name in
                                                       ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")])
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="target in percent of the core outside the macros")
    parser.add_argument("--spares", action="store_true",
                        help="measure every logic cell's distance to the spare clusters (cells named spare_<n>_*)")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--write-case", metavar="DEFECT", choices=sorted(DEFECTS) + sorted(SPARE_DEFECTS),
                        help="write the self-test's layout with this defect into build/flow/check_cases/ and check it")
    arguments = parser.parse_args()
    globals()["UTILIZATION"] = arguments.utilization

    try:
        if arguments.self_test:
            return self_test(arguments.lef)
        if arguments.write_case:
            folder = os.path.join(root, "build", "flow", "check_cases", arguments.write_case)
            os.makedirs(folder, exist_ok=True)
            arguments.spares = arguments.spares or arguments.write_case in SPARE_DEFECTS
            arguments.def_path, arguments.netlist, arguments.config = synthetic_layout(
                read_lef(arguments.lef), folder, arguments.write_case, arguments.spares)
        for path in [arguments.def_path, arguments.netlist, arguments.config] + arguments.lef:
            if not os.path.isfile(path):
                raise Failure("missing input %s" % path)
        failures, notes = check(arguments.def_path, arguments.netlist, arguments.config, arguments.lef,
                                arguments.spares)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("check_floorplan: cannot check: %s" % error)
        return 1
    for note in notes:
        print("check_floorplan: %s" % note)
    for failure in failures:
        print("check_floorplan: FAIL %s" % failure)
    print("check_floorplan: %s" % ("%d violations" % len(failures) if failures else "floorplan as planned"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
