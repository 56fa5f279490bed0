Nador-L1D integration
=====================

Nador-L1D is a hard block of 213.192 x 167.040 um with its origin at its
lower left corner. You place it once per core, with the core's load/store
unit on its west side and the cluster's L2 on its east side. The block
contains its 19 RAMs, its clock tree, its scan chains and its power grid,
and it is timed as one Liberty cell at each corner.

The block to integrate is the compact derivative, sign-off level
``nador_l1d_compact``, and its views are kept in ``views/compact/``. The
figures below come from its sign-off run signoff-compact-71abe24 and from
the project's own checks on the same layout (GDS ``cc68b947...``), as each
section names. The recorded releases keep the three defects that the
compact derivative fixes, so they are not offered for integration: releases
1.0 and 1.1 (levels ``nador_l1d`` and ``nador_l1d_eco1``, in a die of 225 x
195.12 um), whose views are kept in ``records/`` only as the record of those
releases, and release 2.0, the compact derivative before the fixes.

Compact derivative
------------------

The compact derivative is release 1.1 with the three fixes that the
Nador-L1D specification, section Compact derivative, lists, in a die of
213.192 x 167.040 um (35,612 um2), 18.9% less area per instance than the
225 x 195.12 um of releases 1.0 and 1.1. ``make compact-views`` builds its
GDS, netlists and parasitics in ``build/compact/final/``, and the Nador-L1D
compact floorplan derives the outline.

What stays the same: the ports and their order, the edges of each group,
the function apart from those fixes, the hit latency of four cycles on
every bank, the clock, the modes, the reset, the scan ports, the pin
layers, the supply pins on M9 and the orientation rule (N only). The bus
gates of ECO 1 are in the netlist from synthesis on, so the request and fill
buses may toggle while their valids are low.

What differs: the outline, every pin position, the supply straps, the
timing models, the chain length and polarity, and the power. A level above that was
built for release 1.1 must take the abstract, the constraints and the
models anew.

Views
-----

``make compact-views`` writes every view to ``build/compact/final``. The
abstract, the constraints and the three timing models are also kept in
``views/compact/``. Each of those five files opens with a line that names
the make target and the commit of the sources that it was written from, and
sign-off holds them equal to the views that it rebuilds. The GDS, the routed
DEF, the netlists and the parasitics are not kept, so you take them from
``make compact-views``.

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
folded into their arcs, and with each input of a gate timed on its own, as
sign-off's timer times the block. The RAMs have typical views only and are
derated by 10% in every model. ``make compact-check-model`` times each model
in a top of its own and compares the setup and hold slack of every port with
the routed block at each corner. It fails on any port that differs by more
than 8 ps, because your timer reads each pin's own arcs. On the layout of run
signoff-compact-71abe24 every port agreed within 3.5 ps at all three corners
(run compact-integration-6b22c47).

Placement
---------

Place every instance in orientation N (R0). The block is not symmetric, and
each other orientation breaks a rule of the specification or of the kit.

===========  ===================================================================================
Orientation  Effect
===========  ===================================================================================
FN           The core ports move to the east edge and L2 to the west. The 21 M5 pins on the
             south edge stay on their tracks, but the 14 M7 pins fall off theirs, because the
             die is 213.192 um wide. The VDD straps come 3.2 um west of the VSS straps instead
             of east.
FS           Clock, reset and scan move to the north edge, and the core groups come in the
             reverse order from north to south. Because the die is 167.04 um high, none of the
             720 M4 and M6 pins on the west and east edges lies on its track, and the rows
             leave the row grid.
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
west and east edges and 2.16 um inside its south edge, and the even RAM row
stands 0.72 um inside its north edge.

The abstract obstructs M1 to M9 and the threshold-voltage implant layers
over the whole die, so the level above routes its signals around the block.
Only Pad and the V9 cuts below it are free above the block. Inside, the block
routes its signals on M2 to M7 and uses M1, M2, M5, M8 and M9 for its grid.

Pins
----

All 755 signal pins lie on the die edge, 0.084 um deep on M4 and M5 and
0.069 um deep on M6 and M7. The Nador-L1D interface lists every port, the
Nador-L1D floorplan, section Pins, derives the bands of the edges, and the
Nador-L1D compact floorplan, section Pins, gives their spans in this die.

=====  =========================================  ====  ==================
Edge   Ports                                      Pins  Layers
=====  =========================================  ====  ==================
West   core requests and responses, both ports    384   M4 (221), M6 (163)
East   L2 miss request, fill and write-back       336   M4 (201), M6 (135)
South  clock, reset and scan                      35    M5 (21), M7 (14)
=====  =========================================  ====  ==================

The core groups follow the load/store unit's order from north to south, each
in its own band. The pins of a group may lie anywhere in its band, so take
the order of the bits from the abstract. The positions below come from
``make compact-check-abstract`` (run compact-integration-6b22c47).

=================  ====  ==================  ==================
Group              Pins  Band (y, um)        Pins at (y, um)
=================  ====  ==================  ==================
Port 0 request     120   114.090 to 165.040  114.156 to 165.036
Port 0 response    72    83.520 to 114.090   83.532 to 103.568
Port 1 response    72    52.950 to 83.520    69.392 to 83.472
Port 1 request     120   2.000 to 52.950     2.028 to 52.908
=================  ====  ==================  ==================

The L2 pins lie between y = 51.728 and 102.288 um, between the two bank rows.
The south pins enter through the odd row's pair channels.

=======  ==================  ===================================
Channel  x (um)              Pins
=======  ==================  ===================================
0        65.072 to 72.572    ``scan_in[7:0]``, ``scan_out[7:0]``
1        106.012 to 113.512  ``clk``, ``rst_n``, ``scan_en``
2        146.952 to 154.452  ``scan_in[15:8]``
3        187.892 to 195.392  ``scan_out[15:8]``
=======  ==================  ===================================

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's vertical M9 straps, 1.6 um wide
at a pitch of 10.8 um, from y = 2.151 to 166.329 um.

=====  ======  ================================  ===============
Net    Straps  Left edges (x, um)                From VSS
=====  ======  ================================  ===============
VSS    20      4.28 + 10.8 k, for k = 0 to 19    0
VDD    19      7.48 + 10.8 k, for k = 0 to 18    3.2 um east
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

The sign-off power check of run signoff-compact-71abe24, at the typical
corner with the activity of the testbench's full-load workload, gives the
following figures for one instance. The currents are the power over the
typical supply of 0.70 V.

================  ========  ========
Part              Power     Current
================  ========  ========
Standard cells    10.52 mW  15.0 mA
RAMs              62.32 mW  89.0 mA
Total             72.84 mW  104.1 mA
================  ========  ========

The RAM part is the RAMs' Liberty power and the specification's estimates of
1.2 mW per data bank, 2.5 mW per tag copy and 1.0 mW for the eviction buffer,
so it and the total are estimates. In idle, with the clock running and no
traffic, standard-cell power at TT is 3.5% of full load with the request and
fill buses held and 7.8% with random values on them (``make
idle-power-compact``, run compact-checks-71abe24). The Nador-L1D
specification, section Idle power, says how both are measured.

The static IR drop in the same run is 0.91% on VDD (6.4 mV) and 0.92% on VSS
(6.4 mV), with ideal supplies on the M9 pins, against the specification's 3%
per rail. Both worst points lie at the eviction buffer. The drops of the
levels add, so if the chip holds the same 3%, your grid may drop at most
2.09% (14.6 mV) on VDD and 2.08% (14.6 mV) on VSS between the supply and the
block's pins.

Clock
-----

``clk`` enters on the south edge on M5, at x = 107.148 um, and drives the
block's own tree, so you connect it as a single sink. Its pin capacitance is
12.4 to 12.6 fF in the three models. The RAM clock pins hang on trees of
their own, clocked ahead of the flops that drive the RAM inputs.

Balance your tree against the model's own arcs, the minimum and maximum clock
tree path of ``clk``, which a timing tool takes as the block's latency. The
port budgets count from a reference register near the mean arrival of the
flops, and the model check holds that register's arrival inside the model's
range. Do not balance to a fixed number, because the latency moves with every
layout. The figures below, in ps, come from ``make compact-check-model`` and
``make compact-clock-report`` (run compact-integration-6b22c47).

======  ==============  ================  ==============  ======================  ==============
Corner  Model arcs      Model at its pin  Reference       Flops (mean)            RAM clock pins
======  ==============  ================  ==============  ======================  ==============
SS      211.9 to 332.8  234.4 to 357.7    283.7 to 334.0  303.8 to 371.7 (334.4)  256.4 to 298.5
TT      161.0 to 240.7  174.2 to 255.5    207.2 to 238.7  218.6 to 265.0 (240.7)  189.0 to 221.8
FF      132.2 to 188.7  140.8 to 198.4    160.9 to 186.7  170.2 to 205.1 (187.1)  149.5 to 178.5
======  ==============  ================  ==============  ======================  ==============

The model arcs are the rising-edge values of the three Liberty files at a
20 ps input slew, from the pin and without derates. The model at its pin is
the model check's latency in a top with a BUFx4 driver and the
specification's 5% derates. The reference register's arrival, early to late,
comes from the block's own timing in the model check. The flops and the RAM
clock pins are the late arrivals from the clock report. The last four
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
models in ``make compact-check-model`` (run compact-integration-6b22c47). The
routed block's own timing differs from the models by at most 3.4 ps on any
group. Its hold slacks are 2.5 to 2.8 ps larger than the models' on the input
groups and 2.1 to 2.4 ps smaller on the output groups.

======================  ======  ========  =======  ========  =======  ========  =======
Group                   Budget  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======================  ======  ========  =======  ========  =======  ========  =======
Core requests (in)      445     113.1     18.6     266.4     18.3     349.3     11.0
Core responses (out)    445     218.5     123.6    347.1     83.6     424.8     62.0
L2 inputs               555     58.5      31.6     196.9     20.5     270.6     11.4
L2 outputs              555     169.3     106.0    282.3     70.8     347.6     52.1
Reset and scan          555     154.5     23.5     265.3     20.7     321.8     13.1
======================  ======  ========  =======  ========  =======  ========  =======

Core responses include the two ``ready`` outputs. Reset and scan are
``rst_n``, ``scan_in`` and ``scan_out`` in functional mode. ``scan_en`` is
held at 0 in this mode, and address bits [2:0] of both request ports are
unread. The L2 and core request inputs have the least hold margin at FF,
about 11 ps, and the load/store unit abuts the block, so check hold at the
boundary flat, or with the model, once your tree is built.

The models and this table use the layout tool's extraction. On some internal
scan paths it reads up to 5.8 ps more hold slack than sign-off's extraction
(run 2026-12-22-compact-first-layout), and the timing ECO and sign-off use
the latter.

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
the shift mode, where sign-off found 6.45 ns of setup slack at SS in run
signoff-compact-71abe24.

``scan_en`` is timed in the shift mode like any other input, so your test
program can change it with the clock running. Change it no earlier than a
rising edge of ``clk`` and no later than 3 ns after that edge, both counted
at the reference register as in the section Boundary timing. The next rising
edge must come at least 10 ns after the edge that the change follows.
At-speed capture edges can therefore start 10 ns after the last shift edge,
and shifting can resume 10 ns after the last capture edge. The functional
mode times the capture edges themselves with ``scan_en`` low.

Sign-off run signoff-compact-71abe24 found the following worst slack on the
paths from ``scan_en`` to the scan enables of the 10,272 flops and the test
enables of the 1,204 clock gates.

======  =============  ===================  ============  ==================
Corner  Setup, flops   Setup, clock gates   Hold, flops   Hold, clock gates
======  =============  ===================  ============  ==================
SS      6.592 ns       6.525 ns             25.5 ps       134.2 ps
TT      6.691 ns       6.652 ns             19.7 ps       97.3 ps
FF      6.745 ns       6.720 ns             22.2 ps       80.3 ps
======  =============  ===================  ============  ==================

Connect the sixteen chains from ``scan_in[k]`` to ``scan_out[k]``. Each
chain has 642 flops (``make compact-scan-shift``, run
compact-checks-71abe24). Every flop inverts, because the SDFH scan flop has
only a QN output, and each chain also holds an even number of inverters
(0 to 22). The value at ``scan_out[k]`` is therefore the bit shifted in at
``scan_in[k]`` 642 cycles before, not its complement as in release 1.1.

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
