Interface of ksd_top
====================

The key-switch digit decomposer takes tiles of polynomial residues from the
scratchpad, holds each tile in eight slices and streams it to the
inner-product array once per group of target moduli, as balanced base-2^16
digits. This page gives what is seen at the ports and registers of
``ksd_top``, in enough detail to verify the block from it. The reasons behind
the numbers are in the plan (*Key-switch digit decomposer: design plan*).

Ports
-----

Every port is sampled or launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 943 ps (1.06 GHz) in functional mode, 10 ns in scan shift.
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, 1,886 ps. Divided from ``clk`` by the chip; see
       `Clocks`_.
   * - ``rst_n``
     - in
     - async
     - Core and stream reset, active low. See `Resets`_.
   * - ``axi_rst_n``
     - in
     - async
     - AXI reset, active low. See `Resets`_.
   * - ``fill_valid``
     - in
     - ``clk``
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - ``clk``
     - The block takes the offered beat. A beat is accepted on an edge where
       both are high.
   * - ``fill_last``
     - in
     - ``clk``
     - Marks the last beat of a tile. Checked, never used to frame.
   * - ``fill_data[1023:0]``
     - in
     - ``clk``
     - Sixteen residues of 64 bits, residue ``c`` in bits ``[64c +: 64]``.
   * - ``digit_valid[7:0]``
     - out
     - ``clk``
     - Slice ``s`` presents a digit beat.
   * - ``digit_last[7:0]``
     - out
     - ``clk``
     - The beat of slice ``s`` is the last of a pass.
   * - ``digit_count[31:0]``
     - out
     - ``clk``
     - Residues in the beat of slice ``s``, in bits ``[4s +: 4]``.
   * - ``digit_data[4095:0]``
     - out
     - ``clk``
     - Digits of slice ``s`` in bits ``[512s +: 512]``; see `Digit beats`_.
   * - ``credit_return[7:0]``
     - in
     - ``clk``
     - One pulse returns one beat of credit to slice ``s``.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - ``axi_clk``
     - AXI4-Lite write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - ``axi_clk``
     - AXI4-Lite write response (``OKAY`` = 0, ``SLVERR`` = 2).
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - ``axi_clk``
     - AXI4-Lite read data.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: ``rst_n`` bypasses its synchronizer on ``clk``, and
       the two synchronizers on ``axi_clk`` stay in the path. 0 in functional
       mode.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - ``clk``
     - Scan chains. Chains ``4s`` to ``4s + 3`` run through slice ``s``,
       chains 32 to 35 through the top logic.

AXI4-Lite has no ``AxPROT`` ports here; the integrator leaves them open.

Clocks
------

``axi_clk`` runs at half the frequency of ``clk`` and is synchronous to it:
each rising edge of ``axi_clk`` reaches the block's pin together with a rising
edge of ``clk``, every second one. The pins may differ by at most 20 ps at
any corner (skew between the two clock pins). Paths between the two domains
are timed as synchronous, with that skew added to their uncertainty. Both
clocks must run whenever either reset is asserted, except where `Resets`_
says otherwise.

Fill
----

A tile of ``L`` lines (1 to 128) holds ``64 L`` coefficients and arrives as
``4 L`` beats of sixteen residues. Beat ``j`` carries global coefficients
``16 j`` to ``16 j + 15`` in order, coefficient ``16 j + c`` in
``fill_data[64c +: 64]``. Slice ``s`` takes residues ``c = 2s`` and
``c = 2s + 1``, which become its slice-local residues ``k = 2j`` and
``k = 2j + 1``. So slice ``s`` holds slice-local residue ``k`` of global
coefficient ``g = 16 floor(k/2) + 2s + (k mod 2)``.

``fill_ready`` is a registered output. It is high only while the tile at the
head of the fill order has beats still to come. A tile's fill starts when its
descriptor is at the head of the descriptor queue, no other tile is filling,
and one of the two tile buffers is free in every slice (both are free after
reset, and a buffer is free again once every slice has streamed its last
pass). ``fill_ready`` rises at most 10 ``clk`` cycles after the last of these
is seen at the ports: the handshake of the tile's ``DESC`` write, the previous
tile's last fill beat, and the last beat at every slice of the tile that held
the buffer.

While a tile fills and the tile before it has not yet freed its buffer in
every slice, ``fill_ready`` is also held low in one cycle out of every
sixteen, at a fixed phase, so that all eight residue banks of a slice can read
in that cycle. That keeps the stream at 48 residues a cycle or more while the
next tile fills.

``fill_last`` must be high on the ``4 L``-th beat of a tile and low on every
other beat. Any mismatch sets ``ERROR.FRAMING``. The beat count alone decides
where a tile ends, so a mis-framed beat is still stored as the count says.
Beats offered while no tile is filling are not accepted.

Digit beats
-----------

Each slice streams its tile ``P`` times (``P`` passes, 1 to 255), once per
group of target moduli. In every pass the slice sends its ``8 L`` residues in
slice-local order ``k = 0, 1, ..., 8L - 1``, in beats of 2 to 8 residues. The
beat on slice ``s`` carries residue ``p + i`` on lane ``i`` for
``i < n``, where ``n`` is ``digit_count[4s +: 4]``, and ``p`` is the next
residue of the pass. Lane ``i`` occupies
``digit_data[512s + 64i +: 64]``, with digit ``d`` (``d = 0`` least
significant) in bits ``[16d +: 16]`` of the lane. Lanes at and above ``n``
are zero. A beat never holds residues of two passes, and the last beat of each
pass has ``digit_last`` high. ``n`` is always even.

Outside reset, ``digit_last`` and ``digit_count`` of a slice are 0 in every
cycle in which its ``digit_valid`` is low, and its ``digit_data`` keeps the
digits of its last beat. Before a slice's first beat after power-up or after
``rst_n``, its ``digit_data`` is undefined, since the datapath registers have
no reset. A slice reads ahead of its credit into an elastic buffer of 63
beats, so a tile whose passes fit in 63 beats of that slice is read out whole,
and its tile buffer freed for the next fill, even while no credit returns.

``digit_valid``, ``digit_last``, ``digit_count`` and the slice's bits of
``digit_data`` belong to that slice alone and have no ready: the array has
taken a beat when ``digit_valid`` is high on an edge. Slices are independent,
so at any moment they can be at different residues, passes or tiles.

Digits
------

For a residue ``x`` (the 64-bit word) of modulus ``q``:

1. ``c = x - q`` (modulo 2^64) when ``x > floor(q/2)``, else ``c = x``.
2. ``u = (c + 0x8000_8000_8000_8000)`` modulo 2^64.
3. Digit ``d`` is bits ``[16d +: 16]`` of ``u`` with bit 15 inverted, read
   as a signed 16-bit number.

For ``x < q`` this gives ``c`` in ``(-q/2, q/2]`` and four digits in
``[-2^15, 2^15)`` with ``c = d0 + d1 2^16 + d2 2^32 + d3 2^48``. A residue
with ``x >= q`` follows the same three steps, and also sets ``ERROR.RANGE``.
For example, with ``q = 0x0FFF_FFFF_FFFF_FFC5`` and ``x = q - 1``,
``c = -1``, ``u = 0x8000_8000_8000_7FFF``, and the digits ``d0`` to ``d3``
are ``-1, 0, 0, 0`` (``0xFFFF, 0x0000, 0x0000, 0x0000``).

Credit
------

Each slice counts a beat when it leaves the elastic buffer, two ``clk`` edges
before the edge on which the array takes it, and counts a pulse on
``credit_return[s]`` one edge after the edge that samples it. A beat raises
the count by one and a pulse lowers it by one. A beat leaves only while that
count is below ``CREDIT_LIMIT``, so the array never holds more than
``CREDIT_LIMIT`` beats of a slice, provided it returns a credit only for a beat
it has taken. A pulse counted at a count of zero is ignored, even on an edge
on which a beat is counted, and otherwise a beat and a pulse counted on the
same edge leave the count unchanged.

If the array returns each credit ``R`` cycles after it takes the beat (``R`` =
0 on the same edge), a slice sends every cycle only while ``CREDIT_LIMIT`` is
at least ``R + 4``, and otherwise sends ``CREDIT_LIMIT`` beats in every
``R + 4`` cycles.

A new ``CREDIT_LIMIT`` applies to every beat that leaves the buffer from the
first ``clk`` edge after ``s_axi_bvalid`` rises for that write, and before that
edge either limit may apply. A limit at or below the count stops the slice
until the count falls below it. ``rst_n`` clears every count.

Throughput and latency
----------------------

With ``CREDIT_LIMIT`` at least the array's credit round trip plus 4, no tile
filling and tiles at least one line long, every slice sends a full beat of 8
residues every cycle, 64 residues a cycle in all.
While the next tile fills at the highest rate that ``fill_ready`` allows, a
tile of 128 lines and at least four passes streams at 48 residues a cycle or
more, measured over the cycles from the first to the last accepted beat of the
next tile. Four passes are needed so that the stream outlasts the fill, which
takes 546 cycles for 512 beats with the gap of one cycle in sixteen. Averaged
over the cycles in which it streams while the next tile fills, a tile of 128
lines streams at 48 residues a cycle or more, whatever its number of passes.

With credit available and the slices idle, the first beat of a tile appears at
every slice at most 18 cycles after its last fill beat is accepted.

Registers
---------

Registers are 32 bits wide, at word addresses. Bits not listed read as 0 and
are ignored on write. A write must have ``s_axi_wstrb`` = ``4'b1111``;
any other strobe gets ``SLVERR`` and changes nothing. An address that is not
listed gets ``SLVERR`` on write, and on read returns 0 with ``SLVERR``. A write
to a read-only register gets ``OKAY`` and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B53_4401
     - Block identifier and version.
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0100
     - ``[2:0]`` QUEUED: descriptors waiting to fill (0 to 4).
       ``[5:4]`` ACTIVE: tiles filling or streaming (0 to 2).
       ``[8]`` IDLE: nothing queued or active. A tile stops being active
       once every slice has issued its last read, so beats can still be
       waiting for credit while IDLE is 1.
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0
     - ``[0]`` RANGE: a residue with ``x >= q`` has passed a lane, which can
       be up to 63 beats before it reaches the port.
       ``[1]`` FRAMING: ``fill_last`` disagreed with a tile's length.
       Each bit is set at most 8 ``clk`` cycles after the beat that causes it
       (accepted, for FRAMING, and taken by the array, for RANGE).
   * - 0x00C
     - ``CREDIT_LIMIT``
     - RW
     - 16
     - ``[7:0]`` beats a slice may have outstanding, 1 to 255. Writing 0 gets
       ``SLVERR`` and keeps the old value.
   * - 0x010
     - ``DESC``
     - WO
     -
     - Pushes a tile descriptor. ``[3:0]`` modulus index, ``[15:8]`` lines
       ``L`` (1 to 128), ``[23:16]`` passes ``P`` (1 to 255). Reads as 0.
   * - 0x100 + 8m
     - ``MOD_LO[m]``
     - RW
     - 0
     - Modulus ``m`` (0 to 15), bits ``[31:0]``. A write stages the word;
       a read returns the committed modulus.
   * - 0x104 + 8m
     - ``MOD_HI[m]``
     - RW
     - 0
     - Modulus ``m``, bits ``[59:32]`` in ``[27:0]``. A write commits the
       modulus with its staged low word.

A descriptor write gets ``SLVERR`` and is dropped when ``L`` is 0 or above
128, ``P`` is 0, modulus ``m`` has never been committed since ``rst_n``, or
four descriptors are already queued.

Moduli
^^^^^^

A 60-bit modulus is written as two words, low word first. The low-word write
always gets ``OKAY``; it stores the word and the index ``m`` in a single
staging register and marks it valid, replacing whatever was staged. The
high-word write to ``MOD_HI[m]`` commits ``q = {wdata[27:0], staged word}``
to entry ``m`` and gets ``OKAY`` only when all of these hold:

* the staging register is valid and holds index ``m``;
* ``wdata[31:28]`` is 0;
* ``q`` is odd and at least 3.

Otherwise it gets ``SLVERR`` and entry ``m`` is unchanged. Every high-word
write with a full strobe, accepted or not, empties the staging register; a
write with any other strobe is refused before it reaches the register and
leaves the staging register as it was. So a low word of one
index followed by a high word of another is refused, and a modulus is never
seen half written. A tile takes its modulus from the table when its fill
starts (when its descriptor leaves the queue), so a later write never reaches
a tile that is already filling or streaming.

Transfers
^^^^^^^^^

The block holds one write and one read at a time. It raises ``s_axi_awready``
and ``s_axi_wready`` together, for one cycle, once both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and answers on ``s_axi_bvalid`` 6 ``axi_clk``
cycles after the handshake. ``s_axi_arready`` works alike for reads, and
``s_axi_rvalid`` rises 1 ``axi_clk`` cycle after the read handshake.
``BVALID`` and ``RVALID`` stay high until taken. ``BRESP`` and ``RRESP`` read
OKAY from reset until the first response, and ``RDATA`` is undefined until the
first read returns.

Same-cycle outcomes
^^^^^^^^^^^^^^^^^^^

Where two requests meet on one register or resource, the outcome is as
follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A read and a write accepted in the same ``axi_clk`` cycle, same
       register
     - The read returns the value from before the write.
   * - A read accepted after a write to the same register, before that
       write's ``BVALID``
     - Either the old or the new value.
   * - A ``DESC`` write when four are queued, in the cycle a tile's fill
       starts and frees one place
     - ``SLVERR``. The queue is judged full before the pop.
   * - ``ERROR`` written with 1 to a bit in the cycle a new error of that
       bit arrives
     - The bit stays set.
   * - ``MOD_HI[m]`` committed in the cycle a tile with index ``m`` starts
       its fill
     - The tile takes the old value.
   * - A beat leaving the buffer and a credit pulse counted on the same slice
       and edge
     - Both count and the count is unchanged, except at a count of zero,
       where the pulse is ignored.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer on their own clock. Reset lengths are counted in cycles of the
reset's own clock, which must run throughout.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Clears the whole stream path and the register contents: every tile
       and beat in flight, the descriptor queue, the moduli table (every
       entry becomes never-loaded), the staging register, ``CREDIT_LIMIT``
       (back to 16), ``ERROR`` and every slice's outstanding count.
       ``fill_ready`` and ``digit_valid`` fall in the cycle of assertion,
       without a clock edge. The AXI channels keep running: a response
       already being presented stays until taken, and ``AWREADY``,
       ``WREADY`` and ``ARREADY`` are low from the second ``axi_clk`` edge
       after ``rst_n`` falls until after the block leaves reset. A request
       accepted from the first ``axi_clk`` edge after ``rst_n`` falls gets
       ``SLVERR`` (read data 0), and one accepted earlier gets ``SLVERR`` or
       its normal response. None changes anything that outlasts the reset.
       A request still offered when the readies rise again is then accepted
       and handled normally.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - Clears only the AXI channels. ``AWREADY``, ``WREADY``, ``ARREADY``,
       ``BVALID`` and ``RVALID`` fall in the cycle of assertion, without a
       clock edge, and stay low until after the reset ends. Registers, the
       queue and every tile go on untouched. A write accepted before the
       reset may still take effect, but its response is lost.

``rst_n`` must be applied together with the reset of the scratchpad's fill
port and that of the array's input stage, because the stream has no way to
realign a tile or a credit count on its own (*Integration notes*, Resets).
After ``rst_n`` the moduli and descriptors must be written again.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at up to
100 MHz. Every flip-flop except those of the reset synchronizers is on one of
the 36 chains. Chains shift from ``scan_in[c]`` to ``scan_out[c]``, and each
chain inverts an odd or even number of times as given in *Integration notes*,
Scan.
