Nador-L1D floorplan
===================

The floorplan follows the data flow of a load. A request enters at the west
edge, reads its tag copy at the west end of a bank row and the eight banks of
its half along that row, and the selected doubleword comes back west along the
row to the response register at the west edge. Misses, fills and write-backs
run east through the center band to the L2 channels on the east edge.

Outline
-------

The plan's first outline was 225 x 180 um. Placed, the first complete RTL
filled 58.9% of that core, so the outline grew to 225 x 195.12 um
(aspect 1.15), where the same RTL placed at 54.3% against the 53% target,
counted as standard cells, taps and RAMs over the core (run
2026-12-20-outline). At RTL freeze the outline was derived again from the
frozen netlist, which fills 52.7% of this core at the floorplan stage, and
kept (Nador-L1D specification, RTL freeze and outline). The core is a
whole number of rows and sites, 4128 sites of 0.054 um and 712 rows of
0.270 um, which gives 222.912 x 192.240 um. The die starts at the origin, so
the abstract's size is the die. The core's lower left corner is at
(1.08, 2.16) um: both figures are whole sites and rows, and 2.16 um is the
least height that is also a whole number of 0.048 um M4 tracks, so the RAMs
stand flush with the top and bottom core edges with their M4 pins on tracks.
The 0.72 um left over above the core goes to the north edge, which has no
pins. If the RTL changes after the freeze, run ``make outline`` to
list the utilization at the nearby core heights.

A bank row fixes the least core width:

===========================================  =========
Item                                         Width (um)
===========================================  =========
Inset of the tag copy from the west edge     14.00
Tag copy (fakeram7_64x256)                   33.25
Eight banks (fakeram_256x64, 16.72 each)     133.76
Four pair channels (10 each)                 40.00
Row                                          221.01
===========================================  =========

The core must stay at least 221.01 um wide. The present core width leaves
1.90 um, which goes to the tag inset (15.90 um). Since the row sets the width,
you change the utilization through the height.
With the aspect ratio held to 1.3 at most, a 225 um wide die cannot be lower
than 173 um.

RAM placement
-------------

The flow finds the RAMs by master and hierarchy (``u_row_even``,
``u_row_odd``, ``u_tag_lookup0``, ``u_tag_lookup1``, ``u_evict``), so the
RTL must keep that hierarchy. All RAM pins lie on the west edge of the macro
on M4 when it is placed N.

=================  ========================================  ===========  =========================
RAM                Place                                     Orientation  Pins face
=================  ========================================  ===========  =========================
Even banks w0-w7   north edge, flush, four mirrored pairs    FN, N        the pair channel
Odd banks w0-w7    south edge, flush, four mirrored pairs    FN, N        the pair channel
Tag copy 0         north-west, inset 15.90 um                N            the port logic (west)
Tag copy 1         south-west, inset 15.90 um                N            the port logic (west)
Eviction buffer    east end of the center band, 14 um in     N            the fill and write-back logic
=================  ========================================  ===========  =========================

The banks of a pair face each other across a 10 um channel, which the plan
gives to their output registers and the pair's AND-OR way select. The backs
of neighbouring pairs abut, and the east bank of each row is flush with the
east core edge. Each channel carries a partial placement blockage of 60%
because about 280 RAM pins meet there. Note that the placer has so far put
the bank output registers under the inner edge of each bank row, toward the
center, and left the channels nearly empty (runs 2026-12-20-outline and
2026-12-20-ci-slice). Timing met at placement without them in the channels,
so no fence holds them there. Rows are cut 1.5 um from every RAM. A RAM either touches a
core edge or stands at least 14 um from it, so no row strip without taps is
left between a RAM and the edge.

Pins
----

Pins are on M4 and M6 on the west and east edges, and on M5 and M7 on the
south edge. The core ports take the west edge in the load/store unit's order,
from north to south. Each group gets a band of the edge as long as its share
of the 384 core pins, 2 um in from the corners, and the pins of a group may
lie anywhere in its band:

=================  =====  ==================================
Group              Pins   Ports
=================  =====  ==================================
Port 0 request     120    core_req0_valid, ready, addr, op, wdata, be, id
Port 0 response    72     core_rsp0_valid, data, id, err
Port 1 response    72     core_rsp1_valid, data, id, err
Port 1 request     120    core_req1_valid, ready, addr, op, wdata, be, id
=================  =====  ==================================

The 336 L2 pins take the east edge between the two bank rows, so that no
pin lies beside a RAM that is flush with the east edge. Clock, reset and scan pins enter on the south edge through the
odd row's pair channels, so that their wires need not cross a RAM:

=======  ==============================================
Channel  Pins
=======  ==============================================
0        scan_in[7:0], scan_out[7:0]
1        clk, rst_n, scan_en
2        scan_in[15:8]
3        scan_out[15:8]
=======  ==============================================

Power grid
----------

The standard-cell rails are on M1 and M2. M5 straps, 0.12 um wide, run north
to south in VDD/VSS pairs every 5.4 um over the whole core, the RAMs included,
and pick up the RAMs' horizontal M4 supply pins through V4. Above them, an
M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch carries the current, and
the M9 straps are the block's supply pins. The pitch was halved from 21.6 um
when the M5 to M8 via stacks were cut to five rows for M6's width rule, which
had raised the VDD drop to 3.16% (run 2026-12-20-signoff-1cef185). The vias from M5 up to M9 use a
cut pitch of 0.114 um because the default via arrays break the kit's cut
spacing above M6. Signals use M2 to M7. M8 and M9 get a resistance of 8.4
and 8.9 ohm per um in the flow, since the platform gives them none.

Clocking of the RAMs
--------------------

The RAM clock pins are taken off the clock tree while it is built and are
hung on the register tree afterwards, ahead of the flops that drive the RAM
inputs, so that the RAMs' 50 ps hold time needs little padding. Each unit
gate that clocks RAMs gets a small tree of its own. A root buffer is placed
at a tap of the gate's tree chosen for a 50 ps lead, branch buffers stay in
the band beside the row, and a leaf buffer stands on the free site nearest
each pair of clock pins. The even banks' clock pins lie at the north edge of
the core, so the channel blockages stop 2.16 um short of that edge to leave
room for the leaves.

The lead that the tree reaches is limited by where the builder puts each
unit gate. The even row's gate comes too late for a 50 ps lead even when the
root takes its output, and the other gates have no tap late enough within
25 um. At the slow corner after the clock tree the leads are the following
(``build/cts/ram_clocks.rpt`` of run signoff-bf05dbd; run
2026-12-20-ram-clock-lead has the first figures, 14 to 18 ps on the even
banks, taken while hold was still repaired at this stage).

=====================  ===========
RAMs                   Lead (ps)
=====================  ===========
even banks             30 to 34
odd banks              68 to 71
tag copy 0             71
tag copy 1             79
eviction buffer        95
=====================  ===========

No hold buffer stands in front of a RAM input in run signoff-bf05dbd, where
the earlier leaf placement needed 495. ``make ram-hold`` counts them on the
final layout and fails above 50.
Until clock tree synthesis, clocks are ideal.

Clock gates and hold
--------------------

The tree builder balances each gate's output tree on its own and treats a
leaf gate as a plain sink of the tree above it, so the flops behind a leaf
gate come one gate and one subtree later than the rest. After global routing,
each leaf gate whose flops come more than 10 ps after the mean arrival of all
flops is tapped from a buffer higher up its own branch, within 60 um, never
above the gate that drives the branch. The leaf gates of the input registers
(the request queues and the fill slots) aim 25 ps before the mean, because
their hold paths start at the mean flop's early arrival with no delay outside
the block and no common clock path to credit.

The scan chains are then stitched again by clock arrival: each chain keeps its
flops and ports, the flops of one leaf net stay together, and the leaf nets
follow each other from the latest to the earliest in steps of 10 ps, the
nearest first within a step. A link therefore never drives a flop that is
clocked much later than its own.

Hold is repaired once, on the global routes, with a 12 ps margin, and the ECO
stage after detailed routing repairs what remains to 13 ps in its own timer.
``make hold-classes`` sorts the hold buffers by the start and end of their
worst path (run 2026-12-21-hold-buffers).

Scan
----

After the floorplan every flop is swapped for the SDFH of its size. SDFH has
only a QN output, so every chain inverts at each flop. The test enable of
every clock gate is tied to ``scan_en``. After global placement the flops are
ordered in a serpentine over 10 um bands and cut into sixteen chains of equal
length, from ``scan_in[k]`` to ``scan_out[k]``. After global routing each
chain is stitched again in the order of its flops' clock arrival (see Clock
gates and hold).
