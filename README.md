# Wompoo-CEP complex-event pattern matcher

The block matches per-key event sequences for one stream shard of the offload
card. It takes one 256-bit event per clock at 850 MHz, reduces each event to a
16-bit vector of programmable predicates, runs a 16-state table-driven
automaton with Kleene closure over a stack of runs for each key, and sends a
128-bit record for every accepted pattern. It is built in ASAP7 as the top
`cep_top`, the predicate partition `cep_predicate` and four instances of the
engine partition `cep_engine`, each with four `fakeram_256x128` macros.

![The routed top: predicate column at the west edge, four engines in a row above the top's strip](runs/cep_top.png)

The pictures in `runs/` show M1 to M9 and their vias, drawn by `make
pictures`: revision A's levels from the clean build of run r31 (commit
b419a34), whose layouts run r37 rebuilt byte for byte, and revision B's
engine, the 1 GHz grade's engine and top, the spare-cell base's engine and
top and revision C's engine from the working build of run r37 (the layouts of
commit e9fa8be).

## Status

The tree holds revisions B and C mended: a run at its cap whose exits that the
event enables are state 0 alone, or state 0 and its own state, now ends, as
the interface guide's rule 4 says, where the released revisions kept it. The
change reaches every layout built from revision B's RTL, so revision B's
engine (a new ECO on revision A's routed engine, now routed around held
wiring), the 1 GHz grade, the spare-cell base and revision C on it are laid
out anew in run r37, the working build of commit e9fa8be, and the figures of
those columns below are r37's, with the sign-off figures of revision B's top,
the spare-cell base's top and revision C's top from run r38. Revision A's
levels and the predicate columns of both 1 GHz layouts came out byte for byte
as released. In run r37 `cep_engine`, `cep_predicate`, `cep_predicate_1ghz`,
`cep_predicate_1ghz-spare`, `cep_engine-revb`, `cep_engine_1ghz`,
`cep_engine_1ghz-spare`, `cep_engine_1ghz-revc` and `cep_top_1ghz` gave
SIGNOFF PASS, and every own check of the new layouts passed (the IR splits of
the spare-cell base and of revision C in run r38, once their tops were signed
off). Run r38 signed off the three tops that r37 left open, on the same build,
in the trees of commits fcfc30c and 1a1f416 (the layouts and sources of
e9fa8be; later commits change documents and recorded figures only):
`cep_top-revb`, `cep_top_1ghz-spare` and `cep_top_1ghz-revc` gave SIGNOFF
PASS. `cep_top`, whose layout is release 1.0.1's, was not signed off again. No
release holds the new layouts yet. The released layouts are those of releases
1.0.1, 1.1 and 1.2 below: make rebuilds them in the tree of commit ed9eb46,
and the ECO patch and scripts that they took stand in `eco/released/`, outside
the build and CI.

Release 1.0 holds both revisions of every level, revision A (base) and
revision B (the repeat cap in each engine's `CONTROL` register). One
`make signoff` from a clean checkout of commit c1d9b63 (run r27 in `runs/`)
built both revisions from the RTL, and `cep_engine`, `cep_predicate`,
`cep_top`, `cep_engine-revb` and `cep_top-revb` each gave SIGNOFF PASS. In
the same run the hand-off views of both revisions were written and the
project's own checks passed (four-state reset, scan shift through every
chain of both revisions, flat timing of the hierarchy with either engine,
cap pins at the top, SLVT share, IR split, floorplan and scan targets).
`signoff run --release` then gave SIGNOFF PASS on each of the five
configurations (run r27). Release 1.0 is commit 4a9a379, which records it.

Release 1.0.1 (commit 7e84de2) is release 1.0 with the revision-B top's
`[frozen]` table holding its whole layout: ports, netlist, clock tree, pins,
pin order, outline, placement and the wires of M1 to M9, against revision A's
routed top before the filler stage. One `make signoff` from a clean checkout
of commit bf2abe6 (run r28) rebuilt every layout byte for byte as in r27, and
gave SIGNOFF PASS on all five configurations, with every own check passed;
`signoff run --release` then passed on each of them (run r28).

The 1 GHz grade of revision B (plan section "1 GHz speed grade", integration
notes section "1 GHz grade") is a second implementation of revision B's RTL at
a core clock of 1.0 ns in the released outlines and pins. One `make signoff`
from a clean checkout of commit b419a34 (run r31) built both grades from the
RTL and gave SIGNOFF PASS on all eight configurations: `cep_engine`,
`cep_predicate`, `cep_top`, `cep_engine-revb` and `cep_top-revb` of the
850 MHz grade, and `cep_engine_1ghz`, `cep_predicate_1ghz` and
`cep_top_1ghz`; the hand-off views of both grades were written and every own
check passed (four-state reset, scan shift, flat timing of the hierarchy at
1.176 and 1.0 ns, cap pins, SLVT share, IR split, floorplan and scan targets).
Its figures in `runs/signoff.csv` equal release 1.0.1's and run r30's, and
the released layouts came out byte for byte as a clean build of release
1.0.1's commit gave them. `signoff run --release` then passed on all eight
configurations (run r31). Release 1.1 holds both grades: the 850 MHz grade
of release 1.0.1, unchanged, and the 1 GHz grade of revision B. Release 1.1
is commit 7f361e4, which records it. `tb/pending` does not exist, so the bench
has no open item.

Release 1.2 adds the spare-cell base of the 1 GHz grade (plan section
"Spare-cell base"), the grade laid out again with 1% to 2% spare cells at
every level, under its own names `cep_engine_1ghz-spare`,
`cep_predicate_1ghz-spare` and `cep_top_1ghz-spare`, and revision C on it
(plan section "Revision C"): the read-only register `DROP_PEAK` at engine
offset 0x34, built as a metal-only ECO that connects spare cells of the routed
base engine and changes only wires and vias on M1 to M6
(`cep_engine_1ghz-revc`, and `cep_top_1ghz-revc`, the base's top unchanged
with revision C's engine inside). Revision C is metal-only against the
spare-cell base alone, not against release 1.1's 1 GHz grade. One `make
signoff` from a clean checkout of commit ed9eb46 (run r36), with the release
bars applied in every sign-off (`SIGNOFF_FLAGS=--release`), built every layout
from the RTL and gave SIGNOFF PASS on all thirteen configurations: the eight
of release 1.1 and the five new ones. Every figure equals the committed
`runs/signoff.csv`, release 1.1's fifteen layout files came out byte for byte
as run r31 recorded them, and the base's and revision C's eleven as run r35
recorded them. The ECO added, removed, moved and resized no cell, rerouted 92
nets and was proved equivalent to the patched RTL. Every own check passed in
the same run (four-state reset, scan shift with the spare flops in the chains,
flat timing of the hierarchy, cap pins, SLVT share, IR split, floorplan and
scan targets, the spare check), each failed on its bad input, and the
hand-off views of all thirteen entries were written. Release 1.2 is the
commit that records run r36; its layouts are those of commit ed9eb46.

Revision B's RTL and bench cases are a patch on revision A (runs r23 and r37,
commits 95148d5 and bbcdd4b). Its engine is an ECO on revision A's routed
engine that moves and resizes no old cell, changes no clock net other than the
`CONTROL` gate's output and is proved equivalent to the patched RTL (run r37 at
commit e9fa8be), and its top is revision A's routed top with revision B's
engine inside, unchanged in every cell and wire (runs r28 and r37, commits
bf2abe6 and e9fa8be).

Open, listed in `signoff/pending`:

- The top's global route ends 13 tracks over the router's reduced capacity
  after repair, on edges that all have free tracks, and detailed routing
  closes with no marker (run r25 at commit 9aa8331; runs r27, r28, r31 and r36
  rebuilt the same layout byte for byte).
- The 1 GHz grade's top ends its global route 2 tracks over the router's
  reduced capacity after repair, on 2 edges with no edge short of tracks, and
  its predicate column 2,518; both route with no marker (run r37 at commit
  e9fa8be; the column's layout is release 1.1's).
- The spare-cell base's top ends its global route 10 tracks over after
  repair, on 10 edges, and its predicate column 2,229; both route with no
  marker (run r37 at commit e9fa8be; the column's layout is release 1.2's).
- Revision B's ECO does not route its 2,420 changed nets with every other
  net held: held so, 9 of their pins have no way in, and with the 32 nets
  over those pins let go the route ends with 214 violations. Signal nets
  within 54 nm of a changed pin therefore may give way, and 355 of them move;
  no clock net other than the `CONTROL` gate's output changes, and sign-off's
  `[frozen]` table excepts only the nets that changed (run r37 at commit
  e9fa8be).
- The locked bench reaches `DROP_PEAK` only through the ring stop's
  synchronizer, so its earliest read after a core reset reaches engine 0 28
  core cycles after the engine's reset ends, not in the first cycle (run r32
  at commit 7f045bd; the bench of run r37 at commit e9fa8be is the same).
  After a ring reset the read arrives in the first cycle. This bench case is
  a listed miss of release 1.2 and of the tree.

The predicate column's global route also ends 4,651 tracks over the router's
reduced capacity, on edges with free tracks, and routes clean (run r25 at
commit 9aa8331, whose layout r27, r28 and r37 rebuilt byte for byte). The
engine's supply grid and clock tree in revision B are held by sign-off's
`[frozen]` table, whose layers M1 to M6 except by name only the nets that the
ECO changes (`signoff/cep_engine_revb.except.toml`, generated and checked by
make). Hold margins are thin (the engine's +2.9 ps in revision A and +3.1 ps in
revision B, run r37 at commit e9fa8be). Every figure on an SRAM path rests on
the macro's typical-only timing view and is an estimate.

The 1 GHz grade passes with little in hand (run r37 at commit e9fa8be): flat
timing of the hierarchy at 1.0 ns keeps +29.6 ps of setup (the predicate
column's `evt_tready` to its port) and +8.1 ps of hold (within the top's record
merge), and the top's worst ingress path +33.1 ps (`evt_tdata[247]`). The
predicate column is clocked early at the slow corner and late at the fast
corner against the top's registers; one clock buffer ahead of its clock pin and
24 ps of hold kept in hand on its event and scan inputs offset that. The
grade's power on the workload is 155.5 mW at the top (run r37 at commit
e9fa8be). It drops into the 850 MHz grade's place only if the chip meets the
shorter outside budgets of 650 ps for ingress and 450 ps for the match output
(integration notes, section "1 GHz grade"). The predicate column of the grade
ends its global route 2,518 tracks over the router's reduced capacity, on edges
with free tracks, and routes with no marker (listed above).

## Targets and measured results

The revision A column comes from run r27, the sign-off of every level of both
revisions from a clean checkout of commit c1d9b63, and its own checks; runs
r28, r31 and r36 gave every figure again, and run r37 rebuilt its layouts byte
for byte. The columns of revision B, the 1 GHz grade, the spare-cell base and
revision C come from run r37, the working build of commit e9fa8be with the
mended RTL, its sign-offs and its own checks, and from run r38, the sign-offs
of revision B's top, the spare-cell base's top and revision C's top on the
same build (in the trees of commits fcfc30c and 1a1f416). Revision B's top is
revision A's layout with revision B's engine, and the predicate columns are
revision A's and release 1.1's and 1.2's. Throughput figures, coverage and
mutants come from the bench runs of the same sign-offs. The 1 GHz grade's
limits are 1.0 ns, 650 ps of ingress and 450 ps of match output outside.
Revision C is metal-only against the spare-cell base of run r37.

| Target | Limit | Revision A | Revision B | 1 GHz grade (revision B) | Spare-cell base (1 GHz) | Revision C (1 GHz) |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps | setup slack at least 0 at 1.176 ns | engine +0.061 ns, predicate +0.049 ns, top +0.075 ns, flat hierarchy +0.032 ns | engine +0.042 ns, top +0.075 ns (run r38), flat +0.021 ns | at 1.0 ns: engine +0.050 ns, predicate +0.025 ns, top +0.033 ns; flat hierarchy +0.030 ns | at 1.0 ns: engine +0.109 ns, predicate +0.020 ns, top +0.033 ns (run r38); flat hierarchy +0.029 ns | engine +0.090 ns, top +0.033 ns (run r38); flat hierarchy +0.030 ns |
| Hold at FF and SS, 10 ps | hold slack at least 0 | engine +0.0029 ns, predicate +0.0067 ns, top +0.0043 ns, flat +0.0043 ns | engine +0.0031 ns, top +0.0043 ns (run r38), flat +0.0044 ns | engine +0.0081 ns, predicate +0.0102 ns, top +0.0083 ns; flat +0.0081 ns | engine +0.0082 ns, predicate +0.0090 ns, top +0.0063 ns (run r38); flat +0.0053 ns | engine +0.0081 ns, top +0.0063 ns (run r38); flat +0.0062 ns |
| Ring clock 100 MHz, asynchronous; scan shift at 100 MHz | both modes timed at every corner | func and shift pass at SS, TT and FF at every level | the same | func and shift pass at SS, TT and FF at every level | func and shift pass at SS, TT and FF at every level (top: run r38) | func and shift pass at SS, TT and FF at every level (top: run r38) |
| Event ingress | 765 ps outside | met: the top's worst setup path, from `evt_tvalid`, has +0.075 ns | the same | 650 ps outside: met, the top's worst setup path (`evt_tdata[247]`) has +0.033 ns | 650 ps outside: met, the top's worst setup path (`evt_tdata[7]`) has +0.033 ns (run r38) | the base's top |
| Match output | 530 ps outside | met within the top's slack | the same | 450 ps outside: met within the top's slack | 450 ps outside: met within the top's slack (run r38) | the same |
| Ring ports | 4.0 ns outside | met within the top's slack | the same | the same | the same | the same |
| SLVT share | at most 32% of cells | engine 1.3%, predicate 0.9%, top 1.1% | engine 3.7% (984 SLVT of 26,940 cells in r37's DEF) | engine 2.9%, predicate 2.0%, top 2.8% (own check) | engine 3.4%, predicate 2.3%, top 3.1% (own check) | engine 3.4% (own check) |
| Starting utilization | engine 52%, predicate 58% | 52% and 58% at floorplan (55.2% and 68.7% routed) | engine 55.7% routed | the released outlines | the released outlines; 53.8% and 63.5% placed without the spares | the base's |
| Channels between partitions | at most 12 um | 6 um | 6 um | 6 um | 6 um | 6 um |
| Routing layers | M1-M6 partitions, M1-M7 top | as required | as required | as required | as required | as required; the ECO changes M1 to M6 only |
| Static IR drop | under 3% per rail, 1.4% per partition plus 1.5% top | engine 0.20%, predicate 0.20%, top 0.58% | engine 0.22%, top 0.58% (run r38) | engine 0.37%, predicate 0.23%, top 0.67% | engine 0.34%, predicate 0.26%, top 0.68% (run r38) | engine 0.34%, top 0.68% (run r38) |
| Outlines at RTL freeze | engine 18,510 um2, predicate 4,481 um2, top 108,240 um2 | 18,509, 4,480 and 108,237 um2 | the same | the released outlines and pins, held by `[frozen]` | the released outlines and pins, held by `[frozen]` at every level (top: run r38) | the base's, held by `[frozen]` |
| Power on the workload |  | engine 29.3 mW, top 132.9 mW | engine 29.3 mW, top 133.0 mW (run r38) | engine 34.3 mW, predicate 4.78 mW, top 155.5 mW | engine 34.6 mW, predicate 4.76 mW, top 156.9 mW (run r38) | engine 34.6 mW, top 156.9 mW (run r38) |
| Latency, accepted event to record | at most 16 cycles | 15 | 15 | 15 | 15 | 15 |
| Sustained events | 1000 per 1000 cycles | 1000 | 1000 | 1000 | 1000 | 1000 |
| One hot key | 500 per 1000 cycles | 515 | 515 | 515 | 515 | 515 |
| One engine alone (every key to engine 0) | 875 per 1000 cycles, the interface guide's figure | 875 | 875 | 875 | 875 | 875 |
| Engine aspect ratio | at most 2:1 | 1.99:1 (96.6 x 191.7 um) | the same | the same | the same | the same |
| ECO | at most 300 old instances moved or resized, equivalent to the changed RTL |  | 0 moved, 0 resized, 1,574 cells added and 685 removed; 2,775 nets routed anew and 685 taken out, no clock net but the `CONTROL` gate's output among them; proved equivalent | not applicable: a new implementation | not applicable: a new implementation | metal-only: 0 cells added, removed, moved or resized, 91 nets rerouted; proved equivalent |
| Size | about 111,000 cells and 16 SRAM macros as placed | 151,279 placed standard cells without taps and fill (engine 26,051 four times, predicate 19,127, top 27,948), 36% more, and 125,281 synthesized; 16 macros (`python3 scripts/count_cells.py build`, reasons in the plan's size as placed) | engine 26,940 placed | engine 27,326, predicate 19,087, top 26,342 placed | engine 27,596, predicate 19,338, top 26,575 placed, of them 513, 224 and 280 spare cells | the base's |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.9% lines, 99.3% branches at the top; mutants 28 of 30 (engine), 30 of 30 (predicate and top) | 100% lines and branches (engine), 99.9% lines and 99.3% branches at the top (run r38); mutants 29 of 30 (engine), 30 of 30 (top, run r38) | 100% lines and branches (engine), 99.9% lines and 99.3% branches at the top; mutants 29 of 30 (engine), 30 of 30 (predicate), 30 of 30 (top) | 100% lines and branches (engine), 99.9% lines and 99.3% branches at the top (run r38); mutants 29 of 30 (engine), 30 of 30 (predicate), 30 of 30 (top, run r38) | 100% lines and branches (engine), 99.9% lines and 99.3% branches at the top (run r38); mutants 29 of 30 (engine), 30 of 30 (top, run r38) |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-
test, the sign-off command's lock, design, bench, coverage and mutant checks of
every level of both revisions (revision B on a patched copy of the sources),
the lock, design and bench checks of the 1 GHz grade, the spare-cell base and
revision C (on its own patched copy), the engine through placement with its
flow checks and the equivalence check, the floorplan and scan check, and early
sign-off of every level.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement of every level |
| `make signoff` | every level of both revisions, of the 1 GHz grade, of the spare-cell base and of revision C to GDS with its abstract and timing views, the sign-off command and the own checks |
| `make revb-sources` | revision B's sources: a copy of `rtl/` with `eco/cep_engine_revb.patch` applied, in `build/revb/` |
| `make cep_engine_revb-eco` | revision B's engine: the ECO stage on revision A's routed engine, in `build/cep_engine_revb/` |
| `make handoff` | the hand-off views of every level and revision in `build/handoff/` (see `doc/integration.rst`) |
| `make grade` | the 1 GHz grade's layouts and views in `build/1ghz/` |
| `make grade-signoff` | the sign-off command on the 1 GHz grade's three levels |
| `make spare` | the spare-cell base's layouts and views in `build/1ghz_spare/` |
| `make spare-signoff` | the sign-off command on the base's three levels |
| `make revc-sources` | revision C's sources: a copy of revision B's with `eco/cep_engine_revc.patch` applied, in `build/revc/` |
| `make cep_engine_1ghz_revc-eco` | revision C's engine: the metal-only ECO on the base's routed engine, in `build/1ghz_revc/cep_engine/` |
| `make revc` and `make revc-signoff` | revision C's engine and top with their views, and their sign-off |
| `make checks-spare`, `make checks-revc` | the own checks of the base (with `make check-spares`) and of revision C |
| `make revb-except`, `make revc-except` | the `[frozen]` exceptions of revision B's and revision C's sign-off, from the nets whose wiring differs between each ECO's start and final layouts; `make check-revb-except` and `make check-revc-except` compare them with the committed files before sign-off |
| `make LEVEL-1ghz-handoff` | one level's hand-off views of the 1 GHz grade, in `build/handoff/LEVEL-1ghz/` (`make handoff` writes them too) |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with the release bars in every sign-off (release 1.2's run, r36) |
| `make pictures` | the layout pictures in `runs/` from the build's GDS files |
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
| `eco/` | revision B's and revision C's changes to the RTL, as patches that make applies to a copy; in `eco/released/`, the patch and ECO scripts of the released layouts, which the build does not use |
| `tb/`, `tests/` | the top-level testbench, its case files and the own checks' benches |
| `model/` | the reference model and the case generator |
| `sdc/`, `flow/` | constraints by level and mode, and the layout stages |
| `signoff/` | the sign-off configurations, the specification's limits and the open items |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `tools/` | everything that names a particular tool |
