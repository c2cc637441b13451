import argparse
import pathlib
import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
RECT = re.compile(rf"^(\s*)RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")


def fail(message):
    print(f"LEF KEEP-OUT FAIL: {message}")
    sys.exit(1)


def keepout_fraction(config):
    match = re.search(r"^export LANE_KEEPOUT\s*=\s*(" + NUMBER + r")\s*$", config.read_text(), re.M)
    if not match:
        fail(f"no LANE_KEEPOUT in {config}")
    return float(match.group(1))


def die_size(lines):
    for line in lines:
        match = re.match(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail("no SIZE statement")


def inside(rect, side):
    x1, y1, x2, y2 = rect
    return x1 < side and y1 < side and x2 > 0 and y2 > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("flow/lane/config.mk"))
    parser.add_argument("--check", action="store_true", help="judge the file without rewriting it")
    args = parser.parse_args()

    if not args.lef.is_file():
        fail(f"{args.lef} not found")
    lines = args.lef.read_text().splitlines()
    width, height = die_size(lines)
    side = round(keepout_fraction(args.config) * width, 3)

    # CARVE THE KEEP-OUT
    # write_abstract_lef -bloat_occupied_layers blocks the whole die on every layer, PLL
    # corner included. Each such rectangle becomes the L around the keep-out.
    output = []
    carved = 0
    section = None
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if word in ("OBS", "PIN"):
            section = word
        elif word == "END" and section == "OBS":
            section = None
        match = RECT.match(line)
        if match and section == "OBS" and not args.check:
            rect = tuple(float(value) for value in match.group(2, 3, 4, 5))
            if rect == (0.0, 0.0, width, height):
                indent = match.group(1)
                output.append(f"{indent}RECT  0 {side:g} {width:g} {height:g} ;")
                output.append(f"{indent}RECT  {side:g} 0 {width:g} {side:g} ;")
                carved += 1
                continue
        output.append(line)

    # CHECK
    shapes = 0
    blocked = []
    section = None
    for number, line in enumerate(output, 1):
        word = line.split()[0] if line.split() else ""
        if word in ("OBS", "PIN"):
            section = word
        match = RECT.match(line)
        if match and section:
            shapes += 1
            rect = tuple(float(value) for value in match.group(2, 3, 4, 5))
            if inside(rect, side):
                blocked.append(f"line {number}: {line.strip()}")
    if shapes == 0:
        fail("no pin or obstruction shapes read")
    if blocked:
        for entry in blocked[:5]:
            print(entry)
        fail(f"{len(blocked)} shapes inside the {side:g} um keep-out")

    if not args.check:
        args.lef.write_text("\n".join(output) + "\n")
    print(f"LEF KEEP-OUT PASS: {carved} obstructions carved, {shapes} shapes clear of the "
          f"{side:g} um keep-out at the origin")


if __name__ == "__main__":
    main()
