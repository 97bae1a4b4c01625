#!/usr/bin/env python3
"""Clock figures of a routed level as a table, and their check against the level's timing models."""

import argparse
import bisect
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict

VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Derates of the constraints, on cells and nets alike
EARLY = 0.95
LATE = 1.05

# Bounds of the comparison with a timing model, in ps and fF
INSERTION_PS = 1.0
TRANSITION_PS = 1.0
CAPACITANCE_SHARE = 0.005
CAPACITANCE_FF = 0.005
MATCH_PS = 0.05
FLAT_PS = 2.0


class CheckError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\\n"]
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[name] = args
                position = end + 2 if after == ";" else end + 1
        else:
            position += 1
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(group, templates):
    """(axes, values): each axis a (variable, index), values a list of rows."""
    template = templates.get(group.args[0] if group.args else "scalar")
    axes = []
    for number in ("1", "2"):
        index = group.attributes.get(f"index_{number}")
        if index is None and template is not None:
            index = template.attributes.get(f"index_{number}")
        variable = template.attributes.get(f"variable_{number}") if template is not None else None
        if index is not None:
            axes.append((variable, numbers(" ".join(index))))
    rows = [numbers(row) for row in group.attributes.get("values", [])]
    return axes, rows


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[at], points[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def clock_pins(library):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    pins = {}
    for cell in library.find("cell"):
        for pin in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
            pins[pin.args[0]] = pin
    return templates, pins


def clock_tree_paths(library, clock):
    """{(timing_type, edge): (index, values)} of the clock pin's own clock tree path tables."""
    templates, pins = clock_pins(library)
    paths = {}
    for timing in pins[clock].find("timing"):
        kind = timing.attributes.get("timing_type", "")
        if kind.endswith("clock_tree_path"):
            for edge in ("rise", "fall"):
                for group in timing.find(f"cell_{edge}"):
                    axes, rows = table(group, templates)
                    paths[(kind, edge)] = (axes[0][1], rows[0])
    return paths


# Figures of the timer sessions

def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"no figures at {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{path} holds no figures")
    for row in rows:
        row["transition_ps"] = float(row["transition_ps"])
        row["value"] = float(row["value"])
    return rows


class Corner:
    """The figures of one level at one corner, with the hardened blocks' registers behind their pins."""

    def __init__(self, level, corner, folder, block_libraries):
        self.level = level
        self.corner = corner
        self.port = read_figures(os.path.join(folder, f"{level}_{corner}_port.csv"))
        self.rows = read_figures(os.path.join(folder, f"{level}_{corner}_figures.csv"))
        self.blocks = {}
        for name, path in block_libraries.items():
            if not os.path.isfile(path):
                raise CheckError(f"no timing model of {name} at {path}")
            self.blocks[name] = clock_tree_paths(read_liberty(path), "clk")
        self.clocks = sorted({row["clock"] for row in self.port})

    def port_figure(self, clock, figure):
        for row in self.port:
            if row["clock"] == clock and row["figure"] == figure:
                return row["value"], row["pin"]
        raise CheckError(f"{self.level} {self.corner}: no {figure} of {clock}")

    def figure(self, clock, figure, transition=None, sinks=None):
        found = [row for row in self.rows if row["clock"] == clock and row["figure"] == figure
                 and (sinks is None or row["sinks"] == sinks)
                 and (transition is None or abs(row["transition_ps"] - transition) < MATCH_PS)]
        if not found:
            raise CheckError(f"{self.level} {self.corner}: no {figure} of {clock} ({sinks}, {transition} ps)")
        return found[0]

    def transitions(self, clock):
        return sorted({row["transition_ps"] for row in self.rows
                       if row["clock"] == clock and row["figure"] == "rise_least" and row["sinks"] == "registers"})

    def kinds(self, clock):
        return sorted({row["sinks"] for row in self.rows if row["clock"] == clock and row["figure"] == "rise_least"
                       and ":" not in row["sinks"] and row["sinks"] != "all"})

    def extremes(self, clock, transition, edge, kind, suffix=""):
        """(least, least pin, greatest, greatest pin) over the kind's sinks. A hardened block's registers are
        its pin's arrival plus the clock tree path of its timing model at the pin's transition."""
        if kind.endswith(" registers"):
            block = kind[:-len(" registers")]
            paths = self.blocks[block]
            early = EARLY if suffix else 1.0
            late = LATE if suffix else 1.0
            pins = defaultdict(dict)
            for row in self.rows:
                if (row["clock"] == clock and row["sinks"] == f"{block}:pin"
                        and abs(row["transition_ps"] - transition) < MATCH_PS):
                    pins[row["pin"]][row["figure"]] = row["value"]
            if not pins:
                raise CheckError(f"{self.level} {self.corner}: no pin of {block} on {clock}")
            least = None
            greatest = None
            for pin, figures in sorted(pins.items()):
                slew = figures[f"{edge}_slew{suffix}"]
                inside_least = interpolate(*paths[("min_clock_tree_path", edge)], slew) * early
                inside_greatest = interpolate(*paths[("max_clock_tree_path", edge)], slew) * late
                pin_least = figures[f"{edge}_least{suffix}"] + inside_least
                pin_greatest = figures[f"{edge}_greatest{suffix}"] + inside_greatest
                if least is None or pin_least < least[0]:
                    least = (pin_least, pin)
                if greatest is None or pin_greatest > greatest[0]:
                    greatest = (pin_greatest, pin)
            return least[0], least[1] + " (inside)", greatest[0], greatest[1] + " (inside)"
        least = self.figure(clock, f"{edge}_least{suffix}", transition, kind)
        greatest = self.figure(clock, f"{edge}_greatest{suffix}", transition, kind)
        return least["value"], least["pin"], greatest["value"], greatest["pin"]

    def register_kinds(self, clock):
        """Every kind of sink that holds state: the kit's registers, macros such as the SRAMs, and the
        registers inside each hardened block (whose own pin is no register)."""
        kinds = []
        for kind in self.kinds(clock):
            kinds.append(f"{kind} registers" if kind in self.blocks else kind)
        return kinds

    def all_registers(self, clock, transition, edge, suffix=""):
        found = [self.extremes(clock, transition, edge, kind, suffix) for kind in self.register_kinds(clock)]
        least = min(found, key=lambda item: item[0])
        greatest = max(found, key=lambda item: item[2])
        return least[0], least[1], greatest[2], greatest[3]


# Table

def write_table(corners, path):
    header = ["corner", "clock", "sinks", "count", "port_transition_ps", "least_ps", "greatest_ps", "skew_ps",
              "least_derated_ps", "greatest_derated_ps", "least_pin", "greatest_pin"]
    lines = []
    for corner in corners:
        for clock in corner.clocks:
            transition, _ = corner.port_figure(clock, "transition_rise")
            kinds = corner.kinds(clock)
            groups = [("all", None)] + [(kind, kind) for kind in kinds]
            groups += [(f"{kind} registers", f"{kind} registers") for kind in kinds if kind in corner.blocks]
            for name, kind in groups:
                if kind is None:
                    least, least_pin, greatest, greatest_pin = corner.all_registers(clock, transition, "rise")
                    derated = corner.all_registers(clock, transition, "rise", "_derated")
                    count = sum(corner.figure(clock, "count", transition, k)["value"]
                                for k in kinds if k not in corner.blocks)
                    count = int(count)
                else:
                    least, least_pin, greatest, greatest_pin = corner.extremes(clock, transition, "rise", kind)
                    derated = corner.extremes(clock, transition, "rise", kind, "_derated")
                    count = "" if kind.endswith(" registers") else int(
                        corner.figure(clock, "count", transition, kind)["value"])
                lines.append([corner.corner, clock, name, count, f"{transition:.1f}", f"{least:.1f}",
                              f"{greatest:.1f}", f"{greatest - least:.1f}", f"{derated[0]:.1f}",
                              f"{derated[2]:.1f}", least_pin, greatest_pin])
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(lines)
    return header, lines


def write_ports(corners, path):
    header = ["corner", "clock", "capacitance_ff", "port_transition_ps", "max_transition_ps", "max_transition_bound",
              "worst_sink_slew_ps", "setup_skew_ps", "hold_skew_ps", "setup_skew_pins", "hold_skew_pins"]
    lines = []
    for corner in corners:
        for clock in corner.clocks:
            least, _ = corner.port_figure(clock, "capacitance_least")
            greatest, _ = corner.port_figure(clock, "capacitance_greatest")
            rise, _ = corner.port_figure(clock, "transition_rise")
            fall, _ = corner.port_figure(clock, "transition_fall")
            largest = corner.figure(clock, "max_transition")
            bound = corner.figure(clock, "max_transition_bound")
            slew = corner.figure(clock, "worst_slew", rise)
            setup = corner.figure(clock, "setup_skew")
            hold = corner.figure(clock, "hold_skew")
            lines.append([corner.corner, clock, f"{least:.4f}-{greatest:.4f}", f"{rise:.1f}/{fall:.1f}",
                          f"{largest['transition_ps']:.1f}", bound["pin"], f"{slew['value']:.1f}",
                          f"{setup['value']:.1f}", f"{hold['value']:.1f}", setup["pin"], hold["pin"]])
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(lines)
    return header, lines


def show(header, lines):
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + lines]


# Check against a timing model

class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, text):
        if ok:
            self.passed += 1
            print(f"PASS {name} {text}")
        else:
            self.failed += 1
            print(f"FAIL {name} {text}")


def check_model(corner, path, results):
    prefix = f"{corner.level}.{corner.corner}"
    if not os.path.isfile(path):
        results.judge(f"{prefix}.model", False, f"- no timing model at {path}")
        return
    library = read_liberty(path)
    templates, pins = clock_pins(library)
    for clock in corner.clocks:
        _, port = corner.port_figure(clock, "transition_rise")
        name = f"{prefix}.{port}"
        pin = pins.get(port)
        if pin is None or pin.attributes.get("clock") != "true":
            results.judge(f"{name}.clock_pin", False, f"- {path} has no clock pin {port}")
            continue

        # Pin capacitance: the port's net, wire and pins, least and greatest
        least, _ = corner.port_figure(clock, "capacitance_least")
        greatest, _ = corner.port_figure(clock, "capacitance_greatest")
        ranges = [pin.attributes.get(f"{edge}_capacitance_range") for edge in ("rise", "fall")]
        model_least = min(float(r[0]) for r in ranges if r) if any(ranges) else None
        model_greatest = float(pin.attributes.get("capacitance", "nan"))
        for label, model, measured in (("capacitance", model_greatest, greatest),
                                       ("capacitance_least", model_least, least)):
            if model is None:
                results.judge(f"{name}.{label}", False, "- no such figure in the model")
                continue
            bound = max(CAPACITANCE_SHARE * measured, CAPACITANCE_FF)
            results.judge(f"{name}.{label}", abs(model - measured) <= bound,
                          f"model {model:.4f} fF, measured {measured:.4f} fF, bound {bound:.4f} fF")

        # Largest transition at the pin
        largest = corner.figure(clock, "max_transition")["transition_ps"]
        model = float(pin.attributes.get("max_transition", "nan"))
        results.judge(f"{name}.max_transition", abs(model - largest) <= TRANSITION_PS,
                      f"model {model:.2f} ps, derived {largest:.2f} ps, bound {TRANSITION_PS} ps")

        # Clock tree paths: the least and greatest insertion without derates at each transition of the index
        measured_transitions = corner.transitions(clock)
        paths = clock_tree_paths(library, port)
        for (kind, edge), (index, values) in sorted(paths.items()):
            compared = 0
            worst = (0.0, None, None, None)
            for transition, value in zip(index, values):
                if not any(abs(transition - t) < MATCH_PS for t in measured_transitions):
                    continue
                least, _, greatest, _ = corner.all_registers(clock, transition, edge)
                measured = least if kind.startswith("min") else greatest
                compared += 1
                if abs(value - measured) >= abs(worst[0]):
                    worst = (value - measured, transition, value, measured)
            if compared < 2:
                results.judge(f"{name}.{kind}.{edge}", False,
                              f"- only {compared} of the index {index} among the measured transitions")
                continue
            gap, transition, value, measured = worst
            results.judge(f"{name}.{kind}.{edge}", abs(gap) <= INSERTION_PS,
                          f"{compared} transitions, worst at {transition:g} ps: model {value:.2f}, "
                          f"measured {measured:.2f} ps, bound {INSERTION_PS} ps")
        if not paths:
            results.judge(f"{name}.clock_tree_path", False, "- no clock tree path in the model")

        check_arcs(corner, clock, port, pins, templates, name, results)


def check_arcs(corner, clock, port, pins, templates, name, results):
    """Arcs from the clock: each contains the insertion delay of the register behind it. A clock-to-output
    delay is at least the early-derated least insertion at that clock transition. Across the clock's
    transition index an arc moves with the insertion: clock-to-output and hold by as much, setup by as
    much the other way, within the derates and the bound."""
    transitions = corner.transitions(clock)
    insertion = {}
    for transition in transitions:
        least, _, greatest, _ = corner.all_registers(clock, transition, "rise")
        insertion[transition] = (least, greatest)

    def measured_at(transition):
        for t in transitions:
            if abs(t - transition) < MATCH_PS:
                return insertion[t]
        return None

    counted = defaultdict(int)
    worst = {}
    for pin_name, pin in sorted(pins.items()):
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != port:
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ("rising_edge", "setup_rising", "hold_rising"):
                continue
            sign = -1.0 if kind == "setup_rising" else 1.0
            for group in timing.groups:
                if not group.attributes.get("values"):
                    continue
                axes, rows = table(group, templates)
                clock_axis = [i for i, (variable, _) in enumerate(axes)
                              if variable in ("related_pin_transition", "input_net_transition")]
                if not clock_axis:
                    continue
                axis = clock_axis[0]
                index = axes[axis][1]
                lines = rows if axis == 0 else [list(column) for column in zip(*rows)]
                if axis == 0 and len(axes) == 1:
                    lines = [[value] for value in rows[0]]
                matched = [(i, measured_at(t)) for i, t in enumerate(index) if measured_at(t) is not None]
                if len(matched) < 2:
                    worst.setdefault((kind, "index"), (f"{pin_name} {group.kind}: index {index}",))
                    counted[(kind, "unmatched")] += 1
                    continue
                first, (first_least, first_greatest) = matched[0]
                for i, (least, greatest) in matched:
                    if kind == "rising_edge":
                        floor = EARLY * least - INSERTION_PS
                        smallest = min(lines[i])
                        counted[(kind, "floor")] += 1
                        if smallest < floor:
                            worst.setdefault((kind, "floor"), (f"{pin_name} {group.kind} at {index[i]:g} ps: "
                                                               f"{smallest:.2f} under {floor:.2f}",))
                    if i == first:
                        continue
                    low = EARLY * min(least - first_least, greatest - first_greatest) - INSERTION_PS
                    high = LATE * max(least - first_least, greatest - first_greatest) + INSERTION_PS
                    for value, base in zip(lines[i], lines[first]):
                        moved = sign * (value - base)
                        counted[(kind, "moves")] += 1
                        if not low <= moved <= high:
                            worst.setdefault((kind, "moves"), (
                                f"{pin_name} {group.kind} from {index[first]:g} to {index[i]:g} ps: moved "
                                f"{moved:.2f}, insertion moved {least - first_least:.2f} to "
                                f"{greatest - first_greatest:.2f} ps",))
    for kind in ("rising_edge", "setup_rising", "hold_rising"):
        for test in ("floor", "moves"):
            if kind != "rising_edge" and test == "floor":
                continue
            count = counted[(kind, test)]
            label = f"{name}.{kind}.{test}"
            if (kind, test) in worst:
                results.judge(label, False, f"- {worst[(kind, test)][0]}")
            elif count == 0:
                results.judge(label, False, "- no arc of this kind with two measured clock transitions")
            else:
                results.judge(label, True, f"{count} values")
        if counted[(kind, "unmatched")]:
            results.judge(f"{name}.{kind}.index", False,
                          f"- {counted[(kind, 'unmatched')]} tables whose clock index has no two measured "
                          f"transitions, first {worst[(kind, 'index')][0]}")


# Flat timing against the tile's model

def compare_flat(corner, folder, results):
    """The top's figures through the tile's model against a flat session, in which the tiles' registers are
    timed in their own netlists and parasitics."""
    flat = read_figures(os.path.join(folder, f"{corner.level}_{corner.corner}_flat.csv"))
    for clock in corner.clocks:
        transition, _ = corner.port_figure(clock, "transition_rise")
        for suffix in ("", "_derated"):
            modelled = corner.all_registers(clock, transition, "rise", suffix)
            for at, label in ((0, "least"), (2, "greatest")):
                rows = [row for row in flat if row["clock"] == clock and row["figure"] == f"rise_{label}{suffix}"
                        and abs(row["transition_ps"] - transition) < MATCH_PS]
                name = f"{corner.level}.{corner.corner}.{clock}.flat.{label}{suffix}"
                if not rows:
                    results.judge(name, False, "- no such figure in the flat session")
                    continue
                row = min(rows, key=lambda r: r["value"]) if label == "least" else max(rows, key=lambda r: r["value"])
                gap = modelled[at] - row["value"]
                results.judge(name, abs(gap) <= FLAT_PS,
                              f"through the model {modelled[at]:.2f} ({modelled[at + 1]}), flat {row['value']:.2f} ps "
                              f"({row['pin']}), bound {FLAT_PS} ps")


# Commands

def corners_of(args):
    blocks = dict(item.split("=", 1) for item in args.block)
    corners = []
    for corner in args.corners.split():
        libraries = {name: path.replace("VIEW", VIEWS[corner]) for name, path in blocks.items()}
        corners.append(Corner(args.level, corner, args.folder, libraries))
    return corners


def command_table(args):
    corners = corners_of(args)
    text = show(*write_table(corners, os.path.join(args.folder, f"{args.level}.csv")))
    text += [""] + show(*write_ports(corners, os.path.join(args.folder, f"{args.level}_ports.csv")))
    with open(os.path.join(args.folder, f"{args.level}.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


def command_check(args):
    results = Results()
    for corner in corners_of(args):
        check_model(corner, args.model.replace("VIEW", VIEWS[corner.corner]), results)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


def command_flat(args):
    results = Results()
    for corner in corners_of(args):
        compare_flat(corner, args.folder, results)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


def command_selftest(args):
    """Breaks copies of the level's slow model and requires the check to fail on each."""
    os.makedirs(args.work, exist_ok=True)
    source = args.model.replace("VIEW", "slow")
    if not os.path.isfile(source):
        print(f"FAIL selftest - no model at {source}")
        return 1
    with open(source) as handle:
        text = handle.read()
    port = re.search(r'pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;', text)
    if not port:
        print(f"FAIL selftest - no clock pin in {source}")
        return 1
    start = port.start()
    capacitance = re.compile(r"(capacitance : )([0-9.]+)")
    tree = re.compile(r'(max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(")([0-9.]+)')
    setup = re.compile(r'(related_pin : "%s";\s*timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*'
                       r'values\("[^"]*",\\\s*")([-0-9.]+)' % re.escape(port.group(1)))
    faults = {
        "capacitance": (capacitance, lambda value: f"{float(value) * 1.2:.4f}", start),
        "clock_tree_path": (tree, lambda value: f"{float(value) + 5:.2f}", start),
        "setup_arc": (setup, lambda value: f"{float(value) + 30:.2f}", 0),
    }
    passed = 0
    failed = 0
    base = [sys.executable, os.path.abspath(__file__), "check", "--level", args.level, "--folder", args.folder,
            "--corners", "SS"] + [f"--block={item}" for item in args.block]
    clean = subprocess.run(base + ["--model", source], capture_output=True, text=True)
    if clean.returncode == 0:
        print(f"PASS selftest.clean the unbroken model passes")
        passed += 1
    else:
        print(f"FAIL selftest.clean the unbroken model fails: "
              f"{[line for line in clean.stdout.splitlines() if line.startswith('FAIL')][:3]}")
        failed += 1
    for fault, (pattern, change, offset) in faults.items():
        match = pattern.search(text, offset)
        if not match:
            print(f"FAIL selftest.{fault} - nothing to break in {source}")
            failed += 1
            continue
        broken = text[:match.start(2)] + change(match.group(2)) + text[match.end(2):]
        path = os.path.join(args.work, f"{fault}_{os.path.basename(source)}")
        with open(path, "w") as handle:
            handle.write(broken)
        run = subprocess.run(base + ["--model", path], capture_output=True, text=True)
        caught = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if run.returncode == 1 and caught:
            print(f"PASS selftest.{fault} caught: {caught[0]}")
            passed += 1
        else:
            print(f"FAIL selftest.{fault} - not caught (exit {run.returncode})")
            failed += 1

    # The flat comparison with the tiles' fast model standing in for the slow one
    if args.block:
        swapped = [f"--block={item.split('=', 1)[0]}={item.split('=', 1)[1].replace('VIEW', 'fast')}"
                   for item in args.block]
        run = subprocess.run([sys.executable, os.path.abspath(__file__), "flat", "--level", args.level,
                              "--folder", args.folder, "--corners", "SS"] + swapped, capture_output=True, text=True)
        caught = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if run.returncode == 1 and caught and "flat." in caught[0]:
            print(f"PASS selftest.flat_model caught: {caught[0]}")
            passed += 1
        else:
            print(f"FAIL selftest.flat_model - not caught (exit {run.returncode}): {caught[:1]}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("table", "check", "flat", "selftest"):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True)
        command.add_argument("--folder", required=True)
        command.add_argument("--corners", default="SS TT FF")
        command.add_argument("--block", action="append", default=[],
                             help="NAME=PATH of a hardened block's timing model, VIEW standing for the corner's view")
        if name in ("check", "selftest"):
            command.add_argument("--model", required=True, help="the level's timing model, VIEW for the view")
        if name == "selftest":
            command.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        commands = {"table": command_table, "check": command_check, "flat": command_flat,
                    "selftest": command_selftest}
        return commands[args.command](args)
    except CheckError as error:
        print(f"FAIL {args.command} - {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
