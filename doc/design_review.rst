Nador-L1D design review
=======================

Before any design work, the architecture plan (Nador-L1D architecture) was
reviewed against the requirements (Nador-L1D hand-off sheet, section Design
review) by reviewers who had no part in the plan and were given only those two
documents. Each fault below was shown with a concrete failing case, and the
plan was fixed before the specification was written. A second review of the
fixed plan worked the pipeline's hazards through again and found six more
cases, rows 14 to 19, which the specification adopts. No requirement was
eased. Row 20 reviews the bus gating of the first functional ECO of release
1.1, which must change no outcome at any port. Rows 21 to 25 come from the
review of the compact derivative's floorplan (Nador-L1D compact floorplan),
by a reviewer who had no part in it and was given only the requirements, the
specification and that plan, with the kit's views to recompute its figures.
Rows 26 to 29 come from the review of the compact derivative's fixes to the
victim choice and to rejected requests, by a reviewer who had no part in
them and was given only the requirements, the specification and the
interface, and worked the cases by hand.

Every row names the test or run that covers it. The bench runs are those of
the project testbench (``+test=name``), the models are described in the
Nador-L1D protocol models document, and the idle-power script, the floorplan
check script and the trial placement run are the project's own. A row names
where the check is made, not its current result, which the run records give.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Port 0 and port 1 miss on two doublewords of one line in the same
       cycle, or one port misses on it in two adjacent cycles. Both misses
       pass the IS search of the miss table before either has allocated, so
       the line gets two entries, two ways and two miss requests. A later
       store then updates only one of the copies.
     - serious
     - The miss table is searched again in SE against the current table, a
       port 1 miss rewinds when port 0 used the table in the same cycle, and
       the tag writer refuses to allocate a line that its row already holds.
     - The model (pipeline, two entries), ``+test=hazards``
   * - 2
     - A load reads the banks one edge before the beat of its chunk lands.
       The beat's tag row update reaches the load through RD forwarding, so
       the load hits and returns the victim's old doubleword.
     - serious
     - Beats write only the banks. A fill-pending way takes its chunk state
       from its miss entry as of the lookup's bank read edge, and a load held
       after its chunk has arrived replays at once.
     - The model (pipeline), ``+test=hazards``
   * - 3
     - A store hits a clean line in the way that a concurrent miss in the same
       set takes as its victim, or that a set/way invalidate clears. The store
       writes the bank after the way has changed owner, the fill overwrites
       it, and the data is lost without a write-back.
     - serious
     - Victim choice and set/way operations skip ways hit by a store in SE or
       RS. A store confirms its way in SE against the row written at the end
       of SE, and rewinds if the way was reassigned.
     - The model (pipeline), ``+test=hazards``
   * - 4
     - A load held in a miss entry and a younger store to the same doubleword
       that joins the entry become ready together. If the store replays
       first, the load returns data younger than itself.
     - serious
     - Replays keep acceptance order, and a store waits in IS while an older
       load to its doubleword is held (row 15).
     - The model (pipeline), ``+test=hazards``
   * - 5
     - Each line costs a tag read and four beat writes on both tag copies, so
       back-to-back lines land in five or six cycles instead of four, below
       the required 14.4 GB/s.
     - serious
     - Beats write only the banks. The fill state is written once per line by
       the tag writer, and lines land in four consecutive cycles.
     - ``+test=workload`` (fill cycles per line)
   * - 6
     - While L2 holds write-back ready low and the eviction buffer is full,
       the way of dirty line A is reassigned, so A exists only in the banks. A
       miss to A then fetches L2's stale copy.
     - serious
     - Each entry keeps its victim's line address until L2 has taken the last
       write-back beat, a miss to that line waits until then, and the miss
       request leaves only after the victim has left the banks.
     - The model (L2 channels), ``+test=dirty``, ``+test=hazards``
   * - 7
     - With one enabled way, the finished fill of line A is given to line B
       before A's waiting store replays, and B's fill is then given back to A,
       so neither store completes. Nine lines of one set in flight starve
       their held loads in the same way.
     - serious
     - A way stays out of victim choice while a miss entry owns it, which
       includes a finished fill until its held loads and waiting stores have
       replayed.
     - ``+test=hazards``. The model checks progress with this rule in place,
       but at its sizes it does not reach the failing case even with the
       rule removed.
   * - 8
     - ``ready`` is high at the edge where reset is first sampled, so a request
       completes there and never gets a response. Registers behind a gated
       clock keep their power-up value, so ``l2_req_valid`` can be unknown
       after reset.
     - serious
     - The first edge that samples reset low is a reset edge for the cache,
       the core and L2, and transfers at it are dropped on both sides. Ready,
       valid and credit outputs stay low until the tag rows are initialized,
       and every clock gate is enabled during reset.
     - ``+test=reset``
   * - 9
     - When every victim is dirty, copying a victim into the 64-bit eviction
       buffer takes eight cycles and each write-back beat needs two reads, so
       dirty misses stream at about half the fill rate.
     - serious
     - A dirty victim goes from its banks straight to the write-back channel,
       one chunk per cycle, when the channel is free.
     - ``+test=workload`` (fill cycles with dirty victims), ``+test=dirty``
   * - 10
     - With leaf clock gates only, the clock tree and about 300 gates still
       toggle without traffic, and idle power comes to 17 to 20% of full load
       against a limit of 15% (estimate).
     - serious
     - Two levels of gating: one unit gate per port pipeline, bank row, miss
       table, pseudo-LRU, tag writer, fill and eviction, and leaf gates only
       for groups of eight or more flops.
     - The idle-power script
   * - 11
     - The RD budget left out register setup and on-chip variation. With them
       RD is about 570 ps, SE about 700 ps at the farthest bank pair and IS
       about 640 ps.
     - minor
     - The budgets were recomputed in the specification. The fifth cycle of
       the latency limit stays in reserve.
     - The trial placement run
   * - 12
     - The RAMs need 50 ps of hold. If their clocks arrive with the flops that
       drive them, about 40 ps of padding per input is needed at the fast
       corner, about 9,000 buffers.
     - minor
     - The RAM clock pins get trees of their own, hung on the register tree
       ahead of the flops that drive their inputs, with leaf buffers beside
       the pins. The leads are 14 to 108 ps, short of 50 ps on the even
       banks, whose gate comes late.
     - Run ram-clock-lead: 5 hold buffers in front of RAM inputs (495
       before), hold slack +4.6 ps at sign-off
   * - 13
     - A row of one tag copy, eight banks and four channels needs about
       221 um against a planned width of 225 um, which fails at an aspect of
       1.3 if the cells come out small. The south pins meet the odd row.
     - minor
     - The outline's width is checked against the row at RTL freeze, and the
       south pins enter through the pair channels or on M7.
     - The floorplan check script
   * - 14
     - A lookup's RD takes a forwarded row whose write completes a fill, but
       its bank read came before the last beat. With the row deciding the
       hit, the load returns the victim's data.
     - minor
     - The chunk state of the entry's way is taken as of the bank read edge
       even when the forwarded row completes the fill, so a later beat counts
       as not arrived and the request misses. With the specification's tag
       writer the fill-state write comes at least three cycles after the last
       beat, so this rule is a second guard.
     - The model (pipeline variant), ``+test=hazards``
   * - 15
     - A held load on port 1 becomes ready, but the tag writer's read and
       write keep port 1 from issuing for some cycles. A younger store to the
       same doubleword on port 0 hits the arrived chunk and writes first, so
       the load returns the store's data.
     - serious
     - In IS a store waits while any older load to its doubleword is held in
       a miss entry or waits for its replay.
     - The model (pipeline variant), ``+test=hazards``
   * - 16
     - Two store misses to one line on consecutive edges of one port both
       need the port's single replay register.
     - serious
     - Each port has an in-order request queue that keeps every request until
       it completes in SE. A request that cannot complete rewinds the port,
       which cancels and reissues the younger requests behind it.
     - The model (pipeline variant), ``+test=hazards``
   * - 17
     - A configuration packet that stops all issue never lets an earlier held
       load replay, and deadlocks. One that starts as soon as earlier
       requests have answered can clean and invalidate a way whose fill is
       still arriving, and writes back a half-filled line.
     - serious
     - A packet blocks new requests only, and starts after every earlier
       request, replay, fill and miss entry has drained.
     - The model (pipeline variants), ``+test=config``, ``+test=hazards``
   * - 18
     - Port 0 loads a doubleword while port 1 stores to it at the same edge,
       and port 0 loads it again at the next edge. The store waits behind the
       first load, the second load wins the half and reads the old data.
     - serious
     - Every accepted request carries a sequence number. A request waits only
       for older conflicting requests, including those still unissued in the
       other port's queue.
     - The model (pipeline variant), ``+test=hazards``, ``+test=tables``
   * - 19
     - A store hits a clean line while an allocation is in the tag writer.
       When the allocation chooses its victim, the store has left RS but its
       dirty bit is still in W1, so the way is taken as clean and the store is
       lost.
     - serious
     - A way is kept out of victim choice from a store's hit until its dirty
       bit is in the tag row: while the store is in SE or RS, and while its
       dirty operation waits in the dirty queue or is in W1.
     - The model (pipeline variant), ``+test=dirty``, ``+test=hazards``
   * - 20
     - ECO 1 gates the request buses of each port (``addr``, ``op``,
       ``wdata``, ``be``, ``id``) with ``core_reqN_valid`` and the fill bus
       (``data``, ``chunk``, ``id``) with ``l2_fill_valid``. An outcome would
       change if any logic read a gated bus while valid is low. The RTL was
       worked through for a request with valid and data in the same cycle, a
       configuration packet on port 0 whose decode reads ``wdata``, valid high
       with ready low, valid or a fill beat at the reset edge and in the first
       cycle after reset, a fill beat at the edge of a credit return, and the
       candidate bypass of the request queue. The queue entries take the bus
       and its decoded class only when a request is accepted, which needs
       valid and ready, and the candidate bypass selects the bus only then.
       The fill slots take the bus only with ``l2_fill_valid``. Beats reach the banks only from the slots, and the
       unit clock gates and the credits read valid alone. No other logic in
       the RTL reads these buses.
     - none
     - No change is needed. Note that gating with ready instead of valid
       would be equivalent as well, because a request is taken only while
       ready is high.
     - Equivalence of the v1.0 synthesized netlist with the patched RTL
       (``tools/eco_equivalence.sh``), with the claim of the release proof.
       Every power-up state of the netlist acts as a state of the patched
       RTL, with ``scan_en`` low, an x of the RTL free, and the 19 RAMs
       compared at their pins. It passes, and it fails with the fill data
       gated by ``l2_fill_credit``. A register-by-register claim was not
       reached, because the reference gives most registers generated names.
       The testbench was not run in this review. ``make bench-eco1`` later
       ran its nine runs on the patched RTL, and all passed.
   * - 21
     - Compact plan: the input registers aim 35 ps before the mean and may
       be tapped up to 15 ps past it, 50 ps against the 55.6 ps bound, with
       no corner stated. A lead is made of skipped tree stages and scales
       with cell delay (slow to typical about 1.45, slow to fast about 1.95),
       so a window set at the typical corner reaches 51 to 73 ps at the slow
       one. One tap step is 43 to 52 ps at the slow corner, wider than the
       15 ps window.
     - serious
     - The lead stays at release 1.0's 25 ps, taken at the slow corner,
       whose port registers came within 48.0 ps of the mean.
     - Sign-off's port register check at every corner of the compact
       layout (``clocks``)
   * - 22
     - Compact plan: a larger input lead gains about 5 ps at the fast
       corner, a third of a hold buffer, while it brings the request queues
       and fill slots, which drive RAM inputs, ahead of the even banks' RAM
       clocks (30 to 34 ps lead). Release 1.0 needed 495 RAM input hold
       buffers with a 14 to 18 ps RAM lead. It also takes 10 ps of setup
       from every internal path that ends at those registers.
     - serious
     - As row 21: the lead stays at 25 ps. Input hold is served by the bus
       gates on the input paths, about 17 ps at the fast corner, and by the
       shorter tree. The plan predicts no class count and compares each
       class with release 1.0's at the end.
     - ``make compact-hold-classes`` and ``make compact-ram-hold`` on the
       final layout; setup at the slow corner at sign-off
   * - 23
     - Compact plan: no idle-power check serves the compact level (the
       check knows only ``nador_l1d`` and ``nador_l1d_eco1``), and the bus
       gates leave the pins, so a random idle bus toggles the input buffer,
       the wire to the gate and any hold buffer in front of it. Estimated
       8 to 10% with random buses, against 4.8% in release 1.1.
     - serious
     - The check takes ``nador_l1d_compact`` and judges both windows
       against 15%. The gates stay where placement puts them unless the
       random window fails.
     - ``make idle-power-compact``, and the planted fault
       ``idle_random_full_load`` of the compact sign-off
   * - 24
     - Compact plan: 7.5 um is not the widest channel that fits (7.75 um
       gives 35,783 um2), and the odd row's channels are crossed by 256
       signals of their banks plus up to 16 scan pins, against about 265
       tracks of their own (about 355 in release 1.0), while the plan gave
       13% for the row as a whole.
     - minor
     - 7.75 um channels leave the content at 64.8% of the core, under the
       65% target, so the channels stay 7.5 um. The plan now names the
       channels as the densest spot and says how their wires leave it.
     - Global route overflow and the congestion map of the first compact
       route
   * - 25
     - Compact plan: wrong figures. The inputs are 376 bits, so release
       1.0 had 2.4 hold buffers a bit, not 2.5 on 501; the L2 pitch is 4.4
       M4 tracks, not four; routed cells would fill 52% of the open area, not
       49%; release 1.0 has 21 M9 strap pairs, not 23; the 8 um channel die
       is 35,945 um2; the farthest-bank table measured no stage's path; the
       IR scaling used the die ratio (1.233) where the cells' power is packed
       into the open area (1.45, 2.4%).
     - minor
     - Figures corrected in the plan. The SE path is now port 1's hit
       vector to the even row's pair 3 and the OR chain back, 383 um against
       428 um in release 1.0. The reviewer's count of 371 gated bits holds
       36 address bits, of which bits [2:0] are unread and ungated, so the
       gated bits are 365.
     - Synthesis cell count and ``make compact-outline``; placed timing at
       the slow corner; sign-off's IR check
   * - 26
     - Compact fixes, victim choice, with only stores held behind a marked
       set: way mask 0xFE, load A1 takes way 0 and its fill is held by L2,
       load A2 of the same set finds no way and is marked, and loads to new
       lines A3, A4 and so on of the set keep allocating entries. When A1's
       entry frees way 0, a newcomer with a lower entry number takes it
       first, again and again, so A2 gets no response for as long as the
       stream lasts.
     - serious
     - Loads are held as well as stores: while an entry of a set is marked,
       a load or store to that set whose line has no entry waits in IS, so
       no entry of the set is allocated after the mark and a freed way goes
       to an entry that was waiting before it. Hits to the set wait too,
       for up to one miss latency.
     - Bench case of a load stream to new lines of one set beside a marked
       allocation in ``+test=hazards``
   * - 27
     - Compact fixes, victim choice: the bound's "a try that starts two or
       more cycles after the mark" needs a store's dirty bit queued at the
       end of SE. Read as queued at the end of RS, a try two cycles after
       the mark starts with an empty queue and loses its way to that bit.
     - minor
     - The text says three cycles, which holds either way.
     - Bench case of store streams over one and two enabled ways beside a
       miss to the set in ``+test=hazards``
   * - 28
     - Compact fixes, ordering: "a request never waits for a younger one"
       is untrue once a held store or load can wait for the allocation of a
       younger miss to its set.
     - minor
     - The text now says that such a wait is on an allocation that needs no
       request from a queue, which is why waits still cannot form a loop.
     - Every bench run completing, and the same case as row 26
   * - 29
     - Compact fixes, rejects: a rejected way disable packet (mask 0xFF)
       queued on port 0 behind a waiting store is answered after a load
       accepted later on port 1, against the interface's "a request accepted
       after a packet is never answered before the packet's response".
     - minor
     - The interface now says that a rejected packet is not a packet for
       ordering: no request waits for it and the order of its response is
       free. A rejected request still waits for an older packet that was
       accepted (Ordering).
     - Bench case of a reject behind a packet in ``+test=config``, and the
       bench's order check of rejected requests
