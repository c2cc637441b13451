#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "kkr_lane.json"
TILES = 8

LANE_LINE = re.compile(r"L (\d+) ([01]) ([01]) ([0-9a-f]{120}) ([0-9a-f]{120}) ([01]) ([0-9a-f]{4}) ([0-9a-f]{3})")
TILE_LINE = re.compile(r"T (\d+) ([0-7]) ([01]) ([01]) ([0-9a-f]{15}) ([0-9a-f]{15}) ([0-9a-f]{15}) ([01])")
END_LINE = re.compile(r"END (\d+)")
LANE_PINS = ("fld_valid", "fld_i", "fld_q", "reg_ack", "reg_rdata", "scan_out")
TILE_PINS = ("fld_valid", "fld_i", "fld_q", "log_data", "stat_sat")
START_OPTIONS = re.compile(r"\+verilator\+(?:seed|rand\+reset)\+\S+")


class CheckError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def start_options(mutants, numbers):
    """The +verilator+seed and +verilator+rand+reset settings of the sign-off runs."""
    found = set()
    for number in numbers:
        command = mutants / "runs" / f"{number}.log.cmd"
        if not command.is_file():
            raise CheckError(f"no {command}")
        options = tuple(START_OPTIONS.findall(command.read_text()))
        if len(options) != 2:
            raise CheckError(f"{command}: no seed and reset settings")
        found.add(options)
    if len(found) != 1:
        raise CheckError(f"the runs of mutants {numbers} start from different settings: {sorted(found)}")
    return list(found.pop())


def survivors(mutants):
    table = mutants / "mutants.csv"
    if not table.is_file():
        raise CheckError(f"no {table}")
    with table.open() as handle:
        return [int(row["number"]) for row in csv.DictReader(handle) if row["verdict"] == "survived"]


# BUILD

def mutated_top(mutants):
    netlist = mutants / "mutated.v"
    if not netlist.is_file():
        raise CheckError(f"no {netlist}")
    match = re.search(r"^module (\w+)\(", netlist.read_text(), re.MULTILINE)
    if match is None or match.group(1) not in ("kkr_tile", "kkr_lane"):
        raise CheckError(f"{netlist}: no kkr_tile or kkr_lane module")
    return netlist, match.group(1)


def build(mutants, out, threads):
    netlist, top = mutated_top(mutants)

    # The RTL instantiates the LVT clock gate, and the PDK ships its model only in the RVT
    # file, so a renamed copy is made for this build.
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    cells = platform / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not cells.is_file():
        raise CheckError(f"no {cells}")
    out.mkdir(parents=True, exist_ok=True)
    renamed = out / "asap7_seq_lvt.v"
    renamed.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", cells.read_text()))

    rtl = ROOT / "rtl"
    packages = [rtl / "kkr_pkg.sv", rtl / "kkr_tables_pkg.sv"]
    units = [path for path in sorted(rtl.glob("*.sv"))
             if not path.name.endswith("_pkg.sv") and path.name != f"{top}.sv"]
    extra = [mutants / "nets.v"] if (mutants / "nets.v").is_file() else []
    bench = [ROOT / "tb" / name for name in ("kkr_lane_tb.sv", "kkr_trace_monitor.sv", "kkr_trace_top.sv")]

    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    # The sign-off bench is built with unique X values, so that +verilator+rand+reset
    # sets the start state of every flop and variable.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "kkr_trace_top", "--Mdir", str(objects), "-o", "trace", "-j", str(threads)]
    if top == "kkr_tile":
        command.append("+define+KKR_TRACE_TILES")
    command += [str(path) for path in [renamed, *packages, *units, *extra, netlist, *bench]]
    log = out / "build.log"
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the build timed out, see {log}")
    binary = objects / "trace"
    if result.returncode != 0 or not binary.is_file():
        raise CheckError(f"the build failed, see {log}")
    return binary


# RUNS

def simulate(binary, options, plusargs, period, mutant, folder, timeout):
    name = run_name(plusargs)
    folder.mkdir(parents=True, exist_ok=True)
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    command = [str(binary), *options, *plusargs.split(), f"+period_ns={period}", f"+trace_file={trace}"]
    if mutant is not None:
        command.append(f"+signoff_mutant={mutant}")
    (folder / f"{name}.log.cmd").write_text(" ".join(command) + "\n")
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{log}: timed out after {timeout} s")
    text = log.read_text()
    if result.returncode != 0:
        raise CheckError(f"{log}: exit code {result.returncode}")
    if "BENCH FAIL" in text:
        verdict = "fail"
    elif re.search(r"^BENCH PASS$", text, re.MULTILINE):
        verdict = "pass"
    else:
        raise CheckError(f"{log}: no bench verdict")
    return verdict, trace


# TRACES

def read_trace(path):
    """Yield (edge, lane fields, tile fields by tile) for every falling edge of the trace."""
    with path.open() as handle:
        cycle = None
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            lane = LANE_LINE.fullmatch(line)
            tile = TILE_LINE.fullmatch(line)
            end = END_LINE.fullmatch(line)
            if lane:
                if cycle is not None:
                    yield cycle
                fields = lane.groups()
                cycle = (int(fields[0]), fields[1], fields[2:], {})
            elif tile and cycle is not None and int(tile.group(1)) == cycle[0]:
                fields = tile.groups()
                cycle[3][int(fields[1])] = (fields[2], fields[3:])
            elif end:
                if cycle is not None:
                    yield cycle
                yield ("END", int(end.group(1)))
                return
            else:
                raise CheckError(f"{path}:{number}: unparsed line {line[:60]!r}")
    raise CheckError(f"{path}: no END line, the trace is cut short")


def undefined_field(path):
    """Edges whose fld_i and fld_q the interface leaves undefined, from the clean trace.

    With A the first edge that samples core_rst_n low, the bus is undefined from A until
    the reset field is on it after edge A+20 when the reset lasts 19 edges or more, and
    otherwise until the first valid output. The first reset is the power-up reset, and
    until it has flushed the bus every lane pin is undefined.
    """
    pin = {}
    valid = {}
    for cycle in read_trace(path):
        if cycle[0] == "END":
            break
        pin[cycle[0]] = cycle[1]
        valid[cycle[0]] = cycle[2][0]
    edges = sorted(pin)
    if not edges:
        raise CheckError(f"{path}: no edges")

    resets = []
    start = None
    for edge in edges:
        sampled_low = pin.get(edge - 1, pin[edges[0]]) == "0"
        if sampled_low and start is None:
            start = edge
        elif not sampled_low and start is not None:
            resets.append((start, edge))
            start = None
    if start is not None:
        resets.append((start, None))

    windows = []
    for start, release in resets:
        if release is None:
            last = edges[-1]
        elif release - start >= 19:
            last = start + 19
        else:
            last = next((edge for edge in edges if edge >= release and valid[edge] == "1"), edges[-1] + 1) - 1
        windows.append(set(range(start, last + 1)))
    if not windows:
        raise CheckError(f"{path}: no core reset")
    return set().union(*windows), windows[0]


def compare(clean_path, mutant_path, with_tiles):
    result = {"lane_first": None, "lane_pins": [], "lane_undefined": 0, "tile_cycles": 0,
              "tile_defined": 0, "tile_detail": {}, "cycles": 0}
    undefined_bus, power_up = undefined_field(clean_path)
    reset_sampled = [False] * TILES
    clean = read_trace(clean_path)
    mutant = read_trace(mutant_path)
    while True:
        a = next(clean)
        b = next(mutant)
        if a[0] == "END" or b[0] == "END":
            if a != b and result["lane_first"] is None:
                result["lane_first"] = min(x[1] if x[0] == "END" else x[0] for x in (a, b))
                result["lane_pins"] = ["trace length"]
            result["cycles"] = a[1] if a[0] == "END" else a[0]
            return result
        edge = a[0]
        if b[0] != edge:
            raise CheckError(f"{mutant_path}: edge {b[0]} where {clean_path} has {edge}")
        if a[2] != b[2]:
            pins = [pin for pin, x, y in zip(LANE_PINS, a[2], b[2]) if x != y]
            if edge in power_up or (edge in undefined_bus and set(pins) <= {"fld_i", "fld_q"}):
                result["lane_undefined"] += 1
            elif result["lane_first"] is None:
                result["lane_first"] = edge
                result["lane_pins"] = pins
        if not with_tiles:
            continue
        if len(a[3]) != TILES or len(b[3]) != TILES:
            raise CheckError(f"edge {edge}: tile lines missing")
        differs = False
        for tile in range(TILES):
            reset_n, pins = a[3][tile]
            _, other = b[3][tile]
            for pin, x, y in zip(TILE_PINS, pins, other):
                if x == y:
                    continue
                differs = True
                # A tile's outputs are undefined until it has sampled its reset at an
                # edge, and its field samples while its own fld_valid is low in both runs.
                undefined = (not reset_sampled[tile]
                             or (pin in ("fld_i", "fld_q") and pins[0] == "0" and other[0] == "0"))
                key = (tile, pin)
                count = result["tile_detail"].setdefault(key, [0, 0])
                count[0] += 1
                if not undefined:
                    count[1] += 1
                    result["tile_defined"] += 1
            if reset_n == "0":
                reset_sampled[tile] = True
        if differs:
            result["tile_cycles"] += 1


def describe(result):
    lane = "none" if result["lane_first"] is None else f"edge {result['lane_first']} ({', '.join(result['lane_pins'])})"
    if result["lane_undefined"]:
        lane += f", {result['lane_undefined']} undefined"
    groups = {}
    for (tile, pin), (count, defined) in sorted(result["tile_detail"].items()):
        groups.setdefault(pin, []).append(f"t{tile}:{count}" + (f"/{defined} defined" if defined else ""))
    tiles = "; ".join(f"{pin} {' '.join(parts)}" for pin, parts in groups.items()) or "-"
    return lane, tiles


def main():
    parser = argparse.ArgumentParser(description="Compare pin traces of the lane bench with and without mutants.")
    parser.add_argument("mutants", type=Path, help="a mutants folder of the sign-off command")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--mutant", type=int, action="append", help="default: every survivor in mutants.csv")
    parser.add_argument("--run", action="append", help="plusargs of one run, default: all of the bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--no-build", action="store_true", help="use the bench already built in OUT/obj")
    args = parser.parse_args()

    try:
        design = json.loads(DESIGN.read_text())
        period = design["clocks"][0]["period_ns"]
        runs = args.run or design["bench"]["plusargs"]
        mutants = args.mutants.resolve()
        numbers = args.mutant or survivors(mutants)
        if not numbers:
            raise CheckError("no mutant to trace")
        options = start_options(mutants, numbers)
        out = args.out.resolve()
        netlist, top = mutated_top(mutants)
        if args.no_build:
            binary = out / "obj" / "trace"
            if not binary.is_file():
                raise CheckError(f"no bench in {binary}")
        else:
            binary = build(mutants, out, args.threads)
        with_tiles = top == "kkr_tile"
        print(f"{top} from {netlist}, start {' '.join(options)}")

        variants = [None, *numbers]
        jobs = [(variant, plusargs) for variant in variants for plusargs in runs]
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            futures = {job: pool.submit(simulate, binary, options, job[1], period, job[0],
                                        out / ("clean" if job[0] is None else f"m{job[0]}"), args.timeout)
                       for job in jobs}
            outcome = {job: future.result() for job, future in futures.items()}

        for plusargs in runs:
            if outcome[(None, plusargs)][0] != "pass":
                raise CheckError(f"the clean run {run_name(plusargs)} fails the bench")

        rows = []
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            futures = {(number, plusargs): pool.submit(compare, outcome[(None, plusargs)][1],
                                                       outcome[(number, plusargs)][1], with_tiles)
                       for number in numbers for plusargs in runs}
            for (number, plusargs), future in futures.items():
                rows.append((number, run_name(plusargs), outcome[(number, plusargs)][0], future.result()))
    except CheckError as error:
        print(f"mutant traces failed: {error}", file=sys.stderr)
        return 2

    failed = False
    report = out / "traces.csv"
    with report.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "run", "bench", "edges", "lane_first_difference",
                         "tile_cycles_differing", "tile_defined_differences", "tile_detail"])
        for number, name, verdict, result in rows:
            lane, tiles = describe(result)
            writer.writerow([number, name, verdict, result["cycles"], lane,
                             result["tile_cycles"], result["tile_defined"], tiles])
            print(f"{number:4d} {name:22s} bench {verdict:4s} lane {lane:10s} "
                  f"tile cycles {result['tile_cycles']:5d} defined {result['tile_defined']:3d} {tiles}")
            if result["lane_first"] is not None or result["tile_defined"]:
                failed = True
    print(f"report in {report}")
    if failed:
        print("mutant traces: a mutant changes a defined pin value", file=sys.stderr)
        return 1
    print("mutant traces: no defined pin value changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
