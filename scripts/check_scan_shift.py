#!/usr/bin/env python3
# Scan shift simulation of the placed levels
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

LEVELS = ["cep_engine", "cep_predicate", "cep_top"]
PARTITIONS = ["cep_engine", "cep_predicate"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
               "SIMPLE_RVT_TT_201020"]
STITCH_LINE = re.compile(r"scan: chain (\d+) on (\S+) from scan_in\[(\d+)\] through (\d+) flops to scan_out\[(\d+)\]")
SHIFT_PERIOD_NS = 10

# folder and stitching report of each level by revision; revision B's engine is the ECO of revision A's, whose stage
# writes the lengths of the chains as it leaves them
SOURCES = {
    "a": {level: (level, "4_gplace.log") for level in LEVELS},
    "b": {"cep_engine": ("cep_engine_revb", "eco_scan.rpt"), "cep_predicate": ("cep_predicate", "4_gplace.log"),
          "cep_top": ("cep_top", "4_gplace.log")},
}
REVISION_LEVELS = {"a": LEVELS, "b": ["cep_engine", "cep_top"]}
source_of = SOURCES["a"]

# folder of each level of a speed grade, which builds revision B anew with settings of its own
GRADES = {"1ghz": {level: (os.path.join("1ghz", level), "4_gplace.log") for level in LEVELS},
          "1ghz_spare": {level: (os.path.join("1ghz_spare", level), "4_gplace.log") for level in LEVELS}}
settings_suffix = ""

# Revision C is a metal-only ECO on the spare-cell base, so its chains are the base's and its stitching report is
# the base's. The last item names how the layout was made from the base's routed level: the ECO's stamp holds the
# sum of the base's database, and the top is a copy of the base's.
GRADES["1ghz_revc"] = {
    "cep_engine": ("1ghz_revc/cep_engine", "4_gplace.log", "1ghz_spare/cep_engine", "eco.sha"),
    "cep_predicate": ("1ghz_spare/cep_predicate", "4_gplace.log"),
    "cep_top": ("1ghz_revc/cep_top", "4_gplace.log", "1ghz_spare/cep_top", "copy"),
}
GRADE_LEVELS = {"1ghz_revc": ["cep_engine", "cep_top"]}
GRADE_SETTINGS = {"1ghz_revc": "_1ghz_spare"}

# chains of the top that run through the partitions: top chain, partition instance, partition chain
PARTITION_CHAINS = [(2, "cep_predicate", 0), (3, "cep_predicate", 1)] + [
    (4 + 2 * engine + chain, "cep_engine", chain) for engine in range(4) for chain in range(2)]


def fail(text):
    print(f"scan-shift: FAIL {text}")
    sys.exit(1)


def run(label, command, log_path, timeout):
    print(f"scan-shift: running {label} (log {log_path})")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{label} ran past {timeout} s (log {log_path})")
    except FileNotFoundError:
        fail(f"{label} is not installed ({command[0]})")
    print(f"scan-shift: exit code {result.returncode} after {time.time() - start:.0f} s")
    return result.returncode


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def check_base(build, level, folder, base, link, stage):
    # the ECO's layout must come from the base's routed level whose report is read
    if link == "eco.sha":
        database = os.path.join(build, base, "9_final.odb")
        stamp = os.path.join(build, folder, "eco.sha")
        if not os.path.exists(database) or not os.path.exists(stamp):
            fail(f"{database} or {stamp} is missing")
        stamped = [line.split()[0] for line in open(stamp)
                   if line.split() and line.split()[-1].endswith(f"{base}/9_final.odb")]
        if stamped != [file_sum(database)]:
            fail(f"{build}/{folder} was not made from {database}")
    elif link == "copy":
        layout = os.path.join(build, base, f"{stage}.def")
        if not os.path.exists(layout):
            fail(f"{layout} is missing")
        if file_sum(layout) != file_sum(os.path.join(build, folder, f"{stage}.def")):
            fail(f"{build}/{folder}/{stage}.def is not a copy of {layout}")
    else:
        fail(f"unknown link {link} of {level} to its base")
    print(f"scan-shift: {level} in {build}/{folder} was made from {build}/{base}, whose chains it keeps")


def snapshot(build, level, work, stage):
    # copy the inputs first, because the flow may rewrite them during the check
    os.makedirs(work, exist_ok=True)
    folder, report = source_of[level][:2]
    base, link = source_of[level][2:] if len(source_of[level]) > 2 else (folder, None)
    names = [f"{stage}.def", report] + ([f"{level}.lef"] if level in PARTITIONS else [])
    sources = {name: os.path.join(build, base if name == report else folder, name) for name in names}
    for name in names:
        source = sources[name]
        if not os.path.exists(source):
            fail(f"{source} is missing")

    # The stitching report must come from the run that placed the DEF. A flow's run wrote the global placement
    # beside the report, and the placement stage's stamp holds the sum of the global placement it started from.
    # The ECO stage writes the sum of the DEF that it saved into its own report.
    if report == "4_gplace.log":
        placement = os.path.join(build, base, "4_gplace.odb")
        stamp = os.path.join(build, base, "5_place.sha")
        if not os.path.exists(placement) or not os.path.exists(stamp):
            fail(f"{placement} or {stamp} is missing")
        with open(placement, "rb") as handle:
            placement_sum = hashlib.sha256(handle.read()).hexdigest()
        stamped = [line.split()[0] for line in open(stamp) if line.split() and line.split()[-1].endswith("/4_gplace.odb")]
        if stamped != [placement_sum]:
            fail(f"{placement} is not the global placement that {level}'s later stages were built from")
    else:
        with open(os.path.join(build, folder, f"{stage}.def"), "rb") as handle:
            layout_sum = hashlib.sha256(handle.read()).hexdigest()
        stated = [line.split()[-1] for line in open(os.path.join(build, folder, report))
                  if line.startswith(f"scan: layout {stage}.def sha256 ")]
        if stated != [layout_sum]:
            fail(f"{build}/{folder}/{report} does not belong to {build}/{folder}/{stage}.def")

    if link:
        check_base(build, level, folder, base, link, stage)

    for name in names:
        source = sources[name]
        before = os.stat(source)
        shutil.copy2(source, os.path.join(work, name))
        after = os.stat(source)
        if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
            fail(f"{source} was rewritten while it was copied")
    if link:
        print(f"scan-shift: copied {', '.join(names)} of {level} from {build}/{folder}, the report from "
              f"{build}/{base}, into {work}")
    else:
        print(f"scan-shift: copied {', '.join(names)} of {level} from {build}/{folder} into {work}")


def break_chains(work, stage):
    # report chain 0 one flop longer than stitched, and cut scan_out[1] from its last flop
    # The spare-cell base reports each chain again after the spares are spliced in, and the last line counts.
    log_path = os.path.join(work, source_of["cep_engine"][1])
    text = open(log_path).read()
    matches = list(re.finditer(r"(scan: chain 0 on \S+ from scan_in\[0\] through )(\d+)", text))
    match = matches[-1] if matches else None
    if not match:
        fail("the bad input could not be made: no chain 0 in the report")
    text = text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
    open(log_path, "w").write(text)
    def_path = os.path.join(work, f"{stage}.def")
    lines = open(def_path).read().split("\n")
    for index, line in enumerate(lines):
        if line.strip().startswith("- ") and "( PIN scan_out[1] )" in line:
            lines[index] = re.sub(r"\( (?!PIN)\S+ \S+ \)", "", line)
            break
    else:
        fail("the bad input could not be made: no net of scan_out[1] on one DEF line")
    open(def_path, "w").write("\n".join(lines))
    print(f"scan-shift: bad input, chain 0 reported {int(match.group(2)) + 1} long instead of {match.group(2)}, "
          f"and scan_out[1] cut from its last flop, in {work}")


def settings_text(path):
    # a grade's settings file with the files that it sources in their places
    if not os.path.exists(path):
        fail(f"{path} is missing")
    lines = []
    for line in open(path):
        sourced = re.match(r"\s*source\s+(flow/\S+\.tcl)\s*$", line)
        lines.append(settings_text(sourced.group(1)) if sourced else line)
    return "".join(lines)


def chain_settings(level):
    if settings_suffix:
        path = f"flow/{level}{settings_suffix}.tcl"
        matches = list(re.finditer(r"^\s*set\s+scan_chains\s+\{([^}]*)\}", settings_text(path), re.MULTILINE))
        if not matches:
            fail(f"{path} sets no scan_chains, nor does a file that it sources")
        words = matches[-1].group(1).split()
        return {int(chain): clock for chain, clock in zip(words[0::2], words[1::2])}
    with open(f"flow/{level}.tcl") as source:
        match = re.search(r"^\s*set\s+scan_chains\s+\{([^}]*)\}", source.read(), re.MULTILINE)
    if not match:
        fail(f"flow/{level}.tcl sets no scan_chains")
    words = match.group(1).split()
    return {int(chain): clock for chain, clock in zip(words[0::2], words[1::2])}


def stitched_chains(level, work):
    # read the lengths from the stitching report of global placement
    chains = {}
    with open(os.path.join(work, source_of[level][1])) as log:
        for line in log:
            match = STITCH_LINE.search(line)
            if match:
                chain, clock, scan_in, length, scan_out = match.groups()
                if chain != scan_in or chain != scan_out:
                    fail(f"{level} chain {chain} is reported from scan_in[{scan_in}] to scan_out[{scan_out}]")
                chains[int(chain)] = {"clock": clock, "length": int(length)}
    wanted = chain_settings(level)
    for chain, clock in wanted.items():
        if chain not in chains:
            fail(f"the stitching report of {level} has no line for chain {chain}")
        if chains[chain]["clock"] != clock:
            fail(f"{level} chain {chain} is on {chains[chain]['clock']}, the settings give {clock}")
        print(f"scan-shift: {level} chain {chain} on {clock}, {chains[chain]['length']} flops in the report")
    if set(chains) != set(wanted):
        fail(f"{level} reports chains {sorted(chains)}, the settings give {sorted(wanted)}")
    return chains


def write_netlist(level, work, stage, block_views, timeout):
    # the layout's DEF as a Verilog netlist, written by OpenROAD
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef\n")
        for tag in ("R", "L", "SL"):
            tcl.write(f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef\n")
        tcl.write(f"read_lef {PLATFORM}/lef/fakeram_256x128.lef\n")
        for view in block_views:
            tcl.write(f"read_lef {view}\n")
        tcl.write(f"read_def {work}/{stage}.def\n")
        tcl.write(f"write_verilog {work}/{stage}.v\n")
    if os.path.exists(f"{work}/{stage}.v"):
        os.remove(f"{work}/{stage}.v")
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script]
    code = run("OpenROAD to write the netlist", command, os.path.join(work, "write_netlist.log"), timeout)
    if code != 0 or not os.path.exists(f"{work}/{stage}.v"):
        fail(f"OpenROAD wrote no netlist of {level} (log {work}/write_netlist.log)")
    return f"{work}/{stage}.v"


def ports_of(netlist, module):
    # ports of the module from its declarations
    ports = []
    inside = False
    with open(netlist) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == module
            elif inside and words[:1] == ["endmodule"]:
                break
            elif inside and words and words[0] in ("input", "output"):
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if not match:
                    fail(f"unparsed port line in {netlist}: {line.strip()}")
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 0
                ports.append((direction, name, width))
    if not ports:
        fail(f"no ports of {module} in {netlist}")
    return ports


def cell_models(out):
    # the kit's models, with copies renamed for the low and super-low threshold cells
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    files = []
    source_folder = os.path.join(PLATFORM, "verilog", "stdcell")
    groups = [f"asap7sc7p5t_{group}.v" for group in CELL_GROUPS] + ["empty.v"]
    for name in groups:
        path = os.path.join(source_folder, name)
        if not os.path.exists(path):
            fail(f"the kit has no cell model {path}")
        text = open(path).read()
        for tag in ("R", "L", "SL"):
            target = os.path.join(folder, f"{tag}_{name}")
            with open(target, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            files.append(target)
    return files


def write_level(path, level, ports, chains, patterns):
    # ports, instance, clocks and chains of the level, for tests/scan_shift_tb.sv
    names = {name for _, name, _ in ports}
    for needed in ("scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{level} has no port {needed}")
    width = next(width for _, name, width in ports if name == "scan_in")
    order = sorted(chains)
    if width <= order[-1]:
        fail(f"{level} has {width} scan inputs, fewer than chain {order[-1]} needs")
    clocks = [name for direction, name, _ in ports if direction == "input" and name in ("clk", "ring_clk")]
    lines = [
        "// Level under test, written by scripts/check_scan_shift.py",
        f"localparam string LEVEL = \"{level}\";",
        f"localparam int PATTERN_BITS = {patterns};",
        f"localparam int CHAINS = {len(order)};",
        f"localparam int CHAIN [CHAINS] = '{{{', '.join(str(chain) for chain in order)}}};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[chain]['length']) for chain in order)}}};",
        f"localparam int LONGEST = {max(chains[chain]['length'] for chain in order)};",
        "",
    ]

    # hold every input, with the resets released and scan_en high
    for direction, name, port_width in ports:
        vector = f"[{port_width - 1}:0] " if port_width else ""
        if direction == "output":
            lines.append(f"wire {vector}{name};")
        elif name in clocks:
            lines.append(f"logic {name} = 1'b0;")
        elif name == "scan_en" or name.endswith("rst_n"):
            lines.append(f"logic {vector}{name} = '1;")
        else:
            lines.append(f"logic {vector}{name} = '0;")
    lines += ["", f"{level} dut ("]
    lines.append(",\n".join(f"  .{name}({name})" for _, name, _ in ports))
    lines += [");", ""]
    for clock in clocks:
        lines.append(f"always #(PERIOD_NS / 2.0) {clock} = ~{clock};")
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")
    return max(chains[chain]["length"] for chain in order) + patterns


def check_level(level, args, models, reports):
    work = os.path.join(args.out, level)
    chains = {chain: dict(entry, source=f"{level} chain {chain}") for chain, entry in reports[level].items()}
    netlists = [reports[level + ":netlist"]]

    # the partitions' own chains continue the top's chains 2 to 11
    if level == "cep_top":
        for chain, partition, partition_chain in PARTITION_CHAINS:
            if partition_chain not in reports[partition]:
                fail(f"the report of {partition} has no chain {partition_chain}")
            entry = reports[partition][partition_chain]
            chains[chain] = {"clock": entry["clock"], "length": entry["length"],
                             "source": f"{partition} chain {partition_chain}"}
        netlists += [reports[partition + ":netlist"] for partition in PARTITIONS]
    for chain in sorted(chains):
        print(f"scan-shift: {level} chain {chain} ({chains[chain]['source']}) expects {chains[chain]['length']} flops")

    # bench and simulation
    ports = ports_of(reports[level + ":netlist"], level)
    include = os.path.join(work, "scan_level.svh")
    edges = write_level(include, level, ports, chains, args.patterns)
    print(f"scan-shift: wrote {include} for {edges} shift edges")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(work)}\n")
        sources = netlists + [os.path.abspath("tb/fakeram_256x128.v")] + models
        sources.append(os.path.abspath("tests/scan_shift_tb.sv"))
        listing.write("\n".join(sources) + "\n")
    simulator = os.environ.get("SIM")
    if not simulator:
        fail("SIM names no simulator (make sets it from the tool layer)")
    log = os.path.join(work, "simulation.log")
    command = [simulator, "scan_shift_tb", file_list, str(args.threads)]
    code = run("the simulator", command, log, args.timeout)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("scan-shift: ok") or line.startswith("scan-shift: FAIL") or "SCAN-SHIFT" in line:
            print(f"  {line}")
    judged = len(re.findall(r"^scan-shift: (ok|FAIL) chain", text, re.MULTILINE))
    passed = code == 0 and text.rstrip().splitlines()[-1:] == ["SCAN-SHIFT PASS"] and judged == len(chains)
    if not passed:
        print(f"scan-shift: FAIL {level} (exit code {code}, {judged} of {len(chains)} chains judged, log {log})")
    return passed


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build = os.environ.get("BUILD", "build")
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the placed levels.")
    parser.add_argument("levels", nargs="*")
    parser.add_argument("--build", default=build)
    parser.add_argument("--revision", choices=sorted(SOURCES), default="a",
                        help="b takes the engine from the ECO of revision B, with the top's layout of revision A")
    parser.add_argument("--grade", choices=sorted(GRADES),
                        help="check a speed grade's levels, built from revision B in a folder of the grade")
    parser.add_argument("--out")
    parser.add_argument("--stage", default="5_place", help="layout stage whose DEF is simulated, such as 9_final")
    parser.add_argument("--patterns", type=int, default=128)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bad-input", action="store_true", help="check a broken copy of the engine, which must fail")
    args = parser.parse_args()
    global source_of, settings_suffix
    source_of = SOURCES[args.revision]
    suffix = "" if args.revision == "a" else f"_rev{args.revision}"
    chosen = bool(args.levels)
    if not args.levels:
        args.levels = REVISION_LEVELS[args.revision]
    if args.grade:
        if args.revision != "a":
            fail("a grade has its own sources, so --grade and --revision don't go together")
        source_of = GRADES[args.grade]
        suffix = f"_{args.grade}"
        settings_suffix = GRADE_SETTINGS.get(args.grade, suffix)
        if args.grade in GRADE_LEVELS and not chosen:
            args.levels = GRADE_LEVELS[args.grade]
        print(f"scan-shift: {args.grade} grade, levels from "
              f"{', '.join(os.path.join(args.build, source[0]) for source in source_of.values())}")
    if args.bad_input:
        args.levels = ["cep_engine"]
        if args.out is None:
            args.out = os.path.join(build, "checks", "bad", "scan" + suffix)
    if args.out is None:
        args.out = os.path.join(build, "checks", "scan" + suffix)
    for level in args.levels:
        if level not in REVISION_LEVELS[args.revision]:
            fail(f"no level {level} in revision {args.revision.upper()}")
        if args.grade in GRADE_LEVELS and level not in GRADE_LEVELS[args.grade]:
            fail(f"no level {level} in the {args.grade} grade")
    args.out = os.path.join(args.out, args.stage)

    # copy and convert every level that a checked level needs
    needed = []
    for level in args.levels:
        needed += [level] + (PARTITIONS if level == "cep_top" else [])
    needed = [level for level in LEVELS if level in needed]
    reports = {}
    for level in needed:
        work = os.path.join(args.out, level)
        snapshot(args.build, level, work, args.stage)
        if args.bad_input:
            break_chains(work, args.stage)
        reports[level] = stitched_chains(level, work)
        views = [os.path.join(args.out, block, f"{block}.lef") for block in PARTITIONS] if level == "cep_top" else []
        reports[level + ":netlist"] = os.path.abspath(write_netlist(level, work, args.stage, views, args.timeout))
    models = [os.path.abspath(path) for path in cell_models(args.out)]

    failed = [level for level in args.levels if not check_level(level, args, models, reports)]
    if failed:
        print(f"scan-shift: FAIL {len(failed)} of {len(args.levels)} levels: {' '.join(failed)}")
        sys.exit(1)
    print(f"scan-shift: every chain of {' '.join(args.levels)} shifts through its reported length")


if __name__ == "__main__":
    main()
