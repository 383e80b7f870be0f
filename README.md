# Chaffinch-KSD: key-switch digit decomposer

`ksd_top` turns polynomial residues into the balanced base-2^16 digits of an RNS
gadget decomposition, ahead of each key switch in a CKKS accelerator. It takes
tiles of 64-bit residues from the scratchpad on a 1,024-bit stream, holds each
tile double-buffered in eight hardened slices (`ksd_slice`, eight residue banks
and eight digit buffers each), and streams it to the inner-product array once
per group of target moduli, 64 residues a cycle. The block is built for ASAP7
at 1.06 GHz in an L-shaped outline around the array.

![Routed ksd_slice, run slice-second-route](runs/ksd_slice_route.png)

**Status: not signed off.** Both levels are placed from committed files. The
slice is also routed to GDS with its hand-off views; its whole sign-off run
(`runs/slice_second_route.rst`, commit 289f147) passes 23 checks, DRC and LVS
among them, and fails setup by 6.2 ps on three endpoints, hold by 1.2 ps on
one, slew on 63 pins, port skew on two registers and the slice's IR share.
Those misses stand in `signoff/pending`. The top has no clock tree or routing
yet, and RTL is not frozen.

## Targets and results

Each figure names its run; the runs and their commits are in
`runs/README.rst`. Figures that rest on the macros' typical-only Liberty or on
a placement-stage slice model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput, no fill pending | 64 residues/cycle | 64.00 | bench `+test=workload` (commit af83386) |
| Stream throughput while the next tile fills | 48 residues/cycle | 48.03 | bench `+test=workload` (commit af83386) |
| First beat after the last fill beat | 18 cycles | 12 | bench `+test=latency` |
| Bench runs, coverage | 11 runs; 90% lines and branches | 11 pass; 100% lines, 209 of 210 branches | mutants-second |
| Mutants caught (top; slice) | 26 of 30 and 14 of 20 | 28 and 18; 30 and 14 | mutants-second; slice-mutants |
| Slice setup at SS, routed | 0 ps | -6.2 ps (3 endpoints) | slice-second-route |
| Slice hold at SS and FF, routed | 0 ps | -1.2 ps (1 scan input), +2.3 ps | slice-second-route |
| Top placed setup at SS (milestone -47 ps) | -47 ps | -20.3 ps (estimate: slice model from its placed database) | top-place-fix |
| SLVT share of cells | at most 28% | 2.8% (slice, routed) | slice-second-route |
| Slice utilization, routed | 53% | 51.4% | slice-second-route |
| Channels between slices | at most 12 um | 11.88 to 11.99 um | top-trial-place |
| Static IR drop, slice | 0.6% | 1.48% VDD, 1.45% VSS | slice-second-route |
| Static IR drop, top | 2.4% | 1.53% VDD, 1.55% VSS (OpenROAD, slice current spread over its M6 pins) | top-place-fix |
| Slice DRC and LVS | clean | clean | slice-second-route |
| Slice slew and port skew | Liberty limits; 5% or 30 ps | 63 pins over 0.32 ns; 48.7 ps on 2 registers | slice-second-route |
| Routing layers | slice M1-M6, top M7, M8-M9 power | held by the flow settings and checks | `make slice-check top-check` |
| Revision B | every target again | not started | |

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
| `make top-place` | top through placement |
| `make slice-check`, `make top-check` | floorplan and scan targets on the placed database |
| `make model` | Murphi models (outside CI) |

`build/` holds every result and is never committed; stages rerun only when
the hash of their inputs changes.
