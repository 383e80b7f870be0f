Slice third route and sign-off
==============================

Run ``slice-third-route``: commit 3bf7df4 (macro supply straps, split clock
gates, repair margins), ``make slice-views`` from synthesis, then ``signoff
run signoff/ksd_slice.toml``. The RTL of the slice is the one frozen at
d9a34aa.

The second route left four misses: setup -6.2 ps, hold -1.2 ps, 63 pins over
the slew limit, port skew 48.7 ps against 47.15 ps, and 1.48% of IR drop
against 0.6%. We changed four things in the flow:

* Each bank and digit buffer gets M5 straps 0.216 um wide every 0.96 um, clear
  of its pins, joined to its M4 rails and to the M6 straps. A first try also
  halved the M6 pitch; global routing then ran for 40 minutes without
  converging, and a comparison of global routes on the placed slice showed
  why (M6 at 5.4 um: no overflow in 44 s; at 2.7 um: still iterating after
  several minutes). So M6 stays at 5.4 um.
* Clock gates that drive more than 128 registers are split into copies by
  location before the tree is built (23 copies).
* Repair keeps 20 ps of setup, 15 ps of hold and 20% of slew and capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route
     - This run
   * - Setup WNS at SS
     - -6.2 ps (3 endpoints)
     - +7.8 ps
   * - Hold WNS, SS / FF
     - -1.2 / +3.2 ps
     - +29.2 / +3.2 ps
   * - Port registers about the mean clock arrival, SS
     - -19.4 to +48.7 ps
     - -28.0 to +44.7 ps
   * - Pins over the 0.32 ns slew limit, SS
     - 63 (worst 0.377 ns)
     - 22 (worst 0.567 ns)
   * - Clock-pin slew at TT (limit 60 ps)
     - within
     - 68.2 ps on 3 pins
   * - IR drop, VDD / VSS
     - 1.48 / 1.45%
     - 1.11 / 3.42%
   * - Placed cells, utilization
     - 21,761, 51.4%
     - 22,717, 52.2%
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The global route came out without overflow (24.8% of the resources in use,
M6 the fullest at 26.7%). Setup and port skew now pass. Three misses remain,
and they stand in ``signoff/pending``:

.. code-block:: text

   OPEN  electrical  slew/func/SS: 22 pins over; worst u_crossbar.residue[69]$_DFFE_PP_/D 0.5671 ns
                     (at most 0.32), fill_data_q[26]$_DFF_P_/SE 0.5219 ns
   OPEN  clocks      slew/func/TT: 68.214 ps (at most 60), u_crossbar.residue[87]$_DFFE_PP_/CLK;
                     3 of 3214 pins over
   OPEN  ir          drop/VDD: 1.1067 % (at most 0.6), 7.75 mV at clkbuf_macro_4 (130.572, 89.91)
                     drop/VSS: 3.4157 % (at most 0.6), 23.9 mV at delaybuf_11_clk (104.544, 48.06)

The drop maps show the cause of the IR miss. The worst VSS nodes lie in one
row at y = 48.06 um, from x = 84 to 126 um, just above banks 3 and 4, whose
tops are at y = 47.04 um. The macro grid's 1 um halo cuts the core's M5
straps back to y = 48.58 um, and its own straps end inside the bank, so the
M2 rail of that row meets no strap for the width of two banks. Away from
those rows, the drop stays within about 5 mV. A macro grid without a halo
lets the core straps reach the macro edge; that change has not been
committed.

A trial (slice-halo-trial: this flow with the macro grid's halo set to 0,
run from the power grid on, ``signoff run --only power,ir`` on its final
database) confirmed the cause for VSS and left VDD nearly where it was:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Trial without the halo
   * - IR drop, VDD / VSS
     - 1.11 / 3.42%
     - 1.03 / 0.87%
   * - Worst node
     - delaybuf_11_clk (104.5, 48.1), VSS
     - clkbuf_macro_6 (97.8, 89.9), VDD and VSS
   * - Setup WNS at SS, hold WNS at FF
     - +7.8, +3.2 ps
     - -4.6, -1.6 ps

Without the halo the worst node is a macro clock buffer (``BUFx12f``) in
the row just above the digit buffers, which switches every cycle and draws
its current through the core's thin rails between two M5 straps 5.4 um
apart. Both rails
are still over 0.6%, and the trial's own route missed setup and hold by a
few picoseconds, so the flow keeps the halo until the grid near the macro
clock buffers is made denser too.

The slew misses moved from a long select net to single routed nets: a
crossbar register input and the ``scan_en`` branch to the fill input
registers. The flow repairs on the global routes with a 20% margin, and
these came out longer after detailed routing. The record check failed on
the moved cell area (3,191 against 3,037 um2) and wire length, so the
placement, routing and slack figures were renewed with ``--record``.

.. image:: ksd_slice_route_3.png
