Top tenth route
===============

Run ``top-route-10``: ``top-route-9`` (``runs/top_route_9.rst``) with the
ECO stage's fix rounds, in ``build/ksd_top`` (kept as
``build/ksd_top_s11``). The stages up to the detailed route are
``top-route-9``'s (commit 0e7bfa0; their keys are unchanged at HEAD); the
ECO stage, the final stage and the views ran by make at commit 002618e,
with the Makefile's thread counts (12 on cores 0 to 11 in the ECO, 4 on
cores 0 to 3 in the final stage and views).

.. image:: ksd_top_route_10.png
   :width: 100%

The fix rounds
--------------

On ``top-route-9`` one sign-off item was open: slew on
``u_register_file.data_q[18]$_DFFE_PP_/D`` (0.360 ns at SS against
0.32 ns), at the end of a repeater net that the ECO's full route had given
45% more wire capacitance than the repair had timed. Flat timing also read
hold -6.8 ps at FF on ten fill inputs of slice 7 that sign-off, through the
slice's timing views, read at +3.5 ps: the views leave out the slice's own
5% derate on its clock latency and input path.

The ECO's detail step now routes the whole top into ``6_3_eco_detail.odb``
as before and then runs fix rounds on it (``flow/ksd_top/eco.tcl``): each
round extracts the routes in a session that writes no database, repairs on
that extraction with the clock tree held (slew and capacitance, setup below
0, hold below 4 ps, and hold at the slices' inputs with 12 ps more
uncertainty on the slices' clock pins), and routes only the nets whose pins
or cells changed, with every other net held as special wires and given
back exactly afterwards. The nets of any marker left are routed again. The
ECO's steps before the fix rounds gave the same figures as on
``top-route-9`` (the detailed router's markers by pass 8,137 / 844 / 369 /
0, the same changed nets).

.. list-table::
   :header-rows: 1

   * - Session
     - Elapsed
     - Result
   * - full route of the ECO's changes (as ``top-route-9``)
     - 65:41
     - 0 markers after 4 passes
   * - round 1, extraction
     - 0:50
     - setup +8.3 ps SS, hold +4.0 ps SS and +2.3 ps FF; slew at
       ``data_q[18]/D`` 359.8 ps against 320; with the slices' extra 12 ps,
       hold -8.5 ps at ``gen_slice[7].u_slice/fill_data[84]``
   * - round 1, repair
     - 1:35
     - 8 nets over the slew margin (3 cells resized, 4 buffers on 5
       nets), 21 hold buffers: 28 new or changed cells, 56 nets to route
   * - round 1, guides
     - 0:41
     - the 56 nets routed globally, the others keep their guides
   * - round 1, route (56 nets, 37,618 held, 660,609 shapes)
     - 5:58
     - 1 marker left from the first pass to the 19th: an M2 short
       between ``net34326`` (changed) and ``net34361`` (held) at
       (398.655, 5.706) um
   * - round 1, route again with those 2 nets released
     - 7:15
     - markers 79 / 10 / 0
   * - round 2, extraction and repair
     - 2:27
     - nothing to repair: setup +8.3 ps SS, hold +5.6 ps SS and +6.7 ps
       FF, no slew violator; the slices' inputs at +4.3 ps or more over
       the extra 12 ps
   * - final stage (flow SDC)
     - -
     - setup +8.3 ps SS, hold +5.6 ps SS and +6.7 ps FF

The same sessions ran first by hand on a copy of ``top-route-9``'s routed
database (``6_route.odb``, the same database as this run's
``6_3_eco_detail.odb``), with the same 56 nets, the same marker and the same
round 2, and once more through the stage's driver on 3 threads. The first
driver run found a fault: its sessions unset the whole Tcl ``env`` array,
which unlinks it from the process environment, so that the second session
ran the first one's step; commit 002618e restores each setting instead.

Sign-off
--------

The sign-off command ran in two groups without DRC, as on ``top-route-9``
(timing group ``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``
on 6 jobs, logic group ``--only lock,size,structure,equiv,rtl,lvs,routing``
on 3), beside ``make check-flat`` on 2 cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-9``
     - ``top-route-10``
   * - setup at SS (func)
     - +8.3 ps
     - +8.3 ps
   * - hold at SS, TT, FF
     - +4.3, +4.7, +2.1 ps
     - +5.9, +9.0, +6.7 ps
   * - slew
     - 1 pin, 0.360 ns at SS against 0.32
     - no pin over
   * - port registers about the mean clock arrival
     - pass
     - 45.3 ps at most (limit 47.15)
   * - clock-pin slew
     - pass
     - 45.0 ps at most (limit 60 at TT)
   * - routing
     - pass
     - 3 markers (below)
   * - flat hold at SS and FF (``make check-flat``)
     - +4.3 ps, -6.8 ps
     - +5.9 ps, +3.1 ps (shift +15.3 ps, +6.2 ps)
   * - flat DR-12 skew at SS and FF
     - -9.8 ps, +13.0 ps
     - -9.8 ps, +13.0 ps

Every check of the two groups passes but routing. The electrical check
reported only that the pending row of the slew pin no longer matched a
miss; the row is removed, and a run of the electrical check alone at
commit 0e2ec49 passes its 13 items. Lock was N/A in this run, which ran from a
checkout without the locked limits beside it; ``signoff lock`` from the
project's own checkout passes. The flat check fails only on its revision B
line (revision A's top under revision B's budgets: fill inputs -52.0 ps at
SS, as on ``top-route-9``).

Routing fails on three M3 corner-spacing markers, each between a net that
the fix round routed and a net that it held::

   Corner Spacing/M3: _04736_ and u_fill_distributor.gen_stage[7].strip_data[19] at 126.171 494.189 um
   Corner Spacing/M3: clknet_4_2__leaf__09640_ and net34398 at 54.567 491.461 um
   Corner Spacing/M3: net23263 and u_fill_distributor.ingress_data[847] at 320.247 20.761 um

``_04736_``, ``net34398`` and ``net23263`` are among the round's 56 nets.
The router checks its new wires against the held nets' special wires but
not this rule, so its own count was 0. The fix rounds now check the
changed nets' surroundings again with every net restored
(``drt::check_drc`` in boxes 2 um around their wires) and route the nets of
any marker again; on this run's database that check finds the same three
markers, in 8 boxes and 178 s on 3 threads. A session of the new
``fix_route`` on a copy of this run's routed database, with the round's 56
nets and the 6 signal nets of those markers routed again (59 in all) and
every other net held, gave router markers 92 / 9 / 0 and then 0 markers in
the check (8 boxes). The stage has not been run again with it: the build's
ECO stage is that of commit 002618e, and make at a later commit runs it
again.

Own checks
----------

``make check-scan`` (36 top chains of 804 to 1,479 flops and the slice's 4
shifted without a mismatch) and ``make check-reset`` (control outputs known
from cycle 6 of the reset and idle after release) pass on this run's
netlist. ``make check-physical`` passes its 13 items on this top and
``slice-tenth-route``: the top's own IR run reads 1.397% VDD and 1.743% VSS
(2.067% and 2.377% with the slice's share), SLVT 3.03% of 217,271 cells,
channels 11.6 um at most.

DRC
---

A run of the drc check alone (``--only drc -j 9``, 91 minutes, the first
part beside the revision B route at low priority) judged 1,379 of the
die's 6,893 windows. One judged rule fails, M3.S.6 (corner-to-corner
spacing between two M3 shapes, 20 nm), with 3 markers at (54.57, 491.46),
(126.17, 494.19) and (320.25, 20.76) um: the three corner-spacing markers
of the routing check. No other judged rule is broken, M4.W.3 among them
(29,139 on ``top-route-4``); 589,935 markers lie in 17 rules that stock
blocks break too, which the check does not judge.
