#!/usr/bin/env python3
# Size of every level as placed
import argparse
import os
import re
import sys
from collections import Counter

LEVELS = ["cep_engine", "cep_predicate", "cep_top"]
TOP = "cep_top"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^FILLER")
DECAP = re.compile(r"^DECAP")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PLACED = {"PLACED", "FIXED", "COVER"}
SYNTHESIZED_CELL = re.compile(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s")


class CountError(Exception):
    pass


def components(path):
    # read name, master and placement status of each component of a DEF
    section = False
    declared = None
    statement = []
    found = 0
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "COMPONENTS":
                    section = True
                    declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise CountError(f"unreadable component '{' '.join(statement[:4])}' in {path}")
            status = next((word for word in statement if word in PLACED or word == "UNPLACED"), "UNPLACED")
            found += 1
            yield statement[1], statement[2], status
            statement = []
    if declared is None:
        raise CountError(f"{path} has no COMPONENTS section")
    if found != declared:
        raise CountError(f"read {found} of the {declared} components that {path} declares")


def module_of(name, depth):
    # name the module of a register, at most depth levels deep, with the indices of repeated instances taken out
    parts = name.replace("\\", "").split(".")
    path = ".".join(parts[:-1][:depth])
    return re.sub(r"\[\d+\]", "[*]", path) if path else "(the level's own)"


def count_level(path, depth):
    counts = Counter()
    blocks = Counter()
    flops = Counter()
    for name, master, status in components(path):
        if not STANDARD_CELL.search(master):
            blocks[master] += 1
            continue
        if TAP.match(master):
            counts["taps"] += 1
        elif FILL.match(master):
            counts["fill"] += 1
        elif DECAP.match(master):
            counts["decaps"] += 1
        elif status not in PLACED:
            counts["unplaced"] += 1
        else:
            counts["cells"] += 1
            if FLOP.match(master):
                counts["flops"] += 1
                flops[module_of(name, depth)] += 1
    if counts["cells"] == 0:
        raise CountError(f"{path} holds no placed standard cells")
    return counts, blocks, flops


def count_synthesized(path):
    with open(path) as source:
        return sum(1 for line in source if SYNTHESIZED_CELL.match(line))


def main():
    parser = argparse.ArgumentParser(description="count the placed standard cells of every routed level")
    parser.add_argument("build", nargs="?", default="build", help="build folder with LEVEL/9_final.def")
    parser.add_argument("--stage", default="9_final", help="layout stage to read (default 9_final)")
    parser.add_argument("--depth", type=int, default=2, help="module depth of the flop counts (default 2)")
    args = parser.parse_args()

    results = {}
    for level in LEVELS:
        path = os.path.join(args.build, level, f"{args.stage}.def")
        netlist = os.path.join(args.build, level, "1_synth.v")
        print(f"count-cells: reading {path}", flush=True)
        try:
            counts, blocks, flops = count_level(path, args.depth)
            synthesized = count_synthesized(netlist)
        except (OSError, ValueError, UnicodeDecodeError, CountError) as error:
            print(f"count-cells: FAIL {level}: {error}")
            return 1
        results[level] = (counts, blocks, flops, synthesized)
        inside = ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
        print(f"count-cells: {level}: {counts['cells']:,} placed cells ({counts['flops']:,} flops), "
              f"{synthesized:,} synthesized; left out {counts['taps']:,} taps, {counts['fill']:,} fill, "
              f"{counts['decaps']:,} decaps, {counts['unplaced']:,} unplaced; blocks and macros: {inside or 'none'}")

    # list the flops by module
    for level in LEVELS:
        counts, _, flops, _ = results[level]
        print(f"\nflops of {level} by module (depth {args.depth}, [*] for repeated instances)")
        for module, count in flops.most_common():
            print(f"  {count:7d}  {100.0 * count / counts['flops']:5.1f}%  {module}")

    # add up the whole block, with each partition as often as the top holds it
    _, top_blocks, _, _ = results[TOP]
    print(f"\n{'level':<14} {'copies':>6} {'synthesized':>12} {'placed':>8} {'flops':>7} {'placed in all':>14}")
    total_placed = 0
    total_synthesized = 0
    for level in LEVELS:
        counts, _, _, synthesized = results[level]
        copies = 1 if level == TOP else top_blocks.get(level, 0)
        if copies == 0:
            print(f"count-cells: FAIL {TOP} holds no instance of {level}")
            return 1
        total_placed += copies * counts["cells"]
        total_synthesized += copies * synthesized
        print(f"{level:<14} {copies:>6} {synthesized:>12,} {counts['cells']:>8,} {counts['flops']:>7,} "
              f"{copies * counts['cells']:>14,}")
    print(f"{'block':<14} {'':>6} {total_synthesized:>12,} {'':>8} {'':>7} {total_placed:>14,}")
    print(f"count-cells: the block holds {total_placed:,} placed standard cells without taps, fill and decaps "
          f"({total_synthesized:,} synthesized)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
