Revision B of the slice
=======================

Runs ``revb-slice-1`` to ``revb-slice-5``: ``eco/ksd_slice_revb.tcl`` on a
copy of the routed slice of run ``slice-third-route`` (its ``6_final.odb``),
through ``make revb-slice-views REVB_SLICE_FROM=...`` on 1 to 3 threads, then
``signoff run signoff/ksd_slice_revb.toml -j 2`` with ``-D revision_a=`` the
revision A build folder.

The slice's budgets do not change with revision B. Its fill and
configuration inputs come from the top's last register stage, which already
kept 50% of the period, and its digit outputs were held to the 55% budget
plus the 40 ps port gate from the start (*Key-switch digit decomposer: design
plan*, Port budgets). The revision B SDC therefore gives the same delays as
revision A's, and revision A's routes meet them:

.. code-block:: text

   revision A, revision B budgets at SS: WNS 7.8 ps, TNS 0.0 ps, hold WNS 29.2 ps, hold TNS 0.0 ps
   revision A, revision B budgets at FF: WNS 138.0 ps, TNS 0.0 ps, hold WNS 3.2 ps, hold TNS 0.0 ps

Repair round
------------

The first runs also repaired the 22 pins over the 0.32 ns slew limit that
revision A leaves open (``ksd_slice:electrical``), to prove the ECO round on
the slice before the top: repairs on the extracted routes with registers,
macros and clock cells held to their masters, legalization of the new cells
around the locked others, and the changed nets released for the router.

.. code-block:: text

   [INFO RSZ-0034] Found 49 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 38 buffers in 45 nets.
   ECO: 0 registers or clock cells given their masters back
   ECO: 38 added, 7 resized, 2 moved, 0 removed of 26739 instances (fill aside)
   ECO: 99 nets to route again

That is 45 changed instances, 0.17% of the slice. Setup and hold did not
move (no path through the new buffers was critical). The detailed router then
did not get to route: each run was stopped when its memory passed the 10 GB
that these runs were given, before the router's first pass.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - Router session
     - Stopped at
   * - revb-slice-1
     - in the ECO session, guides of every net
     - 11.1 GB, ``Init guide query``
   * - revb-slice-2
     - a session of its own, guides of every net
     - 10.1 GB, ``Post process guides``
   * - revb-slice-3
     - a session of its own, guides of the 100 unrouted nets only (2,822
       guides)
     - 10.3 GB, ``Init guide query``

Revision A's whole route of the slice peaked at 13.2 GB on 8 threads, but its
guide preparation took no time and no memory (1.6 GB before and after). On the
routed database the router's guide preparation grows by about 300 MB every
10 s, with all guides or with the released nets' alone, so it is the routed
wires of the other nets that it loads, not the guides. The same step is the
likely cause of the 24.7 to 30 GB of the top's ECO trial
(``runs/top_eco.rst``). The router's options (``help detailed_route``:
``-droute_end_iter``, ``-no_pin_access``, ``-min_access_points``,
``-clean_patches``, ``-save_guide_updates``) name no nets, so the work can
only be bounded by the guides, which did not help here. What is left to try
is to route the released nets in a scratch database where every other net's
wires are special wires, and to copy their routes back.

The slice ECO therefore repairs only with ``REVB_SLICE_REPAIR=1``. By
default it changes no cell and releases no net, so the router does not run,
and revision B's slice is revision A's database under the revision B
constraints.

Revision B slice
----------------

Run ``revb-slice-4`` read the parasitics by extracting the database in the ECO
session and wrote the database after that. Sign-off's ``lvs`` then failed its
GDS comparison:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 323 s
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 19.323 um, ...

Extraction rewrites the router's patch wires (the final stage writes its
database before extracting for this reason). Run ``revb-slice-5`` reads
revision A's own SPEF instead, and its database, DEF and netlist equal
revision A's (``diff`` and ``cmp`` find no difference; the GDS and SPEF
differ only in their dates). Its views are revision A's as well: the Liberty
of each corner and the abstract are byte for byte the same.

Sign-off of run ``revb-slice-5`` (``signoff run signoff/ksd_slice_revb.toml
-j 2``, whole, drc included) finds the revision A slice's three misses again,
with the same figures, and one more:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1719 s
           fail slew/func/SS: 22 pins over; worst u_crossbar.residue[69]$_DFFE_PP_/D 0.5671 ns (at most 0.32), ...
   FAIL  clocks       8 of 10 items passed, 2048 s
           fail slew/func/TT: 68.214 ps (at most 60), u_crossbar.residue[87]$_DFFE_PP_/CLK; 3 of 3214 pins over
   FAIL  ir           0 of 2 items passed, 2077 s
           fail drop/VDD: 1.1067 % (at most 1), 7.75 mV at clkbuf_macro_4 (130.572, 89.91)
           fail drop/VSS: 3.4157 % (at most 1), 23.9 mV at delaybuf_11_clk (104.544, 48.06)
   ERROR frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself

Setup, hold and every port budget pass in both modes at every corner
(``slack`` 36 of 36), as do equivalence with the synthesized netlist and the
RTL, the bench on RTL and netlists, lvs and the rest. ``lock`` reads N/A,
because the worktree that ran it has no ``../shared/lock``; the
configuration includes the same locked limits file as revision A.

The ``frozen`` check refuses a start that equals the final layout, which is
what an ECO that changes no cell leaves. It stands in ``signoff/pending`` as
a fault of the command for this case, and our own checks below stand in for
it.

The run's verdict line:

.. code-block:: text

   SIGNOFF FAIL ksd_slice_revb (not signed off): 24 passed; failed: frozen, ir, clocks, electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` had no rows for
``ksd_slice_revb``; they now hold this run's figures, which equal revision
A's. With the rows for ``electrical``, ``clocks``, ``ir`` and ``frozen`` in
``signoff/pending``, a run of ``--only frozen,record`` reads ``frozen`` as
open; the whole run has not been repeated with them, and we expect it to read
SIGNOFF OPEN. Mutants: 30 of 30 caught, and 14 of 20 in control logic (70%,
at least 70), as for revision A.

Checks of our own
-----------------

.. code-block:: text

   changes slice: PASS, 0 of 26739 instances changed (0.00%, limit 10%): 0 added, 0 resized, 0 moved, 0 removed; fill cells 301486 before, 301486 after
   latency slice: PASS, 6460 pin and corner figures; 0 differ, largest +0.000 ps ..., 0 over 0.5 ps; 0 missing and 0 new in B

Both ``-fails`` targets fail the check on a spoiled copy of this database:
every eighth placed instance moved by one site (2,839 of 26,739, 10.62%), and
the busiest clock buffer (``clkbuf_0__26514__copy3_gclk``, 17 sinks) made a
``BUFx2`` (256 figures over 0.5 ps, the worst 68.5 ps later).

On slice-tenth-route
--------------------

Run ``revb-slice-6`` repeats the revision B slice on ``slice-tenth-route``
(commit 0e7bfa0, build ``build/ksd_slice_revb``). The ECO again changes no
cell. The keyed stages of commit a25ef4c rebuilt it from empty keys with the
same DEF and Liberty views at every corner. The whole sign-off run passes 26
checks; ``frozen`` stops as before (signoff 1.6d), and ``electrical``,
``clocks`` and ``ir`` fail only because their pending rows, written for
``slice-third-route``, no longer match a miss. Those rows are now gone.

.. code-block:: text

   SIGNOFF FAIL ksd_slice_revb (not signed off): 26 passed; failed: ir, clocks, electrical; open: frozen; not applicable: antenna, rebuilt, levels, faults
   changes slice: PASS, 0 of 27073 instances changed (0.00%, limit 10%): 0 added, 0 resized, 0 moved, 0 removed; fill cells 300194 before, 300194 after
   latency slice: PASS, 6460 pin and corner figures; 0 differ, largest +0.000 ps at lanes[4].u_lane.digits[36]$_DFFE_PP_/CLK (SS), 0 over 0.5 ps; 0 missing and 0 new in B

Setup at SS reads +16.4 ps and hold +8.3 ps, the same figures as revision
A's: the worst paths are inside the slice, not at the ports. The whole run with the updated pending list has
not been repeated; with it we expect SIGNOFF OPEN on ``frozen`` alone.

Frozen check from revision A's DEF
----------------------------------

Run ``revb-slice-7`` is the whole sign-off run at commit 600a7d4 of the
revision B slice rebuilt at commit 7ad905a on ``slice-tenth-route`` (0 of
27,073 instances changed). From that commit, the frozen check's start is
revision A's final layout as the DEF that revision A's final stage writes
from its database, in place of the database file itself, which the check
refuses when it is byte for byte the final database
(``signoff/ksd_slice_revb.toml``, comment at ``[frozen]``). All five kept
items are judged:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 175 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0
   SIGNOFF PASS ksd_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +16.4 ps, hold +8.3 ps, IR, DRC, LVS, mutants and the rest pass as in
``revb-slice-6``. The pending row for ``frozen`` is removed (the run noted
that nothing failed under it). The run: ``signoff run
signoff/ksd_slice_revb.toml -j 3`` on 3 cores, 37 minutes.
