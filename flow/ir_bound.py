#!/usr/bin/env python3
# IR-drop bound at full resolver duty

import argparse
import collections
import csv
import re
import struct
import sys
import zlib

# Jobs, each marked by a non-zero state register
JOBS = [
    ("u_core.u_garble_resolver.g_front_end[0].u_front_end.state", 2),
    ("u_core.u_garble_resolver.g_front_end[1].u_front_end.state", 2),
    ("u_core.u_garble_resolver.g_front_end[2].u_front_end.state", 2),
    ("u_core.u_garble_resolver.g_front_end[3].u_front_end.state", 2),
    ("u_core.u_garble_resolver.u_back_end.state", 3),
]

# Units at full duty, each with the jobs that drive it. A channel's sample
# buffer is read two words a cycle while its front end runs a job.
UNITS = [
    ("front_end_0", "u_core.u_garble_resolver.g_front_end[0].u_front_end.", 0),
    ("front_end_1", "u_core.u_garble_resolver.g_front_end[1].u_front_end.", 1),
    ("front_end_2", "u_core.u_garble_resolver.g_front_end[2].u_front_end.", 2),
    ("front_end_3", "u_core.u_garble_resolver.g_front_end[3].u_front_end.", 3),
    ("back_end", "u_core.u_garble_resolver.u_back_end.", 4),
    ("buffer_0", "u_core.g_channel[0].u_channel.u_buffer.", 0),
    ("buffer_1", "u_core.g_channel[1].u_channel.u_buffer.", 1),
    ("buffer_2", "u_core.g_channel[2].u_channel.u_buffer.", 2),
    ("buffer_3", "u_core.g_channel[3].u_channel.u_buffer.", 3),
]
SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|s?dfb|dl|s?lgcp)|RM_)")
BOUNDARY = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")
NOT_DATA = {"SCD", "SCE", "RESET_B", "SET_B"}


def fail(text):
    print(f"FAIL ir-bound: {text}")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "").strip()


def read_directions(lefs):
    outputs = collections.defaultdict(set)
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in pattern.finditer(body):
        kind, name, pins = match.group(1), bare(match.group(2)), match.group(3)
        if kind in ("wire", "input", "output", "inout", "assign"):
            continue
        connections = []
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", pins, re.S):
            nets = pin.group(2).strip("{} \n")
            connections.append((pin.group(1), [bare(net) for net in nets.split(",") if net.strip()]))
        cells.append((kind, name, connections))
    if len(cells) < 1000:
        fail(f"{path} holds only {len(cells)} cells")
    return cells


def unit_of(name):
    for index, (unit, prefix, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


# Give every net of the routed netlist to a resolver unit where it belongs
def cmd_probe(args):
    outputs = read_directions(args.lef)
    cells = read_netlist(args.netlist)
    print(f"ir-bound: {len(cells)} cells in {args.netlist}")

    # Find each net's driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for index, (kind, name, connections) in enumerate(cells):
        if kind not in outputs and not BOUNDARY.match(kind):
            fail(f"cell {kind} of {name} has no LEF")
        for pin, nets in connections:
            for net in nets:
                if pin in outputs[kind]:
                    driver[net] = index
                else:
                    loads[net].append((index, pin))

    # Seed the units with their registers
    owner = [None] * len(cells)
    combinational = []
    for index, (kind, name, _) in enumerate(cells):
        if SEQUENTIAL.match(kind):
            owner[index] = unit_of(name)
        elif BOUNDARY.match(kind):
            owner[index] = None
        else:
            combinational.append(index)
    seeded = collections.Counter(owner[index] for index, (kind, _, _) in enumerate(cells) if SEQUENTIAL.match(kind))
    for index, (unit, _, _) in enumerate(UNITS):
        if seeded[index] == 0:
            fail(f"no register of {unit} in {args.netlist}")

    # Walk the logic backwards from the registers. A gate belongs to a unit
    # when every data load of every net it drives is in that unit. Antenna
    # diodes and other cells that drive nothing are passed over.
    outputs_of = collections.defaultdict(list)
    for net, index in driver.items():
        outputs_of[index].append(net)
    order = topological(combinational, outputs_of, loads)
    shared = -1
    for index in reversed(order):
        found = set()
        for net in outputs_of[index]:
            for load, pin in loads[net]:
                kind = cells[load][0]
                if SEQUENTIAL.match(kind) and pin in NOT_DATA:
                    continue
                if not SEQUENTIAL.match(kind) and not outputs_of[load]:
                    continue
                found.add(owner[load] if owner[load] != shared else None)
        owner[index] = found.pop() if len(found) == 1 else shared
    for index in combinational:
        if owner[index] == shared:
            owner[index] = None

    # List each unit's nets
    nets = [(net, owner[index]) for net, index in sorted(driver.items())
            if owner[index] is not None and re.match(r"^[A-Za-z_]", net)]
    counts = collections.Counter(unit for _, unit in nets)
    with open(args.nets, "w") as table:
        for net, unit in nets:
            table.write(f"{net}\t{UNITS[unit][0]}\n")
    with open(args.cells, "w") as table:
        for index, (kind, name, _) in enumerate(cells):
            if owner[index] is not None:
                table.write(f"{name}\t{UNITS[owner[index]][0]}\n")
    for index, (unit, _, _) in enumerate(UNITS):
        cells_in = sum(1 for owned in owner if owned == index)
        print(f"ir-bound: {unit} has {cells_in} cells and {counts[index]} nets")

    # Write the monitor that counts each net's toggles inside its unit's jobs
    write_monitor(args.sv, nets)
    print(f"ir-bound: wrote {args.nets}, {args.cells} and {args.sv}")


def topological(combinational, outputs_of, loads):
    members = set(combinational)
    fanin = collections.Counter()
    for index in combinational:
        for net in outputs_of[index]:
            for load, _ in loads[net]:
                if load in members:
                    fanin[load] += 1
    ready = [index for index in combinational if fanin[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for net in outputs_of[index]:
            for load, _ in loads[net]:
                if load in members:
                    fanin[load] -= 1
                    if fanin[load] == 0:
                        ready.append(load)
    if len(order) != len(combinational):
        fail(f"the logic has a loop through {len(combinational) - len(order)} gates")
    return order


def write_monitor(path, nets):
    def ref(net):
        return f"bench.dut.\\{net} "

    with open(path, "w") as sv:
        sv.write("// Resolver activity monitor, written by flow/ir_bound.py\n\n")
        sv.write("module ir_probe;\n  mlat_tb bench();\n\n")
        sv.write(f"  logic [{len(JOBS) - 1}:0] busy;\n")
        sv.write(f"  longint busy_cycles [{len(JOBS)}];\n  longint cycles;\n")
        sv.write(f"  longint in_job [{len(nets)}];\n  longint total [{len(nets)}];\n  longint high [{len(nets)}];\n\n")
        for index, (state, bits) in enumerate(JOBS):
            terms = " | ".join(ref(f"{state}[{bit}]") for bit in range(bits))
            sv.write(f"  assign busy[{index}] = {terms};\n")

        sv.write("\n  // Count cycles in jobs, and each net's cycles high in them\n")
        sv.write("  always @(posedge bench.clk) begin\n    cycles += 1;\n")
        for index in range(len(JOBS)):
            sv.write(f"    if (busy[{index}] === 1'b1) begin\n      busy_cycles[{index}] += 1;\n")
            for number, (net, unit) in enumerate(nets):
                if UNITS[unit][2] == index:
                    sv.write(f"      high[{number}] += ({ref(net)}=== 1'b1);\n")
            sv.write("    end\n")
        sv.write("  end\n\n")

        sv.write("  // Count each net's toggles, and those in its unit's jobs\n")
        for number, (net, unit) in enumerate(nets):
            job = UNITS[unit][2]
            sv.write(f"  always @({ref(net)}) begin total[{number}] += 1; if (busy[{job}] === 1'b1) in_job[{number}] += 1; end\n")

        sv.write("\n  // Write the counts at the end of the run\n")
        sv.write("  final begin\n    string path;\n    int file;\n")
        sv.write("    if (!$value$plusargs(\"ir_counts=%s\", path))\n      path = \"ir_counts.txt\";\n")
        sv.write("    file = $fopen(path, \"w\");\n")
        sv.write("    $fwrite(file, \"cycles %0d\\n\", cycles);\n")
        for index in range(len(JOBS)):
            sv.write(f"    $fwrite(file, \"busy {index} %0d\\n\", busy_cycles[{index}]);\n")
        sv.write(f"    for (int number = 0; number < {len(nets)}; number++)\n")
        sv.write("      $fwrite(file, \"net %0d %0d %0d %0d\\n\", number, in_job[number], total[number], high[number]);\n")
        sv.write("    $fclose(file);\n  end\n\nendmodule\n")


def read_saif(path, scope):
    try:
        text = open(path).read()
    except OSError:
        fail(f"missing activity file {path}")
    duration = re.search(r"\(DURATION\s+([\d.eE+-]+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not timescale:
        fail(f"{path} has no DURATION or TIMESCALE")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)] * int(timescale.group(1))
    duration_ns = float(duration.group(1)) * unit
    nets = {}
    stack = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE"):
            stack.append(bare(line.split(None, 1)[1]))
        elif line == "(NET":
            stack.append(None)
        elif line == ")" and stack:
            stack.pop()
        else:
            match = re.match(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", line)
            if match and len(stack) > 1 and stack[-2] == scope:
                t0, t1, toggles = int(match.group(2)), int(match.group(3)), int(match.group(5))
                nets[bare(match.group(1))] = (toggles / duration_ns, t1 / (t0 + t1) if t0 + t1 else 0.0)
    return duration_ns, nets


def read_counts(path):
    header = {}
    busy = {}
    counts = []
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"missing activity counts {path}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "busy":
            busy[int(words[1])] = int(words[2])
        elif words[0] == "net" and len(words) == 5:
            counts.append((int(words[2]), int(words[3]), int(words[4])))
        elif len(words) == 2:
            header[words[0]] = int(words[1])
        else:
            fail(f"{path} has an unread line: {line}")
    if header.get("cycles", 0) == 0:
        fail(f"{path} has no cycle count")
    return header, busy, counts


# Join the workload's activity with each resolver net's activity inside jobs
def cmd_activity(args):
    duration_ns, workload = read_saif(args.saif, args.scope)
    print(f"ir-bound: {len(workload)} nets over {duration_ns / 1000:.1f} us in {args.saif}")
    if len(workload) < 1000:
        fail(f"{args.saif} has activity for only {len(workload)} nets in {args.scope}")
    header, busy, counts = read_counts(args.counts)
    try:
        nets = [line.split("\t") for line in open(args.nets).read().splitlines()]
    except OSError:
        fail(f"missing net list {args.nets}")
    if len(counts) != len(nets):
        fail(f"{args.counts} has {len(counts)} nets, {args.nets} lists {len(nets)}")
    period_ns = duration_ns / header["cycles"]
    print(f"ir-bound: {header['cycles']} cycles of {period_ns:.3f} ns")

    # Take the time inside each kind of job
    for index, (state, _) in enumerate(JOBS):
        if busy.get(index, 0) == 0:
            fail(f"no job ran in the workload ({state} stayed 0)")
    for unit, _, job in UNITS:
        print(f"ir-bound: {unit} busy {busy[job]} cycles, {100 * busy[job] / header['cycles']:.1f}% of the run")

    # Check the monitor against the simulator's own counts
    counted = sum(total for _, total, _ in counts)
    saif_total = 0
    missing = 0
    for net, _ in nets:
        if net in workload:
            saif_total += workload[net][0] * duration_ns
        else:
            missing += 1
    if missing:
        fail(f"{missing} unit nets have no workload activity in {args.saif}")
    ratio = counted / saif_total if saif_total else 0.0
    print(f"ir-bound: monitor counted {counted} toggles of unit nets, the activity file {saif_total:.0f} ({ratio:.3f})")
    if abs(ratio - 1) > 0.02:
        fail("the monitor and the activity file disagree by more than 2%")

    with open(args.out, "w") as table:
        job_of = {name: job for name, _, job in UNITS}
        in_job = {}
        for (net, unit), (inside, _, high) in zip(nets, counts):
            cycles = busy[job_of[unit]]
            in_job[net] = f"\t{unit}\t{inside / (cycles * period_ns):.6g}\t{high / cycles:.6g}"
        for net, (density, duty) in sorted(workload.items()):
            table.write(f"{net}\t{density:.6g}\t{duty:.6g}{in_job.get(net, '')}\n")
    with open(args.summary, "w") as summary:
        summary.write(f"activity_source {args.saif}\n")
        summary.write(f"workload_ns {duration_ns:.1f}\n")
        for unit, _, job in UNITS:
            summary.write(f"busy_{unit} {busy[job] / header['cycles']:.4f}\n")
    print(f"ir-bound: wrote {args.out}")


def read_pairs(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"missing {path}")
    pairs = {}
    for line in lines:
        words = line.split(None, 1)
        if len(words) != 2:
            fail(f"{path} has an unread line: {line}")
        pairs[words[0]] = words[1]
    return pairs


def read_solver_log(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"missing solver log {path}")
    drops = {}
    for net, drop in re.findall(r"IR report #+\s*Net\s*:\s*(\S+)[^#]*?Worstcase IR drop\s*:\s*(\S+)", text):
        drops[net] = float(drop)
    return drops


def read_voltages(path, net, supply):
    points = []
    try:
        with open(path) as table:
            for row in csv.DictReader(table):
                volts = float(row["Voltage"])
                drop = supply - volts if net == "VDD" else volts
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if len(points) < 1000:
        fail(f"{path} holds only {len(points)} points")
    return points


def colour(fraction):
    if fraction > 1:
        return (255, 255, 255)
    fraction = max(fraction, 0.0)
    return tuple(int(255 * min(1.0, max(0.0, 1.5 - abs(4 * fraction - centre)))) for centre in (3, 2, 1))


# Letters for the map's labels, 5 x 7 pixels each. The map is drawn here
# because the tools' Python has no plotting package.
GLYPHS = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", "V": "10001100011000110001100010101000100",
    "D": "11110100011000110001100011000111110", "S": "01111100001000001110000010000111110",
    "m": "00000000001101010101101011000110001", "w": "00000000001000110001101011010101010",
    "o": "00000000000111010001100011000101110", "r": "00000000001011011001100001000010000",
    "s": "00000000000111110000011100000111110", "t": "01000010001110001000010000100100110",
    "x": "00000000001000101010001000101010001", "a": "00000000000111000001011111000101111",
    " ": "0" * 35,
}


def draw_text(pixels, left, top, words):
    for place, letter in enumerate(words):
        glyph = GLYPHS[letter]
        for bit, value in enumerate(glyph):
            if value == "1":
                row, column = divmod(bit, 5)
                for dy in range(2):
                    for dx in range(2):
                        pixels[top + 2 * row + dy][left + place * 12 + 2 * column + dx] = (255, 255, 255)


# Draw each net's drop at the bound's power, scaled to the limit
def write_png(path, maps, extent, limit_v, scale):
    size = 360
    margin = 10
    title = 24
    bar = 16
    width = len(maps) * (size + margin) + margin
    height = title + size + 2 * margin + bar + title
    pixels = [[(40, 40, 40)] * width for _ in range(height)]
    for number, (net, points, peak) in enumerate(maps):
        left = margin + number * (size + margin)
        top = title
        worst = [[-1.0] * size for _ in range(size)]
        for x, y, drop in points:
            low, high = extent
            column = min(size - 1, int((x - low) / (high - low) * size))
            row = min(size - 1, size - 1 - int((y - low) / (high - low) * size))
            worst[row][column] = max(worst[row][column], drop * scale)
        for row in range(size):
            for column in range(size):
                value = worst[row][column]
                pixels[top + row][left + column] = colour(value / limit_v) if value >= 0 else (0, 0, 0)
        draw_text(pixels, left, 5, f"{net} {scale:g}x worst {1000 * peak * scale:.1f} mV")
        below = top + size + margin
        for column in range(size):
            shade = colour(column / (size - 1))
            tick = column % (size // 4) == 0 or column == size - 1
            for row in range(bar):
                pixels[below + row][left + column] = (255, 255, 255) if tick and row < 5 else shade
        draw_text(pixels, left, below + bar + 5, "0")
        label = f"{1000 * limit_v:.1f} mV"
        draw_text(pixels, left + size - 12 * len(label), below + bar + 5, label)
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"tEXt", b"Software\x00flow/ir_bound.py report"))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


# Current limits per layer from the technology LEF, in mA per um or per cut
def read_current_limits(path):
    limits = {}
    layer = None
    try:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                    limits[layer] = float(words[2])
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read current limits from {path}: {error}")
    return limits


TOP_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
CUT_LAYERS = {("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}


# Worst current density of the grid's top shapes at the bound's power. A
# wire's current is taken over the width of the widest shape that holds the
# segment. The solver splits a via array into several resistors, so each
# resistor gets its share of the array's cuts.
def current_densities(shapes_path, em_dir, limits, scale):
    shapes = collections.defaultdict(list)
    bucket = 50.0
    try:
        with open(shapes_path) as table:
            for number, line in enumerate(table):
                net, kind, layer, x1, y1, x2, y2, cuts = line.split("\t")
                box = tuple(int(value) / 1000 for value in (x1, y1, x2, y2))
                entry = (kind, box, int(cuts), number)
                for bx in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                    for by in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                        shapes[(net, layer, bx, by)].append(entry)
    except (OSError, ValueError) as error:
        fail(f"cannot read {shapes_path}: {error}")

    # Find the shape of each resistor of the top layers and vias
    found = []
    resistors = collections.Counter()
    for net in ("VDD", "VSS"):
        path = f"{em_dir}/{net}.em.csv"
        try:
            table = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with table:
            for row in csv.reader(table):
                if row[0] == "Node0 Layer":
                    continue
                layer0, x0, y0, layer1, x1, y1, current = row
                if layer0 not in TOP_LAYERS or layer1 not in TOP_LAYERS:
                    continue
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                amps = abs(float(current)) * scale
                if layer0 == layer1:
                    layer = layer0
                    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
                    horizontal = abs(y1 - y0) < abs(x1 - x0)
                else:
                    layer = CUT_LAYERS.get(tuple(sorted((layer0, layer1), key=TOP_LAYERS.index)))
                    if layer is None:
                        continue
                    xm, ym = x0, y0
                top = "TopMetal2" if layer == "TopVia2" else "TopMetal1" if layer == "TopVia1" else layer
                best = None
                for kind, box, cuts, number in shapes.get((net, top, int(xm // bucket), int(ym // bucket)), ()):
                    if not (box[0] <= xm <= box[2] and box[1] <= ym <= box[3]):
                        continue
                    if layer.startswith("TopVia"):
                        if kind == "via" and cuts > 0 and (best is None or cuts > best[1]):
                            best = (kind, cuts, number)
                    elif kind != "via":
                        width = box[3] - box[1] if horizontal else box[2] - box[0]
                        if best is None or width > best[1]:
                            best = (kind, width, number)
                if best is None:
                    continue
                if layer.startswith("TopVia"):
                    resistors[best[2]] += 1
                found.append((layer, net, xm, ym, amps, best))

    worst = {}
    for layer, net, x, y, amps, (kind, size, number) in found:
        if layer.startswith("TopVia"):
            size = size / resistors[number]
        density = 1000 * amps / size
        group = "ring and feeds" if kind in ("ring", "feed", "via") else "straps"
        key = (layer, group)
        if key not in worst or density > worst[key][0]:
            worst[key] = (density, net, x, y, kind)
    lines = [f"{'Current density at the bound':28s} {'worst':>10s} {'limit':>10s}  where"]
    failed = []
    for layer in ("Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"):
        unit = "mA/cut" if layer.startswith("TopVia") else "mA/um"
        for group in ("ring and feeds", "straps"):
            if (layer, group) not in worst:
                continue
            density, net, x, y, kind = worst[(layer, group)]
            limit = limits.get(layer)
            if limit is None:
                fail(f"no current limit for {layer}")
            lines.append(f"{'  ' + layer + ', ' + group:28s} {density:10.2f} {limit:10.2f}  {unit}, {net} {kind} at ({x:.0f}, {y:.0f}) um")
            if density > limit:
                failed.append(f"{layer} {group}")
    if not any(group == "ring and feeds" for _, group in worst):
        fail("no current found in the ring and feeds")
    return lines, failed


# Judge the drop at the bound's power against the limit
def cmd_report(args):
    power = read_pairs(args.power)
    activity = read_pairs(args.activity)
    solver = read_solver_log(args.log)
    stages = ("workload", "resolver", "full")
    groups = ("core", "resolver", "buffer")
    for key in [f"{stage}_{group}_w" for stage in stages for group in groups] + ["pins_left"]:
        if key not in power:
            fail(f"{args.power} has no {key}")
    if int(power["pins_left"]) != 0:
        fail(f"{power['pins_left']} pins have no workload activity")
    limit_v = args.supply * args.limit_pct / 100

    drops = {}
    maps = []
    for net in ("VDD", "VSS"):
        if net not in solver:
            fail(f"{args.log} has no solver result for {net}")
        points = read_voltages(f"{args.voltages}/{net}.voltage.csv", net, args.supply)
        drops[net] = max(solver[net], max(drop for _, _, drop in points))
        maps.append((net, points, drops[net]))

    lines = [
        f"IR-drop bound at full resolver duty, layout {args.layout}",
        "",
        f"Activity: {activity['activity_source']}, the workload on the routed netlist over "
        f"{float(activity['workload_ns']) / 1000:.1f} us",
        "Units at their activity inside jobs, busy in the workload for "
        + ", ".join(f"{unit} {100 * float(activity['busy_' + unit]):.1f}%" for unit, _, _ in UNITS if not unit.startswith("buffer")),
        "",
        f"{'Power (mW)':28s} {'workload':>10s} {'resolver':>10s} {'with reads':>10s}",
    ]
    for group, label in zip(groups, ("whole core", "resolver", "sample buffers")):
        figures = " ".join(f"{1000 * float(power[f'{stage}_{group}_w']):10.2f}" for stage in stages)
        lines.append(f"{'  ' + label:28s} {figures}")
    lines += [
        "",
        f"{'Static drop, full duty':28s} {'1x':>10s} {str(args.scale) + 'x':>10s} {'limit':>10s}",
    ]
    failed = []
    for net in ("VDD", "VSS"):
        drop = drops[net]
        bound = drop * args.scale
        lines.append(f"{'  ' + net + ' (mV)':28s} {1000 * drop:10.2f} {1000 * bound:10.2f} {1000 * limit_v:10.2f}")
        lines.append(f"{'  ' + net + ' (% of ' + str(args.supply) + ' V)':28s} {100 * drop / args.supply:10.3f} "
                     f"{100 * bound / args.supply:10.3f} {args.limit_pct:10.3f}")
        if bound > limit_v:
            failed.append(f"{net} above {args.limit_pct}%")
    lines.append("")
    if args.shapes:
        density_lines, density_failed = current_densities(args.shapes, args.voltages,
                                                          read_current_limits(args.tech_lef), args.scale)
        lines += density_lines + [""]
        failed += [f"{name} above its current limit" for name in density_failed]
    extent = [min(min(x, y) for _, points, _ in maps for x, y, _ in points),
              max(max(x, y) for _, points, _ in maps for x, y, _ in points)]
    write_png(args.png, maps, extent, limit_v, args.scale)
    lines.append(f"Drop map: {args.png} (VDD left, VSS right, blue 0 to red at the limit, white above it)")
    if failed:
        lines.append(f"FAIL ir-bound: {' and '.join(failed)} at {args.scale} times the full-duty power")
    else:
        lines.append(f"PASS ir-bound: both nets within {args.limit_pct}% at {args.scale} times the full-duty power"
                     + (", and the top shapes within the current limits" if args.shapes else ""))
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="IR-drop bound at full resolver duty")
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe", help="give nets to resolver units and write the monitor")
    probe.add_argument("--netlist", required=True)
    probe.add_argument("--lef", nargs="+", required=True)
    probe.add_argument("--nets", required=True)
    probe.add_argument("--cells", required=True)
    probe.add_argument("--sv", required=True)
    probe.set_defaults(run=cmd_probe)

    activity = commands.add_parser("activity", help="join the workload activity with activity inside jobs")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", default="dut")
    activity.add_argument("--counts", required=True)
    activity.add_argument("--nets", required=True)
    activity.add_argument("--out", required=True)
    activity.add_argument("--summary", required=True)
    activity.set_defaults(run=cmd_activity)

    report = commands.add_parser("report", help="judge the drop and draw its map")
    report.add_argument("--power", required=True)
    report.add_argument("--activity", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--voltages", required=True)
    report.add_argument("--layout", required=True)
    report.add_argument("--supply", type=float, default=1.2)
    report.add_argument("--limit-pct", type=float, default=2.0)
    report.add_argument("--scale", type=float, default=1.25)
    report.add_argument("--out", required=True)
    report.add_argument("--png", required=True)
    report.add_argument("--shapes", help="grid shapes written by the solve, to judge current density")
    report.add_argument("--tech-lef", help="technology LEF with the layers' current limits")
    report.set_defaults(run=cmd_report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
