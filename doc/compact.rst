Nador-L1D compact floorplan
===========================

The compact derivative is the block of release 1.1 in a smaller outline. Its
function, pins and their order, edges, clock, modes, hit latency of four
cycles and targets are those of release 1.1. Its RTL is release 1.1's, the
RTL of ``rtl/`` with the ECO 1 patch applied. It has a floorplan and a layout
of its own, from synthesis on, and its sign-off level is
``nador_l1d_compact``. Its limits are the specification's, with the die held
to 35,800 um2 and the hit latency to four cycles.

The floorplan keeps the arrangement of release 1.0 (Nador-L1D floorplan),
because that arrangement follows the data flow of a load and its wires had
room to spare: the global router used 15% of the routing resources of the
release 1.0 die, and no layer above 23%. Its rows are narrowed and shortened
to the content at 65% utilization.

Content
-------

The content is counted as at RTL freeze: standard cells after the scan swap,
taps and RAMs, over the core. Synthesis keeps the idle bus gates of ECO 1
(see Idle bus gates), which adds 85 cells and 16.8 um2 to the netlist of
release 1.0.

===========================  ==========  ===================================
Item                         Area (um2)  Source
===========================  ==========  ===================================
standard cells               7,847.6     release 1.0 at RTL freeze, and the bus gates
taps                         about 140   5,798 taps on 712 rows in release 1.0, scaled to 608 shorter rows
RAMs (19)                    14,582.1    16 banks, 2 tag copies, the eviction buffer
total                        22,570
===========================  ==========  ===================================

At 65% the content needs 34,723 um2 of core. ``make compact-outline``
measures it on the floorplan stage of the derivative and lists the
utilization at nearby core heights.

Outline
-------

A bank row sets the least core width, as in release 1.0. The pair channels
are narrowed from 10 um to 7.5 um, since the bank output registers and the
way select were placed under the inner edge of each bank row in release 1.0
and left the channels nearly empty. The 14 um inset of the tag copies stays,
because a RAM must either touch a core edge or leave room for rows with taps.

===========================================  ==========
Item                                         Width (um)
===========================================  ==========
Inset of the tag copy from the west edge     14.00
Tag copy (fakeram7_64x256)                   33.25
Eight banks (fakeram_256x64, 16.72 each)     133.76
Four pair channels (7.5 each)                30.00
Row                                          211.01
===========================================  ==========

The core is 3,908 sites of 0.054 um wide (211.032 um), the least whole number
of sites that holds the row. The core's lower left corner stays at
(1.08, 2.16) um, on the site, row and M4 track grids, and the core height
moves in steps of eight rows (2.16 um) so that the RAMs, flush with the top
and bottom core edges, keep their M4 pins on tracks. The die has a margin of
1.08 um on the east edge and 0.72 um on the north edge.

==========  ============  ===================  ======  ===========  =========
Core rows   Core height   Die                  Aspect  Die (um2)    Content
==========  ============  ===================  ======  ===========  =========
600         162.00 um     213.192 x 164.880    1.293   35,151       65.99%
608         164.16 um     213.192 x 167.040    1.276   35,612       65.15%
616         166.32 um     213.192 x 169.200    1.260   36,072       64.30%
==========  ============  ===================  ======  ===========  =========

The outline is 608 rows: a core of 211.032 x 164.160 um and a die of
213.192 x 167.040 um, 35,612 um2 and aspect 1.276. The die is 18.9% smaller
than that of release 1.1 (43,902 um2). ``compact/floorplan.tcl`` derives the
core width from the RAM masters and the row above, and the rows from the
content at 65%.

A width of 7.5 um per channel is the most that the row can take. With 8 um
channels the core is 213.03 um wide, and no whole step of rows then gives
both an aspect of 1.3 or less and a die of 35,800 um2 or less (600 rows:
aspect 1.305; 608 rows: 35,933 um2).

RAM placement
-------------

The RAMs stand as in release 1.0, and the flow finds them by master and
hierarchy in the same way.

=================  ================================================  ===========  ============================
RAM                Place                                             Orientation  Pins face
=================  ================================================  ===========  ============================
Even banks w0-w7   north edge, flush, four mirrored pairs            FN, N        the pair channel
Odd banks w0-w7    south edge, flush, four mirrored pairs            FN, N        the pair channel
Tag copy 0         north-west, 14.02 um from the west edge, flush    N            the port logic (west)
Tag copy 1         south-west, 14.02 um from the west edge, flush    N            the port logic (west)
Eviction buffer    east end of the center band, 14 um in             N            the fill and write-back logic
=================  ================================================  ===========  ============================

The east bank of each row is flush with the east core edge. The center band
between the rows is 80.16 um high (108.24 um in release 1.0), and the port
logic between the two tag copies at the west end has 70.56 um (98.64 um).
Each pair channel keeps a partial placement blockage of 60%, 3.5 um wide.

Farthest bank
-------------

A load reads its tag copy and the eight banks of its half in IS and RD. In
SE the hit vector runs east along the row from beside the tag copy, each
pair channel selects its two banks' registered outputs, and the OR chain
brings 64 bits back to the row's west end. In RS the half-to-port crossbar
takes them to the response register in the port's band of the west edge.
The farthest bank is the east bank of pair 3, and its worst port is the one
whose response band lies farther from its row. The distances below are
Manhattan, from the pair channel's middle to the middle of the response band.

======================================  ============  ============
Path                                    Release 1.0   Compact
======================================  ============  ============
Pair 3 channel, x                       202.3 um      191.6 um
Even row middle, y                      173.4 um      145.3 um
Port 1 response band middle, y          79.7 um       68.2 um
Even pair 3 to port 1 response          291 um        264 um
Odd pair 3 to port 0 response           289 um        262 um
======================================  ============  ============

The farthest path is 9% shorter than in release 1.0, and the SE and RS stages
keep their registers. Release 1.1 met setup at the slow corner with 53.7 ps
in all (run release-eco1-b1d2057), so the shorter path needs no change of
the pipeline. Placed timing at the slow corner confirms it on the first
layout.

Read buses
----------

The eight banks of a half put out 512 bits, which run from the bank pins in
the pair channels to the output registers under the row's inner edge and on
to the channel's way select. Every signal of a bank row therefore crosses the
row's inner edge, the narrowest cut that the buses meet: 139 signal pins a
bank, 1,112 a row. Over the banks only M5 and M7 run north to south, since
the RAMs block M1 to M4. M3 adds tracks in the channels and west of the tag
copy.

==============  ======  ============  ===================================
Layer           Pitch   Tracks        Where
==============  ======  ============  ===================================
M5              48 nm   4,090         the whole row, less the M5 straps (7%)
M7              64 nm   3,297         the whole row
M3              36 nm   about 1,220   the channels and the 14 um inset
Sum                     about 8,600
==============  ======  ============  ===================================

The 1,112 crossing signals take 13% of the north-south tracks at that cut.
Each pair channel holds the pins of two banks, 278 signals, against 156 M5
tracks in 7.5 um and the M5 tracks over the banks next to their pin edges.
Along the row, the OR chain, the hit vector and the store data run east and
west on M4 and M6 in the center band, about 300 signals a half against 1,250
M6 tracks in the band's 80.16 um.

Standard cells take the center band, the port logic and the row ends. The
core less the RAMs and their 1.5 um halos leaves about 18,160 um2 for cells,
so the cells fill about 44% of the area open to them at the floorplan and
about 49% with the buffers of release 1.0's routed layout. Global placement
keeps its target density of 60%.

Pins
----

The pins keep the edges and the order of release 1.1, and
``flow/pins.tcl`` places them for both outlines.

=================  =====  ======================  ===============================  ============
Group              Pins   Edge and layers         Span                             Pitch
=================  =====  ======================  ===============================  ============
Core ports         384    west, M4 and M6         2 um in from the die corners     0.425 um
L2 channels        336    east, M4 and M6         between the tag copies' heights  0.210 um
Clock, reset       3      south, M5 and M7        pair channel 1 of the odd row
Scan               32     south, M5 and M7        pair channels 0, 2 and 3
=================  =====  ======================  ===============================  ============

The core groups take the west edge in the order port 0 request, port 0
response, port 1 response and port 1 request, from north to south, each band
as long as its share of the 384 pins (Nador-L1D floorplan, Pins). The L2
pitch of 0.21 um is four M4 tracks, and place_pins spreads the pins over M4
and M6.

Taps and power grid
-------------------

Taps, end caps and the 1.5 um row cut around the RAMs are as in release 1.0
(``tapcell -distance 25``). The grid is the one of release 1.0
(``flow/power.tcl``): M1 and M2 rails, M5 straps every 5.4 um over the whole
core, the RAMs included, and an M8 and M9 mesh of 1.6 um straps at a 10.8 um
pitch whose M9 straps are the supply pins. The die holds 19 M9 strap pairs
(23 in release 1.0).

The IR estimate scales release 1.0's sign-off result. With the stated RAM
powers (16 x 1.2, 2 x 2.5 and 1.0 mW, 25.2 mW in all) and the standard cells,
sign-off found 1.60% on VDD and 1.65% on VSS. The same power over an area
18.9% smaller, with the same grid, raises the current through each strap
and via stack by the area ratio, 1.233, so the estimate is 2.0% on the worse
rail, against the 3% limit.

Port registers and hold
-----------------------

In release 1.0 each input bit needed about 2.5 hold buffers, 899 on 365 core
and 136 L2 input bits (run 2026-12-21-hold-buffers). An input's hold path
starts at the mean flop's early clock arrival, with no delay outside the
block, and ends at the register's late arrival with no common clock path to
credit, so the register's distance from the mean, with 5% derate on each
side, is what the path must make up. Three changes serve hold on the inputs:

- The leaf gates of the input registers, those of the request queues and
  the fill slots, aim 35 ps before the mean of all flops instead of 25 ps.
  Sign-off holds every port register within 5% of the period of that mean,
  55.6 ps, and a gate is tapped at most 15 ps past its aim, so the input
  registers stay within 50 ps. On the late side, release 1.0's latest port
  register came 48.0 ps after the mean at the slow corner.
- The bus gates stand on the input paths before hold is repaired, each
  about one buffer's delay at the slow corner.
- The smaller die shortens the clock tree, and with it the derated part of
  each clock path.

Setup on the inputs keeps the cycle less the 445 ps core port budget, less
the 35 ps lead. The hold buffers are counted by class at the end
(``make compact-hold-classes``), each class against release 1.0's.

Idle bus gates
--------------

Release 1.1 holds each request and fill bus at zero while its valid is low
(ECO 1). Synthesis would fold each of these 365 AND gates into the enable
of the register behind it, since the register loads only with valid, and an
idle bus would then toggle the register inputs again, as in release 1.0.
The compact synthesis therefore keeps the gated bus nets, and the gates are
placed with the rest of the logic rather than beside the pins.

What stays
----------

The derivative keeps release 1.1's RTL, constraints, stage scripts after the
floorplan, clock tree, scan and hold repair. A change of its RTL would follow
only from a placed or routed report, as a patch on top of ECO 1's, with a row
in the design review.
