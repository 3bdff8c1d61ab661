#!/usr/bin/env python3
# Splice routed nets into a DEF
# The ECO's routing session holds every other net as special wiring, so only the statements of the nets that it
# routed are taken from it. Every other line of the patched DEF stays as it was.
import re
import sys


def net_statements(text, path):
    match = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if not match:
        sys.exit(f"splice: FAIL no NETS section in {path}")
    statements = {}
    for statement in re.findall(r"^ *- .*?;\s*$", match.group(2), re.S | re.M):
        name = statement.split()[1]
        statements[name] = statement
    return match, statements


def main():
    patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
    with open(patched_path) as source:
        patched = source.read()
    with open(routed_path) as source:
        routed = source.read()
    with open(nets_path) as source:
        changed = [line.strip() for line in source if line.strip()]

    # take each changed net's statement from the routing session
    section, statements = net_statements(patched, patched_path)
    _, routed_statements = net_statements(routed, routed_path)
    spliced = 0
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in statements else escaped
        if key not in statements or key not in routed_statements:
            sys.exit(f"splice: FAIL net {name} is missing from one of the DEFs")
        # a net left with its driver alone needs no wire
        pins = len(re.findall(r"\( \S+ \S+ \)", routed_statements[key].split("+")[0]))
        if "ROUTED" not in routed_statements[key] and pins > 1:
            sys.exit(f"splice: FAIL net {name} has {pins} pins and no routing in {routed_path}")
        statements[key] = routed_statements[key]
        spliced += 1

    # write the section back in its order
    order = [statement.split()[1] for statement in re.findall(r"^ *- .*?;\s*$", section.group(2), re.S | re.M)]
    body = "\n".join(statements[name].rstrip("\n") for name in order)
    text = patched[:section.start(2)] + body + patched[section.end(2):]
    with open(out_path, "w") as target:
        target.write(text)
    print(f"splice: {spliced} nets taken from {routed_path} into {out_path}")


if __name__ == "__main__":
    main()
