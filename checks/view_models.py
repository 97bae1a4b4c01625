#!/usr/bin/env python3
"""A level's timing model against its netlist and SPEF: worst slack at every port under the same constraints."""

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict

from results import Results, sample

KINDS = {
    "setup_rising": "port to register", "hold_rising": "port to register",
    "setup_falling": "port to register", "hold_falling": "port to register",
    "rising_edge": "register to port", "falling_edge": "register to port",
    "combinational": "port to port", "combinational_rise": "port to port", "combinational_fall": "port to port",
}


def read_table(path):
    """Port to (direction, setup, hold, setup to a port, hold to a port), None where nothing is timed."""
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            table[words[0]] = (words[1], *[None if word == "-" else float(word) for word in words[2:6]])
    if not table:
        raise ValueError("no port in %s" % path)
    return table


def model_arcs(path):
    """Arc kind to the set of pins that carry one, and the related pins of each pin."""
    arcs = defaultdict(set)
    related = defaultdict(set)
    pin = related_pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if found:
                related_pin = found.group(1)
                continue
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found and found.group(1) in KINDS and pin:
                arcs[KINDS[found.group(1)]].add(pin)
                related[pin].add(related_pin)
    return arcs, related


def exceptions(path):
    """The path exceptions of an SDC, each joined onto one line."""
    commands = []
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        if re.match(r"\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups)\b", line):
            commands.append(" ".join(line.split()))
    return commands


def main():
    parser = argparse.ArgumentParser(description="Timing model against netlist and SPEF, port by port.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True, help="port table of the netlist session")
    parser.add_argument("--model", required=True, help="port table of the model session")
    parser.add_argument("--liberty", required=True, help="the timing model")
    parser.add_argument("--constraints", required=True, help="the hand-off SDC that both sessions read")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    name = "%s.%s" % (arguments.level, arguments.corner)
    results = Results("view_models", arguments.pending)
    try:
        with open(arguments.targets, "rb") as handle:
            target = tomllib.load(handle)["view_models"]
        optimism = target["max_optimism_ps"]
        pessimism = target["max_pessimism_ps"]
        netlist = read_table(arguments.netlist)
        model = read_table(arguments.model)
        arcs, related = model_arcs(arguments.liberty)
        commands = exceptions(arguments.constraints)
    except (OSError, ValueError, IndexError, KeyError) as error:
        results.item("%s.read" % name, False, "-", str(error))
        return results.finish()

    # Arcs of the model
    print("note: %s model arcs: %s" % (name, ", ".join("%s at %d pins" % (kind, len(pins))
                                                        for kind, pins in sorted(arcs.items()))))
    through = sorted(port for port, row in netlist.items() if row[3] is not None or row[4] is not None)
    if "port to port" not in arcs:
        print("note: %s model has no port-to-port arc, and the netlist has port-to-port paths from %d ports%s"
              % (name, len(through), " (%s)" % sample(through) if through else ""))
    clocks = Counter(clock for pins in related.values() for clock in pins)
    print("note: %s arcs by related clock pin: %s" % (name, ", ".join("%s %d" % item for item in sorted(clocks.items()))))

    # Ports named in an exception are timed by it in the netlist, while the model gives them plain arcs
    excepted = {name for command in commands for group in re.findall(r"get_ports \{([^}]*)\}", command)
                for name in group.split()}

    # Slack at each port, netlist against model
    compared = Counter()
    worst = {}
    optimistic = []
    pessimistic = []
    only_netlist = defaultdict(list)
    only_model = defaultdict(list)
    for port in sorted(set(netlist) | set(model)):
        ours = netlist.get(port, ("-", None, None, None, None))
        theirs = model.get(port, ("-", None, None, None, None))
        for column, check in ((1, "setup"), (2, "hold"), (3, "setup to a port"), (4, "hold to a port")):
            if ours[column] is None and theirs[column] is None:
                continue
            if theirs[column] is None:
                only_netlist[check].append(port)
                continue
            if ours[column] is None:
                only_model[check].append(port)
                continue
            difference = theirs[column] - ours[column]
            if port in excepted:
                print("note: %s %s %s under an exception, not judged: netlist %.2f, model %.2f (%+.2f ps)"
                      % (name, port, check, ours[column], theirs[column], difference))
                continue
            compared[check] += 1
            if check not in worst or abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port, ours[column], theirs[column])
            if difference > optimism:
                optimistic.append("%s %s %+.1f ps" % (port, check, difference))
            elif difference < -pessimism:
                pessimistic.append("%s %s %+.1f ps" % (port, check, difference))

    for check in ("setup", "hold", "setup to a port", "hold to a port"):
        if check in worst:
            difference, port, ours, theirs = worst[check]
            print("note: %s %s at %d ports, largest difference %+.2f ps at %s (netlist %.2f, model %.2f)"
                  % (name, check, compared[check], difference, port, ours, theirs))
    results.item("%s.compared" % name, bool(compared), "%d port checks" % sum(compared.values()),
                 "" if compared else "no port timed in both")
    bound = "model within +%.0f / -%.0f ps of the netlist" % (optimism, pessimism)
    results.item("%s.optimism" % name, not optimistic, "%d over +%.0f ps" % (len(optimistic), optimism),
                 "model slack above the netlist's: %s" % sample(optimistic, 3) if optimistic else "")
    results.item("%s.pessimism" % name, not pessimistic, "%d under -%.0f ps" % (len(pessimistic), pessimism),
                 "model slack below the netlist's: %s" % sample(pessimistic, 3) if pessimistic else "")
    print("note: %s bound: %s" % (name, bound))

    # What the model leaves out
    for check, ports in sorted(only_netlist.items()):
        print("note: %s left out of the model: %s at %d ports (%s)" % (name, check, len(ports), sample(ports)))
    for check, ports in sorted(only_model.items()):
        print("note: %s timed in the model only: %s at %d ports (%s)" % (name, check, len(ports), sample(ports)))
    for command in commands:
        print("note: %s exception in the hand-off SDC, which the model cannot carry: %s" % (name, command))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
