Timing ECO on the eighth route
==============================

Run ``top-eco-8``: the ECO stage (``flow/ksd_top/eco.tcl``, commits
a28d545 to 99064c1) on the clean detailed route of ``top-route-8``, in
``build/ksd_top_r8eco``, with the slice views of ``slice-third-route``.
Ten threads on cores 0 to 9.

Why the detailed router reworked the die
----------------------------------------

The stage's first form repaired on the extracted routes, removed the
wires of the changed nets and let FastRoute's incremental mode route
them. In a fresh session that mode routes every net first, with the
slices as BLOCK masters, so every net got new guides. The kept wires over
the slices then lay outside their guides, and the detailed router's
first pass ended at 1,544,968 markers before it crashed (second trial,
``runs/top_route_8.rst``).

Two changes were tried in turn:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Guides and wires
     - Result
   * - Route stage's guides for the unchanged nets, their wires kept;
       the 560 changed nets routed by FastRoute with the slices' routing
       copies
     - the router found 2,338 nets broken before its first pass
       (``pin not visited`` at the slice pins, ``checkConnectivity
       break``) and stopped with a segmentation fault after 40 minutes
   * - Same guides, every wire removed and the whole top routed again
     - 8,360 / 890 / 424 / 0 markers in four passes, 79.5 minutes, peak
       23.7 GB

The router does not take up the top's kept wires, so the stage now
routes the whole top again. The unchanged nets keep the route stage's
guides, which brings their routes back close to those that the repair
timed. Note that ``extract_parasitics`` also rewrites the wires of the
database that it reads and drops the router's patches, so the repaired
database is only used with its wires removed.

Repair on the extracted routes
------------------------------

The extraction now gives the cuts the platform's resistances, as
sign-off's does (the tech LEF gives them none). Three additions came
from sign-off's report on ``top-route-8``:

- Clock pins over 70 ps of slew at SS get a leaf buffer: 6 groups, up to
  155.5 ps at SS before (``clknet_2_1_0_clkfeed_65_clock``, slice 4's
  control registers, 152.3 ps at TT in sign-off).
- Port registers whose clock comes more than 30 ps before the port
  registers' mean get a clock buffer, in rounds: 1,196 port registers,
  the earliest at 618.1 ps against a mean of 718.6 ps at SS. Each buffer
  added about 17 ps, so six rounds took 36 buffers and the earliest to
  690.5 ps (mean 720.2 ps).
- Endpoints that the hold repair leaves short get the smallest delay cell
  while their setup slack allows. The resizer left a slice's credit input
  (``gen_slice[3].u_slice/credit_n``) 16.9 ps short at FF and a second
  pass of it added nothing; two HB1xp67 closed it. An HB4xp67 there had
  taken its setup slack at SS from 112 to -20.5 ps.

.. list-table::
   :header-rows: 1

   * - Flow's timing
     - SS setup
     - SS hold
     - FF hold
   * - Detailed route of ``top-route-8``, extracted
     - -16.9 ps
     - -53.1 ps
     - -34.0 ps
   * - Repaired, changed nets on global routes
     - +15.4 ps
     - +7.3 ps
     - +5.0 ps

The stage changed 205 cells (64 hold buffers, 2 delay cells, 42 clock
buffers, 17 tie cells, 51 slew buffers, 29 resized) and listed 348 nets.
Its guide session kept the route stage's guides for 37,449 nets and
routed the 348 without overflow.

The repair session read the SDC before the parasitics, so the port
budgets counted from another reference register than sign-off's (fixed
after this run, commit c431a9b).

Routed result and sign-off
--------------------------

Final stage and GDS as in ``make top-final``, the GDS with the memory
macros' pin shapes (commit 4874a9d). Sign-off ran in two parts on
``build/ksd_top_r8e`` (the top's synthesis netlist of ``top-route-8``
and this run's final database and GDS), without DRC, ir and the
simulation checks:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - ``top-route-8``
     - ``top-eco-8``
   * - Setup at SS (func)
     - -60.6 ps, 7 endpoints
     - -101.8 ps, 8 endpoints (TNS -518.1 ps)
   * - Hold at SS / TT / FF
     - -53.1 / -37.0 / -28.9 ps, 15 endpoints
     - pass / pass / -1.9 ps, 1 endpoint
   * - Clock-pin slew at TT
     - 152.3 ps, 18 pins
     - 72.7 ps, 11 pins
   * - Port registers from the mean arrival
     - 84.7 ps, 24 of 1,100
     - pass at SS, TT and FF
   * - Signal slew at SS
     - 11 pins, 0.394 ns
     - 6 pins, 0.414 ns
   * - routing, lvs, equiv, rtl, structure, size, lock, sdc, constrained,
       exceptions, corners, parasitics
     - pass
     - pass

``make check-flat`` on the same netlists agrees: func setup -101.8 ps at
SS, hold -1.9 ps at FF, shift passes at SS; the slices' registers are
35.7 ps from the top's port registers at SS (limit 30 ps; top-route-8
37.0 ps), and the slowest clock pin reads 76.8 ps at SS (155.5 ps).

Every setup miss is a fill input, and every slew miss is on the same
paths. The hold repair had put an HB4xp67 between each of these ports and
its port buffer, which stands up to 134 um from its pin. The resizer
timed the new nets without wires, and once routed the buffer drove the
wire::

    fill_data[15] (in)                  17.4 fF             1.129 ns
    hold34513/Y (HB4xp67)  0.411 ns slew  276 ps            1.405 ns
    input100/Y (BUFx2)                   117 ps             1.522 ns
    hold34514/Y (HB4xp67)                 97 ps             1.619 ns
    slack -101.8 ps

The nets from the input ports to their port buffers are now left alone
during the repairs (commit 97232d1). On the detailed route of
``top-route-8`` the repair session then adds 44 hold buffers, none on a
port net, and changes 182 cells; its route is run ``top-eco-8b`` below. With the SDC read after the parasitics,
the flow's extracted figures for ``top-route-8`` now match sign-off's:
setup -59.3 ps and hold -53.1 ps at SS, hold -28.9 ps at FF (sign-off
-60.6, -53.1, -28.9 ps).

Not done: DRC, ir, power and the simulation checks on this run. Other new
nets in the repair are timed without wires too (some new HB4xp67 drive
about 50 um), and an estimate from placement beside the SPEF stops the
resizer with EST-0104, so routed timing can still differ from what the
repair reports. The clock pins at 72.7 ps at TT were not traced.

Second run: port nets left alone
--------------------------------

Run ``top-eco-8b``: the stage of commit 97232d1 (port nets left alone,
the SDC after the parasitics, 70 ps clock-pin threshold) on the same
detailed route of ``top-route-8``, in ``build/ksd_top_r8e3``. The repair
session added 44 hold buffers, none on a port net, and one delay cell
before ``gen_slice[3].u_slice/credit_n``; 182 cells changed and 310 nets
got new guides (37,464 kept). The detailed router took 65 minutes to 0
markers (8,469 / 986 / 438 / 4 / 1 / 1 / 0; peak 23.6 GB).

The flow's final report, which matched sign-off within 1.3 ps on
``top-route-8`` once it read the SDC after the parasitics:

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - SS setup
     - SS hold
     - FF hold
   * - ``top-eco-8``
     - -66.5 ps
     - -27.5 ps
     - -9.7 ps
   * - ``top-eco-8b``
     - +12.1 ps
     - +1.1 ps
     - -2.4 ps (TNS -3.5 ps)

Port registers lie -42.5 to +34.2 ps about the mean at SS. The
``top-eco-8`` row of the final report was read with the SDC before the
parasitics, so it is not comparable to sign-off's.

Sign-off of ``top-eco-8b``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off folder holds ``top-route-8``'s synthesis netlist and this
run's final files (the ECO does not synthesize again). Two groups were run
side by side with the slice views of ``slice-third-route``, which this top
holds: ``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics -j 6``
(29 minutes) and ``--only lock,size,structure,equiv,rtl,lvs,routing -j 4``
(30 minutes). DRC, IR, power and the simulation checks were not run.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst input62/A 0.3896 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.002669 ns (at least 0), fill_data[973] to
           u_fill_distributor.ingress_data[973]$_DFF_P_/D; 2 of 13754 endpoints miss, by 0.005105 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 72.748 ps (at most 60), u_register_file.strobe_full_q$_DFFE_PP_/CLK; 9 of 5984 pins over
   figures: period_ns=0.943 setup_slack_ns=0.012135 hold_slack_ns=-0.002669

Lock, size, structure, equivalence, RTL, LVS, routing, SDC, constrained,
exceptions, corners and parasitics pass, and so do port-register skew and
setup (+12.1 ps, as the flow's report). The three misses:

- Hold at FF on ``fill_data[973]``: the repair left the path at +5.0 ps,
  its margin, and the route took 7.7 ps. The ECO's hold margin is now
  10 ps (commit 8c58fbf).
- Slew at ``input62/A``, the port buffer of ``fill_data[125]``: its port
  net runs long from the route stage, and this ECO held every port net
  from every repair. It now holds them only during the hold repair
  (commit 44e30c8), and estimates the nets that it makes from placement
  under the SPEF (see ``runs/revb_top_9.rst``), so the hold buffers of
  ``top-eco-8`` would now be timed with their wires.
- Clock-pin slew: 9 pins, the same leaves as ``top-eco-8``; the threshold
  of 50 ps (commit 977d6e4) has not yet been run.

``make check-flat`` on this top (``build/checks/flat_r8e3``, cores 13 and
14): func setup +1.5 ps at SS and +138.0 ps at FF; hold +1.1 ps at SS and
-7.2 ps at FF at ``gen_slice[3].u_slice/credit_n_q``, the slice input
behind the ECO's delay cell, which passes in sign-off through the slice's
Liberty view; shift hold -6.0 ps at FF at the same
register; DR-12 skew -35.9 ps at SS (limit 30 ps) and -4.1 ps at FF.
Under the revision B budgets this layout reads -63.7 ps at the fill
inputs and +43.8 ps at the digit outputs at SS.

Third run: the ECO in four sessions
-----------------------------------

Run ``top-eco-8c``: the stage of commit a8e5f92 on the same detailed route
of ``top-route-8`` (``build/ksd_top_r8e4``, with slice-third-route's views,
which this top holds). The clock session makes the clock edits on the
extraction alone; the repair session gives every net a placement estimate
under the extraction, so that the nets it makes are timed with wires, and
repairs hold to 10 ps.

.. code-block:: text

   clock buffers for slow clock pins: 13
   clock buffers for early port registers: 36
   ECO, clock edits at SS: WNS -19.8 ps, TNS -19.8 ps, hold WNS -54.2 ps
   ECO, repaired at SS: WNS 15.8 ps, TNS 0.0 ps, hold WNS 11.3 ps
   ECO, repaired at FF: WNS 193.8 ps, TNS 0.0 ps, hold WNS 8.8 ps
   ECO: 212 new or changed cells, 363 nets to route again
   routed at SS: WNS 1.6 ps, TNS 0.0 ps, hold WNS -4.8 ps, hold TNS -4.8 ps
   routed at FF: WNS 193.8 ps, TNS 0.0 ps, hold WNS -2.6 ps, hold TNS -4.5 ps

The guide session kept 37,443 nets' guides and gave 363 new ones. Its
first detailed route was stopped by the kernel for lack of memory while a
CI rehearsal ran beside it; the second, on twelve threads, reached 0
markers in 47 minutes (6,000 / 639 / 286 / 6 / 0; peak 24.1 GB). The
routed hold misses are two paths that the repair left above its margin:
``fill_data[119]`` at SS (-4.8 ps, a port net of 13.2 fF into its port
buffer) and ``gen_slice[6].u_control.slice_credit_limit[2]`` at FF
(-2.6 ps). Routing again moves a few paths by 10 to 15 ps against the
repair's view, so one ECO round does not close hold to zero; a second
round on the new extraction would touch only these paths.

Sign-off of ``top-eco-8c`` in the same two groups (slice views of
slice-third-route given with ``-D slice_views=...``, since ``build/ksd_slice``
now holds slice-tenth-route):

.. code-block:: text

   PASS  electrical   (only the stale pending row failed: nothing fails under it)
   PASS  clocks       (the same: port skew and clock-pin slew pass)
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.004613 ns, fill_data[119] to u_fill_distributor.ingress_data[119]$_DFF_P_/D
           fail hold/func/FF: -0.002592 ns, gen_slice[6].u_control.credit_limit_strip[2]$_DFF_P_/QN to
                gen_slice[6].u_control.slice_credit_limit[2]$_DFF_P_/D; 2 of 13754 endpoints miss
   figures: period_ns=0.943 setup_slack_ns=0.001582 hold_slack_ns=-0.004613

Lock, size, structure, equivalence, RTL, LVS, SDC, constrained,
exceptions, corners and parasitics pass as well. So the slew and clock-pin
misses of ``top-eco-8b`` are gone, and what is left is hold on three
endpoints by at most 4.6 ps. ``make check-flat`` agrees on the top's paths
(hold -4.6 ps at SS) and adds -7.0 ps at FF inside slice 3, with DR-12 skew
at -35.9 ps at SS as before. DRC, IR, power and the simulation checks were
not run. The routing check of the second group passes (1,914 s).

.. image:: ksd_top_eco.png
   :alt: Routed top of run top-eco-8c, cells and slices
