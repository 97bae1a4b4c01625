#!/usr/bin/env python3
"""Decode and pass-through latency of the top bench, gathered from every run's log."""

import argparse
import glob
import os
import re
import sys
import tomllib

from results import Results, sample

LANE = re.compile(r"LATENCY lane=(\d+) codewords=(\d+) least=(\S+) greatest=(\S+)$")
PASS_THROUGH = re.compile(r"LATENCY pass_through transfers=(\d+) least=(\S+) greatest=(\S+)$")


def cycles(text, count):
    """A latency figure, or None where nothing was measured ("-" with a count of 0)."""
    if re.fullmatch(r"\d+", text):
        return int(text)
    if count == 0 and text == "-":
        return None
    raise ValueError(text)


def read_run(path):
    """The LATENCY lines of one run: {lane: (count, least, greatest)} and the pass-through's triple."""
    lanes = {}
    passing = None
    problems = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line.startswith("LATENCY"):
                continue
            try:
                lane = LANE.match(line)
                through = PASS_THROUGH.match(line)
                if lane:
                    count = int(lane.group(2))
                    key = int(lane.group(1))
                    if key in lanes:
                        raise ValueError("lane %d again" % key)
                    lanes[key] = (count, cycles(lane.group(3), count), cycles(lane.group(4), count))
                elif through:
                    count = int(through.group(1))
                    if passing is not None:
                        raise ValueError("pass_through again")
                    passing = (count, cycles(through.group(2), count), cycles(through.group(3), count))
                else:
                    raise ValueError("unknown form")
            except ValueError as error:
                problems.append("line %d does not parse (%s): %s" % (number, error, line))
    return lanes, passing, problems


def merge(total, figures):
    count, least, greatest = figures
    if count == 0:
        return total
    if total is None:
        return list(figures)
    return [total[0] + count, min(total[1], least), max(total[2], greatest)]


def collect(logs, decode, passing, results):
    lanes = {}
    through = None
    runs = []
    for path in logs:
        name = re.sub(r"^run\.|\.log$", "", os.path.basename(path))
        run_lanes, run_passing, problems = read_run(path)
        for problem in problems:
            results.item("parse.%s" % name, False, "-", problem)
        if not run_lanes and run_passing is None:
            if not problems:
                results.item("lines.%s" % name, False, "-", "no LATENCY line in %s" % path)
            continue
        missing = []
        if not run_lanes:
            missing.append("no lane line")
        if run_passing is None:
            missing.append("no pass_through line")
        if missing:
            results.item("lines.%s" % name, False, "-", "%s in %s" % (" and ".join(missing), path))
            continue

        off = []
        for lane, figures in sorted(run_lanes.items()):
            if figures[0] and (figures[1] != decode or figures[2] != decode):
                off.append("lane %d %s to %s" % (lane, figures[1], figures[2]))
            lanes[lane] = merge(lanes.get(lane), figures)
        if run_passing[0] and (run_passing[1] != passing or run_passing[2] != passing):
            off.append("pass-through %s to %s" % (run_passing[1], run_passing[2]))
        through = merge(through, run_passing)
        figure = "%d codewords, %d transfers" % (sum(f[0] for f in run_lanes.values()), run_passing[0])
        results.item("run.%s" % name, not off, figure, "latency %s cycles" % sample(off) if off else "")
        runs.append(name)
    return lanes, through, runs


def write_report(path, lanes, through, runs, decode, passing):
    with open(path, "w") as handle:
        handle.write("Latency of the top bench over %d runs (%s), in core clock cycles\n" % (len(runs), sample(runs, 3)))
        handle.write("Specified: decode %d cycles for every codeword, pass-through %d cycles\n\n" % (decode, passing))
        handle.write("%-14s %10s %6s %9s\n" % ("path", "codewords", "least", "greatest"))
        for lane, (count, least, greatest) in sorted(lanes.items()):
            handle.write("%-14s %10d %6d %9d\n" % ("lane %d" % lane, count, least, greatest))
        handle.write("\n%-14s %10s %6s %9s\n" % ("path", "transfers", "least", "greatest"))
        handle.write("%-14s %10d %6d %9d\n" % ("pass-through", through[0], through[1], through[2]))


def main():
    parser = argparse.ArgumentParser(description="Latency lines of the top bench's run logs, gathered and judged.")
    parser.add_argument("--logs", required=True, help="glob of the bench's run logs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    results = Results("latency", arguments.pending)
    with open(arguments.targets, "rb") as handle:
        target = tomllib.load(handle)["latency"]
    decode = target["decode_cycles"]
    passing = target["pass_through_cycles"]

    logs = sorted(glob.glob(arguments.logs))
    if not logs:
        results.item("logs", False, "-", "no run log matches %s" % arguments.logs)
        return results.finish()
    lanes, through, runs = collect(logs, decode, passing, results)

    # Every lane and the pass-through measured somewhere
    unmeasured = sorted("lane %d" % lane for lane, total in lanes.items() if total is None)
    if not lanes:
        unmeasured.append("every lane")
    if through is None:
        unmeasured.append("the pass-through")
    if runs:
        figure = "%d lanes over %d runs" % (len(lanes), len(runs))
        results.item("measured", not unmeasured, figure,
                     "no codeword or transfer measured for %s" % sample(unmeasured) if unmeasured else "")

    if results.failed == 0 and results.open == 0:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        write_report(arguments.report, lanes, through, runs, decode, passing)
        print("note: table in %s" % arguments.report)
    elif os.path.exists(arguments.report):
        os.remove(arguments.report)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
