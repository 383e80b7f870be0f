Revision B top on top-route-12
==============================

Run ``revb-top-12``: ``make revb-top-views REVB_TOP_FROM=build/ksd_top_s13``
at commit f65f9a6 on ``top-route-12``'s routed top (kept as
``build/ksd_top_s13``) and the revision B slice of ``revb-slice-7``, with 8
threads on cores 6 to 13 for the routes and 3 on cores 6 to 8 for the other
sessions. ``REVB_TOP_FROM`` names revision A's build folder directly, so that
make takes its databases as they are: at this commit revision A's ECO stage
has a newer key than ``top-route-12`` (see ``runs/top_route_12.rst``).

The ECO
-------

With the detour search of commit b29186d, which follows revision A's hold
cells as well as its buffers, the ECO takes out 422 cells that lie off the
way from the moved pins (208 on ``revb-top-11``), 224 of them hold cells, and
changes 3,958 of 46,610 instances (2,105 added, 1,177 resized, 254 moved,
422 removed), 8.5% by its own count. On placement estimates it meets the
fill inputs by +13.6 ps at SS and hold by +12.9 ps.

The changed nets' route
-----------------------

The 4,615 changed nets were routed with 34,742 nets held. The first try
of this run, at commit b29186d, stopped when the check after the route grew
to 33 GB on boxes over the whole south strip; commit ca6f861 checks in
tiles of at most 100 um and commit f65f9a6 after every attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router markers
     - Markers found by the check
   * - 0
     - 4,615
     - 4
     - 230
   * - 1
     - 398
     - 1
     - 78
   * - 2
     - 123
     - 0
     - 36

The count was still falling when the attempts ran out, so 36 markers between
changed and held nets are left after this step. In one 100 um tile of the
first attempt the check found 36 corner-spacing, 19 end-of-line keep-out,
5 end-of-line spacing and 5 metal-spacing markers and a short, all rules
that the router did not keep towards the held wires. Commit 9365162 allows
five more attempts.

The fix rounds
--------------

Round 1 extracted the routes at -134.1 ps setup at SS (``revb-top-11``:
-193.1 ps), ``u_fill_distributor.ingress_data[674]`` worst, and hold
-50.9 ps at SS and -49.3 ps at FF, the worst at FF on
``u_fill_distributor.gen_stage[4].strip_modulus[51]``, a path inside the
fill distributor that we have not traced.
Its repair (216 buffers removed, 395 cells resized, 49 of them to a faster
threshold voltage, 21 buffers and 10 hold buffers added) reached -18.4 ps
at SS on estimates under the new nets, and its first route of the 1,051
changed nets left 15 router markers; with the check's, 313 nets went to the
second attempt.

The later attempts of round 1 routed 313 and then 93 nets with no router
marker, and the check found 55 and then 25 markers, so 25 are left after
the round. Round 2 extracted the routes at -54.2 ps setup at SS (TNS
-2.06 ns) and hold -24.7 ps at SS and -33.4 ps at FF; its repair (52 buffers
removed, 81 cells resized, 9 buffers and 5 hold buffers added) met setup and
hold on estimates, and its first route of the 239 changed nets left 12
router markers and 70 in all, on 109 nets. Its second and third attempts left 11
and then 7 markers. Round 3 only reports: setup -69.7 ps at SS (TNS
-1.29 ns), +112.4 ps at FF, hold -4.4 ps at SS and -16.6 ps at FF, so
round 2's routes lost 70 ps of setup and 18 ps of hold at FF against its
repair. The final stage, GDS and views were written (2 hours 25 minutes in
all). ``make check-revb-changes`` passes on the result with 3,996 of 46,610
instances changed (8.57%: 2,149 added, 1,158 resized, 311 moved, 689
removed), and ``make check-revb-pins`` passes (4,338 pins unchanged, 1,027
fill pins moved by -200.01 um on average, in their order). ``make check-revb-latency`` fails on the top: 5,794 of 11,984 clock pin
and corner figures differ from revision A's by more than 0.5 ps, up to
+29.5 ps at SS at ``u_fill_distributor.ingress_data[846]``, although the
routes held every clock net's wires (the slice: 0 of 6,460). We take it to
be the coupling of those wires to the new fill nets beside them, which we
have not shown. The sign-off command's logic group passed lock, size,
structure, equiv and rtl, and ``frozen`` failed only on ``pin_order`` (656
changes), its 'tool:' row; ports, clock_tree, logic and outline pass. LVS fails: 60 nets are open (for example
``_02946_``, whose wire from ``hold32001/A`` on M1 at (370.423, 15.192) um
does not reach ``_14180_/A``) and ``clkfeed_0_clock`` is shorted to
``fill_data[4]``; we have not looked into them. The timing group reads setup
-66.6 ps at SS on 61 endpoints (TNS -1.06 ns), hold -5.0, -10.9 and
-14.9 ps at SS, TT and FF at ``fill_data[728]``, slew on 21 pins at SS, and
the same 60 nets without full parasitics; its clock and set-up checks and
the routing check did not finish within the session.

Between a repair and the routes that follow it, setup at SS still falls
by 148 ps in the changed nets' route, 36 ps in round 1 and 70 ps in round
2. The run starts the rounds better than ``revb-top-11`` (-134.1 ps against
-193.1 ps) and ends 17.6 ps better in the flow's own report of round 3
(-69.7 ps against -87.3 ps). Up to 36, 25 and 7 markers left by the
last attempts of the three routes stay in the database; the sign-off's
routing and DRC checks would judge them.
