#!/usr/bin/env python3
"""Holds every pass-through bit of the top's netlist to two kit flops with only buffers between them."""

import argparse
import fnmatch
import sys
import tomllib

from netlist import PORT, Netlist, NetlistError
from results import Results, sample


def is_buffer(master, target):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in target["buffers"])


def follow(netlist, nets, net, source, target):
    """Loads of a net through any tree of buffers: (flop instance or port, list of problems)."""
    reached = []
    problems = []
    pending = [(net, source)]
    while pending:
        net, driver = pending.pop()
        for instance, pin in nets.get(net, []):
            if (instance, pin) == driver:
                continue
            if instance == PORT:
                reached.append(("port", pin))
                continue
            master = netlist.instances.get(instance, "?")
            if is_buffer(master, target) and pin == target["buffer_input"]:
                output = netlist.pins[instance].get(target["buffer_output"])
                if output is None:
                    problems.append("%s has no output" % instance)
                else:
                    pending.append((netlist.root(output), (instance, target["buffer_output"])))
            elif fnmatch.fnmatchcase(master, target["flop"]) and pin == target["flop_input"]:
                reached.append(("flop", instance))
            else:
                problems.append("%s (%s) on pin %s" % (instance, master, pin))
    return reached, problems


def check_bit(netlist, nets, bit, target):
    """Returns the first failing step (0 to 2) and its reason, or (3, '')."""
    input_port = "%s[%d]" % (target["input"], bit)
    output_port = "%s[%d]" % (target["output"], bit)
    flop_output = target["flop_output"]
    start = netlist.root(input_port)

    # pass_in to the first flop
    reached, problems = follow(netlist, nets, start, (PORT, input_port), target)
    if problems or len(reached) != 1 or reached[0][0] != "flop":
        return 0, "%s reaches %s" % (input_port, sample(problems + ["%s %s" % r for r in reached]) or "nothing")
    first = reached[0][1]

    # first flop's QN to the second flop
    net = netlist.pins[first].get(flop_output)
    if net is None:
        return 1, "%s has no %s" % (first, flop_output)
    reached, problems = follow(netlist, nets, netlist.root(net), (first, flop_output), target)
    if problems or len(reached) != 1 or reached[0][0] != "flop":
        return 1, "%s/%s reaches %s" % (first, flop_output, sample(problems + ["%s %s" % r for r in reached]) or "nothing")
    second = reached[0][1]

    # second flop's QN to pass_out, and to nothing else
    net = netlist.pins[second].get(flop_output)
    if net is None:
        return 2, "%s has no %s" % (second, flop_output)
    reached, problems = follow(netlist, nets, netlist.root(net), (second, flop_output), target)
    if problems or reached != [("port", output_port)]:
        return 2, "%s/%s reaches %s" % (second, flop_output, sample(problems + ["%s %s" % r for r in reached]) or "nothing")
    for flop in (first, second):
        if not netlist.pins[flop].get(target["flop_clock"]):
            return 2, "%s has no clock" % flop
    return 3, ""


def main():
    parser = argparse.ArgumentParser(description="Pass-through structure of the top's netlist.")
    parser.add_argument("--netlist", required=True, help="the top's netlist (.v) or DEF")
    parser.add_argument("--top", default="rx_cluster")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    results = Results("pass_through", arguments.pending)
    with open(arguments.targets, "rb") as handle:
        target = tomllib.load(handle)["pass_through"]

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        results.item("netlist", False, "-", "cannot read: %s" % error)
        return results.finish()
    if netlist.unparsed:
        results.item("netlist", False, "%d statements" % len(netlist.unparsed),
                     "not understood: %s" % sample(netlist.unparsed, 2))

    width = target["width"]
    ports = ["%s[%d]" % (name, bit) for name in (target["input"], target["output"]) for bit in range(width)]
    missing = [port for port in ports if port not in netlist.ports]
    results.item("ports", not missing, "%d of %d bits" % (len(ports) - len(missing), len(ports)),
                 "missing %s" % sample(missing) if missing else "")

    nets = netlist.nets()
    steps = ("input_to_first_flop", "first_to_second_flop", "second_flop_to_output")
    failures = {step: [] for step in steps}
    for bit in range(width):
        if "%s[%d]" % (target["input"], bit) not in netlist.ports:
            failures[steps[0]].append("bit %d: no port" % bit)
            continue
        step, reason = check_bit(netlist, nets, bit, target)
        if step < len(steps):
            failures[steps[step]].append("bit %d: %s" % (bit, reason))

    # A bit that fails one step is not followed further, so it counts as failed in the later steps too.
    stopped = 0
    for step in steps:
        reason = sample(failures[step], 2)
        if stopped and not failures[step]:
            reason = "%d bits stopped at an earlier step" % stopped
        stopped += len(failures[step])
        results.item(step, stopped == 0, "%d of %d bits" % (width - stopped, width), reason)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
