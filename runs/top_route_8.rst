Top eighth route
================

Run ``top-route-8``: the whole top flow from synthesis in
``build/ksd_top_r8``, on the RTL of commit 67d5b09 and the route stage of
commit 76a948d, with the slice views of ``slice-third-route``. Three
threads up to the clock trees, ten in routing (cores 0 to 9).

RTL change
----------

The worst paths of ``top-route-6`` on global routes were the enables of
two clock gates that synthesis had shared among the strip registers of
all eight slices: ``ingress_cfg_valid`` to ``_18237_`` and its copies
(-279.0 ps at SS) and ``ingress_valid`` to ``_18239_`` and its copies
(-124.3 ps). Each enable came from one ingress register by the fill pins
and ran about 1,000 um, through twelve BUFx12f, to gates that stood by
their registers in both arms. A gate's clock pin is reached before the
local tree that it drives, so the enable lost another 213 ps of clock
arrival against its launch register::

    _18237_/ENA   data arrival 1766.3   clock at the gate 1514.8 (launch 785.0)
                  slack -279.0 ps

The strip stage of the fill distributor now loads in every cycle. The
slice stage behind it still takes each beat and the tile settings with
its own valid flags (``strip_valid``, ``strip_cfg_valid``), which are
registered per slice, so every slice receives the same values in the
same cycles as before. Synthesis gives 43 clock gates (45 before) and
14,599 cells (14,629). The top's bench, coverage and mutants pass on it
(same survivors, 2, 17, 90 and 106).

Placement, clock trees and global routes
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - ``top-route-6``
     - ``top-route-8``
   * - Global placement
     - -74.3 ps
     - -253.7 ps
   * - Placed
     - +3.5 ps
     - -16.5 ps (TNS -16.5 ps)
   * - Clock trees built, before repair
     - -1,354.3 ps
     - -194.8 ps
   * - Clock trees repaired
     - -157.9 ps
     - -13.7 ps (FF +181.2 ps; hold +15.1 and +12.6 ps)
   * - FastRoute, before repair (overflow)
     - -227.5 ps (2,256)
     - -200.6 ps (2,292)
   * - FastRoute, repaired
     - -209.6 ps
     - -95.0 ps (TNS -266.9 ps; hold +15.4 and +5.2 ps)
   * - Global route for the guides (overflow)
     - 12,021
     - 0

The tree stage added 16 leaf buffers and 222 delay buffers on 51 chains;
its groups span 686.4 to 711.2 ps at SS. The worst endpoint on the
repaired global routes is ``scan_out[15]`` (-95.0 ps), which the flow's
SDC times against ``clk`` with the shift budget of 40%; sign-off's
functional mode gives the scan ports no budget and times them only in
shift at 100 MHz. The functional paths after it are clock-gate enables
of the control stages (-24.0 ps) and ``range_error_strip`` of slice 3's
control (-18.1 ps).

The guide session's first try stopped with a crash in the timer: its
congestion rounds asked for the slack of critical nets on the slice
copies, which carry no timing. The rounds are now not timing-driven
(commit 76a948d).

Detailed route
--------------

On the guides of the copies the detailed router came out clean after
four passes, in 78 minutes on 10 threads (peak 22.8 GB):

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Markers
   * - 0
     - 29.5 min
     - 8,509 (end-of-line keep-out 1,674 and shorts 1,035 on M2, metal
       spacing 539 on M3)
   * - 1
     - 33.3 min
     - 984
   * - 2
     - 9.4 min
     - 418
   * - 3
     - 5.9 min
     - 0

The wire totals 919,820 um (M2 278,892, M3 214,497, M4 194,029, M5
40,852, M6 48,035, M7 143,512) with 340,053 vias.

.. image:: ksd_top_route.png

Routed timing
-------------

The final stage's own report (``reports/final_summary.txt``, the flow's
SDC, every slice by its Liberty, extracted parasitics)::

    routed at SS: WNS -16.9 ps, TNS -26.9 ps, hold WNS -53.1 ps, hold TNS -936.5 ps
    routed at FF: WNS 160.5 ps, TNS 0.0 ps, hold WNS -34.0 ps, hold TNS -552.6 ps
    clock at SS: mean insertion 663.6 ps, registers 572.7 to 733.6 ps,
                 2286 port registers -84.7 to 35.1 ps about the mean

The two setup misses of this report are scan inputs, which the flow's
SDC times against ``clk`` with the shift budget. Every hold miss (13 endpoints at SS, worst -53.1
ps) is a crossing from ``clk`` to ``axi_clk``, from the register file's
done flags to the AXI channel's request registers, whose ``axi_clk``
leaves arrive 167 ps after the launching ``clk`` leaves on the detailed
routes. On the repaired global routes the same paths held +15.4 ps, so
the routed clock wires moved the two trees apart; the repair on the
detailed routes (the ECO stage) is what should add their hold buffers.

Sign-off
--------

The command ran in two parts on this top (its DRC was left out, since at
the top it takes over two hours): the timing group (corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions) and lock, size,
structure, equiv, rtl, lvs and routing.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-4`` (whole run, commit b369a80)
     - ``top-route-8``
   * - routing
     - 111 shorts, 130 rule markers at edge pins
     - pass (919,820 um of signal wire)
   * - lvs
     - 1 short (VSS to 111 edge pins)
     - pass
   * - slack, setup at SS
     - -832.8 ps, 197 endpoints
     - -60.6 ps, 7 endpoints (TNS -207.5 ps)
   * - slack, hold
     - -95.6 ps at FF
     - -53.1 ps at SS, -28.9 ps at FF, 15 endpoints
   * - clocks, clock-pin slew at TT
     - 554.4 ps on 107 pins
     - 152.3 ps on 18 pins
   * - clocks, port registers about the mean
     - 81.1 ps, 28 of 1,098
     - 84.7 ps, 24 of 1,100
   * - electrical, slew at SS
     - 654 pins, worst 1.803 ns
     - 11 pins, worst 0.394 ns
   * - equiv, rtl, structure, size
     - pass
     - pass

The worst setup path in the functional mode runs from ``scan_in[28]``
(40% input budget) through the hold buffer ``hold34075`` (HB4xp67, 217.7
ps at 303 ps of slew) to ``scan_in_stage[28]``, whose clock leaf is 121
ps earlier than the mean. The hold misses are the crossings above.
``make check-scan`` and ``make check-reset`` pass on the routed netlists,
and ``make check-physical`` reads the top's IR share on this routed top
as 1.396% VDD and 1.742% VSS (2.0% allowed); it fails on the slice's
share, which is still that of ``slice-third-route``.

Not checked on this run
-----------------------

- DRC, power and the sign-off's own ir check, crossings, grid, macros,
  placement, gatesim and levels (the whole run).
- The repair on the detailed routes (``TOP_ECO=1``) to its end. A trial of
  the stage on this run's routed database (``build/ksd_top_r8eco``, 8
  threads) repaired to +14.6 ps setup and +18.0 ps hold at SS and +0.3 ps
  hold at FF on the extracted routes, with 51 repeaters, 29 resized cells,
  17 tie cells and 897 hold buffers: its hold margin took 883 endpoints,
  not only the 15 that miss. That is 994 new or changed cells and 1,921
  nets to route again. The detailed router then passed 29 GB while it
  prepared its guides, beside a CI run, and the kernel stopped it, so the
  stage's convergence on a clean route is still not shown. A smaller hold
  margin in the stage would change far fewer nets.
- A second trial with a hold margin of 2 ps (a scratch copy of
  ``eco.tcl``, not committed) changed 217 cells (120 hold buffers) and 391
  nets, and read +14.6 ps setup and +3.1 ps hold at SS and +0.3 ps hold at
  FF before routing. Its detailed route still reworked the whole die:
  1,544,968 markers at the end of pass 0, connectivity errors ("pin not
  visited") on nets at slice pins that the ECO had not touched, such as
  ``fill_data[210]`` and ``gen_slice[0].slice_release``, and then a crash.
  The stage's incremental global route runs with the slices as BLOCK
  masters, and writes guides for every net, so the unchanged nets' wires
  on M7 over the slices fall outside their new guides. The stage needs
  the route stage's guides for the nets it leaves alone (or the guide
  session's slice copies), which is its next change.
- Revision B's top ECO, which so far ran only on ``top-route-4``.
