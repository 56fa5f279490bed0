# Nador-L1D

Nador-L1D is the 32 KB, 8-way, write-back level-one data cache of one core of
a four-core embedded processor. It takes loads and stores on two ports, keeps
up to 16 misses open towards L2, and answers every load hit in four cycles.
Its sixteen data banks (fakeram_256x64), two tag copies (fakeram7_64x256) and
eviction buffer (fakeregfile_64x64) are placed flat with about 50,000 standard
cells in ASAP7, for a 900 MHz clock.

![Routed layout](runs/2026-12-20-signoff-f6da2ee-routed.png)

The picture is the routed design of run `signoff-f6da2ee` (`make
route-picture`): even banks along the north edge, odd banks along the south
edge, tag copies at the west ends of the rows, core ports on the west edge,
L2 channels on the east edge.

## Targets

The RTL is frozen at commit 8cf05ee. Every figure below comes from run
`signoff-f6da2ee`, in which `make signoff` rebuilt the design from a clean
clone of commit f6da2ee to the GDS and the timing models, ran the whole
sign-off and then the project's own checks (67 minutes). Later commits
change documents and records, the open items (ac64b8b, signed off again),
and in 963bcc6 the layout scripts' structure only: rebuilt from the
floorplan, its clock tree DEF, RAM lead report, timing models and clock
report came out identical. Records are in `runs/`. RAM timing and power
rest on typical-only views and are estimates.

| Target (specification) | Limit | Measured |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +53.9 ps (TT +210.5 ps, FF +280.3 ps) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +4.6 ps SS, +6.3 ps TT, +4.8 ps FF |
| Scan shift at 100 MHz | slack >= 0 | setup +6.45 ns, hold as above |
| Port registers near the mean clock arrival | 5% of the period | 22.1 ps at SS |
| Load hit latency, every bank | at most 5, all equal | 4 on all 16 banks |
| Hits per cycle, ports in different halves | 2 (100%) | 100% |
| 64-byte fill | 4 cycles | 4 (dirty victims: 4) |
| Idle standard-cell power | at most 15% of full load | 3.0% routed at TT with the request buses held, 18.9% with random idle buses (run 2026-12-21-idle-power-routed) |
| SLVT share of cells | at most 32% | 1.6% of the routed cells |
| Static IR drop per rail | at most 3% | 1.65% |
| Utilization at RTL freeze | 53% | 52.7% at the floorplan, 55.2% routed with tree and hold buffers |
| Outline aspect | 1:1 to 1.3:1 | 225 x 195.12 um, 1.15 |
| Size | about 48,000 cells | 47,802 |
| Signal layers | M1 to M7 | routing passed, M7 on top |
| DRC, LVS | clean | both pass (DRC on 92 of 460 windows, and in two more draws of 92) |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical passed |
| Coverage | 90% of lines and branches | 98.9%, 98.4% |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 |

## Status

The design is **signed off**: `signoff run` gave SIGNOFF PASS in run
`signoff-f6da2ee` (28 checks passed, record written, frozen, antenna,
rebuilt, levels and faults not applicable), with `signoff/pending` empty.
Since then `signoff/pending` holds one row of the project's own, which no
check reads: the locked size, `cells = 96000`, is the specification's limit,
but sign-off takes it as the planned size and allows synthesis 1.5 times it,
so its bar is looser than the requirements' estimate of about 48,000 cells.
With that row in place, `make signoff` on a clean clone of commit ac64b8b
gave SIGNOFF PASS again with the same figures, 29 checks passed, the record
check among them. The project's own checks passed in both runs: scan shift
through all sixteen chains, the four-state reset simulation, the SLVT share and the
idle-power estimate. CI runs the bench, coverage and mutants, then the flow
through placement with equivalence, the early sign-off and the floorplan and
scan check (11.2 minutes on a clean clone of 963bcc6, with an empty home
folder).

What stays weak is listed in the run record. In short:

- Hold slack is 4.6 ps. The five worst hold paths at SS and FF all run
  from the core write-data inputs into port 0's request queue, timed from
  the specification's minimum input delay of 0. Check hold at the block's
  boundary flat.
- The even banks are clocked 14 to 18 ps ahead of their flops, short of the
  50 ps aimed for, because their unit gate comes late in the tree. Only 5 hold
  buffers stand in front of RAM inputs (`make ram-hold`).
- DRC ran on three draws of 92 of the 460 windows (the run's and two more
  seeds), all clean. How far they overlap was not measured.
- Mutant survivors 1, 16 and 20 (and 91, 103, 105 in control logic) look
  equivalent but are not proved.
- Idle power with random values on the idle request buses is 18.9% of full
  load, above the 15% limit. The specification judges the target with the
  buses held, as a core in wait-for-interrupt leaves them.
- The workload's full-load traffic is not the same in the simulator and in
  sign-off's Verilator run, because the bench makes several random draws in
  one argument list, so the two power figures rest on different traffic.

The design review and its second round are in `doc/design_review.rst`, and
the protocol models in `doc/models.rst`.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator and the sign-off command
`signoff`, which is the project's sign-off and is not part of this
repository. The model checker Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants on the RTL (`signoff --only lock,design,bench,coverage,mutants`), then synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design, and the floorplan and scan check (about 13 minutes) |
| `make bench` | the nine testbench runs on the RTL through `signoff` |
| `make place` | synthesis, floorplan, global and detailed placement into `build/` |
| `make picture` | the placed layout picture |
| `make gds views` | clock tree, routing, GDS, abstract, netlists, parasitics and timing models in `build/final/` |
| `make signoff` | everything to the GDS, the full sign-off run, and the project's own checks (scan shift, reset, SLVT share, idle power, outline, hold buffers at the RAMs, clock insertion delay at each corner), about 70 minutes; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` |
| `make outline` | the utilization of the floorplan's netlist at nearby core heights |
| `make clock-report` | clock insertion delay and spread of the flops and RAMs at SS, TT and FF |
| `make model` | the two protocol models (outside CI) |

`build/` holds every generated file and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, protocol models, design review, integration notes |
| `rtl/` | the RTL, one module per file, and behavioural models of the three RAMs in `rtl/macros/` |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the L2 channels and of the pipeline |
| `constraints/` | the timing constraints of both modes |
| `flow/` | the layout stages, one Tcl script each |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the specification's locked limits, and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
