Top eleventh and twelfth routes
===============================

Run ``top-route-11`` is the top's ECO stage, final stage and views run
again by make at commit e4220a9 on ``top-route-10``'s earlier stages
(``runs/top_route_10.rst``), with the fix rounds' check of commits 9de636e
and 13fe448. Run ``top-route-12`` is ``top-route-11`` with the fix rounds
run again from its full route, with that check moved to a session of its
own (commit 1cf1e79). Both ran with the Makefile's thread counts (12 on
cores 0 to 11 in the ECO, 4 on cores 0 to 3 in the final stage and views).

.. image:: ksd_top_route_12.png
   :width: 100%

Top-route-11
------------

The ECO's full route took 62 minutes and came out as on ``top-route-10``:
the fix round repaired the same 28 cells and 56 nets, and the first
attempt left the same M2 marker between ``net34326`` and ``net34361``. The
second attempt routed only those two nets, and then the check of the
changed nets' surroundings (``drt::check_drc`` in 8 boxes, 2 um around the
57 nets' wires, after the held wires were given back) reported 0 markers.
Sign-off's DRC (``--only drc``, 6 jobs, 127 minutes) still found the three
M3.S.6 corner-spacing markers of ``top-route-10`` at the same places, and
its timing group passed as on ``top-route-10`` (setup +8.3 ps, hold
+5.9 ps).

The same 8 boxes, checked in a fresh OpenROAD session on ``top-route-11``'s
routed database, found all three in 140 s::

  clknet_4_2__leaf__09640_ net34398 in 48.832 488.536 61.061 497.342 um
  _04736_ u_fill_distributor.gen_stage\[7\].strip_data\[19\] in 116.642 489.04 128.558 497.504 um
  net23263 u_fill_distributor.ingress_data\[847\] in 304.058 1.276 451.805 23.996 um

So the check must not run in the routing session. We take it that after
the route the router's own view of the design still holds the other nets
as the special wires that it routed against, and that it does not apply the
corner rule between them and the new wires; we did not confirm this in the
router's source. The fix route step now writes its database
unfilled with the router's markers, and a new step, ``fix_check``, reads it
in a session of its own, checks the boxes, and either fills and writes the
round's database or names the nets of the markers for the next attempt.

Top-route-12
------------

The fix rounds ran again with the ECO's step ``fixes`` from
``top-route-11``'s full route (``6_3_eco_detail.odb``, in a copy of its build
folder), since nothing before the fix rounds changed; make then took the
ECO stage as current and ran the final stage and the views.

.. list-table::
   :header-rows: 1

   * - Session
     - Elapsed
     - Result
   * - round 1, extraction, repair, guides
     - 2:33
     - as on ``top-route-10``: 28 new or changed cells, 56 nets to route
   * - round 1, route (56 nets, 37,618 held)
     - 4:53
     - 1 marker, the M2 short of ``net34326`` and ``net34361``
   * - round 1, route again (2 nets), then the check
     - 1:15, 0:59
     - 0 router markers; the check finds the 3 corner-spacing markers,
       on 6 nets
   * - round 1, route again (those 6 nets), then the check
     - 2:03, 3:32
     - 0 router markers; the check of the 60 nets finds none
   * - round 2, extraction and repair
     - 2:08
     - nothing to repair: setup +8.3 ps SS, hold +5.6 ps SS and +6.7 ps FF

One of the six nets is a clock leaf (``clknet_4_2__leaf__09640_``); the
revision A fix rounds may route clock nets again, since no clock cell moves.

Sign-off
--------

The sign-off command ran on ``top-route-12`` from the project's checkout
in four groups side by side and one after them: drc alone (6 jobs, 121
minutes), the logic group (``--only lock,size,structure,equiv,rtl,lvs,routing``,
3 jobs), the rest (``--only design,bench,coverage,mutants,gatesim,crossings,placement,macros,grid,power,ir,levels,goals,frozen``,
2 jobs), the timing group (``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``,
3 jobs), and ``--only antenna,faults,rebuilt``. Every check passes but
``ir``, the 'tool:' row of the sign-off list, where the command loads each
slice at one node (7.678% VDD at slice 1's centre, 8.771% VSS at slice
0's); ``make check-physical`` stands in for it and passes. The drc, routing
and levels checks failed only on their pending rows, which had nothing left
to hold, and the rows are gone. ``frozen``, ``rebuilt``, ``antenna``
(the kit has no antenna rules) and ``faults`` (no fault run is listed) are
not applicable. ``record`` belongs to a whole run, which this is
not.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-10``
     - ``top-route-12``
   * - setup at SS (func)
     - +8.3 ps
     - +8.3 ps
   * - hold at SS, TT, FF
     - +5.9, +9.0, +6.7 ps
     - +5.9, +9.0, +6.7 ps
   * - port registers about the mean clock arrival
     - 45.3 ps
     - 45.3 ps (limit 47.15)
   * - clock-pin slew
     - 45.0 ps
     - 45.0 ps (limit 60 at TT)
   * - routing
     - 3 markers
     - pass
   * - DRC (1,379 of 6,893 windows)
     - 3 markers of M3.S.6
     - pass
   * - LVS
     - pass
     - pass

The own checks on ``top-route-12``: ``make check-scan`` and ``make
check-reset`` pass; ``make check-physical`` passes its 13 items (IR 1.397%
VDD and 1.743% VSS at the top, 2.067% and 2.377% with the slice's share);
``make check-flat`` passes setup, hold and skew in every mode at SS and FF
and fails only under revision B's budgets, as on ``top-route-10`` (fill
inputs -52.0 ps at SS), the listed miss of revision A's top under revision
B's budgets.

The check is slow on a large change: revision B's route of its 4,615
changed nets merged into boxes over the whole south strip, and the session
grew to 33 GB before the kernel stopped it (run ``revb-top-12``, first try).
Commit ca6f861 checks in tiles of at most 100 um (12 GB and 6 minutes
there), and commit f65f9a6 checks after every attempt, not only after one
without router markers. Neither has run on revision A's top, and at the
current commit make would run ``top-route-12``'s ECO stage again.
