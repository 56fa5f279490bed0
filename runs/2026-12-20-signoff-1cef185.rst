Full sign-off of commit 1cef185
===============================

The design was rebuilt from a clean clone of commit 1cef185 (RTL 8cf05ee,
MISS_ENTRIES 16) with ``make gds views``, which took 139 s from synthesis to
the timing models. The whole sign-off then ran on it with ``signoff run
signoff/nador_l1d.toml -j 10 --record`` on a machine with few other jobs.
The clone has no lock folder beside it, so the lock check printed N/A there.

Results
-------

These checks passed: placement, size, structure, design, grid, crossings,
equiv, lvs, bench, parasitics, corners, slack, macros, coverage, routing,
gatesim, power, clocks, sdc, constrained, exceptions, rtl (no register differs; 28 of 32,991 compare points rest
on random cycles), drc (no marker outside the rules that stock blocks break,
in the 92 windows that the deck ran on) and the goals. The first full run's
M6.W.2 markers are gone with the five-row via stacks of the grid, and its
``rtl`` failure is gone with a layout built from the committed RTL.

=====================================  ===================  ===================
Figure                                 Flow 3717012         Commit 1cef185
=====================================  ===================  ===================
Setup WNS, func, SS / TT / FF          +24.3 / +196 / +261  +54.7 / +199 / +273
Hold, func, SS / TT / FF               +11.7 / +11.4 / +7.1 +18.0 / +10.8 / +6.8
Setup WNS, shift, SS                   +6.39 ns             +6.39 ns
Static drop VDD / VSS                  2.23% / 1.91%        3.16% / 2.72%
DRC markers judged                     155 (M6.W.2)         0
Global overflow, last round            0                    8 (0 after detailed routing)
Router violations                      0                    0
Cells at synthesis                     46,827               47,802
=====================================  ===================  ===================

Slack figures are in ps, read from the run's ``timing/MODE/CORNER``
reports.

Misses
------

These checks failed::

    FAIL  electrical   11 of 13 items passed, 458 s
            fail slew/func/SS: 7 pins over; worst hold10135/Y 0.3453 ns (at most 0.32), hold10106/Y 0.3402 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1514 s
            fail drop/VDD: 3.1604 % (at most 3), 22.1 mV at u_evict.u_buffer.u_ram (205.812, 97.668)
    FAIL  mutants      1 of 3 items passed, 1585 s
            fail all: 80 % (at least 85), 24 of 30 caught

The slew misses are hold buffers that the route stage inserts on the global
routes (1,756 in this run) with no slew repair after them. The fix is a
``repair_design`` pass after the hold repair in the route stage. The drop
rose from 2.23% because the grid's M5 to M8 via stacks now have five cut rows
instead of fourteen. The worst point is the eviction buffer at the east end of
the center band, where fewer M8 straps reach. More M5 straps over that RAM,
or full via arrays where M6's width allows them, would bring it back. Neither
fix has been run yet. The ``mutants`` and ``pending`` lines of the run also
flagged the control row, which passes now and has been removed from the open
items.

Timing audit
------------

The timing audit behind the ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` checks ended 52 minutes into this run, where it had
run past its time-out in the first full run on a loaded machine. All four
checks passed (their only failures were the open-item rows for them, which
have been removed)::

    clocks port_skew/func/SS/clk pass 0.026799 ns (at most 0.05555), u_port0.entry_kind[0][0]$_DFFE_PP_/CLK at 0.3771, mean 0.3503; 0 of 2723 port registers over
    clocks slew/func/TT pass 24.894 ps (at most 60), u_row_odd.bank_data[7][26]$_DFFE_PP_/CLK; 0 of 10256 pins over
    sdc target/clk pass 1.111 ns (at most 1.111), the shortest period of any mode, against the design's target_ns

Mean clock latency is 350 ps at SS and the skew over all registers 57.7 ps.
The run took 53 minutes in all and wrote 22 figures to ``runs/signoff.csv``
with ``--record``.

Slew repair after the hold buffers
----------------------------------

``flow/route.tcl`` now runs ``repair_design`` with a 10% slew and
capacitance margin after the hold repair on the global routes. On a clean
export of commit 2e132ff with that change, it found 22 slew violations and
resized 27 instances, and detailed routing again ended with no violation.
``signoff run --only slack,electrical,routing`` on the result::

    slew/func/SS pass 0 pins over; worst hold10106/Y 0.2952 ns (at most 0.32)
    figures: wire_length_um=6.4334e+05 period_ns=1.111 setup_slack_ns=0.054697 hold_slack_ns=0.006788

=====================================  ===================  ===================
Figure                                 Commit 1cef185       With slew repair
=====================================  ===================  ===================
Pins over the slew limit at SS         7                    0
Worst slew at SS                       0.345 ns             0.295 ns
Setup WNS, func, SS / TT / FF          +54.7 / +199 / +273  +54.7 / +199 / +273
Hold, func, SS / TT / FF               +18.0 / +10.8 / +6.8 +18.0 / +10.8 / +6.8
=====================================  ===================  ===================

The other checks of the full run were not repeated on this layout.

Denser M8 and M9 grid
---------------------

``flow/power.tcl`` now places the M8 and M9 straps at a 10.8 um pitch
instead of 21.6 um, so that twice as many M5 to M8 via stacks of five rows
feed the M5 straps. On a clean export of commit 2e132ff with this change and
the slew repair above, rebuilt to the GDS with ``make gds``, ``signoff run
--only ir,drc,grid,lvs,routing,power`` passed every check (its only failure
was the open-item row for the drop, since removed), and ``make ci-flow`` on
the same tree passed in 267 s::

    PASS  grid         7 of 7 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  routing      6 of 6 items passed, 589 s
    PASS  power        3 of 3 items passed, 802 s
    PASS  drc          3 of 3 items passed, 1000 s

=====================================  ===================  ===================
Figure                                 21.6 um pitch        10.8 um pitch
=====================================  ===================  ===================
Static drop VDD                        3.16% (22.1 mV)      1.60% (11.2 mV)
Static drop VSS                        2.72%                1.65% (11.5 mV)
Supply pin shapes on M9, VDD / VSS     10 / 11              20 / 21
DRC markers judged                     0                    0
=====================================  ===================  ===================

Slack, electrical limits, the timing audit and the function checks were not
repeated on this layout. M8 and M9 do not block cells, so placement should
be unchanged, but the routes around the new vias differ, and the slack
figures above are those of the earlier layouts.
