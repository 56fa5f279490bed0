Release 2.0
===========

Release 2.0 of Nador-L1D, the compact derivative ``nador_l1d_compact``
beside releases 1.0 and 1.1, is commit f1015ea. From a clean clone of that
commit, with an empty build folder and an empty home folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 1.0 from synthesis through the
timing ECO to the GDS and the views, ECO 1 on its routed database, and the
compact layout from its own synthesis; measured idle power of the three
layouts; ran the three sign-offs with the release bars, at most two side by
side; and then the project's own checks on the three layouts. Make ended
with exit 0 after 150 minutes (17:41:13 to 20:11:17 UTC, 2026-12-22).

Sign-off
--------

==========================  ============================  ==========================================
Level                       Run                           Verdict
==========================  ============================  ==========================================
``nador_l1d`` (v1.0)        ``release-f1015ea``           **SIGNOFF PASS**, 30 passed; not
                                                          applicable: lock, frozen, antenna, levels
``nador_l1d_eco1``          ``release-eco1-f1015ea``      **SIGNOFF PASS**, 31 passed; not
                                                          applicable: lock, antenna, levels
``nador_l1d_compact``       ``release-compact-f1015ea``   **SIGNOFF PASS**, 30 passed; not
                                                          applicable: lock, frozen, antenna, levels
==========================  ============================  ==========================================

The verdict lines were::

    SIGNOFF PASS nador_l1d_eco1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS nador_l1d: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS nador_l1d_compact: 30 passed; not applicable: lock, frozen, antenna, levels

All three ran with ``--release``: the record check passed 24 of 24 items on
each level against the committed ``runs/signoff.csv``, the rebuilt check
found the committed views equal to those just built (5 of 5 files on the
compact level), the faults check planted each level's faults and saw each
own check fail on its fault (the compact level's five: swapped abstract
pins, a grown die, a turned bank, scaled model hold and a full-load random
idle dump), and the goals check passed 5 of 5 on the compact level (die
35,611.6 um2 against 35,800, hit latency 4 on all 16 banks, two hits a
cycle, a fill in 4 cycles). ``signoff/pending`` is empty.

The lock check was not applicable in these runs: the clone stood in a
folder with no locked copy of the limits beside it, and the check reported
that nothing was compared. It was run on its own for the three
configurations at the same commit, from a clone beside the locked copy
(``signoff run signoff/<level>.toml --only lock``), and passed 3 of 3 items
(files, pending, limits) on each level. Release 1.1's run had compared the
lock in the same run.

Figures from the three reports:

=================================  ===================  ===================  ===================
Figure                             v1.0                 ECO 1                compact
=================================  ===================  ===================  ===================
Setup slack, func SS / TT / FF     +58.8 / +204.0 /     +53.7 / +199.2 /     +38.1 / +180.5 /
                                   +278.2 ps            +277.8 ps            +258.1 ps
Hold slack, SS / TT / FF           +15.3 / +16.3 /      +23.2 / +16.3 /      +22.8 / +17.3 /
(func and shift)                   +12.0 ps             +11.0 ps             +12.2 ps
Scan shift setup at SS             +6.44 ns             +6.39 ns             +6.44 ns
Port registers' spread             48.0 ps              48.0 ps              49.0 ps
Die                                43,902.0 um2         43,902.0 um2         35,611.6 um2
Placed cells                       57,014               57,414               56,462
Logic cells (after synthesis)      47,802 (47,879)      47,802 (47,879)      47,906 (47,964)
Utilization, routed                54.7%                54.8%                67.3%
Wire length                        620,718 um           622,057 um           599,198 um
Power (workload, TT)               73.50 mW             73.11 mW             72.76 mW
Static IR drop                     1.65%                1.65%                0.92%
DRC (one draw), LVS                clean (92 of 460     clean (92 of 460     clean (75 of 374
                                   windows)             windows)             windows)
Lines, branches covered            98.9%, 98.4%         98.9%, 98.4%         98.9%, 98.4%
Mutants killed, all / control      90%, 85%             90%, 85%             90%, 85%
=================================  ===================  ===================  ===================

The v1.0 and ECO 1 figures equal those of release 1.1, and the compact
figures those of run signoff-compact-e7b5a1f.

Own checks
----------

Every own check passed on the three layouts, in the same make run:

- idle power at TT on the routed designs, against 15%: v1.0 3.3% with held
  buses; ECO 1 3.4% held and 4.8% random; compact 3.3% held and 8.5%
  random;
- scan shift through the sixteen chains (10,256 flops) and the four-state
  reset on RTL and netlist, on all three; the SLVT share (v1.0 1.5%, ECO 1
  1.4%, compact 3.1%); the clock-gate check, nine runs each on v1.0's and
  the patched RTL;
- the floorplan and scan check (compact: die 213.192 x 167.040 um, aspect
  1.276, 67.3% routed, 16 chains of 641 flops, pin sides and west order),
  and ``make compact-outline``: 65.18% at the floorplan, 608 rows;
- the RAM hold count: 0 hold buffers in front of RAM inputs on v1.0 and
  ECO 1, 4 of at most 50 on the compact layout;
- the clock report (compact at SS: flops' insertion 307.8 to 407.1 ps,
  mean 346.0 ps; RAM clocks mean 284.6 ps);
- the hold classes: 2,575 hold buffers on v1.0 and ECO 1, 1,764 on the
  compact layout (L2 inputs 271, core inputs 134, flop to flop 206, reset
  and scan inputs 58, RAM inputs 4, scan links 1,091);
- the model check (every port group within 8 ps of the routed block at SS,
  TT and FF on each level; on the compact level the largest port difference
  is 3.1 ps at FF) and the abstract check, on ECO 1 also against release
  1.0's abstract.

Time and memory
---------------

==========================================  ==================  =======
Step                                        UTC                 Minutes
==========================================  ==================  =======
Three layouts, idle power of each           17:41 to 18:03      22
v1.0 and ECO 1 sign-offs, side by side      18:03 to 19:10      67
ECO 1 and v1.0 own checks                   19:10 to 19:18      8
Compact sign-off                            19:10 to 20:09      58
Compact own checks                          20:09 to 20:11      2
Whole run                                   17:41 to 20:11      150
==========================================  ==================  =======

The ECO 1 and v1.0 own checks ran beside the compact sign-off. Each
sign-off ran with four jobs, on a machine of 15 cores and 47 GB
without swap. A sampler read ``free -m`` every 20 s. Memory in use peaked
at 36.5 GB (11.8 GB still available) at 18:34, with the v1.0 and ECO 1
sign-offs side by side; a DRC draw on the compact layout (``signoff run
--only drc --seed N``, about 3 GB) ran beside the release run from 18:08
on and is included in that figure. The whole run took half of the five
hours allowed. The v1.0 and ECO 1 sign-offs took 67 and 66 minutes, against
146 minutes at six jobs and 157 at four in runs signoff-v10-c926cd2 and
signoff-eco1-c926cd2, and release 1.1's run of the same two levels took 174
minutes in all; the compact sign-off took 58 minutes, against 50 and 57 in
its earlier runs. Why the first two were faster here was not examined, so
a release run may take longer on another day or machine.

Hand-off files
--------------

The views in ``views/`` (ECO 1), ``views/1.0/`` (release 1.0) and
``views/compact/`` (the compact derivative) are committed and equal those
of the release build. The other files below are products of ``make views``,
``make eco1-views`` and ``make compact-views``; their SHA-256 sums in the
release build are:

==================================  ================================================================
File                                SHA-256
==================================  ================================================================
compact ``nador_l1d.gds``           2feba6748ffe9d1554d4dd70f849e538798ad1152b1183606376f3d490ec1715
compact ``nador_l1d.def``           3abd79f34a24df4468e98c3cd44cd498a1dd4269a4a8451771aa8785d0db396b
compact ``nador_l1d.v``             6fef70a89d44427f66981cab188cb3dec62ff3c26cb19a749d602e0d27d206f0
compact ``nador_l1d_pg.v``          eb3d3352c25f779c0fa392259335621bd55591787831dcb5bf42bc4fde826e37
compact ``nador_l1d.spef``          8a228988ba9a21be617047feeb5b0ad40da0dd8981beac61c4b7a9d0e5305e89
compact synthesis ``nador_l1d.v``   be1879c4e65f790d6a6029d125b9b5c2f8ccf9f5ab3a31b3de5a9b9b20c641fe
ECO 1 ``nador_l1d.gds``             2e75ed8b119047066ac2d875a1c92ad2981e36fe7be42612e5e66013b3f221ea
ECO 1 ``nador_l1d.def``             191b8faced51e479aa4ca7dd2eefaf790b32ef2d8f0b08db268f21bd2a69fde2
ECO 1 ``nador_l1d.v``               2814cc52205b0caacbcb87542c570b980e75007fb5ded62f4c32470c799e1622
ECO 1 ``nador_l1d_pg.v``            4a49f809fe12d61cc16d23c0b34850ed146f91baad1a175c34fe8fab6f0f3e7a
ECO 1 ``nador_l1d.spef``            e384931cae54771eb346308f10675958aea25320afa2b28b4ded7f5b0fb32d51
ECO 1 synthesis ``nador_l1d.v``     f38afec842271bde2a51c475df44600c821e6a3fb762870e037d1ab25ba92295
v1.0 ``nador_l1d.gds``              0f21ed3de5022e754cbe41879f06d65c13e9150c263cd379a6d078ce596f5d02
v1.0 ``nador_l1d.def``              337b3ebb19f26efabafd5c9d7f9aeb7c8857a1917484ad742547c6f5629a1c32
v1.0 ``nador_l1d.v``                21ead4415ff9d51e553d0e4bd27288daf6f83ac7486d882ebde9f28cd068e86b
v1.0 ``nador_l1d_pg.v``             d83e2983e719f5b538cca3e83568e4163c837d615cad54e4c94b46c9ce1460eb
v1.0 ``nador_l1d.spef``             b5460faff4851e17454f5c3140a98b492ae61a8d01874ad5ceda770d890847b9
==================================  ================================================================

The v1.0 and ECO 1 files carry the checksums of the release 1.1 record, so
both were rebuilt as released. The compact GDS, DEF, netlist and parasitics
equal those of the release attempt of 5bf57e5, whose layout run
signoff-compact-e7b5a1f signed off.

Earlier release run
-------------------

- 5bf57e5 (2026-12-22): three sign-offs side by side ran the machine out of
  memory and ECO 1's was killed; make now runs two at a time (fabc01b). Its
  compact sign-off failed the faults check, fixed in e7b5a1f
  (``runs/2026-12-22-release-2.0-attempt.rst``).
