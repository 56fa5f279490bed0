Sign-off of v1.0 and ECO 1 at commit c926cd2
============================================

Both configurations were run whole at commit c926cd2, side by side, on this
session's builds: the v1.0 layout rebuilt by ``make views`` (GDS SHA-256
0f21ed3d..., equal to release 1.0) and the ECO 1 layout of ``make
eco1-views`` from the sources of commit 51efc89 (DEF 191b8fac..., GDS
2e75ed8b...). Both set ``patience = 3``. The ECO 1 run had ``--record`` and
wrote the 22 figures of ``nador_l1d_eco1`` into ``runs/signoff.csv``. A
first ECO 1 run with six jobs beside the v1.0 run ran out of memory after
13 minutes, with other jobs on the machine, and was started again with four.

==============================  ================================  ================================
                                v1.0 (``signoff-v10-c926cd2``)    ECO 1 (``signoff-eco1-c926cd2``)
==============================  ================================  ================================
Verdict                         SIGNOFF PASS, 31 passed           SIGNOFF PASS, 31 passed
Not applicable                  frozen, antenna, levels           antenna, levels, record
Record                          24 figures compared, passed       22 figures written
Run time (jobs)                 146 min (6)                       157 min (4)
Setup at SS, TT, FF (ps)        +58.8, +204.0, +278.2             +53.7, +199.2, +277.8
Hold at SS, TT, FF (ps)         +15.3, +16.3, +12.0               +23.2, +16.3, +11.0
Shift setup at SS               +6.44 ns                          +6.39 ns
Port skew                       48.0 ps                           48.0 ps
Clock latency (SS)              334.6 ps                          334.6 ps
Power, full workload (TT)       73.50 mW                          73.11 mW
Static IR drop, worst rail      1.65%                             1.65%
Placed cells, utilization       57,014, 54.70%                    57,414, 54.78%
Wire length                     620,718 um                        622,057 um
DRC, LVS                        pass, 92 of 460 windows           pass, 92 of 460 windows
Coverage, lines and branches    98.9%, 98.4%                      98.9%, 98.4%
Mutants                         27 of 30, 17 of 20                27 of 30, 17 of 20
Faults planted                  14, each caught                   1, caught
==============================  ================================  ================================

Hold is the same in func and shift. The ECO's frozen check compared the
final DEF with the v1.0 DEF and found the ports, pins, pin order, outline,
clock tree and placement unchanged::

    PASS  frozen       6 of 6 items passed, 586 s

Its figures give 400 cells added, none removed, moved or resized, and 776
nets rerouted. The equiv check proved the final netlist equal to the
synthesis of the patched RTL. The rtl check rests 20 of its 32,991 compare
points on random cycles, v1.0's 16 (a run of the ECO with ``--only`` and
four jobs earlier in the day left 11,523 undecided, most of them RAM inputs,
and passed on the random cycles). The fault planted for ECO 1 is a random-bus
idle dump with full-load activity and its valids held low::

    PASS  faults       1 of 1 items passed, 1394 s

ECO 1's worst setup path is now port 0's operation decode into
``u_port0.entry_kind``, through the valid's enable buffers and the bus gates.
Its worst hold, +11.0 ps at FF, stays above the +10 ps aim. The timing
audits took 101 and 90 minutes (v1.0) against the 180-minute time-out (run
2026-12-21-audit-time).

Not checked: 368 of the 460 DRC windows in each run, which the command's
draw leaves out. RAM timing, power and IR drop rest on typical-only views.
