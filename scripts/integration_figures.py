#!/usr/bin/env python3
"""Integration figures read from the timing tables of a sign-off run.

Reads timing/MODE/CORNER/sta.tsv of the lane's and the tile's sign-off folders and
prints, per mode, the worst setup and hold slack of each port group of the lane over
all corners, the reset pins' slack to their first synchronizer stage, the clock arrival
at the first stage of the core reset synchronizer per corner, and the worst setup and
hold slack at the tile's ports. These are the figures of the integration notes, sections
Resets and Port budgets. Nothing is judged here: sign-off judges the limits. A missing
table, an unparsed row or a port group without a slack row stops the script.

    python3 scripts/integration_figures.py LANE_SIGNOFF_FOLDER TILE_SIGNOFF_FOLDER
"""
import argparse
import decimal
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# Port groups of the lane as the integration notes list them: inputs start a path,
# outputs end one.
INPUT_GROUPS = (
    ("smp_valid, smp_data", r"smp_(valid|data)(\[\d+\])?"),
    ("reg_req, reg_we, reg_addr, reg_wdata", r"reg_(req|we|addr|wdata)(\[\d+\])?"),
    ("scan_en, scan_in", r"scan_(en|in)(\[\d+\])?"),
)
OUTPUT_GROUPS = (
    ("fld_valid, fld_i, fld_q", r"fld_(valid|i|q)(\[\d+\])?"),
    ("reg_ack, reg_rdata", r"reg_(ack|rdata)(\[\d+\])?"),
    ("scan_out", r"scan_out(\[\d+\])?"),
)
RESETS = ("core_rst_n", "mgmt_rst_n")
SYNC_CLOCK_PIN = "u_core_reset_sync.meta$_DFF_P_/CLK"
TILE_PORT = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?")


class FigureError(Exception):
    pass


def ps(value):
    return str((value * 1000).quantize(decimal.Decimal("0.1"), decimal.ROUND_HALF_UP))


def read_table(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise FigureError(f"{path}: missing")
    slacks, sinks = [], {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise FigureError(f"{path}:{number}: unparsed slack row")
                try:
                    value = decimal.Decimal(fields[4])
                except decimal.InvalidOperation:
                    raise FigureError(f"{path}:{number}: unparsed slack value") from None
                slacks.append((fields[2], value, fields[6], fields[5]))
            elif fields[0] == "sink":
                if len(fields) != 4:
                    raise FigureError(f"{path}:{number}: unparsed sink row")
                try:
                    sinks[fields[2]] = decimal.Decimal(fields[3])
                except decimal.InvalidOperation:
                    raise FigureError(f"{path}:{number}: unparsed sink arrival") from None
    if not slacks:
        raise FigureError(f"{path}: no slack rows")
    return path, slacks, sinks


def worst(rows, kinds, match):
    found = [row for row in rows if row[0] in kinds and match(row)]
    return min(found, key=lambda row: row[1]) if found else None


def lane_figures(folder, out):
    for mode in MODES:
        tables = {corner: read_table(folder, mode, corner) for corner in CORNERS}
        out.append(f"lane, {mode}: port group, worst setup slack and worst hold slack over SS, TT and FF, in ps")
        groups = [(name, pattern, 2) for name, pattern in INPUT_GROUPS]
        groups += [(name, pattern, 3) for name, pattern in OUTPUT_GROUPS]
        for name, pattern, column in groups:
            port = re.compile(pattern)
            figures = []
            for check in ("setup", "hold"):
                kinds = (check,) if column == 2 else (f"output {check}",)
                best = None
                for corner in CORNERS:
                    row = worst(tables[corner][1], kinds, lambda row: port.fullmatch(row[column]))
                    if row is not None and (best is None or row[1] < best[0][1]):
                        best = (row, corner)
                if best is None:
                    raise FigureError(f"lane {mode}: no {check} slack row for {name}")
                figures.append(f"{ps(best[0][1])} ({best[1]}, {best[0][2]} to {best[0][3]})")
            out.append(f"  {name}: setup {figures[0]}; hold {figures[1]}")
        for reset in RESETS:
            best = None
            for corner in CORNERS:
                row = worst(tables[corner][1], ("setup",), lambda row: row[2] == reset)
                if row is not None and (best is None or row[1] < best[0][1]):
                    best = (row, corner)
            if best is None:
                raise FigureError(f"lane {mode}: no setup slack row from {reset}")
            out.append(f"  {reset} to its first synchronizer stage: setup {ps(best[0][1])} ({best[1]}, to {best[0][3]})")
        arrivals = []
        for corner in CORNERS:
            if SYNC_CLOCK_PIN not in tables[corner][2]:
                raise FigureError(f"{tables[corner][0]}: no clock arrival at {SYNC_CLOCK_PIN}")
            arrivals.append(f"{ps(tables[corner][2][SYNC_CLOCK_PIN])} ({corner})")
        out.append(f"  clock arrival at {SYNC_CLOCK_PIN}: {', '.join(arrivals)}")


def tile_figures(folder, out):
    for mode in MODES:
        tables = {corner: read_table(folder, mode, corner) for corner in CORNERS}
        out.append(f"tile, {mode}: worst slack at the tile's ports over SS, TT and FF, in ps")
        for check, kinds in (("setup", ("setup", "output setup")), ("hold", ("hold", "output hold"))):
            best = None
            for corner in CORNERS:
                row = worst(tables[corner][1], kinds,
                            lambda row: TILE_PORT.fullmatch(row[2]) or TILE_PORT.fullmatch(row[3]))
                if row is not None and (best is None or row[1] < best[0][1]):
                    best = (row, corner)
            if best is None:
                raise FigureError(f"tile {mode}: no {check} slack row at a port")
            out.append(f"  {check}: {ps(best[0][1])} ({best[1]}, {best[0][2]} to {best[0][3]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lane", help="the lane's sign-off folder")
    parser.add_argument("tile", help="the tile's sign-off folder")
    args = parser.parse_args()
    out = []
    try:
        lane_figures(args.lane, out)
        tile_figures(args.tile, out)
    except FigureError as error:
        print(f"INTEGRATION FIGURES FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
