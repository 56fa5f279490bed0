ECO 1 on the v1.0 routed design
===============================

ECO 1 gates the idle request and fill buses with their valids, as the patch
``eco/nador_l1d_eco1.patch`` does in the RTL, and brings that change into
the routed v1.0 database without moving any v1.0 cell. ``make eco1-views``
ran it at commit 51efc89 on the v1.0 layout rebuilt this morning from the
release sources (GDS SHA-256 0f21ed3d..., equal to release 1.0's). The ECO
layout's DEF has SHA-256 191b8fac... and its GDS 2e75ed8b....

Cause and fix
-------------

With random values on the buses and every valid low, the v1.0 standard
cells drew 2.117 mW against 0.357 mW with the buses held, 19.6% of full load
(``make idle-power``, v1.0 layout). The random bits toggled the port buffers
and, behind them, the hold buffers of the input paths, the operation decode
and the data inputs of the request queues' entries and of the fill slots.
Those flops sit behind closed clock gates in idle, but a flop whose clock is
held low keeps its master latch open, so every toggle at D is spent inside
it. Run 2026-12-21-idle-power-groups takes the power apart by group.

The fix holds each bus at zero while its valid is low. The queue takes the
request bus only with ``accept`` (valid and ready) and the fill unit takes
the fill bus only with ``l2_fill_valid``, so no outcome changes (design
review, row 20). In the layout an AND gate goes right behind the first
buffer of each of the 365 bus inputs (``core_req*_addr[35:3]``, ``op``,
``wdata``, ``be``, ``id`` and ``l2_fill_data``, ``chunk``, ``id``), where
it drives the net that the buffer drove. Its other input comes from the
valid's port buffer through a root buffer and one buffer for each group of
twelve gates along the edge. Address bits [2:0] are unread and stay as they
are.

The edit
--------

``eco/eco1.tcl`` reads ``build/final/nador_l1d.odb``, takes the fill out,
opens the incremental global router, makes the gates, buffers and nets, and
locks every v1.0 cell before legalizing, so that only the 400 new cells
move. It then drops the wires of every net whose pins changed, routes
them, fills the rows again, checks the routing with the fill in place and
times every mode and corner in a session of its own::

    eco1:    4 s  365 bus gates inserted
    eco1:    4 s  35 enable buffers inserted
    eco1:    4 s  new cells legalized, no v1.0 cell moved
    eco1:   11 s  routed
    [INFO DRT-9905] check_wiring: 0 faults.

======  ========  ========  =======  ====  ===  ======
Mode    Corner    Setup     Hold     Slew  Cap  Fanout
======  ========  ========  =======  ====  ===  ======
func    slow      43.87     26.33    0     0    0
func    typical   199.40    16.99    0     0    0
func    fast      277.31    12.61    0     0    0
shift   slow      6377.87   26.33    0     0    0
shift   typical   6551.18   16.99    0     0    0
shift   fast      6646.68   12.61    0     0    0
======  ========  ========  =======  ====  ===  ======

Slacks are in ps in the layout tool's timer, which read v1.0 at 44.73 ps
setup (SS) and 13.06 ps hold (FF) in the same sessions. The edit needed no
repair and added no hold buffer. The 365 gates and 35 buffers are LVT, 400
cells in all, and the routed utilization went from 54.7% to 54.8%.

Results
-------

===============================================  ==========  ==========
Standard cells at TT, routed, with parasitics    v1.0        ECO 1
===============================================  ==========  ==========
Full load                                        10.815 mW   10.438 mW
Idle, buses held                                 0.357 mW    0.358 mW
Idle, random buses                               2.117 mW    0.504 mW
Ratio, buses held                                3.3%        3.4%
Ratio, random buses                              19.6%       4.8%
===============================================  ==========  ==========

Both columns come from ``make idle-power`` (v1.0) and ``make
idle-power-eco1`` (ECO 1) on this session's builds, with the activity of the
workload run on each routed netlist. Full-load power fell by 3.5%, because
the gates also hold the buses still between requests under load.

``signoff run signoff/nador_l1d_eco1.toml --only lock,frozen,equiv,rtl,structure``
passed on the ECO layout: ``frozen`` found the ports, pins, pin order,
outline, clock tree and placement of v1.0 unchanged, and ``equiv`` proved
the final netlist equal to the synthesized patched RTL. The ``rtl`` check
passed, but rests 11,523 of its 32,991 compare points on random cycles, most
of them RAM inputs and the registers behind them, where v1.0 rested 16. The
whole sign-off run of the ECO later rested 20 (run
2026-12-21-signoff-c926cd2).
