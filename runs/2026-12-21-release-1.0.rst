Release 1.0
===========

Release 1.0 of Nador-L1D is commit b4005f3. From a clean
clone of that commit, with an empty build folder and an empty home folder,
``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis
through the timing ECO to the GDS and the views, measured idle power, ran the
whole sign-off with the release bars, and then the project's own checks.
Sign-off gave **SIGNOFF PASS, 31 checks passed, with frozen, antenna and levels not applicable** in run ``release-b4005f3`` (``make signoff`` took 81 minutes in all). The record check compared 24 recorded figures and passed, and the faults check planted all fourteen faults and saw each own check fail. Every own check passed: scan shift through the sixteen chains, the four-state reset, the SLVT share (1.5%), the clock-gate check, idle power (3.3% with held buses), the outline, the RAM hold count (0), the clock report, the hold classes (2,575 buffers), the model check and the abstract check. The release
bars compare the main figures with the committed ``runs/signoff.csv`` of run
signoff-bf05dbd and fail on any open item; ``signoff/pending`` is empty.

The layout is that of run signoff-bf05dbd: the release build's routed DEF
and GDS are byte-identical to that run's, and its abstract, constraints and
timing models equal the committed ones in ``views/``. Its figures are those of
the README's targets table.

Hand-off files
--------------

The views in ``views/`` are committed. The files below are products of
``make views`` in ``build/final/``; their SHA-256 sums in the release build
are:

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
``nador_l1d.gds``          0f21ed3de5022e754cbe41879f06d65c13e9150c263cd379a6d078ce596f5d02
``nador_l1d.def``          337b3ebb19f26efabafd5c9d7f9aeb7c8857a1917484ad742547c6f5629a1c32
``nador_l1d.v``            21ead4415ff9d51e553d0e4bd27288daf6f83ac7486d882ebde9f28cd068e86b
``nador_l1d_pg.v``         d83e2983e719f5b538cca3e83568e4163c837d615cad54e4c94b46c9ce1460eb
``nador_l1d.spef``         b5460faff4851e17454f5c3140a98b492ae61a8d01874ad5ceda770d890847b9
=========================  ================================================================

The GDS is written without time stamps, so a rebuild from the same commit
gives the same file.

DRC coverage
------------

Each DRC draw checks 92 of the 460 windows. The release run's draw is the
same as run signoff-bf05dbd's. With the draws ``--seed`` 2 to 21 on the same
layout, 315 of the 460 windows have been checked, all clean
(``runs/2026-12-21-drc-windows.txt``). The remaining windows lie mostly over
the RAMs and in the margins, where there is no logic cell.

Still open
----------

- 145 DRC windows have not been checked; 109 of them hold no logic cell.
- Idle power with random values on the idle request buses is 19.6% of full
  load, above the 15% limit; the target is judged with the buses held.
- The port registers' spread from the mean clock arrival is 48.0 ps against
  the 55.6 ps limit.
- One port of the timing models, ``core_req1_addr[4]``, reads 11 to 13 ps
  less hold slack than the block; every port group agrees within 3.3 ps.
- Mutant survivors 1, 16 and 20, and 91, 103 and 105 in control logic, are
  not proved equivalent.
- RAM timing, power and IR drop rest on typical-only views and are
  estimates, and the RAM cells of the GDS are empty.
