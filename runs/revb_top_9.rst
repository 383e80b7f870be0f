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

That is 4,239 changed instances, 9.07% of the 46,734 against the limit of
10%. The trial with no setup margin changed 3,936 (8.42%).
