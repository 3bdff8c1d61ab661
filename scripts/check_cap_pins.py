#!/usr/bin/env python3
# Repeat-cap pins of the engines in the routed top
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ENGINES = [f"u_engine_{index}" for index in range(4)]
PINS = [f"cfg_wdata[{bit}]" for bit in range(24, 32)]


def fail(text):
    print(f"cap-pins: FAIL {text}")
    sys.exit(1)


def output_pins(lef_paths):
    # output pins of every cell and block, from the LEF views
    outputs = {}
    for path in lef_paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def sections(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"the DEF has no {name} section")
    return [entry.strip() for entry in text[start:end].split(";")[1:]]


def main():
    parser = argparse.ArgumentParser(description="Check that each engine's repeat-cap pins are driven in the top.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF views of the cells and blocks")
    parser.add_argument("--bad-input", action="store_true", help="cut one pin from its net first, which must fail")
    args = parser.parse_args()
    build = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
    lefs = args.lef or [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")] + [
        os.path.join(build, block, f"{block}.lef") for block in ("cep_engine", "cep_predicate")]
    outputs = output_pins(lefs)
    if not os.path.exists(args.def_file):
        fail(f"{args.def_file} is missing")
    text = open(args.def_file).read()
    print(f"cap-pins: read {args.def_file} and {len(lefs)} LEF views")

    # cell of each instance, and direction of each port
    masters = {}
    for entry in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            masters[match.group(1)] = match.group(2)
    inputs = set()
    for entry in sections(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+.*\+\s+DIRECTION\s+INPUT", entry, re.DOTALL)
        if match:
            inputs.add(match.group(1))

    # nets that reach the engines' cap pins
    wanted = {(engine, pin) for engine in ENGINES for pin in PINS}
    if args.bad_input:
        cut = (ENGINES[-1], PINS[-1])
        print(f"cap-pins: bad input, {cut[0]}/{cut[1]} cut from its net")
    found = {}
    for entry in sections(text, "NETS"):
        head = entry.split("+")[0]
        match = re.match(r"-\s+(\S+)", head)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if args.bad_input and cut in connections:
            connections.remove(cut)
        drivers = [f"{instance}/{pin}" for instance, pin in connections
                   if (instance == "PIN" and pin in inputs)
                   or (instance != "PIN" and pin in outputs.get(masters.get(instance, ""), set()))]
        for connection in connections:
            if connection in wanted:
                found[connection] = (match.group(1), drivers)

    # each pin on a net with exactly one driver
    missing = 0
    for engine in ENGINES:
        for pin in PINS:
            if (engine, pin) not in found:
                print(f"cap-pins: {engine}/{pin} is on no net")
                missing += 1
                continue
            net, drivers = found[(engine, pin)]
            if len(drivers) != 1:
                print(f"cap-pins: {engine}/{pin} is on net {net} with {len(drivers)} drivers")
                missing += 1
                continue
            print(f"cap-pins: {engine}/{pin} on net {net}, driven by {drivers[0]}")
    if missing:
        fail(f"{missing} of {len(wanted)} cap pins have no single driver")
    print(f"cap-pins: PASS every one of {len(wanted)} cap pins is driven")


if __name__ == "__main__":
    main()
