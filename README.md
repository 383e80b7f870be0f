# Chaffinch-KSD: key-switch digit decomposer

`ksd_top` turns polynomial residues into the balanced base-2^16 digits of an RNS
gadget decomposition, ahead of each key switch in a CKKS accelerator. It takes
tiles of 64-bit residues from the scratchpad on a 1,024-bit stream, holds each
tile double-buffered in eight hardened slices (`ksd_slice`, eight residue banks
and eight digit buffers each), and streams it to the inner-product array once
per group of target moduli, 64 residues a cycle. The block is built for ASAP7
at 1.06 GHz in an L-shaped outline around the array.

![Routed ksd_slice, run slice-third-route](runs/ksd_slice_route.png)

![Routed ksd_top, run top-route-3](runs/ksd_top_route.png)

**Status: not signed off.** RTL is frozen at commit d9a34aa, with the outline
(`doc/spec.rst`, RTL freeze). Both levels are routed to GDS with their
hand-off views. The slice (run `slice-third-route`, commit 3bf7df4) was
signed off again with the command's version 1.6d on 2026-12-26: SIGNOFF OPEN,
25 checks pass, and slew on 22 pins, clock-pin slew on 3 pins and the
slice's IR share stand in `signoff/pending`. The top (run `top-route-3`,
route stage of commits f391450 and f87594b; see `runs/top_route_3.rst`) is
routed with the CUGR global router's guides after repairs on FastRoute's
routes, with the detailed router stopped after its pass 2: 353 router
markers are left, and its timing misses by about 190 ps of setup and of hold
(worst at slice 7's fill inputs and at leaf clock nets with a far sink).
The top's whole sign-off run (version 1.6d) passes 16 checks and fails structure, equiv, rtl, lvs, electrical, slack, clocks and routing, all listed in `signoff/pending` or fixed in its configuration since (structure, and power and ir, whose rerun alone now fails only the IR share); its DRC check had read 684 windows after 115 minutes and had not ended when this was written, so the run has no verdict line yet. The scan shift and four-state reset
simulations pass on the routed netlists; flat timing fails. The figures
below come from the runs named in each row; the top's from run `top-route-3`.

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
| Top setup at SS, routed, top's own report with the slice's Liberty | 0 ps | -190.2 ps (TNS -2,746 ps) | top-route-3 |
| Top hold at SS and FF, routed, same report | 0 ps | -191.0 ps, -191.5 ps (TNS -21,098 ps at FF) | top-route-3 |
| Top port registers about the mean clock arrival | 47.15 ps | up to 98.2 ps at SS (27 of 1,100 over), 54.8 ps at FF | top-route-3, sign-off clocks |
| Flat setup at SS and FF, routed (both netlists, every slice's SPEF) | 0 ps | -608.1 ps, -121.4 ps; hold -191.0 ps, -191.5 ps; shift hold -191.5 ps | top-route-3, `make check-flat` |
| Revision B budgets in flat timing at SS (fill 50%, digits 55%) | 0 ps | fill inputs -37.1 ps, digit outputs +79.6 ps | top-route-3, `make check-flat` |
| Slices' registers against the top's port registers (DR-12) | 30 ps | -52.4 ps (SS), -15.6 ps (FF) | top-route-3, `make check-flat` |
| Channels between slices | at most 12 um | 11.6 um widest | top-route-3, `make check-physical` |
| SLVT share, whole block (8 slices and the top) | at most 28% | 3.32% of 215,983 cells | top-route-3, `make check-physical` |
| Top clock-pin slew | 60 ps at TT | 546.8 ps at TT, 402 of 5,984 pins over (sign-off clocks); 552.5 ps at SS (flat check) | top-route-3 |
| Static IR drop, top (each slice one 136.8 mW macro) | 2.4% | 13.39% VDD, 13.16% VSS (run of power and ir alone, after the configuration fix) | top-route-3 |
| Top routing | no violations | 353 router markers after a detailed route bounded to passes 0 to 2; sign-off routing fails 21 of 25 rule items | top-route-3 |
| Top DRC, LVS | clean | LVS: 4 shorts among the router markers; DRC not ended in the run | top-route-3 |
| Revision B | every target again | not started | |

## Own checks

The sign-off command judges each level. The project's own scripts, run by
`make signoff` after it, cover what the command does not:

| Check | What it measures | Last result |
|---|---|---|
| `make check-scan` | traces all 4 slice and 36 top chains in the netlists and shifts a pattern through them in Icarus, every functional enable low | pass on the routed netlists: slice chains of 802 to 804 flops, top chains of 804 to 1,479 (top-route-3) |
| `make check-reset` | four-state simulation from all-X flops through both resets; no control output unknown or active after release | pass on the routed slice and the routed top (top-route-3); failed on the placed top before the AXI response bits gained a reset |
| `make check-flat` | flat timing of both netlists with each slice's SPEF by path, every mode at SS and FF, revision B budgets, DR-12 skew and insertion delay | fail on the routed top (top-route-3): setup, hold, revision B fill budget and DR-12 skew at SS; see the table above |
| `make check-physical` | routed slice utilization, channels, pin sides, SLVT share, IR share of each level | fail on the IR shares (slice 1.11% / 3.42%, top 13.39% / 13.16%); utilization, channels, pin sides and Vt mix pass (top-route-3) |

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
| `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-views` | top through placement, clock trees, routing, GDS and hand-off views; the stages run on 4 threads (`TOP_THREADS`, cores `TOP_CPUS`), routing on 12 (`TOP_ROUTE_THREADS`, `TOP_ROUTE_CPUS`) |
| `make signoff` | both levels to their views, the sign-off command on both, and the own checks below |
| `make check-scan`, `make check-reset`, `make check-flat`, `make check-physical` | the own checks, each with a `-fails` twin that feeds it a spoiled input |
| `make slice-check`, `make top-check` | floorplan and scan targets on the placed database |
| `make model` | Murphi models (outside CI) |

`build/` holds every result and is never committed; stages rerun only when
the hash of their inputs changes.
