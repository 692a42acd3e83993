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
specification, which lists the changes since the first freeze (items C1,
C2 and C8 to C10, the last three the reset and reload mends). Each level runs through the
flow to an eco stage that repairs the last violations of the routed
database with sign-off's extraction, and is signed off on that stage's
database. The ECO revision at 1.188 GHz is built on those databases by five
rounds in the slice and one at the top. The figures below come from the
release 1.2 run (runs/release.rst), which laid out both levels of the
mended RTL from a fresh clone of commit 2c8c071, in a build folder that
began empty, with one call of make (`make -k -j2 signoff handoff THREADS=6
SIGNOFF_FLAGS=--record`, 3 h 26 min), and then ran the slice's two sign-off
runs again with the bench cases of the mends (section 3 of that record).
All four sign-off runs gave SIGNOFF PASS: the slice and the top at
1.144 GHz with 27 and 28 checks passed, and both at 1.188 GHz with 28 and
29, since the lock check had no locked limits to compare in that clone.
Run again with --release, all four configurations gave SIGNOFF PASS: the
slice with 28 and 29 checks, the top with 29 and 30. The revision's rounds
were then made again on the same base with the ECO stage keeping the wires
of nets that run beside clock wires (runs/clock_coupling.rst), which brings
the clock arrival change within its limit; both revision configurations
gave SIGNOFF PASS again with the same figures, and again with --release. The following table gives the targets against those
results.

| Target | Required | Slice | Top |
|---|---|---|---|
| Setup at 1.144 GHz (0.874 ns), SS, 5% OCV | WNS >= 0 | +10.1 ps | +6.9 ps |
| Hold at SS, TT and FF, modes func and shift | >= 0 | +8.8 ps (shift, FF) | +3.3 ps (FF) |
| Setup at 0.8418 ns (1.188 GHz), ECO revision | WNS >= 0 | +10.1 ps after five rounds | +11.0 ps after one round |
| Clock pin slew at TT | <= 60 ps | 51.2 ps | 41.9 ps |
| Clock latency and skew at SS | own aims: skew 45 ps (slice), 60 ps (top) | 199 ps, 50.8 ps | 426 ps, 115.6 ps |
| Port register skew at SS | <= 43.7 ps (core_clk) | 31.3 ps (sign-off); own check 24.3 ps | 66.8 ps over both clocks (sign-off); own check 28.4 ps (core_clk), 66.0 ps (olink_clk) |
| Port register skew across the slice boundary | own aim 45 ps | n/a | means -39.1 to +27.4 ps, SS to FF; pairs -48.7 to +60.0 ps |
| Hold and delay buffers of hold repair | well under 5% of cells | 2,108 of 54,831 (3.8%) | 4,721 of 30,982 (15.2%) |
| DRC, LVS, routing | clean | DRC 0 beyond stock classes, LVS clean, 0 router violations | DRC 0 beyond stock classes, LVS clean, 0 router violations |
| Static IR drop | 1% (slice) and 2% (top) | 0.46% (0.48% revision) | 1.76% (1.81% revision) |
| SLVT share of cells | <= 28% (20% planned); 32% in the revision | 12.6% (13.9% revision) | 12.5% (12.7% revision) |
| Instances touched by the ECO rounds | <= 4% | 1.313% | 0.219% |
| Clock arrival change from the ECO rounds, resized flops aside | own limit 1 ps | +0.245 ps, worst of 10,748 pins (Clock coupling record) | n/a |
| Starting utilization | 52% | 52.7% | n/a |
| Cells at synthesis (estimate 27,000 and 16,000) | planned 51,000 and 20,000 | 51,486 | 22,487 |
| SRAM macros | 40 | 8 each | 8 + 32 in slices |
| Sustained input rate, lines at the panel's line rate with the horizontal blanking of salerno-vse specification, section 9.1 | <= 2.0 cycles per pixel | n/a | 1.99 (bench workload at widths 3840, 514, 544 and 692, worst line counted from its slot, Workload throughput record, section 4) |
| Bench runs, in place and on the final netlist | all pass | pass | pass |
| Coverage, lines and branches | 90% | 100%, 99.1% | 99.5%, 98.9% |
| Mutants caught | 85% and 70% | 93.3%, 100% | 100%, 100% |
| Flat timing with the slices' netlists | every mode and corner met | n/a | met, +6.0 ps at func SS; +10.1 ps at 0.8418 ns |
| Scan flush, four-state reset check | pass | pass | pass |
| Verdict, base | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks |
| Verdict, ECO revision | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks |

What is open stands in signoff/pending, with its figure. The sign-off runs
of both revisions pass at both levels, and the own checks leave one item
open. Across the slice boundary single register pairs reach +60.0 ps from
`u_slice0` and -48.7 ps into `u_slice3` against the aim of 45 ps, while the
means stay within it. The clock skew aims (45 ps in the slice, 60 ps at the top)
and the aim for hold repair (well under 5% of cells) are missed, the top's
by most: 115.6 ps of skew and 15.2% of its cells in hold buffers. The closing table of `make
signoff` (`make signoff-verdict`) therefore reads 1 open, 0 failed and 20
passed, and exits non-zero (Clock coupling record, section 5). The run records of the base are runs/slice_closure.rst,
runs/top_closure.rst, runs/eco_stage.rst, runs/closure_signoff.rst,
runs/clean_build.rst, runs/release_1_0.rst, runs/release_1_1.rst and
runs/release.rst.

The round settings of flow/revision.mk that name nets, the reroute net of
round 2 and the isolation nets of rounds 3 and 5, belong to the slice
layout of commit 091519d (release 1.1), where they run. Net names change
with every synthesis, so they stand under names that no round of the
present layout reads (`REV_*_091519d`).

## Release 1.2

Release 1.2 is the commit that records the release 1.2 run, which laid
out the RTL of the reset and reload mends (specification, section 15,
items C8 to C10) anew at both levels. The run's clone was made at commit
2c8c071 and brought to later commits that change only the bench, its
cases, the documents, signoff/pending and designs/slice.json, none of them
read by the layout (runs/release.rst, section 1). All four sign-off
configurations gave SIGNOFF PASS, and `make signoff` ends with two own
checks open under their pending rows. The hand-off of both revisions was
built by the same call.

Closed since release 1.1: the core reset, the immediate reload in the
slices and the set handshake under a core reset are mended, each with a
bench case that fails before the mend; the slice revision meets setup at
0.8418 ns (+10.1 ps), and with it the top revision's `levels` and the
revision's flat timing; the bench measures the input rate per line from
its slot at four widths, and the line-start wait is derived with the panel
pacing the output. Open at the release run: single pairs of the port register
skew across the slice boundary; one clock pin of the slice revision 54 fs
over the own limit of clock arrival change; the clock skew aims; the aim
for hold repair buffers.

After the release run, the cause of the clock pin's move was found in a
neighbour's rerouted wire, whose coupling the leaf net lost. The ECO stage
now keeps the wires of nets that run beside clock wires, and the
revision's rounds were made again on the release base
(runs/clock_coupling.rst): the same cell changes, setup +10.1 ps, the
worst arrival change +0.245 ps, and SIGNOFF PASS on both revision
configurations. The revision's hand-off was not written again.

## Release 1.1

Release 1.1 is the commit that records the release 1.1 run of commit
ab1802c, which differs from it in documents, signoff/pending and
runs/signoff.csv alone. One call of make from a clean checkout built the
base and all five slice rounds of the revision, gave SIGNOFF PASS on
signoff/slice.toml and signoff/salerno_vse.toml, SIGNOFF OPEN on
signoff/slice_eco.toml (slack open, -6.7 ps) and
signoff/salerno_vse_eco.toml (levels open), and built the hand-off of both
revisions with the top's LEF and Liberty (runs/release_1_1.rst).
`signoff run --release` then gave SIGNOFF PASS on both base configurations
(28 and 29 checks passed).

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
