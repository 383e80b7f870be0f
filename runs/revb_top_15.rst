Revision B top with four keep-out tracks beside the clock trunks
================================================================

Run ``revb-top-15``: ``make revb-top-detail REVB_TOP_FROM=build/ksd_top_s13``
at commit 947d457 (as ``revb-top-14``, with ``clock_keep_out_tracks`` 4
instead of 1), 7 routing threads on cores 8 to 14. It had finished the ECO
and the first attempt of the changed nets' route when this was written.

The ECO changed 3,677 of 46,610 instances (1,834 added, 1,193 resized, 233
moved, 417 removed) and placed the fill pins from 165.4 to 408.7 um with the
gap over ``clkfeed_0_clock``. The route kept 2,126 obstructions of four
tracks beside the wires of 554 held clock-trunk nets; its first attempt
left 30 router markers on 42 nets.

The latency script (``checks/revb/latency.tcl``) on that first attempt's
database (a copy of ``6_2_route_detail_unfilled.odb``) read 11,778 of
11,984 figures over 0.5 ps, up to +12.6 ps at SS (``revb-top-14``:
+13.4 ps; median +4.9 ps at SS in both). Four tracks beside the trunks
changed little. In ``revb-top-14``'s extraction the load moved on many
clock nets of the south strip, not only the first feed: besides
``clkfeed_0_clock`` (+5.1 fF), the feeds ``clkfeed_12_clock``,
``clkfeed_22_clock`` and ``clkfeed_24_clock`` of the west branch and leaf
nets such as ``clknet_4_10__leaf_clkfeed_25_clock`` gained 0.6 to 1.5 fF
each. The new fill nets share the strip with those feeds and leaves, and
couple to them across layers and beyond four tracks; a keep-out beside trunk
wires on their own layer does not hold the latency.
