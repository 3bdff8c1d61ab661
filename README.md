# Wompoo-CEP complex-event pattern matcher

The block matches per-key event sequences for one stream shard of the offload
card. It takes one 256-bit event per clock at 850 MHz, reduces each event to a
16-bit vector of programmable predicates, runs a 16-state table-driven
automaton with Kleene closure over a stack of runs for each key, and sends a
128-bit record for every accepted pattern. It is built in ASAP7 as the top
`cep_top`, the predicate partition `cep_predicate` and four instances of the
engine partition `cep_engine`, each with four `fakeram_256x128` macros.

![The routed top: predicate column at the west edge, four engines in a row above the top's strip](runs/cep_top.png)

## Status

Revision A (base) is routed to GDS and signed off at every level. One
`make signoff` from a clean checkout of commit 9aa8331 (run r25 in `runs/`)
built every level from its RTL, and `cep_engine`, `cep_predicate` and
`cep_top` each gave SIGNOFF PASS. In the same run the hand-off views were
written and the project's own checks passed (four-state reset, scan shift
through every chain, flat timing of the hierarchy, SLVT share, IR split,
floorplan and scan targets). Every figure on an SRAM path rests on the
macro's typical-only timing view and is an estimate.

Open: revision B, the repeat cap. Its specification, reference model, RTL
patch and bench cases are in (run r23), and its bench, coverage and mutant
checks pass, but its ECO on the routed engine and its sign-off are not
finished (listed in `signoff/pending`). The top's global route still ends 13
tracks over the router's reduced capacity, and the predicate column's 4,651,
on edges that all have free tracks, while detailed routing closes with no
marker (run r25).

## Targets and measured results

Figures come from run r25, the sign-off of every level from a clean checkout
of commit 9aa8331, and its own checks. Throughput figures come from the
bench runs of the same sign-off.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps | setup slack at least 0 at 1.176 ns | engine +0.061 ns, predicate +0.049 ns, top +0.075 ns, flat hierarchy +0.032 ns |
| Hold at FF and SS, 10 ps | hold slack at least 0 | engine +0.0029 ns, predicate +0.0067 ns, top +0.0043 ns, flat +0.0043 ns |
| Ring clock 100 MHz, asynchronous; scan shift at 100 MHz | both modes timed at every corner | func and shift pass at SS, TT and FF at every level |
| Event ingress | 765 ps outside | met: the top's worst setup path, from `evt_tvalid`, has +0.075 ns |
| Match output | 530 ps outside | met within the top's slack |
| Ring ports | 4.0 ns outside | met within the top's slack |
| SLVT share | at most 32% of cells | engine 1.3%, predicate 0.9%, top 1.1% |
| Starting utilization | engine 52%, predicate 58% | 52% and 58% at floorplan (55.2% and 68.7% routed) |
| Channels between partitions | at most 12 um | 6 um |
| Routing layers | M1-M6 partitions, M1-M7 top | as required |
| Static IR drop | under 3% per rail, 1.4% per partition plus 1.5% top | engine 0.20%, predicate 0.20%, top 0.58% |
| Outlines at RTL freeze | engine 18,510 um2, predicate 4,481 um2, top 108,240 um2 | 18,509, 4,480 and 108,237 um2 |
| Latency, accepted event to record | at most 16 cycles | 15 |
| Sustained events | 1000 per 1000 cycles | 1000 |
| One hot key | 500 per 1000 cycles | 515 |
| One engine alone (every key to engine 0) | 875 per 1000 cycles, the interface guide's figure | 875 |
| Engine aspect ratio | at most 2:1 | 1.99:1 (96.6 x 191.7 um) |
| Size | about 111,000 cells and 16 SRAM macros as placed | 151,279 placed standard cells without taps and fill (engine 26,051 four times, predicate 19,127, top 27,948), 36% more, and 125,281 synthesized; 16 macros (`python3 scripts/count_cells.py build`, reasons in the plan's size as placed) |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.9% lines, 99.3% branches at the top; mutants 28 of 30 (engine), 30 of 30 (predicate and top) |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off command's lock, design, bench and mutant checks of
every level, the engine through placement with its flow checks and the
equivalence check, the floorplan and scan check, and early sign-off of every
level.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement of every level |
| `make signoff` | every level to GDS with its abstract and timing views, the sign-off command and the own checks |
| `make handoff` | the hand-off views of every level in `build/handoff/` (see `doc/integration.rst`) |
| `make checks` | the own checks: four-state reset, scan shift, threshold share and IR split |
| `make check-bad-inputs` | each own check once on a bad input, which it must fail |
| `python3 -m unittest model/test_model.py` | the reference model's self-test |

Results go to `build/`, which is never committed. Make a link from `build` to
a folder of your own under `/var/cache` before the first run if you want the
results kept.

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface guide (`interface.rst`), the integration notes (`integration.rst`), the design review (`design_review.rst`) |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench, its case files and the own checks' benches |
| `model/` | the reference model and the case generator |
| `sdc/`, `flow/` | constraints by level and mode, and the layout stages |
| `signoff/` | the sign-off configurations, the specification's limits and the open items |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `tools/` | everything that names a particular tool |
