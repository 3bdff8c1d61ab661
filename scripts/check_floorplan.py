#!/usr/bin/env python3
# Floorplan and scan check of a placed level
import fnmatch
import os
import re
import sys

# targets of the specification and the plan, by level
TARGETS = {
    "cep_engine": {
        "utilization": 52.0,
        "top_layer": "M6",
        "pin_sides": [("*", "S")],
        "aspect": 2.0,
        "orientations": [("u_bank_0.*", "FN"), ("u_bank_1.*", "N")],
    },
    "cep_predicate": {
        "utilization": 58.0,
        "top_layer": "M6",
        "pin_sides": [("evt_t*", "W"), ("*", "E")],
    },
    "cep_top": {
        "top_layer": "M7",
        "pin_sides": [("evt_t*", "W"), ("match_*", "E"), ("*", "S")],
        "orientations": [("u_*", "N")],
        "partition_gap": 12.0,
    },
}

# utilization may grow by taps, scan and repair from its starting value
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 6.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
GRADES = ["1ghz", "1ghz_spare"]

failures = []


def report(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(level, follow=False, settings=None):
    settings = {} if settings is None else settings
    with open(f"flow/{level}.tcl") as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")

            # read a sourced file in its place, as a grade's settings source the released level's
            sourced = re.match(r"\s*source\s+flow/(\w+)\.tcl\s*$", line)
            if follow and sourced:
                read_settings(sourced.group(1), follow, settings)
    return settings


def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": set()}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][name] = {"master": words[2], "place": place}
    elif section == "PINS":
        net = re.search(r"\+ NET (\S+)", statement).group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "special": special,
        }
    else:
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", statement):
            design["wires"].add(layer)


def first_match(patterns, name):
    for pattern, value in patterns:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def spoil(design, masters, targets):
    # turn the first macro that has a wanted orientation half round, and move the first signal pin to the north edge
    turned = None
    for name, component in design["components"].items():
        wanted = first_match(targets.get("orientations", []), name)
        if wanted and component["place"] and masters.get(component["master"], {}).get("block"):
            x, y, _ = component["place"]
            component["place"] = (x, y, "N" if wanted == "S" else "S")
            turned = f"{name} turned to {component['place'][2]}"
            break
    pins = [name for name, pin in design["pins"].items() if not pin["special"] and pin["place"]]
    if not pins:
        print("FAIL  the bad input could not be made: no placed signal pin")
        sys.exit(1)
    design["pins"][pins[0]]["place"] = (design["pins"][pins[0]]["place"][0], design["die"][3])
    print(f"bad input: {turned or 'no macro turned'}, and pin {pins[0]} moved to the north edge")


def main():
    arguments = sys.argv[1:]
    bad_input = "--bad-input" in arguments
    arguments = [argument for argument in arguments if argument != "--bad-input"]
    grade = None
    if arguments[:1] == ["--grade"] and len(arguments) > 1:
        grade = arguments[1]
        arguments = arguments[2:]
        if grade not in GRADES:
            sys.exit(f"unknown grade {grade} ({', '.join(GRADES)})")
    if len(arguments) != 2:
        sys.exit("usage: check_floorplan.py [--grade GRADE] [--bad-input] LEVEL DEF")
    level, def_path = arguments
    targets = TARGETS[level]
    settings_name = f"{level}_{grade}" if grade else level
    if grade and not os.path.exists(f"flow/{settings_name}.tcl"):
        print(f"FAIL  flow/{settings_name}.tcl is missing")
        sys.exit(1)
    settings = read_settings(settings_name, follow=bool(grade))
    if grade:
        print(f"{grade} grade, settings of flow/{settings_name}.tcl and the files that it sources")
    if not os.path.exists(def_path):
        print(f"FAIL  {def_path} is missing")
        sys.exit(1)
    print(f"checking {def_path} against the targets of {level}")

    # views
    masters = {}
    for tag in ("R", "L", "SL"):
        read_lef(f"{PLATFORM}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef", masters)
    read_lef(f"{PLATFORM}/lef/fakeram_256x128.lef", masters)
    for block in ("cep_engine", "cep_predicate"):
        view = f"build/{block}/{block}.lef"
        if grade:
            view = os.path.join(os.environ.get("BUILD", "build"), grade, block, f"{block}.lef")
            if level == "cep_top" and not os.path.exists(view):
                report(False, f"the {grade} grade's view {view} is missing")
        if level == "cep_top" and os.path.exists(view):
            read_lef(view, masters)
    design = read_def(def_path)
    if bad_input:
        spoil(design, masters, targets)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]

    # boxes of the placed instances
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["place"] is None:
            report(False, f"instance {name} of {component['master']} has no view or no place")
            continue
        x, y, orientation = component["place"]
        size_x, size_y = master["size"]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        boxes[name] = (x / dbu, y / dbu, x / dbu + size_x, y / dbu + size_y)
    blocks = [name for name, component in design["components"].items() if masters.get(component["master"], {}).get("block")]

    # utilization
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())

    # spare cells are planned on top of the level's own logic, so they are counted apart
    spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in boxes.items() if name.startswith("spare_"))
    utilization = 100.0 * (used - spare_area) / core_area
    spares = f", less {spare_area:.0f} um2 of spare cells ({100.0 * spare_area / core_area:.1f} points)" if spare_area else ""
    if "utilization" in targets:
        goal = targets["utilization"]
        report(goal - UTILIZATION_BELOW <= utilization <= goal + UTILIZATION_ABOVE,
               f"utilization {utilization:.1f}% (cells, taps and macros over {core_area:.0f} um2 of core{spares}) "
               f"against a start of {goal:.0f}%, within -{UTILIZATION_BELOW:.0f}/+{UTILIZATION_ABOVE:.0f} points")
    else:
        print(f"note  utilization {utilization:.1f}% (no target at this level)")

    # outline
    if "aspect" in targets:
        aspect = height / width
        report(1.0 <= aspect <= targets["aspect"] + 0.005,
               f"outline {width:.1f} x {height:.1f} um, upright at {aspect:.2f}:1 (at most {targets['aspect']:.0f}:1)")

    # macros and partitions
    for name in blocks:
        box = boxes[name]
        inside = core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report(inside, f"block {name} at ({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f}) lies in the core")
        orientation = design["components"][name]["place"][2]
        wanted = first_match(targets.get("orientations", []), name)
        if wanted:
            report(orientation == wanted, f"block {name} is oriented {orientation} (wanted {wanted})")
        for other in blocks:
            if other < name and boxes_overlap(boxes[other], box):
                report(False, f"blocks {name} and {other} overlap")

    # keep-outs
    halo = float(settings.get("macro_halo", "0"))
    intruders = []
    for name in blocks:
        box = boxes[name]
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell, cell_box in boxes.items():
            if cell not in blocks and boxes_overlap(keep_out, cell_box):
                intruders.append(f"{cell} near {name}")
    report(not intruders, f"no cell within the {halo} um keep-out of {len(blocks)} blocks" +
           (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))

    # gaps between partitions
    if "partition_gap" in targets:
        ordered = sorted(blocks, key=lambda name: boxes[name][0])
        for left, right in zip(ordered, ordered[1:]):
            gap = boxes[right][0] - boxes[left][2]
            report(0 <= gap <= targets["partition_gap"],
                   f"gap of {gap:.2f} um between {left} and {right} (at most {targets['partition_gap']:.0f})")

    # pins
    wrong_side = []
    top_layer = targets["top_layer"]
    high_pins = []
    channel = None
    if level == "cep_engine":
        macro_boxes = [boxes[name] for name in blocks]
        channel = (max(box[2] for box in macro_boxes if box[0] < width / 2) + halo,
                   min(box[0] for box in macro_boxes if box[0] > width / 2) - halo)
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        sides = []
        if x <= die[0] + 0.1:
            sides.append("W")
        if x >= die[2] - 0.1:
            sides.append("E")
        if y <= die[1] + 0.1:
            sides.append("S")
        if y >= die[3] - 0.1:
            sides.append("N")
        wanted = first_match(targets["pin_sides"], name)
        if wanted not in sides:
            wrong_side.append(f"{name} on {''.join(sides) or 'no edge'} (wanted {wanted})")
        elif channel and not channel[0] <= x <= channel[1]:
            wrong_side.append(f"{name} at x {x:.2f}, outside the channel mouth {channel[0]:.2f} to {channel[1]:.2f}")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            high_pins.append(name)
    sides = ", ".join(f"{pattern} {side}" for pattern, side in targets["pin_sides"])
    report(not wrong_side, f"{len(signal_pins)} pins on their sides ({sides})" +
           (f": {len(wrong_side)} not, such as {wrong_side[0]}" if wrong_side else ""))

    # routing layers
    report(settings.get("top_layer") == top_layer,
           f"settings route up to {settings.get('top_layer')} (the specification: {top_layer})")
    report(not high_pins, f"no pin above {top_layer}" + (f" ({high_pins[0]} is)" if high_pins else ""))
    high_wires = sorted(layer for layer in design["wires"] if LAYERS.index(layer) > LAYERS.index(top_layer))
    report(not high_wires, f"no signal wire above {top_layer}" + (f" (found {high_wires})" if high_wires else ""))

    # scan chains
    check_chains(design, masters, settings)

    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("all checks passed")


def check_chains(design, masters, settings):
    components = design["components"]
    nets_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            nets_of[connection] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            if pin in masters.get(components[inst]["master"], {}).get("outputs", ()):
                return inst
        return None

    def clock_port(flop):
        net = nets_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return ""
            for name, pin in design["pins"].items():
                if pin["net"] == net and not pin["special"]:
                    return name
            inst = driver(net)
            if inst is None:
                return ""
            net = nets_of.get((inst, "A"), nets_of.get((inst, "CLK")))
        return ""

    flops = {name for name, component in components.items() if re.match(r"(SDFH|DFFASRHQN)", component["master"])}
    plain = [name for name, component in components.items() if re.match(r"DFF(H|L)Q", component["master"])]
    report(not plain, f"every flop is a scan flop or has a scan multiplexer" +
           (f" ({len(plain)} are not, such as {plain[0]})" if plain else ""))
    chains = dict(zip(settings["scan_chains"].split()[0::2], settings["scan_chains"].split()[1::2]))
    seen = set()
    for chain, clock in chains.items():
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        clocks = set()
        broken = None
        while net is not None and net != end:
            net, readers = scan_readers(design, components, nets_of, flops, net, end)
            if net == end:
                break
            if len(readers) != 1:
                broken = f"net {net} feeds {len(readers)} scan inputs"
                break
            flop = readers[0][0]
            if flop.endswith("_scan_mux"):
                flop = flop[: -len("_scan_mux")]
            if flop in seen:
                broken = f"{flop} is reached twice"
                break
            seen.add(flop)
            clocks.add(clock_port(flop))
            length += 1
            net = nets_of.get((flop, "QN"))
        ok = broken is None and net == end and clocks == {clock}
        report(ok, f"chain {chain} runs from scan_in[{chain}] through {length} flops on {sorted(clocks)} to "
                   f"scan_out[{chain}]" + (f": {broken}" if broken else ""))
    missing = flops - seen
    report(not missing, f"{len(seen)} of {len(flops)} flops on the chains" +
           (f" ({next(iter(missing))} is not)" if missing else ""))


def scan_readers(design, components, nets_of, flops, net, end):
    # search the buffers and inverters that repair put on a scan net
    pending = [net]
    seen = set()
    readers = []
    while pending and len(seen) < 4096:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end:
            return current, []
        for inst, pin in design["nets"].get(current, []):
            if (inst in flops and pin == "SI") or (inst.endswith("_scan_mux") and pin == "A2"):
                readers.append((inst, pin))
            elif inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                output = nets_of.get((inst, "Y"))
                if output is not None:
                    pending.append(output)
    return net, readers


if __name__ == "__main__":
    main()
