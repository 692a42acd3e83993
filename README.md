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

The RTL is frozen at commit 775f9bb (specification, section 15). Both levels
run through the flow to GDS and a whole `signoff run`. The design is not
signed off. The following table gives the targets against the measured
results, each from the run that runs/ names.

| Target | Required | Slice | Top |
|---|---|---|---|
| Setup at 1.144 GHz (0.874 ns), SS, 5% OCV | WNS >= 0 | +9.6 ps | -42.3 ps (one output, scan_out[5]) |
| Hold at SS, TT and FF, modes func and shift | >= 0 | -1.1 ps (shift, FF; func +1.1 ps) | -19.9 ps (shift, SS; func met) |
| Setup at 1.188 GHz (0.8418 ns) | WNS >= 0 after the ECO | no ECO yet, base layout -22.6 ps | no ECO yet, base layout -64.8 ps (scan_out[5]) |
| DRC, LVS, routing | clean | DRC 0, LVS clean, 0 router violations | DRC 1,744 markers (M6.W.2, M7.W.2), LVS clean, 0 router violations |
| Static IR drop | 1% (slice) and 2% (top) | 0.46% | 2.30% (VSS) |
| SLVT share of cells | <= 28% (20% planned) | 13.3% (flow count) | 7.6% |
| Starting utilization | 52% | 52.2% | n/a |
| Cells at synthesis, frozen RTL (estimate 27,000 and 16,000) | planned 51,000 and 20,000 | 50,890 | 19,963 |
| SRAM macros | 40 | 8 each | 8 + 32 in slices |
| Sustained input rate | <= 2.0 cycles per pixel | n/a | 1.99 (bench workload) |
| Bench runs | all pass | 12 of 12 (in place), and on the final netlist | 12 of 12, and on the final netlist |
| Coverage, lines and branches | 90% | 100%, 99.1% | 98.8%, 98.2% |
| Mutants caught | 85% and 70% | 86.7%, 100% | 100%, 100% |

What is open stands in signoff/pending, with its figure. The run records
are runs/first_signoff.rst, runs/clock_tree.rst, runs/own_checks.rst and
runs/eco_configuration.rst.
runs/slice_closure.rst.
Each level was built stage by stage with the committed scripts; `make
signoff` has not yet been run end to end from a clean checkout. No ECO
stage exists yet, so the 1.188 GHz revision is not started.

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
and signoff/slice.toml, which include the locked limits. The project's own
scripts cover only what the command does not measure. Each of them is shown
failing once on a bad input by its `-bad` target.

| Target | Check |
|---|---|
| `make check-floorplan` | Floorplan and scan rules of .ci/check_floorplan.tcl (utilization, keep-outs, pin sides, macro orientation, routing layers, scan flops and chains) |
| `make scan-flush-slice`, `scan-flush-top` | Scan shift simulation through every chain of the final netlists (Verilator), lengths and parities traced from the netlist |
| `make four-state-slice`, `four-state-top` | Four-state reset simulation of the final netlists (Icarus) in which no control output may be unknown after the power-on reset |
| `make flat-timing` | Flat timing of the top with the four slices' netlists and parasitics, every mode and corner, beside each level's own figures |
| `make port-skew` | Clock insertion delay and skew at port registers, per level and across the slice boundary |
| `make vt-mix`, `make utilization` | Threshold mix and utilization of each level |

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
| `make slice`, `make top` | Each level to its final database and GDS, the slice with its LEF and Liberty views |
| `make signoff` | Both levels from the committed files to GDS, `signoff run` at each level, then the own checks (outside CI; `make -k` runs every step) |
| `make handoff` | Views of both revisions for chip integration, in build/handoff/base and build/handoff/eco (`handoff-base`, `handoff-eco`) |
| `make model` | Protocol models (outside CI) |
| `make cases` | Regenerate the bench cases from the reference model |
