Top seventh route
=================

Run ``top-route-7``: the route stage of commit c6328d1 on the repaired
global routes of ``top-route-6`` (its ``6_1_route_repair.odb``, copied into
``build/ksd_top_r7``), so only the guides and the detailed route are new.
The repair step's script did not change in that commit apart from its
path reports.

Cause of the detailed router's shorts
-------------------------------------

The guides of ``top-route-6`` were read for the routing cells inside the
short-arm slices' east edges, where its 10,022 overflows on cells of zero
capacity lay (x 212 to 230 um). Seventy nets had guides there, on M6 and
M7 (651 and 216 cells), and none on M4, the layer of those pins::

    net2917  (228.00, 337.44) - (230.28, 338.01)  M6
             (228.00, 336.30) - (228.57, 338.01)  M7
    net3026  (226.86, 343.14) - (229.71, 343.71)  M6
             (226.86, 342.57) - (227.43, 343.71)  M7

With the slice typed CORE, the global router takes each slice pin as it
would a standard cell's, and reaches it from above: down from M7 through
the slice's M6 obstruction in the routing cell that holds the pin, which
lies just inside the slice's edge. The detailed router then had to fit
those guides, and its shorts gathered on M6. A slice typed BLOCK gets the
router's macro-pin access from the outside, but then blocks M7 too.

Fix
---

The guides now come from a session of their own, in which each slice is
swapped for a CORE copy (``ksd_slice_routing``) whose signal pins stand
0.3 um outside its edges. Every route then ends outside the slice, and the
detailed router extends each guide over the remaining tenths of a micron
to the slice's own pin. The session writes only the guides; the detailed
route reads the repaired database and those guides. A first try that
moved the pins of the slice's own master failed, because the boxes of a
master read from LEF cannot be removed, and a master made in the
database crashed the timer when swapped in, so the copy is read from a
LEF written into the build folder.

.. list-table::
   :header-rows: 1

   * - Global route for the guides (same repaired database)
     - Overflow
     - Run time
   * - ``top-route-6``: slice typed CORE, 50 congestion rounds
     - 12,021 (M6 9,160)
     - 15 min 15 s
   * - Pins left on the slice, no congestion rounds
     - 359 (M3)
     - 16 s
   * - ``top-route-7``: CORE copies with pins outside
     - 0
     - 26 s

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass (10 threads)
     - ``top-route-6``
     - ``top-route-7``
   * - 0
     - 57,964 markers, 49.7 min
     - 8,383 markers, 31.1 min
   * - 1
     - 38,977
     - 6,416 at 20% of the pass

After pass 0 of ``top-route-7`` the markers lay on M2 to M4 (end-of-line
keep-out 1,647 on M2, shorts 1,029 on M2, metal spacing 592 on M3) and
hardly above: 25 shorts on M6 and one on M7, against 5,632 and 836 after
pass 6 of ``top-route-6``. The wire on M7 fell from 164,789 to 141,539 um.

The run was stopped by the kernel for lack of memory in pass 1 (22.6 GB),
when the placement of the next run had been started beside it. It was
not started again: the next run, ``top-route-8``, carries the same route
stage on a new placement, so this run leaves no routed database.
