Nador-L1D integration
=====================

Nador-L1D is a hard block of 225 x 195.12 um that you place once per core.
It contains its own 19 RAMs, clock tree and power grid, and it is timed as one
Liberty cell at each corner. This note lists the views that the flow hands
over, how the clock, reset and supplies are to be connected, and what the
views leave out.

Views
-----

``make views`` builds the views from the routed database. They are written to
``build/final``:

========================  ==========================  ==============================================
View                      File                        Notes
========================  ==========================  ==============================================
Layout                    ``nador_l1d.gds``           standard cells merged, RAMs empty (see below)
Routed DEF                ``nador_l1d.def``           the database that sign-off reads
Abstract                  ``nador_l1d.lef``           pins on their edges, every layer blocked
Netlist                   ``nador_l1d.v``             flat, with fill and taps
Netlist with supplies     ``nador_l1d_pg.v``          without fill, decap and taps
Parasitics                ``nador_l1d.spef``          one extraction, the kit has a single RC set
Constraints               ``nador_l1d.sdc``           mode func, port delays against the built tree
Timing model, SS          ``nador_l1d_slow.lib``      slow corner, 0.63 V, 100 C
Timing model, TT          ``nador_l1d_typical.lib``   typical corner
Timing model, FF          ``nador_l1d_fast.lib``      fast corner
========================  ==========================  ==============================================

Each timing model is written in a session that has only its own corner
loaded, so the fast model cannot take slow delays. The RAMs have typical
views only, derated by 10% in every model.

The following views do not exist:

- A layout of the RAMs. The kit ships no GDS for ``fakeram_256x64``,
  ``fakeram7_64x256`` and ``fakeregfile_64x64``, so their cells are empty in
  the GDS and sign-off treats them as black boxes with the pins of their LEF.
- A timing model of the shift mode. The scan ports are timed only in the
  block's own sign-off.

The abstract and the DEF use the die as the floorplan placed it, with its
lower left corner at (0.036, 0.180) um, so that the core edges fall on the
RAMs' M4 track grid. The LEF gives ``SIZE 225.036 BY 195.3`` from the origin.
Place the block on that origin, or move the die to (0, 0) before the level
above reads it.

Pins and order
--------------

The pin order of the core ports is that of the load/store unit, from north to
south on the west edge: port 0 request, port 0 response, port 1 response,
port 1 request. The L2 channels take the east edge between the bank rows, and
the clock, reset and scan ports take the south edge. The floorplan
document, section Pins, gives the bands and layers, and the interface
document gives every port.

Clock
-----

``clk`` enters on the south edge and drives the block's own tree, so you
connect it as a single sink. The tree was built with the RAM clock pins on
trees of their own, clocked ahead of the flops that drive them. The timing
model carries the latency to the registers. In run ``signoff-f6da2ee`` the
flops' clock insertion delay runs from 362 to 417 ps at SS, from 262 to
300 ps at TT and from 205 to 232 ps at FF, and the RAM clock pins' from 286
to 362 ps at SS (``make clock-report``, late derate included). Balance
the top-level clock to the model, not to a fixed number, because the block's
latency moves with every layout.

The models are written without the SDC's driving cells, so that no driver
delay on the clock port is folded into the arcs. Written with and without
them, the fast model of the same routed database came out byte-identical.
The block's worst hold slack is only about 5 ps, so check hold at the
boundary flat once the level above is placed.

Reset and scan
--------------

``rst_n`` is synchronous and active low. It must meet the same 555 ps input
budget as the L2 inputs. ``scan_en`` must be held low in functional mode.
Each of the sixteen chains runs from ``scan_in[k]`` to ``scan_out[k]`` and
inverts at every flop.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's M9 straps, 1.6 um wide at a
10.8 um pitch. The block uses M2 to M7 for signals and M8 and M9 for its
grid. The abstract blocks every layer from M1 to M9 over the whole die, so
the level above routes around the block and joins its supplies on M9 or from
above.
