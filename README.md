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

![Placed top level](runs/layout_top.png)

## Status

The following table gives the targets against the measured results. Placed
figures come from the trial placement of runs/trial_placement.rst (RTL of
commit 6b27fd1, flow of commit f5a6411), timed at SS with ideal clocks and
global-route parasitics, so they are estimates. Bench figures come from
`signoff run --only design,bench,mutants` on commit 6b27fd1.

| Target | Required | Slice | Top |
|---|---|---|---|
| Setup at 1.144 GHz (0.874 ns), SS, 5% OCV | WNS >= 0 | -5.9 ps (placed, commit 76df91f) | +74.9 ps (placed, commit 76df91f) |
| Setup at 1.188 GHz (0.8418 ns), trial gate | WNS >= -42 ps | -38.1 ps (placed, commit 76df91f) | +42.7 ps (placed, commit 76df91f) |
| Hold at SS and FF | >= 0 | not measured | not measured |
| Global route overflow | 0 | 0 | 0 |
| SLVT share of cells | <= 28% (20% planned) | 11.9% | 14.1% |
| Starting utilization | 52% | 52.5% | n/a |
| Cells at first synthesis | 27,000 and 16,000 | 51,273 | 23,179 |
| SRAM macros | 40 | 8 each | 8 + 32 in slices |
| Issue to tile write-back | <= 7 cycles | 5 cycles | n/a |
| Sustained input rate | <= 2.0 cycles per pixel | n/a | 1.99 (bench workload) |
| Bench runs | all pass | 12 of 12 (in place) | 12 of 12 |
| Mutants caught | 85% and 70% | n/a | 30 of 30, 20 of 20 |
| Static IR drop | 1% and 2% | not measured | not measured |
| DRC, LVS | clean | not run | not run |

The design is not signed off. The RTL, reference model, testbench, protocol
models, constraints and the flow through placement and global routing exist
at both levels; clock trees, detailed routing, GDS and the sign-off runs are
the next work. What is open stands in signoff/pending.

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
scripts cover only what the command does not measure. So far these are the
floorplan and scan check .ci/check_floorplan.tcl (utilization, keep-outs, pin
sides, macro orientation, routing layers, scan flops and chains), which
`make check-floorplan-bad` shows refusing a bad floorplan, and the SLVT share
that the flow reports at every stage. The scan shift simulation, the
four-state reset simulation, flat timing across the levels and the skew at
port registers wait for the clock tree and are listed in signoff/pending.

## Tools

The project needs the machine's `signoff` command,
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
The protocol models need Rumur (Debian package `rumur`).

## Make targets

| Target | Action |
|---|---|
| `make ci` | The test command: model and cases check, bench and mutants through `signoff`, slice flow through global placement, floorplan check, early sign-off of both levels |
| `make slice`, `make top` | Each level through global routing |
| `make model` | Protocol models (outside CI) |
| `make cases` | Regenerate the bench cases from the reference model |
