#!/usr/bin/env python3
# ============================================================
# ir_maps.py : supply drop maps and sums of sign-off runs
# ============================================================

import argparse
import csv
import os
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    db = lay = None

MAP_WIDTH_PX = 600
BINS_ACROSS = 120
SPARSE_NODES = 50
STEPS = ["#1a9850", "#66bd63", "#a6d96a", "#d9ef8b", "#fee08b", "#fdae61", "#f46d43", "#d73027"]

# The supply limit is 2% at 1.25 times the peak load, shared by the two
# levels (each level's sign-off limit is 0.8% at peak).
LIMIT_PCT = 2.0
LOAD_SCALE = 1.25


class MapError(Exception):
    pass


# ------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------

def die_area(run):
    path = os.path.join(run, "layout", "final.def")
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return tuple(int(value) / units for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise MapError(f"{path} gives no DIEAREA")


def nominal_volts(run, net):
    path = os.path.join(run, "ir", f"{net}.tcl")
    with open(path) as stream:
        match = re.search(r'set ::so::volts "([\d.]+)"', stream.read())
    if not match:
        raise MapError(f"{path} gives no supply voltage")
    return float(match.group(1))


def read_drops(run, net, volts):
    """(x, y, drop in V, instance) of each node; ground nets count up from 0 V."""
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            try:
                nodes.append((float(row["X location"]), float(row["Y location"]),
                              float(row["Voltage"]), row["Instance"]))
            except (KeyError, TypeError, ValueError):
                raise MapError(f"{path} line {reader.line_num}: cannot read {row}") from None
    if not nodes:
        raise MapError(f"{path} holds no nodes")
    voltages = sorted(node[2] for node in nodes)
    ground = voltages[len(voltages) // 2] < volts / 2
    return [(x, y, voltage if ground else volts - voltage, name) for x, y, voltage, name in nodes], ground


# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------

def color(text):
    return int(text[1:], 16)


def add_layer(view, layout, number, fill, frame=None):
    index = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color(fill)
    properties.frame_color = color(frame or fill)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    return index


def draw_map(path, title, die, nodes, worst, volts):
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    um_per_px = width / MAP_WIDTH_PX
    text_height = 13 * um_per_px
    title_band = 24 * um_per_px
    legend_band = 30 * um_per_px

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.create_layout(True)
    layout = view.cellview(cellview).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("IR_MAP")
    outline = add_layer(view, layout, 1, "#eeeeee", "#808080")
    steps = [add_layer(view, layout, 10 + number, step) for number, step in enumerate(STEPS)]
    ink = add_layer(view, layout, 2, "#000000")

    cell.shapes(outline).insert(db.DBox(x0, y0, x1, y1))

    # drop bins
    if len(nodes) > SPARSE_NODES:
        across = BINS_ACROSS
        up = max(1, round(BINS_ACROSS * height / width))
        size_x, size_y = width / across, height / up
        bins = {}
        for x, y, drop, _ in nodes:
            key = (min(int((x - x0) / size_x), across - 1), min(int((y - y0) / size_y), up - 1))
            bins[key] = max(bins.get(key, 0.0), drop)
        boxes = [(db.DBox(x0 + i * size_x, y0 + j * size_y, x0 + (i + 1) * size_x, y0 + (j + 1) * size_y), drop)
                 for (i, j), drop in bins.items()]
    else:
        # Few nodes, as where a partition pin stands for the whole block, get a marker each.
        half = max(width, height) / 60
        boxes = [(db.DBox(x - half, y - half, x + half, y + half), drop) for x, y, drop, _ in nodes]
    for box, drop in boxes:
        step = min(int(drop / worst * len(STEPS)), len(STEPS) - 1) if worst > 0 else 0
        cell.shapes(steps[step]).insert(box)

    # title and colour scale
    generator = db.TextGenerator.default_generator()

    def text(string, x, y):
        region = generator.text(string, layout.dbu, text_height)
        cell.shapes(ink).insert(region.moved(db.Point(round(x / layout.dbu), round(y / layout.dbu))))
        return region.bbox().width() * layout.dbu

    text(title, x0, y1 + title_band - text_height * 1.2)
    key_width = width / 3 / len(STEPS)
    key_y = y0 - legend_band + text_height * 0.3
    for number in range(len(STEPS)):
        cell.shapes(steps[number]).insert(db.DBox(x0 + number * key_width, key_y,
                                                 x0 + (number + 1) * key_width, key_y + text_height))
    text(f"0 to {worst * 1000:.2f} mV ({worst / volts * 100:.3f}% of {volts:g} V)",
         x0 + len(STEPS) * key_width + text_height, key_y)

    view.select_cell(cell.cell_index(), cellview)
    view.max_hier()
    frame = db.DBox(x0 - 4 * um_per_px, y0 - legend_band, x1 + 4 * um_per_px, y1 + title_band)
    pixels_up = round(frame.height() / frame.width() * MAP_WIDTH_PX)
    view.save_image_with_options(path, MAP_WIDTH_PX, pixels_up, 0, 1, 0, frame, False)


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Maps and sums the static supply drop of sign-off runs")
    parser.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--rail", action="append", default=[],
                        help="TOP_NET=PART_NET, a rail that continues inside the partition under another name")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    args = parser.parse_args()

    if db is None:
        print("FAIL ir_maps: cannot run: the klayout module is not found (run with $PYTHON_EXE)")
        return 2
    try:
        runs = []
        for item in args.run:
            level, _, folder = item.partition("=")
            if not folder or not os.path.isdir(os.path.join(folder, "ir")):
                raise MapError(f"--run {item}: no sign-off run with an ir folder")
            runs.append((level, folder.rstrip("/")))
        renamed = dict(item.split("=", 1) for item in args.rail)
        os.makedirs(args.out, exist_ok=True)

        worst = {}
        for level, folder in runs:
            name = os.path.basename(folder)
            die = die_area(folder)
            nets = sorted(entry[:-len(".voltage.csv")] for entry in os.listdir(os.path.join(folder, "ir"))
                          if entry.endswith(".voltage.csv"))
            if not nets:
                raise MapError(f"{folder}/ir holds no voltage files")
            for net in nets:
                volts = nominal_volts(folder, net)
                nodes, ground = read_drops(folder, net, volts)
                drop, x, y, instance = max((node[2], node[0], node[1], node[3]) for node in nodes)
                worst[(level, net)] = (drop, volts, instance, x, y, name)
                picture = os.path.join(args.out, f"ir_{level}_{net}.png")
                title = f"{name}: {net} {'rise' if ground else 'drop'}, static, {len(nodes)} nodes"
                draw_map(picture, title, die, nodes, drop, volts)
                print(f"  {level:9s} {net:8s} {drop * 1000:7.3f} mV {drop / volts * 100:7.4f}%  "
                      f"at {instance} ({x:.1f}, {y:.1f}), run {name}, map {picture}")

        # both levels in series, at 1.25 times the peak load
        print(f"  sum of both levels at {LOAD_SCALE} x peak, against {LIMIT_PCT}%:")
        levels = [level for level, _ in runs]
        failed = False
        top_nets = sorted(net for level, net in worst if level == levels[0])
        for net in top_nets:
            parts = [(levels[0], net)]
            for level in levels[1:]:
                inner = renamed.get(net, net)
                if (level, inner) in worst:
                    parts.append((level, inner))
            volts = worst[parts[0]][1]
            total = sum(worst[part][0] for part in parts) * LOAD_SCALE
            percent = total / volts * 100
            verdict = "pass" if percent <= LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"  {net:8s} {' + '.join(f'{level} {inner}' for level, inner in parts):26s} "
                  f"{total * 1000:7.3f} mV {percent:7.4f}%  {verdict}")
    except (MapError, OSError) as error:
        print(f"FAIL ir_maps: cannot run: {error}")
        return 2
    if failed:
        print(f"FAIL ir_maps: a rail exceeds {LIMIT_PCT}%")
        return 1
    print(f"PASS ir_maps: every rail within {LIMIT_PCT}% at {LOAD_SCALE} x peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
