Compact derivative, sign-off
============================

Four full sign-off runs of ``nador_l1d_compact`` were made, four jobs each.
The first, run ``compact-82fae71``, signed off the layout whose timing ECO
first used the reference extraction (commit 82fae71), with ``--record``.
It failed the electrical check on one port, and the fix was an ECO step on
the routed database. The second, with ``--record`` on the layout of commit
84b8208 with that step, was cut off when the machine stopped, before its
verdict. The third, run ``release-compact-5bf57e5``, ran with the release
bars in the release attempt of commit 5bf57e5 (run 2026-12-22-release-2.0-attempt),
on the same layout rebuilt from a clean clone; it failed two planted faults,
because make rebuilt the layout over them. The fourth, run
``signoff-compact-e7b5a1f``, ran on that layout after the fix.

Port buffer miss
----------------

Run ``compact-82fae71`` failed one item::

    FAIL  electrical   12 of 13 items passed, 1669 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_req0_wdata[51]

Global placement buffers every input port, and the placement repair had
put a larger buffer (``rebuffer5154``, BUFx12f) in front of this port's bus
gate. The repair after the clock tree removed 1,393 buffers, that one among
them, so the port drove its AND gate directly from then on. Release 1.0's
layout has no such port.

The timing ECO now finds every input port whose net reaches a cell other
than a buffer, inserts a BUFx2 after the port in its first round, legalizes
and routes it with the round's other cells, and fails if such a port is
left. On the compact layout it buffered ``core_req0_wdata[51]`` (147 cells
added in all, against 146 without it); on the release 1.0 and ECO 1
databases it finds none, and their rebuilt GDS kept its checksum (run
2026-12-22-release-rebuilds).

Results
-------

Run ``release-compact-5bf57e5`` (``signoff run
signoff/nador_l1d_compact.toml -j 4 --release``, started by ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of 5bf57e5 with an empty home
folder) took 57 minutes and ended::

    SIGNOFF FAIL nador_l1d_compact (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, levels

The rebuilt layout was the one whose views are committed: the rebuilt check
found the five committed views in ``views/compact/`` equal to those just
built. Its figures, from the run's ``report.json``:

==============================  =============================================================
Item                            Figure
==============================  =============================================================
Setup, func                     +38.1 ps SS (``l2_req_ready`` to ``u_miss_table.taken[5]``),
                                +180.5 ps TT, +258.1 ps FF
Hold, func and shift            +22.8 ps SS, +17.3 ps TT, +12.2 ps FF
Scan shift setup at SS          +6.4355 ns
Port registers from the mean    49.0 ps at SS (limit 55.6 ps), 0 of 2,713 over
Clock slew at TT                29.2 ps (limit 60 ps)
Die, core, utilization          35,611.6 um2 (limit 35,800), core 34,643.0 um2, 67.3% routed
Cells                           47,906 logic cells, 56,462 placed with taps, fill and buffers
Wire                            599,198 um on M2 to M7, none on M1, M8 or M9 for signals
Power at TT, workload           72.76 mW (RAMs 62.34 mW, typical-only views)
Static IR drop                  0.914% VDD, 0.917% VSS (limit 3%), at the eviction RAM
DRC                             0 judged on the run's 75 of 374 windows
LVS                             passed (asap7 has no LVS deck: wires traced to pins)
Coverage                        98.9% of lines, 98.4% of branches (patched RTL)
Mutants                         27 of 30, 17 of 20 in control logic
Goals                           hit latency 4 on all banks (spread 0), 100% dual hits,
                                fill in 4 cycles, die 35,612 um2
Record                          24 of 24 figures within 2% of ``runs/signoff.csv``
==============================  =============================================================

Two of the five planted faults failed::

    fail abstract_pins_swapped: the command exited with 0 and did not print 'is outside the port 0 request band'
    fail model_hold_scaled: the command exited with 0 and did not print 'fast: L2 inputs worst hold slack differs by'

The faults were planted, but the commands ``make compact-check-abstract``
and ``make compact-check-model`` list the routed DEF and the timing models as
prerequisites, and the fault copy lacks the larger stage files before them
(the project is over 3 GB). make therefore ran the compact layout again from
the floorplan in the copy and wrote new views over the planted ones, and
both checks passed on those. The fault commands now keep make from remaking
the planted files (``make -o``), as the floorplan faults did already
(commit e7b5a1f). By hand, on the rebuilt layout, the model check with the
scaled fast model failed as it should::

    check_model: fast: L2 inputs worst hold slack differs by -28.4 ps
    check_model: FAIL: 1 group differences beyond 8 ps or unmatched ports

With that fix, ``signoff run signoff/nador_l1d_compact.toml --only faults
-j 4`` at commit e7b5a1f on the same layout planted all five faults, and
each own check failed on its fault (607 s)::

    PASS  faults       5 of 5 items passed, 607 s

Run ``signoff-compact-e7b5a1f``, ``signoff run
signoff/nador_l1d_compact.toml -j 4`` at commit e7b5a1f, in the same clone
and on the same layout, without ``--release``, took 50 minutes and ended::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  faults       5 of 5 items passed, 542 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS nador_l1d_compact: 30 passed; not applicable: lock, frozen, antenna, levels

Its figures equal those in the table above, to the last digit of
``report.json``.

The committed compact rows of ``runs/signoff.csv`` were written by the
``--record`` runs on the layouts of 82fae71 and 84b8208 before the machine
stopped; they lie within 0.001% of this run's figures (cell area 8,587.33
against 8,587.40 um2, wire 599,196 against 599,198 um, power 72.7641 against
72.7645 mW), the difference being the one port buffer.

Hold buffers by class
---------------------

``make compact-hold-classes`` on the final layout sorts the hold buffers by
the start and end of their worst path at FF:

==========================  ============  =======  =============================================
Class                       Release 1.0   Compact  Cause
==========================  ============  =======  =============================================
L2 inputs                   438           271      hold paths from the mean flop's early arrival with no outside delay; the fill bus gates add about one buffer's delay on 135 of the 138 L2 input bits
core inputs                 461           134      the same start; the bus gates stand on all 230 gated core input bits
flop to flop                384           206      clock skew between flops under different unit gates, on fewer and shorter paths
reset and scan inputs       58            58       ``rst_n``, ``scan_en`` and ``scan_in``, which have no gate and no delay outside
scan links, one leaf        5             0
scan links, two leaves      1,229         1,091    a link from the last flop of one leaf net to the first of the next has no common clock path below the branch point
RAM inputs                  0             4        four paths into tag copy 1's inputs, whose RAM clock leads by 75.5 ps
total                       2,575         1,764
==========================  ============  =======  =============================================

The input classes fell most, because the bus gates stand on those paths
before hold is repaired. The lead of the input registers stayed at 25 ps
(design review, rows 21 and 22). The clock tree is hardly shorter: the
mean insertion delay at SS is 346.0 ps against 359.3 ps in release 1.0.

Own checks
----------

``make compact-outline compact-checks`` (run compact-checks-e7b5a1f, in
the clone of the release attempt at commit e7b5a1f) and ``make
idle-power-compact`` (in the release attempt) on the rebuilt layout all
passed, with the same figures as on the layout of 84b8208 before:

- scan shift through 16 chains of 641 flops, 4,096 bits;
- the four-state reset on the patched RTL and on the final netlist, six
  runs each;
- the SLVT share, 3.1% of 56,462 cells;
- the clock-gate check on the patched RTL, nine runs;
- the floorplan and scan check with the compact targets: die 35,611.6 um2,
  aspect 1.276, 67.3% routed, 19 RAMs, halos and channel blockages, pin
  sides and order, chains;
- 4 hold buffers in front of RAM inputs, limit 50;
- the clock report: flops at SS 307.8 to 407.1 ps (mean 346.0), RAM clocks
  255.5 to 298.0 ps;
- the abstract against the floorplan and the routed DEF;
- the three timing models against the routed block, within 3.7 ps on every
  port;
- idle standard-cell power at TT: 10.099 mW at full load, 3.3% of it with
  held buses and 8.5% with random buses.

Run ``record-compact-85715c6`` then renewed the compact rows on the final
layout: ``signoff run signoff/nador_l1d_compact.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record -j 6`` passed its nine checks and wrote 22 figures; cell area,
wire length and power changed in ``runs/signoff.csv`` (8,587.4 um2,
599,198 um, 72.7645 mW).
