#!/usr/bin/env python3
# Threshold share and IR split of every level
import argparse
import json
import os
import re
import sys
import tomllib

LEVELS = ["cep_engine", "cep_predicate", "cep_top"]
PARTITIONS = ["cep_engine", "cep_predicate"]
SLVT_LIMIT_PCT = 32.0
IR_TOTAL_LIMIT_PCT = 3.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# speed grades, each with its own folder of levels and its own sign-off names
# Revision C lays out only the engine anew, and its top's sign-off run and IR figure are its own, but its predicate
# partition is the spare-cell base's.
GRADES = {
    "1ghz": {level: f"{level}_1ghz" for level in LEVELS},
    "1ghz_spare": {level: f"{level}_1ghz-spare" for level in LEVELS},
    "1ghz_revc": {"cep_engine": "cep_engine_1ghz-revc", "cep_predicate": "cep_predicate_1ghz-spare",
                  "cep_top": "cep_top_1ghz-revc"},
}
GRADE_LEVELS = {"1ghz_revc": ["cep_engine"]}

failures = []


def report(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def layout_of(build, level, stage):
    # the routed layout, unless a newer placement shows that the flow is rebuilding the level
    stages = [stage] if stage else ["9_final", "5_place"]
    paths = [os.path.join(build, level, f"{name}.def") for name in stages]
    paths = [path for path in paths if os.path.exists(path)]
    if not paths:
        return None
    return max(paths, key=lambda path: (os.path.getmtime(path), -paths.index(path)))


def threshold_counts(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    others = {}
    section = False
    components = 0
    declared = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = True
                declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if not section or words[0] != "-":
                continue
            components += 1
            master = words[2]
            match = CELL_THRESHOLD.search(master)
            if match and not PHYSICAL_CELLS.match(master):
                counts[match.group(1)] += 1
            elif not match:
                others[master] = others.get(master, 0) + 1
    if declared is None or components != declared:
        raise ValueError(f"read {components} components of {declared} declared in {path}")
    return counts, others


def check_thresholds(build, levels, stage):
    print(f"checking the SLVT share of standard cells (at most {SLVT_LIMIT_PCT:.0f}%)")
    for level in levels:
        path = layout_of(build, level, stage)
        if path is None:
            report(False, f"{level}: no layout to read in {build}/{level}")
            continue
        try:
            counts, others = threshold_counts(path)
        except (OSError, ValueError, IndexError) as error:
            report(False, f"{level}: {path} could not be read ({error})")
            continue
        cells = sum(counts.values())
        if cells == 0:
            report(False, f"{level}: {path} holds no standard cells")
            continue
        share = 100.0 * counts["SL"] / cells
        blocks = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
        report(share <= SLVT_LIMIT_PCT,
               f"{level}: {counts['SL']} SLVT of {cells} cells, {share:.1f}% (RVT {counts['R']}, LVT {counts['L']}; "
               f"taps, fill and decaps left out{'; also ' + blocks if blocks else ''}) in {path}")


def ir_figure(path):
    with open(path) as source:
        data = json.load(source)
    check = data.get("checks", {}).get("ir")
    if check is None:
        skipped = "ir" in data.get("not_run", [])
        raise ValueError(f"no ir section{', the run left it out' if skipped else ''}, verdict {data.get('verdict')}")
    figure = check.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"the ir section has no figure ir_drop_pct (status {check.get('status')})")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ValueError(f"ir_drop_pct is {value!r}")
    return float(value), check.get("status")


def ir_share(name):
    with open(f"signoff/{name}.limits.toml", "rb") as source:
        limits = tomllib.load(source)
    return limits.get("limits", {}).get("ir_drop_pct")


def check_ir(reports, names):
    print(f"checking the IR split: the worst partition and the top together under {IR_TOTAL_LIMIT_PCT:.0f}%")

    # shares of the limits files
    shares = {}
    for level in LEVELS:
        try:
            shares[level] = ir_share(names[level])
        except (OSError, tomllib.TOMLDecodeError) as error:
            report(False, f"{level}: no IR share ({error})")
            continue
        if shares[level] is None:
            report(False, f"{level}: signoff/{names[level]}.limits.toml sets no ir_drop_pct")
    if all(shares.get(level) is not None for level in LEVELS):
        worst_share = max(shares[level] for level in PARTITIONS)
        report(worst_share + shares["cep_top"] < IR_TOTAL_LIMIT_PCT,
               f"shares {worst_share}% per partition and {shares['cep_top']}% at the top add to "
               f"{worst_share + shares['cep_top']:.2f}% (under {IR_TOTAL_LIMIT_PCT:.0f}%)")

    # drops that the sign-off reports measured
    drops = {}
    for level in LEVELS:
        path = os.path.join(reports, names[level], "report.json")
        if not os.path.exists(path):
            report(False, f"{level}: no sign-off report {path}")
            continue
        try:
            drops[level], status = ir_figure(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            report(False, f"{level}: {path} gives no IR drop ({error})")
            continue
        print(f"note  {level}: static IR drop {drops[level]:.3f}% (sign-off ir check {status}, share "
              f"{shares.get(level)}%) from {path}")
    if all(level in drops for level in LEVELS):
        worst = max(PARTITIONS, key=lambda level: drops[level])
        total = drops[worst] + drops["cep_top"]
        report(total < IR_TOTAL_LIMIT_PCT,
               f"{worst} {drops[worst]:.3f}% and cep_top {drops['cep_top']:.3f}% add to {total:.3f}% "
               f"(under {IR_TOTAL_LIMIT_PCT:.0f}%)")
    else:
        report(False, "the IR split can't be judged without the sign-off report of every level")


def make_bad_input(build, out, names):
    # an engine layout with half its RVT cells made SLVT, and reports whose drops add to over 3%
    source = layout_of(build, "cep_engine", None)
    if source is None:
        sys.exit(f"the bad input could not be made: no layout of cep_engine in {build}")
    os.makedirs(os.path.join(out, "cep_engine"), exist_ok=True)
    swapped = 0
    stage = os.path.basename(source)[: -len(".def")]
    with open(source) as original, open(os.path.join(out, "cep_engine", f"{stage}.def"), "w") as copy:
        section = False
        for line in original:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section and words[:1] == ["-"] and re.search(r"_ASAP7_75t_R$", words[2]) \
                    and not PHYSICAL_CELLS.match(words[2]):
                swapped += 1
                if swapped % 2 == 0:
                    line = line.replace(words[2], words[2][:-1] + "SL", 1)
            copy.write(line)
    drops = {"cep_engine": 1.35, "cep_predicate": 1.38, "cep_top": 1.7}
    for level, drop in drops.items():
        os.makedirs(os.path.join(out, "signoff", names[level]), exist_ok=True)
        with open(os.path.join(out, "signoff", names[level], "report.json"), "w") as report_file:
            json.dump({"name": level, "verdict": "FAIL", "not_run": [], "figures": {"ir_drop_pct": drop},
                       "checks": {"ir": {"status": "pass" if drop <= 1.5 else "fail", "items": [],
                                         "figures": {"ir_drop_pct": {"value": drop, "recorded": True, "scale": 1}}}}},
                      report_file, indent=1)
    print(f"bad input in {out}: {source} with every second RVT cell made SLVT, and reports with IR drops "
          + ", ".join(f"{level} {drop}%" for level, drop in drops.items()))
    return stage


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build = os.environ.get("BUILD", "build")
    parser = argparse.ArgumentParser(description="Check the targets that sign-off does not measure.")
    parser.add_argument("levels", nargs="*")
    parser.add_argument("--build", default=build)
    parser.add_argument("--stage", help="layout stage to read, such as 5_place (default: 9_final, else 5_place)")
    parser.add_argument("--reports", default=os.path.join(build, "signoff"),
                        help="folder of the sign-off runs, one per level")
    parser.add_argument("--only", choices=["slvt", "ir"], help="run one of the two checks")
    parser.add_argument("--grade", choices=GRADES,
                        help="check a speed grade: its levels in BUILD/GRADE and its sign-off runs LEVEL_GRADE")
    parser.add_argument("--bad-input", action="store_true", help="check a made-up bad engine layout and reports")
    args = parser.parse_args()
    suffix = ""
    names = {level: level for level in LEVELS}
    if not args.levels:
        args.levels = GRADE_LEVELS.get(args.grade, LEVELS)
    if args.grade:
        suffix = f"_{args.grade}"
        names = GRADES[args.grade]
        args.build = os.path.join(args.build, args.grade)
        print(f"{args.grade} grade: levels from {args.build}, sign-off runs "
              f"{', '.join(os.path.join(args.reports, names[level]) for level in LEVELS)}")
    if args.bad_input:
        out = os.path.join(build, "checks", "bad", "targets" + suffix)
        stage = make_bad_input(args.build, out, names)
        args.build, args.reports, args.stage, args.levels = out, os.path.join(out, "signoff"), stage, ["cep_engine"]
    for level in args.levels:
        if level not in LEVELS:
            sys.exit(f"unknown level {level}")

    if args.only in (None, "slvt"):
        check_thresholds(args.build, args.levels, args.stage)
    if args.only in (None, "ir"):
        check_ir(args.reports, names)

    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
