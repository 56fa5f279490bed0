Nador-L1D integration
=====================

Nador-L1D is a hard block of 225 x 195.12 um with its origin at its lower
left corner. You place it once per core, with the core's load/store unit on
its west side and the cluster's L2 on its east side. The block contains its 19
RAMs, its clock tree, its scan chains and its power grid, and it is timed as
one Liberty cell at each corner. Release 1.1 is release 1.0 with ECO 1, and
its views are kept in ``views/``; the README's section Releases says which
commit each release is. The section Release 1.1 describes it. The figures of the other sections come from run
signoff-bf05dbd of release 1.0, whose views are kept in ``views/1.0/``, and
ECO 1 leaves them as they are unless that section says otherwise. The
section Compact derivative describes the smaller derivative of release 1.1
and what differs in it.

Release 1.1
-----------

ECO 1 holds each request bus at zero while its valid is low, and the fill bus
while ``l2_fill_valid`` is low. A load/store unit or an L2 that leaves its
buses toggling while valid is low then costs the block little power: idle
standard-cell power with random buses fell from 19.6% to 4.8% of full load
(Nador-L1D specification, section Idle power). Nothing changes at the
ports. The block takes a request or a fill beat only with its valid, and the
gates pass the bus unchanged then (Nador-L1D design review, row 20).

The change was made on the routed database of release 1.0. 365 AND gates
sit right behind the first buffer of each bus input, and 35 buffers drive
their enables from the three valids. No cell of release 1.0 moved or
changed, and sign-off's frozen check found the clock tree, pins and outline
unchanged. The orientation rules, the placement steps, the halo, the supply grid, the clock pin, the scan
chains and the reset are those of release 1.0. The abstract and the
constraints view are the same files as release 1.0's below their first
line. Only the three timing models are new, and you should replace the
release 1.0 models with them.

The boundary timing of release 1.1 is below, from ``make eco1-check-model``
on the ECO 1 layout (run 2026-12-21-model-joint-inputs), in the form of the
table in the section Boundary timing. Each enable reaches its gates through
two buffers, so the request inputs lost setup margin at SS and gained some
hold margin.

======================  ======  ========  =======  ========  =======  ========  =======
Group                   Budget  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======================  ======  ========  =======  ========  =======  ========  =======
Core requests (in)      445     46.6      29.0     219.9     25.2     312.6     18.7
Core responses (out)    445     199.4     122.9    337.6     84.1     420.0     63.6
L2 inputs               555     61.0      41.2     203.2     28.7     278.3     15.8
L2 outputs              555     172.2     98.7     282.4     66.8     348.7     50.9
Reset and scan          555     92.4      35.5     221.1     27.9     291.7     17.6
======================  ======  ========  =======  ========  =======  ========  =======

The release 1.1 models are written with each input of a gate timed on its
own, as sign-off's timer times the block, and the model check finds them
within 4.1 ps of the routed block on every port at all three corners. The
layout tool that writes the models by default times inputs of a gate that
carry one signal as switching together, which makes some AND-OR cells
faster on the early side. The release 1.0 models were written that way, and
their hold arcs ask more than the block needs on six inputs (run
2026-12-21-model-timers, at SS):

========================  ==========  =============
Input                     Data edge   Excess at SS
========================  ==========  =============
``core_req1_addr[4]``     fall        8.1 ps
``core_req1_valid``       rise        8.9 ps
``l2_fill_valid``         rise, fall  7.4 ps
``core_req0_valid``       rise        4.2 ps
``l2_wb_ready``           fall        3.3 ps
========================  ==========  =============

Those release 1.0 figures err on the safe side: they can only cost you hold
buffers that the block does not need, on these inputs and by these amounts.
With the release 1.1 models that excess is gone: the L2 inputs read 41.2 ps
of hold at SS, where ECO 1 models written with the layout tool's default
read 33.8 ps.

Compact derivative
------------------

The compact derivative is release 1.1 with the three fixes that the
Nador-L1D specification, section Compact derivative, lists, in a die of
213.192 x 167.040 um (35,612 um2), 18.9% less area per instance than the
225 x 195.12 um of releases 1.0 and 1.1. Its views are kept in ``views/compact/``, and ``make
compact-views`` builds its GDS, netlists and parasitics in
``build/compact/final/``. The Nador-L1D compact floorplan derives the
outline.

What stays the same: the ports and their order, the edges of each group,
the function apart from those fixes, the hit latency of four cycles on
every bank, the clock, the modes, the reset, the scan ports and chains, the pin layers, the
supply pins on M9 and the orientation rule (N only). The bus gates of ECO 1
are in the netlist from synthesis on, so the request and fill buses may
toggle while their valids are low.

What differs: the outline, every pin position, the timing models and the
power. The pins lie in these spans of the compact die, from its lower left
corner:

=================  ====  ==================================  ==========
Group              Pins  Span                                Layers
=================  ====  ==================================  ==========
Port 0 request     120   west, y 114.156 to 165.036 um       M4, M6
Port 0 response    72    west, y 83.532 to 100.428 um        M4, M6
Port 1 response    72    west, y 68.076 to 83.472 um         M4, M6
Port 1 request     120   west, y 2.028 to 52.908 um          M4, M6
L2 channels        336   east, y 54.156 to 100.524 um        M4, M6
Clock and reset    3     south, x 107.024 to 107.148 um      M5, M7
Scan               32    south, x 66.156 to 191.820 um       M5, M7
=================  ====  ==================================  ==========

The M9 supply straps keep the 10.8 um pitch and 1.6 um width of release
1.0, 39 straps across the die.

Standard-cell power at TT on the routed compact layout (``make
idle-power-compact``, commit 84b8208) is 10.10 mW at full load, against
10.44 mW in release 1.1 and 10.82 mW in release 1.0, 3.3% of it in idle
with held buses and 8.5% with random buses (release 1.1: 3.4% and 4.8%).
The random-bus figure is higher than release 1.1's because an idle bus
still toggles its input buffer and the wire to its gate, which stands with
the logic rather than beside the pin.

The boundary timing of the compact layout, from ``make compact-check-model``
on the final layout of commit 84b8208, in ps of slack against the budgets
(section Boundary timing):

======================  ======  ========  =======  ========  =======  ========  =======
Group                   Budget  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======================  ======  ========  =======  ========  =======  ========  =======
Core requests (in)      445     98.2      23.9     255.8     16.6     342.2     12.0
Core responses (out)    445     207.7     105.0    341.4     69.4     420.2     48.4
L2 inputs               555     38.9      29.5     181.6     19.0     259.2     11.5
L2 outputs              555     169.2     105.0    284.4     71.0     349.4     51.5
Reset and scan          555     109.8     39.9     233.1     27.8     294.8     21.8
======================  ======  ========  =======  ========  =======  ========  =======

Note that the core requests have more setup margin than in release 1.1
(46.6 ps at SS), because their bus gates were placed with the logic and
not driven through an enable tree along the edge, and the L2 inputs have
less (61.0 ps), because ``l2_req_ready`` reaches the miss table across a
narrower center band. The models are written with each gate input timed
on its own, as release 1.1's, and agree with the routed block within
3.7 ps on every port at all three corners. They, the model check and the
table above use the layout tool's extraction, whose hold slacks on some
internal scan paths read up to 5.8 ps more than sign-off's extraction
(run 2026-12-22-compact-first-layout); the timing ECO and sign-off use the
latter.

Views
-----

``make views`` writes every view to ``build/final``. The abstract, the
constraints and the three timing models are also kept in ``views/``. Each of
those five files opens with a line that names the make target and the commit
of the sources that it was written from, and sign-off holds them equal to the
views that it rebuilds. The GDS, the routed DEF, the netlists and the
parasitics are not kept, so you take them from ``make views``.

======================  ==========================  ======  ===============================================
View                    File                        Kept    Notes
======================  ==========================  ======  ===============================================
Layout                  ``nador_l1d.gds``           no      standard cells merged, RAM cells empty
Routed DEF              ``nador_l1d.def``           no      the database that sign-off reads
Abstract                ``nador_l1d.lef``           yes     pins on their edges, M1 to M9 obstructed
Netlist                 ``nador_l1d.v``             no      flat, with fill and taps
Netlist with supplies   ``nador_l1d_pg.v``          no      without fill, decap and taps
Parasitics              ``nador_l1d.spef``          no      one extraction, the kit has a single RC set
Constraints             ``nador_l1d.sdc``           yes     mode func, port budgets against the built tree
Timing model, SS        ``nador_l1d_slow.lib``      yes     slow corner, 0.63 V, 100 C
Timing model, TT        ``nador_l1d_typical.lib``   yes     typical corner, 0.70 V, 25 C
Timing model, FF        ``nador_l1d_fast.lib``      yes     fast corner, 0.77 V, 0 C
======================  ==========================  ======  ===============================================

Each timing model is written in a session that has only its own corner
loaded, so the fast model cannot take slow delays. The models are written
without the SDC's driving cells, so no driver delay on the clock port is
folded into their arcs. The RAMs have typical views only and are derated by
10% in every model. ``make check-model`` times each model in a top of its own
and compares the setup and hold slack of every port with the routed block at
each corner. It fails on any port that differs by more than 8 ps, because
your timer reads each pin's own arcs. In run signoff-bf05dbd the worst
slacks of every group agreed within 3.3 ps at every corner. Two inputs
differ more, so the check fails on the release 1.0 models. They give
``core_req1_addr[4]`` 11 to 13 ps less hold slack than the block (run
signoff-bf05dbd) and ``l2_fill_valid`` 10.5 ps less at SS (run
2026-12-21-eco1-own-checks). Both err on the safe side. That is the layout
tool's joint-input reading, which the section Release 1.1 describes. The
release 1.1 models are written without it.

Placement
---------

Place every instance in orientation N (R0). The block is not symmetric, and
each other orientation breaks a rule of the specification or of the kit.

===========  ===================================================================================
Orientation  Effect
===========  ===================================================================================
FN           The core ports move to the east edge and L2 to the west. Because the die is
             225 um wide, the M5 and M7 pins on the south edge can no longer all lie on their
             tracks (the 15 M7 pins fall off), and the rows leave the site grid. The VDD
             straps come 3.2 um west of the VSS straps instead of east.
FS           Clock, reset and scan move to the north edge, and the core groups come in the
             reverse order from north to south. Because the die is 195.12 um high, the M4 and
             M6 pins can no longer all lie on their tracks (the 284 M6 pins fall off), and the
             rows leave the row grid.
S            Both of the above.
Rotated      The rows, the pin layers and the vertical M9 straps turn by 90 degrees, against
             the kit's fixed directions.
===========  ===================================================================================

A core whose L1D must face the other way needs a layout of the block for that
side.

Put the lower left corner of each instance at a multiple of 1.728 um in x and
8.64 um in y from the origin of the level above, where the kit's routing
tracks, sites and rows start. These are the least steps that keep the pins on
their tracks (0.048 um on M4 and M5, 0.064 um on M6 and M7) and the block's
rows on the 0.054 um site grid and the 0.270 um row grid, as they are from the
block's own origin. The block's rows start at (1.08, 2.16) um.

Keep a placement halo of 1.5 um around the block, and cut your rows there.
The block keeps the same distance between its own rows and its RAMs, whose
pins are also on M4 at their edges. The block's rows stop 1.08 um inside its
west edge, 1.008 um inside its east edge and 2.16 um inside its south edge,
and the even RAM row stands 0.72 um inside its north edge.

The abstract obstructs M1 to M9 and the threshold-voltage implant layers
over the whole die, so the level above routes its signals around the block.
Only Pad and the V9 cuts below it are free above the block. Inside, the block
routes its signals on M2 to M7 and uses M1, M2, M5, M8 and M9 for its grid.

Pins
----

All 755 signal pins lie on the die edge, 0.084 um deep on M4 and M5 and
0.069 um deep on M6 and M7. The Nador-L1D interface lists every port, and the
Nador-L1D floorplan, section Pins, derives the bands of the edges.

=====  =========================================  ====  ==================
Edge   Ports                                      Pins  Layers
=====  =========================================  ====  ==================
West   core requests and responses, both ports    384   M4 (230), M6 (154)
East   L2 miss request, fill and write-back       336   M4 (206), M6 (130)
South  clock, reset and scan                      35    M5 (20), M7 (15)
=====  =========================================  ====  ==================

The core groups follow the load/store unit's order from north to south, each
in its own band. The pins of a group may lie anywhere in its band, so take
the order of the bits from the abstract. The positions below come from
``make check-abstract`` in run signoff-bf05dbd.

=================  ====  ==================  ==================
Group              Pins  Band (y, um)        Pins at (y, um)
=================  ====  ==================  ==================
Port 0 request     120   133.395 to 193.120  133.452 to 139.980
Port 0 response    72    97.560 to 133.395   97.644 to 111.468
Port 1 response    72    61.725 to 97.560    68.172 to 97.552
Port 1 request     120   2.000 to 61.725     2.028 to 61.712
=================  ====  ==================  ==================

The L2 pins lie between y = 70.572 and 118.544 um, between the two bank rows.
The south pins enter through the odd row's pair channels.

=======  ==================  ===================================
Channel  x (um)              Pins
=======  ==================  ===================================
0        66.952 to 76.952    ``scan_in[7:0]``, ``scan_out[7:0]``
1        110.392 to 120.392  ``clk``, ``rst_n``, ``scan_en``
2        153.832 to 163.832  ``scan_in[15:8]``
3        197.272 to 207.272  ``scan_out[15:8]``
=======  ==================  ===================================

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's vertical M9 straps, 1.6 um wide
at a pitch of 10.8 um, from y = 2.151 to 194.409 um.

=====  ======  ================================  ===============
Net    Straps  Left edges (x, um)                From VSS
=====  ======  ================================  ===============
VSS    21      4.28 + 10.8 k, for k = 0 to 20    0
VDD    20      7.48 + 10.8 k, for k = 0 to 19    3.2 um east
=====  ======  ================================  ===============

Join them from above, with straps on Pad and V9 cuts onto the pins, or lay
M9 straps of the same width, pitch and offset on them. Note that the abstract
obstructs M9 outside the pins right up to the die edge, also in the strips
between the ends of the straps and the edge (2.151 um at the south edge and
0.711 um at the north edge), although the block draws no M9 there. An M9
strap that enters the block from outside therefore crosses the obstruction,
and your router will report it. With the M9 straps of one regular grid, the
four instances must stand at x positions that differ by multiples of 43.2 um,
the least step that keeps both the 1.728 um placement step and the strap
pitch.

The sign-off power check of run signoff-bf05dbd, at the typical corner with the
activity of the testbench's full-load workload, gives the following figures
for one instance. The currents are the power over the typical supply of
0.70 V.

================  ========  ========
Part              Power     Current
================  ========  ========
Standard cells    11.15 mW  15.9 mA
RAMs              62.36 mW  89.1 mA
Total             73.50 mW  105.0 mA
================  ========  ========

The RAM part is the RAMs' Liberty power and the specification's estimates of
1.2 mW per data bank, 2.5 mW per tag copy and 1.0 mW for the eviction buffer,
so it and the total are estimates. The Nador-L1D specification, section Idle
power, gives the block's power in idle.

The static IR drop in the same run is 1.60% on VDD (11.2 mV) and 1.65% on VSS
(11.5 mV), with ideal supplies on the M9 pins, against the specification's 3%
per rail. Both worst points lie at the eviction buffer. The drops of the
levels add, so if the chip holds the same 3%, your grid may drop at most
1.39% (9.7 mV) on VDD and 1.35% (9.4 mV) on VSS between the supply and the
block's pins.

Clock
-----

``clk`` enters on the south edge on M5, at x = 111.564 um, and drives the
block's own tree, so you connect it as a single sink. Its pin capacitance is
12.5 to 12.6 fF in the three models. The RAM clock pins hang on trees of
their own, clocked ahead of the flops that drive the RAM inputs.

Balance your tree against the model's own arcs, the minimum and maximum clock
tree path of ``clk``, which a timing tool takes as the block's latency. The
port budgets count from a reference register near the mean arrival of the
flops, and the model check holds that register's arrival inside the model's
range. Do not balance to a fixed number, because the latency moves with every
layout. The figures of run signoff-bf05dbd are the following, in ps.

======  ==============  ================  ==============  ======================  ==============
Corner  Model arcs      Model at its pin  Reference       Flops (mean)            RAM clock pins
======  ==============  ================  ==============  ======================  ==============
SS      218.0 to 383.6  241.2 to 409.0    306.1 to 358.4  329.9 to 425.2 (359.3)  266.5 to 314.2
TT      167.1 to 276.0  180.7 to 291.2    222.0 to 258.0  236.6 to 302.1 (258.8)  197.7 to 232.5
FF      137.8 to 214.4  146.8 to 224.4    173.2 to 201.0  181.7 to 232.2 (201.2)  157.2 to 186.1
======  ==============  ================  ==============  ======================  ==============

The model arcs are the rising-edge values of the three Liberty files at a
20 ps input slew, from the pin and without derates. The model at its pin is
the model check's latency in a top with a BUFx4 driver and the
specification's 5% derates. The reference register's arrival, early to late,
comes from the block's own timing in the model check. The flops and the RAM
clock pins are the late arrivals from ``make clock-report``. The last four
columns include the BUFx4 driver into the pin.

Boundary timing
---------------

The constraints count every port delay from the clock arrival at the
reference register. Each input must arrive no later than its budget after
that edge and must not change before the edge (a minimum delay of 0). Outputs
are timed the same way. The level above gets the budget of each output before
the next edge and needs no hold time after it. The table gives the worst
slack of each group on the block's side, in ps, with the specification's
uncertainty (33 ps setup, 8 ps hold) and 5% derates. It comes from the timing
models in ``make check-model`` of run signoff-bf05dbd. The routed block's own
timing differs from the models by at most 4.1 ps on any group. Its hold
slacks are 2.5 to 3.1 ps larger than the models' on the input groups and
2.5 to 2.7 ps smaller on the output groups.

======================  ======  ========  =======  ========  =======  ========  =======
Group                   Budget  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======================  ======  ========  =======  ========  =======  ========  =======
Core requests (in)      445     104.6     12.8     258.0     13.9     340.1     11.6
Core responses (out)    445     199.4     122.9    338.4     84.9     418.8     62.5
L2 inputs               555     65.1      25.5     206.6     17.2     280.4     10.8
L2 outputs              555     172.5     98.5     283.5     67.6     347.7     49.7
Reset and scan          555     92.4      35.4     220.2     27.1     292.8     18.8
======================  ======  ========  =======  ========  =======  ========  =======

Core responses include the two ``ready`` outputs. Reset and scan are
``rst_n``, ``scan_in`` and ``scan_out`` in functional mode. ``scan_en`` is
held at 0 and not timed, and address bits [2:0] of both request ports are
unread. The L2 and core request inputs have the least hold margin at FF,
about 11 to 12 ps, and the load/store unit abuts the block, so check hold at
the boundary flat, or with the model, once your tree is built.

Reset and scan
--------------

``rst_n`` is synchronous and active low, and has the same 555 ps input
budget as the L2 inputs. The first edge that samples it low is a reset edge
for the cache, the load/store unit and L2 alike, so reset all three together.
The Nador-L1D interface, section Reset, gives what the ports do until the
cache is ready again.

Keep ``scan_en`` low in functional mode. The test enables of the clock gates
and the scan enables of the flops follow it. Shift at 100 MHz (10 ns) with
``scan_en`` high, within the specification's 3 ns input and output budgets of
the shift mode, where sign-off found 6.44 ns of setup slack at SS in run
signoff-bf05dbd.

``scan_en`` is timed in the shift mode like any other input, on all three
levels, so your test program can change it with the clock running.
Change it no earlier than a rising edge of ``clk`` and no later than 3 ns
after that edge, both counted at the reference register as in the section
Boundary timing. The next rising edge must come at least 10 ns after the
edge that the change follows. At-speed capture edges can therefore start
10 ns after the last shift edge, and shifting can resume 10 ns after the
last capture edge. The functional mode times the capture edges themselves
with ``scan_en`` low.

Sign-off run signoff-compact-71abe24 found the following worst slack on the
compact layout's paths from ``scan_en`` to the scan enables of its 10,272
flops and the test enables of its 1,204 clock gates. On the layouts of
releases 1.0 and 1.1 the same paths have at least 6.485 ns of setup slack
and 29.4 ps of hold slack at every corner (runs signoff-v10-f51eeb7 and signoff-eco1-f51eeb7).

======  =============  ===================  ============  ==================
Corner  Setup, flops   Setup, clock gates   Hold, flops   Hold, clock gates
======  =============  ===================  ============  ==================
SS      6.592 ns       6.525 ns             25.5 ps       134.2 ps
TT      6.691 ns       6.652 ns             19.7 ps       97.3 ps
FF      6.745 ns       6.720 ns             22.2 ps       80.3 ps
======  =============  ===================  ============  ==================

Connect the sixteen chains from ``scan_in[k]`` to ``scan_out[k]``. Each
chain has 641 flops (10,256 in all, scan shift check of run signoff-bf05dbd), and
every flop inverts, because the SDFH scan flop has only a QN output. The
value at ``scan_out[k]`` is therefore the complement of the bit shifted in at
``scan_in[k]`` 641 cycles before.

What the views leave out
------------------------

- A layout of the RAMs. The kit ships no GDS for ``fakeram_256x64``,
  ``fakeram7_64x256`` and ``fakeregfile_64x64``, so their cells are empty in
  the GDS, and sign-off treats them as black boxes with the pins of their
  LEF. Your DRC and LVS see no more of them.
- A timing model of the shift mode. The scan ports are timed in shift only
  in the block's own sign-off, and the constraints view is mode func.
- Real RAM figures. The RAMs have typical views only, so their timing is
  derated by 10% at every corner and their power rests on the
  specification's estimates. Every figure that includes them, the timing
  models and the supply current and IR drop among them, is an estimate.
- Antenna data. The kit has no antenna rules, so the abstract carries none.
- The paths inside the block. The models carry the port arcs, the clock
  latency, the minimum period and the pulse width of ``clk``, and the model
  check compares the port arcs only.
