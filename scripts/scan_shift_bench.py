#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^\s()]*)\s*\)")
TOKEN = re.compile(r"\\\S+|[^\s,{}]+")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
MINIMUM_OVERLAP = 32
VERILATOR_NOTE = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")


def unescape(name):
    if name.startswith("\\"):
        return name[1:].rstrip()
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    if SIMPLE_NAME.match(name):
        return name
    return "\\" + name + " "


# NETLIST
def read_netlist(path, top, blocks=None):
    blocks = blocks or {}
    text = Path(path).read_text()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan shift: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    statements = text[start.end():end].split(";")[1:]

    ports = {}
    cells = {}
    drivers = {}
    for statement in statements:
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, _, msb, lsb, name = declaration.groups()
            if msb:
                ports[name] = (direction, abs(int(msb) - int(lsb)) + 1, int(msb), int(lsb))
            else:
                ports[name] = (direction, 0, 0, 0)
            continue
        if re.match(r"^\s*(wire|assign)\b", statement) or not statement.strip():
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"scan shift: cannot read statement in {path}: {statement.strip()[:80]}")
        cell, name, body = instance.groups()
        name = unescape(name)
        block_ports = blocks.get(cell, {}).get("ports", {})
        pins = {}
        for pin, net in PIN.findall(body):
            if pin not in block_ports or not block_ports[pin][1]:
                pins[pin] = unescape(net)
                continue
            _, width, msb, lsb = block_ports[pin]
            bits = TOKEN.findall(net.strip("{}"))
            if len(bits) != width:
                sys.exit(f"scan shift: {name}.{pin} has {len(bits)} bits connected, the port has {width}")
            step = -1 if msb >= lsb else 1
            for bit, index in zip(bits, range(msb, lsb + step, step)):
                pins[f"{pin}[{index}]"] = unescape(bit)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            output = block_ports[base][0] == "output" if base in block_ports else pin in OUTPUT_PINS
            if output and net:
                drivers[net] = (name, pin)
    return ports, cells, drivers


def trace(net, ports, cells, drivers):
    """Walk back from a net through buffers and inverters to the port or cell that drives it."""
    inversions = 0
    for _ in range(1000):
        if net in drivers:
            name, pin = drivers[net]
            cell, pins = cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = pins.get("A", "")
                continue
            return name, pin, inversions
        base = net.split("[")[0]
        if base in ports and ports[base][0] == "input":
            return net, "port", inversions
        return None, "undriven " + net, inversions
    return None, "loop at " + net, inversions


# CHAIN LISTING
def read_listing(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"scan shift: {path}:{number}: expected 'chain clock flop'")
        chain, clock, name = fields
        entry = chains.setdefault(int(chain), {"clock": None, "entries": []})
        if clock != "block" and entry["clock"] is None:
            entry["clock"] = clock
        entry["entries"].append((clock == "block", unescape(name)))
    return chains


def describe(source, pin):
    return source if pin == "port" else f"{source}.{pin}" if source else pin


# STRUCTURE
def follow(index, entries, netlist, blocks):
    ports, cells, drivers = netlist
    issues = []
    flops = []
    previous = (f"scan_in[{index}]", "port")
    parity = 0
    for is_block, name in entries:
        if name not in cells:
            issues.append(f"{name} is not in the netlist")
            if not is_block:
                flops.append({"name": name, "probe": None, "parity": None})
            previous = (name, "missing")
            continue
        cell, pins = cells[name]
        if is_block:
            block_chain = blocks.get(cell, {}).get("chains", {}).get(index)
            if block_chain is None:
                issues.append(f"{name} ({cell}) is not a hard block with a chain {index}")
                previous = (name, "missing")
                continue
            input_pin = f"scan_in[{index}]"
            output_pin = f"scan_out[{index}]"
        else:
            input_pin = "SI"
            output_pin = "QN" if "QN" in pins else "Q"
        source, pin, inversions = trace(pins.get(input_pin, ""), ports, cells, drivers)
        if previous[1] != "missing" and (source, pin) != previous:
            issues.append(f"{name}.{input_pin} comes from {describe(source, pin)}, listed after {describe(*previous)}")
        parity ^= inversions & 1
        # A block's flops are offset by the polarity at its scan_in, and its whole chain
        # adds its own polarity for whatever follows.
        if is_block:
            for flop in block_chain["flops"]:
                flops.append({
                    "name": f"{name}.{flop['name']}",
                    "probe": flop["probe"] and f"{reference(name)}.{flop['probe']}",
                    "parity": None if flop["parity"] is None else parity ^ flop["parity"],
                })
            parity ^= block_chain["output_parity"]
            for issue in block_chain["issues"]:
                if f"{cell}: {issue}" not in issues:
                    issues.append(f"{cell}: {issue}")
        else:
            parity ^= output_pin == "QN"
            flops.append({"name": name, "probe": f"{reference(name)}.{output_pin}", "parity": parity})
        previous = (name, output_pin)
    source, pin, inversions = trace(f"scan_out[{index}]", ports, cells, drivers)
    if (source, pin) != previous:
        issues.append(f"scan_out[{index}] comes from {describe(source, pin)}, listed last is {describe(*previous)}")
    return flops, parity ^ (inversions & 1), issues


def structure(netlist_path, chains_path, top, blocks, through=None):
    netlist = read_netlist(netlist_path, top, blocks)
    ports, cells, drivers = netlist
    listing = read_listing(chains_path)
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            sys.exit(f"scan shift: {top} has no port {port}")
    width = ports["scan_in"][1]
    if sorted(listing) != list(range(width)):
        sys.exit(f"scan shift: {chains_path} has chains {sorted(listing)}, {top} has {width}")

    chains = {}
    listed = set()
    for index, chain in sorted(listing.items()):
        issues = []
        for is_block, name in chain["entries"]:
            key = (index, name) if is_block else name
            if key in listed:
                issues.append(f"{name} is listed twice")
            listed.add(key)
        passed_blocks = [name for is_block, name in chain["entries"] if is_block]
        if through and passed_blocks and passed_blocks != through:
            issues.append(f"listed through {' '.join(passed_blocks)}, expected {' '.join(through)}")
        flops, output_parity, found = follow(index, chain["entries"], netlist, blocks)
        clock = chain["clock"]
        if clock is None and passed_blocks and passed_blocks[0] in cells:
            clock = blocks.get(cells[passed_blocks[0]][0], {}).get("chains", {}).get(index, {}).get("clock")
        chains[index] = {"clock": clock, "flops": flops, "output_parity": output_parity, "issues": issues + found}

    # Two-state simulation would let a scan enable driven by logic pass by chance, so
    # every one must come straight from the scan_en port.
    issues = []
    for name, (cell, pins) in sorted(cells.items()):
        if "SI" in pins and "GCLK" not in pins and name not in listed:
            issues.append(f"scan flop {name} is on no listed chain")
        enable = "SE" if "SE" in pins else "scan_en" if cell in blocks else None
        if enable:
            source, pin, inversions = trace(pins.get(enable, ""), ports, cells, drivers)
            if (source, pin, inversions % 2) != ("scan_en", "port", 0):
                polarity = ", inverted" if inversions % 2 else ""
                issues.append(f"{name}.{enable} comes from {describe(source, pin)}{polarity}, not scan_en")
        for index in blocks.get(cell, {}).get("chains", {}):
            if (index, name) not in listed:
                issues.append(f"chain {index} of {name} is on no listed chain")
    for cell in sorted({cell for cell, _ in cells.values()} & set(blocks)):
        issues.extend(f"{cell}: {issue}" for issue in blocks[cell]["issues"])
    return netlist, chains, issues


def write(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # HARD BLOCKS
    blocks = {}
    for module, netlist_path, chains_path in arguments.block:
        (ports, cells, _), chains, issues = structure(netlist_path, chains_path, module, {})
        blocks[module] = {"ports": ports, "cells": cells, "chains": chains, "issues": issues}

    # CHAINS OF THE TOP
    (ports, cells, _), chains, issues = structure(arguments.netlist, arguments.chains, arguments.top, blocks,
                                                  arguments.through)
    width = ports["scan_in"][1]
    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = longest + arguments.extra
    expectation = {"cycles": cycles, "width": width, "chains": {}, "issues": issues}
    for index, chain in chains.items():
        generator = random.Random(f"{arguments.seed}:{index}")
        chain["pattern"] = "".join(generator.choice("01") for _ in range(cycles))
        expectation["chains"][index] = chain
    (work / "expectation.json").write_text(json.dumps(expectation, indent=1))

    # STIMULUS
    with open(work / "scan_in.mem", "w") as stimulus:
        for cycle in range(cycles):
            bits = [expectation["chains"][index]["pattern"][cycle] for index in reversed(range(width))]
            stimulus.write("".join(bits) + "\n")

    # CELLS WITHOUT A MODEL
    # Yosys writes no model for a cell whose Liberty function is a statetable, which
    # leaves out the clock gates, so their latch is written here.
    models = set(blocks)
    for model in arguments.models:
        models.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    used = {cell for cell, _ in cells.values()}
    for block in blocks.values():
        used.update(cell for cell, _ in block["cells"].values())
    with open(work / "extra_cells.v", "w") as extra:
        for cell in sorted(used - models):
            if PHYSICAL.match(cell):
                extra.write(f"module {cell};\nendmodule\n")
            elif CLOCK_GATE.match(cell):
                extra.write(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                            "  output GCLK;\n"
                            "  input ENA, SE, CLK;\n"
                            "  reg enable;\n"
                            "  always_latch\n"
                            "    if (!CLK)\n"
                            "      enable = ENA | SE;\n"
                            "  assign GCLK = CLK & enable;\n"
                            "endmodule\n")
            else:
                sys.exit(f"scan shift: no model for cell {cell}")

    # BENCH
    clocks = {chain["clock"] for chain in chains.values()}
    if not clocks <= set(ports):
        sys.exit(f"scan shift: chain clocks {clocks - set(ports)} are not ports of {arguments.top}")
    holds = dict(item.split("=") for item in arguments.hold)
    lines = ["`timescale 1ns/10ps", "", "module kkr_scan_shift_tb;"]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  logic [{width - 1}:0] stimulus [CYCLES];")
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append("  logic clock = 0;")
    lines.append("")
    lines.append(f"  {arguments.top} dut (")
    connections = []
    for name, (direction, *_) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name in holds:
            connections.append(f"    .{name}({holds[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{work / "scan_in.mem"}", stimulus);')
    lines.append("    for (int cycle = 0; cycle <= CYCLES; cycle++) begin")
    lines.append("      if (cycle < CYCLES)")
    lines.append("        scan_in = stimulus[cycle];")
    lines.append("      #4;")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      if (cycle == CYCLES)")
    lines.append("        break;")
    lines.append("      #1 clock = 1;")
    lines.append("      #5 clock = 0;")
    lines.append("    end")
    for index, chain in sorted(expectation["chains"].items()):
        for position, flop in enumerate(chain["flops"]):
            if flop["parity"] is not None:
                lines.append(f'    $display("STATE {index} {position} %b", dut.{flop["probe"]});')
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "kkr_scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    flops = sum(len(chain["flops"]) for chain in chains.values())
    print(f"scan shift: {width} chains, {flops} flops, {cycles} shift cycles")


# CHECK
def shifted_length(outputs, pattern):
    """The lag at which the output stream repeats the pattern, and its polarity."""
    cycles = len(pattern)
    for lag in range(0, cycles + 1 - MINIMUM_OVERLAP):
        for polarity in (0, 1):
            if all(outputs[cycle] == str(int(pattern[cycle - lag]) ^ polarity) for cycle in range(lag, cycles + 1)):
                return lag, polarity
    return None, None


def read_log(path, cycles, width):
    """The scan_out row of every cycle and the final flop states, or None if the run did not finish."""
    shifts = {}
    states = {}
    done = False
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields == ["SHIFT", "DONE"]:
            done = True
        elif len(fields) == 3 and fields[0] == "SHIFT":
            shifts[int(fields[1])] = fields[2]
        elif len(fields) == 4 and fields[0] == "STATE":
            states[(fields[1], int(fields[2]))] = fields[3]
        elif not VERILATOR_NOTE.match(line):
            print(f"scan shift: unexpected line in {path}: {line[:80]}")
            return None
    if not done or sorted(shifts) != list(range(cycles + 1)) or any(len(row) != width for row in shifts.values()):
        print(f"scan shift: the simulation log {path} is incomplete")
        return None
    return shifts, states


def check(arguments):
    expectation = json.loads(Path(arguments.expectation).read_text())
    cycles = expectation["cycles"]
    width = expectation["width"]
    runs = []
    for item in arguments.log:
        fill, _, path = item.partition(":")
        if fill not in ("0", "1") or not path:
            sys.exit(f"scan shift: --log takes FILL:LOG with a fill of 0 or 1, not {item}")
        log = read_log(path, cycles, width)
        if log is None:
            return 1
        runs.append((int(fill), *log))
    if {fill for fill, _, _ in runs} != {0, 1}:
        sys.exit("scan shift: one run must start from all zeros and one from all ones")

    failed = bool(expectation["issues"])
    for issue in expectation["issues"][:10]:
        print("structure:", issue)
    print(f"{'chain':>5} {'clock':<10} {'listed':>6} {'shifted':>7} {'polarity':<9} {'states':>11}  result")
    for index, chain in sorted(expectation["chains"].items(), key=lambda item: int(item[0])):
        flops = chain["flops"]
        length = len(flops)
        pattern = chain["pattern"]
        issues = list(chain["issues"])
        shifted = set()
        good = [flop["parity"] is not None for flop in flops]
        for fill, shifts, states in runs:
            outputs = [shifts[cycle][width - 1 - int(index)] for cycle in range(cycles + 1)]
            shifted.add(shifted_length(outputs, pattern))

            # Before the pattern arrives, scan_out shows what each flop started from, last
            # flop first, which proves that the run began from the fill.
            for cycle in range(min(length, cycles + 1)):
                flop = flops[length - 1 - cycle]
                if flop["parity"] is None:
                    continue
                start = fill ^ chain["output_parity"] ^ flop["parity"]
                if outputs[cycle] != str(start):
                    issues.append(f"scan_out does not show the starting {fill} of {flop['name']}")
                    break

            for position, flop in enumerate(flops):
                if flop["parity"] is None:
                    continue
                state = states.get((index, position))
                if state != str(int(pattern[cycles - 1 - position]) ^ flop["parity"]):
                    good[position] = False
        lag, polarity = shifted.pop() if len(shifted) == 1 else (None, None)
        passed = (not issues and lag == length and polarity == chain["output_parity"]
                  and all(good))
        failed |= not passed
        print(f"{index:>5} {chain['clock']:<10} {length:>6} {lag if lag is not None else 'none':>7} "
              f"{['true', 'inverted'][polarity] if polarity is not None else '-':<9} "
              f"{sum(good):>5}/{length:<5}  {'pass' if passed else 'FAIL'}")
        for issue in issues[:3]:
            print(f"      {issue}")
    print("SCAN SHIFT " + ("FAIL" if failed else "PASS"))
    return int(failed)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--chains", required=True)
    writer.add_argument("--top", required=True)
    writer.add_argument("--work", required=True)
    writer.add_argument("--models", nargs="*", default=[])
    writer.add_argument("--hold", nargs="*", default=[], help="port=value pairs held during the shift")
    writer.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hard block whose chains the top threads through")
    writer.add_argument("--through", nargs="*", default=[], help="block instances in their chain order")
    writer.add_argument("--extra", type=int, default=100)
    writer.add_argument("--seed", default="kkr")
    checker = commands.add_parser("check")
    checker.add_argument("--expectation", required=True)
    checker.add_argument("--log", nargs="+", required=True, metavar="FILL:LOG",
                         help="simulation log and the value every flop started from")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
