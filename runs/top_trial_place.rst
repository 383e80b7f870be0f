Top trial placement and first IR run
====================================

Run ``top-trial-place``, commit 27747db: ``make top-place top-ir`` with the
slices as a planned abstract (210.06 x 102.06 um, pins from the slice's port
list) and no slice timing model.

The top logic synthesized to 14,440 cells: 5,920 flip-flops (5,918 scan flops
and the two asynchronous flops of the reset synchronizer), 45 clock gates,
382 buffers and 8,093 other cells. The plan estimated about 15,000. Most of the
flops are the fill distributor's ingress and stage registers and the moduli
table.

The floorplan is the L's bounding box, 1,130.22 x 609.66 um, with the notch
above y = 147.96 and right of x = 236.03 blocked on M1 to M9. Channels came out
at 11.88 to 11.99 um. The long arm's outer strip is 39.96 um and the short
arm's 19.98 um; the track count behind them is in the top flow's README.

Placed setup at SS was -201 ps without a slice model and -751 ps with a model
written from the placed slice. The worst paths were not functional:

.. code-block:: text

   scan_in[15] -> slice 3 scan input             -751 ps
   top chain -> scan_out[32]                     -372 ps (earlier placement)
   rst_n -> digit_valid[3] (asynchronous drop)    -81 ps against 1,320 ps
   rst_n -> slice reset stages (test bypass)     -118 ps
   scan_en -> AXI synchronizer flops             -112 ps

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so scan ports and
the test bypass are timed at the functional period across the die. The
synchronizer flops were wrongly turned into scan flops by the shared scan
step. These are the next fixes; the top misses the milestone's -47 ps.

The first IR run, with each slice drawing 64 mW (48 mW of macros at 4 mW a bank
and 2 mW a buffer, plus 16 mW of logic) on a single node and the grid fed at
bumps of 50 um pitch with 16 um pads, gave 41.8 mV (5.97%) on VDD and 45.4 mV
(6.49%) on VSS against the top's share of 2.4%. On the grid's own nodes the
worst was 1.01% and 0.11%; the peaks sit where each slice's whole current
enters one node, so the next run spreads it over the slice's M6 pins.

.. image:: ksd_top_place.png
