#!/usr/bin/env python3
"""Worst paths of each mode from the sign-off timing reports"""

import argparse
import os
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))")


def fail(message):
    sys.exit(f"paths: error: {message}")


def parse_path(text, source):
    lines = text.splitlines()
    path = {"stages": [], "wires": []}
    for key, label in (("start", "Startpoint"), ("end", "Endpoint"), ("group", "Path Group"), ("type", "Path Type")):
        match = re.search(rf"^{label}: (.+)$", text, re.M)
        if not match:
            fail(f"{source}: a path without '{label}'")
        path[key] = match.group(1).strip()
    path["end_note"] = ""
    match = re.search(r"^Endpoint: .+\n\s+\((.+)\)", text, re.M)
    if match:
        path["end_note"] = match.group(1)
    path["start_name"] = path["start"].split()[0]
    path["end_name"] = path["end"].split()[0]
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
    if not slack or not arrival:
        fail(f"{source}: the path to {path['end_name']} has no slack or arrival")
    path["slack"] = float(slack.group(1))
    path["arrival"] = float(arrival.group(1))

    # Launch half up to the arrival, capture half after it
    split = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    launch_edge = capture_edge = None
    launch_pin_time = None
    previous_time = None
    for line in lines[:split]:
        edge = CLOCK_EDGE.match(line)
        if edge:
            launch_edge = (edge.group(3), float(edge.group(2)))
            continue
        value = VALUE.match(line)
        if value and value.group(3).startswith("input external delay"):
            path["input_delay"] = float(value.group(1))
        match = LINE.match(line)
        if not match:
            continue
        fanout, delay, time, pin, cell = match.group(1), float(match.group(4)), float(match.group(5)), match.group(7), match.group(8)
        if pin.startswith(path["start_name"] + "/") and launch_pin_time is None and pin.endswith(("/CLK", "/GATE_N", "/A_CLK", "/B_CLK")):
            launch_pin_time = time
            previous_time = time
            continue
        if launch_pin_time is None and "input port" not in path["start"]:
            continue
        if cell in ("in", "out"):
            previous_time = time
            continue
        if fanout is not None:
            path["stages"].append((delay, pin.rsplit("/", 1)[0], cell, float(match.group(2))))
        elif previous_time is not None:
            path["wires"].append((delay, pin))
        previous_time = time
    if launch_edge is None and "max_delay" not in text and "min_delay" not in text:
        fail(f"{source}: the path to {path['end_name']} has no launch clock")
    path["launch_clock"] = launch_edge[0] if launch_edge else "none"
    path["launch_latency"] = (launch_pin_time - launch_edge[1]) if (launch_pin_time is not None and launch_edge) else None
    path["launch_time"] = launch_pin_time if launch_pin_time is not None else (launch_edge[1] if launch_edge else 0.0)

    capture_pin_time = None
    path["check"] = None
    for line in lines[split + 1:]:
        edge = CLOCK_EDGE.match(line)
        if edge and capture_edge is None:
            capture_edge = (edge.group(3), float(edge.group(2)))
            continue
        match = LINE.match(line)
        if match and match.group(7).startswith(path["end_name"] + "/"):
            capture_pin_time = float(match.group(5))
            continue
        value = VALUE.match(line)
        if value and value.group(3).startswith("library "):
            # A setup or recovery time is subtracted from the capture edge
            sign = -1.0 if path["type"] == "max" else 1.0
            path["check"] = (value.group(3), sign * float(value.group(1)))
        elif value and value.group(3) in ("max_delay", "min_delay"):
            path["check"] = (value.group(3), float(value.group(1)))
        elif value and value.group(3) == "output external delay":
            path["check"] = ("output external delay", float(value.group(1)))
        if "data required time" in line:
            break
    path["capture_clock"] = capture_edge[0] if capture_edge else "none"
    path["capture_latency"] = (capture_pin_time - capture_edge[1]) if (capture_pin_time is not None and capture_edge) else None
    return path


def read_report(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    text = open(path).read()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = [parse_path(block, path) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        fail(f"no paths in {path}")
    return paths


def worst_from_facts(path, side):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "worst" and len(words) >= 3 and words[1] == side:
                return float(words[2])
    fail(f"{path} gives no worst {side} slack")


def describe(path):
    parts = []
    if path["launch_latency"] is not None:
        parts.append(f"launch {path['launch_clock']} at {path['launch_latency']:.2f}")
    elif "input_delay" in path:
        parts.append(f"input delay {path['input_delay']:.2f} on {path['launch_clock']}")
    data = path["arrival"] - path["launch_time"]
    stages = path["stages"]
    text = f"{len(stages)} cells in {data:.2f}"
    biggest = sorted(stages, reverse=True)[:2]
    if biggest:
        text += ", largest " + " and ".join(f"{cell.replace('sg13g2_', '')} {delay:.2f}" for delay, _, cell, _ in biggest)
    parts.append(text)
    if stages:
        heaviest = max(stages, key=lambda stage: stage[3])
        parts.append(f"heaviest net {heaviest[3]:.0f} fF on {heaviest[2].replace('sg13g2_', '')}")
    if path["wires"]:
        parts.append(f"wires {sum(delay for delay, _ in path['wires']):.2f}")
    if path["capture_latency"] is not None:
        parts.append(f"capture {path['capture_clock']} at {path['capture_latency']:.2f}")
    if path["check"]:
        parts.append(f"{path['check'][0].replace('library ', '')} {path['check'][1]:.2f}")
    return "; ".join(parts)


def show(paths, label, count):
    seen = set()
    for path in paths:
        if path["end_name"] in seen:
            continue
        seen.add(path["end_name"])
        print(f"paths: {label} {len(seen)} slack {path['slack']:.3f} ns, group {path['group']}, "
              f"from {path['start_name']} to {path['end_name']}")
        print(f"paths:   {describe(path)}")
        if len(seen) == count:
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", help="the sign-off run's timing folder")
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--setup-corner")
    parser.add_argument("--hold-corner")
    parser.add_argument("--report", help="one timing report alone, without the run's worst slacks")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    if args.report:
        print(f"paths: reading {args.report}")
        show(sorted(read_report(args.report), key=lambda p: p["slack"]), os.path.basename(args.report), args.count)
        return
    if not (args.timing and args.modes and args.setup_corner and args.hold_corner):
        fail("give --report, or --timing with --modes, --setup-corner and --hold-corner")
    for side, corner, report in (("max", args.setup_corner, "setup"), ("min", args.hold_corner, "hold")):
        for mode in args.modes:
            folder = os.path.join(args.timing, mode, corner)
            print(f"paths: reading {folder}/{report}.rpt")
            paths = sorted(read_report(os.path.join(folder, f"{report}.rpt")), key=lambda p: p["slack"])
            worst = worst_from_facts(os.path.join(folder, "sta.tsv"), side)
            if abs(paths[0]["slack"] - worst) > 5e-4:
                fail(f"{folder}: the report's worst {report} slack {paths[0]['slack']:.4f} ns is not the run's {worst:.4f} ns")
            show(paths, f"{report} {mode} {corner}", args.count)


if __name__ == "__main__":
    main()
