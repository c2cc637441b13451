#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_placements as placements                      # noqa: E402
from ir_placements import InputError, POWER_SCALE, RAILS  # noqa: E402

ROOT = placements.ROOT

# HOT SPOT RULE
# A window is one strap pitch square, measured on the level's own straps, and steps by
# half a pitch. It is hot when the mean drop of the cells in it exceeds FACTOR times the
# level's mean cell drop on that rail. Every segment of a uniformly loaded and uniformly
# fed grid is a line whose worst drop is 1.5 times its mean, so no window of such a grid
# reaches FACTOR.
FACTOR = 1.5
STRAP_LAYERS = {"tile": ("M5", "M6"), "lane": ("M7", "M8")}
# A window counts once it holds a quarter of the typical window's cells, so that a row
# end beside a tile is judged and a lone cell is not.
MIN_FILL = 0.25

# STRUCTURES
CLOCK_NAMES = [
    (re.compile(r"^clkbuf_0_"), "clock root buffer"),
    (re.compile(r"^delaybuf_"), "clock root delay buffer"),
    (re.compile(r"^clkbuf_leaf_"), "clock leaf buffer"),
    (re.compile(r"^clkbuf_"), "clock branch buffer"),
    (re.compile(r"^clock_balance_buffer_"), "clock balance buffer"),
    (re.compile(r"^clock_delay_buffer_"), "clock delay buffer"),
    (re.compile(r"^tile_delay_buffer_"), "tile clock delay buffer"),
    (re.compile(r"^clock_sink_buffer_"), "clock sink buffer"),
    (re.compile(r"^clkload"), "clock load cell"),
]
PASSIVE_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_MASTERS = re.compile(r"^(S?DF|DHL|DLL|ASYNC_DFF)")
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)")
LISTED = 8                                               # instances listed under each hot spot
MAP_WIDTH_PX = {"tile": 480, "lane": 900}
MAP_BIN_UM = {"tile": 1.0, "lane": 2.0}


# INPUT READERS
def read_power(folder, report, exclude=()):
    path = placements.require(os.path.join(folder, "power", "instances.tsv"))
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: header {header} lacks instance, cell or total_w")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            try:
                watts = float(fields[column])
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}") from error
            power[fields[0]] = (fields[1], watts)
    if not power:
        raise InputError(f"{path}: no rows")

    # The table must add up to the run's cell power, macros left out.
    own_mw = 1000.0 * sum(watts for name, (_, watts) in power.items() if name not in exclude)
    expected = placements.figure(report, "power_mw") - placements.figure(report, "macro_power_mw")
    if abs(own_mw - expected) > 1e-3 * expected:
        raise InputError(f"{path}: cells add up to {own_mw:.3f} mW, the report gives {expected:.3f} mW")
    return power


def strap_pitch(path, net, layer):
    """Median spacing of one net's straps on a layer, from the DEF's special wires."""
    positions = set()
    current = None
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    units = None
    with open(placements.require(path)) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                break
        for line in lines:
            if line.startswith("END SPECIALNETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                current = words[1]
                continue
            if current != net:
                continue
            match = segment.search(line)
            if not match or match.group(1) != layer or int(match.group(2)) == 0:
                continue
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            if x0 == x1:
                positions.add(x0)
            elif y0 == y1:
                positions.add(y0)
    if units is None or len(positions) < 3:
        raise InputError(f"{path}: fewer than three {net} straps on {layer}")
    ordered = sorted(positions)
    return float(np.median(np.diff(ordered))) / units


def read_sources(path):
    """Feed points per rail from a sign-off [power] fragment."""
    found = {rail: [] for rail in RAILS}
    rail = None
    with open(placements.require(path)) as handle:
        for line in handle:
            match = re.match(r"\s*sources\.(\w+)\s*=", line)
            if match:
                rail = match.group(1)
                continue
            match = re.match(r'\s*\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', line)
            if match and rail in found:
                found[rail].append((float(match.group(2)), float(match.group(3))))
    for rail, points in found.items():
        if not points:
            raise InputError(f"{path}: no source point of {rail}")
    return {rail: np.array(points) for rail, points in found.items()}


# STRUCTURE OF AN INSTANCE
def kind_of(name, master):
    for pattern, kind in CLOCK_NAMES:
        if pattern.match(name):
            return kind
    if master.startswith("ICG"):
        return "clock gate"
    if PASSIVE_MASTERS.match(master):
        return "fill"
    if master.startswith("kkr_"):
        return "tile"
    if REGISTER_MASTERS.match(master):
        return "register"
    return "logic"


def unit_of(name):
    match = UNIT_NAME.match(name)
    if match:
        return match.group(1)
    if re.match(r"^(in_data|fld_[iq]|out_|smp_)", name):
        return "port registers"
    return ""


# WINDOWS
def find_hot_spots(x, y, drop, die, window):
    half = window / 2.0
    columns = int(math.ceil((die[2] - die[0]) / half)) + 1
    rows = int(math.ceil((die[3] - die[1]) / half)) + 1
    column = np.clip(((x - die[0]) // half).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) // half).astype(int), 0, rows - 1)
    sums = np.zeros((columns + 1, rows + 1))
    counts = np.zeros((columns + 1, rows + 1))
    np.add.at(sums, (column, row), drop)
    np.add.at(counts, (column, row), 1)

    # Window (i, j) covers half cells i to i + 1 and j to j + 1.
    window_sums = sums[:-1, :-1] + sums[1:, :-1] + sums[:-1, 1:] + sums[1:, 1:]
    window_counts = counts[:-1, :-1] + counts[1:, :-1] + counts[:-1, 1:] + counts[1:, 1:]
    filled = window_counts[window_counts > 0]
    least = max(2.0, MIN_FILL * float(np.median(filled)))
    judged = window_counts >= least
    means = np.where(judged, window_sums / np.maximum(window_counts, 1), 0.0)
    level_mean = float(drop.mean())
    hot = judged & (means > FACTOR * level_mean)

    # Touching or overlapping hot windows form one hot spot.
    labels = np.zeros(hot.shape, dtype=int)
    spots = []
    for start in zip(*np.nonzero(hot)):
        if labels[start]:
            continue
        labels[start] = len(spots) + 1
        members = [start]
        stack = [start]
        while stack:
            i, j = stack.pop()
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    ni, nj = i + di, j + dj
                    if 0 <= ni < hot.shape[0] and 0 <= nj < hot.shape[1] and hot[ni, nj] and not labels[ni, nj]:
                        labels[ni, nj] = len(spots) + 1
                        members.append((ni, nj))
                        stack.append((ni, nj))
        spots.append(members)

    # A node belongs to a hot spot when a hot window of that spot covers it.
    cover = np.zeros((columns + 1, rows + 1), dtype=int)
    for index, members in enumerate(spots, start=1):
        for i, j in members:
            cover[i:i + 2, j:j + 2] = index
    node_spot = cover[column, row]

    found = []
    for index, members in enumerate(spots, start=1):
        cells = np.nonzero(node_spot == index)[0]
        i_values = [i for i, _ in members]
        j_values = [j for _, j in members]
        box = (die[0] + min(i_values) * half, die[1] + min(j_values) * half,
               min(die[2], die[0] + (max(i_values) + 2) * half), min(die[3], die[1] + (max(j_values) + 2) * half))
        worst_window = max(members, key=lambda member: means[member])
        found.append({"box": box, "windows": len(members), "nodes": cells,
                      "window_mean": float(means[worst_window]),
                      "peak": float(drop[cells].max()), "peak_node": int(cells[np.argmax(drop[cells])])})
    area = float(np.count_nonzero(counts)) * half * half
    return {"mean": level_mean, "threshold": FACTOR * level_mean, "windows": int(judged.sum()),
            "hot_windows": int(hot.sum()), "area": area, "least": least,
            "grid": {"means": means, "judged": judged, "half": half, "origin": (die[0], die[1])},
            "spots": sorted(found, key=lambda spot: -spot["peak"])}


def describe(spot, names, power, level_mw, level_area, extra):
    share = Counter()
    kinds = Counter()
    units = Counter()
    rows = []
    for node in spot["nodes"]:
        name = names[node]
        master, watts = power.get(name, ("?", 0.0))
        kind = kind_of(name, master)
        kinds[kind] += 1
        unit = unit_of(name)
        if unit and kind != "fill":
            units[unit] += 1
        share[kind] += watts
        if kind != "fill":
            rows.append((watts, name, master, kind))
    rows.sort(reverse=True)
    spot_w = sum(watts for watts, _, _, _ in rows)
    box = spot["box"]
    area = (box[2] - box[0]) * (box[3] - box[1])
    spot["power_mw"] = 1000.0 * spot_w
    spot["density"] = (1000.0 * spot_w / area) / (level_mw / level_area) if area and level_mw else 0.0
    spot["listed"] = rows[:LISTED]
    spot["kinds"] = kinds
    spot["kind_mw"] = {kind: 1000.0 * watts for kind, watts in share.items()}
    spot["units"] = units
    spot["extra"] = extra
    spot["cells"] = sum(count for kind, count in kinds.items() if kind != "fill")
    spot["spot_w"] = spot_w
    return spot


def structures_near(box, keepouts, tiles, sources):
    notes = []
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for keepout in keepouts:
        gap = max(keepout[0] - box[2], box[0] - keepout[2], 0.0), max(keepout[1] - box[3], box[1] - keepout[3], 0.0)
        distance = math.hypot(*gap)
        if distance < 25.0:
            notes.append(f"PLL keep-out edge {distance:.1f} um away")
    for tile in tiles:
        other = tile["box"]
        gap = max(other[0] - box[2], box[0] - other[2], 0.0), max(other[1] - box[3], box[1] - other[3], 0.0)
        distance = math.hypot(*gap)
        if distance < 5.0:
            notes.append(f"beside {tile['name']} ({distance:.1f} um)")
    if sources is not None:
        nearest = float(np.min(np.hypot(sources[:, 0] - centre[0], sources[:, 1] - centre[1])))
        notes.append(f"nearest feed point of the rail {nearest:.1f} um")
    return notes


# REPORT
def level_lines(label, run, rail, supply, result, pitches, spots):
    mv = 1000.0 * supply
    lines = [f"{label} {rail} ({run}): window {result['window']:.2f} um from the strap pitches "
             f"{', '.join(f'{layer} {pitch:.2f} um' for layer, pitch in pitches)}, step {result['window'] / 2:.2f} um"]
    lines.append(f"  cells judged {result['count']}, windows judged {result['windows']} "
                 f"(at least {result['least']:.0f} cells each)")
    lines.append(f"  worst drop {result['worst']:.3f} mV ({result['worst'] * POWER_SCALE:.3f} mV, "
                 f"{100 * result['worst'] * POWER_SCALE / mv:.3f} % at {POWER_SCALE} x) at {result['worst_name']}")
    lines.append(f"  mean drop {result['mean']:.3f} mV, threshold {result['threshold']:.3f} mV "
                 f"({FACTOR} x mean), hot windows {result['hot_windows']}, hot spots {len(spots)}")
    for number, spot in enumerate(spots, start=1):
        box = spot["box"]
        lines.append(f"  {label} {rail} {number}: ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um, "
                     f"{spot['windows']} windows")
        lines.append(f"    peak {spot['peak']:.3f} mV ({100 * spot['peak'] * POWER_SCALE / mv:.3f} % at {POWER_SCALE} x) "
                     f"at {spot['peak_name']}, {spot['peak'] / result['mean']:.2f} x mean; worst window mean "
                     f"{spot['window_mean']:.3f} mV, {spot['window_mean'] / result['mean']:.2f} x mean")
        kinds = ", ".join(f"{count} {kind}" for kind, count in spot["kinds"].most_common() if kind != "fill")
        lines.append(f"    {spot['cells']} cells ({kinds}), {spot['power_mw']:.3f} mW, "
                     f"power density {spot['density']:.2f} x the level's")
        clock_mw = sum(value for kind, value in spot["kind_mw"].items() if "clock" in kind)
        if spot["power_mw"] > 0:
            lines.append(f"    clock tree cells draw {clock_mw:.3f} mW ({100 * clock_mw / spot['power_mw']:.1f} % of the spot)")
        if spot["units"]:
            lines.append("    named cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in spot["units"].most_common(5)))
        for note in spot["extra"]:
            lines.append(f"    {note}")
        for watts, name, master, kind in spot["listed"]:
            share = 100 * watts / spot["spot_w"] if spot["spot_w"] else 0.0
            lines.append(f"      {name:48} {master:24} {kind:22} {1e6 * watts:8.2f} uW  {share:5.1f} %")
    return lines


def placement_lines(tile_spots, tiles, tile_die, supply):
    mv = 1000.0 * supply
    width, height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]
    lines = [f"Tile hot spots at the eight placements, tile peak plus the top's drop at the tile's pins, "
             f"{POWER_SCALE} x virus power, % of VDD"]
    header = f"{'rail':4}  {'spot':4}  " + "  ".join(f"{tile['name']:>8}" for tile in tiles) + "  worst at"
    lines.append(header)
    lines.append("-" * len(header))
    for rail in RAILS:
        for number, spot in enumerate(tile_spots[rail], start=1):
            sums = [100 * (spot["peak"] + tile[rail]["top_mv"]) * POWER_SCALE / mv for tile in tiles]
            worst = tiles[int(np.argmax(sums))]
            x0, y0, x1, y1 = spot["box"]
            if worst["orient"] == "MX":
                box = (worst["x"] + x0, worst["y"] + height - y1, worst["x"] + x1, worst["y"] + height - y0)
            elif worst["orient"] == "MY":
                box = (worst["x"] + width - x1, worst["y"] + y0, worst["x"] + width - x0, worst["y"] + y1)
            else:
                box = (worst["x"] + x0, worst["y"] + y0, worst["x"] + x1, worst["y"] + y1)
            lines.append(f"{rail:4}  {number:4}  " + "  ".join(f"{value:8.3f}" for value in sums)
                         + f"  {worst['name']} ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um")
    return lines


# MAPS
def label(ir_map, box, text):
    width = (len(text) * ir_map.CHAR + 4) * ir_map.px
    x = box[2] + 2 * ir_map.px
    if x + width > ir_map.die[2]:
        x = box[0] - 2 * ir_map.px - width
    y = (box[1] + box[3]) / 2 - 6 * ir_map.px
    ir_map.box(ir_map.patch, x, y, x + width, y + 12 * ir_map.px)
    ir_map.text(text, x + 2 * ir_map.px, y + 6 * ir_map.px)


def draw(level, rail, result, spots, supply, run, path, tiles=(), keepouts=()):
    nodes = result["nodes"]
    scale = placements.scale_top(POWER_SCALE * result["worst_all"])
    ir_map = placements.Map(result["die"], MAP_WIDTH_PX[level], scale, supply)
    ir_map.bins([(x, y, drop * POWER_SCALE) for x, y, drop in nodes], MAP_BIN_UM[level])
    for tile in tiles:
        ir_map.fill(tile["box"], tile[rail]["top_mv"] * POWER_SCALE)
        ir_map.outline(tile["box"])
        ir_map.caption(tile["box"], [tile["name"]])
    for box in keepouts:
        ir_map.outline(box)
        ir_map.caption(box, ["PLL keep-out"])
    ir_map.outline(result["die"])
    for number, spot in enumerate(spots, start=1):
        ir_map.outline(spot["box"])
        label(ir_map, spot["box"], str(number))
    ir_map.legend(f"{run} {rail}, {POWER_SCALE} x virus, {len(spots)} hot spots")
    ir_map.save(path)


def analyse(level, rail, die, power, power_mw, exclude, keepouts, tiles, sources, pitches):
    drops = level["rails"][rail]["drops"]
    own = [node for node in drops if node[0] not in exclude]
    names = [name.replace("\\", "") for name, _, _, _ in own]
    x = np.array([node[1] for node in own])
    y = np.array([node[2] for node in own])
    drop = np.array([node[3] for node in own])
    window = max(pitch for _, pitch in pitches)
    result = find_hot_spots(x, y, drop, die, window)
    worst = int(np.argmax(drop))
    result.update({"window": window, "count": len(own), "worst": float(drop[worst]), "worst_name": names[worst],
                   "worst_all": level["rails"][rail]["worst"][3], "die": die,
                   "nodes": list(zip(x.tolist(), y.tolist(), drop.tolist()))})
    spots = []
    for spot in result["spots"]:
        spot["peak_name"] = names[spot["peak_node"]]
        notes = structures_near(spot["box"], keepouts, tiles, None if sources is None else sources[rail])
        spots.append(describe(spot, names, power, power_mw, result["area"], notes))
    return result, spots


SPOT_LINE = re.compile(r"^  (tile|lane) (VDD|VSS) (\d+): \((-?[\d.]+), (-?[\d.]+)\) to \((-?[\d.]+), (-?[\d.]+)\) um")
THRESHOLD_LINE = re.compile(r"^  mean drop ([\d.]+) mV, threshold ([\d.]+) mV")
LEVEL_LINE = re.compile(r"^(tile|lane) (VDD|VSS) \(")


def read_before(path):
    """Hot spots and thresholds of an earlier report of this script."""
    spots = []
    thresholds = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = LEVEL_LINE.match(line)
            if match:
                current = (match.group(1), match.group(2))
            match = THRESHOLD_LINE.match(line)
            if match and current:
                thresholds[current] = float(match.group(2))
            match = SPOT_LINE.match(line)
            if match:
                spots.append((match.group(1), match.group(2), int(match.group(3)),
                              tuple(float(value) for value in match.group(4, 5, 6, 7))))
    if not spots or len(thresholds) != 4:
        raise InputError(f"{path}: no hot spots or not four level thresholds read")
    return spots, thresholds


def judge_before(before, thresholds, results):
    """Each earlier hot spot against the windows over its box now."""
    lines = ["hot spots of the earlier report, judged again (worst window over each box now)"]
    left = 0
    for level, rail, number, box in before:
        result = results[(level, rail)]
        grid = result["grid"]
        half = grid["half"]
        x0, y0 = grid["origin"]
        first_i = max(0, int((box[0] - x0) // half) - 1)
        last_i = min(grid["means"].shape[0] - 1, int((box[2] - x0) // half))
        first_j = max(0, int((box[1] - y0) // half) - 1)
        last_j = min(grid["means"].shape[1] - 1, int((box[3] - y0) // half))
        means = grid["means"][first_i:last_i + 1, first_j:last_j + 1]
        judged = grid["judged"][first_i:last_i + 1, first_j:last_j + 1]
        worst = float(means[judged].max()) if judged.any() else 0.0
        hot = worst > result["threshold"]
        left += hot
        lines.append(f"  {level} {rail} {number}: worst window {worst:.3f} mV, {worst / result['mean']:.2f} x the "
                     f"mean now, {worst / thresholds[(level, rail)] * FACTOR:.2f} x the earlier mean: "
                     f"{'still hot' if hot else 'cleared'}")
    lines.append(f"  {len(before) - left} of {len(before)} earlier hot spots cleared")
    return lines


def main():
    parser = argparse.ArgumentParser(description="IR hot spots per level and rail, with what lies under them.")
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/signoff/tile"), help="the tile's signoff out folder")
    parser.add_argument("--lane", default=os.path.join(ROOT, "build/signoff/lane"), help="the lane's signoff out folder")
    parser.add_argument("--sources", default=os.path.join(ROOT, "signoff/kkr_lane.sources.toml"),
                        help="the lane's feed points ([power] fragment)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/hot_spots"), help="folder for the report and maps")
    parser.add_argument("--tile-run", help="run name for the tile in titles (default: folder name)")
    parser.add_argument("--lane-run", help="run name for the lane in titles (default: folder name)")
    parser.add_argument("--check", action="store_true", help="exit 1 while any hot spot is left")
    parser.add_argument("--before", help="an earlier hot_spots.txt whose hot spots are judged again")
    parser.add_argument("--tile-only", action="store_true",
                        help="the tile alone, for a tile built without its lane; no placement sums")
    args = parser.parse_args()
    runs = {"tile": args.tile_run or os.path.basename(os.path.normpath(args.tile)),
            "lane": args.lane_run or os.path.basename(os.path.normpath(args.lane))}

    try:
        tile_level = placements.read_level(args.tile)
        supply = placements.vdd_supply(tile_level)
        power = {"tile": read_power(args.tile, tile_level["report"])}
        if args.tile_only:
            levels = ("tile",)
            lane_level = lane_die = None
            tiles, keepouts, tile_names = [], [], set()
            tile_die, _, _ = placements.read_def(os.path.join(args.tile, "layout", "final.def"))
        else:
            levels = ("tile", "lane")
            lane_level = placements.read_level(args.lane)
            tile_die, lane_die, tiles, keepouts = placements.tile_placements(args, tile_level, lane_level)
            tile_names = {tile["name"] for tile in tiles}
            power["lane"] = read_power(args.lane, lane_level["report"], tile_names)
        for level, data in (("tile", tile_level), ("lane", lane_level))[:len(levels)]:
            for rail in RAILS:
                missing = [name for name, _, _, _ in data["rails"][rail]["drops"]
                           if name.replace("\\", "") not in power[level]]
                if missing:
                    raise InputError(f"{data['folder']}/power/instances.tsv: {len(missing)} instances of "
                                     f"{rail}.voltage.csv missing, such as {missing[0]}")
        sources = read_sources(args.sources)
        before = read_before(args.before) if args.before else None
        pitches = {}
        for level, folder in (("tile", args.tile), ("lane", args.lane))[:len(levels)]:
            def_path = os.path.join(folder, "layout", "final.def")
            pitches[level] = [(layer, strap_pitch(def_path, "VDD", layer)) for layer in STRAP_LAYERS[level]]
    except (InputError, OSError) as error:
        print(f"Error: {error}")
        print("HOT SPOTS FAIL (an input can't be read)")
        return 2

    setup = {
        "tile": (tile_level, tile_die, set(), [], [], None),
        "lane": (lane_level, lane_die, tile_names, keepouts, tiles, sources),
    }
    os.makedirs(args.out, exist_ok=True)
    lines = [f"IR hot spots, {POWER_SCALE} x virus power against {1000 * supply:.0f} mV; drops below at virus power "
             f"unless marked",
             f"rule: mean cell drop over a window one strap pitch square, stepped by half a pitch, "
             f"above {FACTOR} x the level's mean cell drop on the rail",
             f"tile: {os.path.relpath(args.tile)} ({runs['tile']}), "
             + ("no lane" if args.tile_only else
                f"lane: {os.path.relpath(args.lane)} ({runs['lane']}, own cells, tiles left out), "
                f"feed points: {os.path.relpath(args.sources)}"), ""]
    tile_spots = {}
    counts = {}
    results = {}
    maps = []
    for level in levels:
        data, die, exclude, level_keepouts, level_tiles, level_sources = setup[level]
        power_mw = sum(watts for name, (_, watts) in power[level].items() if name not in exclude) * 1000.0
        for rail in RAILS:
            result, spots = analyse(data, rail, die, power[level], power_mw, exclude,
                                    level_keepouts, level_tiles, level_sources, pitches[level])
            lines += level_lines(level, runs[level], rail, supply, result, pitches[level], spots)
            lines.append("")
            counts[(level, rail)] = len(spots)
            results[(level, rail)] = result
            if level == "tile":
                tile_spots[rail] = spots
            path = os.path.join(args.out, f"{level}_{rail}.png")
            draw(level, rail, result, spots, supply, runs[level], path, level_tiles, level_keepouts)
            maps.append(path)

    if not args.tile_only:
        lines += placement_lines(tile_spots, tiles, tile_die, supply)
        lines.append("")
    if before:
        spots, thresholds = before
        lines += judge_before([spot for spot in spots if spot[0] in levels], thresholds, results)
        lines.append("")
    for path in maps:
        lines.append(f"map: {os.path.relpath(path)} ({os.path.getsize(path) / 1000:.1f} kB)")
    total = sum(counts.values())
    summary = ", ".join(f"{level} {rail} {count}" for (level, rail), count in counts.items())
    lines.append("")
    if args.check and total:
        lines.append(f"HOT SPOTS FAIL ({total}: {summary})")
    else:
        lines.append(f"HOT SPOTS {total} ({summary})")
    report = os.path.join(args.out, "hot_spots.txt")
    with open(report, "w") as handle:
        handle.write(f"# Output of scripts/hot_spots.py --tile {os.path.relpath(args.tile)} "
                     f"--lane {os.path.relpath(args.lane)}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {os.path.relpath(report)}")
    return 1 if args.check and total else 0


if __name__ == "__main__":
    sys.exit(main())
