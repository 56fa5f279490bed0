# Nador-L1D

Nador-L1D is the 32 KB, 8-way, write-back level-one data cache of one core of
a four-core embedded processor. It takes loads and stores on two ports, keeps
up to 16 misses open towards L2, and answers every load hit in four cycles.
Its sixteen data banks (fakeram_256x64), two tag copies (fakeram7_64x256) and
eviction buffer (fakeregfile_64x64) are placed flat with about 50,000 standard
cells in ASAP7, for a 900 MHz clock.

![Routed layout](runs/2026-12-20-grid-10.8-routed.png)

The picture is the routed design of run `grid-10.8` (`make route-picture`
on commit 2e132ff with the flow of e6cf116): even banks along the north
edge, odd banks along the south edge, tag copies at the west ends of the
rows, core ports on the west edge, L2 channels on the east edge.

## Targets

The figures come from the full sign-off run `signoff-1cef185` on the design
that `make gds views` built from a clean clone of commit 1cef185 (RTL
8cf05ee, MISS_ENTRIES 16). Two flow changes followed it, each checked on a
rebuilt layout by the checks it touches: the slew repair after the hold
buffers (run `slew-repair`, slack and electrical) and the denser M8 and M9
grid (run `grid-10.8`, IR, DRC, LVS, grid, routing and power). The layout of
the last commit has not had a whole sign-off run. Records are in `runs/`.
RAM timing and power rest on typical-only views and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +54.7 ps (TT +199 ps, FF +273 ps) | signoff-1cef185, slew-repair |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +18.0 ps SS, +6.8 ps FF | signoff-1cef185, slew-repair |
| Scan shift at 100 MHz | slack >= 0 | setup +6.39 ns, hold as above | signoff-1cef185 |
| Port registers near the mean clock arrival | 5% of the period | 26.8 ps at SS | signoff-1cef185 |
| Load hit latency, every bank | at most 5, all equal | 4 on all 16 banks | signoff-1cef185, bench |
| Hits per cycle, ports in different halves | 2 (100%) | 100% | signoff-1cef185, bench |
| 64-byte fill | 4 cycles | 4 (dirty victims: 4) | signoff-1cef185, bench |
| Idle standard-cell power | at most 15% of full load | 3.3% (placed, no clock tree) | idle-power-85219b9 |
| SLVT share of cells | at most 32% | 17.2% | slvt-share, routed |
| Static IR drop per rail | at most 3% | VDD 1.60%, VSS 1.65% | grid-10.8 |
| Utilization at RTL freeze | 53% | 53.3% placed, 56% routed with tree and hold buffers | ci-slice, signoff-1cef185 |
| Outline aspect | 1:1 to 1.3:1 | 225 x 195.12 um, 1.15 | ci-slice |
| Size | about 48,000 cells | 47,802 | signoff-1cef185 |
| Signal layers | M1 to M7 | routing passed, M7 on top | grid-10.8 |
| DRC, LVS | clean | both pass (DRC on 92 of 460 windows) | grid-10.8 |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 0.295 ns against 0.32 | slew-repair |

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and flow are in place, CI runs the bench with its mutants and
the flow through placement, and the routed design of commit 1cef185 has been
through the whole sign-off. That run failed on three checks. Two were then
fixed in the flow and pass on rebuilt layouts (slew and IR drop). One stays
open in `signoff/pending`:

- Open: mutants, 25 of 30 caught where 26 are needed (run on commit
  ce11255). The five survivors leave every run's output unchanged and look
  equivalent, which the check could not prove on a design of this size.
- Closed in the run of 1cef185: lock, design, bench, coverage (98.9% of
  lines, 98.4% of branches), gate simulation, size, structure, equivalence
  with the synthesized netlist and with the RTL, crossings, placement,
  macros, grid, routing, power, LVS, DRC, parasitics, corners, slack in both
  modes at SS, TT and FF, clocks, SDC, constrained, exceptions and the goals
  of the locked limits. The project's own checks pass: scan shift through
  all sixteen chains, the four-state reset simulation, the SLVT share, the
  idle-power estimate and the floorplan and scan check.
- Not done yet: the RTL is not frozen, so coverage is not in CI, and the
  outline has not been recomputed from a frozen netlist. The RAMs are
  clocked 28 to 44 ps ahead of the flops that drive them, against the
  plan's 50 ps.

The design review and its second round are in `doc/design_review.rst`, and
the protocol models in `doc/models.rst`.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator and the sign-off command
`signoff`, which is the project's sign-off and is not part of this
repository. The model checker Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants on the RTL (`signoff --only lock,design,bench,mutants`), then synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed design, and the floorplan and scan check (about 12 minutes) |
| `make bench` | the nine testbench runs on the RTL through `signoff` |
| `make place` | synthesis, floorplan, global and detailed placement into `build/` |
| `make picture` | the placed layout picture |
| `make gds views` | clock tree, routing, GDS, abstract, netlists, parasitics and timing models in `build/final/` |
| `make signoff` | everything to the GDS, the full sign-off run, and the project's own checks (scan shift, reset, SLVT share, idle power) |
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
