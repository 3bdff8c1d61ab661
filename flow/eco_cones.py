#!/usr/bin/env python3
# Logic patch of a functional ECO
import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys

# Random patterns come in blocks whose inputs are 1 with these odds, so that wide compares and decodes also switch.
BLOCK_BITS = 2048
BLOCK_ODDS = [(1, 2)] * 4 + [(1, 4), (3, 4), (1, 8), (7, 8)]
PATTERNS = BLOCK_BITS * len(BLOCK_ODDS)
MASK = (1 << PATTERNS) - 1

# A net that is 1 or 0 in fewer patterns than this is matched by structure alone, never by its patterns.
RARE = 48

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def say(text):
    print(f"eco-cones: {text}", flush=True)


def fail(text):
    print(f"eco-cones: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty functions

def tokens_of_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)


def compile_function(text):
    # recursive descent over !, juxtaposition or *, ^ and +, into a Python expression over masked integers
    tokens = tokens_of_function(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def conjunction():
        value = primary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() == "+":
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, M: {expression}")


def read_liberty(paths):
    # cell name -> pins (direction, function) and whether it holds state
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            stack = []
            cell = None
            pin = None
            for line in source:
                line = line.split("/*")[0]
                opened = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
                if opened:
                    kind = opened.group(1)
                    name = opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "state": False})
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "bus": kind == "bus"})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["state"] = True
                    continue
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell["state"] = True
                    if pin is not None and len(stack) == 3:
                        if key == "direction":
                            pin["direction"] = value.strip()
                        elif key == "function":
                            pin["function"] = value.strip()
                for _ in range(line.count("}")):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell":
                            cell = None
                        elif kind in ("pin", "bus") and len(stack) == 2:
                            pin = None
    for cell in cells.values():
        for entry in cell["pins"].values():
            entry["call"] = None
            if entry["direction"] == "output" and entry["function"] and not cell["state"]:
                entry["call"] = compile_function(entry["function"])
    return cells


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.ranges = {}
        words = tokenize(open(path).read())
        self.parse(words, cells)
        self.index()

    def parse(self, words, cells):
        position = 0
        while words[position] != "module":
            position += 1
        self.module = plain(words[position + 1])
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = plain(words[position])
                    if width:
                        self.ranges[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    position += 1
                    if words[position] == ";":
                        break
                    position += 1
                position += 1
                continue
            master = plain(word)
            name = plain(words[position + 1])
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                pin = words[position + 1]
                position += 3
                bits, position = self.expression(words, position)
                position += 1
                if len(bits) == 1 and pin not in self.bus_pins(cells, master):
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position += 2
            self.instances[name] = {"master": master, "pins": pins}

    @staticmethod
    def bus_pins(cells, master):
        cell = cells.get(master)
        if not cell:
            return set()
        return {name for name, entry in cell["pins"].items() if entry.get("bus")}

    def expression(self, words, position):
        # bits of a connection, most significant first
        if words[position] == ")":
            return [], position
        if words[position] == "{":
            bits = []
            position += 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                more, position = self.expression(words, position)
                bits += more
            return bits, position + 1
        word = words[position]
        if "'" in word:
            size, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"1'b{digit}" for digit in digits], position + 1
        name = plain(word)
        if words[position + 1] == "[" and not word.startswith("\\"):
            if words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 6
            return [f"{name}[{words[position + 2]}]"], position + 4
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 1
        return [name], position + 1

    def index(self):
        # port bits, and the driver and readers of every net
        self.port_bits = {}
        for name, direction in self.ports.items():
            if name in self.ranges:
                high, low = self.ranges[name]
                for bit in range(min(high, low), max(high, low) + 1):
                    self.port_bits[f"{name}[{bit}]"] = direction
            else:
                self.port_bits[name] = direction
        self.driver = {}
        self.readers = {}
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.readers.setdefault(bit, []).append(("port", bit))

    def connect(self, cells):
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                fail(f"{self.path}: no Liberty cell {instance['master']} for {name}")
            for pin, net in instance["pins"].items():
                entry = cell["pins"].get(pin.split("[")[0])
                if entry is None:
                    fail(f"{self.path}: {instance['master']} has no pin {pin}")
                if net.startswith("1'b"):
                    continue
                if entry["direction"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def leaf_value(name, block_odds):
    # the same random value for the same leaf name in either netlist
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for block, (ones, total) in enumerate(block_odds):
        bits = generator.getrandbits(BLOCK_BITS)
        if (ones, total) == (1, 4):
            bits &= generator.getrandbits(BLOCK_BITS)
        elif (ones, total) == (3, 4):
            bits |= generator.getrandbits(BLOCK_BITS)
        elif (ones, total) == (1, 8):
            bits &= generator.getrandbits(BLOCK_BITS) & generator.getrandbits(BLOCK_BITS)
        elif (ones, total) == (7, 8):
            bits |= generator.getrandbits(BLOCK_BITS) | generator.getrandbits(BLOCK_BITS)
        value |= bits << (block * BLOCK_BITS)
    return value


LEAF_INDEX = {}


def leaf_bit(name):
    # one bit of a support set for each leaf name, shared by both netlists
    if name not in LEAF_INDEX:
        LEAF_INDEX[name] = len(LEAF_INDEX)
    return 1 << LEAF_INDEX[name]


def simulate(netlist, cells, constants):
    # pattern value and support (the leaves that a net's cone reads) of every net, with registers, clock gates and
    # macro outputs as free leaves
    values = {}
    support = {}
    for bit, direction in netlist.port_bits.items():
        if direction == "input":
            values[bit] = constants.get(bit, None)
            support[bit] = 0
            if values[bit] is None:
                values[bit] = leaf_value(f"port:{bit}", BLOCK_ODDS)
                support[bit] = leaf_bit(f"port:{bit}")
    values["1'b0"] = 0
    values["1'b1"] = MASK
    support["1'b0"] = 0
    support["1'b1"] = 0
    for name, instance in netlist.instances.items():
        cell = cells[instance["master"]]
        if cell["state"] or not all(entry["call"] for entry in cell["pins"].values() if entry["direction"] == "output"):
            key = register_key(name)
            for pin, net in instance["pins"].items():
                entry = cell["pins"][pin.split("[")[0]]
                if entry["direction"] == "output":
                    values[net] = leaf_value(f"leaf:{key}:{pin}", BLOCK_ODDS)
                    support[net] = leaf_bit(f"leaf:{key}:{pin}")
    pending = set()

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                support[current] = 0
                stack.pop()
                continue
            name, pin = driver
            instance = netlist.instances[name]
            cell = cells[instance["master"]]
            inputs = {}
            reads = 0
            missing = []
            for other_pin, other_net in instance["pins"].items():
                entry = cell["pins"][other_pin.split("[")[0]]
                if entry["direction"] != "output":
                    if other_net in values:
                        inputs[other_pin] = values[other_net]
                        reads |= support[other_net]
                    else:
                        missing.append(other_net)
            if missing:
                if current in pending:
                    fail(f"{netlist.path}: a combinational loop through {name}")
                pending.add(current)
                stack.extend(missing)
                continue
            for other_pin, other_net in instance["pins"].items():
                entry = cell["pins"][other_pin.split("[")[0]]
                if entry["direction"] == "output":
                    values[other_net] = entry["call"](inputs, MASK)
                    support[other_net] = reads
            stack.pop()

    for net in list(netlist.driver) + list(netlist.readers):
        evaluate(net)
    return values, support


def sequential(cells, master):
    return cells[master]["state"]


def main():
    parser = argparse.ArgumentParser(description="Find the registers that a new netlist changes, and write the "
                                                 "logic that feeds them as a patch of the routed netlist.")
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("revised", help="synthesized netlist of the changed RTL")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold-low", nargs="*", default=["scan_en"], help="input ports held at 0")
    args = parser.parse_args()

    liberty = []
    for pattern in args.liberty:
        liberty += sorted(glob.glob(pattern))
    cells = read_liberty(liberty)
    say(f"read {len(cells)} cells from {len(liberty)} Liberty files")

    routed = Netlist(args.routed, cells)
    revised = Netlist(args.revised, cells)
    for netlist in (routed, revised):
        netlist.connect(cells)
        say(f"read {netlist.path}: {len(netlist.instances)} instances, {len(netlist.driver)} driven nets")

    constants = {port: 0 for port in args.hold_low}
    routed_values, routed_support = simulate(routed, cells, constants)
    revised_values, revised_support = simulate(revised, cells, constants)
    say(f"simulated {PATTERNS} patterns in both netlists")

    # registers and other state by name in both netlists
    def state_instances(netlist):
        found = {}
        for name, instance in netlist.instances.items():
            if sequential(cells, instance["master"]) or instance["master"].startswith("fakeram"):
                found[register_key(name)] = name
        return found

    routed_state = state_instances(routed)
    revised_state = state_instances(revised)
    added = sorted(set(revised_state) - set(routed_state))
    removed = sorted(set(routed_state) - set(revised_state))
    if removed:
        fail(f"the revised netlist lacks {len(removed)} registers of the routed one, such as {removed[:3]}")
    say(f"{len(revised_state) - len(added)} registers and macros in both netlists, {len(added)} new")

    # routed nets by pattern value, port nets and clock nets left out
    def usable(value):
        ones = bin(value).count("1")
        return RARE <= ones <= PATTERNS - RARE

    def buffer_depth(net):
        depth = 0
        while depth < 64:
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port":
                return depth
            master = routed.instances[driver[0]]["master"]
            if not re.match(r"(BUF|HB)", master):
                return depth
            net = routed.instances[driver[0]]["pins"]["A"]
            depth += 1
        return depth

    by_value = {}
    for net, driver in routed.driver.items():
        if driver[0] == "port":
            continue
        master = routed.instances[driver[0]]["master"]
        if sequential(cells, master) and not re.match(r"(DFF|SDF)", master):
            continue
        value = routed_values.get(net)
        if value is None or not usable(value):
            continue
        by_value.setdefault(value, []).append(net)
    for value, nets in by_value.items():
        nets.sort(key=lambda net: (buffer_depth(net), len(routed.readers.get(net, [])), net))
    say(f"{len(by_value)} distinct usable values on the routed nets")

    # endpoints: every input of a register, clock gate or macro, and every output port
    def endpoints(netlist, state):
        found = {}
        for key, name in state.items():
            instance = netlist.instances[name]
            cell = cells[instance["master"]]
            for pin, net in instance["pins"].items():
                entry = cell["pins"][pin.split("[")[0]]
                if entry["direction"] == "output" or pin in ("CLK", "clk", "SI", "SE"):
                    continue
                found[(key, pin)] = net
        for bit, direction in netlist.port_bits.items():
            if direction == "output" and not bit.startswith("scan_out"):
                found[("port", bit)] = bit
        return found

    routed_ends = endpoints(routed, routed_state)
    revised_ends = endpoints(revised, revised_state)

    # A port of the routed netlist is read through its buffer, and an output port is driven through one.
    def routed_end_net(key, pin, net):
        if key == "port":
            driver = routed.driver.get(net)
            if driver and driver[0] != "port" and re.match(r"BUF", routed.instances[driver[0]]["master"]):
                return routed.instances[driver[0]]["pins"]["A"], (driver[0], "A")
            return net, ("port", net)
        return net, (routed_state[key], pin)

    def value_of(values, net):
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        return values.get(net, 0)

    # new registers, and registers whose inputs the revised netlist reads from new registers or new ports
    new_leaves = {revised_state[key] for key in added}
    unread_ports = {bit for bit, direction in routed.port_bits.items() if direction == "input"
                    and not routed.readers.get(bit)}
    reaches = {}

    def inputs_of(net):
        # nets behind a net, up to registers, macros and ports, and whether the net is itself new
        driver = revised.driver.get(net)
        if driver is None:
            return [], False
        if driver[0] == "port":
            return [], net in unread_ports
        if driver[0] in new_leaves:
            return [], True
        instance = revised.instances[driver[0]]
        if sequential(cells, instance["master"]) or instance["master"].startswith("fakeram"):
            return [], False
        cell = cells[instance["master"]]
        return [other for pin, other in instance["pins"].items()
                if cell["pins"][pin.split("[")[0]]["direction"] != "output" and not other.startswith("1'b")], False

    def reaches_new(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reaches:
                continue
            inputs, itself = inputs_of(current)
            if expanded:
                reaches[current] = itself or any(reaches.get(other, False) for other in inputs)
                continue
            stack.append((current, True))
            for other in inputs:
                if other not in reaches:
                    stack.append((other, False))
        return reaches[net]

    changed = []
    for end, revised_net in sorted(revised_ends.items()):
        key, pin = end
        if key in added:
            continue
        if end not in routed_ends:
            fail(f"the routed netlist has no pin {pin} on {key}")
        routed_net, routed_pin = routed_end_net(key, pin, routed_ends[end])
        differs = value_of(revised_values, revised_net) != value_of(routed_values, routed_net)
        if differs or reaches_new(revised_net):
            changed.append((end, revised_net, routed_pin, differs))
    say(f"{len(changed)} endpoints change: {sum(1 for entry in changed if entry[3])} by their patterns, "
        f"{sum(1 for entry in changed if not entry[3])} by reading new logic alone")
    groups = {}
    for end, revised_net, routed_pin, differs in changed:
        group = re.sub(r"\[\d+\]$", "", end[1] if end[0] == "port" else end[0])
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        say(f"  {count} bits of {group}")

    # copy the cones behind the changed endpoints, reusing routed nets of the same value
    patch_cells = []
    patch_flops = []
    mapped = {}
    counters = {"net": 0, "cell": 0, "inverter": 0, "reused": 0, "tie": 0, "buffer": 0}
    port_buffers = {}

    def new_net():
        counters["net"] += 1
        return ["new", f"eco_net_{counters['net']}"]

    def routed_reference(net):
        driver = routed.driver[net]
        return ["pin", driver[0], driver[1]]

    def map_net(net, forced=False):
        if net.startswith("1'b"):
            counters["tie"] += 1
            output = new_net()
            master = "TIEHIx1_ASAP7_75t_R" if net == "1'b1" else "TIELOx1_ASAP7_75t_R"
            patch_cells.append([f"eco_tie_{counters['tie']}", master, ["H" if net == "1'b1" else "L", output]])
            return output
        if net in mapped and not forced:
            return mapped[net]
        driver = revised.driver.get(net)
        if driver is None:
            fail(f"{revised.path}: net {net} has no driver")
        if driver[0] == "port":
            result = port_reference(net)
        elif driver[0] in new_leaves:
            result = new_flop_net(driver[0], driver[1])
        else:
            instance = revised.instances[driver[0]]
            key = register_key(driver[0])
            if key in routed_state:
                result = ["pin", routed_state[key], driver[1]]
            else:
                value = revised_values[net]
                same = candidates(value, revised_support[net]) if not forced and usable(value) else []
                inverse = candidates(~value & MASK, revised_support[net]) if not forced and usable(value) else []
                if same:
                    counters["reused"] += 1
                    result = routed_reference(same[0])
                elif inverse:
                    counters["inverter"] += 1
                    result = new_net()
                    patch_cells.append([f"eco_inverter_{counters['inverter']}", "INVx1_ASAP7_75t_R",
                                        ["A", routed_reference(inverse[0]), "Y", result]])
                else:
                    result = copy_cell(driver[0], net)
        if not forced:
            mapped[net] = result
        return result

    def candidates(value, support):
        # Routed nets of the same patterns are taken only if they read no leaf that the revised net does not, so
        # that a net which differs in patterns too rare to be drawn is not taken for an equal one.
        return [other for other in by_value.get(value, []) if not routed_support[other] & ~support]

    def port_reference(net):
        readers = routed.readers.get(net, [])
        buffers = [reader for reader in readers if reader[0] != "port"
                   and re.match(r"BUF", routed.instances[reader[0]]["master"])]
        if buffers:
            return ["pin", buffers[0][0], "Y"]
        if net not in port_buffers:
            counters["buffer"] += 1
            output = new_net()
            patch_cells.append([f"eco_input_{counters['buffer']}", "BUFx2_ASAP7_75t_R", ["A", ["port", net], "Y", output]])
            port_buffers[net] = output
        return port_buffers[net]

    flop_nets = {}
    clock_groups = {}

    def new_flop_net(name, pin):
        if name not in flop_nets:
            flop_nets[name] = {}
            instance = revised.instances[name]
            cell = cells[instance["master"]]
            connections = []
            pending = []
            for flop_pin, net in instance["pins"].items():
                entry = cell["pins"][flop_pin.split("[")[0]]
                if entry["direction"] == "output":
                    reference = new_net()
                    flop_nets[name][flop_pin] = reference
                    connections += [flop_pin, reference]
                elif flop_pin != "CLK":
                    pending.append((flop_pin, net))
            clock = instance["pins"].get("CLK")
            if clock not in clock_groups:
                siblings = sorted(routed_state[register_key(reader[0])] for reader in revised.readers.get(clock, [])
                                  if reader[0] != "port" and reader[1] == "CLK"
                                  and register_key(reader[0]) in routed_state
                                  and re.match(r"(DFF|SDF)", revised.instances[reader[0]]["master"]))
                if not siblings:
                    fail(f"the new register {name} shares its clock with no routed register")
                clock_groups[clock] = [f"clock_{len(clock_groups) + 1}", siblings]
            entry = [name, instance["master"], connections, clock_groups[clock][0]]
            patch_flops.append(entry)
            for flop_pin, net in pending:
                connections += [flop_pin, map_net(net)]
        return flop_nets[name][pin]

    def copy_cell(name, net):
        instance = revised.instances[name]
        cell = cells[instance["master"]]
        counters["cell"] += 1
        label = f"eco_cell_{counters['cell']}"
        connections = []
        outputs = {}
        for pin, other in instance["pins"].items():
            if cell["pins"][pin.split("[")[0]]["direction"] == "output":
                reference = new_net()
                outputs[other] = reference
                connections += [pin, reference]
        for other, reference in outputs.items():
            mapped[other] = reference
        entry = [label, instance["master"], connections]
        patch_cells.append(entry)
        for pin, other in instance["pins"].items():
            if cell["pins"][pin.split("[")[0]]["direction"] != "output":
                connections += [pin, map_net(other)]
        return outputs[net]

    # the routed pins to reconnect, and the nets that they take
    reconnects = []
    for end, revised_net, routed_pin, differs in changed:
        reconnects.append([routed_pin[0], routed_pin[1], map_net(revised_net, forced=True)])
    for key in added:
        new_flop_net(revised_state[key], "QN" if "QN" in revised.instances[revised_state[key]]["pins"] else "Q")

    # write the patch
    with open(args.patch, "w") as patch:
        patch.write(f"# Logic patch, written by flow/eco_cones.py from {os.path.basename(args.routed)} "
                    f"and {os.path.basename(args.revised)}\n")
        patch.write("set eco_cells {\n")
        for entry in patch_cells:
            patch.write(f"  {tcl_list(entry)}\n")
        patch.write("}\nset eco_flops {\n")
        for entry in patch_flops:
            patch.write(f"  {tcl_list(entry)}\n")
        patch.write("}\nset eco_clocks {\n")
        for label, siblings in clock_groups.values():
            patch.write(f"  {label} {tcl_list(siblings)}\n")
        patch.write("}\nset eco_reconnects {\n")
        for entry in reconnects:
            patch.write(f"  {tcl_list(entry)}\n")
        patch.write("}\n")
    say(f"patch: {len(patch_cells)} cells ({counters['cell']} copied, {counters['inverter']} inverters, "
        f"{counters['tie']} ties, {counters['buffer']} port buffers), {len(patch_flops)} new registers, "
        f"{len(reconnects)} pins reconnected, {counters['reused']} routed nets reused")
    say(f"wrote {args.patch}")


def tcl_word(word):
    if isinstance(word, list):
        return tcl_list(word)
    if re.fullmatch(r"[A-Za-z0-9_.:\[\]$/-]+", word) and "[" not in word and "$" not in word:
        return word
    return "{" + word + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


if __name__ == "__main__":
    main()
