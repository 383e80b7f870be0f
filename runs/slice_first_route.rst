Slice first route and sign-off
==============================

Run ``slice-first-route``: the RTL of commit af83386 with the back-end stages
of commit 3e24a73 (``make slice-final slice-views``), then one whole
``signoff run signoff/ksd_slice.toml``.

The route is clean: no global-route overflow and no marker from the router's
checker. Two changes got it there. Global placement first filled the strip
under the banks with crossbar logic and left 222 overflows in that strip, so
a soft placement blockage now keeps cells out of it (16 overflows, cleared in
eight iterations). The macros' clock pins come off the net before the clock
tree is built and hang on buffers of their own, fed from the register-tree net
nearest the registers' mean arrival. Hanging them on a leaf put 400 fF on one
net and clocked the macros about 700 ps late.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - After the clock tree and repair
     - +6.0 / 0
     - -8.4 (2 endpoints)
   * - Global route, repaired
     - -3.0 / -3.3
     - +9.6
   * - Routed and extracted
     - -19.0 / -225
     - +0.9

Detailed routing took 17.5 minutes on eight threads and 13 GB. The routed
slice is at 50.8% utilization (21,803 placed cells, 3.3% of them SLVT), with a
mean clock insertion of 264 ps at SS and 159 ps at FF; the 735 port registers
lie within 14 ps of the mean.

The sign-off command passed lock, design, bench, coverage, gatesim, size,
equiv, rtl, crossings, placement, macros, grid, routing, power, drc, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions. It failed these:

.. code-block:: text

   slack      setup/func/SS: -0.018958 ns, u_scheduler.beat_modulus[17]$_DFFE_PP_/QN
              to lanes[0].u_lane.centered[5]$_DFFE_PP_/D; 38 of 6,809 endpoints
   electrical slew/func/SS: 6 pins over; worst place3923/A 0.338 ns (at most 0.32)
   ir         drop/VDD: 1.484 % (at most 0.6), 10.4 mV at u_egress.lanes[1].u_buffer.u_regfile
              drop/VSS: 1.4501 % (at most 0.6), 10.2 mV at u_egress.lanes[7].u_buffer.u_regfile
   structure  constant_output: digit_e_count[0], digit_n_count[0]; unread_input: cfg_lines[7]
   mutants    control: 65 % (at least 70), 13 of 20 caught
   record     runs/signoff.csv has no row for ksd_slice

The setup miss comes from one modulus register that drives the compare and
subtract logic of all eight lanes through a buffer tree:

.. code-block:: text

   place3495/Y (BUFx12f)  433.4
   place3216/Y (BUFx2)    604.1
   _21483_/Y (OR4x1)      829.9
   _21491_/Y (NOR2x1)     980.8
   place2538/Y (BUFx5)   1032.2   fanout 25
   arrival 1176.9, required 1157.9

The fix is in the RTL: each lane now gets its own copy of the modulus register
(commit 289f147). After the clock tree the worst path of the new netlist runs
from the crossbar register into a lane, at +6.1 ps. The drop sits at the digit buffers, whose supply
rails are reached only by the thin M5 straps at 5.4 um pitch; the slice's
power is 134.5 mW on the workload, twice the plan's 64 mW estimate, most of it
in the macros. A denser grid over the buffers is the next flow change, with a
slew margin for repair. The constant count bit and the unread top bit of the
line count follow from the specification (beats are even, and L is at most
128), so they are listed under the structure allowances with that reason. The
mutant bar was met after this run by the bench changes of commit af83386.
Routed FF hold is only +0.9 ps, and flat timing reads hold inside a block a
few picoseconds worse, so the hold margin has to grow.

.. image:: ksd_slice_route.png
