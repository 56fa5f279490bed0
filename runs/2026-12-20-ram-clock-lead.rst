RAM clock leaves beside the pins
================================

The flow of commit 16095cc with the new RAM clock trees was run from the
floorplan to the final views in the work tree (``make views``, RTL 8cf05ee),
and sign-off's slack, electrical and clocks checks were run on the result.
The design is unchanged. The earlier figures are from the routed database of
run ``ram-trees`` (flow of commit 63e2802).

Cause
-----

The RAM clock trees placed their leaf buffers at the centre of the clock pins
they drive. The even banks' pins lie at the north edge of the core, at the top
of the pair channels, and the channels were full, so legalization moved those
leaves 42 um south to the row's inner edge. The last wire then took 68 ps at
the slow corner to reach 50 fF of pins. The tag copies had no leaf buffer at
all: the root beside the port gate drove one pin 160 um away, 150 ps late.
Tag copy 0 led its flops by 13 ps, and 343 hold buffers stood in front of it::

    u_row_even.u_bank_w0.u_ram         clk      360.2     331.9      28.3
    u_tag_lookup0.u_tag_ram.u_ram      clk      348.4     335.5      12.9

Fix
---

Every leaf buffer, a lone RAM's included, is now placed on the free site
nearest its pins and held FIRM through the first legalization after repair,
so that the cells around it move instead. Branch buffers stay in the band
beside the row. The even row's channel blockages stop 2.16 um short of the
north edge, which leaves the top rows of each channel free for the leaves.

The root's tap is chosen as before, for a 50 ps lead. The even row's gate now
comes at 281 ps where 247 ps would be needed, and the other gates have no tap
late enough within 25 um, so the leads still spread::

    cts: u_row_even.u_row_gate.u_cell taps u_row_even.u_row_gate.u_cell/GCLK at 280.8 ps for 247.0 ps wanted, gate at 280.8 ps
    cts: u_row_odd.u_row_gate.u_cell taps u_row_odd.u_row_gate.u_cell/GCLK at 239.7 ps for 258.5 ps wanted, gate at 239.7 ps

===========================================  =============  ===============
Figure                                       ram-trees      ram-clock-lead
===========================================  =============  ===============
Lead, even banks (ps, SS, after the tree)    28 to 31       14 to 18
Lead, odd banks                              43 to 44       68 to 70
Lead, tag copy 0 and 1                       13, 84         74, 104
Lead, eviction buffer                        65             108
Hold buffers in front of RAM inputs          495            5
Hold buffers in all                          7,273          5,112
Setup slack at SS (sign-off)                 +20.3 ps       +53.9 ps
Hold slack at SS and FF (sign-off)           +6.8 ps (FF)   +4.6 ps, +4.8 ps
Port skew at SS (sign-off)                   not run        22.1 ps
Clock latency at SS (sign-off)               not run        366 ps
===========================================  =============  ===============

The hold buffer counts come from ``make ram-hold``, whose walk was run by
hand on the ``ram-trees`` database. Both runs also differ in placement, since
the blockage change moved cells, so not all of the 2,161 fewer hold buffers
come from the RAM trees.

Not checked
-----------

Only the slack, electrical and clocks checks were run (all passed, 239 s and
2,146 s). Routing, DRC, LVS, IR drop and the rest wait for the full sign-off
of the next clean build. The lead of the even banks stays short of the
50 ps aimed for.
