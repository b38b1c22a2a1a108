#!/usr/bin/env python3
"""Cell and pin density of a placed layout"""

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import read_def, read_lefs, read_settings  # noqa: E402

UPRIGHT = {"W", "E", "FW", "FE"}
SPARE = re.compile(r"^spare_\d+_\d+$")
DENSITY_STEPS = [50, 60, 70, 80, 90, 100]
PIN_STEPS = [10, 15, 20, 25, 30]


def fail(message):
    sys.exit(f"density: error: {message}")


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in UPRIGHT:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def spans(low, high, origin, step, count):
    # Pieces of [low, high) in each bin along one axis
    first = max(0, int((low - origin) // step))
    last = min(count - 1, int((high - origin) // step))
    for index in range(first, last + 1):
        left = origin + index * step
        piece = min(high, left + step) - max(low, left)
        if piece > 0:
            yield index, piece


def subtract(interval, cuts):
    pieces = [interval]
    for cut_low, cut_high in sorted(cuts):
        kept = []
        for low, high in pieces:
            if cut_high <= low or cut_low >= high:
                kept.append((low, high))
                continue
            if cut_low > low:
                kept.append((low, cut_low))
            if cut_high < high:
                kept.append((cut_high, high))
        pieces = kept
    return pieces


# Colour ramp from blue through green and yellow to red
RAMP = [(0.0, (40, 40, 150)), (0.3, (40, 160, 200)), (0.5, (60, 190, 80)),
        (0.7, (240, 220, 40)), (0.85, (240, 130, 30)), (1.0, (200, 20, 20))]

# Digits 3 by 5, for the scale
DIGITS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", "%": "101001010100101"}


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, scale, rgb):
    for position, char in enumerate(text):
        pattern = DIGITS[char]
        for row in range(5):
            for column in range(3):
                if pattern[row * 3 + column] == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            y = top + row * scale + dy
                            x = left + (position * 4 + column) * scale + dx
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bin", type=float, default=50.0)
    parser.add_argument("--mass", type=float, default=30.0, help="density in percent above which a bin belongs to the mass")
    parser.add_argument("--least-free", type=float, default=25.0, help="percent of a bin that must be free for it to be judged")
    parser.add_argument("--png")
    parser.add_argument("--bins", help="file for every bin's free area, cell area and pins")
    parser.add_argument("--pixels", type=int, default=8, help="pixels per bin side")
    args = parser.parse_args()

    for path in [args.def_file, args.config] + args.lef:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    print(f"density: reading {args.def_file}")
    settings = read_settings(args.config)
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    components = layout["components"]
    if not components or not layout["rows"]:
        fail(f"no components or rows in {args.def_file}")
    for key in ("DECAP_CELLS", "FILL_CELLS"):
        if key not in settings:
            fail(f"{key} is not set in {args.config}")
    decaps = set(settings["DECAP_CELLS"].split())
    fills = set(settings["FILL_CELLS"].split())

    # Find the core and the row height from the rows
    rows = layout["rows"]
    levels = sorted({row[1] for row in rows})
    heights = sorted({round(high - low, 4) for low, high in zip(levels, levels[1:])})
    if not heights:
        fail("cannot find the row height")
    row_height = heights[0]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    step = args.bin
    columns = int((core[2] - core[0]) // step) + (1 if (core[2] - core[0]) % step > 1e-6 else 0)
    lines = int((core[3] - core[1]) // step) + (1 if (core[3] - core[1]) % step > 1e-6 else 0)
    print(f"density: core from ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um, "
          f"{columns} x {lines} bins of {step:.0f} um from its lower left corner")

    # Sort the cells and add up their area in each bin
    area = [[0.0] * columns for _ in range(lines)]
    pins = [[0] * columns for _ in range(lines)]
    blocked = []
    counted = {}
    left_out = {"fill": 0.0, "decap": 0.0, "tap": 0.0, "spare": 0.0}
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF view of {component['master']} ({name})")
        kind = master["class"]
        if component["status"] == "UNPLACED":
            fail(f"{name} is not placed")
        box = cell_box(component, masters)
        if kind.startswith("BLOCK"):
            blocked.append(box)
            continue
        if not kind.startswith("CORE"):
            continue
        size = (box[2] - box[0]) * (box[3] - box[1])
        if component["master"] in decaps:
            left_out["decap"] += size
        elif component["master"] in fills or kind == "CORE SPACER":
            left_out["fill"] += size
        elif kind == "CORE WELLTAP" or "tap" in component["master"]:
            left_out["tap"] += size
        elif SPARE.match(name):
            left_out["spare"] += size
        else:
            counted[name] = box
            for row, height in spans(box[1], box[3], core[1], step, lines):
                for column, width in spans(box[0], box[2], core[0], step, columns):
                    area[row][column] += width * height
    if not counted:
        fail("no standard cells counted")

    # Count the signal pins of each counted cell in the bin of its centre
    signal_pins = 0
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            box = counted.get(instance)
            if box is None:
                continue
            if masters[components[instance]["master"]]["pins"].get(pin) not in ("INPUT", "OUTPUT"):
                continue
            column = min(columns - 1, int(((box[0] + box[2]) / 2 - core[0]) // step))
            row = min(lines - 1, int(((box[1] + box[3]) / 2 - core[1]) // step))
            pins[row][column] += 1
            signal_pins += 1
    if signal_pins == 0:
        fail("no signal pins found on the counted cells")

    # Take the free area as the rows less macros and hard placement blockages
    for blockage in layout["blockages"]:
        if blockage["layer"] is None and blockage["partial"] is None:
            blocked.append(tuple(blockage["box"]))
    free = [[0.0] * columns for _ in range(lines)]
    for x_low, y_low, x_high in rows:
        y_high = y_low + row_height
        cuts = [(box[0], box[2]) for box in blocked if box[1] < y_high - 1e-6 and box[3] > y_low + 1e-6]
        for low, high in subtract((x_low, x_high), cuts):
            for row, height in spans(y_low, y_high, core[1], step, lines):
                for column, width in spans(low, high, core[0], step, columns):
                    free[row][column] += width * height

    # Judge only bins with enough free area
    least = args.least_free / 100.0 * step * step
    judged = []
    for row in range(lines):
        for column in range(columns):
            if free[row][column] >= least:
                judged.append((area[row][column] / free[row][column], row, column))
    if not judged:
        fail("no bin has enough free area")
    cell_total = sum(map(sum, area))
    free_total = sum(map(sum, free))
    print(f"density: standard cells {cell_total / 1e6:.3f} mm2 counted over {free_total / 1e6:.3f} mm2 of free rows "
          f"({100 * cell_total / free_total:.1f}%); left out: " +
          ", ".join(f"{kind} {value / 1e6:.3f} mm2" for kind, value in left_out.items()))
    print(f"density: {len(judged)} bins judged, each with at least {args.least_free:.0f}% of its area free")

    peak, peak_row, peak_column = max(judged)
    x = core[0] + peak_column * step
    y = core[1] + peak_row * step
    print(f"density: peak {100 * peak:.1f}% in the bin at ({x:.0f}, {y:.0f}) um, "
          f"free {free[peak_row][peak_column]:.0f} um2")
    ordered = sorted(value for value, _, _ in judged)
    median = ordered[len(ordered) // 2]
    print(f"density: median bin {100 * median:.1f}%")
    for threshold in DENSITY_STEPS:
        over = sum(1 for value in ordered if value > threshold / 100.0)
        print(f"density: bins over {threshold}%: {over} ({100.0 * over / len(ordered):.1f}% of the judged bins)")
    for low in range(0, 100, 10):
        count = sum(1 for value in ordered if low / 100.0 <= value < (low + 10) / 100.0 or (low == 90 and value >= 1.0))
        print(f"density: histogram {low:3d} to {low + 10:3d}%: {count}")

    # Measure the central mass
    mass = [(row, column) for value, row, column in judged if value > args.mass / 100.0]
    if not mass:
        fail(f"no bin above {args.mass:.0f}%")
    mass_cells = sum(area[r][c] for r, c in mass)
    mass_free = sum(free[r][c] for r, c in mass)
    mass_pins = sum(pins[r][c] for r, c in mass)
    sparse = [(row, column) for value, row, column in judged if value <= args.mass / 100.0]
    sparse_free = sum(free[r][c] for r, c in sparse)
    print(f"density: mass (bins over {args.mass:.0f}%): {len(mass)} bins, {mass_free / 1e6:.3f} mm2 free, "
          f"{100 * mass_free / free_total:.1f}% of the free rows, holding {100 * mass_cells / cell_total:.1f}% of the cell area "
          f"at {100 * mass_cells / mass_free:.1f}%")
    print(f"density: outside the mass: {len(sparse)} bins, {sparse_free / 1e6:.3f} mm2 free at "
          f"{100 * sum(area[r][c] for r, c in sparse) / sparse_free:.1f}%")

    # Count pins per 100 um2 of free area
    pin_peak = max((100.0 * pins[r][c] / free[r][c], r, c) for _, r, c in judged)
    x = core[0] + pin_peak[2] * step
    y = core[1] + pin_peak[1] * step
    print(f"density: signal pins {signal_pins} on the counted cells")
    print(f"density: pin peak {pin_peak[0]:.2f} per 100 um2 in the bin at ({x:.0f}, {y:.0f}) um, "
          f"free {free[pin_peak[1]][pin_peak[2]]:.0f} um2, cells at {100 * area[pin_peak[1]][pin_peak[2]] / free[pin_peak[1]][pin_peak[2]]:.1f}%")
    pin_values = [100.0 * pins[r][c] / free[r][c] for _, r, c in judged]
    for threshold in PIN_STEPS:
        over = sum(1 for value in pin_values if value > threshold)
        print(f"density: bins over {threshold} pins per 100 um2: {over}")
    print(f"density: pins in the mass {100.0 * mass_pins / mass_free:.2f} per 100 um2, "
          f"whole core {100.0 * signal_pins / free_total:.2f} per 100 um2")

    if args.bins:
        with open(args.bins, "w") as out:
            out.write("x_um\ty_um\tfree_um2\tcells_um2\tpins\n")
            for row in range(lines):
                for column in range(columns):
                    out.write(f"{core[0] + column * step:.2f}\t{core[1] + row * step:.2f}\t{free[row][column]:.1f}\t"
                              f"{area[row][column]:.1f}\t{pins[row][column]}\n")
        print(f"density: bins in {args.bins}")

    if args.png:
        scale = args.pixels
        digit = max(1, scale // 4)
        margin = 3 * scale
        bar = 4 * scale
        width = columns * scale + 3 * margin + bar + 18 * digit
        height = lines * scale + 2 * margin
        pixels = [[(255, 255, 255)] * width for _ in range(height)]
        judged_bins = {(r, c): value for value, r, c in judged}
        for row in range(lines):
            for column in range(columns):
                if (row, column) in judged_bins:
                    rgb = colour(judged_bins[(row, column)])
                elif free[row][column] > 0:
                    rgb = (200, 200, 200)
                else:
                    rgb = (110, 110, 110)
                top = margin + (lines - 1 - row) * scale
                for dy in range(scale):
                    for dx in range(scale):
                        pixels[top + dy][margin + column * scale + dx] = rgb
        # Draw the scale from 0 to 100%
        bar_left = 2 * margin + columns * scale
        span = lines * scale
        for dy in range(span):
            rgb = colour(1.0 - dy / (span - 1))
            for dx in range(bar):
                pixels[margin + dy][bar_left + dx] = rgb
        for value in (0, 50, 100):
            top = margin + round((1.0 - value / 100.0) * (span - 1)) - 2 * digit
            draw_text(pixels, f"{value}%", bar_left + bar + 2 * digit, max(0, top), digit, (0, 0, 0))
        write_png(args.png, pixels)
        print(f"density: heat map in {args.png}")


if __name__ == "__main__":
    main()
