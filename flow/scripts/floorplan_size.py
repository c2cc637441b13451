#!/usr/bin/env python3
import argparse
import math
import re
import sys

from flow_config import read_config


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def tile(args, config):
    stat = open(args.stat).read()
    area = float(re.search(r"Chip area for module '\\kkr_tile': ([0-9.]+)", stat).group(1))
    utilization = float(config["TILE_UTILIZATION"]) / 100
    growth = float(config["TILE_AREA_GROWTH"])
    margin = float(config["TILE_CORE_MARGIN"])
    grid = float(config["TILE_GRID"])

    core = math.sqrt(growth * area / utilization)
    side = snap_up(core + 2 * margin, grid)
    inner = side - 2 * margin
    print(f"synthesized cell area A     {area:10.1f} um2")
    print(f"core for {growth} A at {utilization:.0%}   {core:10.2f} um square")
    print(f"tile side s                 {side:10.2f} um ({grid} um grid, {margin} um core margin)")
    print(f"planned utilization         {growth * area / inner**2:10.1%} of a {inner:.2f} um core")
    return {
        "TILE_SIDE": f"{side:.2f}",
        "DIE_AREA": f"0 0 {side:.2f} {side:.2f}",
        "CORE_AREA": f"{margin:.2f} {margin:.2f} {side - margin:.2f} {side - margin:.2f}",
    }


def lane(args, config):
    lef = open(args.lef).read()
    side = float(re.search(r"MACRO kkr_tile.*?SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.S).group(1))
    margin = float(config["LANE_EDGE_MARGIN"])
    channel = float(config["LANE_CHANNEL"])
    core_margin = float(config["LANE_CORE_MARGIN"])
    grid = float(config["LANE_GRID"])

    width = snap_up(2 * margin + 5 * side + 4 * channel, 2 * grid)
    height = width / 2
    spine = height - 2 * margin - 2 * side
    keepout = 0.2 * width
    print(f"tile side s                 {side:10.2f} um (from the tile's LEF)")
    print(f"W = 2m + 5s + 4c            {width:10.2f} um (m = {margin}, c = {channel})")
    print(f"H = W/2                     {height:10.2f} um")
    print(f"spine channel g             {spine:10.2f} um")
    print(f"keep-out k = 0.2 W          {keepout:10.2f} um ({keepout**2 / (width * height):.1%} of the die)")
    return {
        "TILE_SIDE": f"{side:.2f}",
        "DIE_AREA": f"0 0 {width:.2f} {height:.2f}",
        "CORE_AREA": f"{core_margin:.2f} {core_margin:.2f} {width - core_margin:.2f} {height - core_margin:.2f}",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "lane"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--stat", help="synthesis statistics of the tile")
    parser.add_argument("--lef", help="abstract LEF of the tile")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    sizes = tile(args, config) if args.level == "tile" else lane(args, config)
    with open(args.output, "w") as output:
        for name, value in sizes.items():
            output.write(f"export {name} = {value}\n")


if __name__ == "__main__":
    sys.exit(main())
