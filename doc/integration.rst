Integration notes
=================

``ksd_top`` is the key-switch digit decomposer, a hardened block of eight
``ksd_slice`` partitions and about 15,000 cells of top logic in ASAP7. It sits
in an L-shaped outline around the inner-product array, takes tiles from the
scratchpad's fill port and sends balanced digits to the array's input stage.
Its ports and registers are specified in *Interface of ksd_top*, and its
design and floorplan in *Key-switch digit decomposer: design plan*.

Views
-----

``make handoff`` builds the hand-off views of both levels and both revisions
from a clean checkout. Revision A lands in ``build/handoff/a/LEVEL/`` and
revision B in ``build/handoff/b/LEVEL/``, where ``LEVEL`` is ``ksd_top`` or
``ksd_slice``. The chip needs the top's views. The slice's views are needed
only for flat timing or for a look inside the top.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - The top's GDS holds the eight slices.
   * - LEF abstract
     - ``LEVEL.lef``
     - The top's size is the L's bounding box (planned 1,130 x 610 um). The L
       is given by overlap rectangles, and the notch is left free for the
       array. Signals use M1 to M7, and the supply pins are on M9.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C. Each corner is written
       in a session of its own, from an SDC without a driving cell.
       The views carry none of the level's own on-chip variation: the SDC's
       derate (5%, 10% on the macros) acts on the level's internal paths
       only in flat timing. Flat timing of run top-route-9 read hold at
       slice 7's fill inputs 10.3 ps worse at FF than the top's sign-off
       through the slice's views, about 5% of the slice's internal clock
       latency and input path there. The top's ECO therefore repairs hold
       at the slices' inputs with 12 ps more than the SDC's uncertainty. A
       chip that times the top by its views should leave the like at the
       top's ports, about 5% of the clock insertion delay and the port path
       inside the top (mean insertion 436 ps at FF and 688 ps at SS in that
       flat run).
   * - Netlist
     - ``LEVEL.v``
     - With the scan flops and chains. The top's netlist instantiates
       ``ksd_slice`` eight times.
   * - SPEF
     - ``LEVEL.spef``
     - One file per level, since ASAP7 has one set of extraction rules, which
       serves both the SS and the FF corner. For flat timing, read the slice's
       file once for each instance with ``-path``.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` (revision A),
       ``LEVEL_revb_func.sdc``, ``LEVEL_revb_shift.sdc`` (revision B)
     - Clocks, port budgets and case analysis of each mode, each file whole.
       They source the sign-off command's ``sdc.tcl`` for the mean clock
       arrival that the port budgets count from.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - What the chip must provide
   * - ``clk``
     - 943 ps, 10 ns in scan shift
     - The core clock.
   * - ``axi_clk``
     - 1,886 ps, 10 ns in scan shift
     - Divided from ``clk`` by the chip, with each rising edge at the pin
       together with every second rising edge of ``clk``. In shift it runs
       with the same waveform as ``clk``.

The two clock pins may be at most 20 ps apart at every corner, in either
direction. The block's paths between the two domains carry that skew in their
uncertainty and rely on it. Both clocks must run while either reset is
asserted.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Reset
     - Apply together with
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - The reset of the scratchpad's fill port and the reset of the array's
       input stage
     - 32 ``clk`` cycles
     - *Interface of ksd_top*, Resets
   * - ``axi_rst_n``
     - The reset of the AXI master's port
     - 8 ``axi_clk`` cycles
     - *Interface of ksd_top*, Resets

Both resets are active low and may be asserted asynchronously. The block
synchronizes their release itself. ``rst_n`` clears the whole stream path, and
the stream has no way to realign a tile or a credit count on its own. A fill
port that resumes in mid-tile, or an array that keeps credit for beats the
block has forgotten, would shift or overrun every later tile. The three resets
must therefore be asserted together, each held for at least its own minimum,
and they may be released in any order. After ``rst_n`` software must write the
moduli and descriptors again.

``axi_rst_n`` may be applied alone. A response that the block is presenting
when it is asserted is lost, so the AXI master's port must be reset with it.

``test_mode`` must be 0 in functional operation, because it makes ``rst_n``
bypass its synchronizer on ``clk``. The two synchronizers on ``axi_clk`` stay
in the path in scan test too.

Scan
----

The block has 36 scan chains. Each shifts from ``scan_in[c]`` to
``scan_out[c]``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Run through
   * - ``4s`` to ``4s + 3``
     - Slice ``s``, for ``s`` = 0 to 7, with one pipeline flop in the top
       before the slice and one after it
   * - 32 to 35
     - The top logic

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - Scan shift
     - Functional mode
   * - ``test_mode``
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``, ``axi_clk``
     - at most 100 MHz, with a rising ``axi_clk`` edge on every rising
       ``clk`` edge
     - 943 ps, 1,886 ps

Every flop is on a chain except those of the reset synchronizers, and in shift
every clock gate is open. Chains 34 and 35 hold flops of both clocks, so in
shift ``axi_clk`` must pulse with every ``clk`` pulse. The ASAP7 scan flop ``SDFH`` has only an inverted
output, so each flop on a chain inverts the data that passes through it, and
whether a whole chain inverts depends on its length and on any inverters that
the stitching adds. The integrator must read each chain's polarity and length
from the netlist (count the inversions between ``scan_in[c]`` and
``scan_out[c]``) or from the scan report that the flow writes with each
netlist.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Supplies
     - ``VDD`` and ``VSS``, one domain
   * - Block supply pins
     - The top's M9 straps. M8 and M9 form a mesh of 1.6 um straps at
       6.4 um pitch and carry power only.
   * - Bumps
     - One per rail every 50 um in both directions over the whole L
   * - Static IR drop
     - At most 3% per rail from the bumps to the cells, shared out as 2.0% in
       the top and 1.0% in each slice. The drop above the bumps is the
       chip's.
   * - Power basis
     - 4 mW per residue bank and 2 mW per digit buffer (384 mW of macros in
       all), about 3 W/mm2 over the slices. These are estimates until the
       workload's power is recorded in ``runs/``.

Pins
----

The fill pins lie on the outer (south) edge of the long arm, centered about
500 um from the west end over about 150 um. The AXI4-Lite pins, with
``axi_clk`` and ``axi_rst_n``, lie on the outer (west) edge of the short arm.
The test pins lie on the west edge of the corner block. ``clk`` and
``rst_n`` lie on its south edge near the inner corner, where the clock feeds
to both arms and the reset trunk to the ``digit_valid`` gates start. The
digit and credit pins of each slice lie on the inner edge directly in front of
it, on the north edge of the long arm for slices 0 to 3 and on the east edge
of the short arm for slices 4 to 7. The array's input stage can therefore take
each slice's bus straight across. The full table is in *Key-switch digit decomposer: design
plan*, Pins and layers.

Revision B
----------

Revision B follows the next chip floorplan. Its fill pins sit 200 um nearer
the corner, and its port budgets assume a fill input delay of 50% and a digit
output delay of 55% of the period. The outline, every other pin, the clocks,
the resets, the scan chains and the power are the same as in revision A. Both
revisions are delivered, and the chip integrator picks one.

Pins and budgets
~~~~~~~~~~~~~~~~

The fill pins keep their edge, layer and order, and their mean place moves
by 200 um. Each pin takes the M5 track nearest its place that keeps clear of
the grid's straps, as in revision A, and of the wires of other nets by the
edge. No pin lies over a clock wire on M4 or M6 by the edge: the clock feed
``clkfeed_0_clock`` runs along the south edge on M4 (y = 0.348 um) from
x = 221.2 to 300.3 um, and on run ``revb-top-13``, whose pins ran without a
break from 226.0 to 373.8 um, the 518 pins above it and their routes
raised its load from 7.5 to 12.6 fF and clocked the 2,897 registers behind
it up to 12.1 ps later at SS. The pin row therefore has one gap, from
221.0 to 300.4 um, and the row starts where the pins' mean comes to 200 um
from revision A's (``eco/ksd_top_revb.tcl``; run ``revb-top-14`` is the
first with it). On that run the clock was still late, on every branch now
(up to 13.4 ps at SS on the changed nets' routes), since the clock port
(x = 220.3 um) and the first feeds of both branches lie in the span of the
moved pins and the new fill nets pass beside and across them; revision B's
clock latency is not yet equal to revision A's (``runs/revb_top_14.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision A
     - Revision B
   * - ``fill_valid``, ``fill_ready``, ``fill_last``, ``fill_data[1023:0]``
     - South edge, M5, 0.144 um pitch, 426.1 to 573.9 um from the west end
     - South edge, M5, at least 0.144 um apart, 165.8 to 221.0 um and
       300.4 to 408.5 um from the west end (run ``revb-top-14``; 226.0 to
       373.8 um without the gap up to run ``revb-top-13``)
   * - Fill input delay (``fill_valid``, ``fill_last``, ``fill_data``)
     - 40% (377 ps)
     - 50% (472 ps)
   * - ``fill_ready`` output delay
     - 40%
     - 40%
   * - Digit output delay (``digit_valid``, ``digit_last``, ``digit_count``,
       ``digit_data``)
     - 40% (377 ps)
     - 55% (519 ps)
   * - Reset drop at ``digit_valid`` (``set_max_delay`` from ``rst_n``)
     - 1.40 periods
     - 1.55 periods, one period plus the output delay

The slice's own budgets are the same in both revisions, because the slice was
held to the revision B digit budget from the start and its fill inputs come
from the top's last register stage.

The ECO
~~~~~~~

Revision B is made from the routed revision A databases by the ECO scripts in
``eco/``, which make runs on a copy of each database in a build folder of its
own (``build/ksd_slice_revb``, ``build/ksd_top_revb``). Revision A's RTL,
constraints and scripts are unchanged, so make still rebuilds revision A. No
RTL or test change is needed, so ``eco/`` holds no patch.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Does
   * - ``eco/ksd_slice_revb.tcl``
     - Times the slice under the revision B constraints. With
       ``REVB_SLICE_REPAIR=1`` it also repairs slew, capacitance, setup and
       hold on data cells. By default it changes nothing.
   * - ``eco/ksd_top_revb.tcl``
     - Moves the fill pins, puts a buffer at each, removes revision A's
       buffers that now lie off the way from a moved pin, repairs on
       revision A's extraction with placement estimates for the nets that it
       makes, legalizes the new and resized cells around the others, which
       are locked, and releases the changed nets
   * - ``flow/ksd_top/eco.tcl``
     - Revision A's ECO stage: its guide and detail steps route the top
       again, with new guides for the released nets and revision A's for the
       others
   * - ``eco/detail_route.tcl``
     - Routes the nets that the slice's ECO released, then fills the rows
   * - ``eco/changes.tcl``
     - Counts what an edit changed and releases the nets that it touched
   * - ``constraints/*_revb*.sdc``
     - The revision B constraints of each level, shared and per mode

Clock trees are frozen. The repairs leave clock nets alone, and any register,
macro, slice or clock cell that a repair resizes gets its master back before
legalization. Only new and resized cells are placed, so no register moves.
Afterwards the final stage, GDS, views and sign-off run as in revision A.

The counts below come from ``make check-revb-changes``, which compares each
revision B database with revision A's instance by instance, fill cells aside.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 10 30

   * - Level
     - Instances in A
     - Added
     - Resized
     - Moved
     - Removed
     - Changed, against 10%
   * - ``ksd_slice``
     - 27,073
     - 0
     - 0
     - 0
     - 0
     - 0 (0%), run revb-slice-6 (slice-tenth-route)
   * - ``ksd_top``
     - 46,734
     - 2,014
     - 1,700
     - 344
     - 181
     - 3,895 (8.33%), run revb-top-9, routed (the moved cells are all
       resized ones)

The slice needs no cell change: revision A meets the revision B budgets
(setup +16.4 ps at SS, hold +8.3 ps at FF on slice-tenth-route), so its
revision B database is revision A's under the revision B constraints. The top of run revb-top-9
was routed on top-eco-8b (run record *Revision B of the top on
top-eco-8b*); its 5,390 released nets got new guides.

Checks of revision B
~~~~~~~~~~~~~~~~~~~~

Two own checks compare revision B with revision A. Each has a ``-fails``
target that spoils the revision B slice and passes only when the check fails
on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Judges
   * - ``make check-revb-changes``
     - Instances added, resized, moved or removed in each database, against
       10% of the revision A database's instances. Fill cells are left out of
       both counts, because they carry no logic and the rows are filled again
       wherever a cell moves.
   * - ``make check-revb-latency``
     - Clock latency at every register, macro clock pin and slice clock pin,
       at SS and FF, each database extracted in the same way. Any difference
       over 0.5 ps fails, and every difference is listed.

The 0.5 ps is the extraction noise that a frozen tree can still show. The
tree's cells, places and wires stay as they are, but the extraction counts
each clock wire's coupling to the data wires beside it, and those change
where the ECO adds or reroutes a data net. The figure is not derived
from a model of that coupling, and it is read again once the top is routed,
because the top's comparison before its detailed route shows how large the
effect can be:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Comparison (``make check-revb-latency``)
     - Result
   * - Slice, revision B (run revb-slice-6) against revision A
     - 0 of 6,460 pin and corner figures differ
   * - Top, revision B before its detailed route (run revb-top-7), whose
       4,174 changed nets have no wires yet, against revision A
     - 909 of 11,984 figures over 0.5 ps, all earlier in revision B, the
       largest 3.4 ps at SS
   * - The same, with the wires of the same nets taken out of revision A too
     - 0 of 11,984 figures differ
   * - Top, revision B routed (run revb-top-9), against revision A
       (top-eco-8b)
     - 7,409 of 11,984 figures over 0.5 ps, up to 44.6 ps later at SS at the
       fill distributor's registers

So the top's tree cells are revision A's, but its wires are not: the route
of revb-top-9 routes every net again on the kept guides, clock nets too,
and the clock feeds along the south strip came out 3 to 7 fF heavier among
the new fill nets. Revision B's route must keep the clock nets' wires,
which has not yet been done, so the check fails (``signoff/pending``,
revb-latency).

Margins at the tightened ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at the fill inputs and at the digit outputs, under each
revision's budgets. The routed figures come from flat timing of the routed
and extracted block (both netlists, every slice's SPEF, ``make
check-flat``), each database timed under both budgets. Earlier revision B
figures come from the top's global routes with the slices by their
Liberty; they are estimates and are not to be compared with the routed
ones. On run top-eco-8 the fill inputs lost about 128 ps to hold buffers
that the timing ECO put before their port buffers; top-eco-8b leaves those
nets alone.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 14 14 14 10

   * - Database and parasitics
     - Corner
     - Fill, A budget (40%)
     - Fill, B budget (50%)
     - Digits, A budget (40%)
     - Digits, B budget (55%)
     - Run
   * - Revision A, routed, flat
     - SS
     - +30.1 ps
     - -64.2 ps
     - +204.4 ps
     - +63.0 ps
     - top-route-4
   * - Revision A, routed, flat
     - FF
     - +275.8 ps
     - +181.5 ps
     - +342.8 ps
     - +201.4 ps
     - top-route-4
   * - Revision A, routed, flat
     - SS
     - +26.0 ps
     - -68.3 ps
     - +183.8 ps
     - +42.3 ps
     - top-route-8
   * - Revision A, routed, flat
     - FF
     - +260.6 ps
     - +166.3 ps
     - +323.8 ps
     - +182.3 ps
     - top-route-8
   * - Revision A, routed, flat
     - SS
     - -101.8 ps
     - -196.1 ps
     - +184.4 ps
     - +42.9 ps
     - top-eco-8
   * - Revision A, routed, flat
     - FF
     - +215.7 ps
     - +121.4 ps
     - +322.5 ps
     - +181.0 ps
     - top-eco-8
   * - Revision A, routed, flat
     - SS
     - +30.6 ps
     - -63.7 ps
     - +185.2 ps
     - +43.8 ps
     - top-eco-8b
   * - Revision A, routed, flat
     - FF
     - +261.7 ps
     - +167.4 ps
     - +324.1 ps
     - +182.6 ps
     - top-eco-8b
   * - Revision A, routed, flat
     - SS
     - +31.2 ps
     - -63.1 ps
     - +182.7 ps
     - +41.2 ps
     - top-eco-8c
   * - Revision A, routed, flat
     - FF
     - +261.9 ps
     - +167.6 ps
     - +322.2 ps
     - +180.8 ps
     - top-eco-8c
   * - Revision A, routed, flat
     - SS
     - +42.3 ps
     - -52.0 ps
     - +166.3 ps
     - +24.8 ps
     - top-route-9
   * - Revision A, routed, flat
     - FF
     - +284.0 ps
     - +189.7 ps
     - +295.4 ps
     - +153.9 ps
     - top-route-9
   * - Revision A, routed, flat
     - SS
     - +42.3 ps
     - -52.0 ps
     - +166.3 ps
     - +24.8 ps
     - top-route-10
   * - Revision A, routed, flat
     - FF
     - +284.5 ps
     - +190.2 ps
     - +294.9 ps
     - +153.4 ps
     - top-route-10
   * - Revision A, routed, flat
     - SS
     - +42.3 ps
     - -52.0 ps
     - +166.3 ps
     - +24.8 ps
     - top-route-12
   * - Revision A, routed, flat
     - FF
     - +284.5 ps
     - +190.2 ps
     - +294.9 ps
     - +153.4 ps
     - top-route-12
   * - Revision B, routed, flat
     - SS
     - -94.9 ps
     - -189.2 ps
     - +175.2 ps
     - +33.7 ps
     - revb-top-9
   * - Revision B, routed, flat
     - FF
     - +58.1 ps
     - -36.2 ps
     - +312.2 ps
     - +170.7 ps
     - revb-top-9
   * - Revision A, global routes
     - SS
     - -4.5 ps
     - -98.8 ps
     - +189.2 ps
     - +47.8 ps
     - revb-top-7
   * - Revision A, global routes
     - FF
     - +273.9 ps
     - +179.6 ps
     - +316.8 ps
     - +175.3 ps
     - revb-top-7
   * - Revision B, global routes
     - SS
     - -12.3 ps
     - -106.6 ps
     - +126.9 ps
     - -14.5 ps
     - revb-top-7
   * - Revision B, global routes
     - FF
     - +154.8 ps
     - +60.5 ps
     - +302.8 ps
     - +161.4 ps
     - revb-top-7

Revision B does not yet meet its fill budget. Revision A's own top reads
-52.0 ps at the fill inputs at SS under the revision B budgets (top-route-10
and top-route-12 alike). The last routed revision B top, revb-top-11 on
top-route-11, was timed by the sign-off command alone, not flat: -85.3 ps at
the fill inputs at SS and -2.1 ps at TT, digits met. Its worst path still ran
from the moved pin past its register to revision A's hold cell and buffers
at the old pin and back, because the ECO's detour search stopped at hold
cells; the ECO now removes those too. On revb-top-12 (top-route-12) the
flow's own report of its final routes reads -69.7 ps at SS, and no flat
or sign-off figure has been taken from it yet. The first routed revision B top (revb-top-9)
missed by 189.2 ps at SS.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Deliverable
     - Where
   * - GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
     - ``build/handoff/b/LEVEL/`` (``make handoff``), as for revision A
   * - ECO scripts and constraints
     - ``eco/``, ``constraints/*_revb*.sdc``, applied by make to copies of the
       routed databases of revision A
   * - Sign-off configurations
     - ``signoff/ksd_slice_revb.toml``, ``signoff/ksd_top_revb.toml``, with
       the same locked limits and a ``[frozen]`` table whose start is
       revision A's routed database
   * - Margins, changed instances and clock-tree comparison
     - The tables above, and the run records *Revision B of the slice* and
       *Revision B of the top, to its global routes*

``make handoff`` builds the revision B top's views from its routed database,
which is not signed off (see the sign-off list of open items).
