Clock tree and the RAM clocks
=============================

The first clock tree was built on the placed database of 15:20 UTC
(``build/place``, 52,365 cells and 5,798 taps, placed WNS -15.0 ps at SS with
ideal clocks) with ``flow/cts.tcl``. The tree follows the netlist's gating:
nine unit gates and six small leaf gates hang on ``clk``, and 1,152 leaf gates
hang below the unit gates. The builder made no copies of gates
(``-no_gate_clones``), and its skew is bounded at 30 ps. Clock wires are
estimated on M5. Repair ran with the slow and fast libraries loaded, setup
first, then hold with a 5 ps margin. Every run used 6 threads.

The tree itself came out the same in every try::

    [INFO CTS-0010]  Clock net "clk" has 10202 sinks.
    [INFO CTS-0018]     Created 1843 clock buffers.
    [INFO CTS-0901]  Latency 324.2 - 348.1 ps, skew 24.0 ps, largest slew at a register 33.4 ps, wire 25407 um
    [WARNING CTS-0928] By the timer the registers of clk lie 79.7 ps apart, over all ways and edges, derates included.

The 79.7 ps includes the 5% early and late derates on the unshared part of
the tree.

RAM clocks
----------

The RAM clock pins are taken off their unit gates before the tree is built.
Four ways of hanging them back on were tried. The lead is the mean clock
arrival of the flops that drive a RAM's inputs minus the arrival at the RAM
clock pin, at SS on estimated wires. The aim is 50 ps.

1. Each pin joined the net of its gate's tree whose arrival was nearest the
   aim. The nets picked for the even row run from the center band to the
   north edge, and the RAM pins added long wires to them. The even banks were
   clocked up to 191 ps late, and repair ended at -11 ps.
2. Each pin got a BUFx4 of its own, fed from a tree net. The even row chose
   the gate's own output, so its wires hung on an ICGx1, and the row lagged
   by 187 to 236 ps. The odd row's flops arrived 72 ps after the PLRU's at
   the fast corner, because their gate's first tree net had been loaded with
   eight long wires, and hold at the fast corner fell to -67 ps on scan
   links into that row.
3. Each gate got a separate RAM tree: a BUFx12f beside the gate, then BUFx8
   buffers that halve the pins down to pairs. The rest of the tree is no
   longer loaded. The rows then lagged by 28 to 36 ps, and the tag copies and
   eviction buffer led by 66 to 108 ps.
4. As 3, with SLVT buffers in the RAM trees, and the root moved to the tap
   of the gate's tree (the gate or a buffer within 25 um of it) that comes
   nearest the aim. This is the committed flow.

=======================  ============  ============  ============  ============
Figure (SS, estimate)    Try 1         Try 2         Try 3         Try 4
=======================  ============  ============  ============  ============
Even row lead            -191..-78 ps  -236..-187    -36..-35 ps   8..10 ps
Odd row lead             -1..39 ps     23..31 ps     -29..-28 ps   23..25 ps
Tag copy 0, 1 lead       -7, -18 ps    20, 22 ps     66, 97 ps     14, 85 ps
Eviction buffer lead     24, 33 ps     44, 46 ps     108 ps        65 ps
Hold buffers (CTS step)  5,597         4,309         4,107         5,255
WNS after repair         -11.2 ps      -59.6 ps      0 (met)       0 (met)
Hold after repair (FF)   1.8 ps        5.0 ps        6.0 ps        5.9 ps
=======================  ============  ============  ============  ============

In try 4 the rows are as early as their gate allows: the root already sits
on the gate's output, and three buffer stages and the row wire remain. The
50 ps lead is therefore not reached on the rows (8 to 25 ps), and tag copy 1
leads by 85 ps because no tap near its gate lies later. The hold buffer count
hardly depends on the RAMs. Before repair the fast-corner hold misses were
mostly at input ports and at scan links (``SI``), for example::

    Startpoint: core_req0_addr[30] (input port clocked by clk)
    Endpoint: u_port0.entry_addr[0][27]$_DFFE_PP_
      182.02   clock network delay (propagated)      (reference register)
      226.55   clock network delay (propagated)      (capturing register)
      -36.60   slack (VIOLATED)

Inputs have a minimum delay of 0 from the mean clock arrival, so every input
register clocked later than the mean needs padding, and 842 of the 2,016
endpoints that missed hold were fill data registers behind ``l2_fill_data``.

Timing after the clock tree
---------------------------

On estimated wires after repair (``build/cts``, layout mode, both corners):

==========================  ==============  ==============
Figure                      Before repair   After repair
==========================  ==============  ==============
WNS (slow)                  -63.5 ps        +23.1 ps (func), 0 reported
TNS                         -3,834.5 ps     0
Worst hold (fast)           -62.3 ps        +5.9 ps
Buffers added               \               1,742 setup, 5,255 hold
==========================  ==============  ==============

Skew and insertion delay, estimated after repair (``report_clock_latency``
over registers and RAM pins, derates included):

======  =====================  ===========================
Corner  Latency                Spread
======  =====================  ===========================
SS      230.8 to 403.6 ps      172.9 ps (RAM pins included)
FF      157.3 to 257.1 ps      99.7 ps (RAM pins included)
======  =====================  ===========================

The spread includes the RAM pins, which are clocked early on purpose, and
the unit gates. The setup skew that ``report_clock_skew`` gives (335 ps at
SS) is that of a clock gating check: the miss table's unit gate is clocked at
76 ps, near the root, and its enable comes from registers at 387 ps.

Stronger RAM tree buffers
-------------------------

After the first sign-off run, the RAM trees were built again with a BUFx16f
root and BUFx12f buffers below it, both SLVT, in place of BUFx12f and BUFx8.
A try with BUFx24 and BUFx16f loaded the gate output more and came out later
(even row lead 22 to 25 ps), so the middle sizes were kept. The sign-off
figures of the new layout come from ``signoff run --only slack,electrical``
(7 min 27 s), in which both checks passed.

======================  =====================  =====================
Figure                  BUFx12f and BUFx8      BUFx16f and BUFx12f
======================  =====================  =====================
Even row lead (SS)      8 to 10 ps             28 to 31 ps
Odd row lead (SS)       23 to 25 ps            43 to 44 ps
Tag copy 0, 1 lead      14, 85 ps              13, 84 ps
Hold buffers (CTS)      5,255                  5,378
Hold buffers (routes)   1,829                  1,895
Hold, FF, flow          +6.0 ps                +3.5 ps
Setup, SS, flow         +15.1 ps               +13.6 ps
Setup, SS, sign-off     +24.3 ps               +20.3 ps
Hold, FF, sign-off      +7.1 ps                +6.8 ps
======================  =====================  =====================

Not checked
-----------

The port skew against sign-off's bound is not judged: the clocks check timed
out in the full run (run ``2026-12-20-route``). The 50 ps RAM lead is still
missed on the rows (28 to 44 ps), and the tag copies are 13 and 84 ps ahead.
Placing the rows' unit gates nearer their banks, a placement change, would
shorten the RAM trees.
