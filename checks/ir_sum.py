#!/usr/bin/env python3
"""Adds the worst static drop of the tile and of the top on each rail, since the two drops add."""

import argparse
import json
import re
import sys
import tomllib

from results import Results


def rail_drops(path):
    """Rail name to its worst drop in percent of the supply, from the ir check's drop/NET items."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("%s has no ir check" % path)
    drops = {}
    problems = []
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        figure = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not figure:
            problems.append("%s: %s" % (item["name"], item.get("text", "no text")))
            continue
        drops[rail] = float(figure.group(1))
    if problems:
        raise ValueError("%s: %s" % (path, "; ".join(problems)))
    if not drops:
        raise ValueError("%s has no drop per rail" % path)
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile and the top, summed per rail.")
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT",
                        help="a level and the report.json of its sign-off run")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    results = Results("ir_sum", arguments.pending)
    with open(arguments.targets, "rb") as handle:
        target = tomllib.load(handle)["ir_sum"]
    limit = target["max_percent"]

    reports = dict(entry.split("=", 1) for entry in arguments.report)
    drops = {}
    for level in target["levels"]:
        if level not in reports:
            results.item(level, False, "-", "no report given")
            continue
        try:
            drops[level] = rail_drops(reports[level])
        except (OSError, ValueError, KeyError) as error:
            results.item(level, False, "-", "cannot read: %s" % error)

    rails = sorted({rail for figures in drops.values() for rail in figures})
    if not rails:
        results.item("rails", False, "-", "no rail at any level")
    for rail in rails:
        parts = []
        missing = []
        for level in target["levels"]:
            if rail in drops.get(level, {}):
                parts.append("%s %.3f%%" % (level, drops[level][rail]))
            else:
                missing.append(level)
        total = sum(drops[level][rail] for level in target["levels"] if rail in drops.get(level, {}))
        figure = "%.3f%% (%s)" % (total, " + ".join(parts))
        if missing:
            results.item(rail, False, figure, "no figure for %s" % ", ".join(missing))
        else:
            results.item(rail, total <= limit, figure, "" if total <= limit else "over %.1f%%" % limit)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
