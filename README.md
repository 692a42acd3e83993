# salerno-vse

salerno-vse is the layered-depth multi-view synthesis engine of a light-field
display processor. It takes a 3840 x 2160 colour-plus-depth stream on its
west input link, splits each pixel into a foreground layer and, behind depth
edges, a background layer, and renders the panel's eight horizontal-parallax
views in four identical slices by splatting, z-testing and blending into tile
buffers. The view interleaver sends the interleaved panel image, two pixels
per clock, on the east output link. The design is in ASAP7, with a core clock
of 1.144 GHz in the base revision and 1.188 GHz in the ECO revision, and has
two levels: the top `salerno_vse` and the hardened partition `slice`, placed
four times, with 40 SRAM macros in all.

![Routed top level](runs/layout_top.png)

## Status

The RTL is frozen at the commit that carries section 15 of the
specification, which lists the changes since the first freeze (review item
C1). Each level runs through the flow to an eco stage that repairs the last
violations of the routed database with sign-off's extraction, and is signed
off on that stage's database. The ECO revision at 1.188 GHz is built on
those databases by five rounds in the slice and one at the top. The
figures below come from the release 1.1 run (runs/release.rst), which built
both revisions from a fresh clone of commit ab1802c, in a build folder that
began empty, with one call of make (`make -k -j2 signoff handoff THREADS=6
SIGNOFF_FLAGS=--record`, 3 h 42 min). Both levels gave SIGNOFF PASS at
1.144 GHz there, with 27 and 28 checks passed, since the lock check had no
locked limits to compare in that clone, and 28 and 29 checks when run
again with --release. The following table gives the targets against those
results.

| Target | Required | Slice | Top |
|---|---|---|---|
| Setup at 1.144 GHz (0.874 ns), SS, 5% OCV | WNS >= 0 | +9.5 ps | +11.1 ps |
| Hold at SS, TT and FF, modes func and shift | >= 0 | +7.7 ps (shift, FF) | +7.3 ps (FF) |
| Setup at 0.8418 ns (1.188 GHz), ECO revision | WNS >= 0 | -6.7 ps on 3 endpoints after five rounds | +11.1 ps after one round |
| Clock pin slew at TT | <= 60 ps | 44.9 ps | 47.7 ps |
| Clock latency and skew at SS | own aims: skew 45 ps (slice), 60 ps (top) | 203 ps, 50.0 ps | 452 ps, 122.0 ps |
| Port register skew at SS | <= 43.7 ps (core_clk) | 32.1 ps (sign-off); own check 24.8 ps | 69.7 ps over both clocks (sign-off); own check 36.3 ps (core_clk), 61.1 ps (olink_clk) |
| Port register skew across the slice boundary | own aim 45 ps | n/a | means 5.2 to 23.5 ps at SS; pairs -43.5 to +70.8 ps, SS to FF |
| Hold and delay buffers of hold repair | well under 5% of cells | 2,185 of 55,115 (4.0%) | 4,949 of 30,926 (16.0%) |
| DRC, LVS, routing | clean | DRC 0 beyond stock classes, LVS clean, 0 router violations | DRC 0 beyond stock classes, LVS clean, 0 router violations |
| Static IR drop | 1% (slice) and 2% (top) | 0.46% (0.48% revision) | 1.80% (1.85% revision) |
| SLVT share of cells | <= 28% (20% planned); 32% in the revision | 13.5% (15.3% revision) | 10.3% (10.5% revision) |
| Instances touched by the ECO rounds | <= 4% | 1.913% | 0.139% |
| Clock arrival change from the ECO rounds, resized flops aside | own limit 1 ps | +0.997 ps | n/a |
| Starting utilization | 52% | 52.2% | n/a |
| Cells at synthesis (estimate 27,000 and 16,000) | planned 51,000 and 20,000 | 50,882 | 22,587 |
| SRAM macros | 40 | 8 each | 8 + 32 in slices |
| Sustained input rate, lines at the panel's line rate with the horizontal blanking of salerno-vse specification, section 9.1 | <= 2.0 cycles per pixel | n/a | 1.99 (bench workload at widths 3840, 514, 544 and 692, worst line counted from its slot, Workload throughput record, section 4) |
| Bench runs, in place and on the final netlist | all pass | pass | pass |
| Coverage, lines and branches | 90% | 100%, 99.1% | 98.8%, 98.2% |
| Mutants caught | 85% and 70% | 93.3%, 100% | 100%, 100% |
| Flat timing with the slices' netlists | every mode and corner met | n/a | met, +9.5 ps at func SS; -6.7 ps at 0.8418 ns, func SS, on the slice revision's paths; every other mode and corner met |
| Scan flush, four-state reset check | pass | pass | pass |
| Verdict, base | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks (28 with --release) | **SIGNOFF PASS**, 28 checks (29 with --release) |
| Verdict, ECO revision | SIGNOFF PASS | SIGNOFF OPEN (slack open), 27 checks passed | SIGNOFF OPEN (levels open), 28 checks passed |

What is open stands in signoff/pending, with its figure. The 1.188 GHz
revision's slice misses setup by 6.7 ps on 3 endpoints after five rounds:
threshold swaps, resizer sizing and cloning, register threshold swaps with
load isolation, and two rounds of sizes chosen on sign-off's parasitics,
with 1.913% of its cells touched and 15.3% SLVT (runs/eco.rst, section
12). The worst path has 29 SLVT stages and a launch clock 38.9 ps after its
capture clock in the frozen tree. The top's round swapped 57 cells, and its
revision run passed every check but `levels`, which stays open with the
slice revision, and the revision's flat timing misses on the slice's own
paths alone. Across the slice boundary, single register pairs from the
slices reach +70.8 ps against the aim of 45 ps, while the means stay within
it. The clock skew aims (45 ps in the slice, 60 ps at the top) and the aim
for hold repair (well under 5% of cells) are missed, the top's by most:
122.0 ps of skew and 16.0% of its cells in hold buffers. `make signoff`
therefore ends with 4 open, 0 failed and 17 passed, and exits non-zero.
The run records of the base are runs/slice_closure.rst,
runs/top_closure.rst, runs/eco_stage.rst, runs/closure_signoff.rst,
runs/clean_build.rst, runs/release_1_0.rst and runs/release.rst.

## Release 1.1

Release 1.1 is the commit that records the release 1.1 run of commit
ab1802c, which differs from it in documents, signoff/pending and
runs/signoff.csv alone. One call of make from a clean checkout built the
base and all five slice rounds of the revision, gave SIGNOFF PASS on
signoff/slice.toml and signoff/salerno_vse.toml, SIGNOFF OPEN on
signoff/slice_eco.toml (slack open, -6.7 ps) and
signoff/salerno_vse_eco.toml (levels open), passed every own check but
port-skew and flat-timing-rev, which are open with their pending rows,
and built the hand-off of both revisions with the top's LEF and Liberty
(runs/release.rst; doc/integration.rst). `signoff run --release` then gave
SIGNOFF PASS on both base configurations (28 and 29 checks passed); the
revision's configurations, each with an open item, were not run with it.

Closed since release 1.0: the five rounds are all built by make, and the
revision's slice misses by 6.7 ps instead of 17.5 ps; the own checks judge
their bars, each with a `-bad` target; `make signoff` exits non-zero while
anything is open and names it; the hand-off holds the top's abstract and
timing models; `make -j2` no longer stalls between jobs. Open: the slice
revision's setup, with the top revision's `levels` and the revision's flat
timing that follow from it; single pairs of the port register skew across
the slice boundary; the clock skew aims; the aim for hold repair buffers.

## Release 1.0

Release 1.0 is commit e6da050: the base revision signed off at 1.144 GHz
at both levels, and the 1.188 GHz revision with the slice's setup miss
(-17.5 ps after two rounds) listed in signoff/pending. The release run was
made at commit 8bded43, which differs from it in documents and
signoff/pending alone. `make handoff` built the views of both revisions in
that run (runs/release_1_0.rst, section 7). `signoff run --release` gave
SIGNOFF PASS on signoff/slice.toml (28 checks) and
signoff/salerno_vse.toml (29 checks) on the release run's databases; the
revision's two configurations, each with an open item, were not run with
it.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | Specification: units, function, pipeline, floorplan and clocking |
| doc/interface.rst | Ports, transfers, registers, reload, panel timing, resets, requests that meet |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| doc/protocol.rst | Murphi models of the tile-buffer access order |
| doc/model.rst | Reference model and bench cases |
| doc/testbench.rst | Top-level testbench |
| doc/integration.rst | Notes for chip integration |
| runs/ | Run table and run records |

## Sign-off and own checks

The machine's `signoff` command is the project's sign-off: only SIGNOFF PASS
at every level is signed off. Its configurations are signoff/salerno_vse.toml
and signoff/slice.toml, which include the locked limits, and
signoff/slice_eco.toml and signoff/salerno_vse_eco.toml for the ECO
revision. The project's own scripts cover only what the command does not
measure. Each judges its bar and gives PASS, OPEN (a miss whose key stands
in signoff/pending) or FAIL, and each is shown failing once on a bad input
by its `-bad` target (runs/own_checks.rst). `make signoff` ends with a
table of every sign-off run and own check, names what is open and what
failed, and exits non-zero unless every one passed.

| Target | Check |
|---|---|
| `make check-floorplan` | Floorplan and scan rules of .ci/check_floorplan.tcl (utilization, keep-outs, pin sides, macro orientation, routing layers, scan flops and chains) |
| `make scan-flush-slice`, `scan-flush-top` | Scan shift simulation through every chain of the final netlists (Verilator), lengths and parities traced from the netlist |
| `make four-state-slice`, `four-state-top` | Four-state reset simulation of the final netlists (Icarus) in which no control output may be unknown after the power-on reset |
| `make flat-timing` | Flat timing of the top with the four slices' netlists and parasitics, every mode and corner: slack at least 0, and at most 5 ps below each level's own |
| `make port-skew` | Clock insertion delay and skew at port registers, per level and across the slice boundary (boundary aim 45 ps) |
| `make vt-mix`, `make utilization` | SLVT share of each level (28% at base) and the slice's starting utilization (52%, one point either way) |
| `make touched-slice`, `touched-top` | Cells that the ECO stage added, removed, resized, swapped or moved, against the routed database, with macros' places and the clock tree's cells and sinks unchanged |
| `make touched-rev-slice`, `touched-rev-top`, `vt-mix-rev-slice`, `vt-mix-rev-top` | Cells touched by all ECO rounds against the base eco database (4% limit), and the SLVT share after them (32% limit); `touched-rev-bad` and `vt-mix-rev-bad` are their bad inputs |
| `make flat-timing-rev`, `make boundary-split-rev` | Flat timing of the revision at the ECO periods, and the top's part of each slice port group there |
| `make clock-arrivals-rev-slice` | Arrival at every pin of the slice's clock network in the last round against the base eco stage, within 1 ps but for resized flops' own clock pins (`clock-arrivals-rev-bad`) |
| `make signoff-verdict` | The closing table of `make signoff` from build/verdicts (`signoff-verdict-bad`) |

## Tools

The project needs the machine's `signoff` command, Yosys with read_slang,
OpenROAD and its `sta`, Verilator 5, Icarus Verilog, KLayout with its Python
module, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7` (the GDS is streamed with its def2stream.py).
The protocol models need Rumur (Debian package `rumur`).

## Make targets

| Target | Action |
|---|---|
| `make ci` | The test command: model and cases check, bench, coverage and mutants through `signoff`, slice flow through global placement, floorplan check, early sign-off of both levels |
| `make slice`, `make top` | Each level to its eco stage's database and GDS, the slice with its LEF and Liberty views |
| `make signoff` | Both levels from the committed files to GDS, `signoff run` at each level and the own checks, then the ECO revision's rounds, its two sign-off runs and its own checks (outside CI; `make -k` runs every step, `SIGNOFF_FLAGS=--record` records the runs) |
| `make rev`, `make signoff-eco`, `make own-checks-eco` | ECO revision alone: rounds and GDS of both levels, the revision's sign-off runs, touched cells, Vt mix and flat timing at the ECO periods |
| `make boundary-split`, `make boundary-split-rev` | Top's part of each slice port group in flat timing, for the slice boundary split |
| `make eco-slice`, `make eco-top` | Eco stage on the routed database of a level (`flow/common/eco.tcl`), with sign-off's extraction of it |
| `make handoff` | Views of both revisions for chip integration, in build/handoff/base and build/handoff/eco (`handoff-base`, `handoff-eco`), with the LEF and Liberty of both levels |
| `make abstract-top`, `make abstract-rev-top` | The top's LEF and its Liberty at SS, TT and FF, for the base and the revision |
| `make model` | Protocol models (outside CI) |
| `make cases` | Regenerate the bench cases from the reference model |
| `make rate-bad` | The bench on the case bad_blanking through `signoff`, whose goal on the input rate must refuse it |
