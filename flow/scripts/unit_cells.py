#!/usr/bin/env python3
import json
import sys


def main():
    stat_file, top, units = sys.argv[1], sys.argv[2], sys.argv[3:]
    # The Liberty reader's messages come ahead of the JSON in the same log.
    text = open(stat_file).read()
    modules = json.loads(text[text.index("\n{") + 1:])["modules"]

    def own(name):
        return name.lstrip("\\").split("$")[0]

    # Library cells only: unit instances and black boxes are not counted as cells.
    def cells(stat):
        return sum(count for cell, count in stat["num_cells_by_type"].items() if "_ASAP7_" in cell)

    rows = []
    for unit in units:
        copies = [m for m in modules if own(m) == unit]
        rows.append((unit, len(copies), sum(cells(modules[m]) for m in copies),
                     sum(modules[m].get("area", 0.0) for m in copies)))

    # The top's area already includes its units.
    top_stat = modules["\\" + top]
    own_area = top_stat.get("area", 0.0) - sum(row[3] for row in rows)
    rows.append((f"{top} own", 1, cells(top_stat), own_area))
    total_cells = sum(row[2] for row in rows)
    total_area = sum(row[3] for row in rows)

    print(f"{'unit':<16} {'copies':>6} {'cells':>8} {'area um2':>10}")
    for unit, copies, count, area in rows:
        print(f"{unit:<16} {copies:>6} {count:>8} {area:>10.1f}")
    print(f"{'total':<16} {'':>6} {total_cells:>8} {total_area:>10.1f}")


if __name__ == "__main__":
    main()
