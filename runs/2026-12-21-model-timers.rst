Timing model hold arcs: layout tool against the open timer
==========================================================

The model check fails on ECO 1: at SS the L2 inputs' worst hold slack is
33.8 ps in the timing model and 44.3 ps in the routed block, both on
``l2_fill_valid`` (run 2026-12-21-eco1-own-checks). ``core_req1_addr[4]``
differs by 11 to 16 ps on both layouts, but does not decide its group. This
run looks for the cause.

What was run
------------

``make model-derate-probe`` (``scripts/model_check/derate_probe.py`` and
``derate_probe.tcl``, commit 99c0767), at the slow corner, on two layouts:

- ECO 1, ``build/eco1/final`` (DEF SHA-256 ``191b8faced51e479...``), with
  ``PROBE_PATHS="l2_fill_valid fall core_req1_addr[4] fall core_req1_valid rise"``;
- v1.0, ``build/final`` (DEF SHA-256 ``337b3ebb19f26efa...``).

The probe reads the routed block as the view writer does: no port drivers,
ideal slews, func mode. It sets every data input's minimum input delay to 0
at the ideal clock edge and the hold uncertainty to 0, so that each input's
hold margin (capture clock latency plus hold time less the data delay, the
quantity a model's hold arc holds) is the negated hold slack of its rise and
fall. It reads these margins with the SDC's derates, then after
``unset_timing_derate``, and then writes a model without derates. It runs
once in the layout tool, which writes the views, and once in OpenROAD's
timer, in which ``make check-model`` times the block. The Python side
compares the first entry (both slews ideal) of each hold table with the
margins. Each of the two runs took about 9 minutes.

Results
-------

ECO 1 (v1.0 in brackets where it differs)::

    derate_probe: model against layout tool, derated: 774 arcs on both sides, 0 beyond 1.0 ps, largest +0.01 ps (core_req0_addr[7] rise)
    derate_probe: model against layout tool, underated: 774 arcs on both sides, 0 beyond 1.0 ps, largest -0.01 ps (core_req0_addr[20] fall)
    derate_probe: layout tool against open timer, derated: 774 arcs on both sides, 6 beyond 1.0 ps, largest +12.63 ps (core_req1_addr[4] fall)
    derate_probe: layout tool against open timer, derated: core_req1_addr[4] fall 195.82 against 183.19 ps, +12.63 ps
    derate_probe: layout tool against open timer, derated: core_req1_valid rise 206.05 against 197.17 ps, +8.88 ps
    derate_probe: layout tool against open timer, derated: l2_fill_valid rise 226.78 against 219.34 ps, +7.45 ps
    derate_probe: layout tool against open timer, derated: l2_fill_valid fall 236.89 against 229.51 ps, +7.38 ps
    derate_probe: layout tool against open timer, derated: core_req0_valid rise 224.14 against 219.95 ps, +4.19 ps
    derate_probe: layout tool against open timer, derated: l2_wb_ready fall 195.28 against 191.96 ps, +3.31 ps
    derate_probe: layout tool against open timer, underated: 774 arcs on both sides, 6 beyond 1.0 ps, largest +12.45 ps (core_req1_addr[4] fall)

======================  ========  ==============  ==============
Arc                     Edge      ECO 1, derated  v1.0, derated
======================  ========  ==============  ==============
``core_req1_addr[4]``   fall      +12.63 ps       +8.14 ps
``core_req1_valid``     rise      +8.88 ps        +8.89 ps
``l2_fill_valid``       rise      +7.45 ps        +7.45 ps
``l2_fill_valid``       fall      +7.38 ps        +7.39 ps
``core_req0_valid``     rise      +4.19 ps        +4.19 ps
``l2_wb_ready``         fall      +3.31 ps        +3.31 ps
======================  ========  ==============  ==============

On both layouts the model follows the layout tool's own timing within
0.01 ps on all 774 input hold arcs, with and without derates. So the model
writer is faithful, and the derates are not the cause: the same six arcs
differ between the two timers by about as much without them.

The two timers disagree on six arcs and agree within 1 ps on the other 768.
The open timer also gives a margin of 0.000 on the twelve arcs of
``core_req0_addr[2:0]`` and ``core_req1_addr[2:0]``, where the layout tool
and the model have no hold arc.

The path behind ``l2_fill_valid`` fall is the same in both timers, from the
port through ``input6715`` (BUFx2) and ``_067704_`` (AO33x2, pin B2) to
``u_fill.tail[0]``, and the clock path to that flop agrees within 0.1 ps.
The difference lies in the AO33x2::

    layout tool:  0.537   11.436   34.433   81.099 v _067704_/Y (AO33x2_ASAP7_75t_L)
    open timer:   0.537   12.584   41.684   88.337 v _067704_/Y (AO33x2_ASAP7_75t_L)

with the same 70.1 ps slew at B2 and the same 0.537 fF load. The library
(SS, LVT) gives B2 to Y seven fall tables, six under ``when`` conditions and
one without. Worked by hand from the tables, with linear interpolation and
extrapolation below the 1.44 fF index, they give 43.9 to 57.8 ps at that
point, or 41.7 to 54.9 ps after the 5% early derate. The open timer's
41.68 ps is the fastest condition; the layout tool's 34.43 ps lies below
every table. The hold time of the flop also differs (4.094 against
3.885 ps). On ``core_req1_addr[4]`` the layout tool's worst path runs through
an AO332x1 and an AO221x1 into ``u_port1.candidate_addr[4]``, while the
open timer's worst runs through a hold buffer into
``u_port1.entry_addr[2][1]``, so there too the layout tool times AND-OR
cells faster.

Conclusion
----------

The timing models are written by the layout tool and follow its timing
exactly. The layout tool times a few AND-OR cells on six input hold paths
faster than OpenROAD's timer, so its hold arcs there exceed the block's
requirement as the open timer reads it, by up to 12.6 ps at SS. The model
check times the block in the open timer, so it fails wherever one of those
inputs decides a port group: the L2 inputs at SS on ECO 1. On v1.0,
``l2_fill_id[1]`` decided that group and hid it.

The error lies on the safe side for the level above: these inputs' hold arcs
ask for more than the block needs. Setup arcs are not affected beyond the
check's tolerance (within 4.1 ps in run 2026-12-21-eco1-own-checks).

Not done: the models were not rewritten by another writer. The open timer's
model written in this probe (``reference/nador_l1d_slow_underated.lib``)
holds scalar hold arcs, with no slew tables (1,548 scalar constraints
against 2 in the layout tool's), and the open timer's writer was not tried
with derates. The check was not widened and stays failed on ECO 1.

Later: run 2026-12-21-model-joint-inputs found the cause. The layout tool by
default times the inputs of a gate that carry one signal as switching
together and takes 7.65 ps off the early delay of that AO33x2 arc; the open
timer makes no such correction. The ECO 1 models are now written with each
gate input timed on its own, and the model check passes.
