Reset from an unknown state
===========================

``make reset-unknown`` simulates the RTL and then a netlist (the synthesized
one unless ``RESET_NETLIST`` names another) from an unknown state. The
testbench runs three cycles with ``rst_n`` high, holds it low for eight cycles
and releases it. It waits for both ready outputs and the eight credit pulses,
and then sends these requests:

- a load miss on port 0, a store miss on port 1 in the other half, a hit on
  the loaded line and a load of the stored doubleword,
- a way disable packet (way 0) and a request with an unused opcode, which
  must come back with ``err`` set,
- one load from each of the 64 sets, each from a line that no request has
  touched, which must miss and return the line from L2,
- stores to nine lines of set 7 while L2 holds ``l2_wb_ready`` low for 200
  cycles, then loads of all nine, which must return the stored data, part of
  it through write-back and refill.

A small L2 model in the testbench answers each miss request with four beats
under credits and keeps the lines written back to it.

=====================================================  ==============================================================
Interval                                               Rule checked at every falling edge
=====================================================  ==============================================================
First reset edge until both ready outputs rise         every ready, valid and ``l2_fill_credit`` output is 0
Third reset edge to the end                            every ready, valid, credit and err output and both response
                                                       IDs are known, err and ID are 0 while valid is low, and the
                                                       data, address, ID and chunk fields are known while valid
After reset                                            ready within 80 cycles, eight credit pulses, one response for
                                                       each request, ``err`` only on the rejected one, load data as
                                                       expected, at least two lines written back
=====================================================  ==============================================================

Runs
----

Each design is run once four-state from X and five times from random
two-state start values (seeds 1 to 5). The random starts show registers that
reset leaves at an old value, which four-state RTL simulation can hide.

From X, the unit clock gates of a netlist stay unknown until the unit resets
open them, two edges after ``rst_n``. Each of these gates has the output that
it clocks in its own enable (``core_rspN_valid`` in the port gate,
``l2_fill_credit`` in the fill gate, ``l2_req_valid`` in the miss table gate
and ``l2_wb_valid`` in the eviction gate), so with any real start value the
output is cleared at the first reset edge. Four-state simulation shows those
outputs unknown after the first two reset edges, so the four-state run of a
netlist judges the first rule from the third reset edge, and the random starts
judge it from the first. In some seeds the outputs were high before reset::

    reset_unknown_tb: at start: ready 01, valid rsp 10 l2_req 1 l2_wb 1, credit 1

Results
-------

============================================  ======  ========
Design                                        Result  Run time
============================================  ======  ========
RTL of commit 4e5fa29                         PASS    6 s
Synthesized netlist, ``build/synth``          PASS    33 s
Routed netlist, ``build/final`` of 16:18      PASS    53 s
============================================  ======  ========

The synthesized netlist was written at 15:20 UTC from the RTL of bc3325b, and
the routed one was built from the placement of that netlist. From the RTL run::

    reset_unknown_tb: cycle 79: both request ports ready, 68 cycles after reset
    reset_unknown_tb: cycle 1721: 9 lines of set 7 stored
    reset_unknown_tb: cycle 1943: 9 lines loaded back, 32 write-back beats
    reset_unknown_tb: control outputs checked in 1945 cycles
    reset_unknown: PASS: 6 runs, no unknown control output in 1945 cycles after reset, 6 s

An earlier form of the testbench (six requests only) also passed on the placed
and clock-tree netlists. Two faults of the testbench were found on the way and
fixed. It counted a response seen before reset in a random start as the
store's, and it sampled write-back beats at the falling edge, which missed the
beat taken at the edge where ``l2_wb_ready`` rose.

Bad inputs
----------

Two copies of the RTL of bc3325b, each with one reset removed, were run with
``--rtl-root``. Both exited 1.

=============================================================  ===========================================================
Fault planted                                                  Check output
=============================================================  ===========================================================
``count <= '0`` removed from the reset of                      ``cycle 79: unknown control output: ready x x, ...``,
``nador_request_port``                                         all six runs fail
``rst_n`` removed from ``respond`` in ``nador_response``       ``cycle 4: ready 00, valid rsp xx l2_req 0 l2_wb 0,
                                                               credit 0 before initialization ended``, in the
                                                               four-state run (the random starts passed)
=============================================================  ===========================================================

To see how far the check reaches, each of the 63 assignments in the reset
branches of the RTL of bc3325b was removed in turn. The check failed on 28 of
them. The 35 that it does not see fall into these groups, by a reading of
the RTL:

- Pipeline valids and results that reload from idle inputs in the first cycle
  after reset: ``rd_stage_valid_q``, ``rs_stage_valid_q`` and
  ``rs_stage_write_q`` in ``nador_issue``, ``w1_valid`` to ``w4_valid``,
  ``alloc_result``, ``complete_result``, ``config_result`` and ``plru_touch``
  in ``nador_tag_writer``, ``read_pending`` in ``nador_bank_row``, the hit and
  parity registers of ``nador_tag_lookup``, ``read_stage`` in ``nador_evict``.
- Fields read only while their entry or state is valid: ``taken``, ``owns``,
  ``wb_pending`` and ``arrived`` of a free miss entry, ``send_buffer``,
  ``send_chunk``, ``send_phase``, ``chunk_valid``, ``reads_issued`` and
  ``copy_word`` in ``nador_evict``, ``dirty_queue_valid`` in
  ``nador_tag_writer``.
- State whose start value is free: the PLRU tree, ``sequence_counter`` and
  ``port1_first`` in ``nador_issue``.
- ``l2_wb_valid`` in ``nador_evict``, whose next value already holds
  ``rst_n``.
- ``buffer_head`` and ``buffer_tail`` of the eviction buffer, which was never
  written in these runs.

Eviction buffer
---------------

While L2 held write-backs off for 200 cycles, the first dirty victim went
straight to the channel and stayed in the line register, ``buffer_count``
stayed 0, and the ninth store waited until write-backs resumed. The
condition ``copy_start`` in ``nador_evict`` refuses a copy while the line
register's own line is on the channel (``send_active`` with ``send_buffer``
low). No run here filled the buffer, and it is open whether any traffic can.
This was seen in the RTL and not analysed further.

Not checked
-----------

- Reset in mid-traffic and shorter reset pulses. Reset is held for eight
  cycles from an idle start.
- Data outputs while their valid is low, apart from the response ID and
  ``err``, and the scan outputs.
- More than five random starts a design.
