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

``make views`` builds the hand-off views of both levels and both revisions
from a clean checkout. Revision A lands in ``build/views/a/LEVEL/`` and
revision B in ``build/views/b/LEVEL/``, where ``LEVEL`` is ``ksd_top`` or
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
   * - Netlist
     - ``LEVEL.v``
     - With the scan flops and chains. The top's netlist instantiates
       ``ksd_slice`` eight times.
   * - SPEF
     - ``LEVEL.spef``
     - One file per level, since ASAP7 has one set of extraction rules. For
       flat timing, read the slice's file once for each instance with
       ``-path``.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Clocks, port budgets and case analysis of each mode.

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

``test_mode`` must be 0 in functional operation, because it bypasses the
reset synchronizers.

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
the corner, about 300 um from the west end. Its port budgets assume a fill
input delay of 50% and a digit output delay of 55% of the period. The outline,
every other pin, the clocks, the resets, the scan chains and the power are the
same as in revision A. Both revisions are delivered, and the chip integrator
picks one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Deliverable
     - Where
   * - GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
     - ``build/views/b/LEVEL/``, as for revision A
   * - ECO script and any patch it needs
     - ``eco/``, applied by make to the routed databases of revision A
   * - Margins at the tightened ports (fill inputs, digit outputs)
     - The sign-off reports of revision B and the README's table of targets
   * - Clock-tree comparison with revision A, and each database's changed
       instances against the 10% limit
     - The run records in ``runs/``
