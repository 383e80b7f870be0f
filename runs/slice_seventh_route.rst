Slice seventh route: the repair stage as an ECO
===============================================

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
