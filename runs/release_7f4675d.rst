Revision A from a clean checkout of 7f4675d
===========================================

Run ``release-7f4675d``: a clean clone of the repository at commit 7f4675d,
with an empty build folder, and ``make slice-views top-views
revb-slice-views SLICE_CPUS=0-7``, then the sign-off steps of ``make
signoff`` that do not read the revision B top, one after another with
``SIGNOFF_FLAGS=--record`` on cores 0 to 6:

    make check-window check-scan check-reset signoff-slice check-flat signoff-revb-slice

The revision B top was not built in this folder (its route was still
being worked on, see ``runs/revb_top_13.rst``), so ``make signoff`` as a
whole, ``signoff-revb-top``, ``check-revb-changes``,
``check-revb-latency``, ``check-revb-pins`` and ``check-physical`` did not
run here. The top's whole sign-off run ``make signoff-top`` followed, on
cores 8 to 14 (``SIGNOFF_TOP_JOBS=7``), and then ``make check-physical`` on
cores 12 to 14.

What the build made
-------------------

* The slice: its DEF, LEF, Liberty views and netlist are byte for byte
  those of run ``slice-tenth-route``.
* The top, from synthesis through the ECO stage and its fix rounds to the
  final stage and views (12 routing threads, about 2 h 40 min from
  synthesis to views): the netlist is byte for byte that of
  ``top-route-12``, and the SPEF is the same but for its date line. The DEF
  lists each net's pins in another order, so it differs as a file.
  ``top-route-12``'s sign-off groups therefore judge the same layout.
* The revision B slice: revision A's database under the revision B
  constraints, as in ``revb-slice-7``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make check-window``
     - pass, 11 runs
   * - ``make check-scan``
     - pass: the slice's 4 chains of 802 to 804 flops and the top's 36 of
       804 to 1,479 shifted without a mismatch
   * - ``make check-reset``
     - pass on both levels
   * - ``make signoff-slice``
     - **SIGNOFF PASS** ``ksd_slice``, 28 checks (frozen, antenna, rebuilt,
       levels, faults and record not applicable): setup +16.4 ps, hold
       +8.3 ps, 48.03 and 64 residues a cycle, 17,428 timed endpoints
   * - ``make check-flat``
     - fail on revision A's top under the revision B fill budget alone
       (fill inputs -52.0 ps at SS at ``fill_data[757]``), the listed miss
       of row ``flat-revision-b``; setup +8.3 ps and hold +5.9 ps at SS,
       setup +97.5 ps and hold +3.1 ps at FF, and the slices' registers
       -9.8 ps from the top's port registers (limit 30 ps) pass
   * - ``make signoff-revb-slice``
     - **SIGNOFF PASS** ``ksd_slice_revb``, 29 checks (antenna, rebuilt,
       levels, faults and record not applicable)

   * - ``make signoff-top``
     - SIGNOFF OPEN ``ksd_top`` (not signed off): 28 checks pass, ``ir``
       is open on its 'tool:' row of ``signoff/pending`` (7.678% VDD at
       slice 1's centre, 8.771% VSS at slice 0's, with each slice's power
       at one node), and frozen, antenna, rebuilt, faults and record are not
       applicable; setup +8.3 ps and hold +5.9 ps, DRC on the 1,379 of
       6,893 windows that the check runs, LVS and routing pass; 2 h 0 min
   * - ``make check-physical``
     - pass, 13 items: utilization 52.34%, channels 11.616 um at most,
       pins on their edges, SLVT 3.03% of 217,271 cells, IR 0.669% and
       0.634% in the slice, 1.397% and 1.743% at the top (``make
       check-top-ir``, each slice's power spread over its 361 to 380 supply
       vias), 2.067% VDD and 2.377% VSS in all

``runs/signoff.csv`` holds the figures that the three whole runs recorded
(the sign-off command writes it with ``--record``).
