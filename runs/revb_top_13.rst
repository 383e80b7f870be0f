Revision B top on top-route-12, held wires in the global route
==============================================================

Run ``revb-top-13``: ``make revb-top-views REVB_TOP_FROM=build/ksd_top_s13``
at commit 7f4675d on ``top-route-12``'s routed top and the revision B slice
of ``revb-slice-7``, with 7 routing threads on cores 8 to 14 and 3 threads
on cores 12 to 14 for the other sessions. Commit 7f4675d answers the four
causes found on ``revb-top-12`` (``runs/revb_top_12.rst``): every existing
net keeps guides in the fix rounds and a route stops on a net without them,
the fix rounds' check stops on a net with two or more pins and no wire,
the moved pins keep clear of other nets' M5 wires by the edge, the route of
the changed nets keeps one track free beside the held clock-trunk wires, and
the global route of the changed nets counts the held wires as blockages and
gives the 30% of nets with the least slack resistance-aware layers.

The run did not reach its final stage. Its first fix round was stopped by
the kernel for lack of memory when revision A's ECO route of run
``release-7f4675d`` ran beside it, and was started again alone; we stopped
it in its fourth attempt, since the markers that its check found did not
fall (see below).

The ECO
-------

As on ``revb-top-12``: 2,105 cells added, 1,177 resized, 254 moved and 422
removed (3,958 of 46,610, 8.5% by the ECO's own count), +13.6 ps setup at
SS on placement estimates.

The changed nets' route
-----------------------

The global route of the 4,615 changed nets ran with 307,465 held wire
segments as blockages. The long changed nets went to M6 and M7 for 27.8% and
7.9% of their guides (``revb-top-12``: 15.5% and 0.0%). The route kept
2,126 obstructions of one track beside the wires of 554 held clock-trunk
nets.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router markers
     - Markers found by the check
   * - 0
     - 4,615
     - 4
     - 162
   * - 1
     - 282
     - 0
     - 93
   * - 2
     - 163
     - 0
     - 70
   * - 3
     - 114
     - 0
     - 55
   * - 4
     - 87
     - 0
     - 54
   * - 5
     - 86
     - 0
     - 52

The first attempt's markers fell from 230 (``revb-top-12``) to 162, but the
count then levelled off, and 52 markers between changed and held nets are
left after this step.

On the extraction of these routes, setup at SS was -90.6 ps (``revb-top-12``:
-134.1 ps) and hold +0.9 ps; at FF setup +86.9 ps and hold +6.3 ps.

Clock latency
-------------

The latency check's script (``checks/revb/latency.tcl``) ran on this step's
database against revision A's table of ``top-route-12``: 9,146 of 11,984
pin and corner figures differ, 5,794 by more than 0.5 ps, up to +12.1 ps at
SS at ``u_fill_distributor.ingress_data[900]`` (``revb-top-12``: +29.5 ps).
The 5,794 figures are the 2,897 clock pins behind the clock feed
``clkfeed_0_clock`` at both corners, each more than 5 ps late, and every
other pin lies within 0.5 ps. In the SPEF the feed's load rose from 7.5 fF to
12.6 fF (ground 7 to 9 fF, coupling 0 to 4 fF); the feeds after it changed
by less than 0.7 fF. The feed runs along the south edge on M4 at
y = 0.348 um from x = 221.2 to 300.3 um, under the M5 pins of the moved
fill bus (0 to 0.4 um): 518 of the 1,027 pins lie over it, and their routes
leave north across it. The keep-out of commit 7f4675d holds tracks beside a
clock wire on its own layer, not the crossings above and below it.

The next run, ``revb-top-14``, places no fill pin over a clock wire on the
layers beside the pin layer by the edge, so that the pins' row has a gap
there (``runs/revb_top_14.rst``).

The fix round
-------------

Round 1 extracted the changed nets' routes as above and its repair met setup
and hold on estimates (WNS 0.0 ps at SS, hold +4.9 ps). It changed 347
cells, removed 114 and routed 805 nets.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router markers
     - Markers found by the check
   * - 0
     - 805
     - 24
     - 284
   * - 1
     - 425
     - 1
     - 281
   * - 2
     - 420
     - 1
     - 290

The check's markers did not fall, and we stopped the run in attempt 3. The
markers move: the pairs after attempt 2 are mostly others than after
attempt 1. In one 100 um tile of attempt 1's database (x 227.6 to 328.6 um by
the south edge) the router's rule check, run alone, found 24 end-of-line
keep-out, 20 corner-spacing, 7 end-of-line spacing and 6 metal-spacing
markers, where the router had counted one. 30 of the 57 name one net only
(the other shape belongs to no signal net; on M5 these lie where the
grid's straps run), and 51 name no net that the round's repair changed, so
they are nets released by earlier markers or their neighbours. One
corner-spacing marker on M3 at (262.42, 1.15) um lies between
``fill_data[892]``, which drops from its M5 pin through M4 to M3 at
y = 1.155 um, and ``net34645``, whose M3 wire on the next track ends at
y = 1.147 um with an 8 nm patch. On ``revb-top-12``, whose global route did
not count the held wires, the same round went from 55 to 25 markers. We have
not found why the router does not see these markers. Two guesses stand, and
no run has tested either: that the guides of 7f4675d, drawn around the held
wires, pack the released nets more tightly by the pins, and that an attempt
which releases only the marker nets leaves their neighbours held as fixed
shapes, towards which the router does not keep these rules, so that each
attempt makes new markers beside the old ones.
