Protocol models
===============

The ordering rules of the receive path are checked in two Murphi models before the
flow-table RTL relies on them. The message model covers the reassembly protocol between
parser, flow table, reorder contexts, job queue, readout and free ring, with each step
atomic. The pipeline model covers the flow-table loop F0 to F6 cycle by cycle, with its
key and state tables, the forwarding select, the reorder context flops, the link-write
queue and the readout's link reads. Both are at the smallest size at which requests
collide, so every size below is scaled from the specification's.

``make model`` runs ``model/murphi/run.sh``, which translates each model with rumur,
compiles the generated C with ``cc -O2 -mcx16 -pthread`` in ``build/model/``, and runs
it on 4 threads with deadlock detection in ``stuck`` mode. The script exits non-zero if
any model reports an error, fails to build or runs past 300 seconds. The models are not
run in CI.

Message model
-------------

``model/murphi/reassembly_messages.m`` holds two datagrams that are sent as fragments
of any offset and size, in any order, with duplicates and overlaps. A fragment is
written as a frame into granules taken from the free ring, and the first granule of
every frame keeps that frame's headers. The parser then issues one request. The flow
table looks the datagram up, allocates an entry on a miss, and links, parks, merges or
releases the frame. A fragment is parked or merged into a context only if the contexts
stay within the cap and at least one maximum frame of granules stays free. The specification's reserve is two maximum frames (24 granules); copies of
both models with a two-frame threshold (the message model at 5 and 6 granules with a
threshold of 4, the pipeline model at 3 and 4 granules with a threshold of 2) reported no
error and no deadlock. A timeout may
fire for any live entry at any time. Deliveries and releases go through a FIFO job queue
to the readout, which walks one granule per step, checks it and returns it to the free
ring. Orphaned contexts are released by a reaper
through release jobs.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Specification
   * - granules
     - 5
     - 256
   * - payload unit
     - one granule
     - 128 bytes
   * - datagram length
     - 4 units
     - up to 65,515 bytes
   * - fragment size
     - 1 or 2 units
     - up to 12 granules
   * - partial delivery threshold (16 KB)
     - 2 units
     - 16,384 bytes
   * - buffer pressure threshold
     - 2 free granules
     - 12 free granules
   * - context cap
     - 3 granules
     - 128 granules
   * - reorder contexts
     - 2
     - ``REORDER_CONTEXTS`` (12)
   * - flow entries
     - 2
     - 512
   * - job queue
     - 3
     - 3 + 6 jobs in flops (``JOB_FRONT_DEPTH``, ``JOB_BACK_DEPTH``) and 192
       rows (``JOB_SPILL_ROWS``)
   * - fragments sent
     - 3 in all
     - unbounded

The model reaches complete, partial (16 KB), pressure and timed-out deliveries, gap
fills, prepend and append merges, the three-way merge, the context cap, context
exhaustion, duplicates, overlaps, frames that find no granule, and entries allocated
while an orphaned context still waits for the reaper.

Pipeline model
--------------

``model/murphi/flow_pipeline.m`` advances one clock cycle per rule. Requests take F0 on
even cycles, so the key and state tables are read in F1 on odd cycles and written in F6
on even cycles. A slot without a fragment carries a sweep of the next set index, and a
slot for which the job queue has no room carries nothing. F3 selects, per way, the newest
of the F5 entry of the request 2 cycles ahead, the held write-back of the request 4
cycles ahead and the table data, each matched on way and set index. F4 computes the
update, times out the expired entries of a sweep's set, and searches and writes the
reorder context flops at the end of the cycle, with the same cap and free-granule reserve
as the message model. A fragment misses an expired entry of its key, and it is dropped
(no entry) while that entry waits for its sweep. F6 writes both ways' tables, pushes the
jobs into the job queue and the link writes into the link-write queue. At the end of
every cycle in which the job queue is empty or a job is staged, the model counts the link
writes then queued, those of that cycle's F6 included, and it counts them down as they
leave. The readout stages the head job once that count is zero, and the walk takes the
staged job once it is idle. The walk reads the link of each granule but the last, at most
one every 2 cycles and in either parity, may hold a read in any cycle, as the readout
does while its segment FIFO is full, and releases a granule after its link has returned.
The link memory port gives each cycle to a queued write, except that a wanted readout
read takes the cycle after a write while two or fewer writes are queued. The RTL yields
only to a read whose entry returns or whose chase was refused in the cycle before, so the
model lets reads pass writes at least as often. A cycle in which the readout holds its
read also leaves the port idle, so that queued writes can wait any number of cycles,
longer than the RTL lets them, and jobs meet writes that entered after their count was
taken.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Quantity
     - Model
   * - flow keys
     - 2
   * - ways and sets
     - 2 ways of 2 sets (way 0 hashes every key to set 0, way 1 hashes key k to set k)
   * - granules
     - 3, one per fragment (4 in the four-fragment run)
   * - datagram length
     - 3 fragments
   * - partial delivery threshold
     - 2 fragments
   * - buffer pressure threshold
     - 1 free granule
   * - context cap
     - 2 granules
   * - reorder contexts
     - 2
   * - job queue
     - 12 (at most 2 jobs for each of 4 slots in flight)
   * - link-write queue
     - 4, a read takes the cycle after a write with at most 2 queued
   * - link read latency
     - 1 cycle, one read every 2 cycles
   * - timer
     - 1 bit, an entry expires one tick after its last hit
   * - fragments sent
     - 3 in the full run, 4 in the safety-only run

The model reaches F5 and held write-back forwarding, gap fills with two link writes,
partial and pressure deliveries, sweeps that time out both ways of a set, fragments
dropped while an expired entry still holds their key, a request that finds no usable way,
reaper releases, and jobs that wait for the link writes counted ahead of them. With four
granules a readout read meets a queued link write, which then goes first, and a job is
staged while a link write younger than its count is still queued. A copy that reports
such a job found one in the four-fragment run, and none in the three-fragment run or,
without the idle port cycles, with three, four or five fragments. A read that takes the
cycle from a queued write needs a slot with two link writes during a walk, that is five
fragments and five granules, and is not reached. A copy with five granules and four
fragments (2,650,950 states) reached no such read, and one with five fragments stopped at
the 300-second limit after 5.7 million states.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Message model
     - Pipeline model
   * - ownership
     - every granule is owned by exactly one of the free ring, a frame in flight, a
       request, a flow's in-order chain, a context, a queued job and the readout walk,
       found by walking the link memory from each owner's head
     - each move of a granule checks its previous owner, and the flows' chains and
       the contexts hold exactly as many granules as their counts; one entry per key;
       two live contexts of a flow never overlap
   * - data
     - every delivered granule carries the datagram's unit at the expected offset, and
       each delivery starts in a granule that holds a fragment's headers
     - the same, without the header check
   * - order
     - the deliveries of one flow entry start at offset 0 and follow each other with no
       gap or repeat, and the complete status is given exactly when a delivery ends the
       datagram
     - the same
   * - pipeline
     - none
     - the entry that F3 selects equals the entry left by every request ahead of it; a
       context that F4 claims as free owns no granule; a readout link read finds no write
       to that entry in the link-write queue or in F5 and F6; the writes counted ahead of
       the head job never exceed the queued writes; no slot makes more jobs than it
       reserved
   * - deadlock
     - no reachable state without an enabled rule except the drained one, and from
       every state a state is reachable in which every granule is free and no job,
       walk or context is left
     - the same drain property (full run only)

A message that a state does not expect is an error in both models: a release of a free
granule, a link entry written twice, a walk that reaches a free granule or an unwritten
link, or a job queue or link-write queue that overflows.

Results
-------

The figures below are from the last run of ``bash model/murphi/run.sh`` on the
checked-in models, rumur 2025.02.02, 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Seconds
   * - ``reassembly_messages``
     - no error
     - 577,816
     - 1,645,757
     - 31.9
   * - ``flow_pipeline``
     - no error
     - 217,722
     - 712,362
     - 28.8
   * - ``flow_pipeline_4`` (4 fragments and 4 granules, no drain property)
     - no error
     - 2,562,420
     - 9,163,362
     - 124.7

The seconds are those of the verifier. Translation and compilation bring the script to
4 minutes 38 seconds.

Each check was seen to fail on a copy of a model with one rule broken. The copies are
made in ``build/model/`` and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model
     - Reported
   * - in-order fragment not checked for overlap with a context
     - message
     - invariant: live contexts lie beyond the in-order data
   * - delivery decided before the gap-fill merge
     - message
     - MF of the delivery does not match its end
   * - context merged before the in-order fragment is linked
     - message
     - delivered bytes differ from the fragment bytes at that offset
   * - head granule of a delivery kept
     - message
     - invariant: every granule has exactly one owner
   * - timeout leaves the flow's contexts live
     - message
     - invariant: live contexts lie beyond the in-order data
   * - orphans found by a 1-bit allocation stamp, with one entry
     - message
     - delivered bytes differ from the fragment bytes at that offset
   * - reaper never runs
     - message
     - deadlock
   * - no F3 forwarding of the held write-back
     - pipeline
     - request misses the update of a request ahead (without that check: every
       granule has exactly one owner)
   * - no F3 forwarding of the F5 entry
     - pipeline
     - request misses the update of a request ahead (without that check: one
       entry per key)
   * - forwarding matched on way only
     - pipeline
     - request misses the update of a request ahead (without that check: delivered
       chain is not the flow's own)
   * - contexts written at the end of F6
     - pipeline
     - invariant: two contexts never hold the same flow data (without it, and with
       4 granules: two requests claim the same free context)
   * - readout link reads ahead of queued writes in every cycle, a walk of one link a
       cycle, jobs staged without waiting for the link-write queue
     - pipeline
     - link read returns an entry whose write is queued (both runs)
   * - jobs staged without waiting for the link-write queue
     - pipeline
     - link read returns an entry whose write is queued (both runs)
   * - count taken without the writes of the same cycle's F6, reads ahead of queued
       writes in every cycle, a walk of one link a cycle
     - pipeline
     - link read returns an entry whose write is queued (both runs)
   * - count taken only while the job queue is empty, not when a job is staged, reads
       ahead of queued writes in every cycle, a walk of one link a cycle
     - pipeline
     - link read returns an entry whose write is queued (four-fragment run)
   * - no sweep requests
     - pipeline
     - liveness: traffic drains and every granule returns to the free ring
   * - a lookup times out an expired way while its slot reserves one job
     - pipeline
     - slot makes more jobs than it reserved (both runs)

``run.sh`` itself, run on broken copies of both models, reported each failure and
exited with status 1. The last pipeline row comes from the present model. The four
before it come from the model that counts the writes ahead of the head job and idles the
port in held cycles, while its lookups still timed out entries. The other
pipeline rows were repeated on the model before the count, which stages the next job,
walks one link every 2 cycles and yields the link port, except the row for contexts
written at the end of F6, which comes from an earlier model.

A copy at four granules and four fragments with readout reads ahead of queued writes in
every cycle and a walk of one link a cycle gave no error (3,287,862 states). The count
alone therefore keeps every read behind the writes of its chain, whatever the order at
the link port.

Rules decided by the models
---------------------------

Orphaned contexts
   When an entry is freed (complete delivery or timeout by the sweep), every live
   context of that way and set is marked orphan in the same F4. A context matches a
   request only if it is live and its way and set match, and the allocation stamp is
   not used to recognise orphans. With orphans found by stamp mismatch alone, a context
   whose entry is reused until the stamp wraps is taken over by the new flow, and that
   flow delivers the old flow's bytes. Marking at free also spares the reaper a table
   read.

Overlap with a context
   Every fragment, in order or not, is dropped as a duplicate if it overlaps a live
   context of its flow. An in-order fragment that was linked over a context left that
   context behind the next offset, where no gap fill could reach it, holding granules
   and a context until the timeout.

Gap fill and context merge
   An in-order request first links its own chain to the flow's chain, then merges the
   context that starts at the new next offset, and only then decides on delivery:
   complete if the merged data holds the last fragment, else partial if 16 KB or more
   is pending, else pressure. At most one context can merge, because live contexts of
   a flow are never adjacent. Deciding before the merge delivered a datagram's end
   as a timed-out partial delivery with MF set. Merging before linking put the context's
   bytes ahead of the fragment's.

Context cap
   The cap applies to every out-of-order fragment, merges included: a fragment is
   dropped (no context) if the contexts would then hold more than half the buffer.

Timeout
   A timeout delivers the pending in-order bytes with status 5 and MF set, frees the
   entry, and orphans its contexts, whose data is never delivered. A timeout with no
   pending bytes delivers nothing, even if earlier parts of the datagram were delivered,
   so the host must time out partial datagrams itself. A later fragment of the same
   datagram starts a new flow, whose deliveries again start at offset 0. A
   complete delivery orphans any remaining context of the flow in the same way.

   Only the sweep times out an entry. A fragment whose key an expired entry still holds
   is dropped (no entry) until the sweep has freed that entry, so no two entries hold one
   key. A copy of the model in which such a fragment took the other way failed the
   one-entry check. With that check limited to unexpired entries, its host, which
   follows datagrams by key, received the new flow's first unit under buffer pressure,
   then the old flow's timed-out unit, both at offset 0, and then the new flow's second
   unit.

Deliveries and headers
   Every delivery starts at the head granule of a fragment, whose headers are still
   ahead of its range, and every delivered granule is released by the walk. The walk
   releases a granule only after that granule's link entry has been read.

Link port
   A job is staged for the readout once the link writes counted when it could first
   become the head have left the link-write queue. The count is taken with the writes
   that enter in the same cycle, and again whenever a job is staged. Readout reads may
   then go ahead of queued writes in any cycle without returning an entry whose write is
   queued. Without the gate, or with a count that misses the entering writes, reads
   return such an entry.

Forwarding
   The F3 select needs all three sources. The held write-back is kept per way, because
   a sweep can free both ways of its set in one slot.

Job queue reservation
   A sweep can make two jobs (a timed-out delivery for each way) and a fragment request
   one (its own outcome). A request or sweep enters F0 only if the queued jobs, the
   decided jobs in F5 and F6, and the jobs reserved for each slot in F0 to F4 including
   the new one (two for a sweep, one for a fragment) fit the job queue. F4 checks that
   its slot makes no more jobs than it reserved, because the queue never fills at this
   size and an overflow alone would not show a slot that makes too many. With 12 entries,
   requests run back to back from an empty queue. The reaper queues a release job only in
   an odd cycle, when F6 is idle and the same reservation leaves room. The RTL's queue is
   split into flop places and macro rows, and its flow table counts both, with two rows
   for a delivery of a reassembled datagram. The model keeps the single FIFO and its one
   count, so that split, the row counts, the parser's row claims and the room a sweep
   leaves for later requests are not checked by the models.

Timer
   The models assume that an expired entry is swept before the timer wraps, as
   the specification's bound on sweep slots states. An entry not swept within
   2 to the power W ticks would look fresh again.

What the models leave out
-------------------------

Neither model contains unfragmented or non-IPv4 frames, byte ranges within a granule,
checksums, header rewriting, payload bank arbitration, DMA back-pressure beyond the
freedom of the readout to wait, APB access, or resets. The message model handles a
request atomically and lets a timeout fire at any time. It has one entry per datagram,
so a request that finds no entry is reached only in the pipeline model.

The pipeline model sends fragments of one granule, so the parser writes no intra-frame
links and the three-way merge (which needs five fragments) is not reached there. Its job
queue never fills, so the request hold does not engage. The drain property is checked
with three fragments only, because rumur's liveness pass proves about a thousand states
a second, which would take over 40 minutes for the 2.6 million states of the
four-fragment run. Longer sequences, more flows and larger
tables are left to the testbench, whose directed tests for each counterexample are
listed in ``tests/cases/model_counterexamples.txt``.
