Revision B of the top, to its global routes
===========================================

Run ``revb-top-7`` (commit ccdf46a): ``eco/ksd_top_revb.tcl`` on a copy of
the routed top of run ``top-route-4`` (its ``6_final.odb``), with the
revision B slice's views (byte for byte revision A's), on one thread, in
about 15 minutes with at most 8.0 GB. The detailed route of the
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
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 2017 instances: 219 up, 2 up match, 0 down, 1796 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO: 0 registers or clock cells given their masters back
   ECO: 1587 added, 1368 resized, 158 moved, 0 removed of 48320 instances (fill aside)
   ECO: 4174 nets to route again

The top database holds 48,320 instances besides its 3,015,480 fill cells
(the eight slices count as one instance each). ``make check-revb-changes``
on this database against revision A's counts 2,955 changed instances, 6.12%
against the limit of 10%. The 158 moved cells are resized ones that
legalization shifted (148 of them hold buffers); no unchanged cell moved. The
detailed router would have to route the 4,174 released nets: the 1,027
pins' nets, and the nets of every new, resized or moved cell
(``reports/eco_rerouted_nets.txt`` in the build folder). That is 9.6% of the
top's 43,620 signal nets.

Run ``revb-top-6`` (commit 235befd) made the same edits with buffer removal
allowed in ``repair_timing -setup``:

.. code-block:: text

   [INFO RSZ-0059] Removed 1220 buffers.
   ECO: 1575 added, 72 resized, 6 moved, 1205 removed of 48320 instances (fill aside)
   ECO: 2748 nets to route again

Of the 1,205 removed cells, 1,167 were revision A's hold buffers and 22 its
port buffers: the repair takes out buffers (``UnbufferMove``) where its
placement estimates see them on a failing path. Revision A needed those hold
buffers after its detailed route, and sign-off wants a buffer at every port,
so the script now passes ``-skip_buffer_removal``.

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
     - -106.6 ps
     - -12.3 ps
     - -14.5 ps
     - +126.9 ps
   * - Revision B (after the ECO), FF
     - +60.5 ps
     - +154.8 ps
     - +161.4 ps
     - +302.8 ps

The whole top on the same routes:

.. code-block:: text

   revision A, global routes at SS: WNS -591.6 ps, TNS -28197.2 ps, hold WNS -90.8 ps
   revision A, global routes at FF: WNS -118.2 ps, TNS -571.0 ps, hold WNS -94.9 ps
   ECO, global routes at SS: WNS -106.6 ps, TNS -5779.9 ps, hold WNS -219.8 ps
   ECO, global routes at FF: WNS 60.5 ps, TNS 0.0 ps, hold WNS -146.1 ps

The worst fill path after the ECO runs from the new pin through two wire
buffers that repair placed along the route, then through revision A's port
buffer and its two hold buffers to the ingress register:

.. code-block:: text

   471.5 1021.1 v input external delay
    29.0 1050.1 v fill_data[462] (in)
    44.0 1094.0 v wire37000/Y (BUFx12f_ASAP7_75t_R)
   105.7 1199.7 v wire36999/Y (BUFx12f_ASAP7_75t_R)
   109.8 1309.5 v hold32643/Y (BUFx3_ASAP7_75t_L)
    72.7 1382.2 v input436/Y (BUFx2_ASAP7_75t_R)
    40.9 1423.0 v hold32644/Y (BUFx4_ASAP7_75t_L)
   424.8 1367.8   clock network delay (propagated), capture
                                                          -106.6 slack (VIOLATED)

The input delay counts from the reference register's clock (549.6 ps in
these estimates), while the ingress register's clock arrives 124.8 ps
earlier; on revision A's extracted routes the same registers arrive within
81.1 ps of the mean (``ksd_top:clocks``). Clock nets are timed here by their
global routes, not by their real wires, so this figure, too, waits for the
routed database. In run revb-top-6 the worst fill path (-200.4 ps) had 395
ps of wire into a port buffer that had stayed by its register; the repairs
time placement estimates (see below), on which such a wire is a straight
line, while its global route runs through the crowded outer strip.

The digit outputs lose 62 ps at SS between the two global routes of the
same digit nets, before and after the pins move, and the AXI registers'
hold goes from -90.8 to -219.8 ps with nothing changed at the AXI pins. The
likely cause is FastRoute taking other ways for unchanged nets in the second
route, clock nets too, whose estimates replace their real wires; the paths
have not been compared one by one. Only the extracted detailed routes can say
what revision B's margins are, so the next round repairs on them: the
detailed route first, then an ECO on its extraction as
``flow/ksd_top/eco.tcl`` does.

Runs that led here
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What stopped it, and the change that followed
   * - revb-top-1
     - Stopped after the first global route, when the memory of this run and
       a sign-off run beside it passed 10 GB; its port report also called
       ``get_timing_paths``, which this OpenSTA does not have, and now uses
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
   * - revb-top-6
     - Completed; its setup repair removed 1,167 hold buffers and 22 port
       buffers (above). Buffer removal is now left out.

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
* The latency check of the top on its routed database. On the database
  before the detailed route, 909 of 11,984 pin and corner latencies are more
  than 0.5 ps earlier than revision A's (up to 3.4 ps at SS); with the wires
  of the same 4,174 nets taken out of a copy of revision A as well, none
  differ, so the tree is unchanged.
