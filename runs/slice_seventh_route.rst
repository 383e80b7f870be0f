Slice seventh and eighth routes: the repair stage as an ECO
===========================================================

Run ``slice-seventh-route`` keeps the netlist, placement, clock tree and
first detailed route of ``slice-sixth-route`` (its databases up to
``6_route_detail.odb`` were linked in, and ``make`` found every stage key
up to the route stage unchanged) and runs the repair stage on the detailed
routes again, now as an ECO (``flow/ksd_slice/eco.tcl`` and
``flow/ksd_slice/held_nets.py``): only the nets that the repairs touch are
routed again, and every other wire stays as the route stage left it. All
stages ran on 5 cores (``SLICE_THREADS=5 SLICE_CPUS=10-14``).

Why the stage rerouted everything
---------------------------------

The sixth route's stage repaired on the extracted routes, then removed
every wire and routed the whole die again, because keeping the wires had
sent the detailed router over the whole die (428,153 markers in its first
pass in ``slice-fourth-route``). We found two causes.

The first is extraction. ``extract_parasitics`` rewrites the wires of every
net in the database and drops the router's patches. On the route stage's
database, the DEF holds 38,771 patch rectangles before extraction and 1,281
after, so a database written after it (as the stage did) is full of
min-area and end-of-line faults. Extraction now runs in a session of its
own that writes only the SPEF, and the repair session reads that SPEF into
the untouched database.

The second is the router itself. With the wires intact, the router still
routed every net that had guides: given the route stage's guides for the
unchanged nets, its first pass had not ended after 25 minutes at 12 GB, and
given guides only for the 227 changed nets it took 12 minutes, 11.6 GB and
2,679 markers, as long as a whole route. So the stage now writes the
repaired database as DEF and ``held_nets.py`` turns every unchanged routed
net into a special net whose wires are special wires. The router leaves
special nets alone, so it routes only the changed nets; afterwards their
wires are merged back into the DEF, which becomes the stage's database.
With every other net held, the router stopped improving at 43 markers
(29 of them M2 end-of-line keep-outs near new cells), so the nets with
wires on M1 to M3 within 0.15 um of a new or changed cell are released
and routed again too.

Port budgets in the flow
------------------------

The SDC counts the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``), which it picks when it is read. The flow read
the SDC before any parasitics, so it picked another register than sign-off
does: on the route stage's detailed route one 7 ps late at SS, and in the
sixth route's final report one 76 ps late, so that the flow read -59.7 ps
on the fill inputs where sign-off read -6.9 ps. The repair step and
``final.tcl`` now read the SDC after the SPEF; the repair step's reference
register lies 0.0, 0.4 and 0.1 ps from the mean at SS, TT and FF.

Repairs
-------

The repair step loads SS, TT and FF, the three corners at which sign-off
judges hold. On the route stage's detailed route, timed as sign-off times
it:

.. code-block:: text

   detailed route, extracted at SS: WNS -34.9 ps, TNS -41.2 ps, hold WNS 5.7 ps, hold TNS 0.0 ps
   detailed route, extracted at TT: WNS 86.1 ps, TNS 0.0 ps, hold WNS -11.1 ps, hold TNS -15.7 ps
   detailed route, extracted at FF: WNS 114.2 ps, TNS 0.0 ps, hold WNS -22.2 ps, hold TNS -40.4 ps

The fill inputs are not among the misses: ``fill_data[28]`` has +51.0 ps of
setup at SS and +89.5 ps of hold at FF through the same two ``HB4xp67``
cells as in the sixth route. Its setup miss there came from its new global
and detailed route (the second delay cell's wire grew from 8.3 to 12.1 fF,
and its delay from 194 to 223 ps) and from the reference register above,
so the ECO, which keeps that wire, needs no change there. The two hold
misses at FF are the scan inputs of ``u_crossbar.residue[150]`` and
``residue[79]``, whose clock pins see 123.7 ps of slew at SS, so that their
capture clock arrives late.

Leaf buffers are now given only to clock pins over 50 ps of slew at SS (5
groups: 2 clock gates each on ``clknet_leaf_5_clk`` and
``clknet_leaf_7_clk``, 9 crossbar registers on
``clknet_4_13_0__26511__copy1_gclk``); the rule that also gave one to pins
more than 25 um from their driver is gone, since the routes now stay and
it had put the port register ``fill_data_q[29]`` behind a buffer. The ECO
margins are 10 ps for setup and hold, for the new nets that are timed
without wires and the 4 to 6 ps by which flat timing at the top reads hold
inside a slice worse.

.. code-block:: text

   clock leaf buffers: 5
   [INFO RSZ-0034] Found 62 slew violations.  [INFO RSZ-0038] Inserted 45 buffers in 56 nets.
   [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0032] Inserted 47 hold buffers.
   repaired on the detailed routes at SS: WNS 17.2 ps, TNS 0.0 ps, hold WNS 23.8 ps
   repaired on the detailed routes at TT: WNS 89.2 ps, TNS 0.0 ps, hold WNS 17.7 ps
   repaired on the detailed routes at FF: WNS 116.7 ps, TNS 0.0 ps, hold WNS 10.1 ps
   ECO: 109 new or changed cells, 227 nets to route again
   held_nets: 22779 nets held as special nets, 1002 released near new or changed cells, 1230 to route

Detailed route of the changed nets
----------------------------------

``make slice-route`` ran the four steps in turn: extraction 23 s and 0.7 GB,
repair 2 minutes and 2.4 GB, then the reroute step on the held DEF. Its
``pin_access`` and the router's own pin access took 2.2 minutes each, and
the router then worked on 34,296 um of wire (about an eighth of the
slice's), the changed and released nets only:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5345.   (pass 0, 7 min 12 s, peak 9.3 GB)
   passes 1 to 9:  1432, 1329, 410, 230, 141, 93, 63, 37, 37   (about 5 min, then 1 to 2 min each)
   pass 10: 37; pass 11: 19 (12 min 31 s)
   Viol/Layer   M2: EOL 1, Metal Spacing 4, Short 1, eolKeepOut 9;  M3: 2;  M5: 1;  M6: 1
   passes 12 to 24: 19, 18, 18, 18, 17, 90, 63, 37, 34, 34, 21, 17, 17

We stopped it there, 67 minutes into the step and at 10.3 GB, so the run
has no routed database, GDS, views or sign-off, and no routed timing. The
step, as committed, would go on to the router's last pass and leave its
remaining markers in the database.

With every other net held (a try just before, with the same repairs), the
227 changed nets took 4 min 45 s in pass 0 (1,340 markers, 6,714 um of
wire) and stalled at 43 markers from the router's fifth pass on. So the
held nets bound the router, and releasing the nets near the new cells
removes most but not all of that. The router's first pass still visits
every region of the die, whose fixed shapes it loads each time, so pass 0
and pass 1 take about 5 to 7 minutes each even for a few hundred nets.

Eighth route: the whole slice on kept guides
--------------------------------------------

Run ``slice-eighth-route`` (commits e3f9a2e and a3e8d48) takes the held
nets out again and routes the whole slice as the top's ECO does. The guides
step reads the repaired database, writes the guides that it still holds
from the route stage's detailed route, and routes it globally. The changed
nets take the new guides and every other net keeps its old ones. The detail
step removes every signal wire and routes the slice again on these guides,
so an unchanged net is routed inside the same boxes as before and comes
back close to the route that the repair timed. The repairs are the same
as in the seventh route, and the guides went to 23,781 nets from the
detailed route and 227 new ones.

Note that the route stage's ``route.guide`` in this build folder is not the
guides of ``6_route_detail.odb``: it came from another route, names 13 nets
that the database lacks (``clknet_reach_*``), lacks 206 that it holds, and
gives only 13,153 of 23,704 common nets the same boxes. A first start on it
was stopped in pass 0, and the guides step now writes the database's own.

``make slice-route`` took 57.5 minutes (extraction 20 s, repair 1.5
minutes, guides 14 s, detailed route and fill 55 minutes). The router
converged in five passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10383.   (pass 0, 13 min 46 s)
   [INFO DRT-0199]   Number of violations = 1930.    (pass 1, 19 min 1 s)
   [INFO DRT-0199]   Number of violations = 1501.    (pass 2, 11 min 46 s)
   [INFO DRT-0199]   Number of violations = 102.     (pass 3, 6 min 59 s)
   [INFO DRT-0199]   Number of violations = 1.       (pass 4, 1 min 21 s)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:06:12, elapsed time = 00:53:00, memory = 10926.08 (MB), peak = 12732.88 (MB)
   Router DRC markers: 0

The process peaked at 13,038,464 kB resident (12.4 GiB), within a few
hundred MB of the 13 GB that this run was given. The wire length is
279,644 um. The flow's final report (``6_final``, SDC read after the
parasitics) reads:

.. code-block:: text

   routed at SS: WNS 13.0 ps, TNS 0.0 ps, hold WNS -5.6 ps, hold TNS -5.6 ps
   routed at FF: WNS 113.2 ps, TNS 0.0 ps, hold WNS -27.7 ps, hold TNS -52.3 ps
   clock at SS: mean insertion 272.7 ps, registers 239.9 to 328.7 ps, 735 port registers -25.1 to 43.5 ps about the mean

Setup holds within 4.2 ps of what the repair read (+17.2 ps at SS), and
the port registers stay within the 47.15 ps skew limit. Hold does not.
Both misses at FF are the scan inputs that the seventh route's record
names, ``u_crossbar.residue[150]`` (-27.7 ps) and ``residue[79]`` (-24.7
ps), fed straight from ``residue[132]`` and ``residue[134]``. Their
capture clock now comes through the new leaf buffer ``eco_clkbuf_5`` and
arrives at 230.7 ps at FF against 153.8 ps for the launch. The repair
timed that buffer's new net without wires and read +10.1 ps, so the 10 ps
margin does not cover the routed leaf. The next round should time the new
clock leaves with estimated wires before the hold repair, or give those
pins a hold buffer on the routed database.

``make slice-views`` (final database, GDS and views) took 2.9 minutes, and
``taskset -c 10-14 make slice-signoff`` (``signoff run
signoff/ksd_slice.toml -j 8``, output in ``build/signoff/ksd_slice``) took
20 minutes:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 17 pins over; worst u_crossbar.residue[27]$_DFFE_PP_/D 0.9059 ns (at most 0.32),
              u_crossbar.residue[373]$_DFFE_PP_/D 0.4143 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
         fail hold/func/FF: -0.027657 ns (at least 0), u_crossbar.residue[132]$_DFFE_PP_/QN
              to u_crossbar.residue[150]$_DFFE_PP_/SI; 2 of 7674 endpoints miss
   FAIL  clocks       10 of 11 items passed
         fail pending/port_skew/*/SS/clk: nothing fails under the pending row ksd_slice:clocks:port_skew/*/SS/clk: remove the row
   PASS  ir           drop/VDD: 0.68614 % (at most 1); drop/VSS: 0.64257 % (at most 1)
   FAIL  record       fail setup_slack_ns: 0.013019, recorded as -0.006935 (within 0.0189)
   SIGNOFF FAIL ksd_slice (not signed off): 24 passed; failed: clocks, electrical, record; open: slack;
           not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup passes at every corner, and so do the port skew (43.5 ps at SS
against 47.15 ps) and the clock-pin slew (39.4 ps at TT against 60 ps), so
their pending rows are gone. Routing, DRC, LVS, placement, grid, gatesim
and mutants pass. The clocks check failed only on its stale pending row,
and record only on the setup figure, which moved from the sixth route's.

With the pending rows brought up to date (electrical and hold listed,
the port skew row removed), ``signoff run signoff/ksd_slice.toml --only
slack,electrical,clocks --record -j 5 --out build/signoff/ksd_slice_record``
gave ``SIGNOFF PARTIAL``: clocks pass, slack and electrical are open, and
the record check wrote the new setup and hold slack to ``runs/signoff.csv``.
A whole run with these rows would therefore end OPEN, but none was made.

Electrical is new against the sixth route. Its 17 pins at SS are the
crossbar inputs ``residue[27]`` and ``residue[373]``, the scan enables of
``fill_data_q[17]`` to ``[31]`` and two wire buffers. All of them already
missed on the route stage's detailed route (``eco_before_slew.txt``:
0.906 ns at ``residue[27]``, scan enables up to 0.523 ns). The ECO's
``repair_design`` found 62 slew violations there and buffered 56 nets, but
left these, and on ``u_crossbar.select[5]`` it reported
``makeBufferedNet failed``. The sixth route, which repaired on new global
routes, had none over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth route
     - Eighth route
   * - Setup WNS at SS (sign-off)
     - -6.9 ps (5 endpoints)
     - +13.0 ps
   * - Hold WNS, SS / TT / FF (sign-off)
     - -17.2 / -27.0 / -35.1 ps
     - -5.6 / -18.3 / -27.7 ps
   * - Pins over the 0.32 ns slew limit, SS
     - 0 (worst 0.318 ns)
     - 17 (worst 0.906 ns)
   * - Clock-pin slew at TT (limit 60 ps)
     - 24.4 ps
     - 39.4 ps
   * - Port registers after the mean clock, SS (limit 47.15 ps)
     - 47.6 ps (1 of 741)
     - 43.5 ps
   * - IR drop, VDD / VSS
     - 0.66 / 0.63%
     - 0.69 / 0.64%
   * - Cell area, wire length
     - 3,293 um2, -
     - 3,235 um2, 279,644 um
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Not checked
-----------

The seventh route has no routed result, so its slack, port skew and
clock-pin slew after routing are not known; the figures above are the
repair step's, on the extracted routes with the new nets unrouted. The
release distance (0.15 um) was chosen once, not tuned, and the markers
that remain were not located, because the router writes its report only
when it ends. Two ways on are open: release the held nets that the
remaining markers name and route again, or give the router fewer regions
to visit. The repair of this record needs only the 5 leaf buffers, 45 slew
buffers, 6 resized cells and 47 hold buffers listed above.

For the eighth route, we judged how close the unchanged nets came back to
their old routes only by the timing above, not net by net. The route
stage's log ``6_route_detail.log`` in the build folder was overwritten by
the detail step's log of the same name (the ECO's logs are now named
``6_route_eco_*.log``), so the route stage's wire length is not quoted.
The sign-off ran with its eight jobs on five cores, and no check timed
out. The scan shift and reset simulations, the physical check and the top
with this slice were not run. The hold misses and the slew pins above are
not fixed. The hold repair needs the new clock leaves timed with wires,
and why ``repair_design`` left the slew pins on the extracted routes was
not found.
