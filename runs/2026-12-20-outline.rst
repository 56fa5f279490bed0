First placement and the outline
===============================

The first complete RTL (commit a2be5b7, MISS_ENTRIES 16) was taken through
synthesis, the floorplan, global and detailed placement from a clean export of
commit cd72d38, once with the plan's outline of 225 x 180 um and once with the
outline that the run froze. Timing is at SS with ideal clocks, 5% OCV, 33 ps
uncertainty, scan flops and clock gates. Synthesis gave 50,614 cells (9,598
registers, 10.5% SLVT). The very first synthesis, of the RTL work tree at
14:45 before that commit, had given 46,287 cells and 9,402 registers.

Cause
-----

At 225 x 180 um the placed design filled 58.9% of the core, against the 53%
target. The floorplan check reported it::

    check_floorplan: utilization 58.9% (cells 8658 um2, macros 14582 um2, core 39482 um2)
    FAIL: utilization 58.9% is outside 53% +/- 3

Fix
---

The bank row needs 221.01 um of the 222.91 um core width, so only the height
can grow. The core went from 656 to 712 rows (192.24 um, a multiple of
2.16 um), and the die to 225 x 195.12 um (aspect 1.15).

===========================  ==============  ==============
Figure                       225 x 180 um    225 x 195.12 um
===========================  ==============  ==============
Utilization (check)          58.9%           54.3%
Placed WNS at SS             -104.8 ps       -76.1 ps
Placed TNS at SS             -12,419 ps      -8,259 ps
Hold, ideal clocks           20.3 ps         20.4 ps
Global placement overflow    0.099           0.099
Placed SLVT share            19.5%           19.8%
===========================  ==============  ==============

The worst paths did not change with the outline. They are logic, not wire::

     slack  depth  startpoint                                   endpoint
     -76.1     58  u_miss_table.held_valid[15][6]               u_miss_table.replay_addr[34]
     -74.9     62  u_miss_table.held_issued[15][7]              u_miss_table.held_issued[15][7]
     -74.4     39  u_tag_writer.w2_set[3]                       u_tag_writer.w3_row[159]

The held-load replay pick of the miss table is a ripple of 40 or more
AOI21/OAI21 stages over the entries and their held loads, and the tag
writer's row update is 39 to 43 cells deep. Both go back to the RTL, as the
plan asks until the placed WNS is within 55 ps.

The picture (``2026-12-20-outline-placed.png``, made by ``make picture``
from this run's DEF) shows the logic packed into the western two thirds of
the center band. The bank output registers sit under the inner edge of each
bank row toward the center, not in the pair channels.

Not checked
-----------

The early sign-off run, the equivalence proof and the floorplan check passed
on the 225 x 195.12 um run (``make ci-flow``, 4 min 28 s). No clock tree,
routing, DRC or hold at the fast corner has been run. The 53% target holds
for this RTL only and must be checked again at RTL freeze.
