Revision B of the top, to its global routes
===========================================

Run ``revb-top-6``: ``eco/ksd_top_revb.tcl`` on a copy of the routed top of
run ``top-route-4`` (its ``6_final.odb``), with the revision B slice's views,
on one thread, in about 15 minutes with at most 8.1 GB. The detailed route of the
changed nets (``eco/detail_route.tcl``) was not run: the router's guide
preparation on a routed database needed more than the 10 GB that these runs
were given at the slice already (``runs/revb_slice.rst``), and the top's ECO
trial took 24.7 to 30 GB (``runs/top_eco.rst``). So every figure below is
timed on FastRoute's global routes, with the slices by their Liberty, and is
no sign-off figure.

What the ECO did
----------------

The 1,027 fill pins moved from 426.1 to 573.9 um (revision A's floorplan) to
226.0 to 373.8 um along the south edge, on M5, in the same order and pitch,
each on a track clear of the grid's straps.

.. code-block:: text

   ECO: 7426 registers, slices and clock cells held
   ECO: 1027 fill pins on the south edge from 226.032 to 373.800 um
   [INFO RSZ-0034] Found 992 slew violations.
   [INFO RSZ-0038] Inserted 1567 buffers in 992 nets.
   [INFO RSZ-0094] Found 1046 endpoints with setup violations.
   [INFO RSZ-0059] Removed 1220 buffers.
   [INFO RSZ-0051] Resized 215 instances: 99 up, 1 up match, 0 down, 115 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO: 0 registers or clock cells given their masters back
   ECO: 1575 added, 72 resized, 6 moved, 1205 removed of 48320 instances (fill aside)
   ECO: 2748 nets to route again

Of the 1,205 removed cells, 1,167 are revision A's hold buffers, 22 its port
buffers and 16 other buffers: ``repair_timing -setup`` takes buffers out
(``UnbufferMove``) where its placement estimates see them on a failing path.
The hold figures below do not show it, because they time global routes whose
hold is already off by more than that, but revision A needed those buffers
after its detailed route. The script now passes ``-skip_buffer_removal``.

The top database holds 48,320 instances besides its 3,015,480 fill cells
(the eight slices count as one instance each). ``make check-revb-changes``
on this database against revision A's counts 2,852 changed instances, 5.90%
against the limit of 10%. The detailed router would have to route the 2,748
released nets: the 1,027 pins' nets, and the nets of every new, resized,
moved or removed cell (``reports/eco_rerouted_nets.txt`` in the build
folder). That is 6.3% of the top's 43,620 signal nets.

Timing on global routes
-----------------------

Worst setup slack at the ports whose budgets revision B tightens, under both
revisions' budgets. A fill figure is the worst path into the registers that
the fill inputs reach, a digit figure the worst path to a digit output.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Database, global routes
     - Fill, B (50%)
     - Fill, A (40%)
     - Digits, B (55%)
     - Digits, A (40%)
   * - Revision A, SS
     - -98.8 ps
     - -4.5 ps
     - +47.8 ps
     - +189.2 ps
   * - Revision A, FF
     - +179.6 ps
     - +273.9 ps
     - +175.3 ps
     - +316.8 ps
   * - Pins moved, before repair, SS
     - -373.2 ps
     - -278.9 ps
     - -14.5 ps
     - +126.9 ps
   * - Pins moved, before repair, FF
     - -55.5 ps
     - +38.8 ps
     - +161.4 ps
     - +302.8 ps
   * - Revision B (after the ECO), SS
     - -200.4 ps
     - -106.1 ps
     - -14.5 ps
     - +126.9 ps
   * - Revision B (after the ECO), FF
     - -74.3 ps
     - +20.0 ps
     - +161.4 ps
     - +302.8 ps

The whole top on the same routes:

.. code-block:: text

   revision A, global routes at SS: WNS -591.6 ps, TNS -28197.2 ps, hold WNS -90.8 ps
   revision A, global routes at FF: WNS -118.2 ps, TNS -571.0 ps, hold WNS -94.9 ps
   ECO, global routes at SS: WNS -200.4 ps, TNS -3861.8 ps, hold WNS -219.8 ps
   ECO, global routes at FF: WNS -74.3 ps, TNS -137.0 ps, hold WNS -146.1 ps

The worst fill path after the ECO runs from the new pin through the wire
buffer that repair placed beside it, then 395 ps of wire to the port buffer
that still stands by the ingress register:

.. code-block:: text

   471.5 1021.1 v input external delay
    49.9 1071.0 v fill_data[485] (in)
    48.9 1120.0 v wire36954/Y (BUFx16f_ASAP7_75t_L)      55.7 fF
   395.4 1515.4 v input461/Y (BUFx6f_ASAP7_75t_L)
                                                          -200.4 slack (VIOLATED)

The repairs timed placement estimates (see below), on which this wire is a
straight line; its global route runs through the crowded outer strip and is
far longer. The next round should repair on the global routes, with
``repair_design -max_wire_length`` so that the fill nets get repeaters, or
move the port buffers to the middle of their nets.

The digit outputs lose 62 ps at SS between the two global routes of the
same digit nets, before and after the pins move, and the AXI registers'
hold goes from -90.8 to -219.8 ps with nothing changed at the AXI pins. The
likely cause is FastRoute taking other ways for unchanged nets in the second
route, clock nets too, whose estimates replace their real wires; the paths
have not been compared one by one. Only the extracted detailed routes can say
what revision B's margins are.

Runs that led here
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What stopped it, and the change that followed
   * - revb-top-1
     - The port report called ``get_timing_paths``, which this OpenSTA does
       not have, after the first global route; it now uses
       ``find_timing_paths``.
   * - revb-top-2
     - The slice's views were rebuilt while the session read them.
   * - revb-top-3
     - No line of the port report after 14 minutes of a search from the
       1,027 fill ports; the report now looks for the paths at the
       registers that the ports reach.
   * - revb-top-4
     - The incremental global route of the pins' nets
       (``global_route -start_incremental``, then ``-end_incremental``) was
       still in FastRoute's maze routing after 25 minutes
       (``GlobalRouter::endIncremental``, ``FastRouteCore::mazeRouteMSMD``
       on the stack), where the whole global route takes well under a
       minute in this session (15 s in the route stage of top-route-4). Each
       edit is now followed by a whole global route with no congestion
       iterations.
   * - revb-top-5
     - ``repair_design`` stopped at once with ``[ERROR EST-0104]
       inconsistent parasitics state`` on the global-route parasitics of this
       database. The repairs now time placement estimates.

Detailed route
--------------

``help detailed_route`` lists no option that names the nets to route. The
work can be bounded only by the guides and by ``-droute_end_iter``.
``eco/detail_route.tcl`` keeps the guides of the released nets alone and takes
at most 10 passes at the top (``REVB_TOP_ROUTE_PASSES``). On the slice even
that ran past 10 GB before routing, in the router's guide preparation, so
this is unproven. The remaining way is to route the released nets in a
scratch database in which the other nets' wires are special wires, which the
router keeps as they are, and to copy the new routes back. Until then the
revision B top has no routed database, GDS, views or sign-off run.

Not run or not checked
----------------------

* Detailed route, fill, final stage, GDS, views and ``signoff run
  signoff/ksd_top_revb.toml``.
* Flat timing of revision B.
* The latency check of the top compares the revision B database before its
  detailed route, whose clock nets keep revision A's wires (see the
  integration notes for its result).
