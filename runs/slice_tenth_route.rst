Slice, tenth route: the grid without bare M4 pads
=================================================

Run ``slice-tenth-route``: ``make slice-views`` at commit b3a23e2 in its
own build folder (floorplan onward; synthesis kept by its key), on four
threads up to the route stage and six for the repair stage. It is the first
slice built with the power grid that narrows the M4 pads of the vias on the
macros' rails (``runs/slice_m4_pads.rst``) and with the repair stage of run
``slice-ninth-route``, whose guide step now reads the constraints so that
the global router takes the clock nets as clock nets (0 clock nets without
them, 529 with them on the ninth route's database).

.. code-block:: text

   M4 pads narrowed: 16888
   detailed route, extracted at SS: WNS -53.6 ps, TNS -127.3 ps, hold WNS 19.1 ps
   detailed route, extracted at FF: WNS -3.7 ps, TNS -4.0 ps, hold WNS -15.6 ps
   clock leaf buffers: 5
   ECO: 127 new or changed cells, 268 nets to route again
   routed at SS: WNS 15.1 ps, TNS 0.0 ps, hold WNS 29.1 ps, hold TNS 0.0 ps
   routed at FF: WNS 97.5 ps, TNS 0.0 ps, hold WNS 8.3 ps, hold TNS 0.0 ps

The route stage's detailed route reached 0 markers in eight passes, and the
repair stage's in 32 minutes (peak 12.1 GB). The whole sign-off run (``signoff run signoff/ksd_slice.toml -j
4``, 1,025 s) says::

   SIGNOFF PASS ksd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +16.4 ps and hold +8.3 ps, 136.98 mW, 3,228.3 um2 of cells.

The kit's M3 to M5 rules run flat on this GDS (the scratch deck of run
``slice-m4-pads``, one core, ``klayout -b``) find no M4.W.3 marker, where
the eighth route's GDS had 33,776. They still find M4.S.3 36, M4.S.4 26,
M4.S.5 2,630, M5.S.5 316 and V4.M5.AUX.2 25,658, about as many as on the
eighth route (26, 22, 2,822, 312, 25,658). The sign-off's own DRC, which
draws the macros' LEF pins into its 47 windows, passes, and these classes
were not traced further; the top's GDS carries the macros' pin shapes
(commit 4874a9d), so the top's DRC will judge them.

Not done on this run: ``make check-physical`` and the simulation checks on
its netlist, and no top has been built on it.
