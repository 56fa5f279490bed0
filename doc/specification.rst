Nador-L1D specification
=======================

Nador-L1D is the 32 KB, 8-way, write-back and write-allocate level-one data
cache of one core. It takes loads and stores on two request ports, keeps 16
miss entries open towards L2, and answers every load hit in exactly four cycles
on either port and from any of its sixteen data banks. It runs on one 900 MHz
clock (``clk``) with a synchronous reset (``rst_n``) and is implemented flat in
ASAP7 around 19 macros. What is seen at the ports is stated in the Nador-L1D
interface document, which this specification does not repeat. Here you find
the pipeline and the units behind the ports. This document describes the RTL
of the compact derivative, which is the RTL under ``rtl/`` with two patches,
and the section Compact derivative lists where releases 1.0 and 1.1 differ.

Organization
------------

Lines are 64 bytes, so the cache has 64 sets of eight ways. A physical address
is split as follows.

==========  =======  ===============================================
Field       Bits     Use
==========  =======  ===============================================
tag         [35:12]  24-bit tag
set         [11:6]   tag row address, upper bank address
chunk       [5:4]    128-bit fill chunk, lower bank address
half        [3]      even (0) or odd (1) doubleword half
byte        [2:0]    ignored, the byte enables select the bytes
==========  =======  ===============================================

Data bank (half *h*, way *w*) holds the doublewords of way *w* whose address
bit 3 is *h*, at bank address {set, chunk}. A 128-bit chunk is therefore one
doubleword in each half, and the even doubleword is bits [63:0] of a fill or
write-back beat.

A tag row holds the eight ways of one set, way *w* in bits [32w+31:32w].

=========  =====  ===========================================================
Field      Bits   Meaning
=========  =====  ===========================================================
tag        23:0   address bits [35:12] of the line
valid      24     the way holds a line
dirty      25     the line differs from L2
filled     29:26  chunks written by the fill (all ones once the fill state is written)
pending    30     the way is allocated and its fill state is not yet written
parity     31     even parity: the XOR of all 32 bits is 0
=========  =====  ===========================================================

A way is complete when ``pending`` is clear and all four ``filled`` bits are
set. A way with a parity error counts as invalid everywhere: it never hits, is
never taken as a copy of a line, and is a preferred victim without a
write-back.

Memories
--------

All macros are behind wrappers, and the hierarchy below is kept so that the
flow finds them by master name and path.

===============  ==================  =====  ===============  ===========================================
Group            Macro               Count  Wrapper          Instances
===============  ==================  =====  ===============  ===========================================
Data banks       fakeram_256x64      16     nador_bank_ram   ``u_row_even/u_bank_w<k>/u_ram``,
                                                             ``u_row_odd/u_bank_w<k>/u_ram``
Tag copies       fakeram7_64x256     2      nador_tag_ram    ``u_tag_lookup<n>/u_tag_ram/u_ram``
Eviction buffer  fakeregfile_64x64   1      nador_evict_ram  ``u_evict/u_buffer/u_ram``
===============  ==================  =====  ===============  ===========================================

Tag copy *n* is read only by port *n* and by the tag writer (copy 1), and both
copies are always written together with the same row. The RAM views are
typical only, so the timing figures that rest on them are estimates. The
behavioural models in ``rtl/macros/`` register read data at the clock edge when
``ce_in`` is high and ``we_in`` low, write when both are high, and otherwise
hold the read output.

Units
-----

=====================  ========================  ==============================================================
Module                 Instances                 Function
=====================  ========================  ==============================================================
nador_l1d              top                       reset registers, unit clock gates, wiring
nador_request_port     ``u_port0``, ``u_port1``  request queue, sequence numbers, ready, replay by rewind
nador_issue            ``u_issue``               slot allocation, ordering checks, request crossbar, RD/SE/RS
                                                 stage registers, hit and replay decisions
nador_tag_lookup       ``u_tag_lookup0``, ``1``  tag copy, forwarding from the tag writer, way compare, parity
nador_tag_writer       ``u_tag_writer``          every tag row write: initialization, allocation and victim
                                                 choice, fill state, dirty bits, parity repair, configuration
nador_bank_row         ``u_row_even``, ``odd``   eight banks, their output registers and the way select
nador_miss_table       ``u_miss_table``          miss entries, held loads, L2 miss requests, replay selection
nador_fill             ``u_fill``                fill buffer, credits, fill beats
nador_evict            ``u_evict``               victim reads, line register, eviction buffer, write-back channel
nador_plru             ``u_plru``                64 x 7-bit tree pseudo-LRU
nador_config           ``u_config``              configuration packets and set/way operations
nador_response         ``u_response0``, ``1``    half-to-port crossbar and the response register
nador_clock_gate       unit gates                wrapper of ICGx1_ASAP7_75t_R, test enable on ``scan_en``
=====================  ========================  ==============================================================

Pipeline
--------

Both ports run the same in-order pipeline. The accepting edge is edge 0, and
the request queue entry is the port register. A load that hits is registered
in the response register at edge 4, whatever its bank.

=====  ======  ==================================================================================
Stage  Edges   Work
=====  ======  ==================================================================================
IS     0 to 1  choose a held-load replay or the queue entry at the issue pointer, check ordering
               and slots, search the miss table, drive tag copy *n* and the eight banks of the
               half
RD     1 to 2  tag row out, replaced by the writer's row when that row is written at edge 2,
               compare eight ways, check parity, register the hit vector beside the tag copy.
               Each bank output is registered beside its bank
SE     2 to 3  the hit vector selects one bank output along the row, and the doubleword is
               registered at the row's west end. Hit, hold, allocate, wait and replay decisions
               are made, and a hit retires the request from its queue
RS     3 to 4  half-to-port crossbar and response register. A store merges its enabled bytes
               into the old doubleword and writes its bank at edge 4
=====  ======  ==================================================================================

Slots
~~~~~

Each half has one bank slot per edge, used by exactly one of the following, in
this priority.

=================  ===================================  =========================================
User               Banks                                Condition
=================  ===================================  =========================================
Store write (RS)   bank (*h*, *w*)                      always, it was issued three cycles before
Fill beat          way *w* of both halves               no store write in either half
Victim read        way *w* of both halves               no store write and no fill beat
Lookup (IS)        all eight banks of half *h*          no fill beat or victim read waiting, no
                                                        store write in half *h*, tag copy free
=================  ===================================  =========================================

A waiting fill beat or victim read stops all issue, so it gets its slot once the
stores in flight have written, at most three cycles later. When both ports
want the same half, port 0 takes it, except in the cycle after port 1 lost it,
when port 1 takes it. The owner of a half is chosen from what the ports want,
before the ordering checks below, so that those checks stay off the RAM
address pins. A port that owns a half but is held back by its checks still
reads the RAMs, nothing takes that result, and it loses its turn. The tag
writer owns the tag slots that it uses: its read takes copy 1 (port 1 does
not issue), and its write takes both copies (neither port issues).

Ordering
~~~~~~~~

Every accepted request gets an 8-bit sequence number in acceptance order, port
0 before port 1 at the same edge. Requests are compared only where they touch
the same doubleword and at least one of them is a store (a conflict). A
request in IS waits while any of these holds:

* A conflicting request is in RD or SE of either port.
* A conflicting request with an older sequence number waits unissued in the
  other port's queue.
* It is a store, and a load to its doubleword is held in a miss entry. The
  held slot stays until the load's replay leaves SE, so a replay in flight
  counts too.
* It is on port 1, and port 0 holds an older configuration packet.
* It is a load or store held back by an allocation of its set that found no
  way (see Victim choice).

A store in RS needs no check, because its bank write takes the half at the
edge where the waiting request would read. Together these rules keep a store
behind every older load to its doubleword, also one that is held in a miss
entry, waits in a queue to replay, or is on its way through RD and SE. A
request waits for a younger one only when an allocation of its set found no
way, and that allocation needs no request from a queue to go on (see Victim
choice), so waits cannot form a loop. Requests that conflict are thereby
performed in acceptance order, and requests that do not conflict may pass
each other.

To keep sequence numbers comparable, neither port accepts while any queued
request is 64 or more acceptances old.

Requests, held loads and replays
--------------------------------

Request queue
~~~~~~~~~~~~~

Each port has a queue of four entries. An entry holds the decoded class (load,
store, configuration, or rejected), address, data, byte enables, ID, sequence
number, a sticky error flag and a wait condition. It is issued from the issue
pointer and leaves the queue (retires) only when it completes in SE. Ready is a
register output that is high while the queue will have room at the next edge.

When a queued request cannot complete in SE, the port rewinds: the issue
pointer returns to that request, the port's younger requests in IS and RD are
cancelled, and all of them issue again in order. No request is lost and the
port keeps its order, and a rewound request may carry a wait condition
(entry *e*, chunk *c*) so that it stays unissued until that chunk has arrived.

Rejected requests (an unknown code, a configuration code on port 1, a way
disable mask of all ones, a miss entry limit of 0 or above MISS_ENTRIES) use no
bank and read no tag row, pass the pipeline and are answered in RS with
``err``. Of the ordering checks above, only the wait for an older
configuration packet applies to them. They leave the hit registers of their
port unchanged and never ask for a parity repair.

Hits
~~~~

A way hits when it is valid, its parity is good, its tag matches, and its data
has arrived. Data has arrived when the way is complete, except for the way of a
miss entry found by the IS search (below), for which the entry's chunk-arrived
bit as of the lookup's bank read edge decides. This applies even when the row
that RD takes from the writer completes the fill: a beat that lands after the
bank read counts as not arrived, and the request misses and joins its entry.

A load hit is answered in RS. A store hit writes in RS and marks its line
dirty. A store hit is confirmed in SE only if the row that the writer stores
at the end of SE still holds its line in the hit way; otherwise the store
rewinds, because the way may have been reassigned after its lookup.

Misses
~~~~~~

The miss table is searched by line address in IS, for the chunk state above,
and again in SE against the current table. In SE a miss does one of the
following.

#. The line has an entry: a load takes a free held slot of that entry, and a
   store rewinds to wait for its chunk in that entry. A load with no free slot
   rewinds to wait for its chunk too.
#. The line is the victim of an entry whose write-back L2 has not yet accepted:
   the request rewinds without a wait condition.
#. Otherwise the request allocates a free entry if the number of entries in
   use is below the miss entry limit, and then is held (load) or waits
   (store) as in 1. With no entry, it rewinds without a wait condition.

Port 0 goes first in SE. If port 0 acts on the miss table in a cycle, a port 1
miss in the same cycle rewinds and retries, so a line missed on both ports
gets one entry.

Held loads
~~~~~~~~~~

A miss entry holds up to eight loads, each with its port, ID, doubleword and
error flag. A held load becomes ready when its chunk arrives, or at once when
it is held after its chunk has arrived. Each port has a replay register. The
lowest ready slot of that port is picked one cycle ahead into a pick register
and marked as issued, and the replay register is loaded from the pick. A
replay takes priority over the queue in IS. A replay that hits frees its slot.
A replay that misses joins or allocates an entry like a new miss, or stays
ready in its slot when neither is possible.

Stores that wait
~~~~~~~~~~~~~~~~

A store that misses waits at the head of its port's queue, and the port issues
no younger request from its queue until the store has replayed, because
replays keep queue order. Held-load replays of that port still issue. The
entry counts its waiting stores, and the count drops when the store leaves SE
again. The store's wait ends when its chunk has arrived, and the ordering
check keeps it back while an older load to its doubleword is held.

Miss entries
~~~~~~~~~~~~

===========  ==================================================================
State        Meaning
===========  ==================================================================
free         unused
allocate     waiting for the tag writer to choose a way and write the row
evict        the victim is dirty and waits to be read out of its banks
request      the miss request waits for ``l2_req_ready``
fill         waiting for beats, one chunk-arrived bit per chunk
complete     all four chunks arrived, waiting for the writer's fill-state write
done         row written, waiting for held loads and stores to replay
===========  ==================================================================

An entry records its line address, the way and set it owns, the victim's line
address and a write-back flag. It is freed when it is done, has no held load
and no waiting store, and L2 has accepted its victim's last write-back beat.
Until then it keeps its way out of victim choice, so a finished fill is never
taken away from the requests that wait for it.

If the writer finds the line already in the row (valid, good parity, same
tag), it refuses the allocation: the entry goes to done with every chunk
marked arrived and owns no way, and its requests replay and hit. By the
timing above an entry cannot go from a missing chunk to free between a
request's IS and SE, so this refusal, and a held load's replay that misses
again, are safety nets that no run of the testbench reaches (a count in the
hazards, tables and random runs at commit 3f12ce9 found none).

Fills
-----

The fill buffer holds eight beats, and the cache holds one credit for each.
After initialization it returns eight credits on ``l2_fill_credit``, then one
for every beat that leaves the buffer. The oldest beat writes the two banks of
its entry's way at {set, chunk} when it gets the slot, and its chunk-arrived
bit is set at the same edge. Held loads of that chunk become ready. After the
fourth beat the entry asks the writer for the fill-state write, which sets
``filled`` and clears ``pending`` once for the whole line. Beats do not wait
for the tag writer, so lines land in four consecutive cycles, also back to
back.

Tag writer
----------

The tag writer is the only writer of tag rows. It runs a five-stage pipeline
and starts at most one operation per cycle.

=====  ========================================================================
Stage  Work
=====  ========================================================================
W0     choose an operation, read its set from tag copy 1
W1     wait for the row
W2     register the row, check parity and tags, prepare every change that
       needs no victim, read the pseudo-LRU bits of the set, and collect the
       ways that victim choice must not take
W3     add the hit of a store that is now in SE to the set, choose the victim,
       and register the results
W4     write both tag copies from the row register, which also feeds the
       lookups' forwarding and the store check in SE. The results reach the
       miss table and the configuration unit at the same edge
=====  ========================================================================

A new operation does not start in a cycle in which W4 writes, nor while an
older operation on the same set is in W1, W2 or W3. The writer therefore
always reads a row that holds every earlier change, and it needs no
forwarding of its own. For the same reason the owned, pending and queued
dirty ways of the set cannot change between W2 and W3 in a way that frees a
way. A store hit in SE during W2 is in RS during W3, and a store to the set
in RD during W2 is in SE during W3, so W2 takes the first and W3 ANDs in the
hit vector of the second. Operations are chosen in this order: initialization,
configuration, dirty bit, fill state, parity repair, allocation. When the
chosen operation has to wait for an older one on its set, nothing starts in
that cycle.

======================  ======================================================================
Operation               Row change
======================  ======================================================================
dirty                   set ``dirty`` of the way that a store hit
fill state              set ``filled`` and clear ``pending`` of the entry's way
parity repair           invalidate the ways of the set whose parity is still wrong
allocation              choose a victim, write tag, ``valid`` and ``pending``, clear the rest
configuration           clear ``dirty``, ``valid`` or both, or invert ``parity``
======================  ======================================================================

Every written way gets its parity recomputed. Ways that an operation does not
change are written back unchanged, so an injected parity error stands until a
lookup finds it.

Victim choice
~~~~~~~~~~~~~

The victim is chosen in W3 and never from these ways:

* ways disabled by configuration,
* ways owned by a miss entry that is not free,
* ways hit by a store in SE or RS of either port, in the same set,
* ways with a dirty bit waiting in the dirty queue, until the dirty bit is in
  the row (an operation on the same set cannot be in flight, see above),
* ways with ``pending`` set.

Among the ways left, an invalid way or one with a parity error is taken first,
and the pseudo-LRU tree decides between the rest. Each allowed way is ranked
by the number of tree levels that point at it, then by the tree path from the
root down, and the highest rank is taken. Where several are invalid or have
a parity error, the same ranking chooses among them. With no way excluded
this is the tree's own victim. A plain walk that only turns away from empty subtrees
would, with several ways excluded, often end in a half that holds only fresh
lines. Every hit in SE touches its way in the tree one cycle after SE, and the
new line's way is touched one cycle after W3. A victim that is valid, dirty
and has good parity is written back, and its line address is kept in the
entry.

With no way left, the allocation returns to the allocate state and its entry
is marked as having found no way. This happens at the edge five cycles after
the try's W0, and the entry can be tried again from that cycle. The mark is
cleared when a later try of the entry finds a way or is refused. While an
entry of a set is marked, a load or store to that set waits in IS unless a
miss entry holds its line. A request to a line with an entry is let through,
because that entry may be waiting for it, or for a younger store to the same
doubleword that must follow it. No held request is therefore needed for any
entry to be freed. Hits to the set wait too, so a mark can cost the set's
loads up to one miss latency.

The hold bounds the retries. The stores that were past IS when the mark was
set leave RS within three cycles. A try that starts three or more cycles after
the mark therefore meets no hit of these stores in SE or RS and no dirty bit
of theirs, because the writer starts an allocation only with an empty dirty
queue. A try that starts earlier can still lose its way to such a dirty bit,
and the writer then writes that bit before the next try. From then on a try
finds no way only while every enabled way of the set is owned by a miss entry,
is pending, or is hit by a store to a line that has a miss entry. An owned way
comes free when its entry is freed, after the entry's fill, the replays of its
held loads and waiting stores and its write-back, and none of these waits for
a held request. No request of the set that reaches IS after the mark allocates
an entry, so a way that comes free goes to an entry allocated before the mark
or by a request already past IS. The writer takes waiting allocations lowest
entry first, so a marked entry gets a way once the entries below it that wait
in the same set have theirs, and there are fewer than MISS_ENTRIES of them. A
try starts only when the writer has no configuration, dirty bit, fill-state
write or parity repair to start, by the order given above.

Each set has seven tree bits, which are zero after reset. Node 0 is the
root, nodes 1 and 2 split ways 0 to 3 and 4 to 7, and nodes 3 to 6 split the
way pairs 0-1, 2-3, 4-5 and 6-7. A node bit of 1 points to the upper half
of its subtree. A touch of way *w* sets node 0 to the inverse of w[2], node
1 + w[2] to the inverse of w[1] and node 3 + w[2:1] to the inverse of w[0],
so that the three nodes on its path point away from it. Touches of one set
in the same cycle are applied in the order port 0, port 1, allocation. The
age of a way is the number of nodes on its path that point at it. The victim
is the allowed way with the greatest age, ties going first to the way whose
path bits (root, middle, leaf, each 1 where the node points at it) form the
greater number, then to the higher way number. The tree bits are read when
the operation enters W2.

The dirty queue holds four entries and takes up to two a cycle. A store hit on
a clean line rewinds when fewer than two places are free.

Eviction and write-back
-----------------------

The eviction unit takes one victim at a time and reads it from its two banks,
one chunk per cycle, into a line register. The entry then goes to the request
state, because the victim has left the banks. From the line register the line
goes straight to the write-back channel when the channel is free, or else into
the eviction buffer, which holds eight lines of eight doublewords. Lines in
the buffer go out ahead of the line register. If L2 stops taking beats while a
line goes straight out and the buffer is empty, the whole line is copied into
the buffer, which then sends it on from its next chunk, so that later victims
can leave their banks while L2 holds ready low. A line stays in the line
register or in its buffer line from the start of its victim read until L2 has
accepted its last beat, also when its first chunks went straight to the
channel. Each line leaves as four beats, chunks 0 to 3, and when L2 takes the
last one the owning entry clears its write-back flag. A miss to a line that
waits for write-back rewinds until then, so L2 always receives the write-back
before the new miss request.

Configuration packets
---------------------

A configuration packet is accepted on port 0 only. It blocks new requests and
waits at the issue pointer of port 0 until the cache is drained: port 1 holds
no older request, both pipelines are empty, no load is held, every miss entry
is free, the fill buffer is empty, and the eviction unit and the tag writer are
idle. It then runs in the configuration unit and is answered on port 0 when it
completes. Port 1 requests that are younger wait for it.

==========================  ====================================================================
Packet                      Action
==========================  ====================================================================
way disable                 set the way disable mask, used by victim choice only
miss entry limit            set the limit, used by new allocations only
clean                       clear ``dirty``, and write the line back if it was valid and dirty
invalidate                  clear ``valid`` and ``dirty``
clean and invalidate        both, with the write-back
inject parity error         invert ``parity`` of the way in both copies
==========================  ====================================================================

A clean completes when L2 has accepted the last beat of its write-back. A way
with a parity error is left unchanged by clean, invalidate and clean and
invalidate, so the next lookup of the set finds the error.

Parity
------

RD checks the parity of all eight ways. If any way of the row is wrong, the
request's response has ``err`` set, even if it is answered only after a replay,
and SE asks the writer for a parity repair of that set (the request is dropped
if one is already waiting; the next lookup asks again). The bad way counts as
invalid, so the request completes as if that way had missed.

Reset and initialization
------------------------

``rst_n`` is registered once at the south edge, and a second register stage
drives the synchronous resets of the units. Every ready, valid and credit
output comes from a register whose input is cleared by ``rst_n`` directly, so
these outputs are low from the first edge that samples ``rst_n`` low. They stay
low until the link is up, which is set once both reset stages are high and the
tag writer has written all 64 rows of both copies with zeros. The first edge
that can accept a request is the 68th after the end of reset (testbench run
``+test=reset``).
The eight fill credits are returned in the eight cycles after that. The data
banks and the eviction buffer are not cleared. Every unit clock gate is
enabled while the unit is in reset.

Clocks, modes and clock gating
------------------------------

=====  ==========  ==========  ==================================
Mode   ``clk``     scan_en     Use
=====  ==========  ==========  ==================================
func   1.111 ns    0           functional and at-speed capture
shift  10 ns       1           scan shift
=====  ==========  ==========  ==================================

The table gives the value of ``scan_en`` while each mode runs. Sign-off
holds it at 0 in func and leaves it free in shift, so that its paths to the
scan enables of the flops and the test enables of the clock gates are timed
against the 3 ns input budget of that mode. The Nador-L1D
integration, section Reset and scan, gives the resulting rule for changing
``scan_en`` between shift and capture.

All resets are synchronous, because ASAP7 has no scan flop with an
asynchronous reset. The scan ports are in the RTL, ``scan_out`` is tied low,
and sixteen chains are stitched after placement.

Clock gating has two levels. The unit gates are instances of
nador_clock_gate, each enabled only while its unit has work or is in reset.

=====================  ==================================================================
Unit gate              Clocks
=====================  ==================================================================
port 0, port 1         request queue, tag copy and its hit registers, stage registers,
                       response register
even row, odd row      eight banks (RAM clock pins), bank output and select registers
miss table             entries, held slots, replay registers, L2 request register
PLRU                   pseudo-LRU bits
tag writer             writer pipeline and dirty queue
fill                   fill buffer and credits
eviction               line register, eviction buffer (RAM clock pins), write-back channel
=====================  ==================================================================

Below the unit gates, synthesis infers a leaf gate for every register group of
eight or more flops that share an enable. The RTL writes those registers with
plain enables.

Once no request is offered or outstanding and the L2 channels have carried
nothing for 32 cycles, every unit gate is closed, so the leaf gates below the
unit gates receive no clock. The few leaf gates that synthesis places on the
ungated clock, for the store data and sequence counter of the issue unit and
for the configuration registers, stay closed as well, because nothing loads
their registers in idle.

Idle power
~~~~~~~~~~

In idle the core sits in wait-for-interrupt with the clock running. It keeps
``core_req0_valid`` and ``core_req1_valid`` low and holds the address, opcode,
write data, byte enables and ID of both request ports at the values of its
last request. L2 sends no fill and holds its fill data, chunk and ID in the
same way. A core can also drive new values onto its request buses while valid
is low. The input buffers and the logic in front of the request registers
follow the buses, so this random-bus case costs more.

From release 1.1 (level ``nador_l1d_eco1``), which gates the idle request and
fill buses, the specification's idle-power target is judged twice on the
routed design at the typical corner. It is judged with the request and fill
buses held, and with random values on them while ``core_req0_valid``,
``core_req1_valid`` and ``l2_fill_valid`` stay low. In both cases
standard-cell power must be at most 15% of that at full load.

Release 1.0 (level ``nador_l1d``) is judged under its own statement, with the
buses held. Its random-bus figure is reported beside it and not judged, and
its figures below stand. If you pair release 1.0 with a core that drives new
values onto its request buses while valid is low, expect the random figure.

The workload run of the testbench holds the buses in its idle window, and
``+idle_bus=random`` makes it drive random values instead. ``make idle-power``
measures both windows with the propagated clock tree and extracted parasitics.
``POWER_LEVEL`` names the level (``nador_l1d`` or ``nador_l1d_eco1``), and the
check fails when a window that the level judges exceeds 15%, or when the level
is missing or unknown.

The figures of release 1.0 are below.

===================  ===============  ==============
Window               Standard cells   Of full load
===================  ===============  ==============
Full load            10.82 mW         100%
Idle, held buses     0.36 mW          3.3%
Idle, random buses   2.12 mW          19.6%
===================  ===============  ==============

The figures come from run signoff-bf05dbd, on the layout with the timing ECO
stage. Of the 0.36 mW in idle, 0.23 mW is the clock network, its buffers and
clock gates. Run 2026-12-21-idle-power-routed explains how they compare with
the sign-off power check.

The figures of release 1.1 are below. ECO 1 holds each request bus at zero
while its valid is low, and the fill bus while ``l2_fill_valid`` is low, with
AND gates right behind the first buffer of each bus input.

===================  ===============  ==============
Window               Standard cells   Of full load
===================  ===============  ==============
Full load            10.44 mW         100%
Idle, held buses     0.36 mW          3.4%
Idle, random buses   0.50 mW          4.8%
===================  ===============  ==============

They come from ``make idle-power-eco1`` on the ECO 1 layout of commit
51efc89, with the release 1.0 figures of the same session beside them in run
2026-12-21-eco1-layout. Full-load power is 3.5% below release 1.0's, because
the gates also hold the buses still between requests.

Sizes and margins
-----------------

The register count follows from the units above at MISS_ENTRIES = 16. The
right column is the count of the synthesis of commit 8cf05ee with the
project's synthesis script at 1.111 ns.

==================================================================  =======  ==========
Unit and content                                                    Derived  Synthesis
==================================================================  =======  ==========
miss table: 16 x (line, victim line, state, way, arrival, 8 held)     3,150       3,158
tag writer: rows of W2, W3 (old and new) and W4, dirty queue          1,340       1,343
eviction: line register (512), write-back register, buffer lines      1,130       1,132
fill buffer: 8 x 135                                                  1,100       1,095
request ports: 4 x 134 and the candidate copy, each                     600     611, 583
bank rows: 8 x 64 output registers and the 64-bit select, each          584    584, 584
pseudo-LRU: 64 x 7 and the registered touches                           478         478
issue: RD, SE and RS stage registers of both ports                      460         457
responses, configuration, tag hit registers, reset                      240         231
total                                                                10,266      10,256
==================================================================  =======  ==========

That synthesis gives 47,898 cells, close to the planned 48,000 and half the
specification's limit of 96,000. The miss table grows by about 190 registers
for each further entry. Scan, the clock tree and repair add to
this count in the flow, and the flow's run records give those figures.
You can set MISS_ENTRIES from 8 to 24, and every entry index stays in range
for any value. Set the testbench's constant to match. With MISS_ENTRIES = 17
the workload, hazards, random (seed 1), config, tables and dirty runs pass in
the four-state simulator at commit 7b3e722. Other values were not simulated.

The stage budgets at the slow corner, with a 1,111 ps period, are below. Both
include the 33 ps uncertainty and a 5% derate.

=====================================================  ======
RD item                                                ps
=====================================================  ======
tag RAM clock to output, derated                       240
wire to the forwarding multiplexer                     30
forwarding multiplexer                                 25
tag compare and hit (about 7 gate levels)              210
register setup, uncertainty, derate                    90
total                                                  595
=====================================================  ======

=====================================================  ======
SE item (farthest bank pair)                           ps
=====================================================  ======
hit register clock to output                           50
hit vector along the row to the farthest pair          120
AND with the bank registers, OR chain of four pairs    210
doubleword to the row's west end                       120
register setup, uncertainty, derate                    90
total                                                  590
=====================================================  ======

The fifth cycle of the specification's latency limit stays in reserve and is
not used.

RTL freeze and outline
----------------------

The RTL is frozen at commit 8cf05ee. Every later change to ``rtl/`` must have
a reason from a report, a review or a failing test, and is then listed here.
None has been made since the freeze.

The outline is derived from the frozen netlist as placed at the floorplan
stage, after the scan swap and with the taps in (``make outline``). The bank
row fixes the core width at 222.912 um (4128 sites, see the Nador-L1D
floorplan, Outline), so only the core height is free, in steps of eight rows
(2.16 um) so that the RAMs stay on the M4 track grid.

==================  ==========
Item                Area (um2)
==================  ==========
standard cells      7,830.8
taps                169.1
RAMs (19)           14,582.1
total               22,582.0
==================  ==========

At 53% this needs 42,608 um2 of core, which is 707.9 rows of 0.270 um. The
two nearest whole steps are the following.

==========  ===============  ====================  ======  ===========
Core rows   Core height      Die                   Aspect  Utilization
==========  ===============  ====================  ======  ===========
704         190.08 um        225.00 x 192.96 um    1.166   53.30%
712         192.24 um        225.00 x 195.12 um    1.153   52.70%
==========  ===============  ====================  ======  ===========

Both lie 0.3 points from 53%. The outline of 712 rows is kept, which is
225 x 195.12 um, because the clock tree, hold buffers and repair add about
three points after the floorplan (56% routed, sign-off run of commit
1cef185). Its aspect ratio of 1.15 is inside the range of 1 to 1.3.

Compact derivative
------------------

The compact derivative, sign-off level ``nador_l1d_compact``, is the design
of release 1.1 with three fixes, in a smaller outline. Its RTL is the RTL
under ``rtl/`` with the ECO 1 patch and then the fix patch
(``compact/nador_l1d_fixes.patch``) applied, and its bench is the frozen
bench with the tests of the fixes (``compact/nador_l1d_fixes_tb.patch``).
Its ports, hit latency of four cycles on every bank, clock, modes and
targets are those of release 1.1, and its die is held to 35,800 um2. Its
outline is derived from the same content at 65% of the core instead of 53%,
and its floorplan, pins, grid and stage settings are given in the Nador-L1D
compact floorplan.

The fixes are the following. Releases 1.0 and 1.1 do not have them.

* A rejected request on port 1 waits in IS while port 0 holds an older
  configuration packet, so it is never answered before the packet (Ordering).
* A load or store whose line has no miss entry waits in IS while an
  allocation of its set has found no way, which bounds the retries of that
  allocation (Victim choice, reviewed in rows 26 to 29 of the Nador-L1D
  design review).
* A rejected request reads no tag row, leaves its port's hit registers
  unchanged and never asks for a parity repair (Requests, held loads and
  replays).

The shift mode of its sign-off times ``scan_en``, as that of releases 1.0
and 1.1 now does (Clocks, modes and clock gating).
