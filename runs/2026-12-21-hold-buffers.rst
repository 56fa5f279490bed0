Hold buffers by class, and their causes
=======================================

The signed-off layout of run ``signoff-f6da2ee`` held 5,112 hold buffers,
8.6% of its 59,372 placed cells, for a worst hold slack of +4.6 ps at SS and
+4.8 ps at FF. ``make hold-classes`` (``scripts/hold_classes.tcl``) sorts them
by the start and end of the worst hold path through each chain of buffers, at
the FF corner with the extracted parasitics and ``scan_en`` free, so that the
scan links are seen as in shift. Launch and capture are the mean early clock
arrivals of the chains' start and end registers. Inputs launch from the flop
nearest the mean arrival (the port budgets' reference), which was 204.2 ps.

==========================  ======  =======  ===========  ============
Class (FF)                  Chains  Buffers  Launch (ps)  Capture (ps)
==========================  ======  =======  ===========  ============
Scan links, two leaf nets   2,566   3,831    188.2        189.1
Flop to flop (func)         339     577      187.1        190.3
L2 inputs                   138     349      (204.2)      185.3
Core inputs                 99      301      (204.2)      192.5
Reset and scan inputs       15      26       (204.2)      192.3
Outputs                     17      19       184.8        -
RAM inputs                  6       9        185.7        185.3
All                         3,180   5,112
==========================  ======  =======  ===========  ============

Three quarters of the buffers sat on scan links. The chains were stitched by
location after global placement, before the tree existed, so consecutive
flops mostly sat under different clock gates, whose flops arrived up to 35 ps
apart at FF (55 ps at SS). The means of launch and capture are close, but
each link where the capture flop came later needed one to three buffers.

Fixes
-----

The causes were fixed in the flow before the remaining hold was repaired.

- Scan order. After global routing each chain keeps its flops and ports and is
  stitched again: the flops of one leaf net stay together, and leaf nets
  follow from the latest to the earliest arrival in steps of 10 ps, the
  nearest first (``flow/scan_order.tcl``). On the trial rebuild, 748 links
  that went to a flop clocked over 10 ps later fell to 0.
- Leaf gate taps. The tree builder treats a leaf gate as a plain sink of the
  tree above it, so the flops behind it come one gate and one subtree late.
  Leaf gates more than 10 ps late are tapped higher up their own branch, and
  the input registers' gates aim 25 ps before the mean
  (``flow/gate_taps.tcl``). 210 of 426 late gates moved, by 35 ps on average
  at SS. Allowing only 5 ps of overshoot moved 103, because one buffer level
  is 25 to 45 ps.
- Hold repair moved from the clock tree stage to global routing, where the
  scan order and the taps are known, with a 12 ps margin. It pads only the
  ends that miss the margin: padding every end near it, the repair's default
  behaviour, gave 3,255 buffers after the ECO stage where 2,575 served
  (commit cf5d62a). The ECO stage then repairs to 13 ps in its own timer
  (``flow/eco.tcl``).

Two other trials were dropped. The kit's HB delay cells, allowed for the hold
repair alone, saved 154 of 2,932 buffers (5%), and they are weak cells that
the platform keeps out everywhere else. The clock arrivals that the order and
the taps use were checked against the extracted ones: after a common offset
of 15 ps (placement estimate) and 26 ps (global routes), their spread was
2.4 ps and 3.7 ps. Both would serve; the order is taken at global routing,
where the hold repair now runs.

After
-----

The layout of commit 61b65d9 (built from the sources of cf5d62a, with the
scan order, the gate taps, the narrower hold repair and the ECO stage) holds
2,575 hold buffers. The ECO stage added 190 of them, to bring hold from
-1.35 ps at SS and 3.20 ps at FF in its timer to 15.95 and 13.06 ps. The
mean flop arrival is 187.0 ps at FF.

==========================  ======  =======  ===========  ============
Class (FF)                  Chains  Buffers  Launch (ps)  Capture (ps)
==========================  ======  =======  ===========  ============
Scan links, two leaf nets   1,081   1,229    172.1        172.3
Scan links, one leaf net    5       5        175.6        175.7
Flop to flop (func)         245     384      169.3        177.2
Core inputs                 161     461      (187.0)      171.8
L2 inputs                   176     438      (187.0)      169.7
Reset and scan inputs       16      58       (187.0)      182.4
RAM inputs                  0       0
All                         1,684   2,575
==========================  ======  =======  ===========  ============

The buffers fell by half (5,112 to 2,575) while the aimed margin rose from
5 to 12 ps. Sign-off's slack check on the same layout in a trial tree gave
hold +15.3 ps at SS, +16.3 ps at TT and +12.0 ps at FF in both modes, with
setup +58.8 ps at SS.

What limits the count
---------------------

- Scan links between two leaf nets still need about one buffer each. The
  capture clock is no later than the launch, but each link's hold check takes
  the early launch against the late capture on clock paths that share only
  the trunk, which costs about 10 ps at FF with 5% OCV, and the aim adds
  12 ps. Clock-to-QN of SDFHx1 at FF is about 35 ps. Fewer such links need
  fewer leaf nets per chain, which the tree's 1,195 leaf gates fix.
- The inputs need about 2.5 buffers each. Their budgets start at the mean
  flop's early arrival with a minimum input delay of 0, and end at the
  register's late arrival, with no common clock path to credit: that is
  19 ps of OCV at FF, 8 ps of uncertainty and the 12 ps aim. Their registers
  now come 16 ps before the mean at FF, and the taps could not bring them
  further without leaving their branches.
- Flop to flop fell only from 577 to 384, because the tapped gates' flops
  now launch earlier into their fanout.

Not checked: the counts are from one layout and one seed.
