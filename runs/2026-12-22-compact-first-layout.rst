Compact derivative, first layout
================================

The first layout of the compact derivative ran from its own synthesis to the
views on the floorplan of the Nador-L1D compact floorplan (release 1.0's
rows with 7.5 um channels, 608 rows). Every stage after the floorplan is
release 1.0's script, run with the derivative's build folder and settings
(``make compact-views``, 4 min 21 s on eight threads). This record covers
the outline, placement, the clock tree, the global route, and the hold miss
that sign-off found, with the fix that the next runs took.

Outline and placement
---------------------

The floorplan stage derived a core of 3,908 sites by 608 rows (211.032 x
164.160 um) and a die of 213.192 x 167.040 um, 35,611.6 um2 and aspect 1.276,
from the bank row and the content::

    floorplan: cells 7847.6 um2, RAMs 14582.1 um2, taps about 143.6 um2
    floorplan: row 211.010 um, core 3908 sites x 608 rows, 211.032 x 164.160 um, content 65.16%
    floorplan: content 22580.6 um2, utilization 65.18%

The taps came to 150.9 um2, as the review of the plan estimated (design
review, row 25). Placement met timing at the slow corner with 44.8 ps on its
worst path, from ``l2_req_ready`` to ``u_miss_table.taken[5]``, and the
bank output registers sat under the inner edges of the rows, as in release
1.0 (``runs/2026-12-22-compact-placed.png``).

Clock tree and global route
---------------------------

The RAM clocks lead the mean flop by 51 to 60 ps on the even banks, 41 to 43
ps on the odd banks, 65 and 75.5 ps on the tag copies and 109 ps on the
eviction buffer, against 30 to 34 ps on the even banks in release 1.0.

The global route had no overflow::

    Layer   Resource   Demand   Usage
    M2       692666    104646   15.11%
    M3       970244    215595   22.22%
    M4       730774    218298   29.87%
    M5      1187701    144605   12.18%
    M6       957902    238818   24.93%
    M7       967770    124152   12.83%
    Total   5507057   1046114   19.00%
    Tightest area (12.5, 33.1) (14.8, 35.3) um: 117% of what detailed routing can fill; 1.2% of the die is above 100%.

Release 1.0 used 14.9% in all, and its tightest area was the same corner, 2
um west of tag copy 1, at 116%. The pair channels did not show among the
tight areas.

The open tool's congestion heat maps stayed empty in a batch session, with
and without its own global route, so ``make compact-congestion-map`` draws
the map from the guides of the same global route (``scripts/route_guides.tcl``
on the clock tree stage's database, then ``scripts/congestion_map.py``): each
0.57 um gcell is coloured by the tracks that its guides cover over the M2 to
M7 tracks it has, with M2 to M4 taken away over the RAMs
(``runs/2026-12-22-compact-congestion.png``, blue empty, red full). It counts
a guide's every gcell as one track and leaves the supply straps in, so it
reads higher than the router's own usage:

==================================  ============  =======
Guide cover over tracks             Release 1.0   Compact
==================================  ============  =======
all layers                          26.3%         33.8%
gcells above 80%                    5.3%          7.0%
gcells above 100%                   1.2%          1.7%
M5 over its tracks                  14.2%         17.1%
M7 over its tracks                  10.8%         13.2%
==================================  ============  =======

The full gcells lie in the strip between the tag copies and the west edge,
where the port logic meets the 384 core pins and the tag copies' pins, and
in the miss table in the middle of the center band. The pair channels, the
densest spot that the plan named, stay blue to green, and the banks' own
vertical wires over them use M5 and M7 at well under half their tracks.

Hold miss at sign-off
---------------------

The timing ECO aimed hold at 13 ps in the layout tool's timer and met it
with 242 buffers (setup 32.82 ps at SS, hold 13.05 ps at FF). Sign-off's
slack check on that layout (``--only slack,electrical,clocks,sdc,
constrained,exceptions``) then read:

======  =======  =======  =======
Mode    Corner   Setup    Hold
======  =======  =======  =======
func    SS       35.8     22.8
func    TT       179.4    16.6
func    FF       257.3    9.3
======  =======  =======  =======

Hold at FF missed the +10 ps guard on one scan link,
``u_row_even.bank_data[0][58]`` to ``u_row_even.bank_data[5][57]/SI``,
whose capturing flop sits behind two clock gates with a 7 fF load on the
second. The same path timed in the layout tool read:

====================================================  ==========
Parasitics                                            Hold (ps)
====================================================  ==========
layout tool's extraction                              15.10
sign-off's SPEF (open tool, kit via resistance)       9.28
open tool's extraction without via resistance         10.28
====================================================  ==========

So the two extractions differ by 5.8 ps on this path, of which via
resistance is 1 ps. Release 1.0 saw 2.8 ps, which the ECO's 3 ps allowance
covers.

Two fixes failed:

- Setting the kit's via resistance on the cut layers before the layout
  tool's extraction changed nothing (15.20 ps), since that extraction takes
  resistance from its rules.
- Aiming hold at 16 ps in the layout tool's timer met every aim but added
  1,784 buffers instead of 242, because many scan links lie between 13 and
  16 ps.

The fix that followed: the timing ECO of the derivative times with the
open tool's extraction of the stage's DEF, with the kit's via resistance on
the cut layers, as sign-off extracts (``flow/reference_parasitics.tcl``,
``reference_extraction`` in ``compact/settings.tcl``), and aims hold at
12 ps. On the same routed design it added 146 buffers and read 12.14 ps of
hold at FF and 30.86 ps of setup at SS.

Own checks of this layout
-------------------------

``make compact-checks`` passed: scan shift through 16 chains of 641 flops,
the four-state reset on the patched RTL and the netlist, the clock-gate
check (nine runs), the floorplan check (routed utilization 67.3%), 3 hold
buffers in front of RAM inputs, the abstract check, and the model check.
``make idle-power-compact`` passed: standard cells 10.107 mW at full load,
3.3% of it in idle with held buses and 8.5% with random buses. These
figures are of this first layout and are measured again on the final one.

Hold buffers by class at FF (``make compact-hold-classes``), against release
1.0 (run 2026-12-21-hold-buffers):

==========================  =============  =======
Class                       Release 1.0    Compact
==========================  =============  =======
L2 inputs                   438            303
core inputs                 461            136
flop to flop                384            211
reset and scan inputs       58             58
scan links, one leaf        5              1
scan links, two leaves      1,229          1,148
RAM inputs                  0              3
total                       2,575          1,860
==========================  =============  =======
