#!/usr/bin/env python3
"""Share of SLVT cells in each level, and in all levels with the tile counted once per lane."""

import argparse
import fnmatch
import sys
import tomllib

from netlist import Netlist, NetlistError
from results import Results, sample


def count(netlist, target):
    """(logic cells, SLVT cells, tile instances, masters outside the kit)."""
    cells = 0
    slvt = 0
    tiles = 0
    others = set()
    for master in netlist.instances.values():
        if master == target["tile"]:
            tiles += 1
        elif not any(fnmatch.fnmatchcase(master, pattern) for pattern in target["kit_cells"]):
            others.add(master)
        elif not any(fnmatch.fnmatchcase(master, pattern) for pattern in target["physical_cells"]):
            cells += 1
            if master.endswith(target["flavour_suffix"]):
                slvt += 1
    return cells, slvt, tiles, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level and of all levels.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level and its netlist (.v) or DEF; the tile first, then the top")
    parser.add_argument("--top", required=True, help="the level that holds the tiles")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    results = Results("slvt_share", arguments.pending)
    with open(arguments.targets, "rb") as handle:
        target = tomllib.load(handle)["slvt_share"]
    limit = target["max_percent"]

    counts = {}
    for entry in arguments.level:
        level, _, path = entry.partition("=")
        try:
            netlist = Netlist(path, level)
        except (OSError, NetlistError) as error:
            results.item(level, False, "-", "cannot read: %s" % error)
            continue
        if netlist.unparsed:
            results.item(level, False, "-", "%d statements not understood: %s"
                         % (len(netlist.unparsed), sample(netlist.unparsed, 2)))
            continue
        cells, slvt, tiles, others = count(netlist, target)
        counts[level] = (cells, slvt, tiles)
        if cells == 0:
            results.item(level, False, "0 cells", "no kit cells in %s" % path)
            continue
        share = 100.0 * slvt / cells
        figure = "%.2f%% (%d of %d cells)" % (share, slvt, cells)
        results.item(level, share <= limit, figure, "" if share <= limit else "over %.0f%%" % limit)
        if others and level != arguments.top:
            print("note: %s holds cells outside the kit, not counted: %s" % (level, sample(sorted(others))))

    # all levels, each tile's cells once per instance at the top
    tile = target["tile"]
    if arguments.top not in counts or tile not in counts:
        results.item("all_levels", False, "-", "needs both %s and %s" % (tile, arguments.top))
        return results.finish()
    lanes = counts[arguments.top][2]
    if lanes == 0:
        results.item("all_levels", False, "-", "%s holds no %s" % (arguments.top, tile))
        return results.finish()
    cells = counts[arguments.top][0] + lanes * counts[tile][0]
    slvt = counts[arguments.top][1] + lanes * counts[tile][1]
    share = 100.0 * slvt / cells
    figure = "%.2f%% (%d of %d cells, %d tiles)" % (share, slvt, cells, lanes)
    results.item("all_levels", share <= limit, figure, "" if share <= limit else "over %.0f%%" % limit)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
