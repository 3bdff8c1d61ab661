#!/usr/bin/env python3
# Nets across the top's strip
import argparse
import collections
import os
import re
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SEQUENTIAL = re.compile(r"(SDF|DFF|ICG|DHL|DLL|ASYNC)")
CONSTANT = re.compile(r"TIE(HI|LO)")
SCAN_PINS = {"SI": "scan chain", "SE": "scan enable"}
CLOCK_PINS = {"CLK"}

# register groups of the top, first match wins
GROUPS = [
    (r"u_dispatch\.u_fifo\.", "dispatch FIFO"),
    (r"u_dispatch\.g_queue\[(\d)\]\.", "engine queue {0}"),
    (r"u_dispatch\.", "dispatch input"),
    (r"u_record_merge\.g_queue\[(\d)\]\.", "record queue {0}"),
    (r"u_record_merge\.g_pair\[(\d)\]\.", "record pair {0}"),
    (r"u_record_merge\.u_match_output\.", "match output"),
    (r"u_(config_master|ring_stop|registers|reset)\.", "{0}"),
]
PORT_GROUPS = [
    (r"(evt|match|ring|scan)_", "port {0}"),
    (r"(clk|ring_clk|rst_n|ring_rst_n)$", "port {0}"),
]


def fail(text):
    print(f"crossings: FAIL {text}")
    sys.exit(1)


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
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "pins": {}, "block": False}
            elif name and words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                box = [float(value) for value in words[1:5]]
                masters[name]["pins"][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    dbu = None
    section = None
    statement = ""
    net_name = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(stripped.split()[3])
                elif re.match(r"^(COMPONENTS|PINS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section == "NETS":
                # take the connections, skip the wires
                if stripped.startswith("- "):
                    net_name = stripped.split()[1].replace("\\", "")
                    nets[net_name] = []
                    stripped = stripped[len(stripped.split()[1]) + 3:]
                if net_name is None:
                    continue
                head = stripped.split("+")[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    nets[net_name].append((inst.replace("\\", ""), pin))
                if stripped.startswith("+") or "+" in stripped or stripped.endswith(";"):
                    net_name = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            if len(words) > 2 and words[0] == "-":
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match and not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
                        components[name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
                elif "+ SPECIAL" not in statement:
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if place:
                        ports[name] = (int(place.group(2)), int(place.group(3)), "+ DIRECTION INPUT" in statement)
            statement = ""
    if dbu is None or not components or not nets:
        fail(f"{path} holds no units, components or nets")
    return dbu, components, ports, nets


def pin_place(masters, component, pin, dbu):
    master, x, y, orientation = component
    view = masters[master]
    width, height = view["size"]
    if not view["block"] or pin not in view["pins"]:
        return x / dbu + width / 2, y / dbu + height / 2
    offset_x, offset_y = view["pins"][pin]
    if orientation in ("S", "FN"):
        offset_x = width - offset_x
    if orientation in ("S", "FS"):
        offset_y = height - offset_y
    return x / dbu + offset_x, y / dbu + offset_y


def group_of_instance(name):
    for pattern, label in GROUPS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def group_of_port(name):
    for pattern, label in PORT_GROUPS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "port " + name


def block_group(inst, pin):
    prefix = re.match(r"([a-z]+)_", pin)
    engine = re.match(r"u_engine_(\d)", inst)
    owner = f"engine {engine.group(1)}" if engine else "predicate"
    return f"{owner} {prefix.group(1) if prefix else pin}"


def main():
    parser = argparse.ArgumentParser(description="count the nets across vertical cuts of the top's strip")
    parser.add_argument("def_file")
    parser.add_argument("--cut", type=float, action="append",
                        help="x of a cut in um (default: just west of the ports of engines 1, 2 and 3)")
    parser.add_argument("--top", type=int, default=12, help="rows of the table by groups")
    args = parser.parse_args()
    started = time.time()
    sys.setrecursionlimit(100000)

    # read the views and the layout
    masters = {}
    for tag in ("R", "L", "SL"):
        read_lef(f"{PLATFORM}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef", masters)
    for block in ("cep_engine", "cep_predicate"):
        view = f"build/{block}/{block}.lef"
        if not os.path.exists(view):
            fail(f"{view} is missing")
        read_lef(view, masters)
    if not os.path.exists(args.def_file):
        fail(f"{args.def_file} is missing")
    print(f"crossings: reading {args.def_file}")
    dbu, components, ports, nets = read_def(args.def_file)
    print(f"crossings: {len(components)} instances, {len(ports)} ports, {len(nets)} nets "
          f"({time.time() - started:.0f} s)")
    unknown = sorted({component[0] for component in components.values() if component[0] not in masters})
    if unknown:
        fail(f"no view of {unknown[0]} and {len(unknown) - 1} more masters")

    # cuts just west of each engine's first port
    cuts = args.cut
    if not cuts:
        cuts = []
        for engine in (1, 2, 3):
            name = f"u_engine_{engine}"
            if name not in components:
                fail(f"{name} is not placed")
            pins = masters[components[name][0]]["pins"]
            cuts.append(round(min(pin_place(masters, components[name], pin, dbu)[0] for pin in pins) - 0.5, 1))

    # driver and readers of each net
    driver = {}
    readers = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    output_of = collections.defaultdict(list)
    places = {}
    for net, connections in nets.items():
        points = []
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in ports:
                    continue
                x, y, is_input = ports[pin]
                points.append((x / dbu, (inst, pin)))
                if is_input:
                    driver[net] = (inst, pin)
                else:
                    readers[net].append((inst, pin))
                continue
            component = components.get(inst)
            if component is None:
                continue
            points.append((pin_place(masters, component, pin, dbu)[0], (inst, pin)))
            if pin in masters[component[0]]["outputs"]:
                driver[net] = (inst, pin)
                output_of[inst].append(net)
            else:
                readers[net].append((inst, pin))
                inputs_of[inst].append(net)
        places[net] = points

    def is_register(inst):
        master = components[inst][0]
        return masters[master]["block"] or SEQUENTIAL.match(master) or CONSTANT.match(master)

    def end_group(inst, pin):
        if inst == "PIN":
            return group_of_port(pin)
        master = components[inst][0]
        if masters[master]["block"]:
            return block_group(inst, pin)
        if CONSTANT.match(master):
            return "constant"
        return group_of_instance(inst) or "unnamed register"

    # register groups behind a net, through the logic between registers
    source_memo = {}

    def sources(net):
        if net in source_memo:
            return source_memo[net]
        source_memo[net] = frozenset()
        end = driver.get(net)
        if end is None:
            result = frozenset({"undriven"})
        elif end[0] == "PIN" or is_register(end[0]):
            result = frozenset({end_group(*end)})
        else:
            result = frozenset()
            for net_in in inputs_of[end[0]]:
                result |= sources(net_in)
        source_memo[net] = result
        return result

    sink_memo = {}

    def sinks(inst, pin):
        if inst != "PIN" and pin in SCAN_PINS and is_register(inst):
            return frozenset({SCAN_PINS[pin]})
        if inst != "PIN" and pin in CLOCK_PINS:
            return frozenset({"clock"})
        if inst == "PIN" or is_register(inst):
            return frozenset({end_group(inst, pin)})
        if inst in sink_memo:
            return sink_memo[inst]
        sink_memo[inst] = frozenset()
        result = frozenset()
        for net_out in output_of[inst]:
            for reader in readers[net_out]:
                result |= sinks(*reader)
        sink_memo[inst] = result
        return result

    def label(groups):
        names = sorted(groups)
        if len(names) > 3:
            return f"{names[0]} and {len(names) - 1} more"
        return " + ".join(names) or "none"

    # nets across each cut, by the groups at their two ends
    for cut in cuts:
        crossing = collections.Counter()
        total = 0
        for net, points in places.items():
            if len(points) < 2:
                continue
            west = [end for x, end in points if x < cut]
            east = [end for x, end in points if x >= cut]
            if not west or not east:
                continue
            total += 1
            end = driver.get(net)
            far = east if end in west else west
            source = label(sources(net))
            sink = frozenset()
            for reader in far:
                if reader != end:
                    sink |= sinks(*reader)
            crossing[(source, label(sink), "east" if end in west else "west")] += 1
        print(f"crossings: {total} nets cross x = {cut:.1f} um")
        by_source = collections.Counter()
        for (source, sink, _), count in crossing.items():
            by_source["scan" if sink.startswith("scan") else source] += count
        print("  by source: " + ", ".join(f"{source} {count}" for source, count in by_source.most_common(args.top)))
        print(f"  {'nets':>5}  {'from':32s} {'to':44s} toward")
        for (source, sink, direction), count in crossing.most_common(args.top):
            print(f"  {count:5d}  {source:32s} {sink:44s} {direction}")
        rest = sum(crossing.values()) - sum(count for _, count in crossing.most_common(args.top))
        print(f"  {rest:5d}  in {max(len(crossing) - args.top, 0)} further pairs of groups")

    # where each group's cells stand
    spread = collections.defaultdict(list)
    for inst, component in components.items():
        if masters[component[0]]["block"]:
            continue
        group = group_of_instance(inst) if is_register(inst) else None
        if group is None:
            groups = set()
            for net in output_of[inst]:
                for reader in readers[net]:
                    groups |= sinks(*reader)
            groups.discard("scan chain")
            groups.discard("scan enable")
            group = label(groups) if len(groups) == 1 else None
        if group:
            width, height = masters[component[0]]["size"]
            spread[group].append((component[1] / dbu, width * height))
    print("crossings: x of the cells of each group, with the logic that feeds only that group")
    print(f"  {'group':32s} {'cells':>6} {'um2':>6} {'10%':>7} {'median':>7} {'90%':>7}  " +
          "  ".join(f"west of {cut:.0f}" for cut in cuts))
    for group in sorted(spread):
        xs = sorted(x for x, _ in spread[group])
        if len(xs) < 20:
            continue
        area = sum(size for _, size in spread[group])
        shares = "  ".join(f"{sum(x < cut for x in xs):11d}" for cut in cuts)
        print(f"  {group:32s} {len(xs):6d} {area:6.0f} {xs[len(xs) // 10]:7.1f} {xs[len(xs) // 2]:7.1f} "
              f"{xs[len(xs) * 9 // 10]:7.1f}  {shares}")
    print(f"crossings: done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
