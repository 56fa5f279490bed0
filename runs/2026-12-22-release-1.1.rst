Release 1.1
===========

Release 1.1 of Nador-L1D, release 1.0 with ECO 1, is commit b1d2057. From
a clean clone of that commit, with an empty build folder and
an empty home folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt release
1.0 from synthesis through the timing ECO to the GDS and the views, built
ECO 1 on its routed database (the patched RTL, its synthesis, the edit, the
GDS and the views), measured idle power of both layouts, ran the two
sign-offs side by side with the release bars, and then the project's own
checks on both layouts. Make ended with exit 0 after 173.7 minutes
(23:48 to 02:42 UTC, 2026-12-21 to 22).

Sign-off
--------

========================  ===========================  ==================================================
Level                     Run                          Verdict
========================  ===========================  ==================================================
``nador_l1d`` (v1.0)      ``release-b1d2057``          **SIGNOFF PASS**, 31 passed; not applicable:
                                                       frozen, antenna, levels
``nador_l1d_eco1``        ``release-eco1-b1d2057``     **SIGNOFF PASS**, 32 passed; not applicable:
                                                       antenna, levels
========================  ===========================  ==================================================

The verdict lines were::

    SIGNOFF PASS nador_l1d: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS nador_l1d_eco1: 32 passed; not applicable: antenna, levels

Both ran with ``--release``: the record check passed 24 of 24 items on
each level against the committed ``runs/signoff.csv`` (v1.0 from run
signoff-bf05dbd, ECO 1 from run signoff-eco1-c926cd2), and
``signoff/pending`` is empty for both. ECO 1's frozen check held the v1.0
database's ports, pins, pin order, outline, clock tree and placement (400
cells added, none removed, resized or moved, 776 nets rerouted). The faults
check planted the fourteen faults of v1.0 (1,700 s) and ECO 1's idle-power
fault (1,563 s), and each own check failed on its fault. The rebuilt check
found the committed views equal to those just built, for both levels. The
timing audits passed 5,639 and 6,082 s into the two runs, inside the
tripled time-out.

Figures from the two reports:

=================================  ===================  ===================
Figure                             v1.0                 ECO 1
=================================  ===================  ===================
Setup slack, func SS / TT / FF     +58.8 / +204.0 /     +53.7 / +199.2 /
                                   +278.2 ps            +277.8 ps
Hold slack, SS / TT / FF           +15.3 / +16.3 /      +23.2 / +16.3 /
(func and shift)                   +12.0 ps             +11.0 ps
Scan shift setup at SS             +6.44 ns             +6.39 ns
Port registers' spread             48.0 ps              48.0 ps
Placed cells                       57,014               57,414
Utilization                        54.7%                54.8%
Static IR drop                     1.65%                1.65%
DRC (92 of 460 windows), LVS       clean                clean
Lines, branches covered            98.9%, 98.4%         98.9%, 98.4%
Mutants killed, all / control      90%, 85%             90%, 85%
=================================  ===================  ===================

Own checks
----------

Every own check passed on both layouts, in the same make run:

- idle power at TT on the routed designs: v1.0 3.3% of full load with held
  buses; ECO 1 3.4% with held buses (0.358 of 10.438 mW) and 4.8% with
  random buses (0.504 mW), against 15%;
- scan shift through the sixteen chains (10,256 flops), the four-state
  reset on the RTL and on the netlist, the SLVT share (1.5% and 1.4% of the
  routed cells), the clock-gate check over the nine bench runs, the
  floorplan and scan check, the RAM hold count (19 RAMs, 0 hold buffers in
  front of their inputs), the clock report, and the hold classes (2,575
  hold buffers on both layouts);
- the model check: on ECO 1 every port group at SS, TT and FF within 4.1 ps
  of the routed block, the largest port difference -4.1 ps
  (``core_rsp0_data[54]`` setup at SS); the L2 inputs' hold at SS is 41.2 ps
  in the model and 44.3 ps in the block (run 2026-12-21-model-joint-inputs);
- the abstract check, on ECO 1 also against release 1.0's abstract.

Hand-off files
--------------

The views in ``views/`` (ECO 1) and ``views/1.0/`` (release 1.0) are
committed and equal those of the release build. The other files below are
products of ``make views`` and ``make eco1-views``; their SHA-256 sums in the
release build are:

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
ECO 1 ``nador_l1d.gds``         2e75ed8b119047066ac2d875a1c92ad2981e36fe7be42612e5e66013b3f221ea
ECO 1 ``nador_l1d.def``         191b8faced51e479aa4ca7dd2eefaf790b32ef2d8f0b08db268f21bd2a69fde2
ECO 1 ``nador_l1d.v``           2814cc52205b0caacbcb87542c570b980e75007fb5ded62f4c32470c799e1622
ECO 1 ``nador_l1d_pg.v``        4a49f809fe12d61cc16d23c0b34850ed146f91baad1a175c34fe8fab6f0f3e7a
ECO 1 ``nador_l1d.spef``        e384931cae54771eb346308f10675958aea25320afa2b28b4ded7f5b0fb32d51
ECO 1 synthesis ``nador_l1d.v`` f38afec842271bde2a51c475df44600c821e6a3fb762870e037d1ab25ba92295
v1.0 ``nador_l1d.gds``          0f21ed3de5022e754cbe41879f06d65c13e9150c263cd379a6d078ce596f5d02
v1.0 ``nador_l1d.def``          337b3ebb19f26efabafd5c9d7f9aeb7c8857a1917484ad742547c6f5629a1c32
v1.0 ``nador_l1d.v``            21ead4415ff9d51e553d0e4bd27288daf6f83ac7486d882ebde9f28cd068e86b
v1.0 ``nador_l1d_pg.v``         d83e2983e719f5b538cca3e83568e4163c837d615cad54e4c94b46c9ce1460eb
v1.0 ``nador_l1d.spef``         b5460faff4851e17454f5c3140a98b492ae61a8d01874ad5ceda770d890847b9
==============================  ================================================================

The v1.0 files carry the checksums of the release 1.0 record, so v1.0 was
rebuilt as released. The ECO 1 GDS, DEF, netlists and parasitics equal
those of run signoff-eco1-c926cd2 and of the first release run (271d8f0),
and the ECO synthesis equals the netlist that run proved.

Earlier release runs
--------------------

- 271d8f0 (2026-12-21): v1.0 passed, ECO 1 failed because ``make signoff``
  did not build the ECO's patched RTL and its synthesis; fixed in 0650e0e
  (``runs/2026-12-21-release-1.1-attempt.rst``).
- 5a585d1 (2026-12-21): stopped by hand after 27 minutes, in ECO 1's
  idle-power step before the sign-offs, when the ECO 1 models were to be
  written again with gate inputs timed one by one (be478cb); it gave no
  verdict.

DRC coverage
------------

Each DRC draw checks 92 of the 460 windows. The release run's draw on
ECO 1 is that of run signoff-eco1-c926cd2. With the draws ``--seed`` 2 to
12 on the same layout, 260 of the 460 windows have been checked, all clean,
and 20 of the 25 windows that hold ECO cells (347 of its 400 cells;
``runs/2026-12-21-eco1-drc-windows.txt``). On v1.0, 315 windows have been
checked (``runs/2026-12-21-drc-windows.txt``).

Still open
----------

- DRC: 200 windows of ECO 1 unchecked, 137 of them with no logic cell; five
  windows with ECO cells (0,14 3,13 3,14 5,5 22,7) have no draw. On v1.0,
  145 windows are unchecked.
- Core-request setup margin at SS is 45.1 ps in ECO 1 against 102.6 ps in
  v1.0, above the +30 ps target.
- The rtl check rests 20 of 32,991 compare points on random cycles in
  ECO 1 (v1.0: 16).
- Release 1.0's models keep the layout tool's joint-input reading: up to
  8.9 ps more hold than the block needs on six inputs.
- The weak points of release 1.0 in the README stand: the port registers'
  spread (48.0 against 55.6 ps), the unproved mutant survivors, the reasoned
  clock-gate drain bound, the even banks' RAM clock lead, the bench's
  different traffic in the simulator and in Verilator, and RAM timing,
  power and IR drop from typical-only views, which are estimates.
