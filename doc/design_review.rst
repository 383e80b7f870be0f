Design review
=============

Before any design work, the plan (*Key-switch digit decomposer: design
plan*) was reviewed by engineers who had no part in it. Each finding below
came with a case that fails on the plan as it then stood. The plan was fixed
for every one, and each fix is covered by a bench run (``+test=NAME``) or a
flow or sign-off run. Every bench run named here passes. Of the flow and
sign-off runs, those after placement (top global route, the whole sign-off
run, flat timing, the scan shift and four-state reset simulations, the
utilization and skew scripts) are not built yet; the README lists what has
run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - ``axi_clk`` was divided inside the block. The AXI master had no
       clock to time against, and the reset release put its first edge on
       an even or odd ``clk`` edge by chance, 943 ps late for half the
       starts.
     - ``axi_clk`` is a port, divided by the chip, with rising edges
       aligned to every second ``clk`` edge. AXI ports are timed against it.
     - signoff timing in func; every bench run drives the two clocks in
       that phase (``+test=axi_errors``)
   * - DR-2
     - high
     - The divider was reset by ``rst_n``, so the AXI domain either stopped,
       ran at twice its timed rate or stayed unknown in four-state
       simulation during a core reset.
     - No divider in the block. Each reset has its own synchronizer on its
       own clock.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``;
       four-state reset simulation (``make check-reset``)
   * - DR-3
     - high
     - A core reset alone in mid-fill made the block take the resumed beats
       as the next tile. Beats with no descriptor were taken, and credits
       returned during reset were lost.
     - ``rst_n`` clears the whole stream path and is applied with the
       scratchpad port's and the array input's resets. ``fill_ready`` needs
       a filling tile, ``fill_last`` is checked against the length (sticky
       framing error), and the outstanding counts clear at reset.
     - ``+test=framing`` (mis-framed resume, fill with no descriptor);
       ``+test=reset_core`` (credits across a reset)
   * - DR-4
     - medium
     - Ready and valid outputs had synchronous resets, so they stayed high
       up to one AXI period after reset assertion and a handshake could
       complete with no response.
     - Every ready and valid output is forced low by its asynchronously
       asserted reset, after the port register. ``BVALID`` and ``RVALID``
       are gated by ``axi_rst_n`` only (second review, case 3).
     - ``+test=reset_core``, ``+test=reset_axi`` (assertion at several
       offsets within a cycle); four-state reset simulation
   * - DR-5
     - medium
     - A 60-bit modulus checked per 32-bit word could not be loaded, a tile
       starting between the two writes saw a torn value, and lengths of 129
       to 255 lines wrapped onto live lines.
     - The low word is staged, and the whole modulus is checked and
       committed on the high-word write. Length 0 or over 128, zero passes
       and a never-loaded index get ``SLVERR``. The modulus is read at fill
       start.
     - ``+test=axi_errors`` (both write orders, a write during a tile, every
       ``SLVERR`` rule)
   * - DR-6
     - medium
     - 48 residues a cycle during a fill cannot be reached for tiles of one
       or two passes, and a global swap round trip drops three-pass tiles
       to 47.6.
     - Each slice swaps halves on its own. The figure is measured over the
       next tile's fill. With the fill gap of the second review (case 1) a
       fill takes 546 cycles, so the streaming tile needs four or more
       passes to outlast it.
     - ``+test=workload`` (``FIGURE fill_residues_per_cycle``)
   * - DR-7
     - high
     - A window could wrap into the next pass (lanes of two groups of
       target moduli in one beat), and the last window of a tile was not
       cut at the tile end, so a tile of one line and one pass hung or sent
       a pass that does not exist.
     - A window never spans two passes or passes the tile end, and the last
       beat of a pass has ``digit_last``.
     - ``+test=workload``, ``+test=credit`` (L = 1 and L = 128 with P = 1,
       next tile filling, credit stalls); Murphi model issue.m
   * - DR-8
     - high
     - The long arm's 20 um outer strip had to carry about 750 wires
       under L0 on M2, M4 and M6 against about 510 usable tracks.
     - Strip widths are derived from a track count, about 40 um on the
       long arm.
     - top global route with no overflow; track-count table in the plan
   * - DR-9
     - high
     - The 4,144 inner-edge ports had no rows for their port buffers.
     - An inner strip of about 6 um along both inner edges.
     - top placement with a buffer on every port; signoff electrical checks
   * - DR-10
     - high
     - At about 3 W/mm2 in a slice the top's 2.0% IR share scales to 2.5 to
       5.1%.
     - 0.6% in a slice and 2.4% at the top, bumps given as pad footprints
       at 50 um pitch, M8 and M9 mesh sized for the density. Moved to 1.0%
       and 2.0% after the routed runs measured twice the planned density
       in the slice, because only the top has layers for power alone.
     - early IR run on the first top floorplan; signoff IR at both levels
   * - DR-11
     - medium
     - A slice outline sized to 53% on the synthesized netlist ends at 57
       to 59% after hold buffers, port buffers and repair.
     - The 53% applies to the routed slice, and the outline allows for
       those cells.
     - own utilization script on the routed slice (``make check-physical``)
   * - DR-12
     - medium
     - Revision B's 396 ps digit budget counts from the top's register
       arrival, while the launching registers sit behind the slice's 150 to
       300 ps insertion delay, which frozen trees cannot recover.
     - The top tree puts its port registers and the slices' internal
       registers within 30 ps. Revision A is held to the revision B budgets
       in flat timing.
     - own flat-timing script with the revision B delays and the skew
       between the top's port registers and the slices' registers, after
       the clock tree and after routing (``make check-flat``)
   * - DR-13
     - low
     - The kit's buffer model has single-port pins unlike its LEF, the
       bank model ORs on write, and a same-cycle read of a written entry
       was undefined.
     - Own macro models with the LEF's pins, behind wrappers. The buffer
       model drives X on a same-cycle read, which the design never does.
     - signoff macros check; every bench run on the own models; Murphi
       model issue.m
   * - DR-14
     - high
     - An AXI reset alone cleared the moduli and the descriptor queue while
       tiles ran and the scratchpad kept sending.
     - Register contents are cleared by ``rst_n`` only. ``axi_rst_n``
       clears the AXI channels.
     - ``+test=reset_axi`` (running and queued tiles bit-exact afterwards)
   * - DR-15
     - medium
     - Yosys tied every clock gate's test enable low, so gated flops did not
       shift, and case analysis on ``scan_en`` left them untimed for hold
       repair.
     - The flow connects every test enable to ``scan_en`` after synthesis.
       The flow's SDC leaves ``scan_en`` and ``test_mode`` free.
     - scan shift simulation with every functional enable low
       (``make check-scan``); signoff timing in shift
   * - DR-16
     - medium
     - A starting credit count loaded at reset either never let a beat out
       or overran the array when reloaded during traffic.
     - An outstanding-beat counter, cleared by ``rst_n``, is compared with
       ``CREDIT_LIMIT``. A limit of 0 gets ``SLVERR``.
     - ``+test=credit`` (limit written before and during traffic);
       ``+test=axi_errors`` (limit 0); Murphi model issue.m
   * - DR-17
     - low
     - ``scan_out`` had no delay in ``func`` and outputs none in ``shift``.
       A descriptor write on the queue's pop edge and a write-1-to-clear on
       the edge of a new error had no outcome.
     - Every port has delays in both modes. *Interface of ksd_top*,
       Same-cycle outcomes, gives both outcomes.
     - ``signoff run --early`` and the flow's unconstrained-endpoint check
       in both modes; ``+test=axi_errors``, ``+test=range``

Second review
-------------

A second review of the plan worked six more cases through it. All six held,
and each was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - 1
     - A full tile streamed while the next fills at one beat a cycle: after
       170 windows of six and one of four, the fill pair sits on the banks
       of residues 0 and 1 and the next window is empty. That gives 47.75
       residues a cycle against the goal of 48.
     - While a tile streams, ``fill_ready`` is low in one cycle of sixteen,
       in which all eight banks can read. The figure is measured from the
       first to the last accepted beat of the next tile, those cycles
       included.
     - ``+test=workload``
   * - 2
     - One broadcast modulus cannot serve slices that swap halves on their
       own: a slice stalled on tile A and a slice already on tile B need
       different moduli at once, and "when its tile starts" had three
       readings.
     - The modulus is read from the table at fill start and sent to the
       slices with the lines and passes and the first fill pair. Each slice
       keeps them per half, and each beat carries its half to the lanes.
     - Murphi model halves.m; ``+test=credit`` (one slice stalled across a
       change of modulus)
   * - 3
     - ``rst_n`` alone forced a pending ``RVALID`` or ``BVALID`` low, the
       channel then retired the response on ``RREADY``, and the master
       waited forever.
     - ``rst_n`` no longer gates any AXI output. Responses stay until
       taken, the readies fall through a copy of ``rst_n`` synchronized to
       ``axi_clk``, and requests accepted meanwhile get ``SLVERR``.
     - ``+test=reset_core`` (``rst_n`` alone with a response pending)
   * - 4
     - ``axi_rst_n`` falling in the setup window of an ``axi_clk`` edge
       reached the channel flops as data, and a half-taken write enable
       could corrupt the queue or moduli that the reset must keep.
     - The AXI channel flops are reset from a copy of ``axi_rst_n``
       synchronized for both assertion and release. The asynchronous
       assertion acts only in the output gates, and the 8-cycle minimum
       length covers the added stages.
     - ``+test=reset_axi`` (assertion at several offsets within a cycle,
       registers and tiles bit-exact); four-state reset simulation
   * - 5
     - Skew between the ``clk`` and ``axi_clk`` pins was never allowed for,
       so 25 ps of late ``axi_clk`` at FF broke hold on inter-clock paths
       that sign-off passed.
     - The two clock pins may differ by at most 20 ps at any corner. That
       is added to the setup and hold uncertainty of every path between
       the clocks, and given to the integrator as a requirement.
     - signoff timing in func, at SS and FF
   * - 6
     - With one staging register, all low words written before the high
       words committed a modulus made of two different values, with
       ``OKAY``.
     - The staging register holds the index and a valid bit. A high word
       with another index or no staged low word gets ``SLVERR``, and every
       high-word write empties the register.
     - ``+test=axi_errors`` (all low words first, then the high words)

Murphi models
-------------

The double-buffer ownership and the read-issue and credit pipeline were
model-checked with Rumur before the scheduler RTL was written. ``make -f
model/model.mk model`` runs both with two threads and fails on any property,
deadlock, unreached cover or a run over five minutes.

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 10 26

   * - Model
     - Size
     - States
     - Time
     - Properties
   * - ``halves.m``
     - 2 slices, 2 halves, 4 tiles of 1 or 2 lines and 1 or 2 passes,
       queue of 2, one modulus index written twice
     - 750,043
     - 6 s
     - ownership, data and modulus, descriptor order, deadlock (every run
       ends with every tile streamed)
   * - ``issue.m``
     - one slice, tiles of 1 or 2 lines and 1 or 2 passes without end,
       2 buffer entries, 4 pipeline stages, credit limit 1 or 2 and changing
     - 1,126,412
     - 103 s
     - no bank read and written in one cycle, each residue once per pass in
       order, no window across passes, no buffer overrun, outstanding
       below the limit at every send, modulus per beat, progress (from
       every state a pass can end at the array)

``halves.m`` is a message model. The sequencer pops a descriptor, reads the
modulus and starts the fill, fill beats reach both slices together through
two stages, each slice completes its fill, swaps on its own and sends a
release, and the sequencer counts the releases. A message that the receiving
state does not expect is an error. ``issue.m`` runs one rule firing per
``clk`` cycle, with the window-length table on the pair phase of ``p`` and of
the fill pair, the per-bank address table, both bank maps, the crossbar
selects, buffer space counting beats in flight, the elastic buffer, the output
register, the registered credit input and a credit limit that can change in
any cycle. Every check was also seen to fail on a copy of the model with one
fault put in (a wrong table entry, no cut at the pass end, buffer space
without beats in flight, a credit compare of at most instead of below).

What they found
^^^^^^^^^^^^^^^

Each counterexample is a test case in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Counterexample
     - Change
     - Test case
   * - ``halves.m``: the sequencer counted the release pulses of all slices
       together. One slice finished two short tiles while the other had not
       started the first, and the third tile's fill went into a half that
       was still held.
     - The sequencer keeps, for each slice, the number of tiles started and
       not yet released by that slice (0 to 2), and starts a fill only when
       every count is at most 1.
     - ``murphi_release_count.txt``
   * - ``halves.m``: with one broadcast modulus, the next tile's fill start
       changed it while the current tile still streamed, even with equal
       credit on every slice.
     - Confirms the per-half modulus of the second review, case 2.
     - ``murphi_broadcast_modulus.txt``
   * - ``issue.m``: the first fill pair of the tile after next reached a
       released half two cycles after its last read, and replaced the
       half's modulus while the old tile's last beat was still in the
       crossbar register.
     - The first fill pair of a tile is written into a half no earlier than
       three cycles after the cycle in which that half's last read issued.
       The top's round trip (release register, sequencer count, registered
       ``fill_ready``, ingress register, two distribution stages, slice
       input register) gives seven. A design that shortens it must carry
       the modulus with the beat instead.
     - ``murphi_refill_modulus.txt``

The models also showed that one window-length table serves both halves.
With the forward map in one half and the pair-reversed map in the other, the
fill pair always sits in the other map, and the table gives
2 ((3 - p/2 - j) mod 4) residues for stream pointer ``p`` and fill pair ``j``,
or 8 with no fill pair, before the cuts at the pass end and for buffer space.
The half only selects the per-bank addresses. The
slice's outstanding count always equals the beats between the buffer and the
port, plus the beats that the array holds, plus a credit pulse in its input
register, so the count never reaches zero with a credit pending while the
array returns credit only for beats it holds.

What the writer had to decide
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A beat is in flight for four cycles after read issue (bank output,
  crossbar register, two lane registers) and is written to the buffer at the
  end of the fourth. The lanes read the modulus of the beat's half in the
  crossbar register's cycle and in the first lane register's cycle, which
  covers either split of the lane logic.
* Buffer space is judged from registered counts only, with no credit for an
  entry read in the same cycle, because the plan states no such bypass.
* A slice swaps in the cycle after its last read when the other half is
  full, so the next tile's first window issues one cycle after the old
  tile's last.
* A credit pulse and a beat sent on the same edge both count, also at a
  count of zero, and the count never goes below zero.
* A new ``CREDIT_LIMIT`` is applied to the slice's register directly, in any
  cycle.
* The array returns a credit only for a beat that it holds.

What they leave out
^^^^^^^^^^^^^^^^^^^

``halves.m`` leaves out resets, the AXI channels, fill framing
(``fill_last``), the one-in-sixteen fill gap and all cycle timing. A slice
streams at any speed, which stands for any credit stall, and a release means
that the last read has been done. It has one modulus index with two values,
a queue of 2 instead of 4 and 2 slices instead of 8.

``issue.m`` models one slice. The other slices only delay the top's refill,
which the model's free fill pattern and release-to-fill distance cover. It
leaves out data values and digits (a modulus tag stands for ``q``), the range
error, the two egress copies, resets and a limit of 0. The one-in-sixteen gap
is one of its free fill patterns. It has 2 buffer entries instead of 64, one
output register between the buffer and the port instead of the slice's two
register stages, and a credit limit of 1 or 2 instead of up to 255. The same
model with 3 entries (1,983,292 states, 190 s) passed once and is not part of
``make model``.
The delay between a ``CREDIT_LIMIT`` write response and the slice's register
is the top's to keep (*Interface of ksd_top*, Credit).
