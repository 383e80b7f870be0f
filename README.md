# Chaffinch-KSD: key-switch digit decomposer

`ksd_top` turns polynomial residues into the balanced base-2^16 digits of an RNS
gadget decomposition, ahead of each key switch in a CKKS accelerator. It takes
tiles of 64-bit residues from the scratchpad on a 1,024-bit stream, holds each
tile double-buffered in eight hardened slices (`ksd_slice`, eight residue banks
and eight digit buffers each), and streams it to the inner-product array once
per group of target moduli, 64 residues a cycle. The block is built for ASAP7
at 1.06 GHz in an L-shaped outline around the array.

![Placed ksd_slice, run slice-trial-place](runs/ksd_slice_place.png)

**Status: not signed off.** The trial netlist is placed at both levels; the
slice meets its placed timing target and the top does not yet. Clock trees,
routing, GDS and the whole sign-off are open work. RTL is not frozen.

## Targets and results

Figures are from the runs named in the last column, recorded in
`runs/README.rst`; all are at commit `e8c433e` or earlier, as that table says.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput, no fill pending | 64 residues/cycle | 64.00 | bench `+test=workload` |
| Stream throughput while the next tile fills | 48 residues/cycle | 48.03 | bench `+test=workload` |
| First beat after the last fill beat | 18 cycles | 12 | bench `+test=latency` |
| Bench runs passing | 11 of 11 | 11 of 11 | `signoff --only bench` |
| Slice placed setup WNS at SS (milestone) | -47 ps | -1.3 ps | slice-trial-place |
| Top placed setup WNS at SS (milestone) | -47 ps | -201 ps (no slice model), -751 ps (placement model) | top-trial-place |
| Setup at SS with OCV, hold at SS and FF | met | not yet measured (no clock tree) | |
| SLVT share of cells | at most 28% | 2.9% (slice, placed) | slice-trial-place |
| Slice utilization (routed) | 53% | 49.4% placed | slice-trial-place |
| Channels between slices | at most 12 um | 11.88 to 11.99 um | top-trial-place |
| Static IR drop | 0.6% slice, 2.4% top | 6.0% VDD, 6.5% VSS top (slice current on one node) | top-trial-ir |
| Routing layers | slice M1-M6, top M7, M8-M9 power | held by the flow settings | `make slice-check top-check` |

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

It runs the model tests, `signoff run --only lock,design,bench,mutants` on the
top and `--only lock,design,bench` on the slice, the slice flow through global
placement with the floorplan and scan target check (and its failure on a
turned bank), and `signoff run --early` on both levels. `.ci/run` installs
pytest if it is missing and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make slice-detail-place` | slice through global / detailed placement |
| `make top-place` | top through placement |
| `make slice-check`, `make top-check` | floorplan and scan targets on the placed database |
| `make model` | Murphi models (outside CI) |

`build/` holds every result and is never committed; stages rerun only when
the hash of their inputs changes.
