#!/usr/bin/env python3
# Supply wiring of an ECO against its start
import argparse
import os
import sys


def fail(text):
    print(f"frozen-supply: FAIL {text}")
    sys.exit(1)


def supply_section(path):
    # the special nets of a DEF: straps, rails and their vias
    if not os.path.exists(path):
        fail(f"{path} is missing")
    lines = []
    inside = False
    for line in open(path):
        if line.startswith("SPECIALNETS "):
            inside = True
        if inside:
            lines.append(line.rstrip("\n"))
        if line.startswith("END SPECIALNETS"):
            break
    if not lines or not lines[-1].startswith("END SPECIALNETS"):
        fail(f"{path} has no whole SPECIALNETS section")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO's DEF keeps the supply wiring of its start.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--bad-input", action="store_true", help="move one supply shape in the final first")
    args = parser.parse_args()
    start = supply_section(args.start)
    final = supply_section(args.final)
    print(f"frozen-supply: {len(start)} lines of supply wiring in {args.start}, {len(final)} in {args.final}")

    # bad input: the first strap of the final moved by one database unit
    if args.bad_input:
        for index, line in enumerate(final):
            words = line.split()
            if "(" in words and words[words.index("(") + 1].isdigit():
                at = words.index("(") + 1
                words[at] = str(int(words[at]) + 1)
                final[index] = " ".join(words)
                print(f"frozen-supply: bad input, line {index + 1} of the supply wiring moved by one unit")
                break

    changed = [index for index, (old, new) in enumerate(zip(start, final)) if old.split() != new.split()]
    if len(start) != len(final) or changed:
        first = changed[0] + 1 if changed else min(len(start), len(final))
        fail(f"the supply wiring differs from its start ({len(changed)} lines, first at line {first})")
    print("frozen-supply: PASS the supply wiring equals its start")


if __name__ == "__main__":
    main()
