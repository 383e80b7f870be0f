Slice fifth and sixth routes: repair on the detailed routes
===========================================================

Runs ``slice-fifth-route`` and ``slice-sixth-route`` take the fourth
route's power grid (no macro halo, core M5 straps every 3.6 um) and its
detailed route, and add a stage that repairs on the extracted detailed
routes and then routes every net again (``flow/ksd_slice/eco.tcl``, make
target ``6_route.odb``). The netlist, placement, clock tree and first
detailed route are those of ``slice-fourth-route``: its databases were
copied in and the stage keys rewritten, since the scripts up to the route
stage are the fourth route's apart from the thread setting (now
``SLICE_THREADS``). Both runs used 5 cores (``SLICE_CPUS=10-14``), the
fifth route's router 4 threads and the sixth route's 5. The grid's IR
figures and the choice of its pitch are in ``slice_fourth_route.rst``.

Repair stage
------------

The route stage repairs on global routes, and some nets come out several
times longer once detail-routed: crossbar selects and mux outputs among
the banks, and the ``scan_en`` branch to the fill input registers. We have
not traced where the router takes them. No margin on the
global routes covers that (0.906 ns against 0.32 ns on one crossbar input in
the fourth route), so the stage times the extracted routes and repairs on
them. Then every wire is removed and the nets are routed again.

The fourth route's try at the stage kept the unchanged nets' wires and
rerouted only the 507 changed nets, and the router's first pass then found
428,153 markers over the whole die. With every wire removed, the router
works as in the route stage and converges. The stage runs as follows:

#. Extract the detailed routes and read the SPEF at SS and FF.
#. Give a leaf buffer of its own to every group of clock pins over 50 ps at
   SS or more than 25 um from their driver.
#. ``repair_design`` with 20% slew and capacitance margin, setup repair
   with 20 ps and hold repair with 15 ps, all on the extracted routes (new
   nets on wire-load models, EST-0027).
#. Legalize with every unchanged cell LOCKED, so that only new and resized
   cells move.
#. Remove every wire, clock nets included, and route globally from scratch.
#. Repair again on the new global routes, as the route stage does.
#. Route in detail and fill.

The clock nets lose their wires too. Kept wires were what the router's
first pass worked over in the fourth route's try, the new leaf buffers'
nets need routing in any case, and the clock tree's cells do not change
apart from those buffers, so the clock nets come out on the same layers
(M4 to M6). We did not try keeping only the clock wires.

Fifth route: new global routes without repair
---------------------------------------------

The first version of the stage (commit 1558661) routed globally from
scratch after removing the wires and went straight to the detailed route.
The router converged in six passes and 75 minutes, at 12.8 GB:

.. code-block:: text

   ECO: 264 new or changed cells, 23911 nets lose their wires
   [INFO GRT-0018] Total wirelength: 332845 um
   repaired, global routes at SS: WNS -1031.7 ps, TNS -78439.1 ps, hold WNS -30.3 ps
   [INFO DRT-0199]   Number of violations = 10241.   (passes 1 to 5: 1926, 1515, 102, 9, 0)
   Router DRC markers: 0

The new global routes are not those that the first detailed route
followed, and nothing repaired them, so some crossbar nets came out far
worse than before:

.. code-block:: text

   routed at SS: WNS -882.1 ps, TNS -60748.1 ps, hold WNS -25.9 ps
   routed at FF: WNS -282.4 ps, TNS -360.5 ps, hold WNS -42.9 ps
   u_crossbar.select[5]$_SDFF_PP0_/QN  59.4 fF, 586 ps of slew
   u_crossbar.residue[21]$_DFFE_PP_/D  1.605 ns of slew (86 pins over 0.32 ns at SS)

Three crossbar registers 51 to 54 um from their leaf buffer, under 50 ps
on the first routes, read 87 ps at TT on the new ones, so the leaf buffer
rule could not rest on the first routes' slew alone.

Sixth route: repair on the new global routes too
------------------------------------------------

The stage now also gives a leaf buffer to clock pins more than 25 um from
their driver, and repairs the new global routes as the route stage does
before the detailed route (commit 5fc5eb2). On the same first route:

.. code-block:: text

   clock leaf buffers: 15
   [INFO RSZ-0034] Found 62 slew violations.  [INFO RSZ-0038] Inserted 45 buffers in 56 nets.
   [INFO RSZ-0032] Inserted 199 hold buffers.
   repaired on the detailed routes at SS: WNS 20.4 ps, TNS 0.0 ps, hold WNS 31.2 ps
   ECO: 280 new or changed cells, 23911 nets lose their wires
   repaired, global routes at SS: WNS -738.3 ps, hold WNS -95.4 ps
   [INFO RSZ-0034] Found 57 slew violations.  [INFO RSZ-0038] Inserted 110 buffers in 54 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   repaired again, global routes at SS: WNS -243.6 ps, TNS -927.1 ps, hold WNS -15.3 ps
   repaired again, global routes at FF: WNS -214.7 ps, hold WNS -33.4 ps
   [INFO DRT-0199]   Number of violations = 10292.   (passes 1 to 5: 1911, 1542, 90, 10, 0)
   Router DRC markers: 0
   routed at SS: WNS -59.7 ps, TNS -245.9 ps, hold WNS -17.2 ps, hold TNS -22.2 ps
   routed at FF: WNS 91.1 ps, TNS 0.0 ps, hold WNS -35.1 ps, hold TNS -70.6 ps

The detailed route took 65 minutes on 5 threads and held up to 16.1 GB in
its last step, more than the route stage's 13.7 GB. No pin is over the slew
limit at SS, and the worst clock pin that we read on the final SPEF before
the sign-off run was a clock gate's at 57.3 ps at TT (sign-off's 3,214
clock pins: 24.4 ps at most), so the slew and clock-pin
misses are gone. Timing is not:

* Setup misses on six fill inputs (``fill_data[27]``, ``[28]``, ``[35]``,
  ``[37]``, ``[44]``, ``[45]``; worst -59.7 ps). Each path runs from the
  input port through two ``HB4xp67`` delay cells and the port buffer, and
  the second delay cell drives 12.1 fF and takes 223 ps at SS.
* Hold misses at FF on five endpoints: the scan inputs of two crossbar
  registers that got a leaf buffer in series (``u_crossbar.residue[132]``
  to ``residue[150]`` SI, -35.1 ps, whose capture clock now arrives 84 ps
  after the launch clock) and three inputs of bank 1. The hold repair on
  the new global routes stopped with RSZ-0064 after 6 buffers, on global
  routes that showed setup misses of up to -243.6 ps, which the detailed
  route did not confirm.
* The port registers spread to 47.6 ps after the mean clock arrival at SS,
  against 47.15 ps.

The leaf buffer in series is the wrong tool for registers whose neighbours
on the scan chain stay on the old leaf; the copy beside the leaf buffer
(below) is meant to keep their arrival, but has no routed result yet.

Clock leaves at the clock tree
------------------------------

The clock-pin misses come from the tree builder. Clock gate copy
``_26511__copy1`` holds crossbar registers in two bank channels, and some of
its leaf clusters took registers from both, so that their buffer ended by
one channel and the others hung up to 47 um away. In the fourth route that
leaf read 120 ps of slew at TT. A second cause sits in our own macro clock
hookup: it picks the tree net whose arrival best matches the registers'
mean, and picked a leaf net 150 um from bank 1, whose wire then took the
slew at the two clock gates on that net to 64 ps at TT.

We tried two changes in the clock tree stage, judged at the clock tree and
the global route (``slice-leaf-trial``, one thread, not routed in detail):

* after legalization, sinks more than 25 um from their leaf buffer move to a
  copy of that buffer at their centre, fed from the same net (10 copies);
* the macro clock buffers take their feed only from nets whose driver lies
  within 40 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth route's tree
     - Leaf copies and feed reach
     - Leaf copies only
   * - Register sinks more than 25 um from their leaf buffer
     - 30
     - 0
     - 0
   * - Macro clock arrival at SS
     - 295 to 351 ps
     - 225 to 364 ps
     - not measured
   * - Clock tree repaired, setup WNS at SS
     - +20.9 ps
     - +9.8 ps
     - +20.2 ps
   * - Global route repaired, setup WNS at SS, hold WNS at FF
     - -152.0, -31.7 ps
     - -13.3, +10.6 ps
     - stopped with overflow after setup repair (GRT-0116)

The feed reach spreads the macro arrivals, since the nearby nets are early
or late, and the leaf copies alone stopped the global route with overflow in
the one-thread trial. A run of the leaf copies with 5 threads passed its
global route and was stopped in its detailed route (it had been started by
mistake and would have overwritten the databases of this record). Neither
change has a routed result, so neither is committed. The repair stage's
reach rule covers the same sinks on the routed slice instead, with a buffer
in series rather than a copy beside the leaf buffer.

Sign-off of the sixth route
---------------------------

``signoff run signoff/ksd_slice.toml -j 3 --record`` on the sixth route's
final database, views and GDS (37 minutes on cores 10 to 14) gave SIGNOFF
OPEN: 25 checks pass, and slack and clocks stand in ``signoff/pending``.

.. code-block:: text

   PASS  ir          drop/VDD: 0.66329 % (at most 1), 4.64 mV at clkbuf_macro_3 (150.552, 89.91)
                     drop/VSS: 0.628 % (at most 1), 4.4 mV at clkbuf_macro_7 (85.104, 89.64)
   PASS  electrical  slew/func/SS: 0 pins over; worst output3361/A 0.3178 ns (at most 0.32)
   OPEN  slack       setup/func/SS: -0.006935 ns (at least 0), fill_data[28] to fill_data_q[28]$_DFF_P_/D;
                     5 of 7674 endpoints miss
                     hold/func/FF: -0.03508 ns (at least 0), u_crossbar.residue[132]$_DFFE_PP_/QN
                     to u_crossbar.residue[150]$_DFFE_PP_/SI; 5 of 7674 endpoints miss
   OPEN  clocks      slew/func/TT: 24.4 ps (at most 60); 0 of 3214 pins over
                     port_skew/func/SS/clk: 0.047578 ns (at most 0.04715), fill_data_q[29]$_DFF_P_/CLK
   PASS  routing, drc, lvs, placement, grid, gatesim, mutants (30 of 30, 14 of 20)

The lock check was not applicable, because the run was made from a
worktree beside the project with no ``../shared/lock``. The record check
wrote the new figures to ``runs/signoff.csv``. The slice parts of the
physical check (``checks/physical/check_physical.py`` on this database and
run) pass: utilization 52.65%, pins on their edges, 3.93% SLVT, IR share
0.663% and 0.628%. Its top items were not judged, as no top IR summary was
at hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third route
     - Fourth route
     - Sixth route
   * - IR drop, VDD / VSS
     - 1.11 / 3.42%
     - 0.69 / 0.64%
     - 0.66 / 0.63%
   * - Setup WNS at SS
     - +7.8 ps
     - -34.9 ps (2 endpoints)
     - -6.9 ps (5 endpoints)
   * - Hold WNS, SS / TT / FF
     - +29.2 / +19.1 / +3.2 ps
     - +5.7 / -11.1 / -22.2 ps
     - -17.2 / -27.0 / -35.1 ps
   * - Pins over the 0.32 ns slew limit, SS
     - 22 (worst 0.567 ns)
     - 35 (worst 0.906 ns)
     - 0 (worst 0.318 ns)
   * - Clock-pin slew at TT (limit 60 ps)
     - 68.2 ps on 3 pins
     - 119.9 ps on 9 pins
     - 24.4 ps
   * - Port registers after the mean clock, SS (limit 47.15 ps)
     - 44.7 ps
     - within
     - 47.6 ps (1 of 741)
   * - Utilization, SLVT, cell area
     - 52.2%, 3.9%, 3,191 um2
     - 52.3%, 3.5%, 3,225 um2
     - 52.7%, 3.9%, 3,293 um2
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean

The stage closes the IR, slew and clock-slew misses that it was built for,
and converges, but one round of it on this slice costs a whole detailed
route (65 to 75 minutes on 5 threads) and leaves small setup, hold and port
skew misses of its own. The next round should give the far clock sinks a
copy of their leaf buffer at the clock tree stage, as in the trial above,
rather than a buffer in series afterwards, and keep the fill inputs' hold
cells out of the port path.

Not checked
-----------

The scan shift and four-state reset simulations pass on the sixth route's
netlist (``checks/scan_shift/scan_check.py`` and
``checks/reset_sim/reset_check.py``, with the top netlist of the main build:
4 slice chains of 802 to 804 flops, control outputs known from cycle 6 of the
reset). The revision B slice was not rebuilt on this layout, so its sign-off,
the revision B checks and the top against the new slice views were not run,
and neither was the flat timing check. Revision B's ``frozen`` check, run on
the earlier revision B databases, still stops with ``error run: frozen.start
is the final layout itself``, since their start and final databases are the
same file byte for byte. The
leaf-copy change at the clock tree has no detailed route. The first detailed
route of both runs is the fourth route's, made with 8 threads on 5 cores
before the thread setting was added; a rebuild from scratch with
``SLICE_THREADS=5`` has not been made.

.. image:: ksd_slice_route.png
