#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from flow_config import read_config  # noqa: E402

# TARGETS
# Utilization of the routed tile is 58%. Before the clock tree and repair a placed tile
# holds the synthesized area with scan (about 1.1 times), out of the flow's whole growth.
ROUTED_UTILIZATION = (58.0, 2.0)           # percent, tolerance in points
SCAN_GROWTH = 1.1
PLACED_TOLERANCE = 5.0
TILE_TOP_LAYER = "M6"
LANE_TOP_LAYER = "M7"
TILE_CHAINS = 8
LANE_CHAINS = 10
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        x0, y0, x1, y1 = box_um(block, bpin.getBBox())
        for name, hit in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                          ("south", y0 <= die[1]), ("north", y1 >= die[3])):
            if hit:
                sides.add(name)
    return sides


def pin_centre(block, bterm):
    x0, y0, x1, y1 = box_um(block, bterm.getBPins()[0].getBBox())
    return (x0 + x1) / 2, (y0 + y1) / 2


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def is_buffer(inst):
    return re.match(r"^(BUF|HB\d|INV|CKINV)", inst.getMaster().getName()) is not None


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.findITerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def utilization(block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("DECAP") or master.isBlock():
            continue
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * cells / core_area


def trace_chains(block, count):
    """Follow every chain from its scan_out port back to its scan_in port."""
    chains = {}
    for chain in range(count):
        out_port = block.findBTerm(f"scan_out[{chain}]")
        in_port = block.findBTerm(f"scan_in[{chain}]")
        if out_port is None or in_port is None:
            chains[chain] = None
            continue
        elements = []
        net = out_port.getNet()
        while net is not None and net != in_port.getNet():
            source = driver(net)
            if source is None:
                net = None
                break
            inst = source.getInst()
            if is_buffer(inst):
                net = inst.findITerm("A").getNet()
            elif inst.getMaster().getName().startswith("SDFH"):
                elements.append(inst)
                net = inst.findITerm("SI").getNet()
            elif inst.getMaster().isBlock() and source.getMTerm().getName() == f"scan_out[{chain}]":
                elements.append(inst)
                net = inst.findITerm(f"scan_in[{chain}]").getNet()
            else:
                net = None
        chains[chain] = list(reversed(elements)) if net is not None else None
    return chains


def data_source(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not is_buffer(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def is_first_stage(flop, async_ports):
    """A synchronizer's first stage takes D from an asynchronous port or another clock."""
    source = data_source(flop.findITerm("D").getNet())
    if isinstance(source, str):
        return source in async_ports
    if source is None or not source.getMaster().getName().startswith("SDFH"):
        return False
    clock = clock_port(flop.findITerm("CLK").getNet())
    return clock_port(source.findITerm("CLK").getNet()) != clock


def check_scan(report, block, level, count, expect_blocks, async_ports=()):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i.getName() for i in block.getInsts() if re.match(r"^DFF", i.getMaster().getName())]
    report.check(not plain, f"{level}: every flop is a scan flop ({len(flops)} SDFH, {len(plain)} plain)")

    chains = trace_chains(block, count)
    traced = [c for c in chains if chains[c] is not None]
    report.check(len(traced) == count, f"{level}: {len(traced)} of {count} scan chains traced port to port")

    on_chain = set()
    register_lengths = []
    for chain, elements in chains.items():
        if elements is None:
            continue
        blocks = [e for e in elements if e.getMaster().isBlock()]
        registers = [e for e in elements if not e.getMaster().isBlock()]
        on_chain.update(e.getName() for e in registers)
        clocks = {clock_port(e.findITerm("CLK").getNet()) for e in registers}
        report.check(len(clocks) <= 1, f"{level}: chain {chain} is on one clock ({', '.join(sorted(map(str, clocks))) or 'blocks only'})")
        if chain in expect_blocks:
            names = [b.getName() for b in blocks]
            report.check(names == expect_blocks[chain] and not registers,
                         f"{level}: chain {chain} threads {' '.join(expect_blocks[chain])} in order")
        elif registers:
            register_lengths.append(len(registers))
            firsts = [i for i, e in enumerate(registers) if is_first_stage(e, async_ports)]
            apart = [registers[i].getName() for i in firsts if i + 1 == len(registers)
                     or data_source(registers[i + 1].findITerm("D").getNet()) != registers[i]]
            report.check(not apart, f"{level}: chain {chain} keeps its {len(firsts)} synchronizers' "
                         "stages together and does not end on a first stage")
    report.check(len(on_chain) == len(flops), f"{level}: {len(on_chain)} of {len(flops)} scan flops on a chain")
    return register_lengths


def check_tile(report, block, settings, stage):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width - height) < 0.001, f"tile: square die, {width:.2f} x {height:.2f} um")

    if stage == "routed":
        target, tolerance = ROUTED_UTILIZATION
    else:
        target = ROUTED_UTILIZATION[0] * SCAN_GROWTH / float(settings["TILE_AREA_GROWTH"])
        tolerance = PLACED_TOLERANCE
    value = utilization(block)
    report.check(abs(value - target) <= tolerance,
                 f"tile: {stage} utilization {value:.1f}% (expect {target:.1f} +/- {tolerance:.0f} points)")
    planned = float(settings["TILE_UTILIZATION"])
    report.check(planned == ROUTED_UTILIZATION[0], f"tile: flow plans {planned:.0f}% utilization")

    pins = signal_bterms(block)
    off_north = [b.getName() for b in pins if pin_side(block, b) != {"north"}]
    report.check(not off_north, f"tile: all {len(pins)} signal pins on the north edge"
                 + (f" (not: {' '.join(off_north[:5])})" if off_north else ""))
    x = {b.getName(): pin_centre(block, b)[0] for b in pins}
    past = [v for k, v in x.items() if k.startswith("halo_past")]
    nxt = [v for k, v in x.items() if k.startswith("halo_next")]
    rest = [v for k, v in x.items() if not k.startswith("halo_")]
    report.check(past and rest and max(past) < min(rest), "tile: halo_past pins at the west end")
    report.check(nxt and rest and min(nxt) > max(rest), "tile: halo_next pins at the east end")
    clock = x.get("core_clk", -1)
    report.check(width / 3 < clock < 2 * width / 3, f"tile: core_clk near the middle, at {clock:.2f} um")

    layer = settings["MAX_ROUTING_LAYER"]
    report.check(layer == TILE_TOP_LAYER, f"tile: routing up to {layer} (expect {TILE_TOP_LAYER})")
    high = [b.getName() for b in pins for p in b.getBPins() for box in p.getBoxes()
            if LAYERS.index(box.getTechLayer().getName()) > LAYERS.index(TILE_TOP_LAYER)]
    report.check(not high, f"tile: no signal pin above {TILE_TOP_LAYER}")

    chains = int(settings["SCAN_FIRST_CHAIN"]) + sum(int(n) for n in settings["SCAN_CHAINS"].split()[1::2])
    report.check(chains == TILE_CHAINS, f"tile: flow plans {chains} scan chains (expect {TILE_CHAINS})")
    lengths = check_scan(report, block, "tile", TILE_CHAINS, {})
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1,
                     f"tile: chains balanced, {min(lengths)} to {max(lengths)} flops")


def check_lane(report, block, settings):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width - 2 * height) < 0.01, f"lane: 2:1 die, {width:.2f} x {height:.2f} um")

    keepout = float(settings["LANE_KEEPOUT"]) * width
    report.check(float(settings["LANE_KEEPOUT"]) == 0.2, f"lane: keep-out side {keepout:.2f} um (0.2 W)")

    def covers(box):
        x0, y0, x1, y1 = box_um(block, box)
        return x0 <= 0.01 and y0 <= 0.01 and abs(x1 - keepout) < 0.5 and abs(y1 - keepout) < 0.5

    placement = [b for b in block.getBlockages() if covers(b.getBBox()) and not b.isSoft()]
    report.check(bool(placement), "lane: keep-out is a hard placement blockage")
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions() if covers(o.getBBox())}
    missing = [layer for layer in LAYERS[:9] if layer not in blocked]
    report.check(not missing, "lane: keep-out blocks routing on M1 to M9" + (f" (open: {' '.join(missing)})" if missing else ""))
    inside = [i.getName() for i in block.getInsts()
              if box_um(block, i.getBBox())[0] < keepout - 0.01 and box_um(block, i.getBBox())[1] < keepout - 0.01]
    report.check(not inside, f"lane: no cell inside the keep-out" + (f" ({' '.join(inside[:5])})" if inside else ""))
    wires = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                x0, y0, x1, y1 = box_um(block, box)
                if x0 < keepout - 0.01 and y0 < keepout - 0.01:
                    wires.append(net.getName())
    report.check(not wires, "lane: no grid wire inside the keep-out")

    side = float(settings["TILE_SIDE"])
    margin = float(settings["LANE_EDGE_MARGIN"])
    for tile in range(8):
        inst = block.findInst(f"u_tile_{tile}")
        if not report.check(inst is not None, f"lane: u_tile_{tile} present"):
            continue
        top_row = tile < 4
        expect = settings["LANE_TOP_ROW_ORIENT" if top_row else "LANE_BOTTOM_ROW_ORIENT"]
        wanted = "MX" if top_row else "MY"
        orient = inst.getOrient()
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        row_ok = abs(y1 - (height - margin)) < 0.5 if top_row else abs(y0 - margin) < 0.5
        report.check(orient == expect == wanted and row_ok,
                     f"lane: u_tile_{tile} {orient} in the {'top' if top_row else 'bottom'} row "
                     f"(flow states {expect}, plan {wanted})")

    sides = {"smp_": "west", "fld_": "east", "reg_": "north", "scan_": "north",
             "mgmt_clk": "north", "core_rst_n": "north", "mgmt_rst_n": "north", "core_clk": "south"}
    for prefix, edge in sides.items():
        pins = [b for b in signal_bterms(block) if b.getName().startswith(prefix)]
        wrong = [b.getName() for b in pins if pin_side(block, b) != {edge}]
        report.check(pins and not wrong, f"lane: {len(pins)} {prefix}* pins on the {edge} edge")
    smp_low = min(pin_centre(block, b)[1] for b in signal_bterms(block) if b.getName().startswith("smp_"))
    report.check(smp_low > keepout, f"lane: smp_ pins above the keep-out (lowest {smp_low:.2f} um)")
    tile7 = block.findInst("u_tile_7")
    clock_x = pin_centre(block, block.findBTerm("core_clk"))[0]
    east_limit = box_um(block, tile7.getBBox())[0] if tile7 else keepout
    report.check(keepout <= clock_x <= east_limit,
                 f"lane: core_clk at {clock_x:.2f} um, between the keep-out and tile 7")
    scan_x = max(pin_centre(block, b)[0] for b in signal_bterms(block) if b.getName().startswith("scan_"))
    report.check(scan_x < width / 2, f"lane: scan_ pins in the west part of the north edge")

    layer = settings["MAX_ROUTING_LAYER"]
    report.check(layer == LANE_TOP_LAYER, f"lane: routing up to {layer} (expect {LANE_TOP_LAYER})")
    high = [b.getName() for b in signal_bterms(block) for p in b.getBPins() for box in p.getBoxes()
            if LAYERS.index(box.getTechLayer().getName()) > LAYERS.index(LANE_TOP_LAYER)]
    report.check(not high, f"lane: no signal pin above {LANE_TOP_LAYER}")
    power_only = {net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
                  for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() in ("M8", "M9")}
    report.check(not power_only, "lane: M8 and M9 carry supply nets only")

    chains = int(settings["SCAN_FIRST_CHAIN"]) + sum(int(n) for n in settings["SCAN_CHAINS"].split()[1::2])
    report.check(chains == LANE_CHAINS, f"lane: flow plans {chains} scan chains (expect {LANE_CHAINS})")
    tiles = settings["SCAN_THROUGH_INSTS"].split()
    expect_blocks = {chain: tiles for chain in range(int(settings["SCAN_THROUGH_CHAINS"]))}
    check_scan(report, block, "lane", LANE_CHAINS, expect_blocks, settings["SCAN_ASYNC_PORTS"].split())


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow", help="the flow's build folder")
    parser.add_argument("--level", choices=["tile", "lane", "both"], default="both")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a flow setting, as if the configuration stated it")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    report = Report()
    odb_name = "3_place.odb" if args.stage == "placed" else "6_final.odb"
    for level in (["tile", "lane"] if args.level == "both" else [args.level]):
        name = f"kkr_{level}"
        settings = read_config(f"flow/{level}/config.mk")
        generated = f"{args.build}/{level}/floorplan.mk"
        if os.path.exists(generated):
            settings.update(read_config(generated))
        settings.update(read_config(os.devnull, args.set))
        path = f"{args.build}/{level}/results/asap7/{name}/base/{odb_name}"
        if not report.check(os.path.exists(path), f"{level}: {path} exists"):
            continue
        block = read_block(path)
        if level == "tile":
            check_tile(report, block, settings, args.stage)
        else:
            check_lane(report, block, settings)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
