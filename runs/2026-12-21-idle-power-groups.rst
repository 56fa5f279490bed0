Idle power by group with random buses
=====================================

With every valid low and random values on the request and fill buses, the
standard cells of the v1.0 layout take 2.117 mW against 0.357 mW with the
buses held (19.6% and 3.3% of the 10.815 mW at full load). This record takes
the 1.760 mW between the two windows apart by cell group, ahead of a
functional ECO. Nothing in the design was changed.

``scripts/power_groups.tcl`` reads the design as ``scripts/idle_power.tcl``
does (typical corner, routed DEF and parasitics of the final stage, the
functional constraints with the clock propagated through the built tree) and
one dump. It writes the power of every cell with ``report_power -instances``,
sorts the cells into disjoint groups and checks that the groups add up to the
standard-cell total. You run it once per window::

    POWER_DEF=build/final/nador_l1d.def POWER_SPEF=build/final/nador_l1d.spef \
    POWER_VCD=build/power/idle_random.vcd POWER_OUT=<folder> POWER_NAME=idle_random \
    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/power_groups.tcl

It was run with one thread for each of the three dumps of ``make
idle-power`` (full load, buses held, random buses), after that run had ended
with ``idle_power: PASS``. The DEF was the v1.0 layout rebuilt from the
release sources (DEF SHA-256 337b3ebb..., as in release 1.0, whose GDS
checksum is 0f21ed3d...). Each window annotates 244,264 of 248,429 pins
(98.3%), and its totals equal those of the idle-power check.

Grouping
--------

The random-bus ports are ``core_req0_*`` and ``core_req1_*`` (addr, op,
wdata, be, id) and ``l2_fill_*`` (data, chunk, id). Their cone is every cell
reached from these pins up to the first register or clock gate. It holds
1,626 logic cells and ends at 2,094 registers, and no bus bit reaches the
enable of a clock gate. Port buffers are the flow's ``input*`` cells. Each hold
buffer chain is traced back through buffers to its source, so a chain between
a pin and its port buffer counts as ahead of the port buffer, and one after
the port buffer as behind it. Cone cells in the fan-in of the
``entry_kind`` and ``candidate_kind`` registers are the operation decode, and
the rest of the fan-in of the ``candidate_*`` registers is the candidate
bypass. Clock gates are named by the registers that they clock. Cells outside
the cone are counted with the unit of the nearest register that they feed.

The hold buffers on the buses number 896 of the 2,575 (436 on the fill bus,
460 on the request buses), close to the L2 and core input classes of the
hold buffer record (438 and 461). 665 of them sit between a pin and its port
buffer, and 76 more behind request pins that have no port buffer.

Results
-------

==========================================================  ======  =========  =======  =======  ========  =====
Group (mW, typical corner)                                  Cells   Full load  Held     Random   Increase  Share
==========================================================  ======  =========  =======  =======  ========  =====
Request entry path logic (cone, not decode or bypass)       249     0.047      0.001    0.431    0.431     24.5%
Fill slot registers                                         1,080   0.334      0.003    0.275    0.272     15.5%
Port buffers, L2 fill bus                                   135     0.250      0.000    0.251    0.251     14.3%
Request queue entry registers                               1,064   0.174      0.003    0.236    0.233     13.3%
Port buffers, core request buses                            99      0.040      0.000    0.182    0.182     10.3%
Hold buffers, core request buses, ahead or without one      419     0.030      0.001    0.163    0.162     9.2%
Hold buffers, L2 fill bus, ahead of port buffers            322     0.137      0.001    0.138    0.137     7.8%
Hold buffers, L2 fill bus, behind port buffers              114     0.058      0.000    0.058    0.058     3.3%
Hold buffers, core request buses, behind port buffers       41      0.009      0.000    0.021    0.021     1.2%
Operation decode                                            29      0.001      0.000    0.011    0.011     0.6%
Candidate bypass                                            188     0.008      0.000    0.003    0.002     0.1%
Candidate registers                                         94      0.111      0.000    0.000    0.000     0.0%
Request queue entry clock gates                             128     0.048      0.000    0.000    0.000     0.0%
Fill slot clock gates                                       136     0.036      0.000    0.000    0.000     0.0%
Clock tree buffers                                          1,973   3.945      0.221    0.221    0.000     0.0%
Unit and other leaf clock gates                             940     0.387      0.010    0.010    0.000     0.0%
Other hold buffers (scan, register to register, reset)      1,679   0.045      0.003    0.003    0.000     0.0%
Other registers                                             8,018   2.557      0.056    0.056    0.000     0.0%
Other logic, output port buffers and tie cells              40,306  2.598      0.058    0.058    0.000     0.0%
Standard cells                                              57,014  10.815     0.357    2.117    1.760     100%
==========================================================  ======  =========  =======  =======  ========  =====

The rows are sums of the script's groups. The script's own files name the
registers and logic of every unit. Outside the rows above, no group reaches
0.05 mW in either idle window, and none differs between the two. The rest
(total less the groups) is 0.0000 mW in all three windows. From the random
window::

    power_groups: idle_random: cone logic, request entry path                                249    0.0931    0.3381    0.0003    0.4314
    power_groups: idle_random: fill slot registers                                          1080    0.2721    0.0000    0.0032    0.2753
    power_groups: idle_random: port buffers, L2 fill bus                                     135    0.0404    0.2108    0.0001    0.2513
    power_groups: idle_random: standard cells 2.1169 mW, sum of groups 2.1169 mW, rest 0.0000 mW
    power_groups: idle_random: cone stays: port buffers                                        0.4333 mW
    power_groups: idle_random: cone stays: hold and repair buffers ahead of port buffers       0.3004 mW
    power_groups: idle_random: cone quietened: hold buffers behind port buffers                0.0787 mW
    power_groups: idle_random: cone quietened: cone logic                                      0.4448 mW
    power_groups: idle_random: cone quietened: registers reached by the buses                  0.5115 mW
    power_groups: idle_random: cone first cells that the bus pins drive                        0.2179 mW

Cause
-----

The whole increase lies in the cone of the random buses. The clock tree,
every clock gate and all logic outside the cone take the same power in both
windows. The entry and slot registers keep their clocks stopped, since their
gates open only with ``accept`` and ``l2_fill_valid``, and their 0.505 mW is
the internal power of their data pins. The operation decode and the
candidate bypass carry under 1% together. The bulk is the bus fan-out itself
(each request bit feeds four entry registers and the bypass, each fill bit
eight slot registers), which shows as switching power in the port buffers
and the entry path logic that drive it, and as internal power in the hold
buffers.

Gating the buses
----------------

How much a gate with each bus's valid removes depends on where it sits.

======================================================  ========  =====  ==============
Gate position                                           Stays     Share  Removed
======================================================  ========  =====  ==============
After the first cell that each bus pin drives           0.217     12.3%  1.543 (87.7%)
After the ``input*`` port buffers                       0.732     41.6%  1.028 (58.4%)
======================================================  ========  =====  ==============

In this layout only 15 bus pins drive their ``input*`` buffer directly. 233
pins drive the head of a hold chain, and 117 drive a repair buffer. A gate
right after the first cell of every pin (the position that ECO 1's edit
takes) leaves only those 365 first cells switching. With the held window's
0.357 mW this would bring the random window to about 0.57 mW, 5.3% of full
load, before the gates themselves are counted. A gate after the ``input*``
buffers leaves the port buffers and the 741 hold buffers ahead of them
switching. The 117 pins behind a repair buffer and the request pins behind a
bare hold chain have no ``input*`` buffer, and this row counts their cells as
quietened. Note that in both cases the cells that stay would drive only a
gate input, so their switching power (0.362 mW of the 0.433 mW in the port
buffers) would mostly go. The figures that stay are therefore upper bounds.

Hold buffers
------------

The 896 hold buffers on the buses carry 0.378 mW, 21.5% of the increase, and
0.299 mW of it lies ahead of the port buffers. They are there because the
input budgets start at the mean flop's early clock arrival with a minimum
input delay of zero, with no common clock path to credit, as the hold buffer
record explains. A gate placed ahead of them, right after each pin's first
cell, quietens them in idle. It does not remove them, and they keep switching
at full load. To remove them, the input paths must need no hold padding:
a minimum input delay that the core's load/store unit and L2 guarantee under
the specification's interface budgets, or input registers clocked earlier
against the mean arrival. Both change the constraints or the clock tree and
need a new hold repair, so a functional ECO on the routed database cannot do
it. The buffers are what meets hold on these paths today, and an ECO that
deleted them would undo that repair.

Bad input
---------

A missing dump stops the script before the design is read, and openroad
exits with 1::

    power_groups: FAIL: POWER_VCD: no file /var/cache/nador/power-groups/missing.vcd

Not measured
------------

- The gates, their enable buffering and any timing effect of either gate
  position. The remaining figures above leave them out.
- The power of each cell after gating. The stays column takes today's power of
  the cells that would stay.
- Glitch power, because the dumps come from a simulation without cell
  delays. The nets from the pins to their first cells have no driving cell
  and are in no group (the report's Pad row is 0).
- The failures on under 95% annotation and on an unparsed report line were
  not provoked on the final script.
- The decode and bypass split follows netlist structure (the fan-in of named
  registers), and logic outside the cone is named by its nearest register.
  One seed and one window of the workload were used, at the typical corner
  only. RAM power rests on typical-only views and is an estimate.
