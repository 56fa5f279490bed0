Model check judged on every port
================================

The model check had judged only each port group's worst setup and hold
slack, and printed a port beyond the 8 ps tolerance as a note. A chip-level
timer reads each pin's own arcs, so one optimistic arc inside a group could
hide a hold miss at the boundary. ``scripts/check_model.py`` now fails on any
port whose setup or hold slack in a model differs from the routed block's by
more than 8 ps at any corner, and names the port, corner and figures.

Planted fault
-------------

``tests/cases/model_port_hold_shifted.py`` makes every hold value of
``l2_fill_data[77]`` 20 ps smaller in the fast model. That bit is not its
group's worst on any of the three layouts. The check before the change
passed it on v1.0 (``fast: note: l2_fill_data[77] hold slack differs by
+17.1 ps (model 37.2, block 20.1), not judged``, then ``PASS``). The new
check fails on it on all three layouts, with the L2 group within 3 ps:

::

    v1.0:    check_model: fast: port l2_fill_data[77] hold slack differs by +17.1 ps (model 37.2, block 20.1)
    eco1:    check_model: fast: port l2_fill_data[77] hold slack differs by +17.1 ps (model 46.9, block 29.8)
    compact: check_model: fast: port l2_fill_data[77] hold slack differs by +17.4 ps (model 32.9, block 15.5)

The fault is in the sign-off configurations of ECO 1 and the compact
derivative. The group fault ``model_hold_scaled`` still fails the check with
its message on all three.

Results on the delivered models
-------------------------------

Each level's models against its routed block, rebuilt at commit 5e1f363
with the release checksums (release 2.0's compact layout, before the fixes
of the compact derivative were laid out):

==========  ======  ===============================================
Level       Result  Largest port difference (SS, TT, FF)
==========  ======  ===============================================
v1.0        FAIL    -11.3, -12.7, -12.1 ps (core_req1_addr[4] hold)
ECO 1       PASS    -4.1, -3.5, -3.6 ps
compact     PASS    -3.7, -3.0, -3.1 ps
==========  ======  ===============================================

::

    check_model: slow: port core_req1_addr[4] hold slack differs by -11.3 ps (model 39.4, block 50.7)
    check_model: slow: port l2_fill_valid hold slack differs by -10.5 ps (model 31.5, block 42.0)
    check_model: typical: port core_req1_addr[4] hold slack differs by -12.7 ps (model 23.3, block 36.1)
    check_model: fast: port core_req1_addr[4] hold slack differs by -12.1 ps (model 13.8, block 25.9)
    check_model: FAIL: 4 faults, 4 of them port differences beyond 8 ps

Release 1.0's models are kept as released. They were written with the layout
tool's default, which times the inputs of a gate that carry one signal as
switching together (run 2026-12-21-model-joint-inputs). Both inputs err on
the safe side: the models ask for more hold than the block needs. The
``check-model`` row of ``signoff/pending`` lists the miss, and the row
``nador_l1d:faults:model_hold_scaled`` the v1.0 fault that can no longer
show the check failing, because the check fails without it. Neither was run
through a v1.0 sign-off here.
