Equivalence of the placed netlist
=================================

The placed netlist (scan flops swapped and stitched, ports buffered, repaired)
is proved equal to the RTL in functional mode, with ``scan_en`` held low and
the scan outputs left out.

Cause
-----

The first proof of the placed netlist of the first RTL ran for 15 minutes and
ended without an answer, with 5,516 registers left unpaired, the inferred
clock gates among them. The same job on the synthesized netlist said the two differ, at the same
clock gates. The job gave the checker the synthesis stages but not the clock
gates that synthesis had inferred, and it held every x of the RTL to the
netlist, while the RTL has reads past the end of three arrays.

Fix
---

Synthesis now writes its hints, which name the inferred clock gates, and the
job reads each gate as the enable of its flip-flops and lets an x of the RTL
take any value, as the reference's findings and the hints ask. The checker's
own lines are kept in ``tools/logs/2026-12-20-equivalence.txt``.

==================================  ==================  ==============
Job                                 Before              After
==================================  ==================  ==============
Synthesized netlist                 not equivalent      equivalent, 42 s
Placed netlist                      no answer, 15 min   equivalent, 38 s
==================================  ==================  ==============

Not checked
-----------

The proof is in functional mode only. Shift mode, the scan chains and the
inferred clock gates' test enables are not compared, and no scan shift
simulation has been run yet.

Reads past the end of an array
------------------------------

Two RTL commits later the same job stopped finishing. For RTL bc3325b the
proof of the synthesized netlist gave no answer in 14 minutes, and for RTL
4e5fa29 none in the 4 minutes it was let run. Synthesis warned of seven reads
past the end of an array at both commits, against three at a2be5b7. Each reads a 16-entry array of the miss table, or the 64-bit
``chunk_arrived``, at an index that can reach past its end, so the RTL gives x
there and the netlist any value.

In a scratch copy of 4e5fa29 whose seven indices were cut to the array's
range, synthesis warned of none, and the proof passed.

=====================  ======================  ===================
RTL                    Reads past the end      Proof of synthesis
=====================  ======================  ===================
a2be5b7                3                       equivalent, 42 s
bc3325b                7                       no answer, 14 min
4e5fa29                7                       no answer, 4 min (stopped)
4e5fa29, cut indices   0                       equivalent, 2 min
=====================  ======================  ===================

The scratch copy was not kept. The indices belong to the RTL, which is to
stay in range for every MISS_ENTRIES value. Until it does, ``make ci-flow``
fails at the equivalence step.

Two steps
---------

RTL a1fccd2 keeps every index in range, and at RTL 6b6e4e8 synthesis warns
of no read past an end. The synthesized netlist then proved against the RTL
in 72 s, but the placed netlist still gave no answer in its 10 minutes, with 7,036
registers unpaired.

Placement buffers, resizes and swaps the flops, and the synthesis hints no
longer lead the checker through it. The proof is now split: the synthesized
netlist against the RTL with the hints, then the placed netlist against the
synthesized one, register by register. The second step first stopped at
the checker's guard against new clock and reset readers, which takes each
scan connection from a flop's QN to the next flop's SI for a reader that the
synthesized netlist lacks. The guard is off in that step only. The design has one clock and the proof
holds ``scan_en`` low, so the scan connections cannot pulse a clock or a
reset there. The first step keeps the guard.

===========================  =========================  ===================
Proof (RTL 6b6e4e8)          One step                   Two steps
===========================  =========================  ===================
RTL to synthesized netlist   equivalent, 72 s           equivalent, 72 s
Placed netlist               no answer, 10 min          equivalent, 4 s
``make equivalence``         fails after 10 min         passes in 83 s
===========================  =========================  ===================

The second step proves nothing about glitches on clocks and resets. That
guard rests on the first step only.
