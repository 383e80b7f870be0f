Top third route
===============

Run ``top-route-3``: ``make top-route`` at commit f391450 from a clean top
build (synthesis to clock trees repeated, same figures as ``top-route-2``),
then the detailed-route session again at commit f87594b with the recipe's
command (see `Detailed route`_). Threads: 4 up to the clock trees, 12 in
routing (cores 0 to 11).

Global routers
--------------

FastRoute overflowed by some 87,000 at the slices' pin edges in every
earlier trial (``top_first_route.rst``). The CUGR router
(``global_route -use_cugr``) takes the same database to about 1,000. Three
properties of CUGR, each met on this database, shaped the route stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - CUGR, then repair_design, then FastRoute's incremental mode
       (scratch, on the ``top-m7-trial`` database)
     - Timing after the incremental routes read WNS -1,523 ps and hold
       -3,335 ps: FastRoute's incremental mode does not take CUGR's routes
   * - CUGR twice in one session, repair between (scratch)
     - The second run counted the first one's routes as well: overflow
       44,261, then GRT-0076 (a net without guides)
   * - CUGR in three sessions, repair_design and repair_timing on CUGR's
       routes (commit e742875)
     - repair_timing stopped with RSZ-0074: CUGR had left a pin out of the
       route of net ``_06170_``; 1,000 pins were reported hard to access
       (GRT-0274)

So the stage now runs in two sessions (``flow/ksd_top/route.tcl``): the
repairs time FastRoute's routes, overflow allowed and without its overflow
rounds (ten rounds took over a minute each, commit 04edd40), with
incremental routing after each repair; then a fresh session routes every
net with CUGR for the detailed router. The same FastRoute session run twice
in one session (scratch) gave sane figures, so only CUGR has the problem.

.. list-table::
   :header-rows: 1

   * - Point in ``top-route-3``
     - Overflow
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
   * - after the trees, placement parasitics
     - -
     - -87.8
     - -328.5
     - +8.8
   * - FastRoute, before repair
     - 174,098 (no rounds)
     - -181.6
     - -5,772.2
     - -40.1
   * - FastRoute, after repair (138 + 37 buffers, 302 hold buffers)
     - -
     - -170.3
     - -840.9
     - +14.4
   * - CUGR, for the detailed router
     - 1,036
     - -269.8
     - -5,968.2
     - -193.3 (TNS -17,721)

Where the two global routers disagree
-------------------------------------

Timed on CUGR's routes, the design loses 100 ps of setup and 200 ps of
hold that FastRoute's routes do not show, and the paths name the clock
nets. The worst setup path (``top-route-3`` detail session, SS) runs from a
fill stage register to slice 7, whose launch clock arrives at 907 ps
against a group mean near 700 ps:

.. code-block:: text

   396.0 ^ clkfeed_73/Y   (BUFx12f, fanout 9, 71.1 fF)
   633.1 ^ clkfeed_82/Y   (BUFx4)              237.1 ps on one feed net
   669.1 ^ _18004_/GCLK   (ICGx2)
   ...     five levels of the gate's local tree and a BUFx16f wire buffer
   907.0 ^ u_fill_distributor.slice_fill_data[998]$_DFFE_PP_/CLK
  1603.1 v gen_slice[7].u_slice/fill_data[102]     slack -262.8 ps

and the worst hold path ends on a register whose leaf clock net, 59.9 fF
for four sinks, has 187 ps of wire delay and 562 ps of slew:

.. code-block:: text

   547.4 ^ clkbuf_4_10__f__18019__copy3_gclk/Y   (BUFx12f, fanout 4, 59.9 fF)
   734.8 ^ u_fill_distributor.gen_stage[7].strip_data[115]$_DFFE_PP_/CLK   slew 562.4
                                                     hold slack -183.3 ps (FF)

The pins of these nets (read from the repaired database) show that the
cause is where the cells stand, not only how CUGR routes them:

* the leaf net of the second path has three sinks at (432, 23) um and the
  fourth, ``gen_stage[7].strip_data[115]``, at (365, 145) um, 190 um away:
  the tree builder's clustering took in a register that the placer had put
  far from its stage;
* ``slice_fill_data[998]`` and its neighbours, the last fill stage towards
  slice 7 (at the far end of the short arm), stand at about (70, 54) um in
  the corner block; their gate's local tree comes down from (88, 265) um
  through a wire buffer 111 um away, and their outputs cross some 450 um to
  slice 7 through BUFx3 repeaters whose slew reaches 86 ps;
* the feed net of ``clkfeed_73`` at (86, 156) um has nine loads, one of them
  (``clkfeed_82``) 107 um away at (114, 263) um.

So the next run should fix the last fill stage of each slice next to that
slice (a region or a placement of those registers before global placement),
keep each clock gate's copies and local clusters within their stage, and
give long feed nets a buffer per far load. The clock-gate enable misses of
``top-route-2`` come back on FastRoute's routes (-181.6 ps before repair).

Detailed route
--------------

The first detailed-route session of this run (commit f391450, no bound on
its passes) was stopped at 51 minutes: its log file showed no progress
after the first 10% of the first pass, but OpenROAD writes its ``-log``
file in blocks, and the line that seemed to stall was cut mid-line, so the
router had most likely been working normally. The route stage now stops the
detailed router after its pass 2 (``-droute_end_iter 2``, commit f87594b).
The detail session was then run again by hand, with the recipe's command, on
the repair session's database of f391450 (the repair part of the script is
the same in both commits), after ``make build/ksd_top/6_route.key`` had
recorded the new script's hash. Commit f81c231 changed only the comments
that count the passes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes (12 threads)
     - Violations at its end
   * - 0
     - 25
     - 7,953
   * - 1
     - 23
     - 645
   * - 2
     - 6
     - 353

Detailed routing took 48.5 minutes and at most 23.4 GB. The 353 markers
left:

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0     18      0     35      0      6      0      2
   EOL                  1      1      0      5      0     11      0      0      0
   Metal Spacing        1     24      0      9      0    122      0      1      0
   Recheck              8     17      0      4      0      0      0      0      0
   Short                1      0      0     17      1     19      0      0      0
   eolKeepOut           6     10      0     20      0     14      0      0      0

The count fell by a factor of 12 in pass 1 and by half in pass 2, so an
unbounded route is likely to converge; the bound comes off in the next run.
Wire length 885,920 um (M4 376,413, M3 200,622, M6 140,262, M7 110,326).

Routed top
----------

``make top-views`` wrote the final database, SPEF, netlist, GDS (merged
with the slice's GDS) and the views (Liberty at SS, TT and FF, each in a
session of its own, from an SDC without a driving cell; abstract, netlist,
SPEF, SDC). The GDS merge first stopped on a duplicate ``ksd_slice`` macro:
KLayout reads every LEF in the DEF's folder, and ``build/ksd_top`` still
held the planned slice abstract of an early run. The file was moved away
and the step run again. In a clean build the top's makefile picks the
planned abstract whenever the slice's views do not exist yet when make
starts, so ``make signoff`` from a clean checkout would time and place the
top against the planned abstract; this stands as an open weakness of the
makefile until the next change to it (which reruns the whole top).

The flow's own report on the routed top (slice Liberty at SS and FF, top
SPEF from the kit's extraction rules):

.. code-block:: text

   routed at SS: WNS -190.2 ps, TNS -2745.6 ps, hold WNS -191.0 ps, hold TNS -4166.6 ps
   routed at FF: WNS 149.4 ps, TNS 0.0 ps, hold WNS -191.5 ps, hold TNS -21097.9 ps
   utilization: 25.9% of 682098 um2
   SLVT: 0 of 34247 cells (0.0%)
   clock at SS: mean insertion 665.6 ps, registers 544.9 to 801.0 ps, 2286 port registers -98.2 to 82.7 ps about the mean
   clock at FF: mean insertion 415.5 ps, registers 353.6 to 561.5 ps, 2286 port registers -47.3 to 54.8 ps about the mean

.. image:: ksd_top_route_3.png

The routed top (``klayout -zz -r flow/common/image.py`` on
``build/ksd_top/6_final.def``): the eight slices, the corner block at the
lower left, the top's cells in the strips and channels.

Own checks on the routed top
----------------------------

``make check-scan`` passes (top 36 chains of 804 to 1,479 flops, slice 4
chains) and ``make check-reset`` passes on the routed netlists.
``make check-flat`` (both netlists, every slice's SPEF by path) fails:

.. code-block:: text

   flat func SS: FAIL setup WNS -608.1 ps TNS -10087.8 ps, hold WNS -191.0 ps TNS -2946.0 ps
   flat revision B SS: FAIL fill_* inputs -37.1 ps (revision A 57.2), digit_* outputs 79.6 ps (revision A 221.0)
   flat skew SS: FAIL slices' registers -52.4 ps from the top's port registers (limit 30), slowest clock pin 552.5 ps
   flat func FF: FAIL setup WNS -121.4 ps, hold WNS -191.5 ps TNS -11779.8 ps
   flat skew FF: PASS slices' registers -15.6 ps from the top's port registers
   flat shift SS: FAIL hold WNS -191.0 ps; flat shift FF: FAIL hold WNS -191.5 ps

The worst setup path ends inside slice 7, and shows why flat timing reads
it 400 ps worse than the top's own report with the slice's Liberty: a BUFx3
in the corner block drives 75.7 fF of wire to the slice's pin, and the
slice's input delay cell takes 967 ps at the slew that arrives there, far
beyond the timing model's tables:

.. code-block:: text

    728.5 ^ u_fill_distributor.slice_fill_data[950]$_DFFE_PP_/CLK
    920.3 v place19893/Y (BUFx3_ASAP7_75t_R)          75.7 fF
   1887.0 v gen_slice[7].u_slice/hold4712/Y (HB4xp67)  966.8 ps
   2076.5 v gen_slice[7].u_slice/fill_data_q[54]$_DFF_P_/D     slack -608.1 ps

Sign-off run of the top
-----------------------

``signoff run signoff/ksd_top.toml`` on the routed top, version 1.6d. A
first attempt with ``-j 8`` was ended by the kernel's out-of-memory killer
(the command's own process at 11 GB and eight equivalence proofs at about
3 GB each, next to the flat timing check); the run below used ``-j 5`` and
started at 09:46. Its results, with what each says:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, size, coverage, gatesim, mutants, crossings,
       placement, parasitics, corners, macros
     - pass
   * - structure
     - fail: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant. The
       interface answers OKAY or SLVERR only, so bit 0 is always 0; the
       configuration now lists them under ``[[allow]]`` (commit 725ba9d), and
       ``--only lock,design,structure`` then passes 7 of 7
   * - equiv, rtl
     - fail: 32 of 1,800 slice inputs differ, the slices' ``scan_in`` pins,
       which the flow drives from the two pipeline flops per chain that it
       adds at the top. ``[[inserted]]`` names only ports of the final
       netlist (a trial with ``gen_slice*/scan_in*`` stopped with "matches
       no port"), so the pipeline belongs in the RTL
   * - lvs
     - fail: 4 shorts (VDD to ``digit_data[1668]`` and ``[182]``, VSS to
       ``digit_data[1006]``, ``[100]`` and ``[1021]``, and two signal
       pairs), among the router markers left after pass 2
   * - power, ir
     - error: ``power.macro_mw`` named the memory macros, which at the top
       lie inside the slices; it now gives each slice the slice's own
       power figure, 136.8 mW (``--only power,ir --out build/signoff/ksd_top_ir`` again: power passes, total 1,120 mW; IR fails with 13.388% VDD at slice 1 and 13.163% VSS at slice 0 against 2.4%)
   * - electrical
     - fail: slew on 182 pins at SS, worst 6.086 ns at the SE pins of the
       scan pipeline flops (``scan_out_stage_14``, ``scan_in_stage_12``)
   * - slack
     - fail: setup -190.2 ps at SS (68 endpoints, slice 7's fill inputs),
       hold -191.5 ps at FF (449 endpoints), pulse width -135.7 ps at SS
       on 20 clock pins of the leaf net with a far sink
   * - clocks
     - fail: clock-pin slew 546.8 ps at TT on 402 of 5,984 pins (limit
       60 ps); port registers up to 98.2 ps from the mean arrival at SS
       (limit 47.15 ps; 27 of 1,100), 66.0 ps at TT and 54.8 ps at FF
   * - grid, constrained, exceptions, sdc
     - pass
   * - routing
     - fail: 21 of 25 rule items (cut spacing on V3 to V6, end-of-line
       keep-out on M2 to M5, a V4 short of VDD to ``digit_data[1668]``),
       most at the slices' pin edges and in the corner block
   * - drc
     - not ended when this record was written: 684 windows read after 115
       minutes, and the command was still adding windows
