Routing the committed RTL
=========================

The routed design of run ``2026-12-20-route`` is of a netlist synthesized at
15:20 from the RTL working tree of then, so sign-off's ``rtl`` check found 155
registers that no longer matched the RTL. To see the back-end stages on the
committed RTL, a clean export of commit e80e899 (RTL of 8cf05ee) was built
with ``make route final gds`` from an empty build folder, and parts of
sign-off were run on it::

    signoff run signoff/nador_l1d.toml -j 6 --only slack,electrical,equiv,routing,rtl --out build/signoff/check

Every layout step in the export used 6 threads, so its synthesis and
placement ran with two threads fewer than the flow's own setting and need not
match a placement made at 8 threads.

Results
-------

Synthesis to routing took 1 min 28 s, and the final views and GDS 26 s.
Global routing ended without overflow, with the tightest spot again on the
west edge (117% at 14.9, 84.5 um, 1.3% of the die above 100%). Detailed
routing ended with no violation.

==============================  ==============================  ===========================
Figure                          Run 2026-12-20-route (15:20)    This run (e80e899)
==============================  ==============================  ===========================
Placed cells                    52,365                          52,782
Routed cells (no fill, taps)    61,418                          62,246
Hold buffers (tree, routes)     5,255 and 1,829                 6,296 and 1,912
Area (cells and RAMs)           23,817 um2                      23,900 um2
Setup WNS, func, SS (sign-off)  +24.3 ps                        +45.0 ps
Hold, func, FF (sign-off)       +7.1 ps                         +6.4 ps
Hold, func, SS / TT             +11.7 / +11.4 ps                +13.2 / +10.4 ps
Setup WNS, shift, SS            +6.39 ns                        +6.40 ns
Even row RAM lead               8 to 10 ps                      2 to 4 ps
Odd row RAM lead                23 to 25 ps                     19 to 21 ps
Tag copy 0, 1 lead              14, 85 ps                       12, 38 ps
Eviction buffer lead            65 ps                           69 ps
sign-off rtl                    FAIL (155 registers)            PASS
==============================  ==============================  ===========================

Sign-off passed every check it was asked for: slack (36 items), electrical
(13), equiv (6), routing (6) and rtl (6). The partial run took 14 min and
7.4 GB in its largest process.

Clock latency on the flow's extracted wires runs from 226.0 to 398.3 ps at SS
and from 139.4 to 215.7 ps at FF, RAM pins included.

Not checked
-----------

The export was not given a full sign-off run, so drc, lvs, clocks, power, ir
and the function checks were not run on it. Its grid is built by the same
script as run ``2026-12-20-route``, so the M6.W.2 markers of that run are
expected here too. The rows' RAM lead is further from the 50 ps aim than
before, for the reason given in run ``2026-12-20-clock-tree``.
