#!/usr/bin/env python3
# Spare cell check of the spare-cell base
import math
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from check_floorplan import PLATFORM, read_def, read_lef  # noqa: E402

BUILD = os.environ.get("BUILD", "build")
BASE = os.path.join(BUILD, "1ghz_spare")

# spare share of each level's cells, and the plan's cluster counts
SHARE = (1.0, 2.0)
CLUSTERS = {"cep_engine": 26, "cep_predicate": 16, "cep_top": 20}
CLUSTER_TYPES = {"nand2": 1, "nor2": 1, "inv": 3, "buf": 1, "aoi22": 1, "oai21": 1, "ao22": 1, "xor2": 1, "flop": 1}
MASTERS = {
    "nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "buf": "BUFx2", "aoi22": "AOI22x1",
    "oai21": "OAI21x1", "ao22": "AO22x1", "xor2": "XOR2x1", "flop": "SDFHx1", "tie": "TIELOx1",
}

# input pins of each spare gate
INPUTS = {
    "NAND2x1": ("A", "B"), "NOR2x1": ("A", "B"), "INVx1": ("A",), "BUFx2": ("A",), "AOI22x1": ("A1", "A2", "B1", "B2"),
    "OAI21x1": ("A1", "A2", "B"), "AO22x1": ("A1", "A2", "B1", "B2"), "XOR2x1": ("A", "B"),
}

# the engine's group: beside the registers that revision C reads and writes, and twice its mapped patch
GROUP_REGISTERS = ("u_registers.access_", "u_registers.cfg_r", "u_registers.dropped_increment")
GROUP_DISTANCE = 10.0
GROUP_SPREAD = 10.0
FIXES = 2
PATCH = "flow/cep_engine_revc.tcl"

failures = []


def report(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def patch_counts():
    # count the patch's gates by type, and its flops
    if not os.path.exists(PATCH):
        report(False, f"{PATCH} is missing")
        return Counter()
    with open(PATCH) as source:
        text = source.read()
    gates = re.search(r"set eco_gates \{(.*?)\n\}", text, re.S)
    flops = re.search(r"set eco_flops \{(.*?)\n\}", text, re.S)
    inputs = re.search(r"set eco_register_inputs \{(.*?)\n\}", text, re.S)
    if not gates or not flops or not inputs:
        report(False, f"no eco_gates, eco_flops or eco_register_inputs list in {PATCH}")
        return Counter()
    counts = Counter(re.findall(r"^\s*([a-z0-9]+)\s+\{", gates.group(1), re.M))
    counts["flop"] = len(flops.group(1).split()) // 3

    # each flop's Q inverter, and at most one inverter for each register input's complement
    counts["inv"] += counts["flop"] + len(inputs.group(1).split()) // 3
    return counts


def mouth_east(lef_path):
    # east end of the engine's signal pins, from its abstract
    east = None
    pin = None
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif pin and pin not in ("VDD", "VSS") and words[:1] == ["RECT"]:
                right = float(words[3])
                east = right if east is None else max(east, right)
    return east


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def check_level(level, def_path, masters, bad):
    print(f"checking the spares of {level} in {def_path}")
    if not os.path.exists(def_path):
        report(False, f"{def_path} is missing")
        return
    design = read_def(def_path)
    dbu = design["dbu"]
    components = design["components"]
    if bad:
        # drop the group's exclusive-OR gates and the first cluster's NAND gate, move the group 60 um up, and take
        # one spare input off its tie
        for name in [name for name in components if name.startswith(("spare_group_xor2_", "spare_c00_nand2_"))]:
            del components[name]
        for net, connections in design["nets"].items():
            if net.endswith("_low") and len(connections) > 2:
                connections.pop()
                break
        for name, component in components.items():
            if name.startswith("spare_group_") and component["place"]:
                x, y, orientation = component["place"]
                component["place"] = (x, y + int(60 * dbu), orientation)
    nets_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            nets_of[connection] = net

    # count the spares by type
    cells = [name for name, component in components.items()
             if not re.match(r"(TAPCELL|FILLER)", component["master"]) and not masters.get(component["master"], {}).get("block")]
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    types = Counter()
    wrong = []
    resized = []
    for name, component in spares.items():
        match = re.match(r"spare_(c\d+|group)_([a-z0-9]+)_(\d+)(_q)?$", name)
        if not match:
            wrong.append(name)
            continue
        kind = "inv" if match.group(4) else match.group(2)
        types[kind] += 1
        if kind not in MASTERS:
            wrong.append(f"{name} (no spare type {kind})")
            continue
        master = MASTERS[kind]
        if kind == "flop":
            # the repairs may size a spare flop for its chain wire, because the flops stay free for the tree
            master = r"SDFHx\d"
            if not component["master"].startswith("SDFHx1_"):
                resized.append(name)
        if not re.match(master + "_ASAP7_75t_", component["master"]):
            wrong.append(f"{name} ({component['master']})")
    share = 100.0 * len(spares) / max(1, len(cells) - len(spares))
    print("note  " + ", ".join(f"{kind} {count}" for kind, count in sorted(types.items())))
    report(SHARE[0] <= share <= SHARE[1],
           f"{len(spares)} spare cells, {share:.2f}% of the level's {len(cells) - len(spares)} other cells "
           f"(wanted {SHARE[0]:.0f}% to {SHARE[1]:.0f}%)")
    report(not wrong, "every spare is of its type's cell" + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    if resized:
        print(f"note  {len(resized)} spare flops were sized up by the repairs, such as {resized[0]}")

    # every cluster holds the whole mix
    clusters = sorted({name.split("_")[1] for name in spares if re.match(r"spare_c\d+_", name)})
    report(len(clusters) == CLUSTERS[level], f"{len(clusters)} clusters (the plan: {CLUSTERS[level]})")
    short = []
    for cluster in clusters:
        mix = Counter()
        for name in spares:
            match = re.match(rf"spare_{cluster}_([a-z0-9]+)_\d+(_q)?$", name)
            if match:
                mix["inv" if match.group(2) else match.group(1)] += 1
        for kind, count in CLUSTER_TYPES.items():
            wanted = count + (1 if kind == "inv" else 0)
            if mix[kind] < wanted:
                short.append(f"{cluster} has {mix[kind]} {kind} of {wanted}")
    report(not short, "every cluster holds the whole mix" + (f" ({len(short)} do not, such as {short[0]})" if short else ""))

    # inputs tied, outputs open, flops clocked and in a chain
    loose = []
    for name, component in spares.items():
        master = component["master"]
        if master.startswith("TIELO"):
            continue
        if master.startswith("SDFH"):
            clock = nets_of.get((name, "CLK"))
            if clock is None or clock.endswith("_low"):
                loose.append(f"{name} has no clock")
            data = nets_of.get((name, "D"))
            if data is None or not data.endswith("_low"):
                loose.append(f"{name} data is not tied")
            scan = nets_of.get((name, "SI"))
            if scan is None or scan.endswith("_low"):
                loose.append(f"{name} is in no chain")
            enable = nets_of.get((name, "SE"))
            if enable is None or enable.endswith("_low"):
                loose.append(f"{name} has no scan enable")
            continue
        for pin in INPUTS.get(master.split("_")[0], ()):
            net = nets_of.get((name, pin))
            if net is None:
                loose.append(f"{name}/{pin} is on no net")
            elif not net.endswith("_low") and not name.endswith("_q"):
                loose.append(f"{name}/{pin} is on {net}")
        if nets_of.get((name, "Y")) is not None:
            loose.append(f"{name}/Y drives {nets_of[(name, 'Y')]}")
    report(not loose, "spare inputs tied low, outputs open, flops clocked and chained" +
           (f" ({len(loose)} not, such as {loose[0]})" if loose else ""))

    # the engine's group
    if level == "cep_engine":
        group = [name for name in spares if name.startswith("spare_group_")]
        counts = Counter()
        for name in group:
            match = re.match(r"spare_group_([a-z0-9]+)_\d+(_q)?$", name)
            if not match:
                report(False, f"group cell {name} has no type in its name")
                continue
            counts["inv" if match.group(2) else match.group(1)] += 1
        needed = patch_counts()
        lacking = [f"{kind} {counts[kind]} of {FIXES * count}" for kind, count in sorted(needed.items())
                   if counts[kind] < FIXES * count]
        report(bool(needed) and not lacking,
               f"the group holds {FIXES} times revision C's mapped patch ({sum(needed.values())} cells)" +
               (f": short of {', '.join(lacking)}" if lacking else ""))
        registers = [component["place"] for name, component in components.items()
                     if name.startswith(GROUP_REGISTERS) and component["place"]]
        places = [component["place"] for name, component in spares.items() if name in group and component["place"]]
        if not registers or not places:
            report(False, "the group or the registers that it serves are missing")
        else:
            register_centre = centre([(x / dbu, y / dbu) for x, y, _ in registers])
            group_centre = centre([(x / dbu, y / dbu) for x, y, _ in places])
            distance = math.dist(register_centre, group_centre)
            spread = max(math.dist(group_centre, (x / dbu, y / dbu)) for x, y, _ in places)
            report(distance <= GROUP_DISTANCE,
                   f"group centre ({group_centre[0]:.1f}, {group_centre[1]:.1f}) stands {distance:.1f} um from the "
                   f"centre of {len(registers)} registers it serves (at most {GROUP_DISTANCE:.0f})")
            report(spread <= GROUP_SPREAD, f"group cells lie within {spread:.1f} um of its centre "
                   f"(at most {GROUP_SPREAD:.0f})")

    # the top's strip under the engines stays clear
    if level == "cep_top":
        engines = [component["place"] for name, component in components.items() if re.match(r"u_engine_\d$", name)]
        if len(engines) != 4:
            report(False, "the four engines are missing")
        else:
            left = min(x for x, _, _ in engines) / dbu
            bottom = min(y for _, y, _ in engines) / dbu
            view = os.path.join(BASE, "cep_engine", "cep_engine.lef")
            mouth = mouth_east(view) if os.path.exists(view) else None
            if mouth is None:
                report(False, f"no signal pin in {view}")
                return
            east = max(x for x, _, _ in engines) / dbu + mouth
            inside = [name for name, component in spares.items() if component["place"]
                      and left <= component["place"][0] / dbu <= east and component["place"][1] / dbu < bottom]
            report(not inside, f"no spare in the strip from the first engine's west edge to the last engine's port "
                   f"mouth ({left:.1f} to {east:.1f} um)" + (f" ({len(inside)} are, such as {inside[0]})" if inside else ""))


def main():
    bad = "--bad-input" in sys.argv
    stage = "9_final"
    if "--stage" in sys.argv:
        stage = sys.argv[sys.argv.index("--stage") + 1]
    masters = {}
    for tag in ("R", "L", "SL"):
        read_lef(f"{PLATFORM}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef", masters)
    read_lef(f"{PLATFORM}/lef/fakeram_256x128.lef", masters)
    for block in ("cep_engine", "cep_predicate"):
        view = os.path.join(BASE, block, f"{block}.lef")
        if os.path.exists(view):
            read_lef(view, masters)
    for level in ("cep_engine", "cep_predicate", "cep_top"):
        check_level(level, os.path.join(BASE, level, f"{stage}.def"), masters, bad and level == "cep_engine")
    if failures:
        print(f"spares: FAIL {len(failures)} checks failed")
        sys.exit(1)
    print("spares: every level holds its spares as planned")


if __name__ == "__main__":
    main()
