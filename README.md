# Chaffinch-KSD: key-switch digit decomposer

`ksd_top` turns polynomial residues into the balanced base-2^16 digits of an RNS
gadget decomposition, ahead of each key switch in a CKKS accelerator. It takes
tiles of 64-bit residues from the scratchpad on a 1,024-bit stream, holds each
tile double-buffered in eight hardened slices (`ksd_slice`, eight residue banks
and eight digit buffers each), and streams it to the inner-product array once
per group of target moduli, 64 residues a cycle. The block is built for ASAP7
at 1.06 GHz in an L-shaped outline around the array.

![Routed ksd_slice, run slice-third-route](runs/ksd_slice_route.png)

![Routed ksd_top, run top-route-4](runs/ksd_top_route.png)

**Status: not signed off.** RTL is frozen at commit d9a34aa, with the outline
(`doc/spec.rst`, RTL freeze); one change since, the scan pipeline flops of
the slices' chains moved into the RTL (commit 157375e), which the top's
equivalence and RTL checks asked for. Both levels are routed to GDS with
their hand-off views: the slice is run `slice-third-route` (commit
3bf7df4), the top is run `top-route-4` (commit 1532c1a, see
`runs/top_route_4.rst`). `make signoff` (commit b369a80) ran on both to
their verdicts: **SIGNOFF OPEN** for the slice (24 checks pass; slew,
clock-pin slew and IR open) and **SIGNOFF OPEN** for the top (21 pass;
routing, IR, DRC, LVS, slack, clocks, electrical and levels open). Every
miss of both runs and of the own checks stands in `signoff/pending`. The
top misses setup by 832.8 ps at SS on slice 7's fill path, whose detailed
route runs far longer than the global route that the repairs timed; its
one LVS short and every routing marker come from pins on the die's edges
that overlap the grid's straps. The scan shift and four-state reset
simulations pass on the routed netlists; flat timing and the IR shares
fail.

Since that run, the flow keeps the edge pins clear of the grid (checked
after the grid stage, commit 5629648), and has a timing ECO stage on the
detailed routes that runs only with `TOP_ECO=1`: its repairs took the
top-route-4 database from -832.8 to -381.5 ps at SS before routing, but
its detailed route did not converge (`runs/top_eco.rst`). Run
`top-route-6` (commits adc8362 and a1a45b4, `runs/top_route_6.rst`) holds
the sequencer's own logic by its flops, places one tie cell by each load,
adds leaf buffers for far clock sinks and halves the M8 and M9 pitch: it
placed at +3.5 ps, its clock trees repaired to -157.9 ps, and the top's
IR share reads 1.40% VDD and 1.74% VSS on its placed database. Its routing
found that the global router blocks M7 over the slices (BLOCK masters);
typed CORE for global routing, FastRoute's overflow fell from 234,132 to
2,256 and the repaired routes read -209.6 ps. Its detailed route on
those guides left 16,582 markers after seven passes (the first two about 48
minutes each, the next about 10), losing only 5 to 7% a pass by then, and
had not ended when these records were written, so the top's routed
database and sign-off figures are still those of `top-route-4`, and `make`
at this commit rebuilds a top whose detailed route is not yet shown to
converge. A slice trial without the macro halo (`slice-fourth-route`)
closed the slice's IR but lost setup and hold, and is not committed.

Revision B (moved fill pins, fill inputs at 50% and digit outputs at 55%)
is an ECO in `eco/` on copies of these routed databases, with its own
constraints and sign-off configurations (`signoff/ksd_slice_revb.toml`,
`signoff/ksd_top_revb.toml`). The slice needs no cell change, and its
revision B database is revision A's under the revision B constraints
(`runs/revb_slice.rst`). The top's ECO has been run up to its global
routes only: the pins moved and 2,955 instances changed, but the 4,174
changed nets are not yet routed, because the detailed router needs more
memory on a routed database than these runs had (`runs/revb_top.rst`).
The integration notes (`doc/integration.rst`, Revision B) give the pin
map, the counts and the margins. The figures below come from the runs
named in each row.

## Targets and results

Each figure names its run; the runs and their commits are in
`runs/README.rst`. Figures that rest on the macros' typical-only Liberty are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput, no fill pending | 64 residues/cycle | 64.00 | bench `+test=workload` (commit d9a34aa) |
| Stream throughput while the next tile fills | 48 residues/cycle | 48.03 | bench `+test=workload` (commit d9a34aa) |
| First beat after the last fill beat | 18 cycles | 12 | bench `+test=latency` |
| Bench runs, coverage | 90% lines and branches | 15 runs pass; 100% lines, 213 of 214 branches | function-scan-stages; whole sign-off (commit b369a80) |
| Mutants caught (top; slice) | 26 of 30 and 14 of 20 | 28 and 18; 30 and 14 | ci-side-by-side (commit 93e305c, `make test`) |
| Slice setup at SS, routed | 0 ps | +7.8 ps | slice-third-route |
| Slice hold at SS and FF, routed | 0 ps | +29.2 ps, +3.2 ps | slice-third-route |
| Slice port registers about the mean clock arrival | 47.15 ps | -28.0 to +44.7 ps | slice-third-route |
| Slice slew, clock-pin slew | Liberty limits; 60 ps at TT | 22 pins over 0.32 ns (worst 0.567 ns); 68.2 ps on 3 pins | slice-third-route |
| SLVT share of cells | at most 28% | 3.9% (slice, routed) | slice-third-route |
| Slice utilization, routed | 53% | 52.2% | slice-third-route |
| Static IR drop, slice | 1.0% | 1.11% VDD, 3.42% VSS (trial without the macro halo and with M5 straps every 3.6 um: 0.69% and 0.64%, but setup -34.9 ps and hold -22.2 ps, not committed) | slice-third-route; slice-fourth-route |
| Slice DRC and LVS | clean | clean | slice-third-route |
| Top setup at SS, routed, top's own report with the slice's Liberty | 0 ps | -832.8 ps (TNS -46,649 ps) | top-route-4 |
| Top hold at SS and FF, routed, same report | 0 ps | -63.6 ps, -95.6 ps (TNS -10,438 ps at FF) | top-route-4 |
| Top port registers about the mean clock arrival | 47.15 ps | up to 81.1 ps at SS (28 of 1,098 over), 83.6 ps at FF (sign-off clocks) | top-route-4 |
| Flat setup at SS and FF, routed (both netlists, every slice's SPEF) | 0 ps | -832.8 ps, -319.0 ps; hold -54.3 ps, -95.6 ps; shift hold the same | top-route-4, `make check-flat` |
| Revision B budgets in flat timing at SS (fill 50%, digits 55%) | 0 ps | fill inputs -64.2 ps, digit outputs +63.0 ps | top-route-4, `make check-flat` |
| Slices' registers against the top's port registers (DR-12) | 30 ps | -54.3 ps (SS), -21.4 ps (FF) | top-route-4, `make check-flat` |
| Channels between slices | at most 12 um | 11.6 um widest | top-route-4, `make check-physical` |
| SLVT share, whole block (8 slices and the top) | at most 28% | 3.31% of 216,309 cells | top-route-4, `make check-physical` |
| Top clock-pin slew | 60 ps at TT | 554.4 ps at TT on 107 of 5,984 pins (sign-off clocks); 562.0 ps at SS (flat check), at the control stages in the channel below slice 5 | top-route-4 |
| Top slew | 0.32 ns | 654 pins over at SS, worst 1.803 ns on a tie net that spans the die | top-route-4, sign-off electrical |
| Static IR drop, top, each slice's 136.8 mW spread over its supply vias (`make check-top-ir`) | 2.0% | 1.40% VDD, 1.74% VSS with M8 and M9 at 6.4 um pitch, on the placed top (top-route-4, 12.8 um pitch: 2.96% and 3.50%) | top-route-6, `make check-top-ir` on `4_place.odb` |
| Top routing | no violations | 160 router markers after the detailed route's pass 19 (no progress after pass 5); sign-off routing: 111 shorts, 130 rule markers, all at edge pins | top-route-4, whole sign-off (commit b369a80) |
| Top DRC, LVS | clean | LVS: 1 short (VSS joined to 111 edge pins); DRC: 7 judged rules, M4.W.3 29,139 inside the slices, 160 at the edge pins | top-route-4, whole sign-off (commit b369a80) |
| Revision B, changed instances | at most 10% of each database | slice 0 of 26,739; top 2,955 of 48,320 (6.12%), before its detailed route | revb-slice-5, revb-top-7, `make check-revb-changes` |
| Revision B, clock latency against revision A | equal (0.5 ps of extraction noise) | slice: 0 of 6,460 pin and corner figures differ; top, before its detailed route: 909 of 11,984 over 0.5 ps, up to 3.4 ps earlier, and 0 differ once revision A loses the wires of the same 4,174 nets (not judged until routed) | revb-slice-5, revb-top-7, `make check-revb-latency` |
| Revision B, top at its moved fill pins and digit outputs (global routes, estimates) | 0 ps at 50% and 55% | fill -106.6 ps, digits -14.5 ps at SS | revb-top-7 |
| Revision B, every target again | sign-off at both levels | slice: SIGNOFF FAIL before its pending rows (frozen, record) were written, open on electrical, clocks and IR as revision A; top: not routed (ECO to its global routes only) | revb-slice-5, revb-top-7 |

## Own checks

The sign-off command judges each level. The project's own scripts, run by
`make signoff` after it, cover what the command does not:

| Check | What it measures | Last result |
|---|---|---|
| `make check-scan` | traces all 4 slice and 36 top chains in the netlists and shifts a pattern through them in Icarus, every functional enable low | pass on the routed netlists: slice chains of 802 to 804 flops; at the top, slice chains of 804 to 806 and the top's own of 1,477 to 1,479 (top-route-4) |
| `make check-reset` | four-state simulation from all-X flops through both resets; no control output unknown or active after release | pass on the routed slice and the routed top (top-route-4); failed on the placed top before the AXI response bits gained a reset |
| `make check-flat` | flat timing of both netlists with each slice's SPEF by path, every mode at SS and FF, revision B budgets, DR-12 skew and insertion delay | fail on the routed top (top-route-4): setup, hold, revision B fill budget and DR-12 skew at SS; see the table above |
| `make check-revb-changes` | instances that revision B added, resized, moved or removed in each database, against 10% of revision A's | pass: slice 0, top 2,955 of 48,320 before its detailed route |
| `make check-revb-latency` | clock latency of revision B at every register, macro and slice clock pin at SS and FF against revision A's | slice pass; top not judged until routed (before its detailed route: 909 of 11,984 figures over 0.5 ps, none once revision A loses the same nets' wires) |
| `make check-physical` | routed slice utilization, channels, pin sides, SLVT share, IR share of each level; the top's from `make check-top-ir`, which stands in for the sign-off's ir check (see below) | fail on the IR shares (slice 1.11% / 3.42%, top 2.96% / 3.50%); utilization, channels, pin sides and Vt mix pass (top-route-4) |

Each has a `-fails` target that feeds it a spoiled input and passes only
when the check fails on it; all six were seen to fail so.

The sign-off's `ir` check of the top is not used as the top's IR share: it
hands each slice's power to one node at the slice's centre (its voltage
file holds one node per slice), so it reads the drop of a 195 mA point load
(13.39% on the routed top of run top-route-3). That item stays open in
`signoff/pending` with a reason that starts with 'tool:', and `make
check-top-ir` stands in: the same grid solved with each slice's power
spread over the 361 to 380 vias onto its M6 supply pins, fed at the
configuration's `[power] sources` (`flow/ksd_top/README.rst`, Static IR
drop).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; `rtl/macros/` holds our models of the two memory macros |
| `tb/` | self-checking testbench of `ksd_top` (also used for the slice) |
| `model/` | Python reference model; `model/murphi/` the Murphi models of half ownership and read issue |
| `tests/` | model tests; `tests/cases/` generated vectors and cases |
| `constraints/` | SDC per level: the flow's file and one per sign-off mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/common/` shared, `flow/ksd_slice/`, `flow/ksd_top/` |
| `signoff/` | sign-off configuration per level; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | the plan, the interface specification, integration notes and the review table (reStructuredText) |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, rumur (for `make model`) and the
machine's sign-off command `signoff`, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Sign-off is only what
`signoff` reports as SIGNOFF PASS.

## Building and testing

The test command is

    make test

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on the top and `--only lock,design,bench,mutants` on the slice, the slice flow through global
placement with the floorplan and scan target check (and its failure on a
turned bank), and `signoff run --early` on both levels (the top's on its
synthesis against the planned slice abstract, `TOP_SLICE_PLAN=1`). The top's
sign-off run takes most of the time, so it runs on 7 cores (`CI_TOP_JOBS`)
beside the other steps, which run one after another on 8 (`CI_JOBS`).
`.ci/run` installs pytest if it is missing (pip, else the distribution's
package) and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make slice-detail-place` | slice through global / detailed placement |
| `make slice-cts`, `make slice-route`, `make slice-final`, `make slice-views` | slice clock tree, routing (with the repair stage on the detailed routes, `flow/ksd_slice/eco.tcl`), GDS and hand-off views; the stages run on 8 threads (`SLICE_THREADS`), pinned to the cores `SLICE_CPUS` when it is set |
| `make slice-signoff` | the whole sign-off run of the slice |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-views` | top through placement, clock trees, routing (with the timing ECO stage when `TOP_ECO=1`), GDS and hand-off views, against the slice's views (the slice flow runs first); the stages run on 4 threads (`TOP_THREADS`, cores `TOP_CPUS`), routing on 12 (`TOP_ROUTE_THREADS`, `TOP_ROUTE_CPUS`); `TOP_SLICE_PLAN=1` takes the planned slice abstract instead |
| `make signoff` | both levels to their views and revision B's slice, the sign-off command on each (revision B's top is not routed yet), and the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_TOP_JOBS` and `SIGNOFF_SLICE_JOBS` set the cores (7 and 3); the top's run needs about 15 GB and 2.2 hours on 10 cores |
| `make check-scan`, `make check-reset`, `make check-flat`, `make check-physical` | the own checks, each with a `-fails` twin that feeds it a spoiled input; `make check-top-ir` is the top's IR run that `check-physical` reads |
| `make revb-slice-views`, `make revb-top-global`, `make revb-top-views` | revision B: the ECO (`eco/`) on a copy of each level's routed revision A database, in `build/ksd_slice_revb` and `build/ksd_top_revb`, then the final stage, GDS and views as for revision A; `revb-top-global` stops at the top's global routes |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for both revisions and levels, in `build/handoff/REVISION/LEVEL` |
| `make check-revb-changes`, `make check-revb-latency` | revision B against revision A, each with a `-fails` twin |
| `make slice-check`, `make top-check` | floorplan and scan targets on the placed database |
| `make model` | Murphi models (outside CI) |

`build/` holds every result and is never committed; stages rerun only when
the hash of their inputs changes.
