Top thirteenth route: the register file's reset mended
=====================================================

Run ``top-route-13`` is ``make slice-views`` and then ``make top-views`` at
commit da86b84, in an empty build folder, with the Makefile's thread
counts (slice on 8 threads on cores 0 to 7; top stages on 4 on cores 0 to
3, routing on 12 on cores 0 to 11). Commit da86b84 changes the register
file, so that the read and write responses take ``rst_n`` from one
register each (the plan, RTL freeze). The slice's RTL and scripts did not
change, and its route came out with the figures of ``slice-tenth-route``
(routed at SS: WNS 15.1 ps, hold 29.1 ps; at FF: hold 8.3 ps). The slice
flow took 1 h 25 min, the top 3 h 16 min from synthesis to views, 51 min
of it in the ECO stage's full route.

.. image:: ksd_top_route_13.png
   :width: 100%

The reset capture check
-----------------------

``checks/reset_capture/reset_capture.py`` on the top's synthesis of the RTL
before the change (``make top-synth TOP_SLICE_PLAN=1``, commit 4f601cd)::

   reset capture: rst_n: 87 registers cleared by it, 1110 load from it without being cleared
   reset capture:   rst_n: u_register_file.modulus_table[0] (60 bits)
   ...
   reset capture:   rst_n: u_register_file.read_data (32 bits)
   reset capture:   rst_n: u_register_file.read_error (1 bits)
   reset capture:   rst_n: u_register_file.staged_index (4 bits)
   reset capture:   rst_n: u_register_file.staged_word (32 bits)
   reset capture:   rst_n: u_register_file.write_error (1 bits)
   reset capture:   rst_n: u_sequencer.queue_lines[0] (8 bits)
   ...
   reset capture: FAIL 1110 register bits take an asynchronously asserted reset as data

On this run's routed netlist::

   reset capture: build/ksd_top/6_final.v: 5978 registers checked, synchronizers u_axi_channel.u_axi_reset_sync, u_axi_channel.u_core_reset_sync, u_reset_sync (2 asynchronous flops) left out
   reset capture: rst_n: 89 registers cleared by it, 0 load from it without being cleared
   reset capture: axi_rst_n: 0 registers cleared by it, 0 load from it without being cleared
   reset capture: PASS no register that a reset leaves standing loads from that reset

``make check-reset-capture-fails`` fails the check, as it must, on a copy
of the synthesis in which the clock gate of ``read_value_q`` is enabled by
``rst_n`` (32 bits).

Route
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS, FF
   * - Clock trees repaired
     - -17.1 ps
     - +14.0, +13.3 ps
   * - Detailed route, extracted
     - -27.5 ps
     - -40.0, -17.5 ps
   * - ECO repair (535 cells, 992 nets), then the full route
     - +15.9 ps (estimate)
     - +10.0, +10.0 ps (estimate)
   * - Fix round 1 (120 cells, 233 nets; markers 5, then 0 and 0 by the
       router, 23, 3 and 0 by the check)
     - +4.0 ps
     - -37.7, -6.7 ps before its repair
   * - Fix round 2 (8 cells, 16 nets; no marker)
     - +4.0 ps
     - -6.4, -1.0 ps before its repair, +4.5, +4.2 ps after it
   * - Routed (the last round's extraction, which only reports)
     - +4.0 ps
     - **-6.3 ps**, +4.7 ps

The routed top misses hold at SS by 6.3 ps on one path, from
``u_register_file.address_q[3]`` to ``u_register_file.staged_index[0]``
(launch clock 589.7 ps, capture clock 732.1 ps). Round 2's repair read
it at +4.5 ps, but changed no cell on it: the figure came from placement
estimates that the resizer left on the path's nets (found in run
``top-route-14``, ``runs/top_route_14.rst``). Two fix rounds are the configured number, so the third
round only reports. The path's capture register sits behind a clock gate
whose enable changed with the RTL (``write_apply`` without the reset term).
The flow's summary also gives the port registers -59.3 to +37.4 ps about
the mean clock arrival at SS, against the specification's 47.15 ps
(top-route-12: 45.3 ps at most), which the sign-off's clocks check will
judge (a run of that check alone on this top passed, port skew 44.0 ps;
see ``runs/top_route_14.rst``).

Own checks on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-reset-capture`` (revision A's routed netlist)
     - pass, as above
   * - ``make check-scan``
     - pass: the slice's 4 chains of 802 to 804 flops and the top's 36 of
       804 to 1,479
   * - ``make check-reset``
     - pass on both levels, control outputs known from cycle 6 of the reset
   * - ``make check-window``
     - pass, 11 runs
   * - ``make check-flat``
     - fail: hold -6.3 ps at SS in both modes (the path above), and the
       revision B budgets on revision A's top, fill inputs -42.8 ps at SS
       (top-route-12: -52.0 ps); setup +4.0 ps at SS, +97.5 ps at FF, hold
       +2.4 ps at FF, and the slices' registers -9.2 ps (SS) and +10.1 ps
       (FF) from the top's port registers (limit 30 ps) pass
   * - ``make signoff-slice``, ``make signoff-revb-slice`` (``--record``)
     - **SIGNOFF PASS** ``ksd_slice`` (28 checks) and ``ksd_slice_revb``
       (29 checks)

Not done in this run
--------------------

The top's whole sign-off run (``make signoff-top``) was started on cores 8
to 14 when the views were written and had not finished when this was
written. By then lock, design, size, bench, structure, coverage,
equivalence, RTL, gate-level simulation, crossings, mutants, grid, macros,
LVS and placement had passed. ``make
check-physical`` waits for it. The revision B top's ECO started on this
top (1,952 cells added, 1,382 resized, 209 moved and 275 removed of 47,878
instances, 7.97%, and 4,811 nets to route again). Its changed nets' first
route attempt (4,811 nets, 39,960 held, 2,440 keep-out obstructions beside
the wires of 591 held clock nets) was ended by hand after 35 minutes, to
free the cores for a CI rehearsal, so revision B has no routed top on this
RTL. The hold miss is mended in run ``top-route-14``.
