Top ninth route
===============

Run ``top-route-9``: the whole top flow from synthesis in
``build/ksd_top`` (kept as ``build/ksd_top_s10``) on the slice views of
``slice-tenth-route``, the first top that holds the signed-off slice. The
stages up to the detailed route ran at commit 0e7bfa0 and the ECO stage,
final stage and views at commit e26e4a3; the Makefile's thread counts (4 on
cores 0 to 3 up to the clock trees, 12 on cores 0 to 11 in routing and the
ECO).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - ``top-route-8``
     - ``top-route-9``
   * - Clock trees built, before repair
     - -194.8 ps
     - -174.7 ps
   * - Clock trees repaired
     - -13.7 ps (hold +15.1, FF +12.6)
     - -13.0 ps (hold +15.3, FF +12.7)
   * - FastRoute, repaired (overflow)
     - -95.0 ps (2,292)
     - -36.4 ps (2,435)
   * - Global route for the guides (overflow)
     - 0
     - 0
   * - Detailed route, markers by pass
     - 8,509 / 984 / 418 / 0, 78 min
     - 8,075 / 878 / 317 / 0, 49 min, peak 23.5 GB
   * - ECO on the extraction (hold SS / FF)
     - -16.9 ps (-53.1 / -34.0)
     - +11.6 ps (-40.1 / -19.7)
   * - ECO repaired (hold SS / FF)
     - +15.8 ps (+11.3 / +8.8), top-eco-8c
     - +6.5 ps (+7.9 / +6.4)
   * - ECO detailed route, markers by pass
     - 0 after 4 passes, top-eco-8c
     - 8,137 / 844 / 369 / 0, 51 min, peak 24.4 GB
   * - Final stage (flow SDC, hold SS / FF)
     - -
     - +8.3 ps (+4.0 / +2.3)

The tree stage added 19 leaf buffers and 211 delay buffers on 55 chains
and balanced its groups, the slices among them, within 24.9 ps at SS on
placement estimates.

Slices' clock on the routes
---------------------------

On the extracted detailed routes the slices' registers (the arrival at a
slice's clock pin plus the slice's own mean insertion delay, 278.3 ps at
SS) came far earlier than the top's port registers, whose mean was
746.0 ps at SS:

.. code-block:: text

   slices, round 1: gen_slice\[0\].u_slice at 705.5 ps, -40.7 ps from the port registers
   slices, round 1: gen_slice\[4\].u_slice at 682.1 ps, -64.1 ps from the port registers
   slices, round 1: gen_slice\[7\].u_slice at 635.0 ps, -111.2 ps from the port registers

Why the tree stage's placement estimates put the slices up to 110 ps later
than their routes is not traced. The tree stage estimates clock wires with
M5's resistance, and the clock feed nets (``clkfeed*``) were routed mostly on
M2 to M5 (about 1,000, 460, 1,140 and 670 um, with 100 um on M6 and M7), so
a wrong layer in the estimate is not the cause. The same sum on ``top-eco-8c``
gives -35.9 ps on average, which is exactly the flat check's DR-12 figure
there. The ECO's clock step now puts a clock buffer in front of each slice
whose registers come more than 20 ps early, in rounds (commit e26e4a3):
23 buffers in 8 rounds took the slices to -20.3 to -2.4 ps. The first
ECO run of this route (commit bc67895, without these buffers) was stopped
after its repair, and the trial of the clock and repair steps on the same
extraction gave the same repaired figures with and without the buffers
(+6.5 ps setup, +7.9 and +6.4 ps hold).

The ECO then added 14 clock buffers for slow clock pins and 24 for early
port registers, 44 repeaters and 5 resized cells in the slew repair and 75
hold buffers, 241 changed cells and 423 nets to route again.

.. image:: ksd_top_route_9.png

Sign-off
--------

The command ran in two groups, without DRC: timing (corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions) and lock, size,
structure, equiv, rtl, lvs and routing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - every mode and corner passes: setup +8.3 ps (SS), hold +2.1 ps
       (FF, ``scan_in[28]`` to its input stage); the check fails only because the
       pending row written for ``top-eco-8c`` no longer matches a miss
   * - electrical
     - 1 pin over the slew limit: ``u_register_file.data_q[18]$_DFFE_PP_/D``,
       0.360 ns at SS and 0.325 ns at TT against 0.32 ns
   * - clocks (port skew, clock-pin slew, pulse width)
     - pass
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - lock, size, structure, equiv, rtl
     - pass
   * - lvs, routing
     - pass (routing: 0 markers and no open or short in the trace)

.. code-block:: text

   figures: period_ns=0.943 setup_slack_ns=0.008284 hold_slack_ns=0.002074 timed_endpoints=35941 exceptions=11 excepted_endpoints=386 max_delays_ns=49.092
   SIGNOFF FAIL ksd_top (not signed off): 6 passed; failed: slack, electrical; not run: ...
   SIGNOFF PARTIAL ksd_top (not signed off): 7 passed; not run: ...

``make check-physical`` passes all 13 items on this top and
``slice-tenth-route``, the first time on one pair of layouts: IR 1.397%
VDD and 1.743% VSS at the top (2.067% and 2.377% with the slice's share,
against 3%), 3.03% SLVT over the whole block, channels 11.6 um at most.

Flat check
----------

``make check-flat`` on this top with the slice's netlist and SPEF:

.. code-block:: text

   flat func SS: PASS setup WNS 8.3 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps
   flat skew SS: PASS slices' registers -9.8 ps from the top's port registers (limit 30), +7.1 ps from the top's mean, ...
   flat func FF: FAIL negative hold slack; setup WNS 97.5 ps TNS 0.0 ps, hold WNS -6.8 ps TNS -31.7 ps
   flat skew FF: PASS slices' registers +13.0 ps from the top's port registers (limit 30), +20.0 ps from the top's mean, ...
   flat shift FF: FAIL negative hold slack; setup WNS 4679.3 ps TNS 0.0 ps, hold WNS -6.8 ps TNS -31.7 ps
   flat revision B SS: FAIL ... fill_* inputs -52.0 ps (revision A 42.3) at fill_data[757], digit_* outputs 24.8 ps (revision A 166.3) ...

DR-12 now passes at both corners (it read -35.9 ps at SS on
``top-eco-8c``). The hold misses at FF are ten fill inputs of slice 7
(``fill_data_q[84]`` worst), whose clock the new buffers delay most. In
sign-off, which times the slice by its Liberty view, the same endpoints
hold by +3.5 ps (``fill_data[84]``), so the view reads hold about 10 ps
better than the flat netlist. The ECO's hold margin (10 ps) was not enough
to cover that at the slice's inputs, and its repair had those paths at
+6.4 ps before the route moved them.

What is left
------------

- The one slew pin comes from the ECO's detailed route, which routes every
  net again on the kept guides: the repair timed ``net22937`` (a 142 um
  repeater net on the left arm) below the limit, and its new route is
  slower. Routing only the ECO's changed nets would keep what the repair
  timed.
- Hold at slice 7's fill inputs in the flat check needs a margin at the
  slices' inputs that covers the gap between the slice's Liberty view and
  its netlist.
- Top DRC has no verdict. A run of the drc check alone on three cores
  cut the GDS into 1,379 windows, judged 234 of them in about 90 minutes
  (about 2.5 windows a minute, with 711 windows over 1 MB in all) and
  was stopped for lack of time. The kit deck's reports of those 234
  windows hold no M4.W.3 marker, the rule that the slices' M4 via pads
  broke on ``top-route-4``; which of the other rule classes in them the
  check judges was not worked out.
