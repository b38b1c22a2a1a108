#!/usr/bin/env python3
# Release checklist check

import argparse
import csv
import datetime
import re
import sys

COLUMNS = ["ID", "Line", "Limit", "Owner", "Date", "Run", "State", "Evidence"]
OWNERS = {"physical design", "verification", "test", "design"}
STATES = ["closed", "open", "listed"]

RECORD_COLUMNS = ["run", "kind", "layout", "date", "time_utc", "commit", "file", "sha256", "note"]
EDITS = {"route", "eco-route", "fill"}
KINDS = EDITS | {"synthesis", "function", "place", "cts", "check",
                 "extraction", "antenna", "signoff", "signoff-partial"}

# A whole sign-off run extracts and checks antennas itself
CHECK_KINDS = {"extraction": {"extraction", "signoff"}, "antenna": {"antenna", "signoff"}}

UNRECORDED = "unrecorded"
RUN_NAME = re.compile(r"[a-z0-9][a-z0-9-]*$")
TIME_FORMAT = "%Y-%m-%dT%H:%M:%SZ"


def fail_read(message):
    print(f"checklist: cannot read {message}")
    sys.exit(1)


def parse_date(text):
    try:
        return datetime.date.fromisoformat(text) if re.fullmatch(r"\d{4}-\d{2}-\d{2}", text) else None
    except ValueError:
        return None


def parse_time(text):
    try:
        return datetime.datetime.strptime(text, TIME_FORMAT)
    except ValueError:
        return None


def read_checklist(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail_read(f"{path}: {error.strerror}")

    rows = []
    tables = 0
    number = 0
    while number < len(lines):
        if not lines[number].startswith(".. csv-table::"):
            number += 1
            continue
        tables += 1
        title = lines[number][len(".. csv-table::"):].strip()
        number += 1

        # Skip the options and the blank line after them
        while number < len(lines) and lines[number].strip().startswith(":"):
            number += 1
        while number < len(lines) and not lines[number].strip():
            number += 1

        # Take the indented body, one row a line
        body = []
        while number < len(lines) and (lines[number].startswith("   ") or not lines[number].strip()):
            if lines[number].strip():
                body.append((number + 1, lines[number].strip()))
            number += 1
        if not body:
            fail_read(f"{path}: table '{title}' has no rows")

        header = next(csv.reader([body[0][1]], skipinitialspace=True))
        if header != COLUMNS:
            fail_read(f"{path}:{body[0][0]}: table '{title}' has columns {header}, not {COLUMNS}")
        for line_number, text in body[1:]:
            fields = next(csv.reader([text], skipinitialspace=True))
            if len(fields) != len(COLUMNS):
                fail_read(f"{path}:{line_number}: {len(fields)} fields where {len(COLUMNS)} are due")
            row = {name: value.strip() for name, value in zip(COLUMNS, fields)}
            row["line"] = line_number
            row["table"] = title
            rows.append(row)

    if not tables:
        fail_read(f"{path}: no csv-table")
    return rows, tables


def read_record(path, faults):
    try:
        with open(path, encoding="utf-8", newline="") as handle:
            records = list(csv.reader(handle))
    except OSError as error:
        fail_read(f"{path}: {error.strerror}")
    if not records or records[0] != RECORD_COLUMNS:
        fail_read(f"{path}: the first line must be {','.join(RECORD_COLUMNS)}")

    rows = []
    for number, fields in enumerate(records[1:], start=2):
        if len(fields) != len(RECORD_COLUMNS):
            fail_read(f"{path}:{number}: {len(fields)} fields where {len(RECORD_COLUMNS)} are due")
        row = dict(zip(RECORD_COLUMNS, (field.strip() for field in fields)))
        row["row"] = number
        where = f"record line {number}"

        # Check each field
        for name in RECORD_COLUMNS[:-1]:
            if not row[name]:
                faults.append(("record", f"{where}: no {name}"))
        if row["run"] and not RUN_NAME.match(row["run"]):
            faults.append(("record", f"{where}: run name '{row['run']}' is not lower case words joined by hyphens"))
        if row["kind"] and row["kind"] not in KINDS:
            faults.append(("record", f"{where}: kind '{row['kind']}' is not one of {', '.join(sorted(KINDS))}"))
        row["day"] = parse_date(row["date"])
        if row["date"] and not row["day"]:
            faults.append(("record", f"{where}: date '{row['date']}' is not YYYY-MM-DD"))
        row["time"] = None
        if row["time_utc"] and row["time_utc"] != UNRECORDED:
            row["time"] = parse_time(row["time_utc"])
            if not row["time"]:
                faults.append(("record", f"{where}: time '{row['time_utc']}' is neither YYYY-MM-DDTHH:MM:SSZ nor {UNRECORDED}"))
            elif row["day"] and row["time"].date() != row["day"]:
                faults.append(("record", f"{where}: time {row['time_utc']} is not on its date {row['date']}"))
        if row["sha256"] and row["sha256"] != UNRECORDED and not re.fullmatch(r"[0-9a-f]{64}", row["sha256"]):
            faults.append(("record", f"{where}: sha256 '{row['sha256']}' is not 64 hex digits"))
        if row["kind"] in EDITS | {"extraction", "antenna", "signoff"} and row["layout"] == "none":
            faults.append(("record", f"{where}: a {row['kind']} run needs a layout"))
        rows.append(row)
    return rows


def check_order(records, faults):
    latest_day = None
    latest_time = None
    for row in records:
        if row["day"]:
            if latest_day and row["day"] < latest_day[0]:
                faults.append(("order", f"record line {row['row']} ({row['date']}) lies below line {latest_day[1]} ({latest_day[0]}), but rows must be appended in time order"))
            else:
                latest_day = (row["day"], row["row"])
        if row["time"]:
            if latest_time and row["time"] < latest_time[0]:
                faults.append(("order", f"record line {row['row']} ({row['time_utc']}) lies below line {latest_time[1]} ({latest_time[0].strftime(TIME_FORMAT)}), but rows must be appended in time order"))
            else:
                latest_time = (row["time"], row["row"])


def describe(row):
    return f"line {row['row']}, {row['run']} {row['kind']}, {row['time_utc'] if row['time'] else row['date']}"


def check_fresh(records, faults):
    layouts = []
    for row in records:
        if row["layout"] not in layouts and row["layout"] != "none":
            layouts.append(row["layout"])

    for layout in layouts:
        rows = [row for row in records if row["layout"] == layout]
        edits = [row for row in rows if row["kind"] in EDITS]
        if not edits:
            print(f"checklist: layout {layout}: no routing edit recorded")
            continue
        last_edit = edits[-1]
        def_edits = [row for row in edits if row["file"].endswith(".def") and row["sha256"] != UNRECORDED]

        # Rows are in time order, so the newest run is the lowest line
        for check, kinds in CHECK_KINDS.items():
            runs = [row for row in rows if row["kind"] in kinds]
            if not runs:
                faults.append(("stale", f"layout {layout}: no {check} run, and its last routing edit is {describe(last_edit)}"))
                continue
            newest = runs[-1]
            if newest["row"] < last_edit["row"]:
                faults.append(("stale", f"layout {layout}: newest {check} run ({describe(newest)}) predates the last routing edit ({describe(last_edit)})"))
                continue
            print(f"checklist: layout {layout}: {check} ({describe(newest)}) is newer than the last routing edit ({describe(last_edit)})")

            # Where both hashes are known, the check must have read the edited DEF
            if def_edits and newest["file"].endswith(".def") and newest["sha256"] != UNRECORDED:
                edited = def_edits[-1]
                if newest["sha256"] != edited["sha256"]:
                    faults.append(("database", f"layout {layout}: newest {check} run ({describe(newest)}) read DEF {newest['sha256'][:12]}, but the last routing edit with a DEF ({describe(edited)}) wrote {edited['sha256'][:12]}"))


def check_rows(rows, records, release, faults):
    runs = {row["run"] for row in records}
    first_day = {}
    for row in records:
        if row["day"] and row["run"] not in first_day:
            first_day[row["run"]] = row["day"]

    seen = {}
    for row in rows:
        where = f"line {row['ID'] or '(no ID)'} ({row['table']}, checklist line {row['line']})"
        if not row["ID"]:
            faults.append(("field", f"{where}: no ID"))
        elif row["ID"] in seen:
            faults.append(("field", f"{where}: ID also used at checklist line {seen[row['ID']]}"))
        else:
            seen[row["ID"]] = row["line"]
        if not row["Line"]:
            faults.append(("field", f"{where}: no text"))

        # Owner, date, run and state
        if not row["Owner"]:
            faults.append(("owner", f"{where}: no owner"))
        elif row["Owner"] not in OWNERS:
            faults.append(("owner", f"{where}: owner '{row['Owner']}' is not one of {', '.join(sorted(OWNERS))}"))
        day = parse_date(row["Date"])
        if not row["Date"]:
            faults.append(("date", f"{where}: no date"))
        elif not day:
            faults.append(("date", f"{where}: date '{row['Date']}' is not YYYY-MM-DD"))
        if not row["Run"]:
            faults.append(("run", f"{where}: no run"))
        elif row["Run"] not in runs:
            faults.append(("run", f"{where}: run '{row['Run']}' is not in the run record"))
        elif day and row["Run"] in first_day and day < first_day[row["Run"]]:
            faults.append(("date", f"{where}: dated {row['Date']}, before run {row['Run']} was first recorded ({first_day[row['Run']]})"))
        if not row["State"]:
            faults.append(("state", f"{where}: no state"))
        elif row["State"] not in STATES:
            faults.append(("state", f"{where}: state '{row['State']}' is not one of {', '.join(STATES)}"))
        elif row["State"] == "listed" and not row["Evidence"]:
            faults.append(("reason", f"{where}: listed with no reason"))
        elif row["State"] == "open" and release:
            faults.append(("release", f"{where}: still open"))


def main():
    parser = argparse.ArgumentParser(description="Check the release checklist against the run record.")
    parser.add_argument("--checklist", default="doc/checklist.rst")
    parser.add_argument("--record", default="runs/record.csv")
    parser.add_argument("--release", action="store_true", help="also fail on any open line")
    args = parser.parse_args()

    faults = []
    print(f"checklist: reading {args.checklist}")
    rows, tables = read_checklist(args.checklist)
    print(f"checklist: {len(rows)} lines in {tables} table{'s' if tables != 1 else ''}")

    print(f"checklist: reading {args.record}")
    records = read_record(args.record, faults)
    print(f"checklist: {len(records)} record rows of {len({row['run'] for row in records})} runs")

    check_order(records, faults)
    check_fresh(records, faults)
    check_rows(rows, records, args.release, faults)

    for reason, detail in faults:
        print(f"checklist: FAIL {reason}: {detail}")

    counts = ", ".join(f"{sum(row['State'] == state for row in rows)} {state}" for state in STATES)
    mode = "release " if args.release else ""
    if faults:
        print(f"checklist: {mode}FAIL with {len(faults)} fault{'s' if len(faults) != 1 else ''} in {len(rows)} lines ({counts})")
        sys.exit(1)
    print(f"checklist: {mode}PASS, {len(rows)} lines ({counts})")


if __name__ == "__main__":
    main()
