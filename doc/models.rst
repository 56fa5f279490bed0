Nador-L1D protocol models
=========================

The ordering and replay rules of the cache are checked with two Murphi models
in ``model/``, written from the architecture plan and the specification. One
model covers the messages on the L2 channels. The other follows the pipeline cycle by cycle, with the tag row, the
miss table, the request queues, the tag writer and the fill and eviction paths.
Both are checked with Rumur (version 2025.02.02, Debian package ``rumur``),
which explores every reachable state of a model at a small size.

Running the models
------------------

``make model`` at the top level runs ``make -C model``. You need the ``rumur``
package and a C compiler. Each model is translated with Rumur, compiled with
``cc -O2 -mcx16`` and run with two threads and a limit of 300 seconds. Build
files and logs go to ``build/model/``. Every run prints one line, and the make
fails on the first line that is not a pass.

======================================  ==================================================================
Line                                    Meaning
======================================  ==================================================================
``MODEL PASS name: N states ...``       no error in any reachable state
``MODEL PASS name: fails as expected``  a variant with one rule switched off fails with its own error
``MODEL FAIL name: ...``                an error, a wrong error, a time-out, a missing tool or no state
                                        count, with the counterexample in ``build/model/name.checker.log``
======================================  ==================================================================

The script that judges each run, ``model/check.sh``, was seen to report
``MODEL FAIL`` when it was given a failing variant to judge as a model.

A variant is the model with one ``const`` switch set to false, which puts the
architecture plan's rule back in place of the rule that the specification
adopted. A variant that stopped failing would mean that the model no longer
reaches the case, so the make fails then too.

L2 channel model
----------------

``model/l2_messages.m`` models the cache side and L2 as separate processes that
take turns in any order, so it has no notion of cycles. The cache allocates
miss entries and victim ways, reads dirty victims out of the banks, sends miss
requests, takes fill beats into its fill buffer under credits and returns the
credits, and writes lines back. A victim chunk goes straight to the write-back
register when that register is free and every earlier chunk of the line has
left, and otherwise into the eviction buffer line. L2 takes requests and
write-back beats at any time, and sends fill beats of one line at a time in any
chunk order.

======================  ===========  ======================================
Item                    Model        Design
======================  ===========  ======================================
ways (one set)          2            8 (64 sets)
lines                   3            any
miss entries            2            16
fill credits            2            8
chunks per line         2            4
eviction buffer         1 line       line register and 8 lines
data per chunk          1 bit        128 bits
======================  ===========  ======================================

The core side is reduced to store hits, misses and cleans of a dirty way. A
store inverts the data bit of its chunk, and a copy of the newest value of
every chunk is kept beside the model.

======================================  ==============================================================
Check                                   Rule
======================================  ==============================================================
unexpected message                      a fill beat for an entry that expects none, a second beat for
                                        a chunk, beats of two lines interleaved, a beat without a free
                                        fill buffer slot, an entry ID reused before its fill
                                        completed, a write-back beat out of chunk order
ownership                               a line is in at most one way, a dirty line is never requested,
                                        credits are conserved
data                                    the newest value of each chunk is in exactly one place (dirty
                                        way, write-back in flight, or L2), and every valid line holds it
order                                   L2 never takes a miss request for a line whose write-back it
                                        has not fully taken
deadlock                                from every state, a state with all channels and entries idle can
                                        be reached
======================================  ==============================================================

Pipeline model
--------------

``model/pipeline.m`` computes one clock cycle per rule firing, for both ports
at once. Requests are accepted between cycles, port 0 before port 1 at one
edge, and every accepted request gets its index as its sequence number. A load
records the value of the last store before it in acceptance order when it is
accepted, and its response must return that value. A store writes its sequence
number plus one, so every store value is distinct.

Within a cycle the model follows the stages of the specification:

* IS chooses the replay register or the queue entry at the issue pointer, and
  applies the bank slot rules, the half arbitration with its turn for port 1,
  the wait conditions and the four ordering checks. It reads the banks and the
  miss table as of the bank read edge.
* RD compares the tags against the row written at the end of the cycle, and
  takes the chunk state of a miss entry's way from the IS search.
* SE confirms store hits against the row stored at the end of SE, pushes dirty
  operations, and holds, allocates, rewinds or keeps a replay ready. Port 0
  goes first, and a port 1 miss rewinds if port 0 used the miss table.
* RS answers, and a store writes its bank.
* The tag writer runs W0 to W3 with one start per cycle, never in a W3 cycle, in
  the specified priority. W2 chooses the victim from the row at the end of
  the cycle with all the exclusions, or refuses a line that is already in the
  row. W0 stops port 1, and W3 stops both ports.
* A fill beat waiting in the fill buffer, or a victim read, stops all issue.

The start state has both ways valid with clean lines, so that the first miss
already needs a victim.

=========================  ===========================  ======================================
Item                       Model                        Design
=========================  ===========================  ======================================
ways (one set)             2                            8 (64 sets)
lines                      3                            any
doublewords per line       2 (doubleword *d* in chunk   8 (4 chunks, one doubleword in each
                           *d* and half *d*)            half)
miss entries, requests     1 and 3, 2 and 2, or 2 and   16, unbounded
                           3 (no progress check)
held loads per entry       1                            8
request queue per port     3                            4
dirty queue                1                            4
fill buffer                1 beat                       8 beats
=========================  ===========================  ======================================

The model is run at three sizes. One entry with three requests is the
smallest size at which a store, a load and a miss meet on one line. Two entries
are needed for two lines in flight and for two misses to one line, and are run
with two requests, and with three requests without the progress check
(``pipeline_safety``), because that check would take the run past five
minutes.

======================================  ==============================================================
Check                                   Rule
======================================  ==============================================================
data                                    a load returns the value of the last store before it in
                                        acceptance order, and the newest copy of every doubleword (way,
                                        victim still in the banks, eviction unit, or L2) holds the
                                        last store performed on it
order                                   stores to one doubleword write their bank in acceptance order,
                                        and no miss request is sent for a line that waits for its
                                        write-back or that another way holds
ownership                               a line is in at most one way and one miss entry, and a dirty
                                        line is not also in the eviction unit
replay                                  a rewound request is at the head of its queue
progress                                from every state, a state in which every accepted request is
                                        answered can be reached
======================================  ==============================================================

What the models leave out
-------------------------

The following are not checked by either model.

* Reset and the initialization of the tag rows.
* Tag parity, parity injection and parity repair.
* The way disable and miss entry limit packets, and rejected requests. The only
  configuration packet is clean and invalidate of one way.
* Byte enables. Every store writes the whole doubleword.
* The tree pseudo-LRU. The victim is any way that the exclusions allow, which
  includes every choice that the tree can make.
* In the pipeline model, the credits and the eviction buffer. L2 takes a miss
  request in the cycle it is offered, sends fills in request order, and takes
  a whole write-back line in one cycle. The L2 channel model covers those
  channels.
* Sequence number wrap and the limit of 64 acceptances.
* Timing beyond the order of events in the L2 channel model.

The model does not reach the case in which a finished fill is given away
before its held loads replay: with that exclusion removed it still passes at
two entries and two requests, and the size at which the case needs three
requests runs without the progress check. The testbench covers that case.

The progress check asks that every request can still be answered from every
reachable state. A loop that some L2 timing could leave, such as two lines
taking one way from each other forever, is not reported by it.

Variants
--------

Each variant below is the pipeline model with one switch set to false. The
second column gives the rule of the architecture plan that it puts back.

================================  ==================================================  ===========================================
Switch                            Rule put back                                       Error
================================  ==================================================  ===========================================
``CHUNK_STATE_AT_BANK_READ``      the fill state is written with the last beat, and   a load returns the victim's old data
                                  a complete row decides the hit
``STORE_WAITS_FOR_HELD_LOAD``     a store does not wait for held loads                a load returns a younger store's data
``REQUEST_QUEUE``                 one replay register per port, younger requests go   replay register already taken
                                  on
``CONFIG_DRAIN``                  a packet stops all issue and starts once earlier    a half-filled line is written back (one
                                  requests have answered                              entry), no progress (two entries)
``ORDER_ACROSS_PORTS``            only stores in the pipeline are waited for, and     a load misses an older store
                                  replays of one entry keep acceptance order
``DIRTY_EXCLUSION``               only stores in SE and RS keep their way out of      a store is lost
                                  victim choice
================================  ==================================================  ===========================================

The L2 channel model has two switches. ``VICTIM_WAIT`` set to false lets a miss
to a line overtake its write-back, and ``REQUEST_AFTER_VICTIM`` set to false
sends the miss request while the victim is still in the banks, so that a fill
beat overwrites it.

Results
-------

The figures are from one ``make -C model`` run at commit cb7f3f8, with two
threads on a 15-core machine that was running other jobs. Times are the
checkers' own. The whole make, compilation included, took 12 min 34 s. A
variant stops at its first error, so its state count changes from run to run
with the thread timing.

======================================  =========  ===========  =====  ===========================
Run                                     States     Rules fired  Time   Result
======================================  =========  ===========  =====  ===========================
``l2_messages``                         996,521    3,980,668    34 s   pass
``l2_messages.VICTIM_WAIT``             220        516          < 1 s  order error, as expected
``l2_messages.REQUEST_AFTER_VICTIM``    409        847          < 1 s  data error, as expected
``pipeline`` (1 entry, 3 requests)      1,304,524  4,242,040    221 s  pass
``pipeline_two_entries``                38,143     223,818      8 s    pass
``pipeline_safety`` (no progress)       2,493,776  16,316,194   217 s  pass
``pipeline.CHUNK_STATE_AT_BANK_READ``   325,482    852,046      11 s   data error, as expected
``pipeline.STORE_WAITS_FOR_HELD_LOAD``  88,154     183,900      2 s    data error, as expected
``pipeline.REQUEST_QUEUE``              18,392     27,734       1 s    replay error, as expected
``pipeline.CONFIG_DRAIN``               415,514    1,089,543    15 s   data error, as expected
``pipeline_two_entries.CONFIG_DRAIN``   38,355     224,842      9 s    progress error, as expected
``pipeline.ORDER_ACROSS_PORTS``         45,091     75,454       1 s    data error, as expected
``pipeline.DIRTY_EXCLUSION``            33,682     55,445       < 1 s  data error, as expected
======================================  =========  ===========  =====  ===========================

Most of the time of ``pipeline`` goes to the progress check, which Rumur runs
after the search. The search itself took 51 s.

What the models found
---------------------

Both models pass with the rules of the specification. The variants show that
each of the six rules that the specification added to the plan is needed, and
give a concrete failing case for each.

#. A load whose bank read comes one edge before the last beat of its line, with
   the fill state written at that beat's edge and taken by RD forwarding, hits
   and returns the victim's data. With the specification's tag writer the
   fill-state write comes at least three cycles after the last beat, so the case
   cannot occur, and taking the chunk state as of the bank read edge is a second
   guard that keeps a faster writer safe.
#. A held load on port 1 becomes ready with its chunk, but the tag writer's
   fill-state read (W0 on copy 1) and row write (W3) keep port 1 from issuing
   for several cycles. A younger port 0 store to the same doubleword hits the
   arrived chunk and writes first, so the load returns the store's data.
#. Two store misses to one line, issued back to back on one port, both need the
   single replay register of the plan.
#. A configuration packet that stops all issue deadlocks behind a load that it
   follows and that is held in a miss entry. One that starts as soon as earlier
   requests have answered meets an unfinished fill: a clean and invalidate
   writes back a half-filled line that a store has just written, and frees a
   way that an entry still owns.
#. Port 0 loads a doubleword while port 1 stores to it at the same edge, and
   port 0 loads it again at the next edge. The store waits behind the first
   load, the second load wins the half and reads the old data, because the plan
   only waits for stores already in the pipeline.
#. A store hits a clean line while an allocation is in W0. When the allocation
   reaches W2 the store has left RS and its dirty operation is in W1, so the way
   is taken as a clean victim and the store is lost. The dirty operation then
   marks the new, still pending line dirty.

No error was found with the specification's rules in place, at the sizes above.

Choices made in the models
--------------------------

The specification leaves the following open or implicit, and the models take
the choice given here. The RTL must make the same choice, or the models no
longer describe it.

* The head of the dirty queue counts as waiting in the queue during its W0
  cycle, and leaves it when it enters W1. With that, the dirty queue and W1 are
  exactly the stages that victim choice must exclude.
* A store hit on a clean line pushes a dirty operation only if none for that
  way is already in the dirty queue, W1 or W2.
* A rewind cancels only the queued requests of the port in IS and RD. A held
  load replay in RD goes on.
* A load that rewinds with a wait condition but without a held slot is not
  counted by the entry. Its wait ends when its chunk has arrived, or when the
  entry is freed or holds another line.
* An entry offers its miss request only after the allocation's row write in
  W3, and after its dirty victim has been read. The eviction unit takes a
  victim only after that row write.
* A dirty line keeps one place, the line register or a buffer line, from the
  start of its victim read until L2 takes its last beat, even when its first
  chunks went straight to the write-back channel.
* A line that a clean is writing back counts as waiting for write-back. The
  specification meets this by holding all requests until the clean completes.
* A way whose data is still being read out, for a victim or a clean, is never
  taken as a victim.

Tests from the counterexamples
------------------------------

Every counterexample needs a directed case in the testbench. The table gives
the case and its run, and says where the directed case is still missing.

====================================  =========================================================  ==================
Counterexample                        Case                                                       Run
====================================  =========================================================  ==================
``l2_messages.VICTIM_WAIT``           miss to a dirty victim while write-back ready is held low  ``+test=dirty``,
                                                                                                 ``+test=hazards``
``l2_messages.REQUEST_AFTER_VICTIM``  fill of the new line back to back over a dirty victim      ``+test=dirty``
``CHUNK_STATE_AT_BANK_READ``          load of the last chunk of a fill, swept from two edges     ``+test=hazards``
                                      before its beat to three after
``STORE_WAITS_FOR_HELD_LOAD``         held load on port 1, then a store to its doubleword on     ``+test=hazards``
                                      port 0 up to 4 cycles after the last beat
``REQUEST_QUEUE``                     two store misses to one line on consecutive edges of       ``+test=hazards``
                                      one port
``CONFIG_DRAIN``                      set/way operation behind a held load, and clean and        ``+test=hazards``,
                                      invalidate of a way whose fill has delivered only the      ``+test=config``
                                      chunk that a store just wrote, its next beat held 60
                                      cycles
``ORDER_ACROSS_PORTS``                port 0 load and port 1 store to one doubleword at one      ``+test=hazards``,
                                      edge, then a port 0 load of it at the next edge            ``+test=tables``
``DIRTY_EXCLUSION``                   store hits on clean lines, then a miss in the same set     ``+test=hazards``
                                      0 to 2 cycles later
====================================  =========================================================  ==================
