Idle power at placement
=======================

``make idle-power`` was run on the placed design of run 2026-12-20-outline
(RTL a2be5b7, flow cd72d38). The workload ran on the placed netlist in the
simulator, and the power was read at the typical corner with placement
parasitics and ideal clocks, over the workload's own windows (full load
3608 to 6387 ns, idle 6550 to 8217 ns).

===================  ==============  ==============
Power (mW)           Full load       Idle
===================  ==============  ==============
Sequential           2.101           0.595
Combinational        4.005           1.179
Clock network        0.667           0.005
Standard cells       6.773           1.780
RAMs (Liberty)       18.066          2.449
===================  ==============  ==============

::

    idle_power: standard cells 1.780 mW idle, 6.773 mW at full load, 26.3% (limit 15%)
    idle_power: FAIL

Cause
-----

The idle window misses the 15% limit by 11 points. Of the 1.780 mW, leakage
is 0.226 mW. The rest has two sources:

- In the idle window the testbench keeps valid low but drives new random
  values on ``core_req0/1_addr``, ``wdata``, ``be``, ``id``, ``op`` and
  ``l2_fill_data`` every cycle (about 1,500 transitions a bit in 1,500
  cycles), and the input buffers and the logic behind them switch with them.
  This gives most of the 0.730 mW of combinational switching. Only 778 of
  70,041 dumped signals toggle at all.
- 0.561 mW is internal power of flip-flops whose clock is not stopped in
  idle, such as the 1,123 register bits that synthesis found in groups too
  small for a gate, and any unit gate that stays open.

Fix
---

The testbench now holds the input buses still in its idle window, as a core
in wait-for-interrupt does (testbench commit 34242a0), and the RTL moved on
to 4e5fa29. ``make idle-power`` on a clean export of a796ad3 gave::

    idle_power: standard cells 0.235 mW idle, 6.675 mW at full load, 3.5% (limit 15%)
    idle_power: PASS

===================  ===============  ===============
Standard cells (mW)  a2be5b7, before  4e5fa29, after
===================  ===============  ===============
Full load            6.773            6.675
Idle                 1.780            0.235
Idle, leakage        0.226            0.194
Ratio                26.3%            3.5%
===================  ===============  ===============

In the new idle window no combinational net switches, and the flip-flops'
internal power falls from 0.561 to 0.036 mW. The RTL changed between the two
runs as well, so the table does not split the gain between the stimulus and
the RTL.

On the flow slice run of RTL 85219b9 (run 2026-12-20-ci-slice) the figure
is 0.201 mW against 6.084 mW, 3.3%.

Not checked
-----------

The clock tree is not built yet, so the tree's buffers up to the 1,095
clock gates and the wires to the RAM clock pins are not in either window. The RAM
figures rest on typical-only Liberty and are estimates. The windows hold
2,779 ns and 1,667 ns of one seed of the workload.
