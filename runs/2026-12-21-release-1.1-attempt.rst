Release 1.1: first release run, stopped by a missing build step
=================================================================

Release 1.1 was not cut. The release run built both levels from a clean
clone, and v1.0's sign-off passed with the release bars, but ECO 1's
sign-off failed because ``make signoff`` never built the ECO's patched RTL
and its synthesis, which the ECO's configuration reads. The cause is fixed in
commit 0650e0e; the release run has to be made again.

What was run
------------

Commit 271d8f0 was cloned to a folder of its own, its ``build`` linked to an
empty folder, and ``make signoff SIGNOFF_ARGS=--release`` ran with an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``PYTHON_EXE`` set. It started at 18:56 UTC. The builds of both levels and
both idle-power measurements ended at 19:44, and the two sign-off runs then
went side by side with four jobs each, until 22:12 (ECO 1) and 22:15 (v1.0).
Two DRC draws on the session's own ECO 1 build and a CI run shared the
machine during the first hour.

Results
-------

- v1.0: **SIGNOFF PASS, 31 checks passed, with frozen, antenna and levels
  not applicable**, release bars on, record compared. Run
  ``release-271d8f0``.
- ECO 1: **SIGNOFF FAIL**, 19 checks passed::

    SIGNOFF FAIL nador_l1d_eco1 (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record; not applicable: antenna, levels

  Every failed check stopped on the same two missing inputs::

    error run: the design's files: there is no file build/eco1/rtl/nador_clock_gate.sv
    error run: files.synth: there is no file build/eco1/synth/nador_l1d.v

  ``goals`` and ``record`` failed because the bench did not run, so twelve
  recorded figures were not measured. The checks that read the layout all
  passed: lock, structure, crossings, frozen, placement, grid, routing, drc,
  lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, rebuilt and faults. Setup slack at SS was +53.7 ps and hold
  +11.0 ps, as in run signoff-eco1-c926cd2. ``clocks``, which rests on the
  timing audits, passed 7,069 s (118 minutes) into the run; v1.0's passed at
  7,502 s. The audits' time-out is 180 minutes.
- Make stopped after the two sign-offs, so the own checks did not run in it.
  They were run afterwards on the same build folder, with the same empty
  home folder, as ``make signoff`` would have run them (13 minutes): every
  own check of v1.0 passed, model check included, and every own check of
  ECO 1 passed but its model check, which failed as before (L2 inputs at
  SS, 33.8 against 44.3 ps; run 2026-12-21-model-timers). Hold classes
  counted 2,575 hold buffers on both layouts.
- Idle power (``make idle-power-eco1`` inside the run): 3.4% with held buses
  and 4.8% with random buses, as before.

The release build's files equal those of the signed-off layouts:

=================================  ==================
File                               SHA-256 begins
=================================  ==================
v1.0 ``nador_l1d.gds``             ``0f21ed3de5022e75`` (release 1.0)
v1.0 ``nador_l1d.def``             ``337b3ebb19f26efa``
ECO 1 ``nador_l1d.gds``            ``2e75ed8b11904706``
ECO 1 ``nador_l1d.def``            ``191b8faced51e479``
ECO 1 ``nador_l1d.v``              ``2814cc52205b0caa``
ECO 1 ``nador_l1d_pg.v``           ``4a49f809fe12d61c``
ECO 1 ``nador_l1d.spef``           ``e384931cae54771e``
=================================  ==================

Cause
-----

The ECO's layout is built from v1.0's routed database by ``eco/eco1.tcl``
alone, so ``eco1-views`` depends on neither the patched RTL
(``build/eco1/rtl``) nor its synthesis (``build/eco1/synth/nador_l1d.v``).
The ECO's configuration names both: the first as its design's files, the
second as ``files.synth``. In the runs that signed ECO 1 off
(signoff-eco1-c926cd2) both were already in the build folder, made by
``make bench-eco1`` and ``make eco1-equivalence``, so the gap did not show.
CI builds the patched RTL but not its synthesis, and runs only lock, design
and bench on it.

Fix
---

Commit 0650e0e makes ``signoff`` and ``signoff-eco1`` depend on
``eco1-synth``, which builds the patched copy first. On a clean clone of
0650e0e with an empty build folder and an empty home folder, ``make
eco1-synth`` took 41 s and wrote a netlist byte-identical to the one that
run signoff-eco1-c926cd2 proved (SHA-256 begins ``f38afec842271bde``), and
``signoff run signoff/nador_l1d_eco1.toml --only lock,design,size`` passed
all three checks (47,879 cells after synthesis). ``make -n signoff`` on that
clone lists the patch and the synthesis before the ECO's sign-off. CI passed
on a clean clone of 0650e0e in 18.6 minutes, beside the release run.

Not done
--------

The release run was not made again: from a clean clone it takes about three
and a half hours here, which did not fit in this session. Next: ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of main, then the record and the
README.
