#!/usr/bin/env python3
"""Manifest of the hand-off views: every file with its size and sha256, the checkout and the sign-off runs."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def signoff_lines(level, report_path, hashes):
    """What the level's sign-off report says, and which views are the very files it judged."""
    if not os.path.exists(report_path):
        return ["%s: no sign-off report at %s, so no sign-off run is known for this database" % (level, report_path)]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return ["%s: the sign-off report %s cannot be read (%s)" % (level, report_path, error)]
    lines = ["%s: sign-off report %s, verdict %s, version %s, file written %s (the report holds no time of its own)"
             % (level, report_path, report.get("verdict", "none"), report.get("version", "none"),
                utc(os.path.getmtime(report_path)))]
    inputs = report.get("inputs", {})
    judged = sorted(view for view, value in hashes.items() if value in inputs.values())
    built = sorted(name for name in inputs if name.startswith("build/"))
    lines.append("%s: views that are byte for byte inputs of that run: %s"
                 % (level, ", ".join(os.path.relpath(view, os.path.dirname(os.path.dirname(view))) for view in judged)
                    or "none"))
    lines.append("%s: build inputs of that run: %s" % (level, ", ".join(built) or "none"))
    log = os.path.join(os.path.dirname(report_path) + ".log")
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            verdicts = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        if verdicts:
            lines.append("%s: last line of the run's log: %s" % (level, verdicts[-1]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views.")
    parser.add_argument("--views", required=True, help="folder with one subfolder of views per level")
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=REPORT",
                        help="a level and the report.json of its sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="files under VIEWS that belong in the manifest")
    arguments = parser.parse_args()

    levels = dict(entry.split("=", 1) for entry in arguments.level)
    rows = []
    hashes = {}
    for level in levels:
        folder = os.path.join(arguments.views, level)
        if not os.path.isdir(folder):
            print("FAIL manifest: no folder %s" % folder)
            return 1
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                hashes[path] = digest(path)
                rows.append((hashes[path], os.path.getsize(path), os.path.relpath(path, arguments.views)))

    try:
        commit = git("rev-parse", "HEAD")
        changes = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        print("FAIL manifest: no git checkout here (%s)" % error)
        return 1
    if changes:
        tree = "not clean: %d tracked files differ from the commit" % len(changes.splitlines())
    else:
        tree = "clean"

    lines = ["Hand-off views of the receive cluster, written by flow/common/views_manifest.py",
             "",
             "commit: %s, tree %s" % (commit, tree),
             "written: %s" % utc(datetime.datetime.now().timestamp()),
             ""]
    for level, report in levels.items():
        lines.extend(signoff_lines(level, report, hashes))
    missing = [name for name in arguments.expect if not os.path.isfile(os.path.join(arguments.views, name))]
    if missing:
        lines.append("missing from the views: %s" % ", ".join(missing))
    lines.extend(["", "%-64s %12s  %s" % ("sha256", "bytes", "file")])
    lines.extend("%s %12d  %s" % row for row in rows)

    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print("PASS manifest: %d files in %s" % (len(rows), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
