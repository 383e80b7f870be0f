Top fourteenth route: hold pads on the extraction
=================================================

Run ``top-route-14`` is ``make top-views`` at commit 127dc59 on the build
of ``top-route-13``, with the Makefile's thread counts (top stages on 4
threads on cores 0 to 3, routing on 12 on cores 0 to 11). Commit 127dc59
changes only ``flow/ksd_top/eco.tcl``, so make ran the ECO stage, the final
stage and the views again; synthesis, floorplan, grid, placement, clock
trees and the first detailed route are ``top-route-13``'s, and so is the
slice. The ECO stage took 1 h 40 min, 51 min of it in its full route.

.. image:: ksd_top_route_14.png
   :width: 100%

Why the hold miss of top-route-13 went through both fix rounds
--------------------------------------------------------------

``top-route-13`` missed hold at SS by 6.3 ps on one path, from
``u_register_file.address_q[3]`` to ``u_register_file.staged_index[0]``.
The launch register hangs on ``clone_1__18255_``, a copy of the register
file's write clock gate that appears during the clock tree stage's
``clock_tree_synthesis`` (it is not in the placed database, and the flow's
own gate split names its copies otherwise), whose registers arrive
at 589.7 ps at SS; the capture register hangs on ``_18254_``, on the other
trunk from the clock pin, at 732.1 ps. The two clock paths share only the
pin, so no pessimism is taken back, and the 5% derates on 590 and 732 ps of
clock count fully at SS.

A replay of fix round 2's repair on its input (``6_4_fix_1.odb`` with the
extraction of the routed result) showed what happened: before the repair the
path read -6.3 ps at SS; ``repair_timing -hold`` reported it repaired with
no cell resized or added, and the path then read +7.2 ps, because the
driver ``_09782_`` now saw 30.9 ps of slew instead of 26.7 ps. A move that
the resizer tries and takes back leaves the nets that it touched with
placement estimates in place of the extraction. Read the extraction again
and the path is back at -6.3 ps. The round therefore changed nothing on the
path, and its route did not take 10.8 ps off it, as the record of
``top-route-13`` had it: the +4.5 ps was never there.

The change
----------

Each fix round now pads, on the extraction and before any resizer command,
every endpoint that is short of the round's hold margin (4 ps) at SS or FF
with an ``HB1xp67`` in front of it, while its setup slack is at least
50 ps (``pad_hold_endpoints``). The repair step before the full route pads
at every corner as well (it looked at FF alone). In a scratch session on
``top-route-13``'s routed database the pad took the path to +28.5 ps at SS,
with +628.5 ps of setup.

Route
-----

The repair step and the full route came out as in ``top-route-13`` (535
cells, 992 nets, no pad; fix round 1's extraction reads the same figures),
so the difference is in the fix rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS, FF
   * - ECO repair, then the full route
     - +15.9 ps (estimate)
     - +10.0, +10.0 ps (estimate)
   * - Fix round 1: 110 hold pads, 170 changed cells, 286 nets routed;
       markers 5 then 0 by the router, 29, 7, 2, 2 and 0 by the check
     - +4.0 ps
     - -37.7, -6.7 ps before its repair
   * - Fix round 2: 1 hold pad (a fill distributor stage at +3.7 ps at FF),
       8 changed cells, 15 nets routed; no marker
     - +3.7 ps
     - +4.2, +3.7 ps before its repair
   * - Routed (round 3, which only reports, found nothing to repair)
     - **+3.7 ps**
     - **+4.2 ps, +4.7 ps**

Of the 110 pads of round 1, most stand before ``modulus_table`` and
``staged_word`` registers of the register file, which load from registers
behind the copied clock gate (-37.7 ps at SS at worst).

The flow's summary still gives the port registers -59.3 to +37.9 ps about
the mean at SS. Sign-off's clocks check on ``top-route-13`` (a run of that
check alone, 32 minutes) passed with a port skew of 44.0 ps (limit
47.15 ps): the three registers at -59.3 ps are
``gen_slice[5..7].u_control.reset_n_strip``, which the summary's search
reaches from ``rst_n`` through the core reset synchronizer, and which
sign-off does not count among the port registers. The summary's figure is
therefore stricter than the check; ``flow/common/final.tcl`` was left as it
is, since a change there would build the slice again.

Own checks on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-reset-capture`` (revision A's routed netlist)
     - pass: 5,978 registers checked, 89 cleared by ``rst_n``, none loads
       from a reset that leaves it standing
   * - ``make check-scan``
     - pass: the slice's 4 chains of 802 to 804 flops and the top's 36 of
       804 to 1,479
   * - ``make check-reset``
     - pass on both levels, control outputs known from cycle 6 of the reset
   * - ``make check-flat``
     - fail on the revision B budgets alone (revision A's top under
       revision B's, a listed miss): fill inputs -42.8 ps at SS at
       ``fill_valid``, digit outputs +28.7 ps; func at SS setup +3.7 ps,
       hold +4.4 ps; at FF setup +97.5 ps, hold +2.2 ps; shift hold +4.4 ps
       (SS), +4.7 ps (FF); the slices' registers -9.2 ps (SS) and +10.1 ps
       (FF) from the top's port registers (limit 30 ps)
   * - ``make check-physical``
     - pass, 13 items: IR 1.397% VDD and 1.743% VSS at the top, 2.067% and
       2.377% with the slice's share; SLVT 3.02% of 218,589 cells

Sign-off
--------

The top's whole sign-off run (``make signoff-top SIGNOFF_FLAGS=--record``,
signoff 1.6d, 7 jobs on cores 8 to 14, 2 h 20 min, from a checkout of
commit b235721, whose flow and constraints are those of 127dc59) says
**SIGNOFF OPEN**: 28 checks pass, ``ir`` is open on its 'tool:' row, and
frozen, antenna, rebuilt, faults and record have nothing to judge. Lock,
design, size, bench, structure, coverage, equivalence, RTL, gate-level
simulation, mutants, placement, crossings, LVS, power, parasitics,
electrical, corners, slack, grid, clocks, exceptions, constrained, SDC,
macros, routing, DRC, levels and goals pass. Slack at each corner (func;
hold is the same in shift):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold
   * - SS
     - +3.7 ps (``_18260_`` to ``u_fill_distributor.ingress_modulus[57]``)
     - +4.4 ps (register file, ``data_q[7]`` to ``modulus_table[6][39]``)
   * - TT
     - +145.4 ps
     - +6.0 ps
   * - FF
     - +203.5 ps
     - +2.9 ps (``fill_data[43]`` to ``u_fill_distributor.ingress_data[43]``)

Clocks: port skew 41.3 ps at SS, 32.7 ps at TT and 44.0 ps at FF against
47.15 ps (0 of 1,099 port registers over), clock-pin slew 45.4 ps at TT
against 60 ps. DRC: the deck's 258 rules on the 1,379 of the die's 6,893
windows that the check draws, 0 violations (590,307 markers in the 18
rules that stock blocks break too, which the check does not judge), and
the GDS holds every wire and cell of the database. ``ir`` (tried again):
7.678% VDD at slice 1's centre, 8.770% VSS at slice 0's, each slice
loaded at one node, as on ``top-route-12``; ``make check-physical``
stands in for it and passes. The run wrote its figures to
``runs/signoff.csv``. A first whole run on the same build had been ended
by the stop of the session before, its DRC at 1,234 windows.

Revision B on this top
----------------------

Revision B's top ECO on this top is run ``revb-top-16``
(``runs/revb_top_16.rst``): its changed nets' first route attempt, started
beside the first sign-off run in the session before, was stopped there by
hand at 23.5 GB; the whole route ran in the next session.
