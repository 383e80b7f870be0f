Slice ninth route: hold behind the new clock leaves, and slew on routed detours
================================================================================

Run ``slice-ninth-route`` (commit 815a8ac) keeps the netlist, placement,
clock tree and detailed route of ``slice-eighth-route`` (its databases up to
``6_route_detail.odb`` were copied in, and ``make`` found every stage key up
to the route stage unchanged) and runs the repair stage again. All stages
ran with 6 threads (``SLICE_THREADS=6``).

Hold behind the new clock leaf buffers
--------------------------------------

The eighth route missed hold by 27.7 ps at FF on two crossbar scan inputs,
``u_crossbar.residue[132]`` to ``residue[150]`` SI and ``residue[134]`` to
``residue[79]`` SI, whose capture clock comes through the new leaf buffer
``eco_clkbuf_5``. The repair step had read +10.1 ps there. In the routed
slice the buffer's input sits 33.1 ps of wire after its driver at FF, with
100.2 ps of slew:

.. code-block:: text

   178.3 ^ clkbuf_4_13_0__26511__copy1_gclk/Y (BUFx12f_ASAP7_75t_L)
   100.2   33.1  211.4 ^ eco_clkbuf_57093/A (BUFx12f_ASAP7_75t_L)
     9.1   18.7  230.1 ^ eco_clkbuf_57093/Y (BUFx12f_ASAP7_75t_L)
                 230.7 ^ u_crossbar.residue[150]$_DFFE_PP_/CLK

The driver net ``clknet_4_13_0__26511__copy1_gclk`` keeps its extracted
parasitics when ``insert_buffer`` moves its sinks, but the new buffer's
input has no node in them, so the repair step timed it with no wire and
with the driver's own slew. That wire is long: the driver stands 9 um from
the eight sinks, yet the net runs 98 um, 41 um of it on M2. The eight sinks
were on the hold list before the ECO already (-22.2 ps at FF on the
extracted detailed route), and the buffer's own 18.7 ps came on top.

The repair step now measures, before each leaf buffer goes in, the delay
from the driver to the group's sinks and their slew at each corner (early
and late), and sets them on the new buffer's input with
``set_assigned_delay -net`` and ``set_assigned_transition``. The driver's
net keeps its routes through the guides step, so the routed wire is close
to the old one. The hold repair then sees the miss and fixes it:

.. code-block:: text

   [INFO RSZ-0046] Found 142 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -34.766 | -68.678 | u_crossbar.residue[150]$_DFFE_PP_/SI
       final |       0 |      93 |            0 |    +0.1% |  10.066 |   0.000 | u_scheduler.modulus[0][42]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 93 hold buffers.

It now adds 93 hold buffers where it added 47: the registers behind the
four clock gates that the other leaf buffers feed also get their clock
later than before.

Slew left by repair_design
--------------------------

The 17 pins over 0.32 ns in the eighth route's sign-off are on six nets.
None is dont_touch (``report_dont_touch`` lists none), the SDC sets no
slew or fanout limit, and the limit is the cells' Liberty default of 320
ps. The extracted routes of the detailed route show why:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pins apart (HPWL)
     - Routed
     - Slew at SS
   * - ``u_crossbar.lanes[0].picked[27]`` to ``residue[27]`` D
     - AO21x2
     - 48 um
     - 369 um (M2 149, M3 126, M4 36, M5 55, M6 4)
     - 0.906 ns
   * - ``u_crossbar.lanes[5].picked[53]`` to ``residue[373]`` D
     - AO21x2
     - 46 um
     - 184 um
     - 0.411 ns
   * - ``net670``, scan enable of 30 port registers
     - BUFx16f
     - 108 um
     - 211 um (M2 74, M3 71)
     - 0.523 ns
   * - ``net2417`` and ``net2421``, wire buffers to ``banks[5]``
     - BUFx2
     - 52 um
     - 156 and 142 um
     - 0.380 and 0.342 ns
   * - ``net1959`` to ``lane_modulus[8]`` of two lane copies
     - BUFx2
     - 62 um
     - 143 um
     - 0.312 ns (0.321 ns once routed again)

The route stage's global router took these nets around congested ground
(the guides that the database holds for ``picked[27]`` have the same
detour), and the detailed router followed. ``repair_design`` finds them over the limit, but
it plans its buffers on each net's Steiner tree, on which a 48 um net
needs none; it then reports 0 remaining. Twenty nets of the slice run
more than three times their HPWL plus 20 um.

Two fixes follow. After the repairs, the repair step reports every pin
over ``repair_design``'s own target (320 ps less the 20% slew margin)
and adds its net to the changed nets: 15 nets, from 906 ps down to 259 ps.
And the changed signal nets now lose their wires and guides in the repair
step. ``global_route`` in the guides step passes over a net that still has
wires, so in the eighth route 130 of the 227 changed nets kept the route
stage's guides: ``net2417``, which repair_design had cut with the new wire
buffer ``wire7111``, still ran 180 um for 36 um and read 0.343 ns at the
buffer. Clock nets keep their wires and guides, since the leaf buffers are
timed with the old wire.

.. code-block:: text

   released u_crossbar.lanes\[0\].picked\[27\] for u_crossbar.residue[27]$_DFFE_PP_/D at 906.14 ps
   released net670 for fill_data_q[26]$_DFF_P_/SE at 449.08 ps
   ...
   nets released for a new global route: 15
   ECO: 158 new or changed cells, 337 nets to route again

Once routed, ``picked[27]`` runs 66 um, ``picked[53]`` 48 um, ``net670``
101 um and ``net2417`` 36 um.

Route and sign-off
------------------

``make slice-route`` took 38 minutes (extraction 12 s, repair 1.3 minutes,
guides 9 s, detailed route and fill 37 minutes). The router converged in
six passes, at a peak of 12.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9922.
   [INFO DRT-0199]   Number of violations = 1878.
   [INFO DRT-0199]   Number of violations = 1413.
   [INFO DRT-0199]   Number of violations = 91.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Router DRC markers: 0

The wire length is 277,910 um. The flow's final report reads:

.. code-block:: text

   routed at SS: WNS 11.6 ps, TNS 0.0 ps, hold WNS 27.7 ps, hold TNS 0.0 ps
   routed at FF: WNS 111.5 ps, TNS 0.0 ps, hold WNS 6.3 ps, hold TNS 0.0 ps
   clock at SS: mean insertion 272.6 ps, registers 240.3 to 327.4 ps, 735 port registers -24.5 to 42.4 ps about the mean

``make slice-views`` took 2.1 minutes. With the rows ``ksd_slice:slack``
and ``ksd_slice:electrical`` taken out of ``signoff/pending``, ``signoff run
signoff/ksd_slice.toml -j 4`` (19 minutes, output in
``build/signoff/ksd_slice``) failed only on the record of the hold figure,
which had moved from -27.7 ps to +6.3 ps. ``--only slack --record`` wrote
the new setup and hold slack to ``runs/signoff.csv``, and the whole run,
repeated on the same build (22 minutes), gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ksd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth route
     - Ninth route
   * - Setup WNS at SS (sign-off)
     - +13.0 ps
     - +11.6 ps
   * - Hold WNS, SS / TT / FF (sign-off)
     - -5.6 / -18.3 / -27.7 ps
     - +27.7 / +16.7 / +6.3 ps
   * - Pins over the 0.32 ns slew limit, SS
     - 17 (worst 0.906 ns)
     - 0 (worst 0.311 ns at ``place1946/A``)
   * - Clock-pin slew at TT (limit 60 ps)
     - 39.4 ps
     - CLOCK_0 (worst 0.311 ns at ``place1946/A``)
   * - Port registers after the mean clock, SS (limit 47.15 ps)
     - 43.5 ps
     - 42.4 ps
   * - IR drop, VDD / VSS
     - 0.69 / 0.64%
     - 0.69 / 0.64%
   * - New or changed cells, nets routed again
     - 109, 227
     - 158, 337
   * - Wire length, router markers
     - 279,644 um, 0
     - 277,910 um, 0

Not checked
-----------

The run was made in a worktree without the locked limits beside it, so the
sign-off's ``lock`` check had nothing to compare (N/A); the limits file
itself was not changed. The DRC deck ran on 47 of the die's 231 windows,
as it does by default. The scan shift and reset simulations, the physical
check, flat timing and the top with this slice were not run.

The worst slew is now 0.311 ns at ``place1946/A``, 9 ps under the limit.
That pin read under 256 ps in the repair step and rose once routed, so it
was not among the released nets. The new clock leaves are timed with the
old wire of their driver's net, which the detail step routes again on its
old guides; at ``eco_clkbuf_5`` the hold repair read +12.8 ps at FF and
the routed slice +25.1 ps, so the estimate erred on the safe side there. The
clock nets of the slice are routed mostly on M2 and M3 (the driver net
above has 41 um on M2), although the flow names M4 to M6 for clocks; the
guides step loads no SDC, and ``global_route -verbose`` in a session
without it reports ``Found 0 clock nets`` (tried on the route stage's
database). Whether the route stage's own global route treats them as
clock nets was not checked.
