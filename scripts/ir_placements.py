#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# REQUIREMENT
# The specification's static IR limit holds per rail at 1.25 times the virus power. Both
# sign-off runs solve at the virus power itself, and drop is linear in current.
LIMIT_PCT = 3.0
POWER_SCALE = 1.25
TILES = 8
RAILS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# DEF RECORDS
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s*(?:FIXED|PLACED|COVER)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DEF_BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\b.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",          # OpenDB names, as in the flow's logs
           "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# MAP SETTINGS
COLOUR_STOPS = [0xffffcc, 0xfed976, 0xfd8d3c, 0xe31a1c, 0x800026]
COLOUR_LEVELS = 16
LANE_BIN_UM = 2.0
TILE_BIN_UM = 1.0
LANE_WIDTH_PX = 900
TILE_WIDTH_PX = 480


class InputError(Exception):
    pass


# INPUT READERS
def require(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty")
    return path


def read_report(folder):
    path = require(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
        return {"path": path, "top": str(report["top"]), "figures": dict(report["figures"])}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: unreadable ({error})") from error


def figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{report['path']}: no figure {name}") from error


def read_rail_log(path):
    with open(require(path)) as handle:
        text = handle.read()
    fields = {}
    for key in ("Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{key}\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
        if match is None:
            raise InputError(f"{path}: no '{key}' line")
        fields[key] = float(match.group(1))
    return fields["Supply voltage"], fields["Worstcase IR drop"]


def read_voltages(path):
    nodes = []
    with open(require(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or any(column not in header for column in VOLTAGE_COLUMNS):
            raise InputError(f"{path}: header {header} lacks one of {', '.join(VOLTAGE_COLUMNS)}")
        index = [header.index(column) for column in VOLTAGE_COLUMNS]
        for row in rows:
            if len(row) != len(header):
                raise InputError(f"{path}:{rows.line_num}: {len(row)} fields, header has {len(header)}")
            try:
                name = row[index[0]]
                x, y, volts = (float(row[column]) for column in index[1:])
            except ValueError as error:
                raise InputError(f"{path}:{rows.line_num}: {error}") from error
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path}:{rows.line_num}: value not finite")
            nodes.append((name, x, y, volts))
    if not nodes:
        raise InputError(f"{path}: no rows")
    return nodes


def read_def(path, master=None):
    """Die, tile placements and placement blockages, read up to the special nets."""
    units = die = None
    placements = []
    keepouts = []
    section = None
    with open(require(path)) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS" and master is not None:
                match = DEF_COMPONENT.match(line)
                if match and match.group(2) == master:
                    placements.append((match.group(1), float(match.group(3)), float(match.group(4)),
                                       match.group(5)))
            elif section == "BLOCKAGES":
                match = DEF_BLOCKAGE.match(line)
                if match:
                    keepouts.append([float(value) for value in match.groups()])
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    die = [value / units for value in die]
    placements = [(name, x / units, y / units, orient) for name, x, y, orient in placements]
    keepouts = [[value / units for value in box] for box in keepouts]
    return die, placements, keepouts


# RAIL FIGURES
def rail_drops(folder, rail):
    supply, log_worst = read_rail_log(os.path.join(folder, "ir", f"{rail}.log"))
    nodes = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"))
    drops = [(name, x, y, abs(volts - supply) * 1000.0) for name, x, y, volts in nodes]
    worst = max(drops, key=lambda node: node[3])

    # The log prints three significant digits and the map six decimals, so a map whose
    # worst node disagrees beyond that comes from another run or was cut short.
    digit = 10.0 ** (math.floor(math.log10(log_worst)) - 2) if log_worst > 0 else 1e-6
    if abs(worst[3] / 1000.0 - log_worst) > 0.5 * digit + 1e-6:
        raise InputError(f"{folder}/ir/{rail}.voltage.csv: worst drop {worst[3]:.3f} mV, "
                         f"but {rail}.log reports {log_worst * 1000.0:.3g} mV")
    return supply, drops, worst


def read_level(folder):
    report = read_report(folder)
    level = {"folder": folder, "report": report, "rails": {}}
    for rail in RAILS:
        supply, drops, worst = rail_drops(folder, rail)
        level["rails"][rail] = {"supply": supply, "drops": drops, "worst": worst}
    worst_mv = max(rail["worst"][3] for rail in level["rails"].values())
    if abs(worst_mv - figure(report, "ir_drop_mv")) > 0.002:
        raise InputError(f"{report['path']}: ir_drop_mv is {figure(report, 'ir_drop_mv'):.3f}, "
                         f"the maps give {worst_mv:.3f}")
    return level


def vdd_supply(level):
    supply = max(rail["supply"] for rail in level["rails"].values())
    if supply <= 0:
        raise InputError(f"{level['folder']}: no rail log gives a positive supply")
    return supply


def footprint(x, y, orient, width, height):
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# MAP DRAWING
def level_colour(level):
    position = level / (COLOUR_LEVELS - 1) * (len(COLOUR_STOPS) - 1)
    low = min(int(position), len(COLOUR_STOPS) - 2)
    fraction = position - low
    channels = []
    for shift in (16, 8, 0):
        start = (COLOUR_STOPS[low] >> shift) & 0xff
        end = (COLOUR_STOPS[low + 1] >> shift) & 0xff
        channels.append(round(start + (end - start) * fraction))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def scale_top(value):
    """Round a map's full scale up to 1, 2, 2.5 or 5 times a power of ten."""
    if value <= 0:
        return 1.0
    decade = 10.0 ** math.floor(math.log10(value))
    for step in (1.0, 2.0, 2.5, 5.0, 10.0):
        if value <= step * decade:
            return step * decade
    return 10.0 * decade


class Map:
    """A drop map of one rail, drawn in layout units and rendered by a KLayout view."""

    # Margins around the die in pixels, wide enough on the right for the scale's labels.
    LEFT, RIGHT, BOTTOM, TOP = 8, 150, 8, 30
    CHAR = 8                                   # width of the view's text font, with spacing

    def __init__(self, die, width_px, full_scale, supply):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("ir_map")
        self.die = die
        self.width_px = width_px
        self.px = (die[2] - die[0]) / (width_px - self.LEFT - self.RIGHT)
        self.full_scale = full_scale
        self.supply = supply
        self.heat = [self.layout.layer(level + 1, 0) for level in range(COLOUR_LEVELS)]
        self.patch = self.layout.layer(100, 0)
        self.frame = self.layout.layer(101, 0)
        self.label = self.layout.layer(102, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, string, x, y):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.valign = db.VAlign.VAlignCenter
        self.cell.shapes(self.label).insert(text)

    def level(self, drop):
        return max(0, min(COLOUR_LEVELS - 1, int(drop / self.full_scale * COLOUR_LEVELS)))

    def bins(self, points, size):
        worst = {}
        for x, y, drop in points:
            key = (int(x // size), int(y // size))
            if drop > worst.get(key, -1.0):
                worst[key] = drop

        # Neighbouring bins of one colour along a row go in as one box.
        rows = {}
        for (column, row), drop in worst.items():
            rows.setdefault(row, []).append((column, self.level(drop)))
        for row, cells in rows.items():
            cells.sort()
            start, colour = cells[0]
            previous = start
            for column, level in cells[1:]:
                if column == previous + 1 and level == colour:
                    previous = column
                    continue
                self.box(self.heat[colour], start * size, row * size, (previous + 1) * size, (row + 1) * size)
                start, previous, colour = column, column, level
            self.box(self.heat[colour], start * size, row * size, (previous + 1) * size, (row + 1) * size)

    def outline(self, box):
        x0, y0, x1, y1 = box
        width = self.px
        for edge in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1),
                     (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            self.box(self.frame, *edge)

    def fill(self, box, drop):
        self.box(self.heat[self.level(drop)], *box)

    def caption(self, box, lines):
        """White patch with lines of text at the centre of a box."""
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        half_width = (max(len(line) for line in lines) * self.CHAR / 2 + 6) * self.px
        half_height = (len(lines) * 6 + 3) * self.px
        self.box(self.patch, x - half_width, y - half_height, x + half_width, y + half_height)
        for index, line in enumerate(lines):
            offset = (len(lines) - 1 - 2 * index) * 6 * self.px
            self.text(line, x - len(line) * self.CHAR / 2 * self.px, y + offset)

    def marker(self, x, y, text):
        arm = 5 * self.px
        self.box(self.frame, x - arm, y - self.px, x + arm, y + self.px)
        self.box(self.frame, x - self.px, y - arm, x + self.px, y + arm)
        width = (len(text) * self.CHAR + 4) * self.px
        self.box(self.patch, x + arm, y + arm, x + arm + width, y + arm + 12 * self.px)
        self.text(text, x + arm + 2 * self.px, y + arm + 6 * self.px)

    def legend(self, title):
        die = self.die
        x0 = die[2] + 12 * self.px
        x1 = x0 + 14 * self.px
        step = (die[3] - die[1]) / COLOUR_LEVELS
        for level in range(COLOUR_LEVELS):
            self.box(self.heat[level], x0, die[1] + level * step, x1, die[1] + (level + 1) * step)
        self.outline((x0, die[1], x1, die[3]))
        for tick in range(5):
            value = self.full_scale * tick / 4
            y = die[1] + (die[3] - die[1]) * tick / 4
            self.box(self.frame, x1, y - self.px / 2, x1 + 4 * self.px, y + self.px / 2)
            self.text(f"{value:.3g} mV  {100 * value / (1000 * self.supply):.2f} %", x1 + 6 * self.px, y)
        self.text(title, die[0], die[3] + 18 * self.px)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.max_hier()
        colours = [(level + 1, level_colour(level)) for level in range(COLOUR_LEVELS)]
        colours += [(100, 0xffffff), (101, 0x000000), (102, 0xffffff)]
        for number, colour in colours:
            properties = lay.LayerPropertiesNode()
            properties.source_layer = number
            properties.source_datatype = 0
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        die = self.die
        canvas = db.DBox(die[0] - self.LEFT * self.px, die[1] - self.BOTTOM * self.px,
                         die[2] + self.RIGHT * self.px, die[3] + self.TOP * self.px)
        height_px = round(canvas.height() / self.px)
        view.zoom_box(canvas)
        view.save_image(path, self.width_px, height_px)


def draw_tile(level, rail, die, full_scale, supply, run, path):
    worst = level["rails"][rail]["worst"]
    ir_map = Map(die, TILE_WIDTH_PX, full_scale, supply)
    ir_map.bins([(x, y, drop * POWER_SCALE) for _, x, y, drop in level["rails"][rail]["drops"]], TILE_BIN_UM)
    ir_map.outline(die)
    ir_map.marker(worst[1], worst[2], f"{worst[3] * POWER_SCALE:.2f} mV")
    ir_map.legend(f"{level['report']['top']} {rail}, {run}, {POWER_SCALE} x virus power, ideal M6 pins")
    ir_map.save(path)


def draw_lane(level, rail, die, tiles, keepouts, full_scale, supply, run, path):
    names = {tile["name"] for tile in tiles}
    drops = level["rails"][rail]["drops"]
    ir_map = Map(die, LANE_WIDTH_PX, full_scale, supply)
    ir_map.bins([(x, y, drop * POWER_SCALE) for name, x, y, drop in drops if name not in names], LANE_BIN_UM)
    for tile in tiles:
        top_mv = tile[rail]["top_mv"] * POWER_SCALE
        ir_map.fill(tile["box"], top_mv)
        ir_map.outline(tile["box"])
        ir_map.caption(tile["box"], [f"{tile['name']} {tile['orient']}", f"{top_mv:.2f} mV at pins"])
    for box in keepouts:
        ir_map.outline(box)
        ir_map.caption(box, ["PLL keep-out"])
    ir_map.outline(die)
    worst = level["top_worst"][rail]
    ir_map.marker(worst[1], worst[2], f"{worst[3] * POWER_SCALE:.2f} mV")
    ir_map.legend(f"{level['report']['top']} {rail}, {run}, {POWER_SCALE} x virus power, "
                  f"tiles drawn at their pins")
    ir_map.save(path)


def placed_drops(tile_level, rail, tile, width, height):
    """The tile's own node drops moved to the lane, each with the top's drop at its pins."""
    x0, y0 = tile["x"], tile["y"]
    top_mv = tile[rail]["top_mv"]
    points = []
    for _, x, y, drop in tile_level["rails"][rail]["drops"]:
        if tile["orient"] == "MX":
            x, y = x, height - y
        elif tile["orient"] == "MY":
            x, y = width - x, y
        elif tile["orient"] == "R180":
            x, y = width - x, height - y
        elif tile["orient"] != "R0":
            raise InputError(f"{tile['name']}: orientation {tile['orient']} is not drawn")
        points.append((x0 + x, y0 + y, (drop + top_mv) * POWER_SCALE))
    return points


def draw_placement(tile_level, lane_level, rail, die, tiles, keepouts, tile_size, full_scale, supply,
                   run, placed, image_path, table_path):
    names = {tile["name"] for tile in tiles}
    points = placed_drops(tile_level, rail, placed, *tile_size)
    ir_map = Map(die, LANE_WIDTH_PX, full_scale, supply)
    ir_map.bins([(x, y, drop * POWER_SCALE) for name, x, y, drop in lane_level["rails"][rail]["drops"]
                 if name not in names], LANE_BIN_UM)
    for tile in tiles:
        if tile is placed:
            continue
        ir_map.fill(tile["box"], tile[rail]["top_mv"] * POWER_SCALE)
        ir_map.outline(tile["box"])
    ir_map.bins(points, LANE_BIN_UM)
    ir_map.outline(placed["box"])
    for box in keepouts:
        ir_map.outline(box)
        ir_map.caption(box, ["PLL keep-out"])
    ir_map.outline(die)
    worst = max(points, key=lambda point: point[2])
    ir_map.marker(worst[0], worst[1], f"{worst[2]:.2f} mV")
    ir_map.legend(f"{placed['name']} {rail}, {run}, tile plus top at {POWER_SCALE} x virus power")
    ir_map.save(image_path)

    with open(table_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["x_um", "y_um", "drop_mv"])
        for x, y, drop in points:
            writer.writerow([f"{x:.3f}", f"{y:.3f}", f"{drop:.4f}"])
    return worst


# TABLE
def print_table(tile_level, lane_level, tiles, supply, limit, names):
    def pct(mv):
        return 100.0 * mv / (1000.0 * supply)

    print(f"Static IR at {POWER_SCALE} x virus power, per rail, "
          f"against {limit:g} % of {supply * 1000:.0f} mV")
    print(f"tile: {os.path.relpath(tile_level['folder'])} ({names[0]}), "
          f"lane: {os.path.relpath(lane_level['folder'])} ({names[1]})")
    for level, run in ((tile_level, names[0]), (lane_level, names[1])):
        for rail, figures in level["rails"].items():
            name, x, y, drop = figures["worst"]
            print(f"  {run} {rail} worst at virus power: {drop:.3f} mV at {name} ({x:.3f}, {y:.3f})")
    print()

    header = f"{'rail':4}  {'placement':9}  {'origin (um)':18}  {'orient':6}  {'tile %':>6}  {'top %':>6}  " \
             f"{'sum %':>6}  {'sum mV':>7}  result"
    print(header)
    print("-" * len(header))
    failures = 0
    for rail in RAILS:
        tile_mv = tile_level["rails"][rail]["worst"][3] * POWER_SCALE
        for tile in tiles:
            top_mv = tile[rail]["top_mv"] * POWER_SCALE
            total = tile_mv + top_mv
            passed = pct(total) <= limit
            failures += not passed
            origin = f"({tile['x']:.3f}, {tile['y']:.3f})"
            basis = "" if tile[rail]["basis"] == "pins" else "  (footprint)"
            result = "pass" if passed else "FAIL"
            print(f"{rail:4}  {tile['name']:9}  {origin:18}  {tile['orient']:6}  {pct(tile_mv):6.3f}  "
                  f"{pct(top_mv):6.3f}  {pct(total):6.3f}  {total:7.3f}  {result}{basis}")
        name, x, y, drop = lane_level["top_worst"][rail]
        top_mv = drop * POWER_SCALE
        passed = pct(top_mv) <= limit
        failures += not passed
        print(f"{rail:4}  {'top cells':9}  {f'({x:.3f}, {y:.3f})':18}  {'':6}  {'':>6}  {pct(top_mv):6.3f}  "
              f"{pct(top_mv):6.3f}  {top_mv:7.3f}  {'pass' if passed else 'FAIL'}  ({name})")
    return failures


def tile_placements(args, tile_level, lane_level):
    tile_die, _, _ = read_def(os.path.join(args.tile, "layout", "final.def"))
    width, height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]

    # Placements come from the database that the lane's IR analysis read.
    master = tile_level["report"]["top"]
    lane_def = os.path.join(args.lane, "layout", "final.def")
    lane_die, placements, keepouts = read_def(lane_def, master)
    if len(placements) != TILES:
        raise InputError(f"{lane_def}: {len(placements)} instances of {master}, expected {TILES}")
    names = [name for name, _, _, _ in placements]

    # The sum holds only if the lane drew every tile's current at the tile run's power.
    tile_mw = figure(tile_level["report"], "power_mw")
    macro_mw = figure(lane_level["report"], "macro_power_mw")
    if abs(macro_mw - TILES * tile_mw) > 1e-3 * macro_mw:
        raise InputError(f"the lane's tiles draw {macro_mw:.3f} mW, not {TILES} times "
                         f"the tile run's {tile_mw:.3f} mW")

    tiles = []
    for name, x, y, orient in sorted(placements):
        orient = ORIENTS.get(orient, orient)
        tile = {"name": name, "x": x, "y": y, "orient": orient, "box": footprint(x, y, orient, width, height)}
        for rail in RAILS:
            drops = lane_level["rails"][rail]["drops"]
            pins = [drop for instance, _, _, drop in drops if instance == name]
            basis = "pins"
            if not pins:
                pins = [drop for instance, px, py, drop in drops
                        if instance not in names and inside(tile["box"], px, py)]
                basis = "footprint"
            if not pins:
                raise InputError(f"{args.lane}/ir/{rail}.voltage.csv: "
                                 f"no node at {name} or over its footprint")
            tile[rail] = {"top_mv": max(pins), "basis": basis}
        tiles.append(tile)

    lane_level["top_worst"] = {}
    for rail in RAILS:
        own = [node for node in lane_level["rails"][rail]["drops"] if node[0] not in names]
        if not own:
            raise InputError(f"{args.lane}/ir/{rail}.voltage.csv: no node of the top's own cells")
        lane_level["top_worst"][rail] = max(own, key=lambda node: node[3])
    return tile_die, lane_die, tiles, keepouts


def main():
    parser = argparse.ArgumentParser(description="Tile plus top static IR at every tile placement.")
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/signoff/tile"),
                        help="the tile's signoff out folder")
    parser.add_argument("--lane", default=os.path.join(ROOT, "build/signoff/lane-1"),
                        help="the lane's signoff out folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/ir"), help="folder for the maps")
    parser.add_argument("--tile-run", help="run name for the tile in titles (default: folder name)")
    parser.add_argument("--lane-run", help="run name for the lane in titles (default: folder name)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT,
                        help="percent of VDD per rail; may only be tightened")
    args = parser.parse_args()

    if not 0 < args.limit <= LIMIT_PCT:
        parser.error(f"--limit must lie in (0, {LIMIT_PCT}]")
    names = (args.tile_run or os.path.basename(os.path.normpath(args.tile)),
             args.lane_run or os.path.basename(os.path.normpath(args.lane)))

    try:
        tile_level = read_level(args.tile)
        lane_level = read_level(args.lane)
        supply = vdd_supply(tile_level)
        if abs(vdd_supply(lane_level) - supply) > 1e-6:
            raise InputError(f"the tile's IR ran at {supply} V and the lane's at {vdd_supply(lane_level)} V")
        tile_die, lane_die, tiles, keepouts = tile_placements(args, tile_level, lane_level)
    except (InputError, OSError) as error:
        print(f"Error: {error}")
        print("IR PLACEMENTS FAIL (an input can't be read)")
        return 2

    failures = print_table(tile_level, lane_level, tiles, supply, args.limit, names)

    # MAPS
    os.makedirs(args.out, exist_ok=True)
    print()
    tile_scale = scale_top(POWER_SCALE * max(rail["worst"][3] for rail in tile_level["rails"].values()))
    lane_scale = scale_top(POWER_SCALE * max(rail["worst"][3] for rail in lane_level["rails"].values()))
    for rail in RAILS:
        path = os.path.join(args.out, f"tile_{rail}.png")
        draw_tile(tile_level, rail, tile_die, tile_scale, supply, names[0], path)
        print(f"map: {os.path.relpath(path)} ({os.path.getsize(path) / 1000:.1f} kB)")
        path = os.path.join(args.out, f"lane_{rail}.png")
        draw_lane(lane_level, rail, lane_die, tiles, keepouts, lane_scale, supply, names[1], path)
        print(f"map: {os.path.relpath(path)} ({os.path.getsize(path) / 1000:.1f} kB)")

    # One map and one voltage table for each placement and rail: the tile's own drop moved
    # into the lane, plus the top's worst drop at that tile's pins.
    tile_size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    placement_scale = scale_top(POWER_SCALE * max(
        tile_level["rails"][rail]["worst"][3] + tile[rail]["top_mv"] for rail in RAILS for tile in tiles))
    print()
    for rail in RAILS:
        for tile in tiles:
            image = os.path.join(args.out, f"placement_{tile['name']}_{rail}.png")
            table = os.path.join(args.out, f"placement_{tile['name']}_{rail}.csv")
            worst = draw_placement(tile_level, lane_level, rail, lane_die, tiles, keepouts, tile_size,
                                   placement_scale, supply, names[1], tile, image, table)
            print(f"placement map: {os.path.relpath(image)} ({os.path.getsize(image) / 1000:.1f} kB), "
                  f"worst {worst[2]:.3f} mV at ({worst[0]:.3f}, {worst[1]:.3f})")

    print()
    if failures:
        print(f"IR PLACEMENTS FAIL ({failures} over {args.limit:g} %)")
        return 1
    print("IR PLACEMENTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
