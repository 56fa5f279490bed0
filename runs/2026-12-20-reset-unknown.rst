Reset from an unknown state
===========================

``make reset-unknown`` (commit 59c0bcc) simulates the RTL and then a netlist
(the synthesized one unless ``RESET_NETLIST`` names another) from an unknown
state. The testbench runs three cycles with ``rst_n`` high, holds it low for
eight cycles and releases it. It then waits for both ready outputs and the
eight credit pulses, and sends six requests: a load miss on port 0, a store
miss on port 1 in the other half, a hit on the loaded line, a load of the
stored doubleword, a way disable packet and a request with an unused
opcode, which must come back with ``err`` set. A small L2 model in the
testbench answers each miss request with four beats under credits.

=====================================================  ==============================================================
Interval                                               Rule checked at every falling edge
=====================================================  ==============================================================
First reset edge until both ready outputs rise         every ready, valid and ``l2_fill_credit`` output is 0
Third reset edge to the end                            every ready, valid, credit and err output and both response
                                                       IDs are known, err and ID are 0 while valid is low, and the
                                                       data, address, ID and chunk fields are known while valid
After reset                                            ready within 80 cycles, eight credit pulses, one response for
                                                       each request, ``err`` only on the rejected one
=====================================================  ==============================================================

Netlists
--------

From X, the unit clock gates of a netlist stay unknown until the unit resets
open them, two edges after ``rst_n``. Each of these gates has the output that
it clocks in its own enable (``core_rspN_valid`` in the port gate,
``l2_fill_credit`` in the fill gate, ``l2_req_valid`` in the miss table gate
and ``l2_wb_valid`` in the eviction gate), so with any real start value the
output is cleared at the first reset edge. Four-state simulation cannot see
that, and shows those outputs unknown after the first two reset edges. On a
netlist the four-state run therefore judges the first rule from the third
reset edge, and five more runs start the design from random two-state values
and judge it from the first edge. In those runs the outputs were high before
reset in some seeds, for example::

    reset_unknown_tb: at start: ready 01, valid rsp 10 l2_req 1 l2_wb 1, credit 1

The RTL run needs no such split, since an ``always_ff`` on a gated clock that
goes from 0 to X still fires in simulation.

Results
-------

=============================================  ============================  ======  ========
Design                                         Runs                          Result  Run time
=============================================  ============================  ======  ========
RTL of commit bc3325b (unchanged to 59c0bcc)   four-state                    PASS    1 s
Synthesized netlist, ``build/synth``           four-state, 5 random starts   PASS    18 s
Placed netlist, ``build/place``                four-state, 5 random starts   PASS    37 s
Clock-tree netlist, ``build/cts`` of 16:10     four-state, 5 random starts   PASS    42 s
=============================================  ============================  ======  ========

The netlists in ``build/synth`` and ``build/place`` were written at 15:20 UTC
from the RTL of bc3325b. From the synthesized netlist::

    reset_unknown_tb: cycle 79: both request ports ready, 68 cycles after reset
    reset_unknown_tb: control outputs checked in 157 cycles
    reset_unknown: PASS: 6 runs, no unknown control output in 157 cycles after reset, 18 s

The first random-start runs of the placed and clock-tree netlists failed on
seed 5 with ``port 1 id 9: err 1, expected 0``. The waveform showed that
``core_rsp1_valid`` was 1 with ID 9 at the start, before reset, and that the
testbench had counted it as the store's response. The testbench now records
responses only after reset and counts them, and both netlists pass.

Bad inputs
----------

Two copies of the RTL of bc3325b, each with one reset removed, were run with
``--rtl-root``. Both exited 1.

=============================================================  ===========================================================
Fault planted                                                  Check output
=============================================================  ===========================================================
``count <= '0`` removed from the reset of                      ``cycle 79: unknown control output: ready x x, ...``,
``nador_request_port``                                         then the watchdog, as no request is taken
``rst_n`` removed from ``respond`` in ``nador_response``       ``cycle 4: ready 00, valid rsp xx l2_req 0 l2_wb 0,
                                                               credit 0 before initialization ended``
=============================================================  ===========================================================

Not checked
-----------

- Reset in mid-traffic and shorter reset pulses. Reset is held for eight
  cycles from an idle start.
- Data outputs while their valid is low, apart from the response ID and
  ``err``, and the scan outputs.
- More than five random starts per netlist. A rare start value that leaves a
  control output wrong would need more seeds to show.
