# Chaffinch-KSD: key-switch digit decomposer

`ksd_top` turns polynomial residues into the balanced base-2^16 digits of an RNS
gadget decomposition, ahead of each key switch in a CKKS accelerator. It takes
tiles of 64-bit residues from the scratchpad on a 1,024-bit stream, holds each
tile double-buffered in eight hardened slices (`ksd_slice`, eight residue banks
and eight digit buffers each), and streams it to the inner-product array once
per group of target moduli, 64 residues a cycle. The block is built for ASAP7
at 1.06 GHz in an L-shaped outline around the array.

![Routed ksd_slice, run slice-third-route](runs/ksd_slice_route.png)

**Status: not signed off.** RTL is frozen at commit d9a34aa, with the outline
(`doc/spec.rst`, RTL freeze). The slice is routed to GDS with its hand-off
views (run `slice-third-route`, commit 3bf7df4); its whole sign-off run
passes setup, hold, port skew, DRC, LVS, equivalence and gate-level
simulation, and three misses stand in `signoff/pending`: slew on 22 pins,
clock-pin slew on 3 pins and the slice's IR share.
The top is taken through its clock trees: built by region, they bring the
top's register groups and the slices' internal registers to within 25 ps of
each other at SS, and the flat timing check finds the slices' registers
20.4 ps (SS) and 8.4 ps (FF) from the top's port registers (DR-12). Its
global route has not converged: it overflows (86,820) in the routing cells
that straddle the slices' pin edges, and trials with a wider strip on the
short arm and narrower M7 straps did not help (`runs/top_first_route.rst`). The top therefore has
no routed database, GDS, hand-off views or sign-off run yet, and `make
signoff` has not run to its verdict at the top. The scan shift and four-state reset
simulations and the flat timing were run on the top after its clock trees.

## Targets and results

Each figure names its run; the runs and their commits are in
`runs/README.rst`. Figures that rest on the macros' typical-only Liberty are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput, no fill pending | 64 residues/cycle | 64.00 | bench `+test=workload` (commit d9a34aa) |
| Stream throughput while the next tile fills | 48 residues/cycle | 48.03 | bench `+test=workload` (commit d9a34aa) |
| First beat after the last fill beat | 18 cycles | 12 | bench `+test=latency` |
| Bench runs, coverage | 90% lines and branches | 11 runs pass; 100% lines, 213 of 214 branches | function-rtl-freeze |
| Mutants caught (top; slice) | 26 of 30 and 14 of 20 | 28 and 18; 30 and 14 | function-rtl-freeze; slice-third-route |
| Slice setup at SS, routed | 0 ps | +7.8 ps | slice-third-route |
| Slice hold at SS and FF, routed | 0 ps | +29.2 ps, +3.2 ps | slice-third-route |
| Slice port registers about the mean clock arrival | 47.15 ps | -28.0 to +44.7 ps | slice-third-route |
| Slice slew, clock-pin slew | Liberty limits; 60 ps at TT | 22 pins over 0.32 ns (worst 0.567 ns); 68.2 ps on 3 pins | slice-third-route |
| SLVT share of cells | at most 28% | 3.9% (slice, routed) | slice-third-route |
| Slice utilization, routed | 53% | 52.2% | slice-third-route |
| Static IR drop, slice | 0.6% | 1.11% VDD, 3.42% VSS | slice-third-route |
| Slice DRC and LVS | clean | clean | slice-third-route |
| Top setup at SS after the clock trees, flat, estimated top parasitics | 0 ps | -87.8 ps (TNS -914 ps); FF and shift pass | top-route-2, `make check-flat-cts` |
| Revision B budgets in flat timing at SS (fill 50%, digits 55%) | 0 ps | fill inputs -71.3 ps, digit outputs +56.4 ps | top-route-2, `make check-flat-cts` |
| Slices' registers against the top's port registers (DR-12) | 30 ps | -20.4 ps (SS), +8.4 ps (FF) | top-route-2, `make check-flat-cts` |
| Channels between slices | at most 12 um | 11.6 um (long arm), 10.3 um (short arm) | top-route-2, `make check-physical` |
| SLVT share, whole block (8 slices and the top) | at most 28% | 3.3% of 215,522 cells | top-route-2, `make check-physical` |
| Top clock-pin slew | 60 ps at TT | slowest pin 288 ps at SS at the local trees (flat check; not judged at TT) | top-route-2, `make check-flat-cts` |
| Static IR drop, top | 2.4% | not measured on a routed top | |
| Top routing, DRC, LVS | clean | global route overflows (86,820, first floorplan) | top-route-2 |
| Revision B | every target again | not started | |

## Own checks

The sign-off command judges each level. The project's own scripts, run by
`make signoff` after it, cover what the command does not:

| Check | What it measures | Last result |
|---|---|---|
| `make check-scan` | traces all 4 slice and 36 top chains in the netlists and shifts a pattern through them in Icarus, every functional enable low | pass: slice chains of 802 to 804 flops, top chains of 804 to 1,479 (top after its clock trees) |
| `make check-reset` | four-state simulation from all-X flops through both resets; no control output unknown or active after release | pass on the routed slice and the top after its clock trees; failed on the placed top before the AXI response bits gained a reset |
| `make check-flat` | flat timing of both netlists with each slice's SPEF by path, every mode at SS and FF, revision B budgets, DR-12 skew and insertion delay | not run on a routed top; `check-flat-cts` on the top after its clock trees: see the table above |
| `make check-physical` | routed slice utilization, channels, pin sides, SLVT share, IR share of each level | pass except the IR shares: the slice's is over, the top's is not measured |

Each has a `-fails` target that feeds it a spoiled input and passes only
when the check fails on it; all four were seen to fail so.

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
turned bank), and `signoff run --early` on both levels. `.ci/run` installs
pytest if it is missing and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make slice-detail-place` | slice through global / detailed placement |
| `make slice-cts`, `make slice-route`, `make slice-final`, `make slice-views` | slice clock tree, routing, GDS and hand-off views |
| `make slice-signoff` | the whole sign-off run of the slice |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-views` | top through placement, clock trees, routing, GDS and hand-off views |
| `make signoff` | both levels to their views, the sign-off command on both, and the own checks below |
| `make check-scan`, `make check-reset`, `make check-flat`, `make check-physical` | the own checks, each with a `-fails` twin that feeds it a spoiled input |
| `make slice-check`, `make top-check` | floorplan and scan targets on the placed database |
| `make model` | Murphi models (outside CI) |

`build/` holds every result and is never committed; stages rerun only when
the hash of their inputs changes.
