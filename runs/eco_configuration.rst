=========================================
ECO configuration and hand-off trials
=========================================

1. Result
=========

No ECO database exists yet, so the ECO constraints and sign-off
configurations were tried on the base layouts, the slice of its second run
and the top of its first run (First whole sign-off runs, sections 3 and
4), through scratch copies of the configurations whose [files] name the
base databases. Each `signoff run --only` had an output folder of its own
and one or two threads. The runs are listed in the following table.

================================ ================================== =========================================
Run                              Input                              Result
================================ ================================== =========================================
`signoff validate`               Both ECO configurations            Valid
`--only sdc`, slice              ECO constraints                    PASS, 20 of 20, target/core_clk
                                                                    0.8418 ns (at most 0.874)
`--only sdc`, slice              Base constraints, own clock entry  PASS, 20 of 20, 0.874 ns (at most 0.874)
                                 at 0.8418 ns
`--only slack,goals`, slice      Base constraints, goal on          Goal fails: 0.874 (at most 0.8418)
                                 `period_core_clk_ns` at 0.8418
`--only sdc`, top                ECO constraints, base slice views  PASS, 23 of 23, core_clk 0.8418 ns,
                                                                    olink_clk 3.367 ns
`--only slack`, slice            ECO constraints                    Setup -22.6 ps (func, SS)
`--only slack`, top              ECO constraints, base slice views  Setup -10.5 ps, output setup -64.8 ps
                                                                    (func, SS)
`--only frozen`, slice           Start database a copy of the final Error: the start is the final layout
`make handoff-base THREADS=2`    Base layouts                       18 files, exit 0
`make -n handoff-eco`            Empty ECO files in a scratch build Recipes for 18 files
`make handoff-eco THREADS=3`     Base layouts as the ECO files      18 files, exit 0
`make scan-flush-top`            Base netlists                      PASS, 8 chains, 0 mismatches
================================ ================================== =========================================

2. Period limits
================

The locked clock entries give the base periods as the longest. The ECO
periods are shorter and pass them, so the ECO configurations can judge
0.8418 ns and 3.367 ns against the locked limits. A clock entry of the
project's own for `core_clk` in mode `func` at 0.8418 ns did not bind,
because the first matching entry binds, and the base constraints at
0.874 ns passed under it. The ECO configurations therefore hold the ECO
periods by goals on the figures `period_core_clk_ns` and
`period_olink_clk_ns`, which failed the base constraints as expected. The
lines of the two slice runs on the base constraints read:

::

   target/core_clk: 0.874 ns (at most 0.874), the shortest period of any mode, against the design's target_ns
   fail period_core_clk_ns: 0.874 (at most 0.8418)

The base constraints bound the resets and the crossings between the clocks
with a fixed 874 ps, not with a share of `core_period`, so the ECO
constraints keep one base period there. The locked `max_delay_ns` of
0.874 ns allows it. The slice's port share of 50% is a fixed factor of
`core_period` in the base constraints, and OpenSTA cannot replace an input
delay with a reference pin, so the ECO split of the slice boundary needs a
change of the base constraints (specification, section 16.2).

3. Base layouts at the ECO periods
==================================

Sign-off's timing of the base layouts at the ECO periods gives the start
of the ECO. The figures are given in the following table, in ps.

============ ======================= ============ =============== ================
Level        Check (func, SS)        WNS          Endpoints       Total
============ ======================= ============ =============== ================
slice        setup                   -22.6        226 of 9,016    -1,813
salerno_vse  setup                   -10.5        5 of 9,157      -22.5
salerno_vse  output setup            -64.8        1 of 60         -64.8
============ ======================= ============ =============== ================

The worst paths read:

::

   fail setup/func/SS: -0.022628 ns (at least 0), u_splat.g_view[1].g_bank[0].u_bank.g_product[3].rows[7]$_DFF_P_/QN
        to u_splat.g_view[1].g_bank[0].u_bank.g_scale[0].rows[35]$_DFF_P_/D; 226 of 9016 endpoints miss, by 1.813 ns in all
   fail setup/func/SS: -0.010517 ns (at least 0), u_ilv.u_gather.merged_sof$_DFF_P_/QN
        to u_ilv.u_fifo.g_entry[36].u_gate.u_icg/ENA; 5 of 9157 endpoints miss, by 0.0225 ns in all

The slice's worst path runs from a P2 product row to a scale row of
`bank_pipe`, and the top's worst register paths end on the clock gate
enables of the output FIFO entries (`u_ilv.u_fifo.g_entry[*].u_gate`).
`scan_out[5]` is the base miss of the top at a shorter period. Setup at TT
is +119.6 ps in the slice. Hold is unchanged from the base: -1.1 ps in the
slice and -19.9 ps in the top, both in mode shift.

4. Hand-off trial
=================

`make handoff-base` ran on the base layouts with every base view given to
make as an old file (`-o`), because these layouts carry no stamps and make
would otherwise rebuild them from synthesis. It wrote 18 files. Given so,
make copies the views again on every call. The slice views written at FF
from the view constraints at 874 ps and at 841.8 ps differed in two
values by under 0.1 fs, so both revisions write their views from the same
view constraints.

`make handoff-eco` ran once with each level's final database, DEF,
netlist and SPEF linked in as its `eco.*` files (the top's DEF written from
its final database), given to make as old files too, and the links and
ECO outputs were removed afterwards. The ECO slice LEF and the three
Liberty views came out identical to the base views, the two GDS files the
same size as the base ones, and the hand-off constraints of mode `func`
carry the ECO periods (841.8 ps and 3,367 ps) and budgets (for example an
input link delay of 547.17 ps).

The hand-off constraints take the reference pin nearest the mean at all
three corners from the flow's extraction. Sign-off picks one for each
corner from its own extraction, so the pins differ (for example
`g_drain[1].u_drain.left_colour[17]` against
`g_drain[1].u_drain.fetched_odd[45]` at SS) within the port register skew.

5. Not run
==========

The ECO part of `make handoff` has run only on the base layouts. The
frozen comparison and every other check of the ECO configurations wait for
the ECO databases. The frozen check refuses a start that equals the final
layout, so it could not be tried on the base.

The frozen tables keep the clock tree, its cells included, and list no
exception, since no ECO change is known yet that needs one. The clock-pin
slew misses of the base (62.2 ps in the slice and 66.8 ps at the top, at
TT against 60 ps) can only be mended by resizing clock buffers, which the
frozen clock tree forbids, so the ECO cannot mend them.
