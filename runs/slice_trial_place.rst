Slice trial placement
=====================

Run ``slice-trial-place``, commit 900befd: ``make slice-detail-place`` on the
first complete slice RTL with ``LANES`` = 8.

Synthesis at SS gave 16,721 cells and 16 macros (first synthesis of an
earlier RTL: 15,532). Flat synthesis gives one clock gate per enable, so only
seven gates serve 2,793 flops.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - Flip-flops (all scan flops after the swap)
     - 2,793
   * - Clock gates
     - 7
   * - Buffers
     - 1,550
   * - Other logic
     - 12,355
   * - Macros (8 banks, 8 digit buffers)
     - 16

The plan's estimate of 24,000 cells a slice was high. The slice is not padded
to reach it; the plan records the measured count, and the outline stays at
210 x 102 um because the macros and their pin channels set its width and the
53% holds for the routed slice (the derivation is at the top of the slice's
floorplan script). ``LANES`` stays at 8, since 64 residues a cycle need eight
lanes and the window never exceeds eight banks.

Placement reached 49.4% utilization with 2.9% SLVT cells. Setup at SS:

.. code-block:: text

   tns max -34.35
   wns max -1.26
   lanes[4].u_lane.centered[32]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  863.0  864.3   -1.3 (VIOLATED)
   u_egress.digit_lanes[466]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)      865.3  866.4   -1.1 (VIOLATED)

The five worst endpoints that the report lists are scan-enable pins. The flow's SDC leaves ``scan_en``
free, so that no gated register goes untimed, and the port then reaches 2,793
SE pins at the functional period through ten buffer levels. In the sign-off
modes ``scan_en`` is held by case analysis and these paths vanish. The worst
functional paths had positive slack:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Modulus register to lane stage 1 (``beat_modulus`` to ``centered[63]``)
     - +1.1
   * - Read-issue decision to the buffer reservation counter
     - +0.2
   * - Read-issue decision to a bank's ``ce_in`` (with 50 ps macro setup)
     - +67.4
   * - Bank read (counted as 240 ps) to the crossbar register
     - +427.3

The milestone asks for placed WNS at -47 ps or better, which this meets. Two
paths have no margin left for the clock tree: the modulus fans out from one
register to all eight lanes, and the read-issue decision feeds the
reservation counter through 18 levels.

``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing in both modes. The
flow's floorplan and scan target check passed, with four chains of 699, 699,
699 and 696 flops, and failed as intended on a copy with bank 0 turned to R90.
From a clean build the CI part (synthesis through global placement) took
134 s.

.. image:: ksd_slice_place.png
