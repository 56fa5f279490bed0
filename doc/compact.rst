Nador-L1D compact floorplan
===========================

The compact derivative is the block of release 1.1 with three fixes, in a
smaller outline. Its pins and their order, edges, clock, modes, hit latency
of four cycles and targets are those of release 1.1, and so is its function
apart from the fixes that the Nador-L1D specification, section Compact
derivative, lists. Its RTL is the RTL of ``rtl/`` with the ECO 1 patch and
then the fix patch applied. It has a floorplan and a layout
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
taps and RAMs, over the core. Synthesis keeps the 365 idle bus gates of ECO 1
(see Idle bus gates). The netlist has 85 cells and 16.8 um2 more than
release 1.0's, because the gates take the place of the enable logic that
synthesis built in front of the registers without them.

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
utilization at nearby core heights. On the first layout the floorplan held
22,580.6 um2, with 150.9 um2 of taps, which is 65.18% of the core below
(run 2026-12-22-compact-first-layout).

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

The channel could be 7.75 um at most: the core is then 3,927 sites wide and
608 rows give a die of 35,783 um2, but the content fills only 64.8% of that
core. With 8 um channels no whole step of rows gives both an aspect of 1.3 or
less and a die of 35,800 um2 or less (600 rows: aspect 1.305; 608 rows:
35,945 um2). The channels are therefore 7.5 um.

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
SE the hit vector runs from its register beside the tag copy to each pair
channel of the addressed half, each pair channel selects its two banks'
registered outputs, and the OR chain brings 64 bits back to the row's west
end. In RS the half-to-port crossbar takes them to the response register in
the port's band of the west edge. The longest SE path is port 1's hit
vector, from beside tag copy 1 in the south-west, to the even row's pair 3
channel in the north-east, and the OR chain back west along the row. The
distances below are Manhattan.

======================================  ============  ============
Path                                    Release 1.0   Compact
======================================  ============  ============
Tag copy 1 east edge, x                 50.2 um       48.3 um
Hit register beside it, y               49 um         49 um
Pair 3 channel, x                       202.3 um      191.6 um
Even row middle, y                      173.4 um      145.3 um
Hit vector to even pair 3               276 um        240 um
OR chain back to the row's west end     152 um        143 um
SE path                                 428 um        383 um
RS, even row to port 1 response band    about 140 um  about 125 um
======================================  ============  ============

The SE path is 10% shorter than in release 1.0, and the SE and RS stages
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
The pair channels are the densest spot. The odd banks stand at the south
edge with their read data pins at the outer end, so a cut across an odd
channel just north of the write data pins is crossed by 256 signals of its
two banks, and by up to 16 scan pins, against about 265 M5 and M7 tracks of
the channel's own (about 355 in release 1.0's 10 um channels). The RAMs
block M4 over them, so the rest leave the channel through M6 jogs to M5 and
M7 over the banks, or on M3 in the 1.5 um halos. The global route's usage in
the channels is read on the congestion map of the first compact route.
Along the row, the OR chain, the hit vector and the store data run east and
west on M4 and M6 in the center band, about 300 signals a half against 1,250
M6 tracks in the band's 80.16 um.

Standard cells take the center band, the port logic and the row ends. The
core less the RAMs and their 1.5 um halos leaves about 18,160 um2 for cells,
so the cells fill about 44% of the area open to them at the floorplan and
about 52% with the 1,414 um2 that release 1.0 added from the floorplan to the
routed layout. Global placement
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
pitch of 0.21 um is 4.4 M4 tracks, and place_pins spreads the pins over M4
and M6.

Taps and power grid
-------------------

Taps, end caps and the 1.5 um row cut around the RAMs are as in release 1.0
(``tapcell -distance 25``). The grid is the one of release 1.0
(``flow/power.tcl``): M1 and M2 rails, M5 straps every 5.4 um over the whole
core, the RAMs included, and an M8 and M9 mesh of 1.6 um straps at a 10.8 um
pitch whose M9 straps are the supply pins. The compact die holds 19 M9
strap pairs, against 21 in release 1.0.

The IR estimate scales release 1.0's sign-off result. With the stated RAM
powers (16 x 1.2, 2 x 2.5 and 1.0 mW, 25.2 mW in all) and the standard cells,
sign-off found 1.60% on VDD and 1.65% on VSS. The RAMs keep their power per
area, but the standard cells' power is packed into the area open to cells,
which shrinks from 26,448 to 18,240 um2, so the current through the rails and
via stacks above the cells rises by up to 1.45 times. The estimate is 2.4% on
the worse rail, against the 3% limit.

Port registers and hold
-----------------------

In release 1.0 the 376 input bits (238 core and 138 L2) needed 899 hold
buffers, 2.4 a bit (run 2026-12-21-hold-buffers). An input's hold path
starts at the mean flop's early clock arrival, with no delay outside the
block, and ends at the register's late arrival with no common clock path to
credit, so the register's distance from the mean, with 5% derate on each
side, is what the path must make up. The tightest corner is the fast one.

The input registers keep release 1.0's lead of 25 ps before the mean, taken
at the slow corner. A larger lead would gain little at the fast corner,
where leads are about half as long, and it would bring the request queues
and fill slots ahead of the even banks' RAM clocks, which lead the mean by
only 30 to 34 ps, so that the RAM inputs would need hold buffers again.
Two changes serve hold on the inputs instead:

- The bus gates stand on 365 input paths before hold is repaired. An
  AND2x2 is about 17 ps at the fast corner, about one hold buffer.
- The smaller die shortens the clock tree, and with it the derated part of
  each clock path.

The hold buffers are counted by class at the end (``make
compact-hold-classes``), each class against release 1.0's 2,575.

Idle bus gates
--------------

Release 1.1 holds each request and fill bus at zero while its valid is low
(ECO 1). Synthesis would fold each of these 365 AND gates into the enable
of the register behind it, since the register loads only with valid, and an
idle bus would then toggle the register inputs again, as in release 1.0.
The compact synthesis therefore keeps the gated bus nets, and the gates are
placed with the rest of the logic rather than beside the pins. An idle bus
then still toggles its input buffer and the wire to its gate, so idle power
is judged with random buses as well as with held ones (``make
idle-power-compact``).

Stage settings
--------------

The derivative runs release 1.0's stage scripts after the floorplan with
its own build folder and the settings of ``compact/settings.tcl``. Two of
them came from its first layout (run 2026-12-22-compact-first-layout):

=============================  ==========================  =====================================================
Setting                        Release 1.0                 Compact
=============================  ==========================  =====================================================
Pair channel                   10 um                       7.5 um (Outline)
Timing ECO parasitics          layout tool's extraction    open tool's extraction with the kit's via resistance,
                                                           as sign-off extracts
Timing ECO aims                13 ps hold, 30 ps setup     12 ps hold, 34 ps setup
Timing models                  inputs switching together   each gate input timed on its own, as release 1.1's
=============================  ==========================  =====================================================

The layout tool's extraction read up to 5.8 ps more hold slack than
sign-off's on a scan link behind two clock gates, against 2.8 ps on
release 1.0, so the first layout missed the +10 ps hold guard at FF (9.3
ps). Aiming 3 ps further in that extraction cost 1,784 buffers; timing the
ECO with the open tool's extraction met the guard with 146.

What stays
----------

The derivative keeps release 1.1's constraints, clock tree, scan and hold
repair, and its RTL apart from the fix patch, which stands on top of ECO 1's
patch and is reviewed in rows 26 to 29 of the Nador-L1D design review. No
placed or routed report called for a change of the RTL.
