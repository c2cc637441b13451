#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = ("tile", "lane")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
RAILS = ("VDD", "VSS")
TIMING_REPORTS = ("setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt", "sta.tsv")

# Reports that no stage writes yet, so that a reader of the manifest knows they are absent.
NOT_WRITTEN = (
    "Liberty views of shift mode (the views are written with the flow's constraints, scan_en free)",
)


class HandoffError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 23), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_hashed(source, target):
    digest = hashlib.sha256()
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 23), b""):
            digest.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return digest.hexdigest()


# CHECKOUT
def git(*args):
    result = subprocess.run(["git", "--no-optional-locks", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def checkout_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()]
    return commit, changed


# BUILD STEPS
def step_results(build):
    """Result lines of scripts/signoff_all.sh, by step name."""
    results = {}
    folder = os.path.join(build, "signoff-all")
    if not os.path.isdir(folder):
        return results
    # A first attempt that was run again (NAME.first.result) does not count.
    for name in os.listdir(folder):
        if name.endswith(".result") and not name.endswith(".first.result"):
            with open(os.path.join(folder, name)) as handle:
                line = handle.read().strip()
            match = re.match(r"^(\S+)\s+(pass|FAIL \([^)]*\))\s+(\S+(?: \S+)?)\s+(\d+) s$", line)
            if match is None:
                raise HandoffError(f"{folder}/{name}: unparsed result line '{line}'")
            results[match.group(1)] = {"result": match.group(2), "verdict": match.group(3),
                                       "seconds": int(match.group(4))}
    return results


def signed_inputs(build):
    """sha256 of every file that each level's sign-off run read, by absolute path in BUILD."""
    inputs = {}
    for level in LEVELS:
        path = os.path.join(build, "signoff", level, "report.json")
        if not os.path.isfile(path):
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
            files = dict(report["inputs"])
        except (ValueError, KeyError, TypeError) as error:
            raise HandoffError(f"{path}: unreadable ({error})") from error
        for name, digest in files.items():
            path = os.path.join(build, name[len("build/"):]) if name.startswith("build/") else os.path.join(ROOT, name)
            if path in inputs and inputs[path][0] != digest:
                raise HandoffError(f"{name}: the tile and lane sign-off runs read different files")
            inputs[path] = (digest, inputs[path][1] + " and " + level if path in inputs else level)
    return inputs


# EXPECTED FILES
def expected_files(build, vectors):
    """(hand-off path, source, stage, signoff_all.sh step) of every file in the hand-off."""
    items = []

    def add(target, source, stage, step):
        items.append((target, source, stage, step))

    for level in LEVELS:
        design = f"kkr_{level}"
        results = f"{build}/flow/{level}/results/asap7/{design}/base"
        views = f"{build}/flow/{level}/views"
        signoff = f"{build}/signoff/{level}"
        build_step = f"{level}-build"
        views_stage, views_step = (("tile-views", "tile-build") if level == "tile"
                                   else ("lane-views", "lane-views"))
        signoff_stage = f"signoff run signoff/{design}.toml"
        signoff_step = f"{level}-signoff"

        # VIEWS
        add(f"{design}/{design}.odb", f"{results}/6_final.odb", f"{level}-final", build_step)
        add(f"{design}/{design}.gds", f"{results}/6_final.gds", f"{level}-final", build_step)
        add(f"{design}/{design}.v", f"{results}/6_final.v", f"{level}-final", build_step)
        add(f"{design}/{design}.pg.v", f"{signoff}/layout/final.pg.v", signoff_stage, signoff_step)
        add(f"{design}/{design}.lef", f"{views}/{design}.lef", views_stage, views_step)
        for corner in CORNERS:
            add(f"{design}/lib/{design}_{VIEWS[corner]}.lib", f"{views}/{design}_{VIEWS[corner]}.lib",
                views_stage, views_step)
            add(f"{design}/spef/{design}.{corner}.spef", f"{signoff}/parasitics/{corner}.spef",
                signoff_stage, signoff_step)
        for mode in MODES:
            for corner in CORNERS:
                add(f"{design}/sdc/{design}.{mode}.{corner}.sdc",
                    f"{signoff}/timing/{mode}/{corner}/effective.sdc", signoff_stage, signoff_step)
        add(f"{design}/scan_chains.txt", f"{results}/scan_chains.txt", f"{level}-place", build_step)

        # TIMING
        add(f"timing/{level}/report.json", f"{signoff}/report.json", signoff_stage, signoff_step)
        add(f"timing/{level}/signoff.log", f"{build}/signoff-all/{signoff_step}.log", signoff_stage, signoff_step)
        add(f"timing/{level}/release.log", f"{build}/signoff-all/{level}-release.log",
            f"{signoff_stage} --release", f"{level}-release")
        for mode in MODES:
            for corner in CORNERS:
                for report in TIMING_REPORTS:
                    add(f"timing/{level}/{mode}-{corner}/{report}",
                        f"{signoff}/timing/{mode}/{corner}/{report}", signoff_stage, signoff_step)
                add(f"timing/{level}/{mode}-{corner}/insertion.rpt", f"{build}/clock/{level}/{mode}-{corner}.rpt",
                    "scripts/clock_insertion.sh", None)

        # IR DROP AND ACTIVITY
        for rail in RAILS:
            add(f"ir/{level}/{rail}.voltage.csv", f"{signoff}/ir/{rail}.voltage.csv", signoff_stage, signoff_step)
            add(f"ir/{level}/{rail}.log", f"{signoff}/ir/{rail}.log", signoff_stage, signoff_step)
            add(f"ir/{level}_{rail}.png", f"{build}/ir/{level}_{rail}.png", "scripts/ir_placements.py",
                "ir-placements")
        add(f"activity/{level}_virus_activity.tcl", f"{signoff}/activity/activity.tcl", signoff_stage,
            signoff_step)
        add(f"activity/{level}_virus_run.log", f"{signoff}/activity/run.log", signoff_stage, signoff_step)
        add(f"power/{level}_virus_rank.txt", f"{build}/signoff-all/virus-rank-{level}.log",
            "scripts/virus_rank.py", f"virus-rank-{level}")

    for mode in MODES:
        for corner in CORNERS:
            for kind in ("rpt", "figures"):
                add(f"timing/flat/{mode}-{corner}.{kind}", f"{build}/flat/{mode}-{corner}.{kind}",
                    "scripts/flat_timing.sh", "flat-timing")
    add("timing/flat/summary.txt", f"{build}/signoff-all/flat-timing.log", "scripts/flat_timing.sh",
        "flat-timing")
    add("timing/clock_insertion.txt", f"{build}/clock/summary.txt", "scripts/clock_insertion.sh", None)
    add("ir/placements.txt", f"{build}/signoff-all/ir-placements.log", "scripts/ir_placements.py",
        "ir-placements")
    for rail in RAILS:
        for tile in range(8):
            for kind in ("png", "csv"):
                add(f"ir/placement_u_tile_{tile}_{rail}.{kind}", f"{build}/ir/placement_u_tile_{tile}_{rail}.{kind}",
                    "scripts/ir_placements.py", "ir-placements")
    add("signoff_summary.txt", f"{build}/signoff-all/summary.txt", "scripts/signoff_all.sh", None)

    for name in ("virus_core.vec", "virus_mgmt.vec", "virus_writes.txt", "run.log", "check.txt"):
        add(f"vectors/{name}", f"{vectors}/{name}", "make virus-vectors", None)
    return items


def stamp_notes(build, stamps):
    """Whether each stage of BUILD was made from the inputs that this checkout gives it."""
    notes = []
    for entry in stamps:
        level, _, name = entry.partition("=")
        folder = os.path.join(build, "flow", level, "stamps")
        stage = name.split("-")[0]
        found = sorted(stamp for stamp in os.listdir(folder) if stamp.split("-")[0] == stage) \
            if os.path.isdir(folder) else []
        if name in found:
            notes.append(f"{level}-{stage}: {name}, the inputs of this checkout")
        elif found:
            notes.append(f"{level}-{stage}: {', '.join(found)}, other inputs than this checkout's {name}")
        else:
            notes.append(f"{level}-{stage}: no stamp in {folder}")
    return notes


def collect(args):
    build = os.path.abspath(args.build)
    vectors = os.path.abspath(args.vectors)
    out = os.path.abspath(args.out)
    commit, changed = checkout_state()
    steps = step_results(build)
    inputs = signed_inputs(build)
    items = expected_files(build, vectors)

    # PRESENCE
    failures = []
    for target, source, stage, step in items:
        if not os.path.isfile(source):
            failures.append(f"FAIL missing {target}: {source} ({stage})")
        elif os.path.getsize(source) == 0:
            failures.append(f"FAIL empty {target}: {source} ({stage})")
        elif step is not None and step not in steps:
            failures.append(f"FAIL {target}: no result line of step {step} in {build}/signoff-all")
        elif step is not None and steps[step]["result"] != "pass":
            failures.append(f"FAIL {target}: step {step} ended {steps[step]['result']}")
    check = os.path.join(vectors, "check.txt")
    if os.path.isfile(check):
        with open(check) as handle:
            if "VECTORS PASS" not in handle.read():
                failures.append(f"FAIL vectors: {check} has no VECTORS PASS line")
    # The insertion reports have no step line, so their own verdict must be a pass.
    insertion = os.path.join(build, "clock", "summary.txt")
    if os.path.isfile(insertion):
        with open(insertion) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[-1] != "CLOCK INSERTION PASS":
            failures.append(f"FAIL insertion delay: {insertion} does not end with CLOCK INSERTION PASS")
    if failures:
        print("\n".join(failures))
        print(f"HANDOFF FAIL: {len(failures)} of {len(items)} files missing or unusable, nothing copied")
        return 1

    # COPY
    if os.path.exists(out):
        if os.listdir(out) and not os.path.isfile(os.path.join(out, "manifest.txt")):
            print(f"HANDOFF FAIL: {out} holds files but no manifest.txt, so it is left as it is")
            return 1
        shutil.rmtree(out)
    rows = []
    for target, source, stage, step in items:
        digest = copy_hashed(source, os.path.join(out, target))
        signed = inputs.get(source)
        if signed is not None and signed[0] != digest:
            failures.append(f"FAIL {target}: sha256 {digest[:12]}, but the {signed[1]} sign-off run read "
                            f"{signed[0][:12]} from {source}")
        made = stage
        if step is not None:
            made += f", step {step} {steps[step]['result']} in {steps[step]['seconds']} s"
            if steps[step]["verdict"] != "-":
                made += f", {steps[step]['verdict']}"
        if signed is not None:
            made += f", read by the {signed[1]} sign-off"
        rows.append((target, os.path.getsize(source), digest, made))

    # PROVENANCE
    differing = sorted(os.path.relpath(path, ROOT) for path, (digest, _) in inputs.items()
                       if path.startswith(ROOT + os.sep) and os.path.isfile(path) and sha256_of(path) != digest)

    with open(os.path.join(out, "manifest.txt"), "w") as manifest:
        manifest.write("Hand-off of kkr_tile and kkr_lane, written by scripts/handoff.py (make handoff).\n\n")
        manifest.write(f"checkout: {commit}, {'dirty' if changed else 'clean'}\n")
        for name in changed:
            manifest.write(f"  changed or untracked: {name}\n")
        manifest.write(f"build folder: {build}\n")
        manifest.write(f"run: {args.run or 'not named'}\n")
        for note in stamp_notes(build, args.stamp):
            manifest.write(f"  stage {note}\n")
        if differing:
            manifest.write("files of this checkout that differ from what sign-off read:\n")
            for name in differing:
                manifest.write(f"  {name}\n")
        manifest.write("\nnot written by any stage, so not in this hand-off:\n")
        for note in NOT_WRITTEN:
            manifest.write(f"  {note}\n")
        manifest.write("\nfile\tbytes\tsha256\tmade by\n")
        for target, size, digest, made in rows:
            manifest.write(f"{target}\t{size}\t{digest}\t{made}\n")

        for line in failures:
            manifest.write(f"\n{line}")

    total = sum(row[1] for row in rows)
    print(f"{len(rows)} files, {total / 1e9:.2f} GB, in {out}")
    print(f"manifest: {os.path.join(out, 'manifest.txt')}")
    if failures:
        print("\n".join(failures))
        print(f"HANDOFF FAIL: {len(failures)} files differ from what sign-off read")
        return 1
    print("HANDOFF PASS")
    return 0


# VIRUS VECTORS
MASK64 = (1 << 64) - 1
MASK384 = (1 << 384) - 1
RNG_SEED = 0x9E3779B97F4A7C15                  # the bench's generator, seeded as with +seed=1
RNG_MIX = 0xD1B54A32D192ED03
RNG_MULTIPLIER = 0x2545F4914F6CDD1D
HOST_DRAWS = (0, 3, 6)                          # the register host scrambles three fields a request
CORE_FIELDS = (("cycle", 0), ("time_ps", 0), ("core_rst_n", 1), ("smp_valid", 1), ("smp_data", 96),
               ("fld_valid", 1), ("fld_i", 120), ("fld_q", 120))
MGMT_FIELDS = (("cycle", 0), ("time_ps", 0), ("mgmt_rst_n", 1), ("reg_req", 1), ("reg_we", 1),
               ("reg_addr", 2), ("reg_wdata", 4), ("reg_ack", 1), ("reg_rdata", 4))


def rng_outputs(count, seed=1):
    state = RNG_SEED ^ ((seed * RNG_MIX) & MASK64)
    outputs = []
    for _ in range(count):
        state ^= state >> 12
        state ^= (state << 25) & MASK64
        state ^= state >> 27
        outputs.append((state * RNG_MULTIPLIER) & MASK64)
    return outputs


def bus(outputs, index):
    value = 0
    for word in range(6):
        value |= outputs[index + word] << (64 * word)
    return value


def read_vectors(path, fields):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != len(fields):
                raise HandoffError(f"{path}:{number}: {len(words)} fields, expected {len(fields)}")
            row = {}
            for word, (name, digits) in zip(words, fields):
                if digits == 0 and not word.isdigit():
                    raise HandoffError(f"{path}:{number}: {name} '{word}' is not a count")
                if digits == 1 and word not in ("0", "1"):
                    raise HandoffError(f"{path}:{number}: {name} '{word}' is not 0 or 1")
                if digits > 1 and not re.fullmatch(f"[0-9a-f]{{{digits}}}", word):
                    raise HandoffError(f"{path}:{number}: {name} is not {digits} hex digits")
                row[name] = int(word, 10 if digits < 2 else 16)
            rows.append(row)
    if not rows:
        raise HandoffError(f"{path}: no vectors")
    for index, row in enumerate(rows):
        if row["cycle"] != index:
            raise HandoffError(f"{path}: line of cycle {row['cycle']} where cycle {index} belongs")
    return rows


def read_bench_log(path):
    with open(path) as handle:
        text = handle.read()
    wanted = {
        "compared": r"^INFO virus: (\d+) field cycles compared, (\d+) core edges$",
        "latency": r"^FIGURE latency_cycles (\d+)$",
        "dumped": r"^VECTORS (\d+) core cycles, (\d+) mgmt cycles, (\d+) register writes$",
    }
    found = {}
    for key, pattern in wanted.items():
        match = re.search(pattern, text, re.MULTILINE)
        if match is None:
            raise HandoffError(f"{path}: no line matching '{pattern}'")
        found[key] = [int(value) for value in match.groups()]
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        raise HandoffError(f"{path}: no BENCH PASS line")
    return found


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if match is None:
                raise HandoffError(f"{path}:{number}: unparsed activity line")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise HandoffError(f"{path}: no activity entries")
    return activity


def port_toggles(rows, name, width):
    """Transitions of each bit of a port over the rows, from 0 before the first."""
    counts = [0] * width
    previous = 0
    for row in rows:
        changed = previous ^ row[name]
        for bit in range(width):
            if (changed >> bit) & 1:
                counts[bit] += 1
        previous = row[name]
    return counts


def check_vectors(args):
    folder = args.folder
    lines = []
    failures = []

    def result(ok, text):
        lines.append(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    bench = read_bench_log(os.path.join(folder, "run.log"))
    core = read_vectors(os.path.join(folder, "virus_core.vec"), CORE_FIELDS)
    mgmt = read_vectors(os.path.join(folder, "virus_mgmt.vec"), MGMT_FIELDS)
    compared, edges = bench["compared"]
    latency = bench["latency"][0]
    dumped_core, dumped_mgmt, dumped_writes = bench["dumped"]

    # COUNTS
    valid_in = [row["cycle"] for row in core if row["smp_valid"] and row["core_rst_n"]]
    valid_out = [row["cycle"] for row in core if row["fld_valid"]]
    result(len(core) == edges == dumped_core,
           f"core cycles: {len(core)} in the file, {edges} core edges in the bench's report")
    result(len(mgmt) == dumped_mgmt, f"mgmt cycles: {len(mgmt)} in the file, {dumped_mgmt} dumped")
    result(len(valid_in) == compared,
           f"valid input cycles: {len(valid_in)}, the bench compared {compared} field cycles")
    result(len(valid_out) == compared, f"valid output cycles: {len(valid_out)}")
    if valid_in and valid_out:
        result(valid_out[0] - valid_in[0] == latency,
               f"first valid output {valid_out[0] - valid_in[0]} cycles after the first valid input, "
               f"bench latency {latency}")
    times = [row["time_ps"] for row in core]
    result(all(later > earlier for earlier, later in zip(times, times[1:])), "core edge times increase")

    # REGISTER WRITES
    writes = []
    with open(os.path.join(folder, "virus_writes.txt")) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5 or not all(word.isdigit() for word in words[:3]):
                raise HandoffError(f"virus_writes.txt:{number}: unparsed line")
            writes.append((int(words[0]), int(words[1]), int(words[3], 16), int(words[4], 16)))
    rises = [(row["cycle"], row["reg_addr"], row["reg_wdata"]) for previous, row in zip([None] + mgmt, mgmt)
             if row["reg_req"] and row["reg_we"] and (previous is None or not previous["reg_req"])]
    result(len(writes) == dumped_writes and [(w[0], w[2], w[3]) for w in writes] == rises,
           f"register writes: {len(writes)}, each at a rise of reg_req with reg_we in the mgmt vectors "
           f"({len(rises)})")

    # GENERATOR
    samples = [row["smp_data"] for row in core if row["smp_valid"] and row["core_rst_n"]]
    outputs = rng_outputs(2000 + 24 * len(samples))
    start = None
    for offset in range(0, 1000):
        seed_state = bus(outputs, offset)
        first = (~seed_state & MASK384) ^ (bus(outputs, offset + 6) & bus(outputs, offset + 12)
                                           & bus(outputs, offset + 18))
        if samples and first == samples[0]:
            start = offset
            break
    if start is None:
        result(False, "the first valid cycle is not virus_cycle() at any of the generator's first 1000 draws")
    else:
        position = start + 24
        previous = samples[0]
        followed = 1
        host = 0
        for value in samples[1:]:
            for extra in HOST_DRAWS:
                index = position + extra
                if value == (~previous & MASK384) ^ (bus(outputs, index) & bus(outputs, index + 6)
                                                    & bus(outputs, index + 12)):
                    position = index + 18
                    host += extra
                    break
            else:
                break
            previous = value
            followed += 1
        result(followed == len(samples),
               f"generator: {followed} of {len(samples)} valid cycles are virus_cycle() from draw {start}, "
               f"with {host} register-host draws between them")

    # ACTIVITY
    if args.activity:
        activity = read_activity(args.activity)
        with open(args.report) as handle:
            window_ns = float(json.load(handle)["checks"]["power"]["figures"]["workload_ns"]["value"])
        ports = [("smp_valid", 1, core), ("smp_data", 384, core), ("fld_valid", 1, core), ("fld_i", 480, core),
                 ("fld_q", 480, core), ("reg_req", 1, mgmt), ("reg_we", 1, mgmt), ("reg_ack", 1, mgmt)]
        compared_bits = 0
        worst = (0.0, "")
        for name, width, rows in ports:
            for bit, count in enumerate(port_toggles(rows, name, width)):
                key = name if width == 1 else f"{name}[{bit}]"
                if key not in activity:
                    result(False, f"activity: no entry for {key} in {args.activity}")
                    continue
                difference = abs(activity[key] * window_ns * 1e-9 - count)
                compared_bits += 1
                if difference > worst[0]:
                    worst = (difference, key)
        result(worst[0] <= args.toggle_tolerance,
               f"activity: {compared_bits} port bits toggle as in {args.activity} over {window_ns} ns, "
               f"worst {worst[0]:.2f} transitions apart ({worst[1] or 'none'}), "
               f"at most {args.toggle_tolerance:g}")

    verdict = "VECTORS FAIL" if failures else "VECTORS PASS"
    with open(os.path.join(folder, "check.txt"), "w") as handle:
        handle.write("Virus vectors against the bench's report, written by scripts/handoff.py vectors.\n")
        handle.write("\n".join(lines) + f"\n{verdict}\n")
    print("\n".join(lines))
    print(verdict)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off views, reports and virus vectors of both levels.")
    commands = parser.add_subparsers(dest="command", required=True)

    gather = commands.add_parser("collect", help="copy the built views and reports and write the manifest")
    gather.add_argument("--build", default=os.path.join(ROOT, "build"))
    gather.add_argument("--vectors", required=True, help="the folder of make virus-vectors")
    gather.add_argument("--out", required=True)
    gather.add_argument("--run", default="", help="the name of the run that made the build folder")
    gather.add_argument("--stamp", action="append", default=[],
                        help="LEVEL=STAMP, the stamp that this checkout gives a stage")

    vectors = commands.add_parser("vectors", help="check the dumped virus vectors")
    vectors.add_argument("--folder", required=True)
    vectors.add_argument("--activity", help="the lane's activity file from sign-off")
    vectors.add_argument("--report", help="the lane's sign-off report.json, for the activity window")
    vectors.add_argument("--toggle-tolerance", type=float, default=1.0,
                         help="transitions by which a port bit may differ from the activity file")

    args = parser.parse_args()
    try:
        if args.command == "collect":
            return collect(args)
        if args.activity and not args.report:
            parser.error("--activity needs --report")
        return check_vectors(args)
    except (HandoffError, OSError, KeyError, ValueError) as error:
        print(f"Error: {error}")
        print("HANDOFF FAIL (an input can't be read)" if args.command == "collect"
              else "VECTORS FAIL (an input can't be read)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
