Equivalence of the placed netlist
=================================

The placed netlist (scan flops swapped and stitched, ports buffered, repaired)
is proved equal to the RTL in functional mode, with ``scan_en`` held low and
the scan outputs left out.

Cause
-----

The first proof of the placed netlist of the first RTL ran for 15 minutes and
ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): golden-x no relation between the registers was found
    diagnosis: 5516 registers have no partner
    diagnosis: registers without partner (clock gates): candidate clockgate$_1, ...

The same job on the synthesized netlist said the two differ, at the same
clock gates. The job gave the checker the synthesis stages but not the clock
gates that synthesis had inferred, and it held every x of the RTL to the
netlist, while the RTL has reads past the end of three arrays.

Fix
---

Synthesis now writes its hints, which name the inferred clock gates, the job
reads the gates as enables (``clock_gates: as_enables``) and lets an x of the
RTL take any value (``golden_x: dont_care``), as the reference's findings and
the hints ask.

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
