Idle power on the routed design
===============================

``make idle-power`` used to read the placed database with ideal clocks and
placement parasitics. It gave 3.4% in the signed-off run (0.204 mW idle
against 6.055 mW at full load). That figure had two faults. The clock tree,
which keeps running in idle down to the unit gates, was not in it. Its
full-load standard-cell power of 6.1 mW also did not match the sign-off power
check of the same run: 73.5 mW in all, of which 62.4 mW is RAMs, which
leaves 11.1 mW for the standard cells.

The check now reads the routed DEF, netlist and parasitics of the final stage.
It propagates the clock through the built tree and uses the typical corner,
as the sign-off power check does. The activity comes from the workload run on
the routed netlist in the simulator (commit 2b70c20), in three windows: full
load, idle with the request and fill buses held, and idle with random values
on them (testbench commit f181309). The routed DEF was the one that the build
held from 23:54 on 2026-12-20 (layout scripts of 963bcc6, DEF SHA-256
1e5514b3...). It was copied to ``build/power-dev/routed`` before the runs
because the build was later rebuilt. ``signoff run --only power`` on the same
DEF gave 73.458 mW, the figure of ``runs/signoff.csv``.

::

    idle_power: full        sequential 3.170, combinational 3.273, clock 4.315, standard cells 10.759, RAMs 36.149, total 46.908 mW
    idle_power: idle        sequential 0.062, combinational 0.071, clock 0.190, standard cells 0.324, RAMs 2.449, total 2.773 mW
    idle_power: idle_random sequential 0.569, combinational 1.274, clock 0.190, standard cells 2.032, RAMs 2.449, total 4.482 mW
    idle_power: standard cells 0.324 mW idle with held buses, 10.759 mW at full load, 3.0% (limit 15%)
    idle_power: standard cells 2.032 mW idle with random buses, 18.9% of full load (not judged)
    idle_power: PASS

========================================  ===================  ===================
Standard cells, typical corner            Before (placed)      After (routed)
========================================  ===================  ===================
Full load                                 6.055 mW             10.759 mW
Idle, buses held                          0.204 mW             0.324 mW
Idle, random buses                        not measured         2.032 mW
Ratio, buses held (judged)                3.4%                 3.0%
Ratio, random buses                       not measured         18.9%
Clock group at full load                  0.752 mW             4.315 mW
Clock group in idle                       0.012 mW             0.190 mW
========================================  ===================  ===================

The before column is the signed-off run's line for the totals and a rerun of
the old script on the placed database of 00:58 for the clock group. The rerun
gave 6.054 and 0.206 mW, 3.4%.

The gap to sign-off
-------------------

Sign-off and this check both count the standard cells as the total less the
RAM group. Sign-off's RAM group also holds the fixed power of the
specification's RAM estimates, 25.2 mW for the 19 macros, on top of their
Liberty power (37.159 mW), which makes its 62.359 mW. That part does not
enter the standard cells. The gap from 6.055 mW to sign-off's 11.099 mW was
taken apart in single steps. Each row changes one input of the row above
and was run in its own power session on the same DEF.

============================================================  ==========  ========
Step, standard cells at full load                             mW          Change
============================================================  ==========  ========
Placed database, ideal clocks, placement parasitics           6.055
Routed netlist, same settings                                 10.223      +4.168
Extracted parasitics of the final stage                       10.844      +0.621
Clock propagated through the tree (this check)                10.759      -0.085
Sign-off's activity instead of the simulator's                11.187      +0.428
Sign-off's own extraction instead of the final stage's        11.052      -0.135
Sign-off's copies of the RAM views                            11.100      +0.048
Sign-off power check                                          11.099
============================================================  ==========  ========

- Routed netlist: of the cells that only the routed netlist has, the 1,914
  cells of the clock tree take 3.85 mW, the 5,112 hold buffers 0.30 mW and
  the 394 port buffers 0.29 mW (at the final settings). The flops take
  0.97 mW more routed than placed, since their clock pins see the tree's
  slews. On the placed database the
  RAM clock pins hang straight on their unit gates with a 2.0 to 2.3 ns slew,
  and the analysis counts the 3,709 clock edges of an even bank as 5.6e8 per
  second instead of 1.33e9, so the RAMs showed 17.9 mW there against 36.1 mW
  routed. Why the analysis lowers that rate was not looked into.
- Activity: sign-off simulates the same workload in Verilator, whose traffic
  in the full-load window differs from the simulator's for the same seed (in
  the random phase 1,127 and 1,062 requests against 1,062 and 1,089 by cycle
  5,685). The workload makes several draws of the bench's generator inside
  one argument list or concatenation, and the two simulators evaluate these
  in different orders. In a copy of the bench with those draws in separate
  statements, both simulators pushed the same 2,477 requests. The RAMs' share
  of this step is 0.78 mW.
- Extraction: sign-off extracts its own parasitics with the kit's via
  resistances. Its SPEF holds 103.97 pF of net capacitance, the final stage's
  112.44 pF.
- RAM views: sign-off reads copies of the RAM Liberty files in which the
  clock-to-output arcs are combinational. With them the RAM output nets get
  0.230 mW of switching power in the RAM group, and the cells behind the RAM
  outputs 0.048 mW more.

With all three of sign-off's inputs the session gave 11.0996 mW for the
standard cells and 37.159 mW of RAM Liberty power, which with the fixed
25.2 mW is 73.458 mW, the sign-off figure.

Bad inputs
----------

Handing the full-load dump in as the idle one
(``make idle-power POWER_IDLE_VCD=build/power/full.vcd``) fails on the
request check, and make exits 2::

    idle_power: FAIL: core_req0_valid is not held low in the idle window (high 100.0% of the time, 0 transitions/s)

Handing in the random-bus dump as the idle one fails on the limit::

    idle_power: FAIL: idle is 18.9% of full load, above 15%

Not checked
-----------

- The random-bus case is 18.9%, above the 15% of the specification. The
  target is judged with the buses held, as the specification now states. A
  core that drives its request buses in wait-for-interrupt would miss it.
- 249,000 of 253,145 pins take their activity from the dumps. 4,032 pins on
  the RAM output nets and their loads get none from them, although the nets
  are in the dumps, and 113 pins at the clock root take the clock's rate.
  Sign-off annotates every pin.
- The full-load window is one seed of the workload. Its traffic differs
  between the simulator and sign-off's Verilator run until the bench's draws
  are taken out of argument lists and concatenations, which this change did
  not touch.
- The failure on a missing report section was not provoked.
- Glitch power is not counted, because both simulations have no cell delays.
  RAM power rests on typical-only views and is an estimate.
- The build was rebuilt at 01:28 with the timing ECO stage. The same check
  on a copy of that routed design (DEF SHA-256 1cc7758a...) passed with
  3.3% (0.359 mW idle, 10.876 mW at full load) and 20.0% with random buses.
  No sign-off power run was made on it.
