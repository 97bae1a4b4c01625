#!/usr/bin/env python3
"""Holds each routed level to the flow's own final report: counts of faults, and worst slack by mode and corner."""

import argparse
import contextlib
import fnmatch
import io
import math
import os
import re
import sys

from results import Results

COUNTS = (
    "unconstrained_endpoints",
    "unmatched_constraints",
    "illegal_macros",
    "unconnected_supply_pins",
    "unrouted_nets",
    "router_drc",
)
SLACKS = ("setup_wns_ps", "hold_wns_ps")

# The sign-off items that judge the same fault. A sign-off row in the pending list that names one of
# them, or its whole check, also covers the flow's figure. {mode} and {corner} are filled in.
SIGNOFF_ITEMS = {
    "unconstrained_endpoints": [("constrained", "endpoints/{mode}")],
    "unmatched_constraints": [("sdc", "read/{mode}"), ("exceptions", "paths")],
    "illegal_macros": [("macros", "inside"), ("macros", "overlap"), ("macros", "on_grid"),
                       ("placement", "legal")],
    "unconnected_supply_pins": [("grid", "pins")],
    "unrouted_nets": [("routing", "opens")],
    "router_drc": [("routing", "rules"), ("routing", "shorts")],
    "setup_wns_ps": [("slack", "setup/{mode}/{corner}"), ("slack", "output_setup/{mode}/{corner}")],
    "hold_wns_ps": [("slack", "hold/{mode}/{corner}"), ("slack", "output_hold/{mode}/{corner}")],
}

HEADING = re.compile(r"^==\s*(\S+)\s*=*\s*$")
ENTRY = re.compile(r"^(\S+)((?:\s+[^\s:]+)*)\s*:\s*(\S.*?)\s*$")


# Report reader

def read_report(path, modes, corners):
    """Section name to its figures, and the list of faults in the file's form.

    A count section gives {(): int}, a slack section {(mode, corner): float}.
    """
    sections = {}
    faults = []
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        heading = HEADING.match(text)
        if heading:
            current = heading.group(1)
            if current not in COUNTS and current not in SLACKS:
                faults.append("line %d: unknown section %s" % (number, current))
                current = None
            elif current in sections:
                faults.append("line %d: section %s given twice" % (number, current))
                current = None
            else:
                sections[current] = {}
            continue
        entry = ENTRY.match(text)
        if current is None or not entry or entry.group(1) != current:
            faults.append("line %d: not read: %s" % (number, text))
            continue
        qualifiers = tuple(entry.group(2).split())
        value = entry.group(3)
        figures = sections[current]
        if qualifiers in figures:
            faults.append("line %d: %s given twice" % (number, " ".join((current,) + qualifiers)))
        elif current in COUNTS:
            if qualifiers or not re.fullmatch(r"\d+", value):
                faults.append("line %d: %s needs one whole number: %s" % (number, current, text))
            else:
                figures[qualifiers] = int(value)
        else:
            try:
                slack = float(value)
            except ValueError:
                slack = math.nan
            if len(qualifiers) != 2 or not math.isfinite(slack):
                faults.append("line %d: %s needs a mode, a corner and a slack in ps: %s"
                              % (number, current, text))
            else:
                figures[qualifiers] = slack

    for name in COUNTS + SLACKS:
        if name not in sections:
            faults.append("no section %s" % name)
        elif name in COUNTS and () not in sections[name]:
            faults.append("section %s has no figure" % name)
        elif name in SLACKS:
            for mode in modes:
                for corner in corners:
                    if (mode, corner) not in sections[name]:
                        faults.append("section %s has no figure for %s %s" % (name, mode, corner))
    return sections, faults


# Pending list

def signoff_rows(path):
    """Keys of the sign-off rows; rows of the early check cover nothing here."""
    rows = []
    if path is None or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" not in words[0]:
                continue
            if words[0].startswith("early/"):
                continue
            rows.append(words[0])
    return rows


def covering_row(rows, level, section, mode_list, corner_list):
    """The first sign-off row that lists the fault of this section at this level, or None."""
    items = []
    for check, item in SIGNOFF_ITEMS[section]:
        for mode in mode_list:
            for corner in corner_list:
                items.append((check, item.format(mode=mode, corner=corner)))
    for key in rows:
        parts = key.split(":", 2)
        if len(parts) < 2:
            continue
        name, check = parts[0], parts[1]
        if not fnmatch.fnmatchcase(level, name):
            continue
        for item_check, item in items:
            if check != item_check:
                continue
            if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
                return key
    return None


# Judgement

def judge(results, level, path, modes, corners, rows):
    if not os.path.exists(path):
        results.item("%s.report" % level, False, "-", "no report at %s" % path)
        return
    try:
        sections, faults = read_report(path, modes, corners)
    except (OSError, UnicodeDecodeError) as error:
        results.item("%s.report" % level, False, "-", "cannot read %s: %s" % (path, error))
        return
    for fault in faults:
        results.item("%s.report" % level, False, "-", "%s: %s" % (path, fault))

    def problem(name, ok, figure, section, mode_list, corner_list, reason):
        if not ok:
            key = covering_row(rows, level, section, mode_list, corner_list)
            if key is not None:
                results.open += 1
                print("OPEN %s %s %s (listed as %s)" % (name, figure, reason, key))
                return
        results.item(name, ok, figure, reason)

    for section in COUNTS:
        count = sections.get(section, {}).get(())
        if count is None:
            continue
        problem("%s.%s" % (level, section), count == 0, str(count), section, modes, corners,
                "" if count == 0 else "found")
    for section in SLACKS:
        for (mode, corner), slack in sorted(sections.get(section, {}).items()):
            problem("%s.%s.%s.%s" % (level, section, mode, corner), slack >= 0, "%.1f ps" % slack,
                    section, [mode], [corner], "" if slack >= 0 else "negative")


def check(reports, modes, corners, pending):
    results = Results("flow_report", pending)
    rows = signoff_rows(pending)
    for level, path in reports:
        judge(results, level, path, modes, corners, rows)
    return results.finish()


# Self-test

def clean_report(modes, corners):
    lines = []
    for section in COUNTS:
        lines += ["== %s" % section, "%s: 0" % section, ""]
    for section in SLACKS:
        lines.append("== %s" % section)
        for mode in modes:
            for corner in corners:
                lines.append("%s %s %s: 12.5" % (section, mode, corner))
        lines.append("")
    return "\n".join(lines)


def cleared(text):
    """The report with every count at 0 and every negative slack at +1.0 ps, its lines kept."""
    text = re.sub(r"^(\s*(?:%s)\s*:\s*)\d+\s*$" % "|".join(COUNTS), r"\g<1>0", text, flags=re.M)
    return re.sub(r"^(\s*(?:%s)\s+\S+\s+\S+\s*:\s*)-\S+\s*$" % "|".join(SLACKS), r"\g<1>1.0", text, flags=re.M)


def selftest(base, level, modes, corners, work):
    """Each broken copy of the report must fail with the expected line, and the clean one pass."""
    os.makedirs(work, exist_ok=True)
    if base is None:
        text = clean_report(modes, corners)
        origin = "a clean report written here"
    else:
        with open(base) as handle:
            text = cleared(handle.read())
        origin = "%s, its faults cleared" % base
    empty_pending = os.path.join(work, "pending_empty")
    with open(empty_pending, "w") as handle:
        handle.write("")
    drc_pending = os.path.join(work, "pending_drc")
    with open(drc_pending, "w") as handle:
        handle.write("%s:routing:rules  router violations under study\n" % level)

    def replace_figure(source, section, qualifiers, value):
        pattern = re.compile(r"^(\s*%s%s\s*:\s*)\S.*$"
                             % (re.escape(section), "".join(r"\s+" + re.escape(q) for q in qualifiers)), re.M)
        changed, count = pattern.subn(lambda match: match.group(1) + value, source, count=1)
        return changed if count else None

    def drop_section(source, section):
        pattern = re.compile(r"^\s*==\s*%s\s*=*\s*$.*?(?=^\s*==|\Z)" % re.escape(section), re.M | re.S)
        changed, count = pattern.subn("", source, count=1)
        return changed if count else None

    def drop_line(source, section, qualifiers):
        pattern = re.compile(r"^\s*%s%s\s*:.*\n?"
                             % (re.escape(section), "".join(r"\s+" + re.escape(q) for q in qualifiers)), re.M)
        changed, count = pattern.subn("", source, count=1)
        return changed if count else None

    mode, corner = modes[0], corners[0]
    cases = [
        ("clean", text, empty_pending, 0, r"^\d+ passed, 0 failed"),
        ("drc listed", replace_figure(text, "router_drc", (), "3"), drc_pending, 0,
         r"^OPEN %s\.router_drc 3 .*listed as %s:routing:rules" % (level, level)),
        ("drc", replace_figure(text, "router_drc", (), "3"), empty_pending, 1,
         r"^FAIL %s\.router_drc 3 " % level),
        ("unrouted", replace_figure(text, "unrouted_nets", (), "1"), empty_pending, 1,
         r"^FAIL %s\.unrouted_nets 1 " % level),
        ("setup", replace_figure(text, "setup_wns_ps", (mode, corner), "-4.2"), empty_pending, 1,
         r"^FAIL %s\.setup_wns_ps\.%s\.%s -4\.2 ps" % (level, mode, corner)),
        ("hold", replace_figure(text, "hold_wns_ps", (mode, corners[-1]), "-0.3"), drc_pending, 1,
         r"^FAIL %s\.hold_wns_ps\.%s\.%s -0\.3 ps" % (level, mode, corners[-1])),
        ("garbled", replace_figure(text, "illegal_macros", (), "none"), empty_pending, 1,
         r"^FAIL %s\.report .*illegal_macros needs one whole number" % level),
        ("no corner", drop_line(text, "hold_wns_ps", (modes[-1], corners[-1])), empty_pending, 1,
         r"^FAIL %s\.report .*hold_wns_ps has no figure for %s %s" % (level, modes[-1], corners[-1])),
        ("stray line", text + "\nrouter violations 0\n", empty_pending, 1,
         r"^FAIL %s\.report .*not read: router violations 0" % level),
        ("missing", None, empty_pending, 1, r"^FAIL %s\.report - no report at " % level),
    ]
    for section in COUNTS + SLACKS:
        cases.append(("no " + section, drop_section(text, section), empty_pending, 1,
                      r"^FAIL %s\.report .*no section %s$" % (level, section)))

    passed = failed = 0
    print("flow report self-test on %s" % origin)
    for name, broken, pending, expected, pattern in cases:
        path = os.path.join(work, "final_checks_%s.rpt" % re.sub(r"\W+", "_", name))
        if os.path.exists(path):
            os.remove(path)
        if broken is None and name != "missing":
            failed += 1
            print("FAIL selftest %s - nothing in the report to break" % name)
            continue
        if broken is not None:
            with open(path, "w") as handle:
                handle.write(broken)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = check([(level, path)], modes, corners, pending)
        lines = output.getvalue().splitlines()
        caught = [line for line in lines if re.search(pattern, line)]
        if status == expected and caught:
            passed += 1
            print("PASS selftest %s: exit %d, %s" % (name, status, caught[0]))
        else:
            failed += 1
            print("FAIL selftest %s - exit %d, expected %d with a line like %s" % (name, status, expected, pattern))
            for line in lines:
                print("    " + line)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="The flow's final report of each routed level.")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level and its final_checks.rpt")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--pending", help="the pending list (signoff/pending)")
    parser.add_argument("--selftest", metavar="FOLDER",
                        help="break copies of the first report in FOLDER and require each to fail")
    arguments = parser.parse_args()

    modes = arguments.modes.replace(",", " ").split()
    corners = arguments.corners.replace(",", " ").split()
    reports = [tuple(entry.split("=", 1)) for entry in arguments.report]
    if any(len(entry) != 2 for entry in reports):
        parser.error("--report takes LEVEL=REPORT")

    if arguments.selftest:
        if not reports:
            return selftest(None, "rx_cluster", modes, corners, arguments.selftest)
        level, path = reports[0]
        if not os.path.exists(path):
            print("FAIL selftest - no report to break at %s" % path)
            print("0 passed, 1 failed")
            return 1
        return selftest(path, level, modes, corners, arguments.selftest)

    if not reports:
        parser.error("give at least one --report")
    return check(reports, modes, corners, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
