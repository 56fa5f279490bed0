Hand-off view checks
====================

Two checks of the hand-off views were added and run on the views in
``build/final`` written at 23:54 UTC on 2026-12-20. These views still have
the die at (0.036, 0.180) um. The flow change that puts the die at the
origin (commit 5207d4f) had not been rebuilt into ``build/final`` when the
checks ran.

Timing models
-------------

``make check-model`` times each of the three timing models
(``nador_l1d_{slow,typical,fast}.lib``) in a top whose only cell is the
block, and compares every port's worst setup and hold slack with the
block's own timing of the same corner. The block side reads the routed DEF,
the SPEF and that corner's cell Liberty in a session of its own, then the
SDC in mode func, as sign-off does. The model side writes the top from the
model's pins and reads the same SDC, so drivers, loads, uncertainty, case
analysis and derates are those of sign-off.

Read unchanged on the top, the SDC does not give the block's budgets. Its
procedure at_mean_arrival counts the port delays from the clock arrival at a register near
the mean, which it finds only in a built clock tree. On the top it finds
none and counts from the clock edge at the block's pin, while the model's
arcs carry the block's insertion delay. At SS that made the model look
off by the reference register's arrival:

=======================  ================  =============
Group (SS)               SDC unchanged     Block
=======================  ================  =============
Core requests, setup     +498.6 ps         +106.6 ps
Core requests, hold      -336.7 ps         +1.1 ps
Core responses, setup    -159.4 ps         +236.6 ps
=======================  ================  =============

The check therefore moves each port delay by the reference register's
arrival in the routed block, the late one for ``-max`` and the early one for
``-min``, since the block's own timing takes them so. The SDC's derates
stay on the top: the model's delay arcs are written without them. With the
derates taken off, the output arrival of ``core_rsp1_data[54]`` at SS fell
from 792.4 ps to 754.7 ps, against 790.9 ps in the block. Setup and hold
arcs are not touched by cell derates.

The model's clock latency (its clock tree path arcs plus the top's arrival
at the pin) must also contain the reference register's arrival, because
that latency is what the level above balances its tree against.

Model and block must agree within 8 ps on every port, which bounds every
group too. The parts of that figure are the following:

==========================================================  ===============
Cause                                                       Estimate
==========================================================  ===============
Clock port driver, lumped pin load against the RC net (SS)  2.4 to 2.7 ps
Data port drivers, the same way                             under 1 ps
Table interpolation between index points                    up to 3 ps
5% derates on whole model arcs, not on each cell and net    about 1 ps
==========================================================  ===============

The top's driver sees the model's lumped clock pin load, the block's the
extracted clock input net. The clock driver figure is read from the path
reports (``clk (in)`` 14.56 and 16.41 ps in the block, 12.17 and 13.69 ps on
the top). Interpolation matters because input slews of 10 to 35 ps and
loads of 4 and 10 fF fall between the tables' index points. The last three
figures are estimates and were not measured one by one.

Results at the three corners, from ``make check-model`` (2.5 minutes, three
sessions side by side at one thread each). Slacks are in ps, and a
difference is model minus block.

==============  =========  ==========  ===========  ==========  ==========  =========
SS              Model      Model       Block        Block       Diff        Diff
                setup      hold        setup        hold        setup       hold
==============  =========  ==========  ===========  ==========  ==========  =========
Core requests   104.0      0.8         106.6        1.1         -2.6        -0.3
Core responses  235.1      120.9       236.6        120.4       -1.5        +0.5
L2 inputs       73.2       22.6        74.4         23.3        -1.2        -0.8
L2 outputs      178.1      103.0       179.6        102.3       -1.4        +0.7
Reset and scan  117.6      14.7        117.6        14.7        -0.0        +0.0
==============  =========  ==========  ===========  ==========  ==========  =========

==============  =========  ==========  ===========  ==========  ==========  =========
TT              Model      Model       Block        Block       Diff        Diff
                setup      hold        setup        hold        setup       hold
==============  =========  ==========  ===========  ==========  ==========  =========
Core requests   260.2      2.0         262.8        2.6         -2.5        -0.5
Core responses  362.2      83.2        363.7        82.7        -1.4        +0.4
L2 inputs       210.6      16.0        210.2        16.9        +0.3        -0.9
L2 outputs      288.2      69.4        289.7        68.8        -1.5        +0.5
Reset and scan  235.5      11.2        235.2        11.3        +0.3        -0.1
==============  =========  ==========  ===========  ==========  ==========  =========

==============  =========  ==========  ===========  ==========  ==========  =========
FF              Model      Model       Block        Block       Diff        Diff
                setup      hold        setup        hold        setup       hold
==============  =========  ==========  ===========  ==========  ==========  =========
Core requests   346.1      1.4         347.5        1.9         -1.4        -0.5
Core responses  437.6      60.3        438.8        59.8        -1.2        +0.5
L2 inputs       281.5      11.2        280.9        12.0        +0.6        -0.8
L2 outputs      353.3      49.4        354.5        48.8        -1.2        +0.6
Reset and scan  300.9      6.7         300.6        6.8         +0.3        -0.1
==============  =========  ==========  ===========  ==========  ==========  =========

Core responses include the two request ready outputs, as in the SDC. Of
the 755 signal ports, ``clk`` is left out, since its slack is that of the
block's inner paths, and ``scan_en``, which is held at 0 in func. Of the
other 753, 747 have paths on both sides. The six without are address bits
[2:0] of both request ports, which the interface ignores. The largest port
differences were -5.0 ps (``core_req0_addr[4]`` setup, SS), -2.5 ps
(``core_req0_valid`` setup, TT) and -1.5 ps (``l2_req_ready`` setup, FF)::

    check_model: slow: budgets count from u_fill.slot_data[4][17]$_DFFE_PP_/CLK, clock arrival 337.4 to 394.5 ps
    check_model: slow: model clock latency at its pin 263.2 to 398.9 ps
    check_model: PASS: all three models agree with the routed block within 8 ps

Abstract
--------

``make check-abstract`` reads the abstract and the routed DEF. It holds the
abstract's SIZE to the die, its pins and their directions to the DEF's, the
supply pins to M9 alone and the signal pins to M1 to M7. Every core pin must
touch the west edge of the die, every L2 pin the east edge and the clock,
reset and scan pins the south edge. The core groups must lie in their bands
in the order port 0 request, port 0 response, port 1 response, port 1
request from north to south, as the floorplan document and the pin script
give them. The bands are counted from the abstract's SIZE box, 2 um in from
its corners. The L2 pins must lie between the two bank rows, and each south
pin in its pair channel of the odd row.

On these views the check fails on the size alone, which is correct until
the die is at the origin::

    check_abstract: die (0.036, 0.18) to (225.036, 195.3), 757 pins, 16 bank RAMs
    check_abstract: fault: SIZE 225.036 BY 195.3 differs from the die's 225 by 195.12
    check_abstract: port 0 request: 120 pins at y 133.536 to 193.220, band 133.519 to 193.300
    check_abstract: port 1 request: 120 pins at y 2.016 to 61.764, band 2.000 to 61.781
    check_abstract: FAIL: 1 faults in build/final/nador_l1d.lef

Counted from the die's lower edge at 0.180 um instead, the lowest pins of
both request groups would lie 0.04 and 0.16 um outside their bands, because
the pin script counts from y = 0. With the die at the origin the two counts
are equal.

Bad inputs
----------

Both faults were planted in a copy of the checkout with a build folder of
its own, because the scripts refuse a build folder reached through a link.

The timing model with one hold arc scaled by 1.2::

    python3 tests/cases/model_hold_scaled.py build/final/nador_l1d_fast.lib
    make check-model

    check_model: fast: L2 inputs             281.5       -5.6       280.9       12.0       +0.6     -17.6
    check_model: fast: largest port difference -31.0 ps (l2_fill_data[0] hold), 747 ports timed, tolerance 8 ps
    check_model: fast: l2_fill_data[0] hold slack differs by -31.0 ps (model -5.6, block 25.4)
    check_model: FAIL: 1 differences beyond 8 ps or unmatched

The abstract with ``core_req0_valid`` and ``core_req1_valid`` swapped::

    python3 tests/cases/abstract_pins_swapped.py build/final/nador_l1d.lef
    make check-abstract

    check_abstract: fault: core_req0_valid at y 59.616 is outside the port 0 request band 133.519 to 193.300
    check_abstract: fault: core_req1_valid at y 136.388 is outside the port 1 request band 2.000 to 61.781
    check_abstract: FAIL: 3 faults in build/final/nador_l1d.lef

The third fault of the abstract is the size, as on the clean views. Both
make calls exited 2.

Not checked
-----------

- The model check compares port paths only. The models' minimum period,
  pulse width and the register-to-register paths inside the block are not
  compared, and the clock latency is only held to contain the reference
  register's arrival.
- The 8 ps rests on one layout. The abstract fault cannot pass the
  sign-off's faults rule until the clean abstract check passes, that is,
  until the die is at the origin.
- Neither check is part of ``make signoff`` yet.
