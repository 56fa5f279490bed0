Timing models: gate inputs timed one by one
============================================

The model check failed on ECO 1: at SS the L2 inputs' worst hold slack was
33.8 ps in the timing model and 44.3 ps in the routed block, both on
``l2_fill_valid`` (run 2026-12-21-eco1-own-checks). Run
2026-12-21-model-timers had traced it to six input hold arcs on which the
layout tool, which writes the models, times a few AND-OR cells faster than
OpenROAD's timer, in which sign-off and the model check time the block. This
run finds why, and writes the models so that they hold the block as
sign-off times it.

Cause
-----

A report of the delay calculation of one cell, ``_067704_`` (AO33x2, pin B2
to Y, falling, on the worst hold path from ``l2_fill_valid``), was made in
both timers on the routed ECO 1 layout (DEF SHA-256 ``191b8faced51e479...``),
at SS, in func mode, with the port drivers left out as the view writer has
them. Both timers read the same seven Liberty tables at the same slew
(70.1 ps) and effective load (0.536 fF), and both take the fastest, 43.89 ps.
The open timer uses that value: 43.88 ps, 41.68 ps after the 5% early
derate. The layout tool then subtracts 7.65 ps for gate inputs that carry
one signal switching together, a correction that it applies by default on
the early side, and gives 36.25 ps, 34.43 ps after the derate. That is the
7.3 ps by which run 2026-12-21-model-timers found the two timers apart on
this arc. Across the cells of that report the correction took 5.9 or 7.6 ps
off early delays and added under 0.5 ps to late ones. The open timer makes
no such correction. The session excerpts are kept with the tools' files
(``tools/logs/2026-12-21-joint-inputs.txt``).

So the models were faithful to the layout tool, and the layout tool was
faithful to its own, more pessimistic, reading of hold. Sign-off does not
make that reading, so the models asked up to 12.6 ps more hold on six inputs
than the signed-off block needs.

Fix
---

Commit be478cb writes the ECO 1 models with each gate input timed on its
own (a hook in the tools' folder, called by ``eco/timing_model.tcl`` before
the model is written). The layout stages are unchanged: they keep the
default, so the block's own hold is still repaired against the faster
reading. The release 1.0 models, in ``views/1.0/``, were written with the
default and stay as released.

``make eco1-views`` then wrote the ECO 1 views again. The DEF, GDS, netlists
and SPEF are byte-identical to those of run signoff-eco1-c926cd2 (GDS
``2e75ed8b11904706...``, DEF ``191b8faced51e479...``). The abstract and the
constraints view changed only in their first line, which names the commit of
their sources. The three models changed in their hold arcs and are
committed in ``views/``.

Results
-------

``make eco1-check-model`` on the rebuilt views (SS, TT and FF, one session a
corner)::

    check_model: slow: group           model setup model hold block setup block hold diff setup diff hold
    check_model: slow: core requests          46.6       29.0        45.1       31.9       +1.4      -2.8
    check_model: slow: core responses        199.4      122.9       203.5      120.3       -4.1      +2.6
    check_model: slow: L2 inputs              61.0       41.2        58.6       44.3       +2.5      -3.1
    check_model: slow: L2 outputs            172.2       98.7       175.6       96.0       -3.3      +2.7
    check_model: slow: reset and scan         92.4       35.5        90.1       38.6       +2.4      -3.1
    check_model: slow: largest port difference -4.1 ps (core_rsp0_data[54] setup), 747 ports timed, tolerance 8 ps
    check_model: typical: largest port difference -3.5 ps (core_rsp1_data[28] setup), 747 ports timed, tolerance 8 ps
    check_model: fast: largest port difference -3.6 ps (core_rsp1_data[13] setup), 747 ports timed, tolerance 8 ps
    check_model: PASS: all three models agree with the routed block within 8 ps on every port group

No port differs by more than the check's 8 ps, so the check printed no
notes; before, ``l2_fill_valid`` and ``core_req1_addr[4]`` had.

``make model-derate-probe`` on the ECO 1 layout with
``PROBE_HOOKS=tools/view_hooks.tcl``, so that the layout tool's session
times gate inputs one by one as the model writer now does (the two lists
of twelve arcs timed on one side only are shortened here; they are the
inputs on which the layout tool and the model have no hold arc)::

    derate_probe: model against layout tool, derated: 774 arcs on both sides, 0 beyond 1.0 ps, largest +0.01 ps (core_req0_addr[7] rise)
    derate_probe: model against layout tool, underated: 774 arcs on both sides, 0 beyond 1.0 ps, largest -0.01 ps (core_req0_addr[20] fall)
    derate_probe: layout tool against open timer, derated: 774 arcs on both sides, 0 beyond 1.0 ps, largest -0.22 ps (core_req0_be[4] rise)
    derate_probe: layout tool against open timer, derated: 12 arcs timed on one side only: core_req0_addr[2:0] and core_req1_addr[2:0], rise and fall
    derate_probe: layout tool against open timer, underated: 774 arcs on both sides, 0 beyond 1.0 ps, largest -0.22 ps (core_req0_be[4] rise)
    derate_probe: layout tool against open timer, underated: 12 arcs timed on one side only: core_req0_addr[2:0] and core_req1_addr[2:0], rise and fall

The two timers now agree within 0.22 ps on every input hold arc, where
run 2026-12-21-model-timers found six arcs 3.3 to 12.6 ps apart. The report
ran to its end, but make exited 2: the target did not make its work folder,
so the log file could not be written beside it. The target makes it since
the commit of this record.

Also tried
----------

OpenROAD's own model writer was run on the same layout with the derates on
(``write_timing_model`` in ``openroad``, with the same SDC and SPEF, one
session a corner). Its models hold scalar setup and hold constraints, with
no slew tables, and list the supply pins as ports. The model check found 26
group figures beyond 8 ps, every one on the optimistic side, by 10.3 to
34.0 ps (SS: core requests setup +34.0 ps, hold +25.0 ps). Those models were
not used.

Not done
--------

- The release 1.0 models were not written again. Their hold arcs ask 3.3 to
  8.9 ps more than the block needs on six inputs (run
  2026-12-21-model-timers; Nador-L1D integration notes, section Release
  1.1).
- Whether inputs that carry one signal do switch together in the cells,
  which would make the layout tool's reading the better one for hold, was
  not examined. The block's own hold repair keeps that reading.
