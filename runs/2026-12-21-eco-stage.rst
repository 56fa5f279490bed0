ECO stage on the routed design
==============================

The routed database of 2026-12-20, 23:53 UTC (``build/route/nador_l1d.odb``,
MD5 ``3985fd85…``) was copied into a scratch tree and taken through the new
ECO stage with ``make -o build/route/nador_l1d.odb eco`` (``flow/eco.tcl`` of
commit 9266604, 4 threads; the runs with the scripts of b51e6fc and b761994
gave the same database). The result was written out with ``make final`` in
the same tree, and both databases were given to ``signoff run
signoff/nador_l1d.toml -j 4 --only slack`` (``slack,electrical`` for the
result).

The stage times the routed design once for each corner (SS, TT and FF) and
mode (func and shift), each in a session of its own, as sign-off does. Where
a corner misses its aim, it repairs in one session with all three corners
loaded, routes the changed nets again, fills the rows and checks the routing
with the fill in place. It then times the result again, for up to three
rounds. You find its summary, the list of changed cells, the router's report
and each session's worst paths in ``build/eco/``.

Cause and fix
-------------

Sign-off read 4.6 ps of hold at SS on this database, on the core write-data
inputs into port 0's queue (``core_req0_wdata[34]`` to
``u_port0.entry_data[3][34]``), against an aim of 10 ps. Three findings
shaped the stage.

The layout tool's own extraction and timer do not read what sign-off reads.
At SS in func mode they gave 1.49 ps of hold and 36.1 ps of setup, where
sign-off gave 4.64 and 53.9 ps. With parasitics from OpenROAD's extraction
(same rules file) loaded in place of its own, the tool gave 4.20 and
47.9 ps, so most of the gap lies in extraction. It is pessimistic on long
paths, but on short paths, mostly scan paths (QN to SI), it read up to
2.6 ps more hold slack than sign-off at FF, 2.8 ps at TT and 2.1 ps at SS.
These figures come from the 2,279, 1,218 and 71 endpoints that sign-off put
under 15, 20 and 20 ps. A first run aimed at 10 ps in the tool's timer
added 281 buffers and left 9.2 ps at FF in sign-off::

    hold/func/FF 0.009203 ns (at least 0), u_row_odd.bank_data[3][1]$_DFFE_PP_/QN to u_row_odd.bank_data[4][1]$_DFFE_PP_/SI

The stage therefore aims hold at 13 ps in its own timer. Setup needs no such
allowance.

With the three corners in one session, the SDC's port reference is one
register chosen for all corners. Input hold then read 0.14, 1.47 and
1.26 ps at SS, TT and FF, against 1.49, 2.89 and 1.74 ps in one-corner
sessions, while setup at SS was the same. The stage therefore judges each
round in one-corner sessions and repairs in the three-corner one. The SDC
must also be read after extraction. Read before it, the reference register
is chosen from clock arrivals without wires, and the one-corner figure at SS
fell to -1.65 ps.

Hold repair by default pads every end near its margin. At a 10 ps margin it
added 2,093 buffers for 287 failing ends, and 1,761 more in a second round
for three ends. With only the failing ends padded, 244 buffers served the
same 287 ends. The option that does this stands in ``tools/eco_hooks.tcl``
with the stage's other steps that are the layout tool's own, and the tool's
lines behind these figures are kept in
``tools/logs/2026-12-21-eco-stage.txt``.

Results
-------

Slacks in ps. The stage's figures come from its one-corner sessions, the
sign-off figures from ``report.json``.

======  ======  =================  =================  ===============  ===============
Mode    Corner  Setup, stage       Setup, sign-off    Hold, stage      Hold, sign-off
======  ======  =================  =================  ===============  ===============
func    SS      36.14 → 36.09      53.91 → 53.91      1.49 → 15.05     4.64 → 14.92
func    TT      210.28 → 209.76    210.53 → 211.05    2.89 → 15.13     6.33 → 16.00
func    FF      280.82 → 281.11    280.30 → 281.17    1.74 → 13.22     4.82 → 12.11
shift   SS      6438.04 → 6436.59  6447.49 → 6446.79  1.49 → 15.05     4.64 → 14.92
shift   TT      6594.06 → 6593.54  6601.27 → 6601.84  2.89 → 15.13     6.33 → 16.00
shift   FF      6679.46 → 6679.79  6684.24 → 6685.14  1.74 → 13.22     4.82 → 12.11
======  ======  =================  =================  ===============  ===============

The worst hold in sign-off after the ECO is ``core_req1_wdata[10]`` to
``u_port1.entry_data[3][10]`` at SS and TT, and
``u_evict.line_data[1][111]`` to ``u_evict.line_data[0][111]/SI`` at FF.
Sign-off's electrical check passed 13 of 13 items on the result, and the
stage counted no slew or capacitance violation before or after.

The ECO took two rounds. The first padded 1,579 ends with 1,476 buffers and
left one scan path 0.11 ps short, and the second padded 81 ends with 94
buffers::

    eco:   36 s  round 1, hold margin 13.00 ps
    eco:   47 s  round 1 after repair: setup 36.14 ps, hold 13.03 ps, all corners
    eco:   97 s  left after round 1: hold func fast 12.89 ps at u_tag_writer.w4_row[246]$_SDFFE_PP0P_/SI
    eco:   97 s  round 2, hold margin 13.21 ps
    eco:  101 s  round 2 after repair: setup 36.10 ps, hold 13.26 ps, all corners

=========================================  ===========================================
Change                                     Count
=========================================  ===========================================
Hold buffers added                         1,570 (1,565 BUFx2, 5 BUFx4)
Hold buffers of the route stage upsized    25 (BUFx2 to BUFx4)
Data and port buffers resized              13 (9 BUFx6f, 2 BUFx8 and 1 BUFx3 down to
                                           BUFx2, 1 BUFx2 up to BUFx4)
Cells removed                              0
Cells without fill, taps and RAMs          59,372 → 60,942
Design area                                23,639 → 23,754 um2
Router violations after fill               0
Wiring faults                              0
=========================================  ===========================================

The repair left the wires of 1,476 and 94 changed nets out, and the router
wired them in 4.7 and 2.8 s. The stage took 119 to 167 s over five runs
(2 min 30 s under make in the last one), of which its eighteen one-corner
sessions (three passes of six) took about 120 s. All five runs gave the same
database (MD5 ``bcc63066…``).

Checks of the stage
-------------------

With its own result as input, the stage found nothing to repair and wrote a
byte-for-byte copy in 39 s. With the wire of one port net
(``l2_wb_data[8]``) removed from that input, it stopped with exit code 1
after its summary line::

    Routing violations: 1, wiring faults: 1

Not run or still open
---------------------

- The stage ran in a scratch tree only. ``make eco`` and ``make final`` in
  the shared build were not run, and ``runs/runs.csv`` has no row for this
  run.
- The router never stopped on an untouched net's pin, and hold repair left
  no end it had been given, so the stage has no step for either. A routing
  error stops the stage, and an aim still missed after three rounds is
  reported in its summary without stopping it.
- The 3 ps allowance rests on this one database, and smaller values were
  not tried. It adds about 1,300 buffers over a 10 ps aim.
- Only the slack and electrical checks of sign-off were run. DRC, LVS,
  clocks and the rest were not run on the ECO result.
- ``make ram-hold`` still reads the route stage's database, not the ECO
  result.

On the present layout
---------------------

On the layout of commit 61b65d9, whose global-route hold repair pads only the
ends under its margin, the stage found hold at -1.35 ps at SS, 4.20 ps at TT
and 3.20 ps at FF in its own timer, all on the port 0 request queue's inputs.
One round added 190 buffers (181 BUFx2, 9 BUFx4) and resized 12, and left
15.95, 16.29 and 13.06 ps, with setup at SS unchanged at 44.7 ps in its
timer. The router found no violation and the wiring check no fault
(``build/eco/summary.rpt``, 80 s).
