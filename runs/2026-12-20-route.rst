First routed design and sign-off
================================

The clock tree database of run ``2026-12-20-clock-tree`` (try 4) was routed
with ``flow/route.tcl``, written out with ``flow/final.tcl``, streamed with
``flow/gds.py`` and given to the full sign-off run (``signoff run
signoff/nador_l1d.toml -j 6 --out build/signoff/full``, flow of commit
3717012). The placed database is that of 15:20 UTC in ``build/place``, whose
netlist was synthesized at 15:20 from the RTL working tree of then (placed
WNS -15.0 ps, 52,365 cells). Every layout step used 6 threads.

Routing
-------

Global routing on M2 to M7 ended without overflow after four extra rounds.
The use of the layers is low (15.7% over all), and the tightest spot lies on
the west edge beside the port 1 request pins::

    [INFO GRT-9038] Overflow of the first routes: 9027 tracks on 1494 gcell edges, 1494 edges short of tracks.
    [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 5 edges short of tracks.
    [INFO GRT-9011] Tightest area (12.6, 33.2) (14.9, 35.5) um: 116% of what detailed routing can fill; 0.9% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 787729 um

Repair on the global routes added 1,829 hold buffers, because the wires are
longer there than in the placement estimate. ``check_antennas`` found nothing,
as the kit has no antenna rules. Detailed routing converged in its sixth
pass (6,874, 1,755, 752, 255, 145, then 0 violations) in 28 s. Fill took
94,357 decap and filler cells of all three threshold voltages, and a check of
the router's rules with the fill in place found no violation.

The first full sign-off run stopped in its netlist checks, because the RAM
clock buffers and their nets had the same names (``ram_clock_buffer_1``),
which Verilog does not allow::

    ERROR: Cannot add cell `\ram_clock_buffer_1' because a signal with the same name was already created

The nets are now named ``ram_clock_buffer_N_net``, and the run was made again
from the clock tree.

Results
-------

================================  ===================  ======================
Figure                            Flow (extracted)     Sign-off
================================  ===================  ======================
Setup WNS, func, SS               +15.1 ps             +24.3 ps
Setup WNS, func, TT               \                    +196.0 ps
Setup WNS, func, FF               \                    +261.0 ps
Hold, func, SS / TT / FF          \ / \ / +6.0 ps      +11.7 / +11.4 / +7.1 ps
Setup WNS, shift, SS              \                    +6.39 ns
Global overflow                   0                    \
Router violations                 0                    0 (routing passed)
DRC markers                       \                    155 of M6.W.2 in 92 of 460 windows
Cells (no fill, taps or RAMs)     61,418               \
Area (cells and RAMs)             23,817 um2           \
SLVT share of the logic           17.2%                \
================================  ===================  ======================

Clock latency on the extracted wires of the flow (``report_clock_latency``,
RAM pins included, derates included) runs from 186.1 to 384.6 ps at SS and
from 115.6 to 215.8 ps at FF.

The routed design has 9,053 more cells than the placed one: 1,843 tree
buffers, 17 RAM clock buffers, 1,742 setup buffers and 7,084 hold buffers,
less 1,633 buffers that setup repair removed.

Sign-off verdict
----------------

The verdict was ``SIGNOFF FAIL``. These checks passed: lock, placement, size,
design, grid, equiv, crossings, lvs, parasitics, electrical, slack, corners,
power, routing, ir, gatesim and goals. These failed:

- ``drc``: rule M6.W.2 (largest vertical width of M6, 640 nm), 155 markers
  in the 92 windows checked, all at the edges of the M8 straps and 5.4 um
  apart, which is the M5 strap pitch. They are the M6 pads of the power
  grid's M5 to M8 via stacks: ``VIA56_14_1_114_114`` has an M6 rectangle of
  0.046 x 1.536 um, 14 cuts tall under the 1.6 um M8 strap. The fix is in the
  power grid script (fewer cut rows on that connection, or M6 and M7 straps
  between M5 and M8), not in routing.
- ``structure``: ``core_req0_addr[2:0]`` and ``core_req1_addr[2:0]`` are not
  read. The interface ignores these bits, so they need an entry in the
  sign-off configuration with that reason.
- ``rtl``: 155 registers' next states differ from the RTL, among them
  ``u_evict.copy_active`` and ``u_evict.copy_word``. The RTL had changed after
  the netlist of 15:20 was synthesized (``rtl/nador_evict.sv`` and two
  other files were edited in the working tree), so the layout is of an older
  RTL.
- ``mutants``: the workload test fails on the RTL as it stood during the
  run (a watchdog at cycle 20096), which is an RTL matter.
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions``: not judged. They
  share one OpenROAD session a mode at SS, which had not finished after 60
  minutes (the time-out with ``patience = 3``)::

      ERROR clocks       0 of 1 items passed, 4483 s
              error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

  Its output showed it tracing the paths of each port in turn, at about
  12 to 40 ports a minute, with 747 ports to trace twice. The port skew of
  the registers on port paths is therefore not judged. A session outside
  the flow, reading the routed database with the slow or fast libraries
  alone, put the port registers at most 35.5 ps after the mean register
  arrival at SS (``u_port0.entry_data[1][63]``, behind a leaf gate and two
  buffers) and 17.1 ps at FF. That session is not part of the project, so
  the figure is an estimate.
- ``record``: ``runs/signoff.csv`` had no row yet.

Two ideas for the port registers were judged on the global and detailed
routes and not kept:

==============================================  ============  ==========  ==========
Try (SS, extracted in the flow)                 Port reg max  Hold (FF)   RAM lead
==============================================  ============  ==========  ==========
Committed flow (clock on M2 to M7)              +35.5 ps      +6.0 ps     rows 8..25, tags 14, 85
Late port registers moved one stage up          +40.5 ps      +0.6 ps     \
Clock wires on M4 to M7 only                    +31.6 ps      +7.3 ps     rows 0..18, tags -30, 61
==============================================  ============  ==========  ==========

Moving 1,762 port registers to their leaf buffers' inputs loaded those nets
and made them later still. Routing the clock on M4 to M7 took 20 ps off the
register latency, but the RAM trees did not follow, so tag copy 0 was then
clocked 30 ps after its flops. Neither brings them within 30 ps, so neither was kept.

The picture ``2026-12-20-route.png`` is drawn by ``make route-picture`` from
this run's DEF, with the grid and the fill hidden. The port logic along the
west edge is where the routing is densest.

Run time and memory
-------------------

The layout stages took 29 s (clock tree), 34 s (routing), 18 s (final views)
and 12 s (GDS), with at most 1.9 GB. The sign-off run took 1 h 15 min with
``-j 6`` and 10.5 GB in its largest process, while other jobs shared the machine. Its
time was set by the SS timing audit described above.

Not checked
-----------

DRC ran on 92 of the 460 windows, as the deck does on a die of this size, so
the M6.W.2 count of the whole die is not known (about five times 155 if the
windows are typical). The RAMs have no layout, so DRC and LVS see them as
black boxes, and every path through them is an estimate on typical-only
views.
