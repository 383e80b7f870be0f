Revision B top on top-route-10 (stopped)
========================================

Run ``revb-top-10``: ``make revb-top-views`` at commit 7ad905a on
``top-route-10`` and the revision B slice rebuilt at the same commit, in
``build/ksd_top_revb`` (kept as ``build/ksd_top_revb_s11``), with the ECO's
sessions on 3 threads (cores 12 to 14) and the routes on 6 (cores 9 to 14),
beside the top's DRC run. It was stopped in its first route's second
attempt, so that the DRC run could have the cores; it has no routed
database.

This is the first revision B top whose route holds every unchanged net,
clock nets included, instead of routing the whole top again (the step
``changed`` of ``flow/ksd_top/eco.tcl``, commit 002618e).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO on revision A's extraction (``eco/ksd_top_revb.tcl``)
     - fill pins moved: -281.5 ps at SS under revision B's budgets; after
       the repair, on placement estimates for the new nets, +15.1 ps setup,
       +20.8 ps hold at SS and +10.2 ps at FF; 2,041 cells added, 1,316
       resized, 290 moved and 208 removed of 46,610 (3,855, 8.27%, by the
       ECO's own count; ``make check-revb-changes`` was not run); 4,719 nets
       to route
   * - route of the 4,719 nets, 34,788 held (623,646 shapes), 6 threads
     - markers by pass 3,986 / 731 / 406 / 19 / 5, then 5 to the 19th pass;
       29:41 in the router, peak 13.7 GB; the 5 markers named 9 signal nets
   * - second attempt
     - stopped in its first pass (3,942 markers): the code of that commit
       routed all 4,723 nets again, where the later one (commit 13fe448)
       routes only the 9 nets of the markers with the others held

Neither the fix rounds nor the final stage ran, so there is no timing of
the routed revision B top and no sign-off from this run.
