Full sign-off of commit f6da2ee
===============================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
f6da2ee (RTL 8cf05ee, the frozen RTL) with an empty build folder and an empty
home folder, on a machine shared with one CI run. It rebuilt everything from
synthesis to the GDS and the three timing models in 3 minutes, ran the whole
sign-off in 56 minutes and the project's own checks after it, 67 minutes in
all, and ended without an error. The clone stood beside the specification's
lock folder, so the lock check compared it.

Runs before it
--------------

The bench's mutant run on commit f0da66e (``signoff run ... --only
lock,design,bench,coverage,mutants``) caught 27 of 30 in the full draw and
17 of 20 in control logic, and ended in SIGNOFF FAIL only because the
pending mutants row then covered nothing::

    fail pending/all: nothing fails under the pending row nador_l1d:mutants:all: remove the row

The row was removed in 577d3b4. A ``make signoff`` on a clean clone of
2960e5b, started before that, was stopped after 15 checks had passed,
because the same row would have failed it.

Sign-off
--------

Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1098 s
    PASS  ir           2 of 2 items passed, 1992 s
    PASS  drc          3 of 3 items passed, 2601 s
    PASS  mutants      2 of 2 items passed, 2780 s
    PASS  clocks       10 of 10 items passed, 3377 s
    SIGNOFF PASS nador_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record was not applicable because the run wrote ``runs/signoff.csv`` afresh
(committed with this record). The other checks that passed are placement,
size, design, structure, grid, equiv, crossings, lvs, macros, bench,
electrical, parasitics, corners, coverage, power, routing, gatesim, rtl,
exceptions, constrained, sdc and goals.

=============================================  ==========================
Figure                                         Value
=============================================  ==========================
Setup slack, func, SS / TT / FF                +53.9 / +210.5 / +280.3 ps
Hold slack, func, SS / TT / FF                 +4.6 / +6.3 / +4.8 ps
Setup slack, shift, SS                         +6.45 ns
Port skew                                      22.1 ps
Clock latency at SS                            366 ps
Clock slew                                     24.2 ps
Static IR drop                                 1.65% (11.5 mV)
DRC violations, router violations              0, 0
Coverage, lines and branches                   98.9%, 98.4%
Mutants, all and control draws                 27 of 30, 17 of 20
Cells (logic), registers                       47,802, 10,256
Placed cells with tree, repair and hold        59,372
Utilization                                    55.2%
Power in the workload window                   73.5 mW (RAMs 62.4 mW)
=============================================  ==========================

The notes that the run printed are kept here because they limit what the
figures mean:

- The RAMs have typical views only, so paths that touch them, their power
  and the IR drop are estimates.
- DRC ran on 92 of the die's 460 windows, the sample that the command
  draws, and 48,961 markers lie in 13 rules that stock blocks break too.
- The rtl check rests 5 of 32,991 compare points on 20,000 random cycles.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins. The RAMs are black boxes.
- Mutant survivors 1, 16 and 20 (all) and 91, 103 and 105 (control) were not
  decided by the check's proof.

Repeat on commit ac64b8b
------------------------

``make signoff`` (without ``--record``) was run again in a fresh clone of
commit ac64b8b, which adds the project row ``locked-cells`` to
``signoff/pending`` and changes no flow or design file. It took 52 minutes
on a quieter machine and gave the same figures. This time the record check
compared the figures with ``runs/signoff.csv`` and passed::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS nador_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

More DRC windows
----------------

The DRC check was run twice more on the same layout with other draws of 92
windows each (``signoff run ... --only drc --seed 2`` and ``--seed 3``, 1,340
and 1,203 s). Both passed, with 47,856 and 47,560 markers in the rules that
stock blocks break. How far the three draws overlap was not measured.

Own checks
----------

All passed on the routed design of the same run::

    scan_shift: PASS: 16 chains, 10256 flops, 4096 bits checked, 7 s
    reset_unknown: PASS: 6 runs, no unknown control output in 1930 cycles after reset, 79 s
    slvt_share: PASS: SLVT is 1.6% of 59372 cells, limit 32%
    idle_power: standard cells 0.204 mW idle, 6.055 mW at full load, 3.4% (limit 15%)
    ram_hold: 5112 hold buffers, 5 of them in chains that end at RAM inputs
    clock_report: flops        10256 pins, insertion 362.0 to 417.2 ps (mean 394.1), early 315.9 to 355.5 ps, spread 55.3 ps

The idle-power estimate reads the placed database, before the clock tree.
The SLVT share fell from 17.2% in the first routed run because the RTL
changed since (bc3325b to 8cf05ee), and synthesis now needs far fewer fast
cells. The outline report gives 52.70% at the frozen outline of 712 rows.

The routed layout picture, ``2026-12-20-signoff-f6da2ee-routed.png``, was made
by ``make route-picture`` in the same clone.

Not checked
-----------

Hold slack is only 4.6 ps at SS, against 18.0 ps in the run of commit
1cef185. The five worst hold paths in the reports of SS and FF all run from
``core_req0_wdata`` inputs into port 0's request queue, timed from the
specification's minimum input delay of 0 at the mean clock arrival, with a
capture flop 56 ps after that mean::

    core_req0_wdata[34] -> u_port0.entry_data[3][34]$_DFFE_PP_   slack 0.0046 (MET)

Flat timing with the level above can be a few picoseconds worse than the
block alone, so hold at the block's boundary should be checked flat. Paths
inside the block were not listed, since the report keeps only five.

The even banks lead their flops by 14 to 18 ps, short of the 50 ps aimed
for.
