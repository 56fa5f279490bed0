Own checks on the ECO 1 layout
==============================

ECO 1 adds 365 AND gates and 35 enable buffers to the v1.0 routed design and
keeps its die, pins and hold buffers. The project's own checks were run on
that layout with ``make eco1-checks`` (``eco/checks.mk``), which calls the
v1.0 check targets of ``scripts/checks.mk`` with the ECO's files and writes
everything under ``build/checks/eco1/``.

The layout in ``build/eco1/final`` was written by ``make eco1-views`` between
12:05 and 12:07 UTC on 2026-12-21. Its ECO script, saved at 12:05, is the
one that commit 51efc89 holds. The views' header names a8dba69, the commit
checked out when they were written. The routed DEF's SHA-256 begins ``191b8faced51e479``. The
abstract was compared with the rebuilt v1.0 abstract in ``build/final``.

Because ``eco/eco.mk`` did not yet include ``eco/checks.mk``, the target was
run as ``make -k -f Makefile -f eco/checks.mk eco1-checks``. The ``-k`` lets
every check run after a failure. It took 7 minutes 51 seconds, with at most
three threads at once (the three model corners). Make exited 2, because the
model check failed.

Results
-------

====================  =============================================  ======
Check                 Input                                          Result
====================  =============================================  ======
Scan shift            netlist written from the ECO DEF               pass
SLVT share            ECO DEF                                        pass
Reset from unknown    patched RTL, ECO netlist                       pass
Clock gates in idle   patched RTL, nine bench runs                   pass
Floorplan and scan    ECO DEF                                        pass
Hold at the RAMs      ECO DEF                                        pass
Clock report          ECO database and SPEF, three corners           pass
Hold classes          ECO database and SPEF, FF                      pass
Timing models         ECO models against the ECO block               fail
Abstract              ECO LEF against the ECO DEF and the v1.0 LEF   pass
====================  =============================================  ======

The result lines were::

    scan_shift: PASS: 16 chains, 10256 flops, 4096 bits checked, 8 s
    slvt_share: PASS: SLVT is 1.4% of 57414 cells, limit 32%
    reset_unknown: RTL of design.json from build/eco1
    reset_unknown: PASS: 6 runs, no unknown control output in 1930 cycles after reset, 6 s
    reset_unknown: netlist build/checks/eco1/final/nador_l1d.v
    reset_unknown: PASS: 6 runs, no unknown control output in 1930 cycles after reset, 116 s
    gate list: 16 design files from build/eco1/rtl
    gate_check: PASS, 9 runs
    check_floorplan: utilization 54.8% (cells 8892 um2, macros 14582 um2, core 42853 um2)
    check_floorplan: chain lengths 641 641 641 641 641 641 641 641 641 641 641 641 641 641 641 641, 10256 of 10256 scan flops stitched
    check_floorplan: PASS
    ram_hold: PASS, 19 RAMs, 0 of at most 50 hold buffers in front of their inputs
    clock_report: flops        10256 pins, insertion 329.9 to 425.2 ps (mean 359.3), early 276.2 to 348.4 ps, spread 95.3 ps
    clock_report: RAM clocks      20 pins, insertion 266.5 to 314.2 ps (mean 294.5), early 227.2 to 271.1 ps, spread 47.7 ps
    hold_classes: 2575 hold buffers in 1907 chains
    check_model: slow: L2 inputs              61.0       33.8        58.6       44.3       +2.5     -10.6
    check_model: FAIL: 1 group differences beyond 8 ps or unmatched ports
    check_abstract: reference build/final/nador_l1d.lef: SIZE, 757 pin names and directions, 796 pin shapes compared
    check_abstract: PASS: build/eco1/final/nador_l1d.lef matches the floorplan, build/eco1/final/nador_l1d.def and build/final/nador_l1d.lef

The clock lines are those of the SS corner. The gate check ran the bench's
own file list with each ``rtl/nador_*.sv`` taken from ``build/eco1/rtl``,
where the patch changes ``nador_fill.sv`` and ``nador_request_port.sv``.

Hold buffers
------------

``make hold-classes`` was run on both layouts with the same script on the
same day, v1.0 with ``HOLD_WORK=build/checks/eco1/v1.0``. The v1.0 figures
equal those of run 2026-12-21-hold-buffers.

=========================  =====================  ======================
Class (FF)                 v1.0 chains / buffers  ECO 1 chains / buffers
=========================  =====================  ======================
Scan links, two leaf nets  1,081 / 1,229          1,081 / 1,229
Scan links, one leaf net   5 / 5                  5 / 5
Flop to flop (func)        245 / 384              246 / 385
Core inputs                161 / 461              257 / 460
L2 inputs                  176 / 438              302 / 438
Reset and scan inputs      16 / 58                16 / 58
RAM inputs                 0 / 0                  0 / 0
All                        1,684 / 2,575          1,907 / 2,575
=========================  =====================  ======================

The ECO added no hold buffer. Both DEFs hold the same 2,575 hold buffer
components, with the same masters and placements. The ECO placed 223 of its
AND gates between two hold buffers of one v1.0 chain, and the script starts
a new chain behind such a gate, so the chains rose by exactly 223. One
buffer is counted under flop to flop instead of core inputs, because the
worst hold path through it now starts at a register.

Timing model failure
--------------------

At SS the L2 input group's worst hold slack is 33.8 ps in the model and
44.3 ps in the block, 10.6 ps apart against the check's 8 ps. Both figures
belong to ``l2_fill_valid``. The same port already differed in v1.0: a run
of ``make check-model`` on ``build/final`` on the same day
(``MODEL_WORK=build/checks/eco1/v1.0/model``) gave model 31.5 ps and block
42.0 ps, a note that is not judged, and the check passed. There the group's
worst was ``l2_fill_id[1]`` at 28.6 ps in the block. ECO 1 puts AND gates in
front of the fill data, chunk and ID inputs, and that port now reads
49.5 ps, so ``l2_fill_valid`` decides the group and its port difference
becomes the group's. The model reads less hold slack than the block, so it
is pessimistic for the level above. Why this port, and ``core_req1_addr[4]``
(15.8 ps at SS on ECO 1, 11.3 ps on v1.0), differ by more than the check's
error budget was not found in this run. A later probe found it (run
2026-12-21-model-timers): the layout tool, which writes the models, times a
few cells on these inputs' hold paths faster than the open timer in which
the check times the block. No fix was made, and the check stays failed for
ECO 1.

Abstract reference
------------------

``check_abstract.py --reference`` holds the abstract to the reference's
SIZE, pin names, directions and pin rectangles by layer, within 0.5 nm. The
ECO abstract matched v1.0's in all 757 pins and 796 shapes. Only the title
line of the two files differs.

To see it fail, the ECO LEF, the ECO DEF, the v1.0 LEF and the script were
copied into a folder of their own in ``/tmp``, and a pin was moved with the
new case ``tests/cases/abstract_pin_moved.py``::

    abstract_pin_moved: core_req0_wdata[32] moved from y 137.728 to y 138.016 in build/eco1/final/nador_l1d.lef
    check_abstract: fault: pin core_req0_wdata[32] has shapes M6 (0 138.016) (0.069 138.048) in the abstract and M6 (0 137.728) (0.069 137.76) in the reference
    check_abstract: FAIL: 1 faults in build/eco1/final/nador_l1d.lef

The script exited 1. Without ``--reference`` the same LEF passes, because the
pin stays on the west edge and inside the port 0 request band. With
``tests/cases/abstract_pins_swapped.py`` applied to a fresh copy, the
reference comparison reported both pins and the band check both bands, four
faults in all.

Not run or not checked
----------------------

- The timing model check failed on ECO 1, as described above.
- ``make outline`` and the idle-power check are not part of this target. The
  ECO leaves the floorplan alone, and ECO 1's idle power has its own target.
- The floorplan and scan check read the routed ECO DEF, whereas v1.0 runs it
  on the placed DEF. It passed, but it was not run on the v1.0 routed DEF for
  comparison.
- The new fault case is not among the faults that sign-off plants. It was
  planted by hand, once.
