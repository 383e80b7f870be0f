Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% OCV, 10% on
the macros and 28 ps of uncertainty; hold is the worst of SS and FF. A dash
means the stage did not produce the figure. Area is standard-cell area
without macros, in um2.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 10 10 8 8 7 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - slice-trial-place
     - 900befd
     - detailed placement
     - -1.3
     - -34.4
     - -
     - -
     - -
     - 2,012 (synthesis)
   * - top-trial-place
     - 27747db
     - detailed placement
     - -201 (slice unmodelled)
     - -121,900
     - -
     - -
     - -
     - 2,290 (synthesis)
   * - top-trial-place with a placement-stage slice model
     - 27747db
     - detailed placement
     - -751
     - -132,800
     - +19.3
     - -
     - -
     - 2,290 (synthesis)

   * - top-place-fix
     - 985a837
     - detailed placement
     - -20.3 (estimate)
     - -20.3
     - +18.2
     - -
     - -
     - -
   * - slice-first-route
     - 3e24a73
     - routed, GDS, whole sign-off
     - -19.0
     - -225
     - +0.9
     - 0
     - 0
     - 2,918

   * - slice-second-route
     - 289f147
     - routed, GDS, whole sign-off
     - -6.2
     - -11.7
     - -1.2
     - 0
     - 0
     - 3,037

   * - slice-third-route
     - 3bf7df4
     - routed, GDS, whole sign-off
     - +7.8
     - 0
     - +3.2
     - 0
     - 0
     - 3,191

   * - slice-halo-trial
     - 3bf7df4 with no halo on the macro grid
     - routed; sign-off power and ir only
     - -4.6
     - -9.4
     - -1.6
     - 0
     - 0
     - -

   * - slice-fourth-route (grid without macro halo, repair stage off)
     - 4cc1709, a542309
     - routed, GDS; sign-off ir, drc, lvs, routing, electrical, clocks, slack
     - -34.9
     - -35.3
     - -22.2
     - 0
     - 0
     - 3,225

   * - slice-leaf-trial (leaf buffer copies and macro feed reach at the clock tree, not committed)
     - 5fc5eb2 with a changed ``flow/common/cts.tcl``
     - clock tree and global route (one thread)
     - +9.8 (clock tree), -13.3 (global route, repaired)
     - 0 (clock tree)
     - +10.6 (FF, global route)
     - 0
     - -
     - -

   * - slice-fifth-route (repair stage on the fourth route's detailed route, new global routes not repaired)
     - 1558661
     - routed, GDS and views
     - -882.1
     - -60,748.1
     - -42.9 (FF)
     - 0
     - 0
     - -

   * - slice-sixth-route (repair stage with reach rule and repair on the new global routes)
     - 5fc5eb2
     - routed, GDS, views; whole sign-off OPEN (25 pass; slack, clocks)
     - -6.9 (sign-off; -59.7 in the flow's report)
     - -16.0 (sign-off)
     - -35.1 (FF)
     - 0
     - 0
     - 3,293

   * - slice-seventh-route (repair stage as an ECO: held nets, SDC after the parasitics)
     - 807168f
     - repairs at SS, TT and FF; detailed route of the 1,230 changed and released nets at 19 markers after pass 11
     - +17.2 (repaired, extracted routes, new nets unrouted)
     - 0
     - +10.1 (FF)
     - -
     - 19 after pass 11
     - -

   * - slice-eighth-route (repair stage as an ECO: whole slice routed again on kept guides)
     - a3e8d48
     - routed, GDS, views; whole sign-off FAIL (24 pass; electrical, stale clocks row, record; slack open)
     - +13.0
     - 0
     - -27.7 (FF)
     - 0
     - 0
     - 3,235

   * - slice-ninth-route (ECO: leaf buffers timed with their driver's wire, detoured and changed nets routed afresh)
     - 815a8ac
     - routed, GDS, views; whole sign-off PASS (28 pass)
     - +11.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 3,240

   * - slice-tenth-route (the grid with narrowed M4 pads; ECO guide steps with the constraints; ``runs/slice_tenth_route.rst``)
     - b3a23e2
     - routed, GDS, views; whole sign-off PASS (29 pass)
     - +16.4
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 3,228

   * - top-route-1
     - 960969c
     - clock trees; routing stopped in pin access
     - -113.0 (after the trees)
     - -3,128.7
     - +10.8
     - -
     - -
     - -

   * - top-route-2
     - e33d388
     - clock trees; global route stopped with overflow
     - -87.8 (after the trees)
     - -328.5
     - +8.8
     - 86,820
     - -
     - -

   * - top-m7-trial
     - e33d388 with 0.288 um M7 straps
     - clock trees; global route with overflow
     - -
     - -
     - -
     - 87,173
     - -
     - -

   * - top-route-trial-strip
     - e33d388 with a 40 um short-arm strip
     - clock trees; global route stopped with overflow
     - -157.4 (after the trees)
     - -10,017.8
     - -4.9 (FF)
     - 118,679
     - -
     - -

   * - top-route-3
     - f391450 (repair), f87594b (detail)
     - GDS and views; detailed route stopped after pass 2
     - -190.2 (routed)
     - -2,745.6
     - -191.5 (FF)
     - 1,036 (CUGR)
     - 353 router markers
     - 25.9% utilization with the slices
   * - top-route-4
     - 1532c1a
     - GDS and views; detailed route to its pass 19
     - -832.8 (routed)
     - -46,648.6
     - -95.6 (FF)
     - 3,940 (CUGR)
     - 160 router markers
     - 25.9% utilization with the slices
   * - top-route-4, whole sign-off (``make signoff``)
     - b369a80
     - SIGNOFF OPEN at both levels (slice 24 pass, top 21 pass)
     - -832.8
     - -46,790
     - -95.6 (FF)
     - -
     - top: 7 judged DRC rules (29,299 markers), 111 shorts
     - -
   * - top-eco-trial (ECO stage on top-route-4's detailed route)
     - 5629648
     - ECO repairs; its detailed route did not converge (1,062,882 markers at 70% of pass 0) and was stopped
     - -381.5 (new nets on wire-load models)
     - -2,371.5
     - -29.7 (SS), -19.9 (FF)
     - -
     - -
     - 2,440 new or changed cells
   * - top-route-5 (edge pins clear of the grid, ECO stage)
     - 5629648
     - detailed route, pass 0 (stopped)
     - -223.2 (placed), -585.6 (FastRoute, repaired), -1,979.1 (CUGR)
     - -7,698.5 (placed)
     - +15.0 (FastRoute, repaired)
     - 25,640 (CUGR)
     - 14,027 at 10% of pass 0
     - -

   * - top-route-6, first route (CUGR guides)
     - adc8362
     - global route (CUGR), stopped before the detailed route
     - +3.5 (placed), -157.9 (clock trees), -209.6 (FastRoute, repaired), -2,776.3 (CUGR)
     - 0 (placed), -54,443 (CUGR)
     - +15.4 (clock trees, SS)
     - 16,029 (CUGR); FastRoute 234,132 with the slices as BLOCK masters
     - -
     - -

   * - top-route-6 (slice typed CORE for global routing, FastRoute guides)
     - a1a45b4
     - detailed route to pass 6 of 19 (16,582 markers), not ended
     - -227.5 (FastRoute), -209.6 (repaired), -279.0 (after congestion rounds)
     - -1,850.9 (repaired)
     - +23.5 (SS), +15.0 (FF)
     - 2,256 (first route), 12,021 (after congestion rounds)
     - 57,964 after pass 0, 16,582 after pass 6
     - -

   * - top-route-7 (guides on CORE copies of the slice with their pins outside)
     - c6328d1
     - detailed route, pass 1; stopped by the kernel for lack of memory
     - as top-route-6 (same repaired database)
     - -
     - -
     - 0
     - 8,383 after pass 0
     - -

   * - top-route-8 (strip stage without clock gates; guides on the slice copies)
     - 3232fb3
     - routed, GDS, views; sign-off without DRC (routing, LVS, equiv, rtl pass; slack, clocks, electrical open)
     - -16.5 (placed), -13.7 (clock trees), -95.0 (repaired global routes), -60.6 (routed, sign-off)
     - -207.5 (routed, sign-off)
     - -53.1 (SS), -28.9 (FF)
     - 0
     - 0 after pass 3
     - -
   * - top-eco-8 (ECO stage on top-route-8: repair on the extracted routes, every net routed again on the kept guides; ``runs/top_eco_8.rst``)
     - 99064c1
     - routed, GDS; sign-off without DRC (routing, LVS, equiv, rtl, port skew pass; slack, clock-pin slew, electrical open)
     - -16.9 (extracted), +15.4 (repaired, new nets without wires), -101.8 (routed, sign-off)
     - -518.1 (routed, sign-off)
     - pass (SS), -1.9 (FF)
     - 0
     - 0 after pass 3
     - -
   * - top-eco-8b (the same with the port nets left alone and the SDC after the parasitics; ``runs/top_eco_8.rst``)
     - 97232d1
     - routed, GDS; sign-off in two groups without DRC (routing, LVS, equiv, rtl, port skew, setup pass; hold at FF, clock-pin slew, 1 slew pin open)
     - +12.1 (routed, sign-off)
     - 0.0
     - pass (SS), -2.7 (FF)
     - 0
     - 0 after pass 6
     - -

   * - revb-slice-1 to 3 (revision B slice with its slew repair, ``REVB_SLICE_REPAIR=1``)
     - 6a639c8 to 6439c0e
     - repairs and global routes; the detailed route stopped past 10 GB in the router's guide preparation
     - +7.8
     - 0
     - +3.2 (FF)
     - -
     - -
     - 45 changed cells of 26,739
   * - revb-slice-5 (revision B slice, no cell change), whole sign-off
     - d2ed90e
     - GDS, views, sign-off (24 pass; electrical, clocks, ir as revision A; frozen, record)
     - +7.8
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 3,191
   * - revb-slice-6 (revision B slice on slice-tenth-route, no cell change), whole sign-off
     - 0e7bfa0
     - GDS, views, sign-off (26 pass; frozen stops as a 'tool:' row; the others fail only on stale pending rows)
     - +16.4
     - 0
     - +8.3
     - 0
     - 0
     - 3,228
   * - revb-slice-7 (revb-slice-6 rebuilt at 7ad905a, frozen check from revision A's DEF), whole sign-off
     - 600a7d4
     - sign-off: SIGNOFF PASS, 30 checks pass
     - +16.4
     - 0
     - +8.3
     - 0
     - 0
     - 3,228
   * - revb-top-6 (revision B top on top-route-4)
     - 235befd
     - fill pins moved, repairs, global routes; not detail-routed
     - -200.4 (global routes)
     - -3,861.8
     - -219.8 (SS, global routes)
     - -
     - -
     - 2,852 changed instances of 48,320
   * - revb-top-7 (as revb-top-6, keeping revision A's buffers)
     - ccdf46a
     - fill pins moved, repairs, global routes; not detail-routed
     - -106.6 (global routes)
     - -5,779.9
     - -219.8 (SS, global routes)
     - -
     - -
     - 2,955 changed instances of 48,320
   * - revb-top-9 (revision B top on top-eco-8b: repairs on revision A's extraction, a buffer at each moved pin, whole top routed again; ``runs/revb_top_9.rst``)
     - 44e30c8
     - routed, GDS, views; sign-off in two groups without DRC (slack, clocks, electrical, frozen pin_order open)
     - +15.0 (ECO), -189.2 (routed, sign-off)
     - -18,130 (routed, sign-off)
     - -11.5 (FF)
     - 0
     - 0
     - 3,895 changed instances of 46,734
   * - revb-top-9b (second repair round on revb-top-9's extraction, clock tree held)
     - 603d527
     - repair only; not routed
     - +5.3 (extracted and estimated)
     - 0
     - +5.4 (FF)
     - -
     - -
     - 630 changed cells more
   * - top-eco-8c (top ECO in four sessions, placement estimates under the extraction, on top-route-8's detailed route)
     - a8e5f92
     - routed, GDS; sign-off in two groups without DRC (setup, clocks, electrical, routing, LVS pass; hold open on 3 endpoints)
     - +1.6 (routed, sign-off)
     - 0
     - -4.6 (SS), -2.6 (FF)
     - 0
     - 0 after pass 3
     - -
   * - top-route-9 (whole top flow on slice-tenth-route; ECO with clock buffers before early slices; ``runs/top_route_9.rst``)
     - 0e7bfa0, e26e4a3
     - routed, GDS, views; sign-off in two groups without DRC (slack, clocks, routing, LVS and the rest pass; slew on 1 pin open); a run of the drc check alone stopped after 234 of 1,379 windows; check-physical passes
     - +8.3 (routed, sign-off)
     - 0
     - +4.3 (SS), +2.1 (FF)
     - 0 (guides)
     - 0 after pass 3
     - -
   * - top-route-10 (top-route-9 with the ECO's fix rounds: repair on the routed extraction, changed nets routed alone with every other net held; ``runs/top_route_10.rst``)
     - 0e7bfa0, 002618e
     - routed, GDS, views; sign-off in two groups and drc alone: slack, clocks, electrical, LVS and the rest pass; routing and drc (M3.S.6) fail on the same 3 corner-spacing markers between fix-round nets and held nets; check-flat passes but for revision B's budgets; check-physical, check-scan, check-reset pass
     - +8.3 (routed, sign-off)
     - 0
     - +5.9 (SS), +6.7 (FF)
     - 0 (guides)
     - 0 (router); 3 (sign-off routing and drc)
     - -
   * - revb-top-10 (revision B top on top-route-10, changed nets routed alone with every other net held; ``runs/revb_top_10.rst``)
     - 7ad905a
     - stopped in the second attempt of its first route (5 markers left after the first, 4,719 nets routed)
     - -
     - -
     - -
     - -
     - 5 (first attempt)
     - -
   * - top-route-11 (top-route-10's ECO stage, final stage and views again, with the fix rounds' check in the routing session; ``runs/top_route_12.rst``)
     - e4220a9
     - routed, GDS, views; sign-off timing group passes; drc alone fails on the same 3 M3.S.6 markers that the fix rounds' check, run in the routing session, did not see
     - +8.3 (routed, sign-off)
     - 0
     - +5.9 (SS)
     - 0 (guides)
     - 0 (router and check); 3 (sign-off drc)
     - -
   * - top-route-12 (top-route-11's fix rounds again from its full route, the check in a session of its own; ``runs/top_route_12.rst``)
     - 1cf1e79
     - routed, GDS, views; sign-off in groups: every check passes but ir (a 'tool:' row), drc and routing included; check-flat fails only under revision B's budgets; check-physical, check-scan, check-reset pass
     - +8.3 (routed, sign-off)
     - 0
     - +5.9 (SS), +6.7 (FF)
     - 0 (guides)
     - 0 (router, check, sign-off routing and drc)
     - -
   * - revb-top-11 (revision B top on top-route-11; ``runs/revb_top_11.rst``)
     - e4220a9
     - routed, GDS, views; sign-off timing group: slack, clocks and electrical open, parasitics fails on 2 nets
     - -85.3 (routed, sign-off)
     - -3,164
     - +4.5
     - -
     - 2 after the changed nets' route (clock shorts), 0 after the fix rounds (router)
     - -
   * - revb-top-12 (revision B top on top-route-12, detours through hold cells removed, the fix rounds' check in tiles after every attempt; ``runs/revb_top_12.rst``)
     - f65f9a6
     - routed, GDS, views; check-revb-changes (3,996 of 46,610, 8.57%) and check-revb-pins pass; sign-off started, not finished
     - -69.7 (routed, flow's report)
     - -1,286
     - -4.4 (SS), -16.6 (FF)
     - -
     - 36, 25 and 7 left by the changed nets' route and fix rounds 1 and 2 (check); not judged by sign-off
     - -
   * - release-7f4675d (revision A and the revision B slice from a clean checkout; ``runs/release_7f4675d.rst``)
     - 7f4675d
     - slice and top routed, GDS, views (slice byte for byte as slice-tenth-route, top with top-route-12's netlist and extraction); whole sign-off runs: ksd_slice and ksd_slice_revb SIGNOFF PASS, ksd_top SIGNOFF OPEN on ir alone (its 'tool:' row; 28 checks pass, drc on 1,379 of 6,893 windows); check-window, check-scan, check-reset pass, check-flat fails only under revision B's budgets
     - +8.3 (top, sign-off); +16.4 (slice)
     - 0
     - +5.9 (top, SS); +8.3 (slice)
     - 0 (guides)
     - 0 (router and check)
     - -
   * - revb-top-13 (revision B top on top-route-12, held wires in the changed nets' global route; ``runs/revb_top_13.rst``)
     - 7f4675d
     - changed nets' route, fix round 1 stopped in its fourth attempt; latency script on the changed nets' route: 2,897 clock pins behind clkfeed_0_clock up to 12.1 ps late
     - -90.6 (changed nets' route, extracted)
     - -
     - +0.9 (SS), +6.3 (FF)
     - -
     - 52 left by the changed nets' route; fix round 1: 284, 281, 290 (check)
     - -
   * - revb-top-14 (revision B top on top-route-12, fill pin row with a gap over the clock feed by the south edge)
     - b105f3f
     - changed nets' route; latency script on it: 11,778 of 11,984 figures over 0.5 ps, up to +13.4 ps at SS; fix rounds running
     - -65.6 (changed nets' route, extracted)
     - -
     - -13.1 (SS), +1.6 (FF)
     - -
     - 15 left by the changed nets' route (check)
     - -
   * - revb-top-15 (as revb-top-14, four keep-out tracks beside the clock trunks; ``runs/revb_top_15.rst``)
     - 947d457
     - first attempt of the changed nets' route; latency script on it: 11,778 of 11,984 figures over 0.5 ps, up to +12.6 ps at SS
     - -
     - -
     - -
     - -
     - 30 (router, first attempt)
     - -
   * - top-route-13 (the slice and the top from an empty build folder, register file with the mended reset capture; ``runs/top_route_13.rst``)
     - da86b84
     - slice and top routed, GDS, views (the slice with slice-tenth-route's figures); ksd_slice and ksd_slice_revb SIGNOFF PASS; check-reset-capture, check-scan, check-reset, check-window pass; check-flat fails on hold at SS and under revision B's budgets; the top's sign-off run not finished
     - +4.0 (top, flow); +15.1 (slice, flow)
     - 0
     - -6.3 (top, SS, one path); +4.7 (top, FF)
     - 0 (guides)
     - 0 (router and check)
     - -
   * - top-route-14 (top-route-13's build with the fix rounds' hold pads on the extraction; ``runs/top_route_14.rst``)
     - 127dc59
     - ECO stage, final stage and views again; check-reset-capture, check-scan, check-reset pass; check-flat fails only under revision B's budgets; check-physical passes; the top's whole sign-off run: SIGNOFF OPEN, 28 checks pass (DRC, LVS, slack among them), ir open on its 'tool:' row
     - +3.7 (top, flow)
     - 0
     - +4.2 (top, SS); +4.7 (top, FF)
     - 0 (guides)
     - 0 (router and check)
     - -
   * - revb-top-16 (revision B's top on top-route-14, the current RTL; ``runs/revb_top_16.rst``)
     - 127dc59
     - ECO and the changed nets' route (six attempts, 221 to 43 markers in the check); check-revb-changes passes (7.51%), check-revb-latency fails (+12.5 ps at SS); fix round 1's guides session stops with a segmentation fault in the timing-driven global route, twice
     - -70.5 (extracted, before fix round 1)
     - -3,158
     - +5.7 (FF, extracted)
     - -
     - 43 (check, last attempt)
     - -
   * - slice-m4-pads (power grid alone, with the kit's M3 to M5 rules run flat)
     - bffffa3
     - power grid; also slice-eighth-route's routed database with its vias rebuilt
     - -
     - -
     - -
     - -
     - M4.W.3 0 (33,776 before)
     - -

Function runs of the sign-off command:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Commit
     - Result
   * - bench-first
     - e8c433e
     - 11 of 11 bench runs pass. ``bench_stream_residues_per_cycle`` 64.00,
       ``bench_fill_residues_per_cycle`` 48.03, first-beat latency 12 cycles.
   * - mutants-first
     - e8c433e
     - Control draw 18 of 20 caught (bar 14), whole draw 25 of 30 (bar 26).
       See `Mutants, first draw`_.
   * - mutants-second
     - 180b113
     - Whole draw 28 of 30 caught, control 18 of 20; coverage 100% of lines
       and 209 of 210 branches. All of lock, design, bench, coverage and
       mutants pass on ``ksd_top``.
   * - function-per-lane-modulus
     - 289f147
     - After the per-lane modulus registers: ``ksd_top`` lock, design,
       bench, coverage and mutants pass (whole draw 28 of 30, control 18 of
       20); ``ksd_slice`` lock, design, bench and mutants pass (30 of 30,
       14 of 20).
   * - function-rtl-freeze
     - d9a34aa
     - ``ksd_top`` lock, design, bench, coverage and mutants pass after the
       AXI channel's response bits gained their reset (whole draw 28 of 30,
       control 18 of 20; 100% of 390 lines, 213 of 214 branches), in a CI
       rehearsal on a clean clone of db43f5c.
   * - function-scan-stages
     - 157375e
     - ``ksd_top`` lock, design, bench, coverage and mutants pass with the
       scan pipeline flops in the RTL (whole draw 28 of 30, control 18 of
       20; 100% of 393 lines, 213 of 214 branches).
   * - slice-mutants
     - af83386
     - ``ksd_slice`` draw: whole 30 of 30 caught, control 14 of 20 (bar 14),
       after the bench gained checks of the digit outputs between beats,
       credit pulses at a count of zero and the read-ahead buffer (13 of 20
       before). The six control survivors are loads between beats and reads
       of the macro models with the enable low, which no port shows.
   * - ci-side-by-side
     - 93e305c
     - ``make test`` on a clean clone with an empty ``HOME``, the top's
       function run on 7 cores beside the other steps in turn on 8: 1,036 s
       at a one-minute load of 6 to 37 on the 15 cores (19 on average), at
       most 19.4 GB. ``ksd_top`` lock, design, bench, coverage and mutants
       pass (whole draw 28 of 30, control 18 of 20; 100% of 393 lines, 213
       of 214 branches), ``ksd_slice`` lock, design, bench and mutants pass
       (30 of 30, 14 of 20), and the slice flow's target check, its failure
       on a turned bank and both early runs pass. The top's mutant check
       took 1,034 s, of which the first 10 minutes set up its proofs on one
       core. The survivors are those of `Mutants, first draw`_ and of
       slice-mutants. A second rehearsal, of e2e8356, gave the same results
       in 872 s at a load of 5 to 18 (13 on average), at most 19.0 GB.
   * - function-bank-window
     - bff3ba0
     - ``ksd_top`` lock, design, bench, coverage and mutants pass on three
       cores in 859 s of mutants (whole draw 28 of 30, control 18 of 20; 100%
       of 391 lines, 209 of 210 branches), ``ksd_slice`` lock, design, bench
       and mutants on two in 703 s (30 of 30, 14 of 20). The survivors are
       those of ci-side-by-side, survivor 17 of the top's whole draw among
       them, since the sign-off's bench does not change. ``make check-window``
       passes its 11 runs, and ``make check-window-fails`` fails in 6 of them
       on bank reads beyond the window, in slice 1 as in every other.
   * - function-reset-capture
     - da86b84
     - After the register file's read and write responses took ``rst_n``
       from their error bits: ``ksd_top`` lock, design, bench (15 runs),
       coverage and mutants pass on 7 cores in 709 s of mutants (whole draw
       27 of 30, control 18 of 20). Survivor 10 stands again and is now
       equivalent (see `Mutants, first draw`_). A CI rehearsal of da86b84 on
       a clean clone with an empty ``HOME`` passed in about 20 minutes.

Records
-------

* ``slice_trial_place.rst``: slice synthesis count, the ``LANES`` decision
  and the placed timing.
* ``top_trial_place.rst``: top floorplan, placed timing and the first IR run.
* ``top_place_fix.rst``: scan pipeline stages, reset trunk and the IR run
  with spread slice currents.
* ``slice_first_route.rst``: the first routed slice and its whole sign-off run.
* ``slice_third_route.rst``: macro supply straps, split clock gates and repair
  margins; setup, hold and port skew pass, slew, clock-pin slew and IR remain.
* ``top_first_route.rst``: the top's clock trees by region, and the first
  route, which stopped in pin access until the slices stood on the track grid.
* ``top_route_13.rst``: the slice and the top built again after the register
  file's reset mend, the reset capture check before and after, and the
  routed top's hold miss.
* ``top_route_14.rst``: why the resizer's estimates hid top-route-13's hold
  miss, the fix rounds' hold pads on the extraction, and the top's sign-off.
* ``top_route_3.rst``: the top routed with CUGR's guides after repairs on
  FastRoute's routes, to GDS and views; its timing after routing, flat
  timing, and the top's sign-off run.
* ``top_route_4.rst``: the scan pipeline flops in the RTL, the short arm's fill
  stages held by their slices, the detailed route to its pass 19, and the
  whole ``make signoff`` runs on both levels, the second of which reached
  both verdicts; the causes of the top's shorts and routing markers.
* ``top_eco.rst``: edge pins clear of the grid, the timing ECO stage and its
  trial on ``top-route-4``, and run ``top-route-5``.
* ``slice_fourth_route.rst``: the power grid without the macro halo and with
  M5 straps every 3.6 um, and the first try of the repair stage on the
  detailed routes.
* ``slice_fifth_route.rst``: the repair stage with every net routed again
  (runs slice-fifth-route and slice-sixth-route) and the clock-leaf trial at
  the clock tree.
* ``slice_seventh_route.rst``: the repair stage as an ECO, why it had
  rerouted every net (extraction drops the router's patches, and the router
  routes every net that it is given), held nets, the port budgets'
  reference register in the flow, and the eighth route, which routes the
  whole slice again on the detailed route's guides (runs slice-seventh-route
  and slice-eighth-route).
* ``slice_ninth_route.rst``: the repair stage's new clock leaf buffers timed
  with their driver's old wire, and the nets that the route stage's global
  router took far around, which ``repair_design`` cannot see, routed afresh
  with every changed net; hold and slew pass (run slice-ninth-route).
* ``slice_second_route.rst``: the slice with one modulus register per lane;
  its whole sign-off run passes 23 checks and fails slack, electrical, clocks
  and ir, which stand in ``signoff/pending``. Its figures are recorded in
  ``runs/signoff.csv``.
* ``slice_m4_pads.rst``: the M4 via pads on the macro rails, why the
  slice's own DRC does not see them, the narrower pads and an IR estimate
  (run slice-m4-pads).

Mutants, first draw
^^^^^^^^^^^^^^^^^^^

The first mutant run on the passing bench (``signoff run signoff/ksd_top.toml
--only lock,design,bench,mutants``, 15 minutes on three cores) left five
survivors in the whole draw and two in the control draw:

.. code-block:: text

   survivor 1 (all): rtl/ksd_lane.sv:92: ...lanes[1].u_lane.carry[1] stuck at 1 in 'carry[d] && centered_ones[d]'
   survivor 2 (all): rtl/ksd_axi_channel.sv:113: u_axi_channel.read_request stuck at 0 in '!read_request'
   survivor 10 (all): rtl/ksd_register_file.sv:174: read_address[5] stuck at 0 in '12'h008: ...'
   survivor 17 (all): rtl/ksd_bank_scheduler.sv:119: ...pairs[3].offset[1] stuck at 0
   survivor 28 (all): rtl/ksd_lane.sv:42: ...blocks[0].removed[2] inverted in 'operand >= removed'
   survivor 90 (control): rtl/macros/fakeram_256x64.v:19: 'ce_in && !we_in' stuck at 1
   survivor 106 (control): rtl/macros/fakeregfile_64x64.v:23: ren_in stuck at 1

Survivors 1 and 28 show that the digit vectors did not reach every carry and
borrow boundary of every 16-bit field in every lane. Survivor 2 needs an AXI
master that raises the next request right after a handshake, and survivor 10
an address sweep that flips single address bits of the mapped registers. The
bench gained those tests, and the design was left as it is. In the second
draw (commit 180b113) the range run caught survivors 1 and 28 and the address
sweep caught survivor 10.

Four survivors remain, and we could not make any of them visible at the
ports. Survivor 2 drops a term of the read channel's idle condition, but with
``axi_clk`` at half of ``clk`` the register file finishes a read on the
``clk`` edge halfway through the ``axi_clk`` cycle after acceptance, so no
``axi_clk`` edge sees a read in flight and not done; the chained master
found no such edge in any run. Survivor 17 adds reads of a bank pair outside
the window that no lane takes, and a fill write to that pair still wins.
A check of the bank enables against the window sees survivor 17, but the
bench may not reach inside the design, and the mutant runs simulate the
design flattened into one module, so a monitor bound to the banks would find
no instance to bind to. That check therefore runs as an own check, ``make
check-window``, with the monitor bound into the bench in its own build on the
RTL, and ``make check-window-fails`` shows it failing on a copy of the RTL
with survivor 17's change (commit bff3ba0). In the sign-off's draw survivor
17 still stands. Survivors 90 and 106 are reads of our macro models
with the enable low, whose data the design never takes. The sign-off command allows for such
reads, but notes that the design is too large for it to prove them
unused. The one uncovered branch is the model's unknown value for an entry
read in the cycle it is written, which the design never does.

Since the register file's read data are zeroed from the read's error bit
(commit da86b84), survivor 10 is equivalent to the design. It decodes
address 0x028 as ``ERROR``, but 0x028 is not a listed address, so its read
sets the error bit and returns 0 with ``SLVERR`` whatever the decode gives,
and no other address changes. The address sweep that caught it before can
no longer tell it from the design, so the whole draw catches 27 of 30.
