Slice M4 via pads on the macro rails
====================================

The slice's macro grid runs M5 straps 0.216 um wide every 0.96 um over each
bank and digit buffer, and joins them to the macros' M4 supply rails, which
the macro LEFs draw 0.096 um high. pdngen fills each crossing of strap and
rail with its via, so every M4 pad is exactly as high as the rail: 16,744
generated vias of 0.216 x 0.096 um (two rows of 0.216 um cuts) and 144 VIA45
arrays of 0.212 x 0.096 um at the east edges of the digit buffers.

The kit deck's M4.W.3 forbids an M4 height that is an even multiple of the
0.024 um minimum width, and it measures only pieces shorter than 0.481 um
(its width check is a projection at 481 nm). The macros have no layout, so
in the slice's GDS each pad stands alone and both of its vertical edges are
flagged. Run ``slice-m4-pads`` ran the deck's M3, V3, M4, V4 and M5 rules
flat with KLayout on GDS streamed from the databases as the final stage
streams them.

Why the slice's own DRC passes
------------------------------

Sign-off judges the slice on 47 of its 231 windows of 10 um, and streams
each window with the black-box macros' LEF pins drawn as metal. In a window
over a macro the pads merge into the rails (16.624 um long in a bank), and
the merged rail is too long for the rule to measure. Of the 47 windows of
the ``slice-eighth-route`` sign-off run, 15 contain markers of the flat run.
Window 46 (x 9.4 to 20.6 um, y 1.0 to 9.9 um, over bank 0) holds 137 pads
and reports no M4.W.3. With its 13 macro rails removed from the window's
GDS, the same rules report 274 M4.W.3 markers, exactly those of the flat run
there.

At the top, the slice is a GDS cell whose macros are empty cells, no rails
are added, and the deck counts the pads (29,139 on ``top-route-4``). Note
that the rails themselves are 0.096 um high, which the technology LEF's M4
width table (0.024, 0.12, 0.216 um and so on) does not list either. The
deck misses them only because they are long, and they belong to the kit's
macros.

Fix
---

``flow/ksd_slice/pdn.tcl`` now rebuilds every supply via whose M4 pad is an
even multiple of the M4 width. The new via keeps its M5 shape and one row of
its cuts, centred in a pad one width lower (0.072 um). The cut then has
0.024 um of M4 above and below it, where the deck asks for 0.011 um, and the
pad stays inside the rail, so a merged layout is unchanged. pdngen itself
has no setting for this: with ``-max_rows 1`` it kept one row of cuts but
still filled the crossing to 0.096 um, and ``-split_cuts`` changed nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - M4.W.3 before
     - M4.W.3 after
     - Other M3 to M5 markers, before and after
   * - ``3_pdn.odb`` from ``make slice-pdn``
     - 33,776
     - 0
     - V4.M5.AUX.2 25,658 (a stock rule)
   * - ``slice-eighth-route`` routed database, its vias rebuilt by the same code
     - 33,776
     - 0
     - M4.S.3 26, M4.S.4 22, M4.S.5 2,822, M5.S.5 312, V4.M5.AUX.2 25,658

The flow's own GDS of ``slice-eighth-route`` gives 32,342 M4.W.3 markers.
The detailed router's checker (``drt::check_drc`` on the whole die, which
also reports markers at its tile edges) finds the same 229 markers on the
routed database before and after the vias were rebuilt, all on signal
nets.
The 19 supply pin shapes per net, every strap and rail, and the via count
(29,999 on VDD, 30,620 on VSS) of ``3_pdn.odb`` are the same as before.

Static IR was estimated with OpenROAD's solver on the routed
``slice-eighth-route`` database, fed at its M6 pins, with the instance
power of that run's sign-off plus the specification's 4 mW per bank and
2 mW per buffer (137.1 mW in all). It reads the sign-off's figures before
the change and the same worst drop after it, because the worst node is a
cell in the row above the digit buffers, which the macro vias do not feed.
A single row of cuts raises only the drop at the macro pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop before
     - Worst drop after
     - Worst macro pin before
     - Worst macro pin after
   * - VDD
     - 4.803 mV (0.686%)
     - 4.803 mV (0.686%)
     - 1.391 mV
     - 1.546 mV
   * - VSS
     - 4.498 mV (0.643%)
     - 4.498 mV (0.643%)
     - 1.689 mV
     - 1.801 mV

Not run
-------

No slice has been placed, routed or signed off with the new grid, so
routing, timing, sign-off IR, DRC and LVS of such a slice, and the top's
DRC on it, are still to be run. The kit's whole deck was started flat on
the power grid's GDS and stopped after 22 minutes in the V1 rules, so the
layers below M3 were not compared, but the change draws nothing there. The IR figures above are estimates on a
database whose vias were rebuilt after routing.
