#!/usr/bin/env python3
# Append a run to the run record

import argparse
import csv
import datetime
import hashlib
import os
import subprocess
import sys

from checklist import EDITS, KINDS, RECORD_COLUMNS, RUN_NAME, TIME_FORMAT, UNRECORDED


def stop(message):
    print(f"record_run: {message}")
    sys.exit(1)


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        stop(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Append one run to the run record.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--kind", required=True)
    parser.add_argument("--layout", required=True, help="base, eco, or none for a run without a layout")
    parser.add_argument("--file", help="the routed DEF or GDS that the run wrote or read")
    parser.add_argument("--note", default="")
    parser.add_argument("--record", default="runs/record.csv")
    args = parser.parse_args()

    # Check the arguments
    if not RUN_NAME.match(args.run):
        stop(f"run name '{args.run}' is not lower case words joined by hyphens")
    if args.kind not in KINDS:
        stop(f"kind '{args.kind}' is not one of {', '.join(sorted(KINDS))}")
    layout_kinds = EDITS | {"extraction", "antenna", "signoff"}
    if args.kind in layout_kinds and (args.layout == "none" or not args.file):
        stop(f"a {args.kind} run needs a layout and the --file it ran on")

    # Check the record's header before writing to it
    try:
        with open(args.record, encoding="utf-8", newline="") as handle:
            header = next(csv.reader(handle), None)
    except OSError as error:
        stop(f"cannot read {args.record}: {error.strerror}")
    if header != RECORD_COLUMNS:
        stop(f"{args.record} does not begin with {','.join(RECORD_COLUMNS)}")

    # Hash the layout file
    digest = UNRECORDED
    if args.file:
        if not os.path.isfile(args.file):
            stop(f"no file {args.file}")
        sha = hashlib.sha256()
        with open(args.file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        digest = sha.hexdigest()

    # Take the commit, marked when tracked files differ from it
    commit = git("rev-parse", "--short=7", "HEAD")
    if commit.returncode != 0:
        stop("no git commit to record")
    commit = commit.stdout.strip()
    if git("diff", "--quiet", "HEAD", "--").returncode == 1:
        commit += "-dirty"

    now = datetime.datetime.now(datetime.timezone.utc)
    row = [args.run, args.kind, args.layout, now.strftime("%Y-%m-%d"), now.strftime(TIME_FORMAT),
           commit, args.file or UNRECORDED, digest, args.note]

    # Close a last line that lacks its newline
    with open(args.record, "rb") as handle:
        ends_open = not handle.read().endswith(b"\n")
    with open(args.record, "a", encoding="utf-8", newline="") as handle:
        if ends_open:
            handle.write("\n")
        csv.writer(handle, lineterminator="\n").writerow(row)
    print(f"record_run: appended to {args.record}: {','.join(row[:8])}")


if __name__ == "__main__":
    main()
