Slice second route and sign-off
===============================

Run ``slice-second-route``: commit 289f147 (one modulus register per lane),
``make slice-views`` from synthesis, then ``signoff run
signoff/ksd_slice.toml --record``.

The netlist has 3,214 flops (421 more for the lane copies of the modulus) and
21,761 placed cells after routing, at 51.4% utilization and 2.8% SLVT. The
route is again clean: no overflow and no router marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps), first route
     - Setup WNS / TNS at SS (ps), this run
   * - After the clock tree and repair
     - +6.0 / 0
     - +6.1 / 0
   * - Global route, repaired
     - -3.0 / -3.3
     - +4.6 / 0
   * - Routed and extracted
     - -19.0 / -225
     - -6.2 / -11.7

The sign-off command's own figures for this run:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.006186 ns, u_crossbar.residue[130]$_DFFE_PP_/QN to
                 lanes[2].u_lane.centered[60]$_DFFE_PP_/D; 3 of 7651 endpoints miss
                 hold/func/SS: -0.001245 ns, scan_in[2] to u_scheduler.copies[1].lane_modulus[31]/SI
   FAIL  electrical  slew/func/SS: 63 pins over; worst _18399_/A1 0.3765 ns (at most 0.32)
   FAIL  clocks  port_skew/func/SS/clk: 0.048662 ns (at most 0.04715), fill_data_q[29]/CLK
                 at 0.3155, mean 0.2668; 2 of 741 port registers over
   PASS  structure, equiv, rtl, gatesim, lvs, drc, routing, grid, placement, macros,
         crossings, parasitics, corners, sdc, constrained, exceptions, power, coverage

The per-lane registers took the modulus fan-out off the worst path, which now
runs from the crossbar register through a lane's first stage and misses by
6.2 ps on three endpoints. The structure allowances for the constant count bit
and the unread line bit passed. Three new misses need flow work: the repair
leaves 63 pins over the slew limit (a slew margin in repair is the next
change), one scan input misses hold by 1.2 ps at SS, and two fill input
registers sit 48.7 ps from the mean clock arrival against 47.15. The IR drop is unchanged
at 1.48% on VDD and 1.45% on VSS against 0.6%, at the digit buffers. Mutants
passed (whole draw 30 of 30, control 14 of 20), and ``--record`` wrote the
run's figures to ``runs/signoff.csv``. The verdict was SIGNOFF FAIL, with 23
checks passing and slack, electrical, clocks and ir failing; those four
stand in ``signoff/pending`` with their figures.

.. image:: ksd_slice_route.png
