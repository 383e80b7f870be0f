Top sixth route
===============

Run ``top-route-6``: the top in ``build/ksd_top_r6``, 6 threads up to the
clock trees (cores 9 to 14) and 10 in routing (cores 5 to 14), on the
slice views of ``slice-third-route``. Synthesis and the floorplan are the
databases of ``top-route-5`` (commit 5629648), whose scripts for those
stages are unchanged; their keys were written again for the later
commits, which changed only ``flow/top.mk`` and later stages. The grid
(commit adc8362), placement, clock trees (adc8362) and routing (a1a45b4)
ran afresh.

What changed, each from a report of an earlier run:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Report that asked for it
   * - The sequencer's own logic, every cell whose loads are all
       sequencer cells, held at the mean place of its loads during global
       placement, like its flops (150 cells)
     - ``top-route-5`` placement: -223.2 ps on a counter path that ran
       from (137, 121) to (321, 9) um and back
   * - One tie cell by each load (``repair_tie_fanout``): 14 TIELO and 3
       TIEHI in place of shared ones
     - sign-off electrical of ``top-route-4``: one TIELO drove two AXI
       response port buffers and the unused credit pins of all eight
       slices, 1.803 ns of slew
   * - Repeaters on nets over 200 um at every repair
     - ``top-route-4``: three BUFx3 on 58 to 84 fF along slice 7's fill
       path lost 240 ps between global and detailed routing
   * - Leaf buffers at the tree stage for groups of three or more clock
       sinks over 40 um from their buffer (11 in this run, 45 to 113 um)
     - sign-off clocks of ``top-route-4``: 554.4 ps of clock-pin slew on
       the control registers below slice 5, hung on a buffer in the outer
       strip
   * - M8 and M9 straps at 6.4 um pitch (was 12.8), bump feed points
       written again (588 on VDD, 528 on VSS)
     - ``make check-top-ir`` on ``top-route-4``: 2.96% VDD and 3.50% VSS
       against the top's 2.0%
   * - The slice master typed CORE while the global router builds its
       grid, and FastRoute's guides after its congestion rounds for the
       detailed router in place of CUGR's
     - this run's first route, below

Placement and clock trees
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - ``top-route-4``
     - ``top-route-5``
     - ``top-route-6``
   * - Global placement
     - -159.8 ps
     - -2,664.3 ps
     - -74.3 ps
   * - Placed
     - -7.8 ps
     - -223.2 ps
     - +3.5 ps (TNS 0)
   * - Clock trees built, before repair
     - -1,170.8 ps
     - -2,571.6 ps
     - -1,354.3 ps
   * - Clock trees repaired
     - -136.3 ps
     - -489.3 ps
     - -157.9 ps (FF +134.9 ps; hold +15.4 and +3.6 ps)

Placement took 5.5 minutes (``top-route-5``: 35, most of it repair).
The balance rounds left 24.9 ps between the earliest and latest group at
SS, with 253 delay buffers on 62 chains.

Static IR drop on the placed top (``make check-top-ir`` with this run's
``4_place.odb``, each slice at the 136.848 mW of its sign-off run):
1.396% on VDD (9.769 mV, at slice 7) and 1.741% on VSS (12.189 mV, at
slice 6), against 2.961% and 3.495% on ``top-route-4`` and the top's
share of 2.0%.

First route: the global router's view of the slices
---------------------------------------------------

The first route ran the stage as before (repairs on FastRoute's routes,
then CUGR for the detailed router). CUGR ended with 16,029 overflows and
-2,776.3 ps at SS on its routes::

    Total wire overflow:   16029
    global route (CUGR) at SS: WNS -2776.3 ps, TNS -54443.3 ps

The worst net ran from a fill stage below slice 4 to the clock gate
``_18227_`` in the channel below slice 5, 110 um apart: CUGR's guide for
it spans x 9 to 231 um and y 140 to 488 um on M3 and M4, and none on M7,
which is free over the slices. FastRoute's own table showed the same:
M7 carried 461 units of 1,725,869 (0.03%), and M3 overflowed 217,306
times. A scratch session read the routing resources three ways on this
run's placement:

.. list-table::
   :header-rows: 1

   * - Slices
     - M6 resources
     - M7 resources
     - FastRoute overflow
   * - As placed (BLOCK masters)
     - 1,725,411
     - 1,725,869
     - 234,132 (M3 217,306)
   * - Removed
     - 4,866,290
     - 4,532,787
     - -
   * - Master typed CORE
     - 1,732,749
     - 4,532,787
     - 2,256 (M3 179, M4 2,076)

So the router blocks every layer over a BLOCK master, M7 included,
though the slice's abstract holds nothing above M6; typed CORE, the
slice blocks only what its obstructions cover. The CUGR route was
stopped before its detailed route. The route stage now types the slice
CORE around the router's first call and BLOCK again right after, and
the detailed router takes FastRoute's guides after its congestion
rounds.

Second route
------------

.. list-table::
   :header-rows: 1

   * - Step (SS)
     - Overflow
     - WNS
     - TNS
   * - FastRoute, before repair
     - 2,256
     - -227.5 ps
     - -8,110.5 ps
   * - FastRoute, repaired (FF +98.9 ps, hold +23.5 and +15.0 ps)
     - -
     - -209.6 ps
     - -1,850.9 ps
   * - FastRoute with its congestion rounds, for the detailed router
     - 12,021 (M6 9,160)
     - -279.0 ps
     - -3,289.2 ps

The overflow after the congestion rounds lies almost all in the routing
cells across the short-arm slices' east edge (x 200 to 236 um), where
each slice's digit pins meet the port buffers in the inner strip, and
where the slice covers most of each cell. The worst paths on these
routes are the enables of the ingress clock gate ``_18237_`` and its
copies (-279.0 to -118.6 ps), which stand by their registers in both
arms while the enable comes from the fill ingress, and the modulus from
the ingress register to the first two stages of the configuration
strip (-172.9 ps), which one flop drives to both arms. Neither is
mended by placement or repair; both ask for a register stage or a
clone of the gate per region in the RTL.

The detailed route's first try was stopped by the kernel for lack of
memory (a slice run and a sign-off run beside it); it was started
again in a session of its own on the same guides.

A scratch session ran CUGR on the repaired database with the slice typed
CORE as well: 15,856 overflows, bottleneck on M4 in routing cell (90, 475),
about (51, 271) um, in the channel below slice 5 where its last fill stage
and control registers stand, and -1,357.5 ps at SS on its routes
(-2,776.3 ps as BLOCK). So CUGR's detours do not come from M7 alone, and
FastRoute's guides stay in the flow.

Detailed route
--------------

On FastRoute's guides the detailed router left far more markers than on
CUGR's in ``top-route-4``, and its first passes were slow (10 threads, 21 to
24 GB); later passes took about 11 minutes and removed a fifth to a
third of the markers each:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Markers
     - Largest classes
   * - 0
     - 49.7 min
     - 57,964
     - shorts 8,868 on M6, 4,548 on M7, 3,362 on M4; end-of-line keep-out
       5,120 on M6; V6 cut spacing 3,430
   * - 1
     - 46.6 min
     - 38,977
     - shorts 7,942 on M6, 3,422 on M7, 2,348 on M4; end-of-line keep-out
       5,216 on M6, 3,486 on M7; V6 cut spacing 2,424
   * - 2
     - 11.6 min
     - 27,417
     -
   * - 3
     - 10.4 min
     - 22,451
     -
   * - 4 to 6
     - about 9 min each
     - 18,671, 17,385, 16,582
     - after pass 6: shorts 5,632 on M6, 1,418 on M4, 1,301 on M3, 1,157
       on M5, 891 on M2, 836 on M7; end-of-line keep-out 1,403 on M6,
       1,049 on M5; V6 cut spacing 638

The wire on M7 rose to 164,789 um (of 991,202), most of it over the
slices, and the markers gather on M6 above all (shorts) and on the V6
cuts. From pass 4 on, each pass removed only 5 to 7% of them, so the
run does not reach a clean route within its 19 passes. Where they lie was not read: the router writes its marker report
only at its end, and the run had not ended when the work of this commit
was written down, so no routed database, GDS or sign-off of this run
exists. The top's routed database stays that of ``top-route-4``.

Not checked
-----------

- The markers' places and their cause. The slices' M6 supply pins and
  obstruction lie under every M7 route over a slice, and the top's own
  M6 and M7 straps and their V6 cuts cross them, so the detailed router's
  way down from M7 is the first place to read.
- Hold and setup after the detailed route, extraction, sign-off, flat
  timing and the own checks on this run.
- The top's DRC with the memory macros' LEF declared in the sign-off
  configuration (a trial of the command's ``drc`` alone on the GDS of
  ``top-route-4`` was stopped after two hours, 121 of 1,379 windows done,
  to free memory for this route), so whether that declaration clears
  M4.W.3 inside the slices is still open.
