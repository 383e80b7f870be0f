Top ECO stage and edge pins
===========================

Two changes to the top's flow (commit 5629648), each from a report of run
``top-route-4``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Report that asked for it
   * - Each pin on a die edge takes the nearest free track that keeps
       clear of the M5 straps (south and inner north edges) or of the row
       boundaries (west edge); the grid stage stops when a pin touches or
       comes within spacing of supply metal
     - sign-off lvs: one short; routing: 111 shorts and 130 rule markers;
       drc: M4 and M5 rules at the edges (``runs/top_route_4.rst``, whole
       sign-off run)
   * - A timing ECO stage after the detailed route (``eco.tcl``,
       ``6_2_route_detail.odb`` to ``6_route.odb``): extraction, clock
       leaves with far sink groups, one tie cell per load, slew,
       capacitance and wires over 200 um, setup, hold; the cells that were
       there held in place, only changed nets routed again
     - sign-off slack: -832.8 ps on a path whose detailed route is far
       longer than the global route that the repairs timed; electrical:
       one tie net across the die (1.803 ns); clocks: 554.4 ps of slew on
       a leaf whose sinks lie 107 um from its buffer

The grid check, run on the floorplan of ``top-route-4``, stops:

.. code-block:: text

   ERROR: pin scan_in[2] on M4 touches or nears VSS metal
   ...
   ERROR: 131 pins touch or come within spacing of supply metal

and passes on the new floorplan (``PDN pins clear of supply metal: 5365
ports``).

ECO trial on top-route-4
------------------------

``eco.tcl`` of commit 5629648 on the detailed route of ``top-route-4``
(its ``6_route.odb`` read as ``6_2_route_detail.odb``, in a build folder of
its own, 5 threads), beside the whole sign-off run of that database:

.. code-block:: text

   detailed route, extracted at SS: WNS -832.8 ps, TNS -46648.6 ps, hold WNS -63.6 ps
   detailed route, extracted at FF: WNS -319.0 ps, TNS -2856.2 ps, hold WNS -95.6 ps
   clock leaf buffers: 25 (3 to 14 sinks each, 42 to 153 um from their leaf buffer)
   tie cells: 14 TIELO, 3 TIEHI
   repair_design: 570 slew violations, 17 long wires; 238 resized, 432 buffers
   repair_timing -setup: 504 resized (297 up, 207 Vt); buffering moves failed (RSZ-0075)
   repair_timing -hold: 1,605 hold buffers
   ECO, repaired at SS: WNS -381.5 ps, TNS -2371.5 ps, hold WNS -29.7 ps
   ECO, repaired at FF: WNS -80.1 ps, TNS -172.0 ps, hold WNS -19.9 ps
   ECO: 2440 new or changed cells, 4430 nets to route again

These figures time the new nets by wire-load models rather than routes
(EST-0027: the repair commands have no estimate once the extracted
parasitics are read); only a routed and extracted result counts. The trial did not reach one. Its first
detailed route held 24.7 GB in its first pass, and the kernel stopped it for
lack of memory, with the sign-off run and the next run's global route
beside it: the ECO's detailed route loads the whole top, like the route
stage's. The second, alone on the machine on 14 threads, repaired the same
way and did not converge:

.. code-block:: text

   Completing 10% with 360461 violations.   elapsed time = 00:04:09, memory = 28559.20 (MB)
   Completing 30% with 641304 violations.   elapsed time = 00:09:07
   Completing 50% with 792677 violations.   elapsed time = 00:11:43
   Completing 70% with 1062882 violations.  elapsed time = 00:17:41, memory = 30285.38 (MB)

It was stopped there. The route stage's first pass on every net had ended
with 7,765, so the router did more than route the 4,430 changed nets
beside the others' wires; the database keeps every net's guides from the
route stage, and whether the router took those nets again is not yet read.
A third trial removed the guides of the 41,269 unchanged nets before the
detailed route (all 4,430 changed nets had guides): the router's first pass
read 360,909 markers at 10% and 473,143 at 20%, within 0.1% of the second
trial, so the guides are not the cause; it was stopped there, and that
change was not kept. The stage now runs only with ``TOP_ECO=1``; what the
router finds in the reloaded routes is the next thing to read (its marker
report by layer and type, on a small window).

The worst path left is a clock gate's enable
(``gen_stage[6].strip_cfg_valid`` to ``_18225_/ENA``, -381.5 ps): its last
net runs from a ``BUFx24`` in the channel below slice 5 to an inverter in
the channel above it, 112 um apart, with 92 fF on it, so its route goes
round the slice or over it on M7. Neither sizing nor a repeater at the
placed midpoint (over the slice) mends it; the gate's copy must sit on the
same side as its enable's source, or the enable must be registered there.

Run top-route-5
---------------

``make top-views TOP_BUILD=build/ksd_top_r5`` at commit 5629648 (4 threads
on cores 0 to 3, 10 in routing), from synthesis, with both changes. It was
stopped in the detailed route's first pass, to give the machine's memory to
the ECO trial's detailed route; its figures:

.. code-block:: text

   grid:        PDN pins clear of supply metal: 5365 ports
   placed:      WNS -223.2 ps, TNS -7698.5 ps (top-route-4: -7.8 ps)
   clock trees repaired at SS: WNS -489.3 ps, hold +13.9 ps (top-route-4: -136.3 ps)
   global route (FastRoute) at SS: WNS -584.0 ps, hold -44.3 ps
   repaired on FastRoute's routes at SS: WNS -585.6 ps, TNS -25,295 ps, hold +15.0 ps
   global route (CUGR): total wire overflow 25,640 (top-route-4: 3,940); WNS -1,979.1 ps at SS
   detailed route, pass 0: 14,027 markers at 10% (top-route-4: 7,765 at the end of pass 0)

The pins moved by one to three tracks, and global placement spread the
sequencer's counter logic this time (``u_sequencer.count[1]`` to
``beats_left[2]``, -223.2 ps placed, through five wire buffers); after the
trees the worst paths are the enables of the fill distributor's ingress
clock gate copies (``_18237_`` and its four copies, -584.0 to -328.9 ps on
FastRoute's routes), as in ``top-route-4``. CUGR's worst path then runs
through the reset trunk of the long arm, one of whose nets (111.6 fF) CUGR
took a long way round (914 ps). Both runs' CUGR congestion reports hold
about 27,000 units of overflow, most over the short arm's slices 4 and 5
(x 0 to 200 um, y 150 to 350 um); how CUGR's own total rose six times is
not yet read. The placement of this run is no base for a sign-off run;
the next run needs the sequencer and the ingress clock gate's copies held
together first.
