Flow slice on a clean checkout
==============================

``make ci-flow`` was run on a clean export of commit c17e73f (RTL 85219b9,
MISS_ENTRIES 16) with an empty environment apart from ``PATH``,
``FLOW_HOME`` and a ``HOME`` that does not exist. It passed in 4 min 54 s.

=======================================  ===============  =========
Step                                     Target           Time (s)
=======================================  ===============  =========
Synthesis                                synth            18
Floorplan, RAMs, pins, grid, scan swap   floorplan        3
Global placement, chains, port buffers   global           14
Repair, legalization, timing at SS       place            6
Equivalence in two steps                 equivalence      66
Early sign-off run                       early            175
Floorplan and scan check                 check-floorplan  11
=======================================  ===============  =========

Results
-------

Synthesis gave 46,024 cells with 10,256 registers. Placed at SS with ideal
clocks, the design meets setup with 56.1 ps to spare (no negative slack) and
hold with 22.7 ps::

    check_floorplan: utilization 53.3% (cells 8269 um2, macros 14582 um2, core 42853 um2)
    check_floorplan: chain lengths 641 641 641 641 641 641 641 641 641 641 641 641 641 641 641 641, 10256 of 10256 scan flops stitched
    SIGNOFF PARTIAL nador_l1d (not signed off): 4 passed; not applicable: lock

The worst endpoints are the L2 request ready input into the miss table
(13 cells, +56 ps), the held-load pick (28 cells, +68 ps) and the fill
address to the first even banks (18 cells, +71 ps). The placed picture,
``2026-12-20-ci-slice-placed.png``, was made by ``make picture`` from this
run's DEF.

=========================  ==============  ===============
Figure                     RTL a2be5b7     RTL 85219b9
=========================  ==============  ===============
Cells after synthesis      50,614          46,024
Placed WNS at SS           -76.1 ps        0 (+56.1 ps)
Placed TNS at SS           -8,259 ps       0
Utilization                54.3%           53.3%
=========================  ==============  ===============

The gain came from the RTL: the held-load pick, the tag writer's row update
and the reads past the end of arrays were rewritten there. The flow was not
changed between the two runs but for the two-step equivalence proof.

The last run of the day, on a clean export of 0a9458f (RTL 8cf05ee), passed
the same slice in 5 min 39 s: 47,898 cells, setup met with 62.8 ps to spare,
hold 20.5 ps, utilization 53.7%. At that RTL, MISS_ENTRIES of 15, 16 and 17
synthesize to 46,512, 47,898 and 50,119 cells, so 16 lies nearest the planned
48,000.

Not checked
-----------

The lock check is not applicable outside the work tree, because the export
has no shared lock folder beside it. Clocks are ideal. No clock tree,
routing, DRC, LVS or fast-corner hold is part of the slice.
