Revision B top on top-route-14
==============================

Run ``revb-top-16``: ``make revb-top-views REVB_CPUS=0-7 TOP_ROUTE_CPUS=0-7
TOP_ROUTE_THREADS=8`` on ``top-route-14``'s routed top (revision A at the
RTL of commit da86b84) and the revision B slice of ``top-route-13``, flow at
commit 127dc59 (run from checkouts of b235721, c95d5d1 and d119515, which change
README, runs and the pending list only). The ECO stage is the one made in
the session before, beside the top's sign-off run; the changed nets' route
ran this session, twice ended by the kernel for lack of memory while the
top's whole sign-off run was in its power, grid and ir checks (the route
holds 21.3 GB), and a third time alone with the sign-off run's DRC windows.

The ECO
-------

The fill pins moved to 165.6 to 408.3 um on the south edge (1,027 pins,
mean 300.0 um against the planned 300.0 um), with gaps over the clock wires
by the edge at 219.6 to 220.6 um and 220.9 to 299.8 um. On placement
estimates the moved pins read -382.8 ps at SS on the fill inputs before
repair and +15.1 ps after it (hold +10.8 ps at SS, +10.0 ps at FF). The ECO
counts 1,947 added, 1,382 resized, 209 moved and 268 removed of 47,928
instances; ``make check-revb-changes`` on the changed nets' route
(``REVB_CHECK_TOP_B`` a copy of ``6_2_route_detail.odb``) passes: 3,597 of
47,928 instances changed, 7.51% against 10%.

The changed nets' route
-----------------------

The 4,803 changed nets were routed with 35,859 nets held, clock nets
included. Each attempt is a session of its own (16 to 20 minutes on 8
threads, most of it loading and pin access of the whole top), and the check
after it counts markers between a changed net and another net:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers found by the check
     - Signal nets routed again
   * - 0
     - 221
     - 333
   * - 1
     - 98
     - 152
   * - 2
     - 70
     - 112
   * - 3
     - 52
     - 86
   * - 4
     - 48
     - 73
   * - 5
     - 43 left after the last attempt
     - -

The count falls more slowly with each attempt and does not reach 0 in the
six attempts allowed (``revb-top-14``: 182 to 15), as on earlier runs
(row ``ksd_top_revb:routing``).

Clock latency
-------------

``make check-revb-latency REVB_CHECK_LEVELS=top`` on the same copy fails:
11,778 of 11,984 pin and corner figures differ from revision A's by more
than 0.5 ps, up to +12.5 ps at SS (``u_fill_distributor.ingress_data[814]``)
and +8.3 ps at FF, the fill distributor's and the scan stages' registers
latest, as on ``revb-top-15`` (+12.6 ps) and ``revb-top-14`` (+13.4 ps).
The changed nets' route holds every clock wire; the coupling of the new
fill nets to the south strip's clock wires (``runs/revb_top_15.rst``) is
not mended.

Fix rounds
----------

Fix round 1 extracted the changed nets' route at -70.5 ps setup at SS (TNS
-3.16 ns) and +75.5 ps at FF, hold +8.5 ps at SS and +5.7 ps at FF; it
padded 2 endpoints for hold, and its repair, on placement estimates for the
nets it touched, read +0.2 ps at SS with 509 new or changed cells, 18
removed and 1,028 nets to route again. The round's guides session then
stopped with a segmentation fault, 49 s in, twice (the second time from
the stage's start, with the same repair): FastRoute's timing-driven maze
routing, which revision B's configuration asks for on 30% of the nets
(``eco_guides_critical_nets``), asks OpenSTA for a net's slack, and
``sta::Search::isEndpoint`` fails in ``sta::Sta::findRequired``
(``grt::FastRouteCore::CalculatePartialSlack``, in the third extra
iteration against overflow). The session run by hand with the same
settings gave the same stack. The changed nets' guides session, with the
same setting, did not stop. The cause is not found: the guides session
makes every held net a special net and disconnects its pins before the
global route, and the timing graph may still name them. The same session
run by hand with a scratch copy of revision B's configuration that sets
``eco_guides_critical_nets`` to 0 ended normally: 1,028 new nets and 54 of
the route stage's routed, 0 overflow, 25 s of global routing. Since that
setting is in every revision B top stage's key, a run with it starts again
from the ECO. Revision B has no final stage, views or sign-off run at this
RTL.
