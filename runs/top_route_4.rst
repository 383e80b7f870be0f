Top fourth route
================

Run ``top-route-4``: ``make top-views`` at commit 1532c1a, synthesis to
views, 4 threads up to the clock trees (cores 0 to 3) and 10 in routing
(``TOP_ROUTE_THREADS=10 TOP_ROUTE_CPUS=0-9``), in ``build/ksd_top`` after
the database of ``top-route-3`` had been moved aside. What changed since
``top-route-3``, each from a report of that run:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Report that asked for it
   * - The scan pipeline flops of the slices' chains are in the RTL
       (``scan_in_stage``, ``scan_out_stage``); the scan step gives each
       its own ``D`` as ``SI``
     - sign-off equiv and rtl: 32 slice ``scan_in`` pins differ from the
       synthesized netlist and the RTL
   * - ``SE`` of those flops on ``scan_en``, no longer on one tie cell
     - sign-off electrical: 6.086 ns of slew on their ``SE`` pins, all on
       the one tie net
   * - The last fill stage of each short-arm slice in front of its pins,
       the stage before it halfway from the fill pins
     - flat timing: -608.1 ps at slice 7's fill inputs, driven from the
       corner block 450 um away; a leaf clock net with a sink 190 um from
       the other three
   * - Each top chain starts and ends at its flop nearest the test pins
     - this run's first placement: a chain's last flop 490 um from
       ``scan_out[33]``, -281.7 ps
   * - The detailed router may run to its pass 19 (was 2)
     - 353 router markers after pass 2
   * - ``flow/top.mk`` takes the slice's views unless ``TOP_SLICE_PLAN=1``
     - the planned abstract was picked from a clean checkout and broke
       the GDS merge

Placements tried
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Short-arm fill stages
     - Result
   * - Last stage on a grid in the arm's 20 um outer strip beside the
       channel, the stage before it on a grid halfway
     - Placed WNS -4.9 ps; CUGR overflow 7,859 (``top-route-3``: 1,036),
       WNS -1,333 ps and hold -1,002 ps at SS on CUGR's routes, worst at
       slice 6's last fill stage: the wires of three slices' stages
       crowded the strip's 20 um. Stopped in the detailed route's first
       pass.
   * - As above, and after global placement every other middle pipeline
       stage (``strip`` flops of the long arm and of each slice's control
       stages) moved halfway between its source and its load, with the
       buffers that timing-driven placement had put on their old routes
       removed
     - Placed WNS -1,955 ps: removing buffers of shared fan-out trees left
       nets that repair did not rebuild. Dropped.
   * - Each last-stage flop in the channel below its slice at its pin's x,
       the flop before it halfway from the fill pins (commit 1532c1a)
     - Placed WNS -7.8 ps; the run below

Clock trees and routes
----------------------

.. list-table::
   :header-rows: 1

   * - Point in ``top-route-4``
     - Overflow
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
   * - placed, placement parasitics, ideal clocks
     - -
     - -7.8
     - -7.8
     - -
   * - after the trees, placement parasitics
     - -
     - -136.3
     - -4,920.9
     - -1.5
   * - FastRoute, before repair
     - 229,563 (no rounds)
     - -160.3
     - -8,394.1
     - -24.5
   * - FastRoute, after repair
     - -
     - -167.9
     - -3,048.7
     - -0.1
   * - CUGR, for the detailed router
     - 3,940
     - -590.1
     - -37,237.2
     - -75.7
   * - routed, extracted
     - 160 router markers
     - -832.8
     - -46,648.6
     - -95.6

The worst paths after the trees run to the clock gates of the fill
stages, whose enables come from ``ingress_cfg_valid`` and
``strip_valid`` across the die while the gate's own clock pin sits 150 ps
ahead of its registers (-136.3 ps), and from ``ingress_modulus`` to the
middle stages of slices 2 and 3 (-123.3 ps). On FastRoute's routes the
credit limit's middle stage of slices 2 and 3, which global placement put
next to their last stage about 750 um from the register file, adds
-183.4 ps.

The detailed route ran 19 passes in 82.8 minutes on 10 threads, at most
25.1 GB: 7,765 markers after pass 0, 634 after pass 1, 377, 178, 161,
then 148 to 179 from pass 5 on, with no further progress. The 160 left
are M5 spacing (112), shorts on M4 (14) and M5 (18), and end-of-line rules
on M5; 84 of them lie within 25 um of the die's south edge between x = 425
and 600 um, among the fill pins and their port buffers, and most others at
the slices' pin edges of the long arm (y near 125 to 143 um). Wire length
1,110,361 um, 377,281 vias.

The flow's own report on the routed top (slice Liberty at SS and FF, top
SPEF from the kit's extraction rules):

.. code-block:: text

   routed at SS: WNS -832.8 ps, TNS -46648.6 ps, hold WNS -63.6 ps, hold TNS -1413.5 ps
   routed at FF: WNS -319.0 ps, TNS -2856.2 ps, hold WNS -95.6 ps, hold TNS -10437.5 ps
   utilization: 25.9% of 682098 um2
   SLVT: 0 of 34573 cells (0.0%)
   clock at SS: mean insertion 699.2 ps, registers 611.4 to 810.5 ps, 2286 port registers -81.1 to 110.7 ps about the mean
   clock at FF: mean insertion 437.4 ps, registers 395.5 to 568.1 ps, 2286 port registers -41.7 to 130.0 ps about the mean

Hold improved on ``top-route-3`` (-191.5 ps at FF) with the fill stages
held, but setup did not: the worst path now runs from slice 7's middle
stage in the corner block to its last stage in the channel below the
slice, and its detailed route is far longer than FastRoute's estimate on
which the repairs were made. Three BUFx3 repeaters drive 83.5, 70.9 and
57.8 fF, with slews of 454, 404 and 326 ps, and the capture clock arrives
165 ps before the launch clock:

.. code-block:: text

    742.0 ^ gen_stage[7].strip_data[63]/CLK
    926.8 ^ place25345/Y  (BUFx3, 83.5 fF, slew 453.9)
   1458.1 ^ place25344/Y  (BUFx3, 70.9 fF, slew 404.1)
   1936.9 ^ place25343/Y  (BUFx3, 57.8 fF, slew 326.4)
   2294.3 v slice_fill_data[959]/D      capture clock 577.4, slack -832.8 ps

So the next run needs the repairs on routes that the detailed router
keeps: a timing repair after the detailed route (an ECO stage on the
routed database) or global routes that the detailed router follows, and
the short arm's middle stages placed where their vertical wires can
spread over the slices. The capture clock of the last stages, 165 ps early,
points at the trees of the channels.

.. image:: ksd_top_route_4.png

The routed top (``klayout -zz -r flow/common/image.py`` on
``build/ksd_top/6_final.def``): the long arm along the bottom, the short
arm at the left, the corner block at the lower left; the last fill stages
of the short-arm slices stand in the channels below them.

Sign-off
--------

``make signoff`` at commit ca233bb (``SIGNOFF_TOP_JOBS=9``), started
14:56 with both levels' views up to date, so it ran the two sign-off runs
and the own checks only.

The slice (its database of ``slice-third-route``) reached its verdict:
SIGNOFF OPEN, 25 checks pass, and ir (0 of 2 items), clocks (8 of 10) and
electrical (7 of 13) fail, all three in ``signoff/pending``.

The top's run did not reach one. The kernel's out-of-memory killer stopped
it after 46 minutes, at 15:43, while the DRC deck ran on its 119th of 1,379
windows: the run held 14 GB, with eight DRC windows, the slice's sign-off,
the top's own IR run (9.4 GB) and a CI rehearsal on the same machine.
``make signoff`` has since moved the IR run after the two sign-off runs.
What it had printed by then:

.. code-block:: text

   PASS  lock, design, bench, size, structure, coverage, gatesim,
         crossings, placement, mutants, grid (7 of 7 items, 2,622 s)
   FAIL  equiv   6 of 7 items passed
         fail pending/*: nothing fails under the pending row ksd_top:equiv: remove the row
   FAIL  rtl     6 of 7 items passed
         fail pending/*: nothing fails under the pending row ksd_top:rtl: remove the row

So with the scan pipeline flops in the RTL both proofs pass on every point:
their only failing item is the pending row that ``top-route-3`` had needed,
which was taken out of ``signoff/pending`` after the run had read the list
at its start. The rest of the checks then ran alone on the same database
(``signoff run signoff/ksd_top.toml --only`` with every check that the first
run had not reached but drc, ``-j 8``, into ``build/signoff/ksd_top_r4_rest``):

.. code-block:: text

   PASS  power        4 of 4 items
   OPEN  lvs          6 of 7 items: 1 short, VSS to digit_data[1006], [100] and [1021]
   PASS  macros, parasitics, corners
   OPEN  electrical   7 of 13 items: slew on 654 pins at SS (445 TT, 435 FF),
                      worst 1.803 ns at the port buffers of s_axi_bresp[0] and s_axi_rresp[0]
   OPEN  slack        24 of 36 items: setup -832.8 ps SS, -504.4 ps TT, -319.0 ps FF
                      (197 endpoints at SS); hold -54.3 ps SS, -95.6 ps FF; pulse width
                      -166.0 ps at SS on 7 clock pins below slice 5

.. code-block:: text

   PASS  exceptions, constrained, sdc
   OPEN  clocks       11 of 16 items: clock-pin slew 554.4 ps at TT on 107 of 5,984 pins
                      (402 in top-route-3); port registers up to 81.1 ps from the mean at SS
                      (28 of 1,098), worst the scan pipeline flops

.. code-block:: text

   OPEN  ir           0 of 2 items: 13.391% VDD at slice 1's centre, 13.168% VSS at
                      slice 0's: each slice's 136.8 mW at one node (the 'tool:' row)

The routing check of this run (``--only``, started 15:50) had not ended
at 17:30, when this record was written; ``ksd_top:routing`` in
``signoff/pending`` says so.

The short joins VSS to the same three digit pins as in ``top-route-3``, so
it is more than one of the router's markers; it is not yet traced. The
worst slew is on one TIELO's net: it drives the two constant response bits
and the unused credit pin of every slice, across the die. The hold and
pulse-width misses sit behind the leaf clock net of the control stages in
the channel below slice 5 (562 ps of slew in the flat check).

DRC was not run to its end on this database then: at 8 to 9 windows at a
time it needs about two hours.

Own checks, from the same ``make signoff``:

.. code-block:: text

   check-scan:  SHIFT PASS: 4 chains, 932 shifts (slice); 36 chains, 1607 shifts (top)
   check-reset: RESET PASS: 8 control outputs (slice); 11 control outputs (top)
   check-top-ir: VDD 20.726 mV (2.961%) by slice 2, VSS 24.465 mV (3.495%) by slice 6,
                 136.848 mW a slice over 361 to 380 vias each, 604 s
   flat func SS: setup WNS -832.8 ps TNS -46791.6 ps, hold WNS -54.3 ps
   flat func FF: setup WNS -319.0 ps, hold WNS -95.6 ps
   flat revision B SS: fill_* inputs -64.2 ps (revision A 30.1) at fill_data[475],
                       digit_* outputs 63.0 ps (revision A 204.4)
   flat skew SS: FAIL slices' registers -54.3 ps from the top's port registers (limit 30),
                 slowest clock pin 562.0 ps (gen_slice[5].u_control, channel below slice 5)
   flat skew FF: PASS -21.4 ps
   flat shift SS / FF: hold -54.3 ps / -95.6 ps
   physical: FAIL 6 of 13 items, all IR shares: slice 1.107% / 3.416%, top 2.961% / 3.495%,
             sums 4.068% / 6.911%; utilization 52.16%, channels 11.616 um, pin sides,
             SLVT 3.31% of 216,309 cells pass

The top's own IR run ran beside the top's sign-off here; ``make signoff``
now runs it after both sign-off runs.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_TOP_JOBS=10
SIGNOFF_SLICE_JOBS=3`` at commit b369a80, on the same databases (the slice
of ``slice-third-route``, the top of ``top-route-4``), started 17:56 and
ended 20:17; the top's run held about 15 GB, and the trials of
``runs/top_eco.rst`` ran beside it, the first to be stopped if memory ran
short.
Both sign-off runs reached their verdicts, and every miss of both, and of
the own checks, stands in ``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN ksd_slice (not signed off): 24 passed; open: ir, clocks, electrical;
                not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ksd_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack,
                clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's run, 7,867 s on 10 cores; the checks that passed are lock,
design, bench (15 of 15), size, structure, coverage, equiv, gatesim, rtl,
mutants, crossings, grid, macros, placement, power, parasitics, corners,
exceptions, constrained, sdc and goals. The open ones:

.. code-block:: text

   OPEN  lvs        6 of 7: 1 short, VSS to digit_data[1006] to digit_data[100] to digit_data[1021]
   OPEN  electrical 7 of 13: slew 654 pins over at SS, worst _18322_/A 1.803 ns (at most 0.32)
   OPEN  slack      24 of 36: setup -832.8 ps SS, -504.4 TT, -319.0 FF; hold -54.3 SS,
                    -76.1 TT, -95.6 FF; pulse width -166.0 ps SS
   OPEN  ir         0 of 2: 13.391% VDD at gen_slice[1], 13.168% VSS at gen_slice[0]
   OPEN  clocks     11 of 16: port skew 81.1 ps SS (28 of 1,098), clock-pin slew 554.4 ps TT
                    (107 of 5,984 pins)
   OPEN  drc        3 of 10: M4.W.3 29,139, M5.AUX.3 68, M4.S.1 36, M5.S.2 24, M4.AUX.3 18,
                    M5.S.1 12, V4.S.1-2-3 2 (1,379 of 6,893 windows; 479,933 markers in 18
                    rules that stock blocks break too, not judged)
   OPEN  routing    4 of 11: 111 shorts (VSS to scan_in[2] on M4 at 0.350 61.833 um and 110
                    more), M5 metal spacing 112, M5 end-of-line 14, V4 cut spacing 2,
                    shorts 14 on M4 and 18 on M5; 0 of 43,620 signal nets open
   OPEN  levels     0 of 1: build/signoff/ksd_slice/report.json says OPEN
   PASS  goals      2 of 2: stream 64, fill 48.03 residues a cycle
   N/A   record     15 figures were written to runs/signoff.csv, not compared

The own checks in the same run gave the figures of the section above again
(scan and reset pass; flat timing fails as before; physical fails on the
IR shares only, the top's own IR run 509 s).

Causes of the shorts and of the routing markers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Read on this run's DEF and the check's marker boxes: the top's pins and
its grid share the metal at the die's edges, and neither the floorplan nor
the grid kept them apart.

* West edge: the test and AXI pins are M4, 0.4 um deep. The first M5 strap
  is VSS at x = 0.24 to 0.36 um, and its via stacks onto every VSS rail
  leave 0.104 x 0.024 um M4 pads at x = 0.248 to 0.352 um, which 14 pins
  overlap (the 14 M4 shorts, M4.S.1 and M4.AUX.3).
* South edge and the long arm's inner north edge: the fill and digit pins
  are M5, 0.4 um deep, on the nearest track; the M5 straps (0.12 um every
  2.7 um) reach y = 0.247 um at the south edge and 148.793 um at the
  inner north edge. Pins that overlap a VSS strap end are shorted to it
  (69 digit pins and 28 fill pins); those beside a VDD strap end break the
  M5 spacing and end-of-line rules (M5.S.1, M5.S.2, M5.AUX.3, V4.S.1-2-3).
* So the one LVS short is one VSS net that holds 111 pins; the check names
  the first three in sorted order, which is why top-route-3 showed the same
  names.
* M4.W.3 lies inside the slices: the slice's grid has vias onto the M4
  supply pins of its memory macros, whose cells are empty in the GDS, so
  at the top those vias stand as bare 0.216 x 0.096 um M4 pads. The
  slice's own DRC (which draws the macros' pins) passes.

The floorplan now puts each edge pin on the nearest free track that keeps
clear of the straps and of the rails (commit 5629648), and the grid stage
stops when a pin touches or comes within spacing of supply metal. Run on
this run's floorplan, that stage stops with 131 pins listed; on the new
floorplan it passes (5,365 ports).
