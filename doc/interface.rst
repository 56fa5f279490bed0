Nador-L1D interface
===================

Nador-L1D is the level-one data cache of one core. It has two request ports
from the load/store unit, two response ports back to it, and three channels to
the L2 cache. Everything is synchronous to the one clock ``clk``. This document
states what is seen at the ports, and it is complete enough to verify the block
from. The pipeline behind the ports is described in the specification.

Ports
-----

Core side (west edge)
~~~~~~~~~~~~~~~~~~~~~

Port N is 0 or 1. Both request ports carry loads and stores. Configuration
packets are accepted on port 0 only.

=========================  =====  =====  ==================================================
Port                       Dir    Bits   Meaning
=========================  =====  =====  ==================================================
``core_reqN_valid``        in     1      a request is offered
``core_reqN_ready``        out    1      the port takes a request at this edge (a register output)
``core_reqN_addr``         in     36     physical byte address
``core_reqN_op``           in     4      operation, see `Operations`_
``core_reqN_wdata``        in     64     store data, or the argument of a configuration packet
``core_reqN_be``           in     8      byte enables of a store (bit i enables ``wdata[8i+7:8i]``)
``core_reqN_id``           in     6      request ID, returned with the response
``core_rspN_valid``        out    1      a response is present in this cycle
``core_rspN_data``         out    64     load data
``core_rspN_id``           out    6      ID of the request answered
``core_rspN_err``          out    1      parity error found by the lookup, or a rejected request
=========================  =====  =====  ==================================================

A request is accepted at a rising edge of ``clk`` at which both ``valid`` and
``ready`` are high. The load/store unit may change or withdraw an offered
request that has not been accepted. Requests have no address alignment rule:
address bits [2:0] are ignored, and a load returns the whole doubleword at
``addr[35:3]``.

Responses have no backpressure. A response is present for exactly one cycle.
Every accepted request gets exactly one response, on the port that accepted it.
While ``core_rspN_valid`` is low, ``core_rspN_data``, ``core_rspN_id`` and
``core_rspN_err`` are zero, except in the two cycles after the first reset edge
at power-up, when they may hold their power-up values. The response of a
store, a configuration packet or a rejected request has zero data.

L2 side (east edge)
~~~~~~~~~~~~~~~~~~~

=========================  =====  =====  ==================================================
Port                       Dir    Bits   Meaning
=========================  =====  =====  ==================================================
``l2_req_valid``           out    1      a line is requested
``l2_req_ready``           in     1      L2 takes the request at this edge
``l2_req_addr``            out    30     line address (``addr[35:6]``)
``l2_req_id``              out    5      miss entry that will take the fill
``l2_fill_valid``          in     1      a fill beat is present
``l2_fill_data``           in     128    one 16-byte chunk of the line
``l2_fill_chunk``          in     2      chunk index (``addr[5:4]``)
``l2_fill_id``             in     5      miss entry, as in the request
``l2_fill_credit``         out    1      one fill credit is returned in this cycle
``l2_wb_valid``            out    1      a write-back beat is offered
``l2_wb_ready``            in     1      L2 takes the beat at this edge
``l2_wb_addr``             out    30     line address
``l2_wb_chunk``            out    2      chunk index
``l2_wb_data``             out    128    one 16-byte chunk of the dirty line
=========================  =====  =====  ==================================================

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  =====  ==================================================
Port                       Dir    Bits   Meaning
=========================  =====  =====  ==================================================
``clk``                    in     1      core clock, 900 MHz (1.111 ns)
``rst_n``                  in     1      synchronous reset, active low
``scan_en``                in     1      scan shift enable, low in functional mode
``scan_in``                in     16     scan chain inputs
``scan_out``               out    16     scan chain outputs
=========================  =====  =====  ==================================================

The scan chains are stitched after placement. In the RTL ``scan_out`` is tied
low and ``scan_in`` is unused. ``scan_en`` must be low in functional operation.

Operations
----------

========  ======================  ===================================================================
``op``    Name                    Argument
========  ======================  ===================================================================
``0000``  load                    ``addr``
``0001``  store                   ``addr``, ``wdata``, ``be``
``1000``  way disable             ``wdata[7:0]``: a 1 keeps that way out of allocation
``1001``  miss entry limit        ``wdata[4:0]``: entries that misses may hold, 1 to MISS_ENTRIES
``1010``  clean                   set ``addr[11:6]``, way ``wdata[2:0]``
``1011``  invalidate              set ``addr[11:6]``, way ``wdata[2:0]``
``1100``  clean and invalidate    set ``addr[11:6]``, way ``wdata[2:0]``
``1101``  inject parity error     set ``addr[11:6]``, way ``wdata[2:0]``
========  ======================  ===================================================================

MISS_ENTRIES is 16. A request with any other code, a configuration code on
port 1, a way disable mask of all ones, or a miss entry limit of 0 or above
MISS_ENTRIES is rejected: it gets a response with ``err`` set and has no other
effect. An accepted configuration packet is answered with ``err`` clear.

A store writes the bytes whose enables are set. A store with no enable set
changes no data and still gets its response. It is otherwise handled as a
store, so it can fetch its line and mark it dirty.

After reset no way is disabled and the miss entry limit is MISS_ENTRIES. A
disabled way takes no new line, but a line already in it still hits and is
still written back. The miss entry limit applies to new allocations; entries
already in use finish normally.

Clean writes the line in that set and way back to L2 if it is valid and dirty,
and leaves it valid and clean. Invalidate makes the line invalid without
writing it back, so the data of a dirty line is lost. Clean and invalidate
does both. A set/way operation on an invalid or clean line completes without a
write-back. A configuration packet with a write-back completes, and gets its
response, once L2 has accepted the last beat of that write-back. A
configuration packet also waits until every fill that an earlier request
started has landed, so a set/way operation never acts on a way whose fill is
still arriving.

Parity injection inverts the stored parity bit of that set and way in both tag
copies. Every request whose lookup reads that set while the error stands gets ``err``
set in its response. The first such lookup asks for the way to be invalidated,
which takes a few cycles, so the first request to the set after the packet
reports the error and later ones can, until a response to that set comes
without ``err``. Lookups to different doublewords need
not follow acceptance order, so the first lookup is not always the request
accepted first. The way with the error is invalidated without a write-back, and the
request then completes as if the way had missed, with correct data for a load.
To keep the data of a dirty line, clean the way before the injection.

Bits of ``wdata`` and ``addr`` that a configuration packet does not use are
ignored.

Ordering
--------

Every request takes effect at one point, and these points follow acceptance
order for requests to the same doubleword: requests accepted at earlier edges
come first, and of two requests accepted at the same edge, the one on port 0
comes first. A write-back can show requests to different doublewords in
another order. A load returns, for
each byte of its doubleword, the value written by the last store before it in
this order, or the L2 value of the byte if no store before it wrote it.
Configuration packets take effect in the same order: a packet waits until every
request accepted before it has completed, and no request accepted after it is
performed until it has completed. A request accepted after a packet is
therefore never answered before the packet's response. A rejected packet is
not a packet in this sense: no request waits for it, and its response may
come before or after those of later requests.

The order of responses is free. Responses of one port can return in any order,
and a request accepted later, on either port, can be answered first. The
load/store unit must not reuse an ID on a port until its response has been
seen. The cache does not read IDs.

The table gives the outcome where requests meet on one address or resource.
Each outcome follows from acceptance order; the table states it for the cases
that a verification plan must cover.

==============================================================  =====================================================================
Case                                                            Outcome
==============================================================  =====================================================================
Both ports, one doubleword, same edge, store on port 0          the port 1 load returns the store's data
Both ports, one doubleword, same edge, store on port 1          the port 0 load returns the older data
Both ports store to one doubleword at the same edge             port 1's bytes are the final value where both enable a byte
Store, then a load to its doubleword one or more cycles later   the load returns the store's data, on either port
Load held in a miss, then a store to its doubleword             the load returns the data before the store
Both ports miss on one line in the same or adjacent cycles      one miss request for the line, and both get the filled data
Several requests held on one pending line                       each behaves as if performed in acceptance order
Request to a line while its fill is arriving                    correct data, whatever the beat order and gaps
Miss to a line whose dirty copy waits for write-back            L2 accepts the write-back before the new miss request
Both ports in the same half at the same edge                    both are performed, port 1 can be delayed by a cycle
Configuration packet with traffic on both ports                 ordered as above, so it sees all earlier requests completed
Reset in mid-traffic                                            see `Reset`_
==============================================================  =====================================================================

Timing at the ports
-------------------

The figures below are performance targets that the testbench measures. A
correct response arriving later is not an ordering fault.

=====================================================  =====================================================
Figure                                                 Value
=====================================================  =====================================================
Load hit latency, uncontended, any of the 16 banks     4 cycles, from the accepting edge to the edge that
                                                       registers the response (``core_rspN_valid`` is high
                                                       in the cycle after that edge)
Hits per cycle, port 0 and port 1 in different halves  2
Fill of one 64-byte line, first beat to last           4 cycles, also back to back
Request ready after reset ends                         at most 80 cycles, counted to the first edge that
                                                       can accept
=====================================================  =====================================================

L2 channels
-----------

A fill or write-back beat carries the 16-byte chunk of the line that its chunk
index selects. The doubleword whose address bit 3 is clear is in bits [63:0],
the other in bits [127:64]. Within a doubleword, the byte at address offset
*i* is in bits [8i+7:8i], as on the core ports.

Miss requests
~~~~~~~~~~~~~

The cache raises ``l2_req_valid`` with a line address and the miss entry ID,
and holds all three until L2 takes the request with ``l2_req_ready``. An entry
ID is not reused before the entry's fill has completed. The cache never
requests a line that it holds valid, has requested and not completely filled,
or still has to write back.

Fill beats and credits
~~~~~~~~~~~~~~~~~~~~~~

L2 answers every miss request with four fill beats, one for each chunk, in any
chunk order, each tagged with the miss entry ID. Beats of different lines are
never interleaved: once L2 has sent the first beat of a line it sends the other
three before the first beat of any other line, with idle cycles allowed between
them. Fills may be returned in any order relative to the requests.

L2 may send a beat only while it holds a credit, and every beat uses one. The
cache holds eight fill credits in reset. After reset, when initialization ends,
it returns them as eight pulses on ``l2_fill_credit``, and from then on it
returns one pulse for each beat that leaves its fill buffer. L2 starts with no
credits. A credit pulse at an edge can be used by a beat at the next edge.

Write-backs
~~~~~~~~~~~

A dirty line leaves as four beats on the write-back channel, chunks 0, 1, 2
and 3 in that order, each held with its address and chunk until L2 takes it.
The beats of one line are never interleaved with another line's. L2 must
perform a write-back that it has accepted before any miss request for the same
line that it accepts later.

Reset
-----

``rst_n`` is sampled at each rising edge of ``clk``. The first edge that
samples it low is a reset edge for the cache, the load/store unit and L2
alike: a transfer on any channel at that edge is dropped by both sides, and L2
drops its credits. From that edge until initialization ends, every ``ready``,
``valid`` and ``l2_fill_credit`` output is low.

Reset ends at the first edge that samples ``rst_n`` high. The cache then
initializes all tag rows of both copies, which takes 64 cycles, and raises
``core_req0_ready`` and ``core_req1_ready`` within 80 cycles of the end of
reset. A request offered in the first cycle that ``ready`` is high is accepted
normally. After reset the cache holds no line, no way is disabled, the miss
entry limit is MISS_ENTRIES, and the load/store unit and L2 hold no
outstanding request. The data banks and the eviction buffer are not cleared,
so no old data is visible: every line is fetched again from L2.

Reset drops all cache contents, dirty lines included. The testbench compares a
load after reset only with what L2 held at reset plus the stores accepted
since.
