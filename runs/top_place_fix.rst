Top placement with scan stages and a reset trunk
================================================

Run ``top-place-fix``, commit 985a837: ``make top-place top-timing top-ir`` with
a timing model of the slice written from its placed database (SS only, from
an SDC without a driving cell). Every timing figure here rests on that model
and is an estimate.

The trial placement missed by -751 ps, on paths that are not functional. We
timed each sign-off mode with its own SDC beside the flow's modeless one, and
found that OpenSTA still times the scan flop's ``SI`` check in ``func`` with
``scan_en`` held at 0 (the Liberty has an ``SI`` arc with no condition), and
the slice model keeps its ``scan_in`` arcs under case analysis. A false path
would need a proof that we did not have, so the fixes are structural:

* Each slice chain gets two pipeline flops in the top, one on the way in and
  one on the way out, placed halfway between the test pins and the slice.
  Each is a scan flop with the chain bit on both inputs, so it shifts in both
  modes, and the two inversions keep the chain's polarity. A chain through a
  slice is therefore two flops longer than the slice's own chain.
* ``rst_n`` has a trunk of BUFx12f buffers every 100 um along the inner
  strips to the eight ``digit_valid`` gates, and its pin moved to the corner
  block's south edge.
* The four synchronizer flops (instances of the two synchronizer wrappers)
  stay plain flops off the chains.
* The sequencer is held in the corner block, next to the fill ingress.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Worst path
   * - flow (``scan_en``, ``test_mode`` free)
     - -20.3
     - ``scan_out_stage_12`` to ``scan_out[12]``, 558.1 ps against 537.8
   * - ``func``
     - -20.3
     - the same; next ``scan_in_stage_14/D`` at +1.2 ps
   * - ``shift``
     - +4,437
     - ``rresp_error`` to ``s_axi_rresp[1]``

The reset drop to ``digit_valid[3]`` now has +44.3 ps (it was -80.9), hold is
+18.2 ps and ``check_setup`` is clean in all three modes. The milestone of
-47 ps is met, with thin margins on the scan stage and the reset trunk.

For the IR run each slice's 64 mW is now spread equally over the 171 to 200
vias that join the top's M7 straps to its M6 pins, and each rail has its own
bumps at 50 um pitch as 16 um pad footprints (0.52 W through 114 VDD and 102
VSS bumps, about 7 mA a bump). The worst drop was 10.7 mV (1.53%) on VDD and
10.9 mV (1.55%) on VSS, against 2.4%. On the way, cells in the short-arm
channel rows read 4.4%: the rail at the edge of each slice's halo had no strap
above it, so the rows now stop one row short of the halo. The slice's routed
power on the workload is 134.5 mW (*Slice first route and sign-off*), twice
the 64 mW used here, so this run has to be repeated with the routed slice's
figure.
