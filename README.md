# Chaffinch-KSD: key-switch digit decomposer

`ksd_top` turns polynomial residues into the balanced base-2^16 digits of an RNS
gadget decomposition, ahead of each key switch in a CKKS accelerator. It takes
tiles of 64-bit residues from the scratchpad on a 1,024-bit stream, holds each
tile double-buffered in eight hardened slices (`ksd_slice`, eight residue banks
and eight digit buffers each), and streams it to the inner-product array once
per group of target moduli, 64 residues a cycle. The block is built for ASAP7
at 1.06 GHz in an L-shaped outline around the array.

![Routed ksd_slice, run slice-tenth-route](runs/ksd_slice_route.png)

![Routed ksd_top, run top-route-14](runs/ksd_top_route_14.png)

**Status: not signed off.** The RTL is that of commit da86b84, whose
change to the register file (its read and write responses take `rst_n`
from one register each) is listed in the plan, RTL freeze, and `make
check-reset-capture` passes on it. At this RTL the slice and the top were
built from an empty build folder (run `top-route-13`,
`runs/top_route_13.rst`), and the slice's and the revision B slice's
whole sign-off runs say **SIGNOFF PASS**. Revision A's top is run
`top-route-14` (`runs/top_route_14.rst`): `top-route-13`'s build with the
top's ECO stage, final stage and views made again at commit 127dc59, whose
fix rounds pad endpoints short of hold on the extraction itself; setup
+3.7 ps and hold +4.2 ps at SS, hold +4.7 ps at FF. Its whole sign-off
run (`make signoff-top`, signoff 1.6d, from a checkout of commit b235721)
says **SIGNOFF OPEN**: 28 checks pass, DRC, LVS, routing, clocks and
slack among them (setup +3.7 ps at SS, hold +2.9 ps at FF at worst), and
`ir` is open on its 'tool:' row alone (tried again: 7.678% VDD, 8.770%
VSS at a slice's centre, each slice loaded at one node), for which `make
check-physical` stands in; `runs/signoff.csv` holds that run's figures.
`make check-flat` passes setup and hold in both modes and fails only on
revision A's top under revision B's budgets (a listed miss), and `make
check-reset-capture`, `make check-scan`, `make check-reset` and `make
check-physical` (13 items, IR 2.067% VDD and 2.377% VSS in all) pass on it.
Revision B's top on it is run `revb-top-16` (`runs/revb_top_16.rst`):
its ECO changed 3,597 of 47,928 instances (7.51%, `make
check-revb-changes` passes), its changed nets' route left 43 rule markers
after six attempts, `make check-revb-latency` fails on that route (clock
up to +12.5 ps late at SS), and its first fix round (extracted at -70.5 ps
at SS) stopped twice with a segmentation fault in its global route (OpenSTA's
slack asked for by FastRoute's timing-driven routing), so revision B has no
final top, views or sign-off run at this RTL. Release 1.0 has not been named.

The figures below that name `top-route-12`, `release-7f4675d` or an
earlier top run come from the RTL before commit da86b84, with the sign-off
command of this machine (1.6d); the RTL change touches only the register
file, so they show what that layout achieved, not what the current commit
builds. Hand-off views (GDS, abstract, Liberty at SS, TT and FF, netlist,
SPEF, SDC) were built for `top-route-14` (revision A's top), `top-route-13`
(revision A's slice) and the revision B slice.

Run `release-7f4675d` (`runs/release_7f4675d.rst`) built revision A and the
revision B slice from a clean checkout of commit 7f4675d with an empty build
folder: the slice came out byte for byte as `slice-tenth-route`, and the top
with the netlist and extraction of `top-route-12`. On that build the slice's
and the revision B slice's whole sign-off runs say SIGNOFF PASS, `make
check-window`, `make check-scan` and `make check-reset` pass, and `make
check-flat` fails only on revision A's top under the revision B fill budget,
a listed miss. The top's whole sign-off run on it (`make signoff-top`, 2 h
on 7 cores) passes 28 checks, DRC on the 1,379 of 6,893 windows that it
runs, and leaves `ir` open on its 'tool:' row: SIGNOFF OPEN, the command's
verdict while a pending row is open. `make check-physical`, which holds the
own IR run that stands in for `ir`, passes its 13 items on the same
build (IR 2.067% VDD and 2.377% VSS in all, SLVT 3.03% of 217,271 cells). The revision B top was
not built there, so `make signoff` as a whole has not run at one commit;
the run's `runs/signoff.csv` holds the figures of its three whole runs.

The slice is run `slice-tenth-route` (commit b3a23e2,
`runs/slice_tenth_route.rst`), and its whole sign-off run says SIGNOFF PASS
(setup +16.4 ps, hold +8.3 ps, IR 0.67%). Its power grid has no macro
halo, M5 straps every 3.6 um, and no bare M4 via pad of a width that the
kit deck's M4.W.3 forbids (`runs/slice_m4_pads.rst`). Its repair stage is
an ECO on the extracted detailed routes that routes the whole slice again
on the routed database's guides, with new guides for the changed nets
(`runs/slice_ninth_route.rst`).

On the RTL before commit da86b84 the top was run `top-route-12`
(`runs/top_route_12.rst`): the top flow on
`slice-tenth-route`, stages up to the detailed route at commit 0e7bfa0,
the timing ECO stage's clock edits, repair and full route at commit
e4220a9 (run `top-route-11`), and its fix rounds, final stage and views at
commit 1cf1e79. The ECO repairs the data paths on the extracted detailed
routes and routes the whole top again on the route stage's guides; fix
rounds then repair on the extraction of that route and route only the
nets they change, with every other net held exactly as it was. After each
attempt a session of its own reads the database and checks the changed
nets' surroundings with the router's rule check, because the router does
not keep every rule towards held wires: on `top-route-10` and
`top-route-11` three M3 corner-spacing markers stayed between new and held
wires, and the check in the routing session itself did not see them. On
`top-route-12` the check found the three and routing their six nets again
left none. The command ran in groups that together cover every check it
makes on this level (`runs/top_route_12.rst`, Sign-off): setup +8.3 ps at
SS, hold +5.9 ps at SS and +6.7 ps at FF, the clocks, electrical and
timing set-up checks, size, structure, equivalence, RTL, LVS, routing,
DRC (on the 1,379 of 6,893 windows that it runs), the bench, coverage,
mutants, gate-level simulation, placement, macros, grid, power, levels and
goals pass; `ir` stays open on its 'tool:' row. A whole `make signoff` run
at one commit has not been made. `make check-scan`, `make check-reset` and
`make check-physical` (IR 2.07% VDD and 2.38% VSS in all) pass on this top,
and `make check-flat` fails only on revision A's top under revision B's
budgets, a listed miss. Since `top-route-12`, commits ca6f861 and f65f9a6
changed the fix rounds' check (in tiles, and after every attempt) for
revision B's larger changes; they have not run on revision A's top, so make
at the current commit runs its ECO stage again. Every miss stands in
`signoff/pending`.

Revision B (moved fill pins, fill inputs at 50% and digit outputs at 55%)
is an ECO in `eco/` on copies of the routed databases, with its own
constraints and sign-off configurations (`signoff/ksd_slice_revb.toml`,
`signoff/ksd_top_revb.toml`). The slice needs no cell change, and its
revision B database is revision A's under the revision B constraints: on
`slice-tenth-route`, rebuilt at commit 7ad905a with 0 of 27,073
instances changed (`make check-revb-changes`), its whole sign-off run at
commit 600a7d4 says **SIGNOFF PASS** (run `revb-slice-7`,
`runs/revb_slice.rst`, 30 checks). Its frozen check starts from revision
A's final DEF, since the check refuses a start file that is byte for byte
the final database, which is what an ECO without a cell change leaves. The
revision B top routes its changed nets alone with every other net held,
clock nets included, so that the clock trees keep their wires, and then
runs revision A's fix rounds (`eco/revb.mk`). Its last routed run,
`revb-top-11` on `top-route-11` (commit e4220a9, `runs/revb_top_11.rst`,
3,855 of 46,610 instances changed), misses setup by 85.3 ps at SS at the
fill inputs (was 189.2 ps on `revb-top-9`), with port-register skew, slew
on 26 pins and two nets without parasitics open as well. The cause of the
setup miss is in its worst path: revision A's hold cell at the old pin
was never taken out of the chain, so the path ran 200 um past its register
and back. Commit b29186d removes such detours (422 cells, was 208).
`revb-top-12` on `top-route-12` (`runs/revb_top_12.rst`) ran with it and
with the fix rounds' new check, which finds rule markers between the
changed nets and held wires that the router does not see (230 after the
changed nets' first route, 36 left after its third attempt). Its setup at
SS came to -134.1 ps after the changed nets' route and -69.7 ps on its final
routes in the flow's report (hold -16.6 ps at FF), with 3,996 of 46,610
instances changed (8.57%, `make check-revb-changes`) and its pins as planned
(`make check-revb-pins`); its sign-off, not finished within the session, reads setup -66.6 ps at SS and hold -14.9 ps at FF, and LVS finds 60 open nets and a short. The sign-off's frozen `pin_order` takes the long arm's inner
north edge and its outer south edge as one edge, so any move of the fill
pins fails it; it stands in `signoff/pending` as a 'tool:' row, and `make
check-revb-pins` passes. Commit 7f4675d answers the causes of
`revb-top-12`'s opens and short and keeps the global route of the changed
nets off the held wires; its run `revb-top-13` (`runs/revb_top_13.rst`) read
-90.6 ps at SS after the changed nets' route, where `revb-top-12` read
-134.1 ps, but its first fix round's check found 284, 281 and 290 rule
markers in three attempts, where the router counted at most 24, and the run
was stopped before its final stage. On its routes the latency script found
the 2,897 registers behind the clock feed `clkfeed_0_clock` up to 12.1 ps
late, and every other clock pin within 0.5 ps of revision A: the feed runs
on M4 along the south edge under 518 of the moved fill pins. The ECO now
leaves a gap in the fill pin row over clock wires by the edge, with the
pins' mean still 200 um from revision A's; run `revb-top-14` is the first
with it (`runs/revb_top_14.rst`): its changed nets' route left 15 markers
and read -65.6 ps at SS, but the clock came out later on every branch (up
to +13.4 ps at SS), because the clock port and the first feeds of both
branches lie in the moved pins' span and the new fill nets pass beside and
across them on the layers that the keep-out leaves open (305 um of new
wire within 0.2 um of `clkfeed_0_clock`, against 3.5 um in revision A); its
fix rounds were still running when this was written. Commit 947d457 keeps
four tracks free beside the held clock-trunk wires instead of one; on its
run `revb-top-15` (`runs/revb_top_15.rst`) the clock was still up to
12.6 ps late after the first attempt of the changed nets' route, because
the new fill nets also load the west branch's feeds and the leaf nets of
the south strip, across layers. Run `revb-top-16` (`runs/revb_top_16.rst`), on
`top-route-14` at the current RTL, read the same: up to +12.5 ps at SS
after all six attempts of the changed nets' route, which left 43 markers. The integration notes (`doc/integration.rst`,
Revision B) give the pin map, the counts and the margins.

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
| Mutants caught (top; slice) | 26 of 30 and 14 of 20 | 27 and 18 (ci-side-by-side: 28 and 18; survivor 10 is equivalent since the read data follow the error bit); 30 and 14 | function-reset-capture (commit da86b84); slice ci-side-by-side (commit 93e305c, `make test`) |
| Slice setup at SS, routed (sign-off) | 0 ps | +16.4 ps (slice-ninth-route: +11.6 ps) | slice-tenth-route |
| Slice hold at SS and FF, routed (sign-off) | 0 ps | +29.1 ps, +8.3 ps (slice-eighth-route: -5.6 ps, -27.7 ps on 2 crossbar scan inputs behind the ECO's new leaf buffer) | slice-tenth-route |
| Slice port registers about the mean clock arrival | 47.15 ps | up to 42.5 ps at SS (slice-sixth-route: 47.58 ps, 1 of 741 over) | slice-tenth-route |
| Slice slew, clock-pin slew | Liberty limits; 60 ps at TT | no pin over; 36.0 ps at most (slice-eighth-route: 17 pins over, worst 0.906 ns) | slice-tenth-route |
| SLVT share of cells | at most 28% | 3.6% (slice, routed) | slice-tenth-route |
| Slice utilization, routed | 53% | 52.3% | slice-tenth-route |
| Static IR drop, slice | 1.0% | 0.669% on the worse rail, with no macro halo and M5 straps every 3.6 um (slice-third-route: 1.11% and 3.42%) | slice-tenth-route |
| Slice DRC and LVS | clean | clean; the kit's M4.W.3 run flat on its GDS: 0 (slice-eighth-route: 33,776) | slice-tenth-route |
| Top setup at SS, routed (sign-off, func and shift) | 0 ps | top-route-14, sign-off: +3.7 ps; flow and `make check-flat`: +3.7 ps (top-route-13: +4.0 ps). top-route-12 (RTL before da86b84): +8.3 ps (top-route-10: +8.3 ps; top-route-9: +8.3 ps; top-route-8 before the ECO: -60.6 ps) | top-route-14, whole sign-off run; top-route-12, sign-off timing group |
| Top hold at SS, TT and FF, routed (sign-off) | 0 ps | top-route-14, sign-off: +4.4 ps at SS, +6.0 ps at TT, +2.9 ps at FF; flow: +4.2 ps at SS, +4.7 ps at FF (top-route-13: -6.3 ps at SS on one path, address_q[3] to staged_index[0]). top-route-12 (RTL before da86b84): +5.9 ps, +9.0 ps, +6.7 ps (top-route-10 the same; top-route-9: +4.3, +4.7, +2.1 ps; top-route-8 before the ECO: -53.1, -37.0, -28.9 ps) | top-route-14, whole sign-off run; top-route-12, sign-off timing group |
| Top port registers about the mean clock arrival | 47.15 ps | top-route-13, sign-off clocks alone: 44.0 ps. The flow's summary reads -59.3 ps at SS on three `reset_n_strip` registers that it reaches from `rst_n` through the core reset synchronizer and sign-off does not count. top-route-12 (RTL before da86b84): 45.3 ps at most, at SS, TT and FF; top-route-8: up to 84.7 ps at SS (24 of 1,100 over) | top-route-13, sign-off clocks |
| Flat setup at SS and FF, routed (both netlists, every slice's SPEF) | 0 ps | top-route-14: +3.7 ps, +97.5 ps; hold +4.4 ps at SS, +2.2 ps at FF (top-route-13: hold -6.3 ps at SS). top-route-12 (RTL before da86b84): +8.3 ps, +97.5 ps; hold +5.9 ps at SS, +3.1 ps at FF (top-route-9: -6.8 ps at FF on 10 fill inputs of slice 7, which the slice's views read 10 ps better) | top-route-14, `make check-flat` |
| Revision A's top under the revision B budgets, flat at SS (fill 50%, digits 55%) | 0 ps | top-route-14: fill inputs -42.8 ps, digit outputs +28.7 ps (top-route-13: -42.8 ps, +28.8 ps). top-route-12 (RTL before da86b84): fill inputs -52.0 ps, digit outputs +24.8 ps, as on top-route-9 and top-route-10; top-eco-8c: -63.1 ps and +41.2 ps | top-route-14, `make check-flat` |
| Slices' registers against the top's port registers (DR-12) | 30 ps | top-route-14: -9.2 ps (SS), +10.1 ps (FF), as on top-route-13. top-route-12 (RTL before da86b84): -9.8 ps (SS), +13.0 ps (FF), as on top-route-9 and top-route-10; top-eco-8c: -35.9 ps, -4.2 ps | top-route-14, `make check-flat` |
| Channels between slices | at most 12 um | 11.6 um widest | top-route-14, `make check-physical` |
| SLVT share, whole block (8 slices and the top) | at most 28% | 3.02% of 218,589 cells (top-route-12: 3.03% of 217,271) | top-route-14 with top-route-13's slice, `make check-physical` |
| Top clock-pin slew | 60 ps at TT | 45.0 ps at most (top-eco-8b: 72.7 ps on 9 of 5,984 pins; top-route-8: 152.3 ps on 18; top-route-4: 554.4 ps on 107) | top-route-12, sign-off clocks; release-7f4675d's whole run passes clocks |
| Top slew | 0.32 ns | no pin over on top-route-14 and top-route-12 (top-route-9: 1 pin, 0.360 ns at SS, at the end of a repeater net that the ECO's full route made slower; top-route-4: 654 pins, 1.803 ns) | top-route-14, whole sign-off run (electrical); top-route-12, sign-off electrical |
| Static IR drop, top, each slice's power (from its sign-off run) spread over its supply vias (`make check-top-ir`) | 2.0% | 1.397% VDD, 1.743% VSS, routed, with M8 and M9 at 6.4 um pitch (top-route-4, 12.8 um: 2.96% and 3.50%); with the slice's share 2.07% and 2.38% of the 3% in all | top-route-14 with top-route-13's slice (the same figures as top-route-12), `make check-physical` |
| Top routing | no violations | pass on top-route-14 (top-route-10 and top-route-11: 3 M3 corner-spacing markers, each between a net of the ECO's fix round and a held net) | top-route-14, whole sign-off run; top-route-12, release-7f4675d |
| Top DRC, LVS | clean | top-route-14: pass, DRC on the 1,379 of 6,893 windows that the check runs; top-route-12: pass, on the 1,379 of 6,893 windows that the DRC check runs (top-route-10 and top-route-11: 3 markers of M3.S.6; top-route-4: M4.W.3 29,139, the M4 pads of the slice grid's vias on the macros' rails, and 160 at edge pins) | top-route-14, whole sign-off run; top-route-12, sign-off lvs and drc; release-7f4675d's whole run |
| Revision B, changed instances | at most 10% of each database | slice 0 of 27,073; top 3,597 of 47,928 (7.51%) after the changed nets' route at the current RTL (revb-top-16); 3,996 of 46,610 (8.57%), routed, on revb-top-12 (revb-top-9: 3,895 of 46,734) | revb-slice-6, revb-top-16, revb-top-12, `make check-revb-changes` |
| Revision B, clock latency against revision A | equal (0.5 ps of extraction noise) | slice: 0 of 6,460 pin and corner figures differ (revb-slice-6); top: 5,794 of 11,984 over 0.5 ps, up to +29.5 ps at SS, with every clock net's wires held; revb-top-13: 5,794, up to +12.1 ps, all behind clkfeed_0_clock; revb-top-14 (gap in the pin row): 11,778, up to +13.4 ps; revb-top-16 (current RTL, the changed nets' route after six attempts): 11,778, up to +12.5 ps (revb-top-9, clock trunk routed again: 7,409, up to +44.6 ps) | revb-slice-5, revb-top-12, revb-top-16, `make check-revb-latency`; revb-top-13 and revb-top-14, its script on the changed nets' routes |
| Revision B, top at its moved fill pins and digit outputs, routed, flat | 0 ps at 50% and 55% | fill -189.2 ps, digits +33.7 ps at SS; fill -36.2 ps, digits +170.7 ps at FF; revb-top-11 (sign-off, not flat): fill -85.3 ps at SS, -2.1 ps at TT | revb-top-9, `make check-flat`; revb-top-11, sign-off slack |
| Revision B, every target again | sign-off at both levels | slice: SIGNOFF PASS, 30 checks (revb-slice-7, commit 600a7d4; again at the current RTL, top-route-13); top: no sign-off run at the current RTL (revb-top-16 ended in its first fix round); at the RTL before da86b84 (revb-top-11, timing group alone): open on slack, clocks and electrical, parasitics fails on 2 nets, SDC, constraints, exceptions and corners pass; on revb-top-9 frozen was open (pin_order, a 'tool:' row) and lock, size, structure, equivalence, RTL and LVS passed | revb-slice-7, revb-top-9, revb-top-11 |

## Own checks

The sign-off command judges each level. The project's own scripts, run by
`make signoff` after it, cover what the command does not:

| Check | What it measures | Last result |
|---|---|---|
| `make check-window` | the testbench's eleven runs on the RTL with a monitor on the bank macros' pins: in every cycle each slice reads exactly the plan's read window and writes exactly its next fill pair, at each half's banks and addresses (the sign-off's bench may not look inside the design) | pass, 11 runs (again on release-7f4675d and on the RTL of da86b84); its `-fails` twin, bank pair 3 also reading beyond the window, fails in 6 of them (commit bff3ba0) |
| `make check-scan` | traces all 4 slice and 36 top chains in the netlists and shifts a pattern through them in Icarus, every functional enable low | pass on the routed netlists of slice-tenth-route and top-route-12 (again on release-7f4675d, top-route-13 and top-route-14): slice chains of 802 to 804 flops; at the top, 36 chains of 804 to 1,479 |
| `make check-reset` | four-state simulation from all-X flops through both resets; no control output unknown or active after release | pass on the routed slice and the routed top (slice-tenth-route, top-route-12; again on release-7f4675d, top-route-13 and top-route-14); failed on the placed top before the AXI response bits gained a reset |
| `make check-reset-capture` | in the top's netlists, every register whose next state or clock-gate enable depends on `rst_n` or `axi_rst_n` (three-valued, `test_mode` and `scan_en` 0, one reset asserted at a time) must be cleared by it, since the reset falls between clock edges; the synchronizers are left out | pass on the synthesized top at commit da86b84 and on the routed tops of top-route-13 and top-route-14 (89 registers cleared by `rst_n`, none loading from it otherwise); failed with 1,110 register bits on the synthesis of the RTL before it (read data and error bits, write error bit, modulus table, staged word, queue entries); `make test` runs it on the top's synthesis |
| `make check-flat` | flat timing of both netlists with each slice's SPEF by path, every mode at SS and FF, revision B budgets, DR-12 skew and insertion delay | fail on top-route-14 on the revision B fill budget alone (-42.8 ps), setup and hold passing in both modes; fail on top-route-13 on hold at SS (-6.3 ps, one register file path) and that budget; fail on the routed top (top-route-12 and release-7f4675d, as on top-route-10) on the revision B fill budget alone (revision A's top under revision B's budgets); setup, hold at SS and FF (+3.1 ps at FF, was -6.8 ps on top-route-9) and DR-12 skew pass; see the table above |
| `make check-revb-changes` | instances that revision B added, resized, moved or removed in each database, against 10% of revision A's | pass: slice 0 of 27,073 (revb-slice-6), top 3,597 of 47,928 on revb-top-16's changed nets' route (`REVB_CHECK_TOP_B` a copy of its `6_2_route_detail.odb`), 3,996 of 46,610 on revb-top-12 (revb-top-9: 3,895 of 46,734) |
| `make check-revb-pins` | the top's pins in revision B's DEF against revision A's: every pin but the fill pins where it was, the fill pins on their edge and layer, in their order, moved by about the planned 200 um; it stands in for the sign-off's frozen pin_order (see below) | pass on revb-top-12 (as on revb-top-9): 4,338 unchanged, 1,027 moved by -200.01 um on average |
| `make check-revb-latency` | clock latency of revision B at every register, macro and slice clock pin at SS and FF against revision A's | slice pass (revb-slice-6); top fail on revb-top-16's changed nets' route: 11,778 of 11,984 figures over 0.5 ps, up to +12.5 ps at SS; fail on revb-top-12: 5,794 of 11,984 figures over 0.5 ps, up to +29.5 ps at SS, with the clock wires held (revb-top-9: 7,409, up to +44.6 ps, the clock trunk routed again) |
| `make check-physical` | routed slice utilization, channels, pin sides, SLVT share, IR share of each level; the top's from `make check-top-ir`, which stands in for the sign-off's ir check (see below) | pass, 13 items, on top-route-14 with top-route-13's slice (as on top-route-12 with slice-tenth-route, and on release-7f4675d): IR 0.669% / 0.634% in the slice, 1.397% / 1.743% at the top, 2.067% / 2.377% in all, SLVT 3.03% of 217,271 cells (as on top-route-9 and top-route-10) |

Each has a `-fails` target that feeds it a spoiled input and passes only
when the check fails on it; all nine were seen to fail so.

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
on the top and `--only lock,design,bench,mutants` on the slice, the bank window check
(`make check-window`), the slice flow through global
placement with the floorplan and scan target check (and its failure on a
turned bank), and `signoff run --early` on both levels (the top's on its
synthesis against the planned slice abstract, `TOP_SLICE_PLAN=1`), and the reset capture check
(`make check-reset-capture`) with its failing twin on that synthesis. The top's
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
| `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-views` | top through placement, clock trees, routing (with the timing ECO stage, which `TOP_ECO=` leaves out), GDS and hand-off views, against the slice's views (the slice flow runs first); the stages run on 4 threads (`TOP_THREADS`, cores `TOP_CPUS`), routing on 12 (`TOP_ROUTE_THREADS`, `TOP_ROUTE_CPUS`); `TOP_SLICE_PLAN=1` takes the planned slice abstract instead |
| `make signoff` | both levels of both revisions to their views, the sign-off command on each, and the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_TOP_JOBS` and `SIGNOFF_SLICE_JOBS` set the cores (7 and 3); the top's run needs about 15 GB and took 2 hours on 7 cores (release-7f4675d) |
| `make check-window`, `make check-scan`, `make check-reset`, `make check-reset-capture`, `make check-flat`, `make check-physical` | the own checks, each with a `-fails` twin that feeds it a spoiled input; `make check-top-ir` is the top's IR run that `check-physical` reads |
| `make revb-slice-views`, `make revb-top-global`, `make revb-top-detail`, `make revb-top-views` | revision B: the ECO (`eco/`) on a copy of each level's routed revision A database, in `build/ksd_slice_revb` and `build/ksd_top_revb`, then the final stage, GDS and views as for revision A; each stage runs when the content of what it reads changes. `revb-top-global` stops before the top's route, `revb-top-detail` after the route of the changed nets alone, with every other net held (clock nets included); `revb-top` then runs revision A's fix rounds on it |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for both revisions and levels, in `build/handoff/REVISION/LEVEL` |
| `make check-revb-changes`, `make check-revb-latency`, `make check-revb-pins` | revision B against revision A, each with a `-fails` twin |
| `make slice-check`, `make top-check` | floorplan and scan targets on the placed database |
| `make model` | Murphi models (outside CI) |

`build/` holds every result and is never committed; stages rerun only when
the hash of their inputs changes.
