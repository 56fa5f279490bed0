# Nador-L1D

Nador-L1D is the 32 KB, 8-way, write-back level-one data cache of one core of
a four-core embedded processor. It takes loads and stores on two ports, keeps
up to 16 misses open towards L2, and answers every load hit in four cycles.
Its sixteen data banks (fakeram_256x64), two tag copies (fakeram7_64x256) and
eviction buffer (fakeregfile_64x64) are placed flat with about 48,000 standard
cells in ASAP7, for a 900 MHz clock. `doc/integration.rst` tells you how to
place the block.

There are three levels. `nador_l1d_compact`, the compact derivative, is
the level to integrate, and its hand-off views are in `views/compact/`. It
is release 1.1's RTL with three fixes at the ports, synthesized and laid
out anew in a die of 213.192 x 167.040 um (35,612 um2, 18.9% less than
43,902 um2) at 65% of the core, with the same edges, pin groups, clock,
modes and hit latency as release 1.1. The Nador-L1D compact floorplan
(`doc/compact.rst`) derives its outline. The fixes are patches on copies of
release 1.1's RTL and bench (`compact/nador_l1d_fixes.patch`,
`compact/nador_l1d_fixes_tb.patch`): a rejected request on port 1 waits for
an older configuration packet, a store stream can no longer starve a miss
to its set when few ways are enabled, and a rejected request no longer takes
its tag copy's unread output as a lookup.

`nador_l1d` is release 1.0, and `nador_l1d_eco1` is ECO 1, a functional ECO
on the routed database of release 1.0 that holds the request and fill buses
at zero while their valids are low. ECO 1 is release 1.1 (commit b1d2057).
Both stay buildable as the record of their releases, release 1.0 also as the
frozen base that ECO 1 rebuilds, and their views are kept in `records/1.0/`
and `records/1.1/` only as that record. The recorded releases 1.0, 1.1 and
2.0 (commit f1015ea, the compact derivative before the fixes) keep the three
defects, so none of them is offered for integration.

![Compact layout by unit](runs/2026-12-23-compact-units.png)

The picture shows the compact layout with the fixes, of commit 71abe24
(`make compact-unit-picture`): the die, the RAMs, the pins by group and the
standard cells coloured by unit. Most logic cells carry no unit in their
names, so their colour comes from the registers they feed and is
approximate. Its routed picture is `runs/2026-12-23-compact-routed.png`,
its placed picture `runs/2026-12-23-compact-placed.png` and its congestion
map at global route `runs/2026-12-23-compact-congestion.png`. The pictures
of release 2.0 are `runs/2026-12-22-compact-*.png`, and those of release
1.1 and 1.0 `runs/2026-12-21-eco1-units.png`,
`runs/2026-12-21-layout-units.png` and `runs/2026-12-21-routed.png`.

## Targets

The compact column comes from run `signoff-compact-71abe24`, `signoff run
signoff/nador_l1d_compact.toml -j 4 --record` at commit 71abe24 on the
layout of the RTL with the fixes (GDS `cc68b947...`) that `make
compact-views` built in this checkout (`runs/2026-12-23-port-fixes.rst`).
The bench was extended after it at commit e90ac49 (a survivor of the
mutant check), and run `signoff-compact-bench-eb84263` (`--only` the checks
that read the bench, with `--record`) gave the coverage and mutant rows on
the same layout. Idle power is `make idle-power-compact`; the hold buffers,
the SLVT share and the floorplan figure come from `make compact-checks
compact-outline` on that layout (run compact-checks-71abe24). Release 2.0's
compact layout, without the fixes, had setup +38.1 ps, hold +22.8, +17.3
and +12.2 ps, idle power 3.3% and 8.5%, 1,764 hold buffers and 282 of 374
windows checked by DRC (run `signoff-compact-e7b5a1f`,
`runs/2026-12-22-compact-signoff.rst`).

The v1.0 and ECO 1 columns are the records of releases 1.0 and 1.1. The
RTL of release 1.0 is frozen at commit 8cf05ee, and ECO 1 changes it only by
the patch `eco/nador_l1d_eco1.patch`. The v1.0 column comes from run
`signoff-bf05dbd`, in which `make signoff SIGNOFF_ARGS=--record` rebuilt the
design from a clean clone of commit bf05dbd. The ECO 1 column comes from run
`signoff-eco1-c926cd2`, `signoff run signoff/nador_l1d_eco1.toml --record` on
the ECO 1 layout built at commit 51efc89, and from `make idle-power-eco1` and
`make eco1-checks` on the same layout (runs 2026-12-21-eco1-layout and
2026-12-21-eco1-own-checks). The release run of commit b1d2057 (runs
`release-b1d2057` and `release-eco1-b1d2057`, `runs/2026-12-22-release-1.1.rst`)
rebuilt both layouts byte for byte and gave the same figures in both
columns, and so did the release 2.0 run of commit f1015ea (runs
`release-f1015ea`, `release-eco1-f1015ea` and `release-compact-f1015ea`,
`runs/2026-12-22-release-2.0.rst`) in all three columns. RAM timing and
power rest on typical-only views and are estimates.

| Target (specification) | Limit | Compact with the fixes (run `signoff-compact-71abe24`) | Release 1.0, record (run `signoff-bf05dbd`) | Release 1.1, ECO 1, record (run `signoff-eco1-c926cd2`) |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 (ECO 1 and compact: +30 ps) | +55.6 ps (TT +190.6 ps, FF +266.0 ps) | +58.8 ps (TT +204.0 ps, FF +278.2 ps) | +53.7 ps (TT +199.2 ps, FF +277.8 ps) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 (ECO 1 and compact: +10 ps) | +21.6 ps SS, +17.5 ps TT, +12.3 ps FF, in both modes | +15.3 ps SS, +16.3 ps TT, +12.0 ps FF, in both modes | +23.2 ps SS, +16.3 ps TT, +11.0 ps FF, in both modes |
| Scan shift at 100 MHz | slack >= 0 | setup +6.45 ns at SS with `scan_en` timed, hold as above | setup +6.44 ns at SS with `scan_en` timed (run `signoff-v10-f51eeb7`), hold as above | setup +6.39 ns at SS with `scan_en` timed (run `signoff-eco1-f51eeb7`), hold as above |
| Port registers near the mean clock arrival | 5% of the period (55.6 ps) | 33.3 ps at SS | 48.0 ps at SS | 48.0 ps at SS |
| Load hit latency, every bank | at most 5, all equal (compact: 4) | 4 on all 16 banks | 4 on all 16 banks | 4 on all 16 banks |
| Hits per cycle, ports in different halves | 2 (100%) | 100% | 100% | 100% |
| 64-byte fill | 4 cycles | 4 (dirty victims: 4) | 4 (dirty victims: 4) | 4 (dirty victims: 4) |
| Idle standard-cell power, request and fill buses held | at most 15% of full load | 3.5% at TT (0.352 of 10.17 mW) | 3.3% at TT (0.36 of 10.82 mW) | 3.4% at TT (0.36 of 10.44 mW) |
| Idle standard-cell power, random buses, valids low | at most 15% of full load (judged from ECO 1) | 7.8% (0.795 mW) | 19.6% (2.12 mW), not judged in v1.0 | 4.8% (0.50 mW) |
| Full-load standard-cell power | ECO 1: at most 2% above v1.0; compact: beside release 1.1 | 10.17 mW, 2.6% below ECO 1 | 10.82 mW (idle-power check, TT) | 10.44 mW, 3.5% below v1.0 |
| Hold buffers | ECO 1: only what the change needs; compact: fewer than 2,575 | 1,760 (run compact-checks-71abe24, by class) | 2,575 | 2,575, none added (run 2026-12-21-eco1-own-checks) |
| ECO 1 frozen database | ports, pins, pin order, outline, clock tree, placement of v1.0 | not applicable (a new layout) | | unchanged; 400 cells added, none moved or removed |
| SLVT share of cells | at most 32% | 1.5% of the routed cells | 1.5% of the routed cells | 1.4% of the routed cells |
| Static IR drop per rail | at most 3% | 0.92% on the worst rail | 1.60% on VDD, 1.65% on VSS | 1.65% on the worst rail |
| Utilization at RTL freeze | 53% (compact: 65% at the floorplan) | 65.40% at the floorplan (`make compact-outline`), 67.6% routed | 52.7% at the floorplan, 54.7% routed | 54.8% routed |
| Outline | aspect 1:1 to 1.3:1, die at most 43,902 um2 (compact: 35,800 um2) | 213.192 x 167.040 um, aspect 1.276, 35,611.6 um2 | 225 x 195.12 um from the origin, aspect 1.15, 43,902 um2 | the same |
| Size | about 48,000 cells, at most 96,000 | 48,744 logic cells (48,831 after synthesis) | 47,802 (47,879 after synthesis) | 47,802 logic cells in the patched synthesis (47,879 with buffers), 400 more in the layout |
| Signal layers | M1 to M7 | routing passed, M7 on top | routing passed, M7 on top | routing passed, M7 on top |
| DRC, LVS | clean | both pass; DRC on 75 of 374 windows a draw, 259 windows checked clean in 26 draws | both pass; DRC on 92 of 460 windows a draw, 315 windows checked clean in 24 draws | both pass; DRC on 92 of 460 windows a draw, 295 windows checked clean in 18 draws |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical passed | electrical passed | electrical passed |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.4% of branches (RTL with the fixes) | 98.9% of lines, 98.4% of branches | 98.9% of lines, 98.4% of branches (patched RTL) |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 (RTL with the fixes, run `signoff-compact-bench-eb84263`) | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 (patched RTL) |

The idle-power rows of v1.0 and ECO 1 come from `make idle-power` and `make
idle-power-eco1` on the builds of run 2026-12-21-eco1-layout; the v1.0
figures equal those of run `signoff-bf05dbd`. Limits marked ECO 1 are the
targets of release 1.1 beside the specification's, and those marked compact
the derivative's (the specification's locked limits of `nador_l1d_compact`,
and the guard of release 1.1).

## Releases

Release 1.0 is commit b4005f3. From a clean clone of it, with
an empty build folder and an empty home folder, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS in run `release-b4005f3` (31
checks passed, the figures within the release bars of the committed
`runs/signoff.csv`, nothing open), and every own check passed. The record,
with the checksums of the GDS, netlists and parasitics, is
`runs/2026-12-21-release-1.0.rst`. `make views` at commit e0c966a rebuilt the
release 1.0 GDS with the checksum of that record
(`0f21ed3d...`), and the DEF, netlists and parasitics too. After the release,
the committed views were written again without the view writer's own
generated-by line (commit 65a5ba3). They are kept in `records/1.0/`, and
below their first line they are the same as in v1.0.

Release 1.1, release 1.0 with ECO 1, is commit b1d2057.
From a clean clone of it, with an empty build folder and an empty home
folder, `make signoff SIGNOFF_ARGS=--release` rebuilt release 1.0 and ECO 1
on its routed database, measured idle power of both, and gave SIGNOFF PASS
with the release bars for both levels: run `release-b1d2057` for
`nador_l1d` (31 checks passed, GDS `0f21ed3d...` as in release 1.0) and run
`release-eco1-b1d2057` for `nador_l1d_eco1` (32 checks passed, frozen
included), each with its recorded figures compared and nothing open. Every
own check then passed on both layouts, the model check included, and make
ended with exit 0 after 174 minutes. The record, with the checksums of the
GDS, netlists and parasitics of both levels, is
`runs/2026-12-22-release-1.1.rst`. Two earlier release runs did not cut it:
that of 271d8f0 failed on ECO 1 because `make signoff` did not build the
ECO's patched RTL and synthesis (`runs/2026-12-21-release-1.1-attempt.rst`),
and that of 5a585d1 was stopped before its sign-offs when the ECO 1 models
were to be written again (run 2026-12-21-model-joint-inputs).

Release 2.0, the compact derivative beside releases 1.0 and 1.1, is commit
f1015ea. From a clean clone of it, with an empty build folder and an empty
home folder, `make signoff SIGNOFF_ARGS=--release` rebuilt the three
layouts, measured idle power of each, and gave SIGNOFF PASS with the
release bars for all three levels, at most two sign-offs side by side: run
`release-f1015ea` for `nador_l1d` (30 checks passed, GDS `0f21ed3d...` as
in release 1.0), run `release-eco1-f1015ea` for `nador_l1d_eco1` (31
passed, frozen included, GDS `2e75ed8b...` as in release 1.1) and run
`release-compact-f1015ea` for `nador_l1d_compact` (30 passed, goals,
record of 24 figures, the five planted faults and the rebuilt views
included, GDS `2feba674...`). Every own check then passed on the three
layouts, and make ended with exit 0 after 150 minutes, with at most 36.5 GB
of the machine's 47 GB in use (a DRC draw of about 3 GB included). The
lock check was not applicable in that clone, which had no locked copy of
the limits beside it; run alone at the same commit from a clone beside
that copy, it passed on all three levels. The record, with the checksums
of the GDS, netlists and parasitics of the three levels, is
`runs/2026-12-22-release-2.0.rst`. The release run of 5bf57e5 did not cut
it: three sign-offs side by side ran the machine out of memory
(`runs/2026-12-22-release-2.0-attempt.rst`). No commit has been tagged:
releases are named by commit.

Release 1.1's own open points are listed under Status: DRC windows
without a draw, the lower core-request setup margin of ECO 1, the rtl
check's compare points on random cycles, release 1.0's models, and the weak
points that release 1.0 already had.

## Status

The compact derivative with the fixes is **signed off**: SIGNOFF PASS in
run `signoff-compact-71abe24` (30 checks passed; goals: die 35,612 um2,
hit latency 4 on all 16 banks, two hits a cycle, fills in 4 cycles; the six
planted faults, the rebuilt views and the renewed record included; `scan_en`
timed in shift), on the layout of the RTL with the fixes whose views are
committed (`runs/2026-12-23-port-fixes.rst`). The bench cases added after
that run passed the checks that read the bench in run
`signoff-compact-bench-eb84263` (`--only
lock,design,bench,coverage,mutants,gatesim,power,goals,rebuilt --record`):
bench, coverage, mutants (the new survivor 94 now caught, 17 of 20 in
control logic), gate-level simulation, power, rebuilt views and four of the
five goals passed. Its verdict is SIGNOFF FAIL only because the die-area
goal had no figure, since the run left out the placement check that
measures it; run `signoff-compact-71abe24` measured 35,611.6 um2 on the
same GDS. `make compact-gate-check` passed its nine runs with the extended
bench. Its own checks all pass on that layout
(run compact-checks-71abe24): scan shift through 16 chains of 642 flops,
the four-state reset on the RTL with the fixes and on the compact netlist,
the SLVT share (1.5%), the clock-gate check on the RTL with the fixes and
its bench, the floorplan and scan check (67.6% routed), the RAM hold count
(18 of at most 50), the clock report (mean insertion 334.4 ps at SS), the
hold classes (1,760 buffers), the abstract check, the model check (every
port within 3.5 ps) and idle power with held (3.5%) and random (7.8%) buses.
It has not been released: no release run has been made of it. Its pins keep
release 2.0's edges and groups, but 588 of the 757 moved within their group
(up to 26.8 um), because the pin placer follows the netlist, so take its
abstract and models from `views/compact/` anew.

The three defects of the recorded releases, as seen at the ports:

- A rejected request on port 1 can be answered before an older
  configuration packet on port 0, against the Nador-L1D interface, section
  Ordering.
- With one to four enabled ways, stores that keep hitting those ways can
  starve a miss to another line of the set for as long as they go on.
- A rejected request takes its tag copy's unread output as its lookup and
  can ask for a needless parity repair. With a reject on each port before
  its first lookup, the four-state reset check finds every ready, valid and
  response output of the routed netlists of releases 1.0 and 1.1 unknown
  from cycle 108 on (rows `reset-unknown` and `eco1-reset-unknown` of
  `signoff/pending`; release 2.0's synthesized netlist fails the same way).

The levels `nador_l1d` and `nador_l1d_eco1` keep the layouts, GDS and views
of releases 1.0 and 1.1 (checksums `0f21ed3d...` and `2e75ed8b...`; only
the first line of each view names a newer commit). Their sign-off now times
`scan_en` in shift as well: run `signoff-eco1-f51eeb7` gave SIGNOFF PASS
for ECO 1 (31 checks passed, frozen included, record renewed), and run
`signoff-v10-f51eeb7` passed 29 checks for v1.0 and failed only its faults
check, on three planted faults whose own checks now fail without them; with
those three rows in `signoff/pending`, run `signoff-v10-faults-f51eeb7`
(`--only faults`) left them open. Release 1.0's timing models also
fail the model check, which now judges every port: they give
`core_req1_addr[4]` 11.3 to 12.7 ps and `l2_fill_valid` 10.5 ps less hold
slack than the block, on the safe side (run 2026-12-23-model-check-ports;
row `check-model`), so the v1.0 planted fault `model_hold_scaled` can no
longer show the check failing (row `nador_l1d:faults:model_hold_scaled`).
The models of ECO 1 and of the compact layout pass it. No locked limit
misstates the requirements.

The sign-off time-outs are tripled (`patience = 3`) in all three
configurations. The timing audit searches from each input twice a mode, 3
to 11 s a search, and took 90 to 101 minutes a mode in the runs of 2026-12-21,
against the command's own 60 (run 2026-12-21-audit-time). A clocks-only run
with the old time-out timed out on the rebuilt v1.0 layout, as a run of
e0c966a did on another machine.

Open, in short:

- The release run of f1015ea took 150 minutes, half the five hours
  allowed, but its v1.0 and ECO 1 sign-offs took 67 and 66 minutes against
  146 (six jobs) and 157 (four jobs) in runs signoff-v10-c926cd2 and
  signoff-eco1-c926cd2, and release 1.1's run of the same two took 174
  minutes in all. Why they were faster here was not examined, so a release
  run may take longer on another day or machine.
- DRC on the compact layout with the fixes: the sign-off run's draw and
  seeds 2 to 26, all clean, checked 259 of its 374 windows. 96 of the 115
  unchecked windows hold no logic cell, and the other 19 hold 175 cells, at
  most 81 in one window (`runs/2026-12-23-compact-fixes-drc-windows.txt`).
- The victim choice bound is stated by its argument, not as a number of
  cycles, and the bench's bounds (200 and 360 cycles to the marked miss's
  request, 5,040 cycles to every response of the set) are about twice the
  worst seen. Hits to a marked set wait while the mark stands, and that cost
  was not measured.
- The reject fix shows only in the four-state run of a netlist: the RTL run
  passes before the fix too, because the simulator takes the unknown parity
  bit in an `if` as false. The reject sent after the reset in mid-traffic
  does not fail before the fix, since the held tag row is known then.
- The compact layout's timing ECO times with OpenROAD's extraction, as
  sign-off does, because the layout tool's own read 5.8 ps more hold at FF
  (run 2026-12-22-compact-first-layout). Its models, the model check and
  the own timing reports still use the layout tool's extraction. The ECO
  read +51.5 ps of setup at SS in its own timer, sign-off +55.6 ps.
- Idle power of the compact layout with random buses is 7.8% of full load,
  against 4.8% in release 1.1: the idle bus still toggles its input buffer
  and the wire to its gate, which stands with the logic rather than beside
  the pin. Within the 15% limit.
- Release 1.0's timing models, kept as released in `records/1.0/`, were
  written with the layout tool's default, which times inputs of a gate that
  carry one signal as switching together, and fail the model check on two
  inputs (see Status). ECO 1's and the compact models are written without
  it. The block's own hold is still repaired against the layout tool's
  default reading; whether that reading or sign-off's is closer to the cells
  was not examined.
- The rtl check rests 20 of 32,991 compare points on random cycles in
  ECO 1 (v1.0: 16; compact with the fixes: 11 of 33,039). A run with `--only` and four jobs earlier left 11,523
  undecided. Beside it, sign-off's equiv check proves the ECO's final netlist
  equal to the patched synthesis, and `make eco1-equivalence` proves that
  synthesis equal to the patched RTL.
- The core request inputs lost setup margin in ECO 1: 45.1 ps at SS in the
  routed block against 102.6 ps in v1.0, because each valid reaches its
  gates through two buffers. The worst setup path of the ECO is now port 0's
  decode into `entry_kind`.

Weak points that release 1.0 already had, and ECO 1 keeps:

- DRC: 24 draws of 92 windows each on the v1.0 layout, the run's and seeds
  2 to 24, all clean, checked 315 of the die's 460 windows
  (`runs/2026-12-21-drc-windows.txt`). The rest lie mostly over RAMs or in
  empty margins. On the ECO 1 layout, the release run's draw and seeds 2 to
  18, all clean, checked 295 windows, 23 of the 25 that hold the ECO's cells
  (384 of its 400 cells; `runs/2026-12-21-eco1-drc-windows.txt`); windows
  3,13 and 5,5 have no draw.
- The port registers' clock spread is 48.0 ps against the 55.6 ps limit,
  because the input registers' leaf gates were tapped earlier to cut their
  hold buffers.
- 2,575 hold buffers remain. Scan links between leaf nets need about one
  each, and the inputs about 2.5 each, because their hold paths start at the
  mean flop's early arrival with no common clock path to credit
  (run 2026-12-21-hold-buffers). 896 of them sit on the gated buses. Since
  ECO 1 those behind the bus gates stay still in idle. Only new input
  budgets or input registers clocked earlier, with a new hold repair, could
  remove them (run 2026-12-21-idle-power-groups).
- Mutant survivors 1, 16 and 20 (and 91, 103, 105 in control logic) are not
  proved equivalent. The clock-gate check catches 105 (a held-open miss table
  gate), but it reaches inside the design, so it runs apart from the
  sign-off bench and the mutants check does not count it. 103 is the
  eviction unit's idle term, not a clock gate.
- The clock-gate check allows 32 quiet cycles before it requires every unit
  gate closed. That bound was reasoned from the longest drain, not proved.
- The even banks lead their flops by about 30 ps, short of the 50 ps aimed
  for, and no hold buffer stands in front of any RAM.
- The workload's full-load traffic is not the same in the simulator and in
  sign-off's Verilator run, because the bench makes several random draws in
  one argument list, so the two power figures rest on different traffic.
- RAM timing, power and IR drop rest on typical-only views and are estimates.

The design review and its second round are in `doc/design_review.rst` (row 20
reviews ECO 1), and the protocol models in `doc/models.rst`.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, KLayout's Python module and
the sign-off command `signoff`, which is the project's sign-off and is not
part of this repository. The model checker Rumur is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants on the RTL (`signoff --only lock,design,bench,coverage,mutants`), the bench on the patched RTL of ECO 1, the bench with coverage and mutants on the compact derivative's RTL with the fixes, the clock-gate check over the nine bench runs on both RTLs, then synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design, and the floorplan and scan check, with the compact derivative's flow through placement, its `signoff --early` and floorplan check beside them (14.6 minutes in the last run, on a clean clone of 71abe24 with an empty home folder, beside two sign-off runs) |
| `make bench` | the nine testbench runs on the RTL through `signoff` |
| `make place` | synthesis, floorplan, global and detailed placement into `build/` |
| `make picture` | the placed layout picture |
| `make gds views` | clock tree, routing, the timing ECO, GDS, abstract, netlists, parasitics, constraints and timing models in `build/final/` |
| `make signoff` | everything to the GDS and the views of v1.0, ECO 1 and the compact derivative, idle power of the three, their sign-off runs two at a time, and the project's own checks on the three layouts; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or `--release` for a release |
| `make checks` | scan shift through every chain, the four-state reset simulation, the SLVT share and the clock-gate check |
| `make idle-power` | idle and full-load standard-cell power of the routed design at TT |
| `make check-model`, `make check-abstract` | the three timing models against the routed block, and the abstract against the floorplan |
| `make model-derate-probe` | a report: the slow model's hold arcs against the block in the layout tool and in OpenROAD's timer, with and without derates (`MODEL_DESIGN`, `MODEL_VIEWS`, `MODEL_WORK` pick the layout; `PROBE_HOOKS=tools/view_hooks.tcl` times gate inputs one by one in the layout tool, as the ECO 1 models are written) |
| `make hold-classes`, `make ram-hold` | the hold buffers by class, and those in front of the RAMs |
| `make outline` | the utilization of the floorplan's netlist at nearby core heights |
| `make clock-report` | clock insertion delay and spread of the flops and RAMs at SS, TT and FF |
| `make unit-picture`, `make route-picture` | the layout by unit, and the routed layout |
| `make model` | the two protocol models (outside CI) |
| `make eco1-views` | ECO 1: the patched copy of the RTL in `build/eco1/rtl/`, its synthesis, the edit of the v1.0 routed design and the ECO's GDS and views in `build/eco1/final/` |
| `make idle-power-eco1`, `make eco1-checks` | idle power of the ECO 1 layout, judged with held and random buses, and the own checks on it |
| `make bench-eco1`, `make eco1-equivalence` | the nine bench runs on the patched RTL through `signoff`, and the proof of its synthesis against it |
| `make compact-rtl`, `make bench-compact` | the compact derivative's copies of release 1.1's RTL and of the bench with the fix patches applied, in `build/compact/rtl/` and `build/compact/tb/`; the nine bench runs, coverage and mutants on them through `signoff` |
| `make compact-views` | the compact derivative: synthesis of the RTL with the fixes and the bus gates kept, its floorplan, placement, clock tree, routing, timing ECO, GDS and views in `build/compact/final/` (stages `compact-place`, `compact-route` and the rest) |
| `make compact-outline`, `make compact-ci-flow` | the compact floorplan's utilization; the compact flow through placement with `signoff --early` and the floorplan check, as CI runs it |
| `make compact-checks`, `make idle-power-compact` | the own checks on the compact layout (scan shift, reset, SLVT share, clock gates, floorplan and scan, RAM hold, clock report, hold classes, abstract and models), and its idle power |
| `make signoff-compact` | the compact level's sign-off run |
| `make compact-congestion-map`, `make compact-unit-picture`, `make compact-route-picture` | the congestion map from the global route's guides, and the compact layout's pictures |

`build/` holds every generated file and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, protocol models, design review, integration notes |
| `rtl/` | the RTL, one module per file, and behavioural models of the three RAMs in `rtl/macros/` |
| `tb/` | the self-checking testbench, its reference model, and the clock-gate check's top |
| `model/` | the Murphi models of the L2 channels and of the pipeline |
| `constraints/` | the timing constraints of both modes |
| `flow/` | the layout stages, one Tcl script each, from the floorplan to the timing ECO and the views |
| `eco/` | ECO 1: the RTL patch, its file list, the edit of the v1.0 routed design, its final views and its own checks |
| `compact/` | the compact derivative: the patches of its fixes and their tests, its design file, floorplan script, stage settings, make rules and own checks |
| `scripts/` | the project's own checks and reports |
| `views/` | the hand-off views of the compact derivative in `views/compact/` (abstract, constraints and timing models) |
| `records/` | the views of releases 1.0 and 1.1 as released, in `records/1.0/` and `records/1.1/`, which sign-off holds equal to their rebuilt views; not for integration |
| `tests/cases/` | the planted faults that sign-off shows each own check failing on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of v1.0, ECO 1 and the compact derivative, the specification's locked limits, and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
