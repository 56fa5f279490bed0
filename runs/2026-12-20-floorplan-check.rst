Floorplan and scan check on bad inputs
======================================

``scripts/check_floorplan.tcl`` holds a placed DEF to the floorplan and scan
targets. To see it fail, it was run on two copies of the placed DEF of run
2026-12-20-outline, each with a deliberate fault.

===================================================  =======================================================
Fault planted                                        Check output
===================================================  =======================================================
Even bank w3 turned S, core_req0_valid moved east    ``FAIL: u_row_even.u_bank_w3.u_ram is turned R180``,
                                                     ``FAIL: bank pair 1 of the even half: MY/R180``,
                                                     ``FAIL: pin core_req0_valid is on the east edge, not west``
SI pin of one flop of chain 4 disconnected           ``FAIL: chain 4 forks or ends after 291 flops``,
                                                     ``FAIL: 347 scan flops are on no chain``
===================================================  =======================================================

Both runs exited 1. On the unchanged DEF the check passes. The utilization
bound failed for real on the plan's outline (run 2026-12-20-outline).

The flow's own stage check (``flow/checks.tcl``) was run on the floorplan
database of the same run with one cell's VDD pin disconnected and the clock
of one flop held by case analysis. It stopped the stage with::

    checks.tcl: supply pin _052265_/VDD is unconnected
    checks.tcl: unconstrained endpoints, see /tmp/unconstrained.rpt

The stage log check stopped a stage whose script named a port that does not
exist (the log line is kept in ``tools/logs/2026-12-20-equivalence.txt``).

The macro check also failed
while the floorplan script was first brought up: the placer snaps a RAM's y
position to the 0.048 um M4 track grid, which left the north RAMs 0.018 um
outside the core and the south ones 0.030 um in from it. The core edges were
put on that grid, and the check then passed.

Not checked
-----------

The check reads pins and placement only. It does not judge routed wires, so
the routing layer rule is checked on the pins and on the flow's
``set_routing_layers`` settings.
