#!/usr/bin/env python3
"""Placed layout against the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict, deque

# Pad side of every signal port, as the interface specifies it
PORT_SIDES = {}
for channel, side in ((0, "west"), (1, "west"), (2, "south"), (3, "south")):
    PORT_SIDES[f"adc{channel}_clk"] = side
    for bit in range(5):
        PORT_SIDES[f"adc{channel}_d[{bit}]"] = side
for name in ["rec_clk", "rec_valid", "pps"] + [f"rec_data[{b}]" for b in range(8)] + [f"mon[{b}]" for b in range(4)]:
    PORT_SIDES[name] = "east"
for name in ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "test_mode", "scan_en"]:
    PORT_SIDES[name] = "north"
for bit in range(8):
    PORT_SIDES[f"scan_in[{bit}]"] = "north"
    PORT_SIDES[f"scan_out[{bit}]"] = "north"

# Supply pads on each side
SUPPLY_SIDES = {
    "sg13g2_IOPadVdd": {"west": 2, "south": 2, "east": 2},
    "sg13g2_IOPadVss": {"west": 2, "south": 2, "east": 2},
    "sg13g2_IOPadIOVdd": {"north": 1, "west": 2, "south": 2, "east": 1},
    "sg13g2_IOPadIOVss": {"north": 1, "west": 2, "south": 1, "east": 2},
}

FLAT = {"N", "S", "FN", "FS"}
UPRIGHT = {"W", "E", "FW", "FE"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_df")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")
LOCKUPS = re.compile(r"^sg13g2_dll")


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    layout = {"components": {}, "blockages": [], "pins": {}, "nets": {}, "rows": [], "wires": []}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        layout["rows"].append((x / units, y / units, (x + count * step) / units))
    text = re.sub(r"^(\s*END [A-Z]+)\s*$", r"\1 ;", text, flags=re.M)
    statements = re.split(r";\s*\n", text)
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) >= 2 and words[1].isdigit():
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                layout["components"][name] = {
                    "master": master, "status": place.group(1),
                    "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                    "orient": place.group(4)}
            else:
                layout["components"][name] = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
        elif section == "PINS":
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            layout["pins"][unescape(words[1])] = layers
        elif section == "BLOCKAGES":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            box = [int(v) / units for v in rect.groups()]
            layer = re.search(r"LAYER (\S+)", statement)
            partial = re.search(r"PARTIAL (\S+)", statement)
            layout["blockages"].append({
                "layer": layer.group(1) if layer else None,
                "partial": float(partial.group(1)) if partial else None,
                "box": box})
        elif section in ("NETS", "SPECIALNETS"):
            name = unescape(words[1])
            head = statement.split("+")[0]
            terminals = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if terminals and terminals[0][0] != "*":
                layout["nets"].setdefault(name, [])
                layout["nets"][name] += [t for t in terminals if t not in layout["nets"][name]]
            if section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                    layout["wires"].append((name, layer))
    return layout


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check_layout: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def overlap(a, b):
    # Abutting boxes do not overlap, whatever the rounding of their sums
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_spares(components, boxes, masters, layout, settings, report, reserve):
    # Every flop needs a whole spare group within reach. A group is whole while
    # each of its cells is there and every input but the clock is on a tie net.
    reach = float(settings["SPARE_REACH"])
    tie_master = settings["SPARE_TIE_CELL"]
    pin_net = {}
    tied = set()
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            if components.get(inst, {}).get("master") == tie_master:
                tied.add(net)
    members = defaultdict(list)
    for name in components:
        match = re.match(r"^spare_(\d+)_\d+$", name)
        if match:
            members[match.group(1)].append(name)
    expected = len(settings["SPARE_CELLS"].split())

    def is_flop(name):
        master = components[name]["master"]
        return bool(SCAN_FLOPS.match(master) or PLAIN_FLOPS.match(master))

    def untied(name):
        pins = masters.get(components[name]["master"], {}).get("pins", {})
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT" and pin != "CLK"]
        return [pin for pin in inputs if pin_net.get((name, pin)) not in tied]

    groups, broken = {}, []
    for group, names in members.items():
        loose = [f"{name}/{pin}" for name in names for pin in untied(name)]
        if len(names) == expected and not loose:
            groups[group] = [centre(boxes[name]) for name in names]
        else:
            broken.append((group, loose[0] if loose else f"{len(names)} cells"))

    # A reconnected spare flop counts as a flop
    flops = [name for name in components if is_flop(name)
             and (not name.startswith("spare_") or untied(name))]
    points = {name: centre(boxes[name]) for name in flops}

    def farthest(groups, points):
        worst, worst_flop = 0.0, None
        for name, (x, y) in points.items():
            distance = min((max(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in cells)
                            for cells in groups.values()), default=float("inf"))
            if distance > worst:
                worst, worst_flop = distance, name
        return worst, worst_flop

    worst, worst_flop = farthest(groups, points)
    detail = (f"{len(groups)} whole groups of {expected} cells, {len(flops)} flops, "
              f"farthest {worst:.0f} um ({worst_flop}), reach {reach:.0f} um")
    if broken:
        detail += f"; {len(broken)} groups not whole, first spare_{broken[0][0]} ({broken[0][1]})"
    report.result("spare groups", bool(groups) and worst <= reach, detail)

    # Take, for each module that a change is expected in, the whole group
    # nearest its flops, put a new flop there, and measure again
    if not reserve:
        return
    left = dict(groups)
    taken = []
    for module in reserve:
        own = [points[name] for name in flops if name.startswith(module + ".")]
        if not own or not left:
            report.result("spare reserve", False, f"no flops of {module} or no whole group left")
            return
        mx = sum(x for x, _ in own) / len(own)
        my = sum(y for _, y in own) / len(own)
        group = min(left, key=lambda g: max(((mx - cx) ** 2 + (my - cy) ** 2) ** 0.5 for cx, cy in left[g]))
        gx = sum(x for x, _ in left[group]) / len(left[group])
        gy = sum(y for _, y in left[group]) / len(left[group])
        points[f"{module} change flop"] = (gx, gy)
        taken.append(f"spare_{group} for {module}")
        del left[group]
    worst, worst_flop = farthest(left, points)
    report.result("spare reserve", worst <= reach,
                  f"with {', '.join(taken)} used, farthest {worst:.0f} um ({worst_flop}), reach {reach:.0f} um")


def check_decap(components, boxes, masters, layout, settings, report):
    # Plain fill only where no decap fits: every run of fill between two
    # other cells is narrower than the smallest decap
    decaps = settings["DECAP_CELLS"].split()
    fills = settings["FILL_CELLS"].split()
    smallest = min(masters[name]["size"][0] for name in decaps)
    rows = defaultdict(list)
    decap_area = fill_area = 0.0
    for name, comp in components.items():
        master = comp["master"]
        if master in decaps or master in fills:
            box = boxes[name]
            rows[round(box[1], 3)].append((box[0], box[2], master in decaps))
            area = (box[2] - box[0]) * (box[3] - box[1])
            if master in decaps:
                decap_area += area
            else:
                fill_area += area
    wide, widest = 0, 0.0
    for pieces in rows.values():
        pieces.sort()
        run_start = run_end = None
        for left, right, is_decap in pieces + [(float("inf"), float("inf"), True)]:
            if is_decap or run_end is None or left > run_end + 1e-3:
                if run_end is not None:
                    width = run_end - run_start
                    widest = max(widest, width)
                    if width >= smallest - 1e-3:
                        wide += 1
                run_start = run_end = None
            if not is_decap:
                if run_start is None:
                    run_start = left
                run_end = right
    total = decap_area + fill_area
    share = 100.0 * decap_area / total if total else 0.0
    report.result("decap coverage", total > 0 and wide == 0,
                  f"decap {decap_area / 1e6:.3f} mm2 ({share:.1f}% of filler area), plain fill {fill_area / 1e6:.3f} mm2, "
                  f"widest run of plain fill {widest:.2f} um against the smallest decap {smallest:.2f} um, {wide} runs as wide")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--spare-reserve", nargs="*", default=[],
                        help="modules whose nearest spare group a later change takes")
    args = parser.parse_args()

    print(f"check_layout: reading {args.def_file}")
    settings = read_settings(args.config)
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    report = Report()
    components = layout["components"]

    # Outline of each component
    boxes = {}
    for name, comp in components.items():
        width, height = masters.get(comp["master"], {"size": (0.0, 0.0)})["size"]
        if comp["orient"] in UPRIGHT:
            width, height = height, width
        boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)

    # Core from the rows, die from the outline
    die = layout["die"]
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + 3.78)
    keepout_size = float(settings["KEEPOUT_SIZE"])
    keepout = (core[2] - keepout_size, core[3] - keepout_size, core[2], core[3])
    print(f"check_layout: die {die[2] - die[0]:.1f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None:
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif master["class"] == "CORE" or master["class"] == "CORE ANTENNACELL":
            cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout_size ** 2
    utilization = 100.0 * (cell_area + macro_area) / free
    target = float(settings["UTILIZATION_TARGET"])
    report.result("utilization", utilization <= target + 1.0,
                  f"{utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
                  f"over {free / 1e6:.3f} mm2), target {target:.0f}%")

    # Every instance placed
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    report.result("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

    # Keep-out: empty, fully blocked for placement and for Metal1 to Metal5
    inside = [n for n, c in components.items()
              if not masters.get(c["master"], {"class": "PAD"})["class"].startswith(("PAD", "COVER"))
              and overlap(boxes[n], keepout)]
    report.result("keep-out empty", not inside, f"{len(inside)} cells in {keepout_size:.0f} um corner"
                  + (f", first {inside[0]}" if inside else ""))
    placement_blocked = any(b["layer"] is None and b["partial"] is None and covers(b["box"], keepout) for b in layout["blockages"])
    report.result("keep-out placement blockage", placement_blocked, "hard blockage over the corner" if placement_blocked else "missing")
    missing = [layer for layer in SIGNAL_LAYERS
               if not any(b["layer"] == layer and covers(b["box"], keepout) for b in layout["blockages"])]
    report.result("keep-out routing blockages", not missing, "Metal1 to Metal5 blocked" if not missing else f"missing on {' '.join(missing)}")

    # Pads on their sides
    def side_of(box):
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
        return min(distances, key=distances.get)

    wrong = []
    for port, expected in PORT_SIDES.items():
        pads = [inst for inst, pin in layout["nets"].get(port, [])
                if pin == "pad" and components.get(inst, {"master": ""})["master"].startswith("sg13g2_IOPad")]
        if len(pads) != 1:
            wrong.append(f"{port} has {len(pads)} pads")
            continue
        actual = side_of(boxes[pads[0]])
        if actual != expected:
            wrong.append(f"{port} on {actual}, not {expected}")
    report.result("signal pad sides", not wrong, f"{len(PORT_SIDES)} ports" if not wrong else "; ".join(wrong[:6]))
    counts = defaultdict(int)
    for name, comp in components.items():
        if comp["master"] in SUPPLY_SIDES:
            counts[(comp["master"], side_of(boxes[name]))] += 1
    wrong = [f"{master} {side} {counts[(master, side)]} not {number}"
             for master, sides in SUPPLY_SIDES.items()
             for side, number in list(sides.items()) + [(s, 0) for s in ("north", "south", "east", "west") if s not in sides]
             if counts[(master, side)] != number]
    report.result("supply pad sides", not wrong, "as specified" if not wrong else "; ".join(wrong[:6]))

    # Macros: fixed, in the core, on the grid, apart, oriented to face their pair
    macros = [n for n, c in components.items() if masters.get(c["master"], {"class": ""})["class"] == "BLOCK"]
    halo = float(settings["MACRO_PLACE_HALO"])
    faults = []
    for name in macros:
        comp, box = components[name], boxes[name]
        if comp["status"] != "FIXED":
            faults.append(f"{name} not fixed")
        if not covers(core, box):
            faults.append(f"{name} outside the core")
        if round(comp["x"] * 1000) % 5 or round(comp["y"] * 1000) % 5:
            faults.append(f"{name} off the grid")
        west = abs(box[0] - core[0] - halo) < 0.01
        south = abs(box[1] - core[1]) < 0.01
        east = abs(box[2] - core[2]) < 0.01
        if "1P" in comp["master"] and west and comp["orient"] not in FLAT:
            faults.append(f"{name} on the west edge is {comp['orient']}, not flat")
        elif "1P" in comp["master"] and south and not west and comp["orient"] not in UPRIGHT:
            faults.append(f"{name} on the south edge is {comp['orient']}, not upright")
        elif "2P" in comp["master"] and (not east or comp["orient"] not in FLAT):
            faults.append(f"{name} is not flat on the east edge")
        elif not (west or south or east):
            faults.append(f"{name} touches no core edge")
        cells = [n for n, c in components.items()
                 if masters.get(c["master"], {"class": ""})["class"] in ("CORE", "CORE ANTENNACELL")
                 and overlap(boxes[n], (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))]
        if cells:
            faults.append(f"{len(cells)} cells within the halo of {name}")
    pairs = []
    for a in macros:
        for b in macros:
            if a >= b:
                continue
            box_a, box_b = boxes[a], boxes[b]
            gap_x = max(box_b[0] - box_a[2], box_a[0] - box_b[2])
            gap_y = max(box_b[1] - box_a[3], box_a[1] - box_b[3])
            if max(gap_x, gap_y) < 2 * halo - 0.01:
                faults.append(f"{a} and {b} are {max(gap_x, gap_y):.1f} um apart")
            if 2 * halo + 1 < max(gap_x, gap_y) <= float(settings["CHANNEL_MAX_WIDTH"]) and min(gap_x, gap_y) < 0:
                pairs.append((a, b, gap_x, gap_y))
    def cells_in(region):
        return [n for n, c in components.items()
                if masters.get(c["master"], {"class": ""})["class"] in ("CORE", "CORE ANTENNACELL") and overlap(boxes[n], region)]

    densities = []
    for a, b, gap_x, gap_y in pairs:
        mirrored = [components[n]["orient"].startswith("F") for n in (a, b)]
        if mirrored[0] == mirrored[1]:
            faults.append(f"{a} and {b} face the same way")
        box_a, box_b = boxes[a], boxes[b]
        if gap_y > gap_x:
            channel = (max(box_a[0], box_b[0]), min(box_a[3], box_b[3]), min(box_a[2], box_b[2]), max(box_a[1], box_b[1]))
        else:
            channel = (min(box_a[2], box_b[2]), max(box_a[1], box_b[1]), max(box_a[0], box_b[0]), min(box_a[3], box_b[3]))
        rows = sum(max(0.0, min(r[2], channel[2]) - max(r[0], channel[0])) * 3.78
                   for r in layout["rows"] if channel[1] <= r[1] and r[1] + 3.78 <= channel[3])
        used = sum((boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1]) for n in cells_in(channel))
        density = 100.0 * used / rows if rows else 0.0
        densities.append(density)
        if density > float(settings["CHANNEL_DENSITY"]) + 10.0:
            faults.append(f"channel between {a} and {b} filled to {density:.0f}%")
    report.result("macros", not faults and len(macros) == 10,
                  f"{len(macros)} macros, {len(pairs)} facing pairs, channels filled to at most "
                  f"{max(densities, default=0):.0f}%" if not faults else "; ".join(faults[:6]))

    # Scan: nets by driver and by load
    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, {"master": ""})["master"]
            if pin in ("Q", "X", "Y", "p2c", "GCLK", "L_LO", "L_HI"):
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin, master))

    # Loads reached through buffers and inverters, each with its inversion
    def through_buffers(net):
        found, queue, seen = [], deque([(net, 0)]), set()
        while queue:
            current, inverted = queue.popleft()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin, master in loads_of.get(current, []):
                if BUFFERS.match(master) and pin == "A":
                    queue.append((net_of.get((inst, "X")), inverted))
                elif INVERTERS.match(master) and pin == "A":
                    queue.append((net_of.get((inst, "Y")), 1 - inverted))
                elif LOCKUPS.match(master) and pin == "D":
                    queue.append((net_of.get((inst, "Q")), inverted))
                else:
                    found.append((inst, pin, master, inverted))
        return found, seen

    def port_pad(port, pin):
        for inst, pad_pin in layout["nets"].get(port, []):
            if pad_pin == "pad" and components.get(inst, {"master": ""})["master"].startswith("sg13g2_IOPad"):
                return inst, net_of.get((inst, pin))
        return None, None

    # Clock domain of a register and whether it takes the falling edge
    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        falling = 0
        for _ in range(64):
            source = driver_of.get(net)
            if source is None:
                return net, falling
            master = components[source[0]]["master"]
            if master.startswith("sg13g2_IOPad"):
                return net_of.get((source[0], "pad")), falling
            if master.startswith("sg13g2_mux2"):
                net = net_of.get((source[0], "A0"))
            elif "gcp" in master:
                net = net_of.get((source[0], "CLK"))
            elif BUFFERS.match(master):
                net = net_of.get((source[0], "A"))
            elif master.startswith("sg13g2_inv"):
                net = net_of.get((source[0], "A"))
                falling = 1 - falling
            else:
                return source[0], falling
        return net, falling

    # A plain flop whose D comes from a mux2 selected by scan_en (an ECO's
    # spare flop) is a scan flop with A1 as its scan input. A spare flop whose
    # D is still tied is no flop of the design.
    _, scan_en_net = port_pad("scan_en", "p2c")
    ends, tree = through_buffers(scan_en_net)
    scan_muxes = {inst for inst, pin, master, inverted in ends
                  if pin == "S" and not inverted and master.startswith("sg13g2_mux2")}
    muxed = {}
    for name, comp in components.items():
        if PLAIN_FLOPS.match(comp["master"]):
            source = driver_of.get(net_of.get((name, "D")))
            if source and source[0] in scan_muxes and source[1] == "X":
                muxed[source[0]] = name
    tie_master = settings["SPARE_TIE_CELL"]

    def tied(name):
        source = driver_of.get(net_of.get((name, "D")))
        return source is not None and components[source[0]]["master"] == tie_master

    scan_flops = {n for n, c in components.items() if SCAN_FLOPS.match(c["master"])} | set(muxed.values())
    plain = [n for n, c in components.items() if PLAIN_FLOPS.match(c["master"])
             and n not in scan_flops and not (n.startswith("spare_") and tied(n))]
    report.result("scan flops", not plain and scan_flops,
                  f"{len(scan_flops)} scan flops ({len(muxed)} through a scan mux), {len(plain)} plain flops"
                  + (f", first {sorted(plain)[0]}" if plain else ""))

    chain_count = int(settings["SCAN_CHAINS"])
    chains, faults = [], []
    for index in range(chain_count):
        _, net = port_pad(f"scan_in[{index}]", "p2c")
        out_pad, _ = port_pad(f"scan_out[{index}]", "c2p")
        chain = []
        while net is not None:
            ends, _ = through_buffers(net)
            scan_loads = [inst for inst, pin, master, inverted in ends if pin == "SCD" and inst in scan_flops]
            scan_loads += [muxed[inst] for inst, pin, master, inverted in ends if pin == "A1" and inst in muxed]
            at_out = [inst for inst, pin, master, inverted in ends if inst == out_pad and pin == "c2p"]
            if at_out and not scan_loads:
                break
            if len(scan_loads) != 1 or len(chain) > len(scan_flops):
                faults.append(f"chain {index} forks or breaks after {len(chain)} flops")
                chain = None
                break
            chain.append(scan_loads[0])
            net = net_of.get((scan_loads[0], "Q"))
        if chain is None:
            continue
        if net is None:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
            continue
        chains.append(chain)
        if chain and "stage1" in chain[-1]:
            faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        domains = [clock_of(inst) for inst in chain]
        runs = [d for i, d in enumerate(domains) if i == 0 or d != domains[i - 1]]
        if len(runs) != len(set(runs)):
            faults.append(f"chain {index} returns to a clock domain it left ({' '.join(map(str, runs[:6]))})")
        edges = [falling for _, falling in domains]
        if edges != sorted(edges, reverse=True):
            faults.append(f"chain {index} has a falling-edge flop behind a rising-edge one")
    covered = [inst for chain in chains for inst in chain]
    if len(covered) != len(set(covered)) or set(covered) != scan_flops:
        faults.append(f"chains hold {len(set(covered))} of {len(scan_flops)} scan flops")
    lengths = [len(chain) for chain in chains]
    if len(chains) != chain_count or not lengths or max(lengths) - min(lengths) > 1:
        faults.append(f"{len(chains)} chains of lengths {lengths}")
    report.result("scan chains", not faults, f"{len(chains)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops"
                  if not faults else "; ".join(faults[:6]))

    # Scan enable: on every scan flop and clock gate, through a buffer tree
    _, scan_en_net = port_pad("scan_en", "p2c")
    ends, tree = through_buffers(scan_en_net)
    enabled = {inst for inst, pin, master, inverted in ends if pin == "SCE" and not inverted}
    enabled |= set(muxed.values())
    gates = {n for n, c in components.items() if "slgcp" in c["master"]}
    missing = (scan_flops | gates) - enabled
    widest = max((len(loads_of.get(net, [])) for net in tree), default=0)
    report.result("scan enable", bool(enabled) and not missing and widest <= 32,
                  f"{len(enabled)} enables over {len(tree)} nets, widest net {widest} loads"
                  + (f", {len(missing)} missing, first {sorted(missing)[0]}" if missing else ""))

    # Routing layers
    wrong = []
    if settings["MIN_ROUTING_LAYER"] != "Metal1" or settings["MAX_ROUTING_LAYER"] != "Metal5":
        wrong.append(f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    wrong += [f"port {p} on {l}" for p, layers in layout["pins"].items() for l in layers
              if l not in SIGNAL_LAYERS and p not in ("VDD", "VSS", "IOVDD", "IOVSS")]
    wrong += [f"net {n} on {l}" for n, l in layout["wires"] if l not in SIGNAL_LAYERS]
    report.result("routing layers", not wrong, "signals on Metal1 to Metal5" if not wrong else "; ".join(wrong[:6]))

    if args.routed:
        check_spares(components, boxes, masters, layout, settings, report, args.spare_reserve)
        check_decap(components, boxes, masters, layout, settings, report)

    print(f"check_layout: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
