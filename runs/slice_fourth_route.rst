Slice fourth route: power grid and a repair stage on the detailed routes
========================================================================

Run ``slice-fourth-route``: ``make slice-views`` from the power grid on,
5 cores, with the grid and the repair stage below at commit 4cc1709 (the
stage's detailed route ended without a result), then without the stage at
commit a542309. The stage's routed result came with the fifth and sixth
routes (``slice_fifth_route.rst``). The netlist, the
placement, the clock tree and every pin are those of ``slice-third-route``
(the stages before the grid did not change, the placed and clock-tree
figures came out the same to the picosecond, and the pins of the new
database match the old one's shape for shape, supply pins included; the
abstract that ``make slice-views`` wrote is byte for byte the third route's). Sign-off
ran ``--only ir,drc,lvs,routing`` and ``--only electrical,clocks,slack`` on
a final database written from the same detailed route by the same scripts
(its DEF equals the one of ``make slice-final`` byte for byte).

Static IR drop
--------------

The M2 rails are 18 nm wide, about 46 ohm/um, so the drop at a cell grows with
the length of rail between it and the nearest M2-M5 via stack. The macro grid's
1 um halo cut the core's M5 straps back from every bank and digit buffer, so
the rows just outside the halo met no strap over the width of two banks
(3.42% on VSS). Without the halo (``slice-halo-trial``) the worst node moved
to a macro clock buffer (``BUFx12f``) at the east end of a row between digit
buffers 0 and 1. That row ends at x = 98.39 um, 1.1 um short of buffer 1,
while the two core straps in that channel sit at x = 98.52 and 98.71 um, just
past the end of the rail, so the buffer drew its current along 5 um of rail
from the strap at x = 93.2 um (1.03% on VDD).

The grid now has no halo and puts the core's M5 straps every 3.6 um instead
of 5.4 um; M6, and with it the supply pins, is unchanged. We chose the pitch
by rebuilding the grid on the halo trial's routed database and running
``signoff run --only power,ir`` on it, then by global routing of the placed
slice with each grid:

.. list-table::
   :header-rows: 1

   * - Core M5 pitch (no halo)
     - IR drop VDD / VSS on the trial's routes
     - Global route of the placed slice
   * - 5.4 um
     - 1.03 / 0.87%
     - converged (2 min 16 s in the halo trial)
   * - 3.6 um
     - 0.67 / 0.63%
     - converged (6 min 20 s, 28 extra iterations, on a loaded machine)
   * - 2.7 um
     - 0.53 / 0.62%
     - not converged after 30 minutes, stopped

On this run's own routes the drop is 0.69% on VDD and 0.64% on VSS, against
the 1.0% share of the slice:

.. code-block:: text

   PASS  ir   drop/VDD: 0.68614 % (at most 1), 4.8 mV at clkbuf_macro_5 (117.828, 89.91)
              drop/VSS: 0.64257 % (at most 1), 4.5 mV at clkbuf_macro_5 (117.828, 89.64)
   PASS  drc  deck ran 258 rules (47 of the die's 231 windows)
   PASS  lvs  0 shorts, 0 of 23914 nets open
   PASS  routing  0 of 23912 signal nets open, 0 shorts, 0 violations

The denser grid costs routing. The global route at SS read -466.9 ps before
repair (third route: -229.3 ps) and -152.0 ps after it (third route:
-16.2 ps), and the detailed route, extracted, reads -34.9 ps of setup at SS
and -22.2 ps of hold at FF in the flow's own final report. The router left no
marker.

Slew and clock-pin slew
-----------------------

The slew misses of the third route are routed nets far longer than their
global routes: a crossbar select over the banks (45 fF on a ``BUFx3``,
0.567 ns) and the ``scan_en`` branch to the fill input registers (40 fF of
resistive wire, 0.52 ns). The clock-pin misses are three crossbar registers
in the channel west of bank 3 whose leaf buffer the tree builder had to place
beside the bank row, 54 um away (74 ps at SS, 68 ps at TT). Repair on the
global routes with a larger margin would not reach such nets, so we added a
stage after the detailed route (an ECO script like the top's): it extracts the
routes, gives every group of clock pins over 50 ps at SS a leaf buffer of its
own, repairs slew and capacitance, setup and hold on the extracted
parasitics, legalizes only the new and resized cells, and routes again only
the nets whose pins changed.

On this run's detailed route it read, before its own detailed route:

.. code-block:: text

   detailed route, extracted at SS: WNS -34.9 ps, TNS -35.3 ps, hold WNS 5.7 ps
   detailed route, extracted at FF: WNS 114.2 ps, TNS 0.0 ps, hold WNS -22.2 ps
   clock leaf clknet_4_13_0__26511__copy1_gclk: 8 pins up to 123.7 ps get eco_clkbuf_5 at (122.2, 37.4)
   clock leaf buffers: 5
   [INFO RSZ-0034] Found 62 slew violations.
   [INFO RSZ-0038] Inserted 45 buffers in 56 nets.
   [INFO RSZ-0032] Inserted 200 hold buffers.
   repaired on the detailed routes at SS: WNS 21.8 ps, TNS 0.0 ps, hold WNS 31.4 ps
   repaired on the detailed routes at FF: WNS 116.7 ps, TNS 0.0 ps, hold WNS 15.0 ps
   ECO: 264 new or changed cells, 507 nets to route again

The repaired figures time the new nets by wire-load models (EST-0027), so
they are estimates. The stage's detailed route then ended 18 minutes after it began,
with 15 GB held, and its log stops in the middle of the router's set-up lines
with no error; the kernel log shows no out-of-memory kill of it. The same
stage on the third route's database (a trial) reached the same
point and was stopped by us to free memory for this run's routing. So no
routed result of the stage exists.
Without it the routed database is the detailed route's, which is what the
sign-off figures below judge.

A second try of the stage on the same detailed route, with its output on a
terminal so that nothing stayed in a buffer, showed what the router does. Its
first pass works over the whole die, as in the route stage, and the changed
nets are not the only ones it finds fault with:

.. code-block:: text

   ECO: 264 new or changed cells, 507 nets to route again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.      elapsed time = 00:03:28, memory = 12639.68 (MB).
       Completing 30% with 428153 violations.
       Completing 50% with 428153 violations. elapsed time = 00:08:26, memory = 14634.57 (MB).

The route stage's own first pass ended with 7,197. We stopped the try there,
at the deadline of this run, with 15 GB held. This is the behaviour that the
top's ECO trial showed (``runs/top_eco.rst``), on a database a tenth of the
size, so the cause lies in how the router takes up a routed database rather
than in the top. Routing every net again from its guides after the repair,
with all wires removed, is the next thing to try; it costs about as much as
the route stage's detailed route.

Results
-------

The sign-off command's figures for the database without the repair stage:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 35 pins over; worst u_crossbar.residue[27]$_DFFE_PP_/D 0.9061 ns
                     (at most 0.32), fill_data_q[26]$_DFF_P_/SE 0.523 ns (at most 0.32)
   FAIL  slack       setup/func/SS: -0.03489 ns (at least 0), u_scheduler.final_line[0][1]$_DFFE_PP_/QN
                     to banks[6].u_bank.u_ram/ce_in; 2 of 7674 endpoints miss
                     hold/func/FF: -0.02217 ns (at least 0), u_crossbar.residue[132]$_DFFE_PP_/QN
                     to u_crossbar.residue[150]$_DFFE_PP_/SI; 2 of 7674 endpoints miss
   FAIL  clocks      slew/func/TT: 119.88 ps (at most 60), u_crossbar.residue[79]$_DFFE_PP_/CLK;
                     3214 pins, 9 over (port skew passes)

IR drop closes, while setup, hold, slew and clock-pin slew are worse than in
the third route, because the denser grid lengthens the detailed routes and
the stage that would repair on them has no routed result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third route
     - This run (no repair stage)
   * - IR drop, VDD / VSS
     - 1.11 / 3.42%
     - 0.69 / 0.64%
   * - Setup WNS at SS
     - +7.8 ps
     - -34.9 ps (2 endpoints)
   * - Hold WNS, TT / FF
     - +19.1 / +3.2 ps
     - -11.1 / -22.2 ps
   * - Pins over the 0.32 ns slew limit, SS
     - 22 (worst 0.567 ns)
     - 35 (worst 0.906 ns)
   * - Clock-pin slew at TT (limit 60 ps)
     - 68.2 ps on 3 pins
     - 119.9 ps on 9 pins
   * - Utilization, SLVT
     - 52.2%, 3.9%
     - 52.3%, 3.5%
   * - Global route overflow, router markers, DRC, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean

Not checked
-----------

The repair stage has no routed result, so slew, clock-pin slew, setup and
hold are not closed. The whole sign-off run, the record check, the own
checks (``make check-physical`` and the rest) and the top against the new
views were not run. The database must not replace the third route's at the
top while setup and hold miss.
