Revision B top with a gap in the fill pin row
=============================================

Run ``revb-top-14``: ``make revb-top-detail REVB_TOP_FROM=build/ksd_top_s13``
on ``top-route-12``'s routed top and the revision B slice of
``revb-slice-7``, with 7 threads on cores 0 to 6, with the ECO's pin placement of
commit b105f3f (``eco/ksd_top_revb.tcl``; the rest as at 7f4675d). Then
``make revb-top-views`` started its fix rounds; they had not ended when this
record was written.

The pins
--------

On run ``revb-top-13`` the clock feed ``clkfeed_0_clock``, which runs on M4
along the south edge from the clock port (x = 220.3 um) to x = 300.3 um,
lay under 518 of the moved fill pins and their routes, and the registers
behind it were clocked up to 12.1 ps late. The ECO now takes every M5 track
out of the pins' choice where a clock wire on M4 or M6 runs within reach of
the edge (with the same clearance as other nets' M5 wires), keeps the pins at
least one pitch (0.144 um) apart, and moves the row's start until the pins'
mean lies 200 um from revision A's (bisection on the first target). The
pins came to 165.8 to 221.0 um and 300.4 to 408.5 um (mean 300.08 um,
where the ECO aims at 300.0 um). A first try without the pitch bound packed the pins on every
free track (192.5 to 344.6 um, 1,027 pins in 72.6 um) and was stopped
before its route.

The ECO changed 3,683 of 46,610 instances (1,838 added, 1,196 resized, 231
moved, 418 removed; 7.9% by its own count), and met the fill inputs by
+15.0 ps at SS on placement estimates (-387.2 ps before its repair, where
``revb-top-13`` read -311.0 ps: the pins west of the gap lie further from
their registers).

The changed nets' route
-----------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router markers
     - Markers found by the check
   * - 0
     - 4,407
     - 34
     - 182
   * - 1
     - 257
     - 1
     - 77
   * - 2
     - 118
     - 1
     - 52
   * - 3
     - 83
     - 1
     - 29
   * - 4
     - 49
     - 1
     - 30
   * - 5
     - 49
     - 0
     - 15

15 markers are left after this step (``revb-top-13``: 52). On its
extraction setup at SS was -65.6 ps (``revb-top-13``: -90.6 ps) and hold
-13.1 ps; at FF setup +96.3 ps and hold +1.6 ps.

Clock latency
-------------

The latency script (``checks/revb/latency.tcl``) on this step's database
against ``top-route-12``'s table: 11,778 of 11,984 pin and corner figures
differ by more than 0.5 ps, up to +13.4 ps at SS at
``u_fill_distributor.ingress_data[734]`` (median +4.9 ps at SS and +3.1 ps
at FF). The gap made it worse: now every branch of the tree is late, not
only the one behind ``clkfeed_0_clock``. In the SPEF of the changed nets'
routes, ``clkfeed_0_clock`` still carries 12.7 fF (revision A: 7.5 fF), now
with 7 fF of coupling where ``revb-top-13`` had 4 fF, the clock port's net
``clk`` grew from 0.196 to 0.221 fF, the feeds ``clkfeed_112_clock`` and
``clkfeed_113_clock`` on the west branch from 0.16 to 0.29 fF and 0.06 to
0.07 fF, and ``clkfeed_12_clock`` from 13.7 to 14.9 fF. The clock port and
the first feeds of both branches lie in the span to which revision B moves
the fill pins, so the new fill nets pass beside and across them on every
layer; the keep-out of commit 7f4675d keeps one track free beside a trunk
wire on its own layer only. We have not yet tried to keep the changed nets
off the clock root's wires on the layers above and below, which is where
this points.

A count of the wires near the clock root (a scratch script, not in the
repository) in the DEF of this step's database
against ``top-route-12``'s final DEF (segments of the routed paths, patches
left out; parallel runs on the same layer within 0.2 um, about four M4
tracks, and crossings on the layers above and below):

.. list-table::
   :header-rows: 1

   * - Clock net
     - Parallel within 0.2 um, A
     - Parallel within 0.2 um, B
     - Crossings, A
     - Crossings, B
   * - ``clk``
     - 1.1 um, 7 nets
     - 3.4 um, 23 nets
     - 5
     - 14
   * - ``clkfeed_0_clock``
     - 3.5 um, 12 nets
     - 305.3 um, 31 nets
     - 154
     - 383
   * - ``clkfeed_1_clock``
     - 305.6 um, 67 nets
     - 299.0 um, 76 nets
     - 404
     - 496
   * - ``clkfeed_2_clock``
     - 385.5 um, 46 nets
     - 397.4 um, 66 nets
     - 285
     - 474
   * - ``clkfeed_12_clock``
     - 77.8 um, 3 nets
     - 130.9 um, 184 nets
     - 5
     - 378

The nets from the pins west of the gap run east along the edge, through
the gap, beside and over the feed's M4 wire, two or more tracks from it,
where the one-track keep-out does not reach. Equal latency needs the changed
nets kept several tracks from the clock root's wires on their own layer
and off the layers above and below them; that is the next step, not yet
written.
