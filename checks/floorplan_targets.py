#!/usr/bin/env python3
"""Holds a level's floorplan, placed design and flow settings to its floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

EDGES = ("south", "north", "west", "east")

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class CheckError(Exception):
    pass


# LEF views

def read_lef(paths):
    macros = {}
    sites = {}
    block = re.compile(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", re.M | re.S)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in block.finditer(text):
            kind, name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                continue
            cell_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            entry = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": cell_class.group(1).split() if cell_class else [],
            }
            if kind == "MACRO":
                macros[name] = entry
            else:
                sites[name] = entry
    return macros, sites


# DEF reader

def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    body = body.replace("(", " ( ").replace(")", " ) ")
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


def points(tokens, start):
    """Reads '( x y )' groups from tokens[start]; a '*' repeats the previous coordinate."""
    result = []
    i = start
    while i < len(tokens) and tokens[i] == "(":
        x = tokens[i + 1]
        y = tokens[i + 2]
        if x == "*":
            x = result[-1][0]
        if y == "*":
            y = result[-1][1]
        result.append((float(x), float(y)))
        i += 4
    return result, i


class Design:
    def __init__(self, path, sites):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        self.dbu = float(units.group(1)) if units else 1000.0

        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        self.die_points = []
        if die:
            tokens = die.group(1).replace("(", " ( ").replace(")", " ) ").split()
            self.die_points = [(x / self.dbu, y / self.dbu) for x, y in points(tokens, 0)[0]]

        self.rows = []
        row = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", re.M)
        for match in row.finditer(text):
            site = sites.get(match.group(2))
            if site is None:
                raise CheckError("row site %s has no LEF" % match.group(2))
            x = int(match.group(3)) / self.dbu
            y = int(match.group(4)) / self.dbu
            count_x = int(match.group(6) or 1)
            count_y = int(match.group(7) or 1)
            step_x = int(match.group(8) or 0) / self.dbu or site["width"]
            step_y = int(match.group(9) or 0) / self.dbu or site["height"]
            self.rows.append((x, y, x + count_x * step_x, y + count_y * step_y))

        self.components = {}
        body = section(text, "COMPONENTS") or ""
        for tokens in statements(body):
            status = "UNPLACED"
            location = None
            orientation = None
            for i, token in enumerate(tokens):
                if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    status = tokens[i + 1]
                    if status != "UNPLACED":
                        location = (float(tokens[i + 3]) / self.dbu, float(tokens[i + 4]) / self.dbu)
                        orientation = tokens[i + 6]
            self.components[tokens[1]] = {"master": tokens[2], "status": status,
                                          "location": location, "orientation": orientation}

        self.pins = {}
        body = section(text, "PINS") or ""
        for tokens in statements(body):
            self.pins[tokens[1].replace("\\", "")] = self.read_pin(tokens)

        self.blockages = []
        body = section(text, "BLOCKAGES") or ""
        for tokens in statements(body):
            if tokens[1] != "PLACEMENT" or "SOFT" in tokens or "PARTIAL" in tokens:
                continue
            for i, token in enumerate(tokens):
                if token == "RECT":
                    corners = points(tokens, i + 1)[0]
                    self.blockages.append(box(corners, self.dbu))

    def read_pin(self, tokens):
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        port = None
        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                i += 1
                continue
            keyword = tokens[i + 1]
            if keyword == "DIRECTION":
                pin["direction"] = tokens[i + 2]
            elif keyword == "USE":
                pin["use"] = tokens[i + 2]
            elif keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER")):
                port = {"shapes": [], "location": None, "orientation": "N"}
                pin["ports"].append(port)
            if keyword in ("LAYER", "POLYGON"):
                layer = tokens[i + 2]
                j = i + 3
                while j < len(tokens) and tokens[j] != "(":
                    j += 1
                corners, j = points(tokens, j)
                port["shapes"].append((layer, corners))
                i = j
                continue
            if keyword in ("PLACED", "FIXED", "COVER"):
                port["location"] = (float(tokens[i + 3]), float(tokens[i + 4]))
                port["orientation"] = tokens[i + 6]
            i += 2
        return pin

    def pin_shapes(self, name):
        """Returns (layer, (xlo, ylo, xhi, yhi)) in um for every placed shape of a pin."""
        result = []
        for port in self.pins[name]["ports"]:
            if port["location"] is None:
                continue
            turn = ORIENTATIONS[port["orientation"]]
            for layer, corners in port["shapes"]:
                moved = []
                for x, y in corners:
                    u, v = turn(x, y)
                    moved.append((u + port["location"][0], v + port["location"][1]))
                result.append((layer, box(moved, self.dbu)))
        return result

    def die(self):
        xs = [x for x, _ in self.die_points]
        ys = [y for _, y in self.die_points]
        return (min(xs), min(ys), max(xs), max(ys))


def box(corners, dbu):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)


def union_area(rects):
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, frame):
    xlo = max(rect[0], frame[0])
    ylo = max(rect[1], frame[1])
    xhi = min(rect[2], frame[2])
    yhi = min(rect[3], frame[3])
    if xlo >= xhi or ylo >= yhi:
        return None
    return (xlo, ylo, xhi, yhi)


def bus_bit(name):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError("layer %s is not a metal layer" % layer)
    return int(match.group(1))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def sample(items, count=4):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    if len(items) > count:
        text += " and %d more" % (len(items) - count)
    return text


# settings files

def read_settings(path):
    values = {}
    tcl = re.compile(r"^\s*set\s+(?:::)?(?:env\()?(\w+)\)?\s+(.+?)\s*$")
    make = re.compile(r"^\s*(?:export\s+)?(\w+)\s*(?::|\?|\+)?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = tcl.match(line) or make.match(line)
            if match:
                value = match.group(2).strip().strip("{}\"'")
                values[match.group(1)] = value.split()
    return values


# targets

class Checker:
    def __init__(self, arguments, targets):
        self.arguments = arguments
        self.targets = targets
        self.passed = 0
        self.failed = 0

        inputs = targets.get("inputs", {})
        lef_paths = sorted(glob.glob(os.path.join(os.path.expandvars("$FLOW_HOME"), "platforms/asap7/lef/*.lef")))
        if not lef_paths:
            raise CheckError("no LEF under $FLOW_HOME/platforms/asap7/lef")
        self.missing_lef = []
        for pattern in arguments.lef or inputs.get("lef", []):
            found = sorted(glob.glob(pattern))
            if not found:
                self.missing_lef.append(pattern)
            lef_paths += found
        self.macros, self.sites = read_lef(lef_paths)
        self.chain_report = arguments.chains or inputs.get("chain_report")
        self.open = 0
        self.listed = set()
        self.pending = read_pending(arguments.pending, arguments.level) if arguments.pending else set()

    def result(self, name, ok, figure, reason=""):
        key = "floorplan.%s.%s" % (self.arguments.level, name)
        if ok:
            self.passed += 1
            print("PASS %s %s" % (name, figure))
        elif key in self.pending:
            self.open += 1
            self.listed.add(key)
            print(("OPEN %s %s %s (listed as %s)" % (name, figure or "-", reason, key)).rstrip())
        else:
            self.failed += 1
            print(("FAIL %s %s %s" % (name, figure or "-", reason)).rstrip())

    def run(self, name, function, *args):
        try:
            function(name, *args)
        except Exception as error:
            self.result(name, False, "-", "cannot run: %s: %s" % (type(error).__name__, error))

    # die and utilization

    def check_die_rectangle(self, name, design):
        corners = design.die_points
        xs = sorted({x for x, _ in corners})
        ys = sorted({y for _, y in corners})
        ok = len(corners) == 2 or (len(corners) == 4 and set(corners) == {(x, y) for x in xs for y in ys})
        figure = "%.3f x %.3f um, %d points" % (width_height(design) + (len(corners),))
        self.result(name, ok, figure, "" if ok else "die is not a rectangle")

    def check_die_aspect(self, name, design, target):
        width, height = width_height(design)
        ratio = width / height
        error = abs(ratio / target["ratio"] - 1.0) * 100.0
        ok = error <= target["tolerance_percent"] and width > height
        figure = "%.4f (%.3f x %.3f um)" % (ratio, width, height)
        self.result(name, ok, figure, "" if ok else "width over height is not %.2f within %.1f%%"
                    % (target["ratio"], target["tolerance_percent"]))

    def check_utilization(self, name, design, target):
        if not design.rows:
            raise CheckError("no rows in %s" % design.path)
        core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
                max(r[2] for r in design.rows), max(r[3] for r in design.rows))
        excluded = [tuple(word.split()) for word in target.get("exclude_classes", [])]
        cell_area = 0.0
        cells = 0
        blocked = []
        unknown = set()
        for component_name, component in design.components.items():
            master = self.macros.get(component["master"])
            if master is None:
                unknown.add(component["master"])
                continue
            area = master["width"] * master["height"]
            if master["class"][:1] == ["CORE"]:
                if tuple(master["class"]) not in excluded:
                    cell_area += area
                    cells += 1
            elif component["location"] is not None:
                blocked.append(clip(footprint(component, master), core))
        if unknown:
            raise CheckError("no LEF for %s" % sample(sorted(unknown)))
        blocked += [clip(rect, core) for rect in design.blockages]
        blocked = [rect for rect in blocked if rect]
        free_area = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
        percent = 100.0 * cell_area / free_area
        figure = "%.1f%% (%d cells, %.0f um2 over %.0f um2)" % (percent, cells, cell_area, free_area)
        if "percent" in target:
            ok = abs(percent - target["percent"]) <= target["tolerance"]
            reason = "not %.0f%% within %.0f points" % (target["percent"], target["tolerance"])
            self.result(name, ok, figure, "" if ok else reason)
        else:
            self.result(name, True, figure)

    # macros

    def lane_macros(self, design, target):
        lane_pattern = re.compile(target["lane_pattern"])
        lanes = {}
        problems = []
        for kind in ("tile", "sram"):
            master_name = target[kind]
            if master_name not in self.macros:
                raise CheckError("no LEF for %s" % master_name)
            for component_name, component in design.components.items():
                if component["master"] != master_name:
                    continue
                match = lane_pattern.search(component_name.replace("\\", ""))
                if not match:
                    problems.append("%s has no lane index" % component_name)
                    continue
                lane = lanes.setdefault(int(match.group(1)), {})
                if kind in lane:
                    problems.append("lane %s has two %s" % (match.group(1), master_name))
                lane[kind] = (component_name, component)
        return lanes, problems

    def check_macros(self, name, design, target):
        lanes, problems = self.lane_macros(design, target)
        low, high = target["lanes"]
        if not low <= len(lanes) <= high:
            problems.append("%d lanes, not %d to %d" % (len(lanes), low, high))
        for lane in sorted(lanes):
            for kind in ("tile", "sram"):
                if kind not in lanes[lane]:
                    problems.append("lane %d has no %s" % (lane, target[kind]))
                    continue
                component_name, component = lanes[lane][kind]
                if component["status"] != "FIXED":
                    problems.append("%s is %s" % (component_name, component["status"]))
                elif component["orientation"] != target["orientation"]:
                    problems.append("%s is in %s" % (component_name, component["orientation"]))
        figure = "%d lanes of %s and %s" % (len(lanes), target["tile"], target["sram"])
        self.result(name, not problems, figure, sample(problems))

    def placed_tiles(self, design, target):
        lanes, problems = self.lane_macros(design, target)
        if problems:
            raise CheckError(sample(problems))
        tiles = {}
        for lane, parts in lanes.items():
            if "tile" not in parts or parts["tile"][1]["location"] is None:
                raise CheckError("lane %d has no placed tile" % lane)
            component = parts["tile"][1]
            tiles[lane] = footprint(component, self.macros[component["master"]])
        if not tiles:
            raise CheckError("no %s in %s" % (target["tile"], design.path))
        return lanes, tiles

    def check_tile_row(self, name, design, target):
        lanes, tiles = self.placed_tiles(design, target)
        heights = sorted({round(rect[1], 3) for rect in tiles.values()})
        ok = len(heights) == 1
        figure = "y %s um" % sample(heights)
        self.result(name, ok, figure, "" if ok else "tiles are not in one row")

    def check_channels(self, name, design, target):
        lanes, tiles = self.placed_tiles(design, target)
        row = sorted(tiles.values())
        gaps = [right[0] - left[2] for left, right in zip(row, row[1:])]
        if not gaps:
            self.result(name, False, "-", "fewer than two tiles")
            return
        ok = max(gaps) <= target["max_um"]
        figure = "%.3f to %.3f um" % (min(gaps), max(gaps))
        self.result(name, ok, figure, "" if ok else "widest channel is over %.1f um" % target["max_um"])

    def check_sram_north(self, name, design, target):
        lanes, tiles = self.placed_tiles(design, target)
        problems = []
        for lane in sorted(lanes):
            if "sram" not in lanes[lane] or lanes[lane]["sram"][1]["location"] is None:
                problems.append("lane %d has no placed SRAM" % lane)
                continue
            component_name, component = lanes[lane]["sram"]
            sram = footprint(component, self.macros[component["master"]])
            tile = tiles[lane]
            centre = (sram[0] + sram[2]) / 2.0
            if sram[1] < tile[3] or not tile[0] <= centre <= tile[2]:
                problems.append("%s is not north of its tile" % component_name)
        self.result(name, not problems, "%d lanes" % len(lanes), sample(problems))

    # pins

    def pin_edges(self, design, tolerance):
        die = design.die()
        edges = {}
        for pin_name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            shapes = design.pin_shapes(pin_name)
            if not shapes:
                edges[pin_name] = ("unplaced", None, [])
                continue
            rect = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
                    max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
            distance = {"south": rect[1] - die[1], "north": die[3] - rect[3],
                        "west": rect[0] - die[0], "east": die[2] - rect[2]}
            edge = min(EDGES, key=lambda side: abs(distance[side]))
            if abs(distance[edge]) > tolerance:
                edge = "inside"
            edges[pin_name] = (edge, rect, [s[0] for s in shapes])
        return edges

    def check_pin_group(self, name, design, group, edges):
        problems = []
        found = 0
        sides = set()
        for pin_name, (edge, rect, layers) in sorted(edges.items()):
            base, _ = bus_bit(pin_name)
            if not matches(base, group["ports"]):
                continue
            found += 1
            direction = design.pins[pin_name]["direction"]
            if "direction" in group and direction != group["direction"]:
                problems.append("%s is %s" % (pin_name, direction))
            if edge not in group["edges"]:
                problems.append("%s on %s" % (pin_name, edge))
            sides.add(edge)
        if group.get("one_edge") and len(sides) > 1:
            problems.append("split over %s" % ", ".join(sorted(sides)))
        if found == 0:
            problems.append("no pin matches %s" % " ".join(group["ports"]))
        figure = "%d pins on %s" % (found, "/".join(sorted(sides)) or "-")
        self.result(name, not problems, figure, sample(problems))

    def check_pins_assigned(self, name, design, groups, edges):
        patterns = [pattern for group in groups for pattern in group["ports"]]
        strays = [pin_name for pin_name in sorted(edges) if not matches(bus_bit(pin_name)[0], patterns)]
        self.result(name, not strays, "%d signal pins" % len(edges),
                    "" if not strays else "no side given for %s" % sample(strays))

    def check_pin_layers(self, name, design, target, edges):
        problems = []
        used = set()
        for pin_name, (edge, rect, layers) in sorted(edges.items()):
            for layer in sorted(set(layers)):
                used.add(layer)
                allowed = target.get(edge)
                if "max" in target and layer_number(layer) > layer_number(target["max"]):
                    problems.append("%s on %s" % (pin_name, layer))
                elif allowed is not None and layer not in allowed:
                    problems.append("%s on %s at %s edge" % (pin_name, layer, edge))
        if not used:
            problems.append("no placed signal pins")
        figure = " ".join(sorted(used, key=layer_number)) or "-"
        self.result(name, not problems, figure, sample(problems))

    def check_opposite(self, name, design, target, edges):
        bits = {}
        for pin_name, (edge, rect, layers) in edges.items():
            base, index = bus_bit(pin_name)
            if base in (target["input"], target["output"]) and rect is not None:
                bits.setdefault(index, {})[base] = (rect[0] + rect[2]) / 2.0
        problems = []
        worst = 0.0
        for index in sorted(bits, key=lambda i: -1 if i is None else i):
            pair = bits[index]
            if len(pair) < 2:
                problems.append("bit %s has one end" % index)
                continue
            offset = abs(pair[target["input"]] - pair[target["output"]])
            worst = max(worst, offset)
            if offset > target["max_offset_um"]:
                problems.append("bit %s apart by %.3f um" % (index, offset))
        if not bits:
            problems.append("no %s or %s pins" % (target["input"], target["output"]))
        figure = "%d bits, largest offset %.3f um" % (len(bits), worst)
        self.result(name, not problems, figure, sample(problems))

    def check_middle(self, name, design, target, edges):
        die = design.die()
        middle = (die[0] + die[2]) / 2.0
        limit = (die[2] - die[0]) * target["max_percent"] / 100.0
        problems = []
        offsets = []
        for port in target["ports"]:
            if port not in edges or edges[port][1] is None:
                problems.append("%s is not placed" % port)
                continue
            rect = edges[port][1]
            offset = (rect[0] + rect[2]) / 2.0 - middle
            offsets.append("%s %+.1f um" % (port, offset))
            if abs(offset) > limit:
                problems.append("%s is %.1f um from the middle" % (port, offset))
        self.result(name, not problems, ", ".join(offsets) or "-", sample(problems))

    def check_lane_columns(self, name, design, target, edges):
        lanes, tiles = self.placed_tiles(design, target["macros"])
        problems = []
        checked = 0
        for pin_name, (edge, rect, layers) in edges.items():
            base, index = bus_bit(pin_name)
            width = target["buses"].get(base)
            if width is None:
                continue
            lane = (index or 0) // width
            if lane not in tiles:
                problems.append("%s has no lane %d" % (pin_name, lane))
                continue
            if rect is None:
                problems.append("%s is not placed" % pin_name)
                continue
            checked += 1
            centre = (rect[0] + rect[2]) / 2.0
            if not tiles[lane][0] <= centre <= tiles[lane][2]:
                problems.append("%s outside lane %d" % (pin_name, lane))
        missing = [bus for bus in target["buses"] if not any(bus_bit(p)[0] == bus for p in edges)]
        problems += ["no %s pins" % bus for bus in missing]
        self.result(name, not problems, "%d lane pins in %d columns" % (checked, len(tiles)), sample(problems))

    # settings

    def check_setting_layer(self, name, settings, target):
        variable = target["variable"]
        if variable not in settings:
            raise CheckError("%s is not set in %s" % (variable, self.arguments.settings))
        layers = settings[variable]
        if not layers:
            raise CheckError("%s is empty" % variable)
        top = max(layers, key=layer_number)
        ok = True
        if "equal" in target:
            ok = top == target["equal"] and len(layers) == 1
        if "max" in target:
            ok = ok and layer_number(top) <= layer_number(target["max"])
        bound = target.get("equal") or "at most %s" % target["max"]
        figure = "%s=%s" % (variable, " ".join(layers))
        self.result(name, ok, figure, "" if ok else "not %s" % bound)

    # scan

    def flops(self, design, target):
        exempt = re.compile(target["exempt_instances"]) if "exempt_instances" in target else None
        scan = 0
        exempted = 0
        others = []
        for component_name, component in design.components.items():
            master = component["master"]
            if not matches(master, target["flop_masters"]):
                continue
            if matches(master, target["scan_masters"]):
                scan += 1
            elif exempt and exempt.search(component_name.replace("\\", "")) and matches(master, target.get("exempt_masters", [])):
                exempted += 1
            else:
                others.append("%s (%s)" % (component_name, master))
        return scan, exempted, others

    def check_scan_cells(self, name, placed, target):
        if placed is None:
            raise CheckError("no placed DEF given")
        scan, exempted, others = self.flops(placed, target)
        figure = "%d scan, %d pass-through kit, %d other" % (scan, exempted, len(others))
        problems = ["not scan: %s" % sample(others)] if others else []
        if scan + exempted + len(others) == 0:
            problems.append("no flip-flops in %s" % placed.path)
        self.result(name, not problems, figure, "; ".join(problems))

    def check_chains(self, name, design, placed, target):
        path = self.chain_report
        if not path or not os.path.exists(path):
            self.result(name, False, "-", "chains not stitched (no %s)" % path)
            return
        chains = []
        with open(path) as handle:
            for line in handle:
                fields = line.split("#", 1)[0].replace(",", " ").split()
                if not fields:
                    continue
                if len(fields) != 3 or not fields[2].isdigit():
                    raise CheckError("cannot read chain line: %s" % line.strip())
                chains.append((fields[0], fields[1], int(fields[2])))
        problems = []
        if not chains:
            problems.append("no chains in %s" % path)
        for chain, clock, length in chains:
            if length > target["max_length"]:
                problems.append("%s has %d flops" % (chain, length))
            if re.search(r"[+/|]", clock) or clock in ("-", "none", "mixed"):
                problems.append("%s has clock %s" % (chain, clock))
        scan_inputs = [p for p in design.pins if bus_bit(p)[0] == target["scan_input"]]
        if len(chains) != len(scan_inputs):
            problems.append("%d chains for %d %s pins" % (len(chains), len(scan_inputs), target["scan_input"]))
        total = sum(length for _, _, length in chains)
        if placed is None and "cover" in target:
            problems.append("no placed DEF to count the scan flops")
        if placed is not None and target.get("cover") in ("all", "at_least"):
            scan = self.flops(placed, target)[0]
            if target["cover"] == "all" and total != scan:
                problems.append("chains hold %d flops, design has %d scan flops" % (total, scan))
            if target["cover"] == "at_least" and total < scan:
                problems.append("chains hold %d flops, fewer than the %d scan flops" % (total, scan))
        longest = max((length for _, _, length in chains), default=0)
        figure = "%d chains, %d flops, longest %d" % (len(chains), total, longest)
        self.result(name, not problems, figure, sample(problems))


def width_height(design):
    die = design.die()
    return die[2] - die[0], die[3] - die[1]


def footprint(component, master):
    x, y = component["location"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        return (x, y, x + master["height"], y + master["width"])
    return (x, y, x + master["width"], y + master["height"])


def read_pending(path, level):
    # Rows of our own checks have keys without a colon; this check owns floorplan.LEVEL.TARGET.
    prefix = "floorplan.%s." % level
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and words[0].startswith(prefix):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--placed", help="placed DEF, for the scan targets")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--targets", required=True, help="the level's targets (TOML)")
    parser.add_argument("--lef", action="append", help="a hardened block's LEF, in place of the targets' list")
    parser.add_argument("--chains", help="scan chain report, one line per chain: name clock length")
    parser.add_argument("--pending", help="list of open items; a failure listed there is reported as open")
    arguments = parser.parse_args()

    with open(arguments.targets, "rb") as handle:
        targets = tomllib.load(handle)
    if targets.get("level") != arguments.level:
        print("FAIL targets - %s holds level %s, not %s" % (arguments.targets, targets.get("level"), arguments.level))
        print("0 passed, 1 failed")
        return 1

    checker = Checker(arguments, targets)
    if checker.missing_lef:
        checker.result("lef", False, "-", "no LEF at %s" % sample(checker.missing_lef))

    # read the layouts
    floorplan = None
    placed = None
    try:
        floorplan = Design(arguments.floorplan, checker.sites)
        if not floorplan.die_points:
            raise CheckError("no DIEAREA in %s" % arguments.floorplan)
    except (CheckError, OSError) as error:
        checker.result("floorplan", False, "-", "cannot read: %s" % error)
    if arguments.placed:
        try:
            placed = Design(arguments.placed, checker.sites)
        except (CheckError, OSError) as error:
            checker.result("placed", False, "-", "cannot read: %s" % error)

    # die, utilization and macros
    if floorplan is not None:
        if "die" in targets:
            checker.run("die_rectangle", checker.check_die_rectangle, floorplan)
            if "aspect" in targets["die"]:
                checker.run("die_aspect", checker.check_die_aspect, floorplan, targets["die"]["aspect"])
        checker.run("utilization", checker.check_utilization, floorplan, targets["utilization"])
        if "macros" in targets:
            macros = targets["macros"]
            checker.run("macro_placement", checker.check_macros, floorplan, macros)
            checker.run("tile_row", checker.check_tile_row, floorplan, macros)
            checker.run("tile_channels", checker.check_channels, floorplan, dict(macros, **targets["channels"]))
            checker.run("sram_north_of_tile", checker.check_sram_north, floorplan, macros)

    # pins
    if floorplan is not None:
        pin_targets = targets["pins"]
        edges = {}
        try:
            edges = checker.pin_edges(floorplan, pin_targets["edge_tolerance_um"])
        except (CheckError, KeyError, ValueError) as error:
            checker.result("pins", False, "-", "cannot run: %s" % error)
        for group in pin_targets["groups"]:
            checker.run("pin_side." + group["name"], checker.check_pin_group, floorplan, group, edges)
        checker.run("pin_side.all_assigned", checker.check_pins_assigned, floorplan, pin_targets["groups"], edges)
        checker.run("pin_layers", checker.check_pin_layers, floorplan, pin_targets["layers"], edges)
        if "opposite" in pin_targets:
            checker.run("pass_pins_opposite", checker.check_opposite, floorplan, pin_targets["opposite"], edges)
        if "middle" in pin_targets:
            checker.run("clock_pins_middle", checker.check_middle, floorplan, pin_targets["middle"], edges)
        if "lane_columns" in pin_targets:
            columns = dict(pin_targets["lane_columns"], macros=targets["macros"])
            checker.run("lane_pins_in_column", checker.check_lane_columns, floorplan, columns, edges)

    # flow settings
    settings = None
    try:
        settings = read_settings(arguments.settings)
    except OSError as error:
        checker.result("settings", False, "-", "cannot read: %s" % error)
    if settings is not None:
        checker.run("routing_layer", checker.check_setting_layer, settings, targets["settings"]["routing_layer"])
        checker.run("supply_layer", checker.check_setting_layer, settings, targets["settings"]["supply_layer"])

    # scan
    checker.run("scan_flops", checker.check_scan_cells, placed, targets["scan"])
    if floorplan is not None:
        checker.run("scan_chains", checker.check_chains, floorplan, placed, targets["scan"])
    else:
        checker.result("scan_chains", False, "-", "cannot run without the floorplan")

    # A listed row under which nothing fails must be removed.
    for key in sorted(checker.pending - checker.listed):
        checker.result(key.split(".", 2)[2], False, "-", "listed as %s but passes or was not run" % key)

    print("%d passed, %d failed, %d open" % (checker.passed, checker.failed, checker.open))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
