# Nador-L1D

Nador-L1D is the 32 KB, 8-way, write-back level-one data cache of one core of
a four-core embedded processor. It takes loads and stores on two ports, keeps
up to 16 misses open towards L2, and answers every load hit in four cycles.
Its sixteen data banks (fakeram_256x64), two tag copies (fakeram7_64x256) and
eviction buffer (fakeregfile_64x64) are placed flat with about 48,000 standard
cells in ASAP7, for a 900 MHz clock. The hand-off views are in `views/`, and
`doc/integration.rst` tells you how to place the block.

![Layout by unit](runs/2026-12-21-layout-units.png)

The picture shows the layout of run `signoff-bf05dbd` (`make unit-picture`): the die,
the RAMs, the pins by group and the standard cells coloured by unit. Most
logic cells carry no unit in their names, so their colour comes from the
registers they feed and is approximate. The routed picture is
`runs/2026-12-21-routed.png` (`make route-picture`).

## Targets

The RTL is frozen at commit 8cf05ee. Every figure below comes from run
`signoff-bf05dbd`, in which `make signoff SIGNOFF_ARGS=--record` rebuilt the design
from a clean clone of commit bf05dbd, with an empty build folder and an empty
home folder, to the GDS and the views, ran the whole sign-off and then the
project's own checks. Records are in `runs/`. RAM timing and power rest on
typical-only views and are estimates.

| Target (specification) | Limit | Measured (run `signoff-bf05dbd`) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +58.8 ps (TT +204.0 ps, FF +278.2 ps) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +15.3 ps SS, +16.3 ps TT, +12.0 ps FF, in both modes |
| Scan shift at 100 MHz | slack >= 0 | setup +6.44 ns at SS, hold as above |
| Port registers near the mean clock arrival | 5% of the period (55.6 ps) | 48.0 ps at SS |
| Load hit latency, every bank | at most 5, all equal | 4 on all 16 banks |
| Hits per cycle, ports in different halves | 2 (100%) | 100% |
| 64-byte fill | 4 cycles | 4 (dirty victims: 4) |
| Idle standard-cell power | at most 15% of full load | 3.3% at TT with the request buses held (0.36 of 10.82 mW), 19.6% with random idle buses (not judged) |
| SLVT share of cells | at most 32% | 1.5% of the routed cells |
| Static IR drop per rail | at most 3% | 1.60% on VDD, 1.65% on VSS |
| Utilization at RTL freeze | 53% | 52.7% at the floorplan, 54.7% routed |
| Outline | aspect 1:1 to 1.3:1, die at most 43,902 um2 | 225 x 195.12 um from the origin, aspect 1.15, 43,902 um2 |
| Size | about 48,000 cells, at most 96,000 | 47,802 (47,879 after synthesis) |
| Signal layers | M1 to M7 | routing passed, M7 on top |
| DRC, LVS | clean | both pass; DRC on 92 of 460 windows a draw, 315 windows checked clean in 24 draws |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical passed |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.4% of branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 |

## Release 1.0

Release 1.0 is commit b4005f3, tagged `v1.0`. From a clean clone of it, with
an empty build folder and an empty home folder, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS in run `release-b4005f3` (31
checks passed, the figures within the release bars of the committed
`runs/signoff.csv`, nothing open), and every own check passed. Its layout is
byte-identical to run `signoff-bf05dbd`'s. The record, with the checksums of
the GDS, netlists and parasitics, is `runs/2026-12-21-release-1.0.rst`. Still
open: 145 of the 460 DRC windows have not been checked, and the weak points
listed under Status stand. After the release, the committed views were
written again without the view writer's own generated-by line (commit
65a5ba3). Below their first line they are the same as in v1.0.

## Status

The design is **signed off** at the layout of commit bf05dbd: `signoff run`
gave SIGNOFF PASS in run `signoff-bf05dbd` (30 checks passed, figures
recorded in `runs/signoff.csv`), with `signoff/pending` empty, and every own
check passed: scan shift through all sixteen chains, the four-state reset
simulation, the SLVT share, the clock-gate check, idle power, the outline, the
hold buffers at the RAMs, the clock report, the hold classes, the model check
and the abstract check. Sign-off also planted the fourteen faults of
`tests/cases/` and saw each own check fail on its own, and found the committed
views equal to the rebuilt ones. Later commits change records, documents and
the DRC window report only. CI passed on a clean clone of commit d470107 with
an empty home folder (10.2 minutes), and on b4005f3 (21.6 minutes, with a
full sign-off run and three DRC draws beside it). The run record is
`runs/2026-12-21-signoff-bf05dbd.rst`.

What stays weak, in short:

- DRC: 24 draws of 92 windows each, the run's and seeds 2 to 24, all clean, checked 315 of the die's 460 windows (`runs/2026-12-21-drc-windows.txt`). The rest lie mostly over RAMs or in empty margins, which the
  draws seldom pick.
- The port registers' clock spread is 48.0 ps against the 55.6 ps limit,
  up from 22.1 ps, because the input registers' leaf gates were tapped
  earlier to cut their hold buffers.
- 2,575 hold buffers remain. Scan links between leaf nets need about one
  each, and the inputs about 2.5 each, because their hold paths start at the
  mean flop's early arrival with no common clock path to credit
  (run 2026-12-21-hold-buffers).
- Idle power with random values on the idle request buses is 19.6% of full
  load, above the 15% limit. The specification judges the target with the
  buses held, as a core in wait-for-interrupt leaves them.
- The timing models agree with the block within 3.3 ps on every port group,
  but one port, `core_req1_addr[4]`, reads 11 to 13 ps less hold slack in the
  models, with 39 ps or more on both sides. The cause was not found.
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
- The rtl check rests 16 of 32,991 compare points on random cycles.

The design review and its second round are in `doc/design_review.rst`, and
the protocol models in `doc/models.rst`.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, KLayout's Python module and
the sign-off command `signoff`, which is the project's sign-off and is not
part of this repository. The model checker Rumur is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants on the RTL (`signoff --only lock,design,bench,coverage,mutants`), the clock-gate check over the nine bench runs, then synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design, and the floorplan and scan check (about 12 minutes) |
| `make bench` | the nine testbench runs on the RTL through `signoff` |
| `make place` | synthesis, floorplan, global and detailed placement into `build/` |
| `make picture` | the placed layout picture |
| `make gds views` | clock tree, routing, the timing ECO, GDS, abstract, netlists, parasitics, constraints and timing models in `build/final/` |
| `make signoff` | everything to the GDS and the views, idle power, the full sign-off run, and the project's own checks, about 80 minutes; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or `--release` for a release |
| `make checks` | scan shift through every chain, the four-state reset simulation, the SLVT share and the clock-gate check |
| `make idle-power` | idle and full-load standard-cell power of the routed design at TT |
| `make check-model`, `make check-abstract` | the three timing models against the routed block, and the abstract against the floorplan |
| `make hold-classes`, `make ram-hold` | the hold buffers by class, and those in front of the RAMs |
| `make outline` | the utilization of the floorplan's netlist at nearby core heights |
| `make clock-report` | clock insertion delay and spread of the flops and RAMs at SS, TT and FF |
| `make unit-picture`, `make route-picture` | the layout by unit, and the routed layout |
| `make model` | the two protocol models (outside CI) |

`build/` holds every generated file and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, protocol models, design review, integration notes |
| `rtl/` | the RTL, one module per file, and behavioural models of the three RAMs in `rtl/macros/` |
| `tb/` | the self-checking testbench, its reference model, and the clock-gate check's top |
| `model/` | the Murphi models of the L2 channels and of the pipeline |
| `constraints/` | the timing constraints of both modes |
| `flow/` | the layout stages, one Tcl script each, from the floorplan to the timing ECO and the views |
| `scripts/` | the project's own checks and reports |
| `views/` | the committed hand-off views: abstract, constraints and timing models |
| `tests/cases/` | the planted faults that sign-off shows each own check failing on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the specification's locked limits, and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
