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
  scan order and the taps are known, with a 12 ps margin. The ECO stage then
  repairs to 13 ps in its own timer (``flow/eco.tcl``).

Two other trials were dropped. The kit's HB delay cells, allowed for the hold
repair alone, saved 154 of 2,932 buffers (5%), and they are weak cells that
the platform keeps out everywhere else. The clock arrivals that the order and
the taps use were checked against the extracted ones: after a common offset
of 15 ps (placement estimate) and 26 ps (global routes), their spread was
2.4 ps and 3.7 ps. Both would serve; the order is taken at global routing,
where the hold repair now runs.

After
-----

The layout rebuilt from commit 2f5356e (with the scan order, the gate taps
and the ECO stage) holds 3,255 hold buffers, 108 of them added by the ECO
stage. The mean flop arrival is 187.0 ps at FF.

==========================  ======  =======  ===========  ============
Class (FF)                  Chains  Buffers  Launch (ps)  Capture (ps)
==========================  ======  =======  ===========  ============
Scan links, two leaf nets   1,144   1,423    172.2        172.4
Scan links, one leaf net    5       5        175.3        175.3
Flop to flop (func)         443     702      169.8        176.1
Core inputs                 197     550      (187.0)      171.1
L2 inputs                   204     499      (187.0)      170.5
Reset and scan inputs       20      75       (187.0)      183.8
RAM inputs                  1       1        167.7        143.3
All                         2,014   3,255
==========================  ======  =======  ===========  ============

The buffers fell by 36% while the aimed margin rose from 5 to 12 ps.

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
- Flop to flop rose from 577 to 702, because the tapped gates' flops now
  launch earlier into their fanout.

Not checked: the counts are from one layout and one seed.
