Top clock trees and first routes
================================

Runs ``top-cts-trials`` (on the placed top of commit 960969c with the second
slice's views, flow scripts run by hand), ``top-route-1`` (commit 960969c,
``make top-views`` with the third slice's views) and ``top-route-2`` (commit
e33d388, the same after the floorplan fix).

Clock trees
-----------

The tree builder, given both clocks of the placed top, spread the top's
registers widely. Its own options did not help much:

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - ``clk`` registers at SS: mean, least, most (ps)
   * - sink clustering, clock nets repaired
     - 896, 743, 1,078
   * - and 60 um between buffers
     - 845, 723, 1,051
   * - and balanced levels, 40 um clusters
     - 893, 729, 1,069

A clock path to a far register showed why: four wire buffers from the pin at
the corner block's west edge to the root at the centre of the L (287 ps),
six balancing buffers, and twelve levels of H-tree over the notch. Even the
``axi_clk`` registers, all in the corner block, arrived at 271 to 356 ps.
So ``flow/ksd_top/cts.tcl`` builds the trees by region, as the plan's timing
section describes, with feeds along the outer strips and delay buffers at
their heads. Four trials led to the version in use:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cause found
     - Groups at SS after balancing
   * - Feeds from the pin, one per region
     - Delay counts overshot and the latest group crept up by 25 ps a round;
       a multicycle on ``scan_en`` counted its hold edge in ``clk`` periods
       into ``axi_clk`` registers (-8.3 ns)
     - 1,045 to 1,104 ps, 803 delay buffers
   * - Whole buffers only, feeds before groups
     - ``rst_n`` inputs referred to the mean register arrival, so their
       pin-to-pin bounds lost the insertion delay
     - 728 to 752 ps, 338 delay buffers
   * - ``clk`` pin moved to the corner block's south edge
     - Separate feeds from the pin share no clock path, so OCV between
       neighbours is counted in full
     - 689 to 714 ps
   * - Trunks along both arms, feeds branching off
     -
     - 689 to 713 ps, 237 delay buffers

With the trunks, the placed top after the tree and its repair read WNS
-113 ps at SS (hold +14.4 ps at SS and +10.8 ps at FF). The worst paths run
in one cycle from the corner block to registers beside the far slices: the
register file's address to clock-gate enables, the fill distributor's
ingress configuration to each slice's strip register, and the credit limit
to each slice's control.

First route
-----------

``top-route-1`` stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_slice\[1\].u_slice/cfg_credit_limit[0] (ksd_slice).
   ...
   [ERROR DRT-0073] No access point for gen_slice\[0\].u_slice/credit_e (ksd_slice).

Each failing pin lay off the top's tracks: slice 0 stood at y = 39.96 um,
half an M4 pitch off the top's M4 tracks, and slices 1 to 7 at x positions
that were not whole M5 pitches. Most off-track pins found an access point
and these eight did not. The floorplan now places every slice on a grid of
0.432 x 2.16 um, the least common multiple of the site width and the M5
pitch, and of the row height and the M4 pitch. The die becomes 1,128.816 x
604.8 um, and the channels 11.6 um on the long arm and 10.3 um on the short
one.

Second route
------------

``top-route-2`` passed pin access, and its trees came out as in the trials:
groups of registers from 687 to 712 ps at SS and 407 to 476 ps at FF, 294
delay buffers, and after the trees' repair WNS -87.8 ps and TNS -328.5 ps at
SS, hold +14.7 ps at SS and +8.8 ps at FF. Global routing then iterated for
more than 15 minutes, and the run was stopped. A separate global route of
the same database with ten extra iterations ended with:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      2902505    637486   21.96%      2 / 1 / 17
   M3      3636613    486480   13.38%      0 / 1 / 81434
   M5      2668680    102057    3.82%      0 / 1 / 5369
   M7      1725869     14571    0.84%      0 / 0 / 0
   Total  15446693   1628791   10.54%      2 / 3 / 86820

Nearly all of the 10,007 congested cells lie over and beside the short
arm's slices (x = 0 to 250 um, y = 150 to 500 um), and most are vertical
cells with no capacity left: over a slice only M7 is free, and under each
M7 supply strap not even that. The layer assignment then spills the
vertical traffic onto M3 and M5, which the slices block. The plan's track
count put the short arm's fill on M7 over the slices, but the router does
not follow it by itself.

A trial with a 40 um outer strip on the short arm (``outer_short`` 40 in
the top's settings, not committed; die 1,148.688 x 604.8 um) placed at WNS
-23.8 ps and came out of the trees at -157.4 ps, and its global route
overflowed more, not less:

.. list-table::
   :header-rows: 1

   * - Short arm's outer strip
     - M3 overflow
     - M5 overflow
     - Total overflow
   * - 20 um (top-route-2)
     - 81,434
     - 5,369
     - 86,820
   * - 40 um (trial)
     - 112,452
     - 6,002
     - 118,679

The congested cells of the trial again lie over the short arm's slices and
over slices 0 and 1, and the nets named most often are the fill data of
slice 7 (``slice_fill_data[923]`` to ``[948]``). So the strip's width is not
the cause. What is left to find is why the router takes these nets across
the slices on layers that the slices block, rather than on M7 or through
the strip: how it reaches the slices' M5 pins on their south edges, which
lie in the row of cells that the slice's obstruction shares, is the first
suspect. Two more observations narrow it down. The router's table of resources
already leaves out the slices (M3 keeps 5.48 million of the die's some 36
million track cells, which matches the routable 15%), and obstructions over
the slices written into the database change nothing, so the slices are
seen as blocked. And the congested nets are the expected ones: a buffer in
the corner block at (222.7, 143.0) um drives a fill stage register in the
channel above slice 4 at (221.5, 263.4) um, straight across the slice,
which only M7 can carry. The congested cells over a slice sit in the
columns under its M7 supply straps, where no track is left, and the layer
assignment then falls back to M3. A third trial tested that: the same
flow with the M7 supply straps narrowed from 0.544 to 0.288 um (top-m7-trial,
not committed), so that no GCell column is covered. M7's resources grew by
6%, and the overflow did not move (M3 83,406, M5 3,758, total 87,173), with
M7 still at 0.87% of its tracks. So the router is not short of M7 over the
slices. The route guides of that trial say where the demand really is: of
the 4,611 guide boxes that touch a short-arm slice, only 8 lie inside one;
the M3 and M5 boxes (2,229) nearly all start just outside the slice's south
edge and end on a pin, and the rest sit on the north edge. So the overflow
is pin access in the row of GCells that straddles each slice's edge, half
of it blocked by the slice, where every fill, setting and scan pin needs a
vertical segment. The congestion report's coordinates had suggested cells
well inside the slices, which the guides do not bear out. Aligning the
slices' edges with the GCell grid, or giving the router the pins' GCells
whole, is the next thing to try.

The other global router that OpenROAD carries (``global_route -use_cugr``)
took the same database in 44 s to a total wire overflow of 806, with 4,035
nets still over and its bottleneck again at slice 0's south edge; it warned
that more than a thousand slice pins are hard to access (GRT-0274). A time-boxed trial took it on to detailed routing
(top-dr-trial, 12 threads, not committed): the first pass ended with 7,094
violations after 25 minutes, and the second had come down to 3,512 at half
its way when the run was stopped for the end of the session. So the top
does route with that global router, and the next run should put it into
the flow and let detailed routing finish.
The strip stays at 20 um and the straps at 0.544 um, and the top has no
routed database, GDS, views or sign-off run yet.

The worst paths after the trees and their repair (estimated parasitics,
SS) are clock-gate enables. top-m7-trial came out of its trees with the same
figures as top-route-2 (294 delay buffers, WNS -87.8 ps, TNS -328.5 ps),
and its report shows them:

.. code-block:: text

   -87.8  u_fill_distributor.ingress_valid  ->  _18019__copy1/ENA   (clock gating check)
   -69.8  u_fill_distributor.ingress_valid  ->  _18019_/ENA
   -56.9  u_axi_channel.read_request        ->  _18021_/ENA

   733.3 ^ u_fill_distributor.ingress_valid$_SDFF_PN0_/CLK
   808.8 ^ .../QN                 (SDFHx1)
   ...     five BUFx12f/BUFx16f repeaters, 100 to 130 ps each
  1465.2 v _18019__copy1/ENA      (ICGx2), clock at its CLK 1430.1

Splitting a clock gate by location moves its copies to its registers, up to
600 um from the register that drives the enable, and the enable then has
less than a period, since the gate's clock arrives before its registers'.
The split needs a register stage on the enable for far copies, or a limit
on how far a copy may go.

.. image:: ksd_top_cts.png

The top after its clock trees (top-m7-trial, whose placement and trees
follow the committed flow): the slices in blue blocks, the corner block at
the lower left, the top's cells in the outer strips, the channels of the
short arm and the inner strips.
