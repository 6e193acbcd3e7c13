#!/usr/bin/env python3
# ============================================================
# congestion_map.py : spine congestion map of the top as PNG
# ============================================================

import argparse
import re
import struct
import zlib
from collections import defaultdict

import numpy as np
import klayout.db as kdb

HORIZONTAL = ("Metal1", "Metal3", "Metal5", "TopMetal1")
VERTICAL = ("Metal2", "Metal4")
STRIPS = 4
CELL_X = 3
CELL_Y = 4
MARGIN = 28
SCALE_TOP = 30


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

def read_def(path):
    die = None
    parts = []
    rows = []
    straps = []
    net = None
    special = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                rows.append(int(line.split()[4]))
            elif " mtd_part + " in line:
                x, y = re.search(r"\( (\d+) (\d+) \)", line).groups()
                parts.append((int(x), int(y)))
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                special = False
            elif special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                stripe = re.search(r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if net == "VSS" and stripe:
                    width, x0, y0, x1, y1 = (int(v) for v in stripe.groups())
                    if x0 == x1:
                        straps.append((x0, width, min(y0, y1), max(y0, y1)))
    return units, die, sorted(parts), sorted(set(rows)), straps


def read_segments(path, gcell):
    usage = {"h": defaultdict(int), "v": defaultdict(int)}
    seen = set()
    name = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0]
                seen = set()
                continue
            if len(fields) != 6 or fields[2] != fields[5]:
                continue
            x0, y0, x1, y1 = (int(fields[i]) // gcell for i in (0, 1, 3, 4))
            layer = fields[2]
            if y0 == y1 and x0 != x1 and layer in HORIZONTAL:
                for gx in range(min(x0, x1), max(x0, x1)):
                    key = ("h", layer, gx, y0)
                    if key not in seen:
                        seen.add(key)
                        usage["h"][(gx, y0)] += 1
            elif x0 == x1 and y0 != y1 and layer in VERTICAL:
                for gy in range(min(y0, y1), max(y0, y1)):
                    key = ("v", layer, x0, gy)
                    if key not in seen:
                        seen.add(key)
                        usage["v"][(x0, gy)] += 1
    return usage


def read_report(path):
    edges = []
    kind = None
    comment = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                kind = "h" if "Horizontal" in line else "v"
            elif "comment:" in line:
                comment = line
            elif "bbox =" in line:
                box = [float(v) for v in re.findall(r"-?\d+\.\d+", line)]
                over = int(re.search(r"congestion:(\d+)", comment).group(1))
                edges.append((kind, box, over))
    return edges


def read_totals(path):
    text = open(path).read()
    tables = text.split("Final congestion report")
    if len(tables) < 2:
        raise SystemExit(f"{path}: no final congestion table")
    totals = {}
    for line in tables[-1].splitlines():
        match = re.match(r"^(Metal\d|TopMetal\d|Total)\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)", line)
        if match:
            totals[match.group(1)] = int(match.group(2))
    if "Total" not in totals:
        raise SystemExit(f"{path}: congestion table without a total")
    return totals


# ------------------------------------------------------------
# Drawing
# ------------------------------------------------------------

def ramp(values):
    stops = [(0.0, (18, 18, 70)), (0.4, (30, 120, 150)), (0.7, (60, 170, 70)),
             (0.85, (235, 215, 40)), (1.0, (230, 60, 30))]
    values = np.clip(values, 0.0, 1.0)
    out = np.zeros(values.shape + (3,))
    for (a, colour_a), (b, colour_b) in zip(stops, stops[1:]):
        mask = (values >= a) & (values <= b)
        t = (values[mask] - a) / (b - a)
        for k in range(3):
            out[..., k][mask] = colour_a[k] + (colour_b[k] - colour_a[k]) * t
    return out.astype(np.uint8)


def text(image, x, y, string, height=9, colour=(230, 230, 230)):
    # Glyphs come from KLayout's text generator, rastered at one pixel.
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(string, generator.dbu() * generator.height() / height)
    box = region.bbox()
    width = box.right + 1
    rows = height + 2
    pixels = region.rasterize(kdb.Point(0, -1), kdb.Vector(1, 1), width, rows)
    for j, row in enumerate(pixels):
        for i, area in enumerate(row):
            if area > 0.3 and 0 <= y + rows - 1 - j < image.shape[0] and 0 <= x + i < image.shape[1]:
                image[y + rows - 1 - j, x + i] = colour
    return x + width


def box(image, x0, y0, x1, y1, colour):
    image[y0:y1, [x0, x1 - 1]] = colour
    image[[y0, y1 - 1], x0:x1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# ------------------------------------------------------------
# Map
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--height", type=float, default=266.4, help="um of the die shown from its south edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, parts, rows, straps = read_def(args.def_file)
    gcell = int(round(args.gcell * units))
    usage = read_segments(args.segments, gcell)
    edges = read_report(args.report)
    totals = read_totals(args.log)

    columns = -(-die[2] // gcell)
    shown = int(round(args.height / args.gcell))
    per_strip = -(-columns // STRIPS)
    strip_height = shown * CELL_Y
    title_height = 40
    legend_height = 44
    width = 2 * MARGIN + per_strip * CELL_X
    height = title_height + STRIPS * (strip_height + 20) + legend_height
    image = np.full((height, width, 3), (40, 40, 44), dtype=np.uint8)

    grid = np.zeros((shown, columns))
    for (gx, gy), count in usage["h"].items():
        if gy < shown and gx < columns:
            grid[gy, gx] = count
    colours = ramp(grid / SCALE_TOP)

    part_y = min(y for _, y in parts) if parts else die[3]
    row_low, row_high = rows[0], rows[-1]
    spine_straps = [s for s in straps if s[2] <= row_low and s[3] >= row_high]

    for strip in range(STRIPS):
        top = title_height + strip * (strip_height + 20) + 14
        first = strip * per_strip
        last = min(columns, first + per_strip)
        for gy in range(shown):
            y = top + (shown - 1 - gy) * CELL_Y
            for gx in range(first, last):
                x = MARGIN + (gx - first) * CELL_X
                if gy * gcell >= part_y:
                    image[y:y + CELL_Y, x:x + CELL_X] = (0, 0, 0)
                else:
                    image[y:y + CELL_Y, x:x + CELL_X] = colours[gy, gx]

        def to_x(dbu):
            return MARGIN + int((dbu / gcell - first) * CELL_X)

        def to_y(dbu):
            return top + int((shown - dbu / gcell) * CELL_Y)

        for x, _, _, _ in spine_straps:
            px = to_x(x)
            if MARGIN <= px < MARGIN + (last - first) * CELL_X:
                image[to_y(min(part_y, shown * gcell)):to_y(row_low), px] = (150, 150, 150)
        for kind, (x0, y0, x1, y1), over in edges:
            gx = int(x0 * units) // gcell
            if not first <= gx < last or y0 * units >= shown * gcell:
                continue
            colour = (255, 255, 255) if kind == "h" else (0, 230, 255)
            box(image, to_x(x0 * units) - 2, to_y(y1 * units) - 2, to_x(x1 * units) + 2, to_y(y0 * units) + 2, colour)
        label = f"x {first * args.gcell:.0f} to {last * args.gcell:.0f} um"
        text(image, MARGIN, top - 13, label)
        text(image, MARGIN + 170, top - 13, f"y 0 to {args.height:.0f} um, partitions in black", colour=(160, 160, 160))

    text(image, MARGIN, 6, args.title.strip(), height=12)
    layers = ", ".join(f"{k} {v}" for k, v in totals.items() if k != "Total" and v)
    text(image, MARGIN, 24, f"overflow {totals['Total']} tracks" + (f" ({layers})" if layers else ""), height=9)

    legend = height - legend_height + 8
    steps = 200
    for i in range(steps):
        image[legend:legend + 10, MARGIN + i] = ramp(np.array([i / (steps - 1)]))[0]
    text(image, MARGIN, legend + 13, f"0 to {SCALE_TOP} horizontal tracks in use per gcell edge")
    x = MARGIN + 240
    for label, colour in (("horizontal overflow", (255, 255, 255)), ("vertical overflow", (0, 230, 255))):
        box(image, x, legend, x + 12, legend + 10, colour)
        x = text(image, x + 18, legend, label) + 24
    image[legend:legend + 10, x] = (150, 150, 150)
    text(image, x + 8, legend, "VSS strap")
    write_png(args.out, image)


if __name__ == "__main__":
    main()
