Revision B top on top-route-11
==============================

Run ``revb-top-11``: ``make revb-top-views`` at commit e4220a9 on
``top-route-11``'s routed top (``runs/top_route_12.rst``) and the revision B
slice of ``revb-slice-7``, with 5 threads on cores 10 to 14 for the routes
and 3 on cores 12 to 14 for the other sessions, in 2 hours 37 minutes.

The ECO changed 3,855 of 46,610 instances (2,041 added, 1,316 resized,
290 moved, 208 removed) and met the fill inputs by +15.1 ps at SS on
placement estimates. Its 4,719 changed nets were routed with 38,934 held;
8 markers were left after the first attempt and 2 after the third, two
shorts with clock nets that the revision B route may not release. The fix
rounds then repaired on the extraction of those routes:

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted, setup at SS
     - Repaired (estimates under the new nets)
     - Cells changed, nets routed again
   * - 1
     - -193.1 ps
     - 0.0 ps
     - 585 and 288 removed, 1,441
   * - 2
     - -109.6 ps
     - -6.6 ps
     - 195 and 70 removed, 457
   * - 3 (reports only)
     - -87.3 ps
     - -
     - -

Each round lost 80 to 110 ps between its repair and the routes that
followed. The worst path shows why: ``fill_data[55]`` leaves its new pin at
x = 307 um, runs east to revision A's hold cell ``hold33900`` and two
buffers at 467 to 506 um (the old pin stood at 507 um), and comes back west
to its register at 367 um, over 480 um of wire. The ECO's search for such
detours followed buffers alone, and 868 of the 1,026 fill inputs drive a
hold cell first, so it stopped at once on most of them. Commit b29186d
follows hold cells too.

Sign-off's timing group (``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``,
4 jobs) on this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -85.3 ps at SS on 115 of 13,757 endpoints (TNS -3.16 ns),
       ``fill_data[55]`` worst; -2.1 ps at TT on 1; ``fill_ready``'s output
       -54.5 ps at SS; hold passes (+4.5 ps)
   * - clocks
     - port registers up to 63.4 ps from the mean at SS (240 of 1,098 over
       47.15 ps, the fill ingress registers), 47.5 ps at TT (4 over)
   * - electrical
     - slew on 26 pins at SS, worst ``hold33908/A`` 0.422 ns
   * - parasitics
     - fail: ``net30543`` and ``net34421`` have no or partial parasitics
       at every corner
   * - sdc, constrained, exceptions, corners
     - pass

The logic group, DRC and the revision B checks were not run on this run;
``revb-top-12`` follows it on ``top-route-12``.
