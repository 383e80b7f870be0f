Revision B of the top on top-eco-8b
===================================

Run ``revb-top-9`` (commit 44e30c8): ``make revb-top-global revb-top
revb-top-final`` on a copy of the routed top of run ``top-eco-8b`` (its
``6_final.odb`` and ``6_final.spef``, with ``top-route-8``'s synthesis
netlist), with the revision B slice views of run ``revb-slice-5``
(slice-third-route, which that top holds). The ECO ran on four threads
(cores 11 to 14), the guide and detail steps of ``flow/ksd_top/eco.tcl`` on
eight. This is the first revision B top with a detailed route.

Timing the ECO
--------------

Run ``revb-top-7`` timed the ECO on FastRoute's global routes of every net.
On this database that is no guide. Before any change, revision A's routed
top read hold at -148.5 ps at SS (TNS -42.5 ns) on global routes, where
sign-off reads +1.1 ps on the same layout. Run ``revb-top-8`` (the ECO of
commit 25c114e, stopped after its global step) then added 1,227 cells and
resized 1,611 to repair misses that the routed top does not have.

The ECO now times every unchanged net by revision A's extraction. Each net
first gets a placement estimate, and then the SPEF is read. The resizer
estimates the nets that its edits make, so new buffers are timed with
wires. Three things had to be found on the way:

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
   * - Global-route estimate under the SPEF
     - The resizer stopped with RSZ-0074 (a route to 1 of 3 pins): the slices
       are blocks in this session, and some routes miss their pins.
   * - Placement estimate under the SPEF
     - ``read_spef`` clears the estimate of every net that it does not hold,
       so the moved pins' nets (left out of the SPEF) had no wire at all:
       fill inputs read hold at -63 ps at FF, and setup too well.
   * - A buffer at each moved pin
     - The buffer's net to the old loads is a new net and gets an estimate.
       ``fill_valid`` still missed by 124.0 ps at SS: it ran 196 um east from
       its new pin to revision A's port buffer and three feed buffers, and
       back west to the sequencer at x = 185 um.
   * - Buffers off the way removed
     - Revision A's chain from each moved input is followed through
       single-load buffers. A buffer more than 20 um outside the box around
       the new pin and the chain's last loads is removed (181 of them,
       ``fill_valid``'s three among them). Setup then met with no margin.

With the setup margin of revision A's ECO (15 ps), the repaired database
reads, on the extraction and the estimates of the changed nets:

.. code-block:: text

   ECO: 181 buffers off the way from the moved pins: hold33958 wire28998 ...
   ECO: 1027 buffers at the moved pins
   fill pins moved at SS: fill -294.6 ps under B, -200.3 ps under A (fill_data[391] ...)
   ECO, repaired at SS: WNS 15.0 ps, TNS 0.0 ps, hold WNS 6.1 ps, hold TNS 0.0 ps
   ECO, repaired at FF: WNS 150.9 ps, TNS 0.0 ps, hold WNS 5.0 ps, hold TNS 0.0 ps
   ECO: 2014 added, 1700 resized, 344 moved, 181 removed of 46734 instances (fill aside)
   ECO: 5390 nets to route again

The ECO's sum is 4,239 (9.07% of 46,734); counted once per instance it is
3,895 (8.33%, see below), against the limit of 10%.

Route and sign-off
------------------

The guide step kept revision A's guides for 34,217 nets and gave the
5,390 changed nets new ones; the detailed router took 71 minutes to 0
markers (7,529 / 1,013 / 485 / ... / 4 / 1 / 0; peak 23.7 GB). The
final stage, GDS and views follow revision A's. Sign-off was run in two
groups, as for ``top-eco-8b``, without DRC, IR, power and the simulation
checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 110 pins over; worst hold30801/A 0.6125 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail output_setup/func/SS: -0.082006 ns, u_sequencer.fill_ready_q$_SDFF_PN0_/QN to fill_ready
           fail setup/func/SS: -0.18923 ns, fill_data[9] to u_fill_distributor.ingress_data[9]$_DFF_P_/D;
                455 of 13757 endpoints miss, by 18.13 ns in all
           fail setup/func/TT: -0.09456 ns, fill_data[571] to ...; 23 of 13757 endpoints miss
           fail hold/func/FF: -0.011523 ns, u_fill_distributor.gen_stage[4].strip_data[87] to ...[5] SI
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.049194 ns (at most 0.04715), ...ingress_data[649]; 68 of 1100 over
           fail slew/func/TT: 72.752 ps (at most 60), u_register_file.strobe_full_q$_DFFE_PP_/CLK; 11 pins
   FAIL  frozen       4 of 5 items passed
           fail pin_order: 656 changes: credit_return[0] (was bottom edge after digit_count[0],
                is bottom edge after fill_data[129]), ...

Lock, size, structure, equivalence, RTL, LVS, SDC, constrained,
exceptions, corners and parasitics pass. The routing check of the second
group did not finish: the kernel stopped the sign-off process for lack of
memory while other runs shared the machine, so it has no verdict (the
router's own count is 0 markers).

Why it misses
-------------

- **The new long nets came out slower than their estimates.** The ECO
  timed each new net by its placement estimate. Routed, the nets from the
  moved pins run along the south strip beside 1,027 others and take longer
  ways: at ``fill_data[9]`` the wire buffer ``wire35948`` drives 33.4 fF in
  159.4 ps and the next stage takes 146.4 ps, where the ECO saw the path
  meet by 15 ps. Repairing again on the extraction is the next step:
  ``flow/ksd_top/eco.tcl`` now takes ``KSD_ECO_CLOCKS=0``, which holds
  every register and clock cell, for a second round on this database.
- **The clock trunk along the south strip slowed down.** The ECO changed no
  clock cell and released no clock net (``make check-revb-changes``), but
  its route stage routes every net again on the kept guides, clock nets
  too. The feeds ``clkfeed_1`` to ``clkfeed_4`` now carry 3 to 7 fF more
  each, among the new fill nets, and the fill distributor's registers are
  clocked up to 44.6 ps later at SS (``make check-revb-latency``: 7,409 of
  11,984 pin and corner figures over 0.5 ps). The port skew and the hold
  misses follow from it. The clock nets' routes must be kept in revision
  B's route; this has not been done.
- **pin_order.** Sign-off's frozen check puts the long arm's inner north
  edge (y = 148.84 um, the digit and credit pins that face the array) on
  the bottom edge together with the outer south edge (y = 0), and orders
  them all by x. Any move of the fill pins along the south edge past the
  digit pins above them then counts as a change of order. ``make
  check-revb-pins`` stands in: 4,338 pins unchanged, and the 1,027 fill
  pins on their edge and layer in their order, moved by -200.01 um on
  average.

.. list-table:: Own checks on ``revb-top-9``
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-revb-changes``
     - pass: 3,895 of 46,734 instances (8.33%; 2,014 added, 1,700 resized,
       344 moved, 181 removed)
   * - ``make check-revb-pins``
     - pass
   * - ``make check-revb-latency``
     - fail: up to +44.6 ps at SS, 7,409 figures over 0.5 ps

The check counts each instance once: the 344 moved cells are all resized
ones, which the ECO's own sum (4,239, 9.07%) counts twice.
