Specification
=============

Function
--------

``foe`` is the UDP/IPv4 fragment engine of one port of a 200GbE server NIC.
On receive it reassembles IPv4 fragments into datagrams (large receive
offload) and passes them to host DMA. On transmit it cuts host datagrams of up
to 64 KB into IPv4 fragments built from stored header templates (large send
offload). The chip holds two instances, one per port, so the block is hardened
once in ASAP7 and delivered as GDS, LEF, Liberty and netlist. It holds 12
SRAM macros. It was planned at about 50,000 standard cells, and the first
synthesis gives 105,396 (see Units and data flow).

The block is implemented flat, as one level. A partition boundary would cut
either the flow-table loop or the 256-bit buffer buses, and at this size it
would save little run time.

The reassembly keeps each datagram as a linked list of buffer granules, with
sub-lists for fragments that arrive out of order, as in the reference paper on
LRO/LSO network interfaces (sections "Linked-List Design Format" and
"Out-of-Order Processing"). The segmentation uses that paper's template-header
method (section "Large Receive Offload Enhancements"). Fragments are classified
by RFC 791, not as the paper's section "UDP Receive Processing" writes it,
where the roles of the MF bit for first and single packets are reversed. A
datagram is keyed on its addresses, identification and protocol rather than on
ports, because only the first fragment carries the UDP ports.

What is seen at the ports and registers, including every limit that
verification checks, is given in :doc:`interface`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 980 ps (A0), 943 ps (B0)
     - every unit except the APB front end
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB front end only

Both clocks enter on the west edge. There are no divided or generated clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Behaviour
   * - ``rst_n``
     - Core reset. A ``foe_reset_sync`` in the ``clk`` domain asserts the
       internal active-high ``reset`` asynchronously and releases it after two
       ``clk`` edges. A second ``foe_reset_sync`` of one flop, clocked by
       ``pclk`` and set by ``reset``, gives the APB front end its own copy of
       the core reset.
   * - ``presetn``
     - APB reset, synchronized into the ``pclk`` domain in the same way.

Apart from the three reset synchronizers every flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. A core reset
can last only two clock edges, so a flop without a reset holds data only, and
every flag that starts an action in a later stage (a write, a release, a job
or a delivery) has a reset or is qualified by one that has. Clock gates,
synchronizers, reset synchronizers and SRAMs are instantiated only through the
wrappers ``foe_clock_gate``, ``foe_sync``, ``foe_reset_sync`` and
``foe_sram_DEPTHxWIDTH``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Use
   * - ``func``
     - 0, 0
     - mission mode at the core and APB clock periods above
   * - ``shift``
     - 1, 1
     - scan shift, ``clk`` and ``pclk`` driven in phase at 100 MHz

In ``foe_reset_sync`` a multiplexer after the flops selects the inverted
input while ``scan_mode`` is 1, so each internal reset follows its port
directly in test (the ``pclk`` copy of the core reset follows ``reset``, which
then follows ``rst_n``). The flops are still set asynchronously by the input
in either mode.

In A0 and B0 every flop is clocked by ``clk`` or ``pclk`` directly. The
low-power configuration ``foe_lp`` gates its register banks through
``foe_clock_gate`` (a latch and an AND gate, mapped to ``ICGx1_ASAP7_75t_R``),
whose test enable is ``scan_en`` (Low-power configuration).

Configuration registers and counters are in the ``clk`` domain. The ``pclk``
domain registers the APB inputs, captures one access at a time and passes it
to the core domain with a four-phase request and acknowledge that return to
zero, each through a two-flop ``foe_sync``. Direction, address and write data
are held stable while the request is high, so they cross as qualified data.
An access starts on its registered setup phase. An access phase starts one as
well, except in the two cycles after ``apb_pready`` in which the registered
select still shows the finished transfer, so that an access whose setup phase
fell inside an APB reset is still served. ``apb_pready`` is high for one
``pclk`` cycle at the end of each access.

Each side's reset clears its own signal. A ``foe_sync`` holds its reset value
for two edges after its reset, so the ``pclk`` side trusts the synchronized
acknowledge only from the second edge after its own reset. The ``pclk`` side
raises the request only after it has seen the acknowledge low, and the core
side acts only on a request that has risen after it has seen the request low.
A request that falls while the core side is carrying out the access (an APB
reset) gets no acknowledge, although the access itself may still take effect.
A reset of either side therefore neither replays an access nor leaves the
handshake waiting.

The ``pclk`` copy of the core reset is set by ``reset`` and not by the pin, so
it is asserted for every core reset that the core domain acts on, however
short the pulse on ``rst_n``. Its one flop asserts at any point of the
``pclk`` cycle and is released at the first ``pclk`` edge after ``reset``
falls. The bridge takes the copy only through a two-flop ``foe_sync``, which
delays both edges by two ``pclk`` cycles, so that no flop of the bridge
samples the copy as it changes. While the synchronized copy is high, a
pending access completes with ``apb_pslverr`` 1 and ``apb_prdata`` 0 and its
request is lowered, and an access that starts meanwhile completes the same
way without a request. The ``pclk`` side acts on a core reset at the third
or fourth ``pclk`` edge after it and may raise a request before that. The synchronized
copy therefore also returns to the core domain through a ``foe_sync``, and
after its reset the core side arms only once the returned copy has risen and
fallen again, when every request raised before the ``pclk`` side saw the
reset has been withdrawn. An access whose acknowledge was on its way when
the reset began can still complete normally in those cycles, with the value
that the core read before the reset.

In the core domain a write to the template staging buffer or to
``TEMPLATE_CONTROL`` waits while a template command is in progress, and every
other access is carried out at once.

The core side registers the decoded address in the cycle after it takes the
request, which is never later than the cycle before the access is carried
out. A read takes its value from the registers in the cycle in which it is
carried out, in three groups (configuration and status, staging buffer,
counters) that are merged in the next cycle, and the bridge gets the answer
one cycle after that. The handshake waits for the answer, so these cycles
only lengthen the access.

A reset of one domain alone has the following effect.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Unaffected
   * - Core alone
     - flow table, reorder contexts, buffer (all 256 granules free), job and
       link queues, segmenter, configuration registers, template valid bits,
       template staging buffer, counters. Frames and datagrams in flight are
       abandoned. Stream ``tready`` and ``tvalid`` outputs are low while the
       core is in reset. APB accesses complete at once with an error. After
       the release the flow table clears its banks for 256 cycles (see
       Flow-table loop).
     - the APB front end, which stays able to answer
   * - APB alone
     - the APB front end. An access in flight is abandoned.
     - configuration, templates, counters and all traffic

The MAC and host DMA stream interfaces of the port are reset together with the
core domain, which is an integration rule (:doc:`integration`). Every stream
therefore restarts on a frame or datagram boundary, and the neighbours discard
the frames that the reset cut.

Units and data flow
-------------------

Receive traffic enters on the south edge and leaves on the north edge.
Transmit traffic enters on the north edge and leaves on the south edge. Each
unit is one module named ``foe_UNIT`` in its own file.

.. list-table::
   :header-rows: 1
   :widths: 18 50 20 12

   * - Unit
     - Function
     - Macros
     - Cells (estimate)
   * - ``rx_parser``
     - input skid buffer, Ethernet, 802.1Q and IPv4 header extraction, frame
       checks, RFC 791 classification, payload sum, beat writes into granules,
       intra-frame links, one request per frame
     - none
     - 8k
   * - ``flow_table``
     - two hash functions, two ways of 256 sets, the F0 to F7 loop with
       forwarding, table initialization, reorder contexts, timeout sweep,
       orphan reaper, job queue
     - 2 x 256x128, 2 x 256x64
     - 8k
   * - ``buffer_manager``
     - free-pointer ring with prefetch and release staging, the job queue's
       rows beside the ring, link memory and link-write queue
     - 256x32, 256x64
     - 9k
   * - ``payload_buffer``
     - four payload banks and the per-cycle bank arbiter
     - 4 x 256x256
     - 4k
   * - ``readout``
     - chain walk, packing of granule ranges into beats, IPv4 header rewrite,
       completion descriptor, granule release
     - none
     - 8k
   * - ``segmenter``
     - descriptor checks, template fetch, fragment header build, payload
       realignment, MAC skid buffer, template staging port
     - 2 x 64x256
     - 9k
   * - ``apb_regs``
     - APB front end and bridge, configuration, counters, template staging
     - none
     - 4k

The estimates add up to 50,000 cells. The first synthesis gave 108,047 cells
with 12 reorder contexts and 105,396 with 8, about twice the plan. Most of the
difference is flops, 20,811 after synthesis besides the six reset-synchronizer
stages: the 256-bit stream skid buffers, the flow table's copies of both ways'
entries from F2 to F5 with the request beside them, the job queue,
the readout's landing buffer and the segmenter's template registers.
``foe`` therefore sets ``REORDER_CONTEXTS`` to 8, the smallest legal count
(12 planned, 8 to 16 accepted). The number of contexts changes only how many
flows may hold a gap at once, not the throughput.

Every received frame is written, headers included and without realignment,
into 128-byte granules taken from the free ring, so the payload never waits
for the flow table. Bytes beyond the IPv4 total length (Ethernet padding) are
not written, and at most 48 beats (1,536 bytes) of a frame are stored, since
a longer frame is malformed anyway. The parser keeps two free granules in
hand, because the end of one frame and the start of the next can each need a
new granule in consecutive cycles. These two still count as free. ``foe``
adds them to the buffer manager's count in a register, and that sum is the
free count used by the flow table's pressure and reserve tests and read in
``FREE_GRANULES``.

The parser issues a single request to the flow table for each frame, carrying
the header fields, the frame's granule chain and its payload sum. The request
leaves a fixed 7 cycles after the frame's last payload write, the time the
payload sum and the header checksum take through their adder trees,
accumulators and folds. Because the delay is fixed, requests keep the spacing
of the frames' last beats, and they are at least 2 cycles apart since a frame
that passes the checks has at least 2 beats. A 1-beat frame is always a runt.
When one follows directly on the last beat of another frame, the parser takes
it one cycle later, and ``mac_rx_tready`` falls for about a cycle while the
input skid buffer holds it. A frame that got no granule at all, including one
refused job rows at its first beat (Job queue), is counted, as malformed or as
no buffer, and issues no request, since it has nothing to release. While the
flow table holds a request back (``req_hold``), the whole parser stalls once
its next request is ready, and ``mac_rx_tready`` falls when the input skid
buffer is full.

The request is issued after the last beat, not at the beat that completes the
header, so that one read-modify-write per fragment carries both the chain tail
and the payload sum. A second update per fragment would need two table slots
for a 3-beat frame and would break the rate of one request per 2 cycles. For
the 2-beat minimum frame the header beat and the last beat are the same.

The flow table links an in-order fragment to its flow's chain, parks an
out-of-order one in a reorder context, merges it with a context, or releases
it. Deliveries and releases leave the flow table as jobs in the job queue. The
readout walks each job's chain, streams deliveries to host DMA and returns
every walked granule to the free ring.

Payload buffer
--------------

The buffer holds 256 granules of 128 bytes, 32 KB in all. Granule g is row g
of all four 256x256 banks, 32 bytes per bank, so one beat of a granule is one
bank word.

Every frame starts at byte 0 of a fresh granule. Each granule has a 2-bit start
bank s, and beat k (0 to 3) of granule g sits in bank (s + k) mod 4, row g. The
writer steps to the next bank with every beat, across granule and frame
boundaries, so a new granule's start bank is the bank after the last beat
written. Each granule also has a valid byte range, start and end inclusive in
granule byte coordinates, which is never empty. The start bank is stored with
the range wherever the range is stored.

The write side and the readout each use one bank per cycle. The write side has
priority, and the readout waits one cycle when both want the same bank.
Because both step through the banks in rotation, that lost cycle puts them out
of phase for the rest of the chain. With a fixed start bank a mix of 2-beat and
3-beat frames would collide on every third cycle instead.

The largest frame accepted is 1518 bytes, which needs 12 granules
(1518 / 128 = 11.9). The buffer-pressure threshold is 24 free granules, room
for two more frames of any size, counted with the parser's two spare
granules. One frame of room is not enough at one MAC
beat per cycle: a pressure delivery starts releasing granules about 25 cycles
after the frame that triggered it ends, while the next frame is already being
written, and with single-fragment deliveries the readout emits exactly as many
beats as the MAC brings in. The headers of a frame are
at most 18 + 60 = 78 bytes, so they always lie in its head granule. For an
unfragmented frame or a non-IPv4 frame the head range starts at byte 0. For a
fragment it starts at the payload (after the Ethernet and IPv4 headers), and
the headers stay ahead of the range in the same granule.

Input above the line rate is held back before these rules act. The parser
measures its input with a credit that gains 24.5 bytes a cycle (200 Gb/s at
980 ps, 208 Gb/s at 943 ps) and loses the bytes of each taken beat and 24
bytes a frame for preamble, gap and FCS, and that is held between -2 KB and
+2 KB. While the credit is negative, a delivery is queued and fewer than 32
granules are free (the threshold and 8 more for the frames and slots already
in flight), the flow table starts no request. The parser stalls behind the
held request and ``mac_rx_tready`` falls until the walk has returned
granules or the queue is empty. At or below the line rate the credit stays
positive, so a buffer held by a long delivery still leads to pressure
deliveries and drops (``rx_line_rate_pieces``).

Flow table
----------

The table has two ways of 256 sets, 512 entries. An entry is a 128-bit key
word in its way's key bank (256x128) and a 64-bit state word in its way's
state bank (256x64), and both words are rewritten together. Offsets are in
8-byte units.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Word
     - Bits
     - Field
   * - key
     - [127]
     - valid
   * - key
     - [126:39]
     - key: source address, destination address, identification, protocol
       (32 + 32 + 16 + 8 bits)
   * - key
     - [38:30]
     - last-activity time, ``now`` at the last request that hit or allocated
       the entry
   * - key
     - [29]
     - VLAN flag of the frame at the head of the undelivered chain
   * - key
     - [28]
     - chain valid, an undelivered in-order chain is held
   * - key
     - [27:14]
     - next offset, the end of the in-order data
   * - key
     - [13:0]
     - start offset, where the undelivered chain starts in the datagram
   * - state
     - [63:56]
     - head granule of the undelivered chain
   * - state
     - [55:42]
     - head range, start and end
   * - state
     - [41:40]
     - head start bank
   * - state
     - [39:32]
     - tail granule
   * - state
     - [31:16]
     - pending bytes, in-order payload bytes not yet delivered
   * - state
     - [15:0]
     - pending payload sum

The offsets have 14 bits because the end of a fragment can reach 8,192 units,
one past the range of the 13-bit fragment offset. Pending bytes have 16 bits,
more than the buffer can hold. A 1518-byte frame
carries at most 1484 payload bytes in 12 granules, so 256 granules hold at most
21 such fragments and 4 more granules, under 32,000 payload bytes.

The set index of way 0 is the XOR of the eleven key bytes. For way 1 byte i is
first rotated left by i mod 8 bits.

Flow-table loop
~~~~~~~~~~~~~~~

Slots start on even cycles in F0, one every 2 cycles. A parser request that
cannot start at once waits in a one-entry holding register, which keeps its
hash. A slot starts only when the table initialization has ended and the job
queue has room. A slot that carries no request carries a sweep of the next set
index instead, under the same conditions. The macros are single-ported, so
both ways' banks are read on odd cycles and written on even cycles. While a
request waits beyond its own slot the table raises ``req_hold``, and the
parser stalls once its next request is ready.

A sweep adds at most two jobs, a timeout for each way, and a request at most
one. A slot therefore starts only if the job queue has room for every job that
the slots in flight and the new one can still add (see Job queue). The orphan
reaper puts its release jobs into odd cycles that F7 leaves free, under the
same rule.

For 256 cycles after the core reset the loop writes zeros into both ways' key
and state banks, one set per cycle, and starts no slot. The first request
waits in the holding register meanwhile, and ``mac_rx_tready`` can be low for
the rest of the 256 cycles once the parser's next request is ready.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F0
     - slot start, holding register, job reservation, hash of a new request,
       sweep set index. The read addresses are launched to the macros.
   * - F1
     - read of both ways' key and state banks at their set index. The end of
       the fragment is computed.
   * - F2
     - macro outputs registered next to the macros. The way and set matches
       against the requests 2 and 4 cycles ahead are registered here too.
   * - F3
     - 88-bit key compare and pending byte and payload sums for each source,
       forwarding select, offset tests, age. Reorder context search for both
       ways, with the result of the matching way registered.
   * - F4
     - expiry, hit, allocation and outcome for each way, selection of the
       used way, link writes and jobs formed. Reorder contexts written at the
       end of the cycle.
   * - F5
     - entry finished: after a delivery the chain is cleared and the start
       offset set to the next offset, and a freed entry has its offsets and
       pending fields cleared. The result is the forwarding source and is
       staged in the macro write registers.
   * - F6
     - write-back of both words, link writes to the buffer manager, first job
       of the slot into the queue
   * - F7
     - second job of the slot into the queue

A request reads its set before the two requests ahead of it have written
theirs. The F3 select therefore takes, for each way, the newest of three
sources: the F5 entry of the request 2 cycles ahead, the held write-back of
the request 4 cycles ahead, and the macro data. The held write-back is the
macro write-data register, which keeps its value after the write. The sources
are matched on way and set index before the key compare. Since those matches
are known in F2, F3 holds a three-way select of the 192-bit entry. The key is
compared and the sums are added for each source, and the select then takes
the results, so that neither waits for the select. The sums start from the F5
copy before its clear, and the clear after a delivery is applied after the
adders. A request for the same flow 2 cycles behind another therefore sees the
update, and two fragments of one flow can arrive back to back at the minimum
frame size.

The reorder contexts are flops. A request searches them in F3, the results
are registered, and the update is written at the end of F4. The next
request's F3 is the cycle after that F4, so two requests can neither miss each
other's context nor claim the same free context. The contexts' granule total
follows one cycle after a write, and the search adds the step still pending.
The search uses the contexts of way 1 when the key matches in way 1 and those
of way 0 otherwise. Both ways' candidates are searched and picked from the
flops, and the key compare of way 1, the latest signal of the stage, selects
between the two results just ahead of the result registers.

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

A request hits a way whose entry is valid, holds its key and has not expired.
On a miss it allocates an invalid way, way 0 first. Only the sweep times out
an entry, so an expired entry stays valid until its sweep, and a request that
finds it misses it and may not take it. A fragment whose key an expired entry
still holds is dropped (no entry) until the sweep times that entry out, so
that no two entries hold one key and the context search by way stays
unambiguous. If neither way is a hit or invalid the fragment is dropped (no
entry). A new entry starts with next offset 0 and an
empty chain.

The entry of a hit or an allocation is written whatever the outcome, with the
key and the current time. A fragment dropped as a duplicate therefore restarts
its flow's timer, and a fragment dropped for no context on a miss leaves its
new entry allocated.

For a hit or a new entry the fragment is compared with the flow's state:

* at the next offset it is in order. It is appended to the chain (one link
  write from the old tail, or it becomes the head of an empty chain), its
  bytes are added to the pending count, and a context that starts at the new
  next offset is merged behind it with a second link write.
* beyond the next offset it is out of order. It is merged with an adjacent
  context of the flow, joining two contexts if it fills the gap between them,
  or it takes a free context.
* below the next offset it is a duplicate and is dropped.

A fragment is also a duplicate, in order or not, when it overlaps a context of
its flow, when it ends beyond the start of a context that holds the last
fragment, or when it is the last fragment (MF 0) and a context of its flow ends
beyond its start. Data beyond a known last fragment is therefore always a
duplicate.

Data held in contexts is capped at 128 granules, half the buffer. A fragment
is added to a context (new, appended, prepended or joining two) only if the
contexts stay within the cap and the free count, which no longer includes the
fragment's own granules, is at least 24. Otherwise it is dropped (no context).
The second condition keeps out-of-order data from taking the last free
granules while in-order chains wait for an append that could never be written.

A context holds its flow (way and set), an orphan flag, the start and end
offsets, whether it holds the last fragment, the head and tail granules with
the head range, the granule count, the bytes and the payload sum. When a
timeout frees an entry, the sweep's F4 marks
every live context of that way and set as an orphan, and a request matches
only contexts that are not orphans. A completed entry leaves no context
behind, because data beyond the last fragment is refused as a duplicate. An
allocation stamp is not used, because a context could outlive a stamp's wrap
and be taken over by a new flow. A reaper releases orphans one at a time
through release jobs when the job queue has room.

Delivery rules
~~~~~~~~~~~~~~

The first three rules are tested in order after each in-order append and the
merge that may follow it, and the first that applies decides the delivery.
The fourth applies when the entry expires.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Condition
     - Status
     - Result
   * - the chain now ends with the last fragment
     - complete
     - all pending bytes delivered, entry freed
   * - pending bytes reach 16 KB (16,384)
     - partial (16 KB)
     - all pending bytes delivered, entry kept with an empty chain
   * - fewer than 24 granules free, the fragment's own already taken
     - partial (pressure)
     - all pending bytes delivered, entry kept with an empty chain
   * - the sweep finds the entry expired
     - timed out
     - pending bytes delivered if any, entry freed, contexts released

The 16 KB rule bounds a chain. A delivery can still exceed 16 KB where a gap
fill merges a context behind a chain of almost 16 KB, up to about 32 KB with
the context cap. The pressure rule keeps the buffer from
filling with chains that no other rule would deliver. Two interleaved 64 KB
datagrams in 1480-byte fragments would otherwise hold 252 of the 256 granules
after 21 fragments while neither flow reached 16 KB.

A flow's entry and its contexts stay until the datagram completes or times
out, so a datagram larger than one delivery leaves as several pieces. Each
piece is an IPv4 fragment of the datagram. It carries the headers of its own
first fragment, which are still in that fragment's head granule ahead of its
range, with total length, MF, fragment offset and header checksum rewritten.
No granule is kept between deliveries, and every delivered granule is
released. A complete datagram delivered in one piece goes out with MF and
offset 0.

A frame is dropped when it is malformed or errored, when it finds no free
granule or no job rows at its first beat (Job queue), or, for a fragment, when it finds no usable entry, duplicates or
overlaps data its flow holds, or cannot be placed in a context. Each drop is
counted once, under its reason, and the frame's granules are released. A frame
that is malformed and also ran out of granules counts as malformed. A
datagram that loses a fragment is delivered up to the gap by the 16 KB,
pressure or timeout rules, and the data beyond the gap is released at the
timeout.

Frames that are not fragments (unfragmented IPv4 and non-IPv4 frames) pass
through the loop without table access, and their delivery jobs enter the
queue in F6, so they keep their arrival order with the other jobs. Dropped
frames become release jobs. A slot's first job enters the queue in F6, and a
sweep's second timeout enters in F7. Jobs leave the queue in the
order they entered, and a job reaches the readout only after every link write
of its chain has left the link-write queue (Memory map and access budget).

Job queue
~~~~~~~~~

The job queue keeps its two ends in flops and its middle in rows 64 to 255 of
the free ring's ``fakeram_256x64``, so that the jobs behind the longest
delivery at the line rate fit without some 180 entries of flops. The readout
takes jobs from the readout side, which holds 3 (``JOB_FRONT_DEPTH``). Jobs
waiting to be written to the macro are held on the push side, which holds 6
(``JOB_BACK_DEPTH``). Up to 192 rows (``JOB_SPILL_ROWS``) lie between
the two.

A pushed job goes straight to the readout side while the push side, the rows
and the reads in flight are all empty and the readout side has a place.
Otherwise it joins the push side. The oldest job on the push side moves to the
readout side without a macro access when nothing lies between them, and is
otherwise written to the rows, one row in each cycle that the macro grants. The
oldest row is read while the readout side has a place for it beside the reads
in flight. Its job reaches the readout side 3 cycles after the grant, because
the macro reads in the next cycle and the buffer manager registers the row
beside the macro in the cycle after that. The job at the head of the readout
side is passed to the readout once the link writes counted at its fence have
left the link-write queue. The flow table raises the fence in every cycle in
which the readout side holds no job or passes one to the readout, since a new
head can follow only such a cycle (Memory map and access budget).

.. list-table:: Job rows
   :header-rows: 1
   :widths: 30 10 60

   * - Job
     - Rows
     - Fields kept
   * - release
     - 1
     - head, head range, tail
   * - unfragmented delivery
     - 1
     - head, end byte and start bank of the head range, tail, payload check,
       identification
   * - non-IPv4 delivery
     - 1
     - head, end byte and start bank of the head range, tail
   * - any other delivery
     - 2
     - the whole 112-bit job

Bits 63 and 62 of a row give its kind. A one-row delivery starts at byte 0 of
its head granule, and the readout rewrites no header for it, so its payload
byte count, VLAN flag, offset, MF and flow index are not used. The flow table
sets them to zero, so that every job read back equals the job pushed. A
two-row job keeps bits 111 to 50 in its first row, after the kind, and bits
49 to 0 in the second. The first row waits in the readout side's next entry,
which is counted only once the second row has arrived.

The macro serves the free ring's write of a full staging register first and
the job queue's row next. A free-ring read waits for a cycle without either,
but never more than one cycle, since a read that has waited goes ahead of the
next row (see Memory map and access budget). The queue asks for a read first
while the readout side and the reads in flight hold fewer than 2 jobs, and for
a write first otherwise.

The flow table counts two kinds of places, and a slot starts only if both
leave room for every job that the slots in flight and the new slot can still
add. The flop places taken are the readout side's count while it holds every
queued job, and otherwise 3 plus the push side's count. Since every job that
can arrive is counted, the push side never holds more than 6 jobs, however
the macro grants. The rows taken are the rows written and the rows of the jobs
on the push side, and they never exceed 192, so a write always finds a free
row. A slot in F0 to F4 counts 2 jobs of 2 rows each if it is a sweep, 1 job
of 2 rows if it is a fragment and 1 job of 1 row otherwise. A slot in F5 or
later counts the jobs it has decided, at 2 rows each unless the slot reads no
table, and the reaper's release counts 1 job of 1 row. A sweep also leaves
2 places free for the requests that can start while it is in flight, and
10 rows beyond the rows that the parser has claimed (see below). The reaper
leaves 2 rows beyond the claims. The counts are formed from flops in the odd cycle before a slot can
start, so a job that leaves the queue in that cycle frees its place for the
slot after. The reaper's room is formed the same way in the even cycle before
its odd cycle.

These counts set the rate of slots while jobs wait. Two fragment slots in
flight, the job decided by a third and a new slot count 4 jobs, so slots keep
starting back to back while the push side holds at most 2 jobs, and the push
side drains one row in every cycle that the macro grants.

The parser claims job rows for each frame at its first beat, 2 for an IPv4
fragment and 1 for any other frame, and hands the claim back when it passes
the frame's request to the flow table. In every cycle the flow table
registers the free rows less the rows that the slots in flight and a held
request can still add, and in the next cycle compares that with the claimed
rows and a margin of 5: 2 for the next claim, 2 for a request passed on and
1 for a reaper job that the two-cycle-old count misses. Where the rows do not
cover them, the parser drops the next frame at its first beat. The frame takes
no granule, makes no request and is counted as no buffer. The one exception
is a host that has held ``dma_rx`` back since the job queue was last empty.
The frame is then taken, and its request waits for its rows as any request
does, so ``mac_rx_tready`` falls as the host holds it back. Sweeps and the
reaper count the claims too, and a sweep leaves 9 rows beyond them, so that a
sweep never takes the rows of a granted claim.

At the 200 Gb/s line rate a minimum frame (84 bytes on the wire) arrives at
most once every 3.43 cycles at 980 ps. A 16 KB piece is at most 561 beats and
takes about 627 cycles with the host ready, because the parser's writes take
bank cycles from the readout, so at most 183 minimum frames arrive while it is
delivered, each with at most one job. The queue holds the jobs of about 190
frames of one row before frames are dropped: 192 rows less the margin and
the claims of the frames still in the parser and the flow table, the
readout side's 3 jobs and the readout's staged job. A delivery can be longer
than a 16 KB piece where a gap fill merges a context behind a chain of almost
16 KB, and jobs of two rows (a datagram of two fragments, a partial delivery
of a single fragment under buffer pressure, a timeout) take more rows per
frame. Behind such deliveries frames are dropped at their first beat rather
than held, so with the host ready ``mac_rx_tready`` never falls for want of
job room at or below the line rate.

Readout
~~~~~~~

The readout walks the chain of one job at a time and holds the next job in a
staging register. A link read returns its entry 2 cycles after the request,
unregistered from the link macro, and in that cycle the readout sends the
entry's next granule back as the address of the following read. The walk
therefore takes 2 cycles per granule. The tail's link is not read. In the
cycle in which the last link of a chain returns, the staged job's head link is
read instead, so a chain of n granules takes n - 1 link reads and the reads of
consecutive jobs stay 2 cycles apart. A read that loses its cycle to a queued
link write is requested again in the next cycle. If it lost in the cycle in
which its entry returned, the link port gives it that next cycle unless more
than two writes are queued (Memory map and access budget). The staged job
joins the walk in the cycle after its head link is read, or, when its head is
also its tail, once the previous walk has reached its tail, so such jobs
follow at one every 2 cycles. Its head granule then enters a 4-entry segment
FIFO, and its rewrite and descriptor fields a 6-entry delivery FIFO. A link
read is issued only while the segment FIFO has a place for it beside its
entries, the reads in flight and a head not yet pushed.

The payload beats are read through the bank arbiter, up to one per cycle, and
a 3-beat landing buffer takes the beats in flight when the output stalls. The
readout packs the granule ranges into 32-byte beats, so the parser never shifts
data. For a rewritten delivery it sets the IPv4 total length to IHL x 4 plus
the payload bytes, sets MF and the offset, and updates the header checksum
incrementally. These fields lie in bytes 16 to 25 (20 to 29 with a VLAN tag),
which are in the first beat. The bits of the fragment field other than MF
and the offset (the reserved flag and DF) are kept. The completion descriptor
goes on ``dma_rx_tuser`` with the last beat. A granule is released once its
payload beats have been read and the walk has read its link. A release job
reads no payload and releases each granule as the walk reaches it.

The readout starts the first payload read of a job in the cycle after the
last read of the previous job. A stream of 60-byte unfragmented frames makes
one 2-beat job every 2 cycles, and a single idle cycle between jobs would cut
the readout to two thirds of the input rate.

Timeout
-------

The coarse time ``now`` advances once every ``TIMER_TICK`` core cycles. Each
entry records ``now`` at the last request that hit or allocated it, and it has
expired when ``now`` minus that time, modulo 512 (9 bits), reaches
``TIMEOUT`` ticks. Expiry therefore falls between (TIMEOUT - 1) x TIMER_TICK + 1 and
TIMEOUT x TIMER_TICK cycles after the last hit. With the reset values (1024
cycles, 200 ticks) that is at most 204,800 cycles, 200.7 us at 980 ps.

Only the sweep times out expired entries. It reads both ways of one set in
every slot that carries no request and times out both. Sweeps, like
requests, start only when the job queue has room, and they leave room for
two more requests and for the rows that the parser has claimed. Idle, the sweep
visits every set once per 256 slots (512 cycles). Under traffic it gets only the free
slots, and the bound on timeout delivery rests on the line rate.

A minimum Ethernet frame occupies 84 bytes on the wire (64 bytes of frame, 8 of
preamble and start delimiter, 12 of interframe gap), 672 bits, so 200 Gb/s
carries at most 200e9 / 672 = 297.6 M frames per second. The flow table offers
one slot every 2 cycles, 510 M slots per second at 1.02 GHz (510.2 M at
980 ps). At most 297.6 / 510 = 58.4% of the slots carry a request, and at
least 41.6% are free. With 40% free the sweep covers all 256 sets within
256 / 0.4 = 640 slots, 1,280 cycles (1.25 us at 980 ps). A flow is therefore
timed out within 1,280 cycles of its expiry at any traffic up to the line
rate while the sweeps find room. A sweep needs 4 flop places beyond the jobs
in flight, so while deliveries wait in the rows it starts in fewer of the
free slots. In the run ``rx_line_rate_pieces``, whose rows fill with partial
deliveries behind a 16 KB piece, 256 consecutive sweeps took up to 2,218
cycles at 980 ps and 2,214 at 943 ps, counted with a copy of the RTL that
prints the sweep starts.

The 9-bit time leaves room for this. ``TIMEOUT`` is at most 255 and a tick is
at least 64 cycles, so an expired entry stays recognizable for at least
(512 - 255) x 64 = 16,448 cycles, far longer than one sweep. Only input above
the line rate (minimum frames at one beat per cycle) for longer than that could
let an expired entry look fresh again, which delays its timeout but never
loses it.

Transmit segmentation
---------------------

The host sends each datagram on ``dma_tx`` with its 96-bit descriptor on
``dma_tx_tuser`` in the first beat, so a descriptor and its data cannot fall
out of step. Each of the 64 templates holds 64 bytes of Ethernet, IPv4 and UDP
header, bytes 0 to 31 in the first template bank and 32 to 63 in the second,
at row equal to the template index. The segmenter reads both banks in the same
cycle, once per datagram, into a 512-bit template register, and builds every
frame of the datagram from that copy. It then writes the identification, the
UDP length and the UDP checksum into the copy.

The template register is also the read register of the template port. A
template read (``TEMPLATE_CONTROL`` bit 9) loads it and passes it to the
staging buffer, so a read waits until the last fragment of the current
datagram has sent its second beat, and a pending read goes ahead of the next
datagram's fetch. A commit (bit 8) writes both banks from the staging buffer
in one cycle that carries no fetch, and needs the register only as it stands.
Before a datagram is accepted its descriptor is checked, the datagram waits
for its template's valid bit, and the template's header is parsed. A datagram
with a bad descriptor is rejected without waiting for the valid bit.

The MSS counts the IPv4 payload of a fragment, UDP header included in the
first. The first fragment carries the UDP header and MSS - 8 data bytes, each
later fragment MSS data bytes and the last the remainder. Fragment k (k >= 1)
starts at offset k x MSS bytes. A datagram that fits one MSS goes out as one
unfragmented frame. Every frame gets its own total length, flags, offset and
header checksum, and the identification from the descriptor. The reserved
flag and DF are sent as 0. The header checksum is computed in full for every
frame and the template's own checksum field is not used. The sum of the
template's IPv4 header words other than total length, identification,
flags and offset, and checksum is formed once per datagram together with the
new identification, and each frame adds its total length and its flags and
offset. The UDP header,
with its length rewritten to 8 plus the datagram length and the checksum from
the descriptor, appears in the first fragment only.

A datagram holds at most 65,507 data bytes, so that with the UDP header
(65,515 bytes) and a 20-byte IPv4 header the reassembled total length stays
within 65,535. IPv4 options in the template lower the limit by their length.
With the common MSS of 1480 the largest datagram makes 45 frames: 44 of 1480
payload bytes and a last of 395, the last at offset 65,120 bytes (8,140 units
of 8). The smallest MSS, 16, gives at most 4,095 fragments and a largest
offset of 8,188 units, within the 13-bit field.

The output, not the input, limits the transmit rate. A 1514-byte frame takes
48 beats, 252.3 bits per cycle, 257.5 Gb/s at 980 ps. The 200 Gb/s goal allows
1514 x 8 / 200 / 0.98 = 61.8 cycles per frame, so up to 13 idle cycles per
full-size frame remain for header insertion and template fetch.

A generator prepares one fragment record (lengths, flags and offset, header
checksum, beat counts) at a time, one ahead of the beat sequencer. A record
takes 4 cycles of work, and the next one starts only after the sequencer has
taken the previous one, so records follow at most one every 5 cycles. Frames
shorter than 5 beats therefore leave idle cycles on ``mac_tx``. At the
smallest MSS, 16, every frame is 50 bytes (2 beats) long and one leaves every
5 cycles. A datagram's setup (descriptor checks,
template read, header parse and checksum base) takes about 11 cycles before
its first record, and the template read of the next datagram waits until the
last fragment of the current one has sent its second beat.

Memory map and access budget
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 42 30

   * - Macro
     - Count
     - Content
     - Worst-case accesses per cycle
   * - ``fakeram7_256x256``
     - 4
     - payload, granule g in row g of every bank
     - 1 beat write + 1 beat read, 2 of 4 bank ports
   * - ``fakeram_256x128``
     - 2
     - flow key, valid, timer and offsets, one bank per way
     - 0.5 read + 0.5 write
   * - ``fakeram_256x64``
     - 2
     - flow state, one bank per way
     - 0.5 read + 0.5 write
   * - ``fakeram7_256x32``
     - 1
     - link entry per granule (next granule, its range and start bank, 24 of
       32 bits)
     - 1, a queued write or a readout read
   * - ``fakeram_256x64``
     - 1
     - free-pointer ring, four 8-bit pointers in bits 31 to 0 of rows 0 to 63,
       and the job queue's rows 64 to 255
     - 1, the ring 0.25 and job rows the rest
   * - ``fakeram7_64x256``
     - 2
     - header templates, 32 bytes each per bank
     - 2 reads per datagram, commits between

The macros have no write mask, so every write replaces a whole word. A link
entry is written once, when the successor of its granule is known, and it
holds the successor's range. A flow or context keeps the range of its own
head. Link writes come from the parser (one for each granule of a frame after
its first) and from the flow table in F6 (up to two in one slot), and enter an
8-entry link-write queue, up to three in one cycle. The link port serves one
access per cycle, and the walk reads at most one link every 2 cycles. A queued
write takes the port, except in a cycle that follows a write while at most two
writes are queued and a link entry returns to the readout or the chase of one
was refused in the cycle before. The port then leaves the cycle to a readout
read, or idle if the readout asks for none (at the end of a walk, or with its
segment FIFO full). Writes and reads therefore alternate while both wait.
Minimum-size fragments in order bring one link write every 2 cycles, and a gap
fill brings two in one cycle, so in either case the walk keeps one read every
2 cycles. The yield is decided from registers alone (the previous write, the
returned read and the queue count), so it adds nothing to the read loop
described below.

A read that goes ahead of queued writes never reads an entry that one of them
writes. The buffer manager counts the writes ahead of the job queue's head. At
a fence from the flow table (Job queue) the count is loaded with the writes
queued or entering in that cycle, less a write that leaves in it, and it then
falls by one with every write that leaves. The head is passed to the readout only while
the count is zero, so writes that enter after its fence never hold it.

Every link write of a job's chain has entered the queue by the cycle in which
the job is pushed, and a job becomes the head one cycle after its push at the
earliest, so its fence counts each of them that has not yet left. The parser
writes the links of a frame as its beats are stored, before the frame's
request leaves the parser. The flow table writes its links in F6 of the slot
that forms them, in the same cycle as the slot's first job and one cycle
before its second. The last write into a context enters the queue at least
three cycles before the reaper can take that context, because only an orphan
is reaped and no request matches an orphan. The readout reads the first link
of a job at least one cycle after it takes the job. Writes and reads reach the
macro through the same address and enable registers, so it sees them in the
order in which they were granted.

A write that enters after a job's fence never addresses a link that the
readout reads for that job. A granule has one owner at a time: the frame being
written and its request, a flow's chain, a context, a queued job or the walk.
The parser writes only links of the frame it is writing, and the flow table
only the link of the tail of a flow's chain, of a context or of the request's
own frame. A job's granules leave their flow or context in the F4 that forms
the job. A delivery, partial or complete, leaves its flow with an empty chain,
so the next in-order fragment starts a new chain and no link of the delivered
tail is written. A context merged by a gap fill is released in the same F4,
and an orphan is never matched again. A granule returns to the free ring only
after the walk has read its link, so a write after its reuse follows that
read. Assertions check every granted read against the queued and entering
writes, and check that the count never exceeds the queued writes.

The queue holds at most 7 writes. A frame of k granules brings k - 1 parser
links and at most two table writes in at least 4k - 3 beats (2 beats for
k = 1), and the table writes at most two links every 2 cycles. With writes
always first, a backlog therefore builds only where the parser's links for
frames arriving now meet the table's writes for frames that ended 14 or 15
cycles earlier, at most 4 parser links in that time, so at most 5 writes are
queued. The yield acts only while at most two are queued and the queue drains
as before above that, so it adds at most 2. The bench reaches 7
(``rx_gap_fills``), and an assertion checks in every run that the queue never
holds more than its 8 entries.

A datagram of n one-granule fragments needs n - 1 link writes, one for each
pair of adjacent fragments whatever their order of arrival, and its walk needs
n - 1 link reads. At one beat per cycle such fragments (60-byte frames of 2
beats) arrive every 2 cycles, so the port is busy in (n - 1) / n of the
cycles, 90% to 97.5% for 10 to 40 fragments, and the walk, at one read every 2
cycles, keeps pace with no cycle to spare. A read cycle that the walk loses is
therefore never made up. A run of k back-to-back gap fills, each ahead of a
context of its own, brings 2k writes in 2k cycles while the walk needs k
reads, 1.5 accesses per cycle for a port that serves one. The walk keeps its
pace only if the port serves its k reads during the run and k writes wait in
the queue until the parked fragments of the next group, which bring no
writes, leave the port free in every other cycle. The yield lets a read go
ahead of at most two queued writes, so runs of three or more fills stop the
walk. The walk then falls behind the input, and the chains that wait for it
fill the buffer until the input is held back (Throughput).

The free ring serves at most one allocation and one release every 2 cycles
(one 1-granule frame per 2 cycles). Four pointers per word make that one read
and one write per 8 cycles, 0.25 accesses per cycle. After reset granules 0 to
255 are handed out from a counter first, so the ring needs no initialization
pass and the buffer manager never holds the parser after reset. Free granules
reach the parser through an 8-entry prefetch FIFO. A released granule goes
straight into it when it has room, and otherwise into a 4-entry staging
register that is written to the ring as one word when full. A ring word is
read only while the FIFO keeps room for its four granules after any single
granule that enters in the same cycle, and the four places stay claimed until
the word is pushed, 3 cycles after the read.

The job queue's rows share the macro with the free ring. A ring write follows
four releases, and a ring read waits for its word to be pushed, so the ring
takes at most 2 of any 4 cycles and 0.25 of them on average. A row goes ahead
of a ring read, so that the grant to the job queue needs no part of the
prefetch test, and the read follows one cycle later at most, with its room in
the prefetch FIFO tested again in that cycle. At the line
rate the jobs of minimum frames bring one row every 3.43 cycles (0.29 per
cycle), and so do deliveries of two minimum fragments with two rows each.
The reads that bring the rows back then have 0.46 of the cycles or more. Ring
words and job rows share one output register beside the macro, since each is
used in the cycle after it is captured. Minimum frames above the line rate
behind a long delivery bring one row every 2 cycles, which leaves the reads
less than the readout can take, and the queue then grows until the flow table
holds requests.

Every macro input is launched from a flop placed at the macro, and every macro
output is registered with at most one mux ahead of the flop. The link macro's
read data is the exception. It reaches the readout unregistered, and its next
granule returns to the link address register through the readout's address
select and the write select, which an 8-bit compare with the walk's tail
steers. These and the wire to the readout's logic and back must fit the
590 ps left after the macro read at B0. The macros' only
Liberty view is typical, so their timing carries a 10% derate and figures that
rest on it are estimates.

Throughput
----------

The receive bus carries 256 bits per cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.02 GHz
     - 980 ps (A0)
     - 943 ps (B0)
   * - bus rate, 256 bits per cycle
     - 261.12 Gb/s
     - 261.22 Gb/s
     - 271.47 Gb/s
   * - receive goal
     - 261
     - 261
     - 271
   * - share of cycles that may lack an accepted beat
     - 0.05%
     - 0.09%
     - 0.17%
   * - 200GbE line rate as a share of the bus
     - 76.6%
     - 76.6%
     - 73.7%

The receive goal counts 256 bits per accepted MAC beat over the offered window,
so the block meets it only if ``mac_rx_tready`` stays high on almost every
cycle. That in turn needs the readout to keep pace with the input, which is
why jobs must follow each other without idle cycles. The transmit goal is
200 Gb/s of valid frame bits at either stepping.

One kind of legal receive traffic, above the line rate, is held back and
not taken at one beat per cycle: runs of three or more minimum-size fragments
that each fill a gap (Memory map and access budget). The walk falls behind,
the buffer fills down to 32 free granules, and ``mac_rx_tready`` then falls
until the walk has returned granules. Every datagram is reassembled.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, beats offered back to back
     - 980 ps
     - 943 ps
   * - ``rx_gap_fill_sixes``, 8,004 beats: fragments sent as 1, 3, 5, 0, 2, 4
       of each group of six
     - 275 cycles low, 252.5 Gb/s
     - 276 cycles low, 262.4 Gb/s
   * - ``rx_gap_fill_runs``, 6,006 beats: odd fragments first, runs of 3 to 7
       fills
     - 883 cycles low, 227.7 Gb/s
     - 878 cycles low, 236.8 Gb/s

``rx_gap_fill_runs`` fails at the first cycle in which ``mac_rx_tready`` is low
(``make bench-misses``), and its figures come from a copy of its case without
the stall check, in which all 247 datagrams are reassembled.

Timing budget
-------------

The flops become scan flops (SDFHx1), which at SS take about 95 ps from
clock to output and 35 ps of setup. The register-to-register budget subtracts
the setup uncertainty, the setup time and about 15 ps of derate on the clock
paths that launch and capture do not share. The 5% late derate then applies to
the whole data path, clock-to-output included.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - B0
     - A0
   * - period
     - 943 ps
     - 980 ps
   * - less uncertainty 30, setup 35, clock derate 15
     - 863 ps
     - 900 ps
   * - divided by 1.05 for the data derate
     - 821.9 ps
     - 857.1 ps
   * - less 95 ps clock-to-output: logic and wire per stage
     - 726.9 ps
     - 762.1 ps
   * - after a macro read: (863 or 900 - 240 ps) / 1.05
     - 593.3 ps
     - 628.6 ps

The RTL is pipelined for 725 ps of logic and wire per stage at SS from the
start, about 12 to 14 levels of simple gates (one 88-bit compare with a select,
or one 16-bit adder with a little logic). The macro access is 218 ps typical,
240 ps with the 10% derate, which leaves about 590 ps after a macro read at B0.

B0 shortens the period by 37 ps, which the data derate turns into 35 ps of
path delay. The A0 flow therefore repairs setup to about 35 ps of margin, so
that B0 needs only small fixes within the ECO limit of 5% of the cells.

Every port is registered with no logic between the pin and its flop, except
the reset gating of the stream handshakes. Each AXI4-Stream interface has a
two-entry skid buffer. A ``tready`` input drives only the load enables of its
output register and skid buffer and the skid buffer's counters, through a
buffer tree, and a ``tready`` output comes from a flop.

The ``dma_*`` ports have the smallest budget inside the block, so the
readout's skid buffer is built for a short ``dma_rx_tready`` path. Three
one-hot selects choose each output bit among the incoming beat, the oldest
entry and the held value, in one and-or gate. ``dma_rx_tready`` enters each
select in its last gate, beside terms formed from registers and the incoming
valid, and the selects are kept in a level of hierarchy of their own so that
synthesis does not merge them into the data logic. The entry at the write
pointer is free whenever a beat arrives, so it is written on every accepted
beat, and the entries do not depend on ``dma_rx_tready``.

The port budgets leave the following inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Ports
     - Outside
     - Inside at B0 (A0)
     - ``tready`` tree budget at B0 (A0)
   * - ``mac_*``
     - 36% of the period
     - 603.5 ps (627.2 ps)
     - (943 - 339.5 - 80) / 1.05 = 498.6 ps (521.1 ps)
   * - ``dma_*``
     - 50% of the period
     - 471.5 ps (490.0 ps)
     - (943 - 471.5 - 80) / 1.05 = 372.9 ps (390.5 ps)
   * - ``apb_*``
     - 4 ns
     - 6 ns
     - not applicable
   * - every port in ``shift``
     - 4 ns
     - 6 ns
     - not applicable

Floorplan
---------

The block is a 3:1 strip between the MAC cluster on the south side and host
DMA on the north side. The macro sizes come from the kit's LEF abstracts.

.. list-table::
   :header-rows: 1
   :widths: 28 22 12 20 18

   * - Macro
     - Size (um)
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4
     - 2,793.0
     - 11,172.0
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 1,404.5
     - 2,809.0
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     - 702.2
     - 2,106.7
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351.1
     - 351.1
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 1,556.1
     - 3,112.2
   * - total
     -
     - 12
     -
     - 19,551.0

The starting utilization is 52%, counted over standard cells and macros as the
flow and sign-off count it. With about 7,400 um2 of standard cells (50,000
cells at 0.148 um2), the core is (19,200 + 7,400) / 0.52 = 51,150 um2. At 3:1
that is 391.7 um by 130.6 um, rounded up to 392 um by 131 um (51.8%). The
standard-cell area and with it the outline are recomputed from the first
synthesis. That synthesis has about 15,500 um2 of standard cells, about twice
the planned figure, and the flow sizes the core from the synthesized area at
the same utilization.

From west to east the strip holds the following columns.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Column
     - Contents
     - Macro width with channels
   * - register logic
     - APB front end, bridge, registers, next to the west pins
     - none
   * - flow table
     - key banks as one facing pair, state banks as another
     - 2 x (2 x 16.72 + 15) = 96.9 um
   * - buffer manager
     - link and free-ring banks stacked, the free-ring bank found by its
       instance name since it shares its master with the flow state
     - 16.72 + 15 = 31.7 um
   * - payload
     - four payload banks as two facing pairs, parser below, readout above
     - 4 x 33.25 + 2 x 15 = 163.0 um
   * - segmenter
     - template banks stacked, segmenter logic beside them
     - 33.25 + 15 = 48.3 um

The macro columns take about 340 um of the 392 um, and the tallest stack (a
flow-table way's key and state banks, 126 um) fits the height (149.3 um in
the first full run, where the core grew with the cell count). Stacked
macros are 4.32 um apart, because a pin in the bottom row of the upper macro
would otherwise lie within the M4 spacing of the lower macro's obstruction. The receive buses run north
and south over about 131 um beside the payload banks and the transmit buses do
the same at the east end, instead of along the strip. The MAC pins lie under
the parser and segmenter and the DMA pins above the readout and segmenter, in
the same columns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Pins
     - Groups
   * - south
     - 583
     - ``mac_rx_*`` (292), ``mac_tx_*`` (291)
   * - north
     - 806
     - ``dma_rx_*`` (419), ``dma_tx_*`` (387)
   * - west
     - 119
     - ``apb_*`` (81), clocks and resets (4), ``scan_*`` (34)

On the north edge that is one pin per 0.49 um on average, ten M5 tracks at
48 nm.

Macros stay in R0 or MY, so that their pin edge (M4, on the left side in R0)
faces a logic channel at least 15 um wide, which also holds the hold buffers of
the macro inputs. Facing pairs share a channel. The macro obstructions stop at
M4, so signals cross the macros on M5 to M7.

Power
-----

Signals route on M1 to M7. The grid uses M1 and M2 rails, straps on M5 and M6
(and M7 where needed) with macro grids joining the macros' M4 supply pins, and
M8 and M9 for the block's top grid, with its supply pins on M9. The static IR
drop on each rail is at most 2.5% of the supply at the analysis corner
(17.5 mV at 0.70 V). The macro powers used for the analysis are 6 mW for each
256x256 bank and 2 mW for each other macro, 40 mW per instance, and the cells
take the activity of the workload run.

Clocking
--------

``clk`` enters on the west edge. Its root is carried from the pin to the
middle of the strip by a chain of buffers, which forms the trunk, and from
there the tree builder's H-tree and sink clusters reach the registers. The tree settings and their reasons are these.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Setting
     - Value
     - Reason
   * - tree buffers
     - BUFx12, SLVT
     - the shortest insertion along the 450 um strip, and so the least
       derate on the clock paths, for about 1.2% of the cells in SLVT
   * - leaf clusters
     - 20 sinks within 50 um
     - keeps the leaf slew under the kit's limit with one buffer a cluster
   * - dummy loads
     - none
     - the tree builder's dummy cell has no LEF master in the database
   * - clock wire estimate
     - M5
     - the tree is routed on M4 to M7, and the platform's default estimate
       is that of the lower layers
   * - macro clock pins
     - nearest leaf net
     - the tree builder would give the macros a tree of their own, clocked
       well ahead of their flops, so they join the register tree once it is
       built

The port registers must lie within the sign-off port-skew window, and the
design holds the registers of each interface within 30 ps of each other (the
tighter of the two ASAP7 figures, 5% of the period or 30 ps). The insertion
delay of ``clk`` is held to 500 ps at SS, about half the period, so that the
derate on the clock paths stays small against the stage budget. ``pclk``
drives only the APB front end, next to the west pins, and has a small tree of
its own. SLVT cells are at most 28% of all cells, and A0 uses well under that,
since the B0 ECO may swap cells to SLVT. Outside the clock tree, placement and
repair use RVT and LVT cells only.

Test
----

Every flop but the five of the reset synchronizers, which have an asynchronous
set, is a scan flop (SDFH). After global placement the scan flops are cut
into 16 horizontal bands of equal count, and each band is one chain. Timing
repair and detailed placement follow, so they see the shift paths. A chain runs east
through the lower half of its band and back west through the upper half, so
that both ends lie on the west edge, next to ``scan_in`` and ``scan_out``.
Chains whose band holds ``pclk`` flops take them as one group behind the
nearest ``clk`` flop, between two lockup latches (DLLx1, clocked by the
domain that launches into them), so that both scan ports stay on ``clk``
flops. The first stage of a synchronizer must drive only its second stage, so
it is never the last flop before a lockup latch or a scan output. A band whose
``pclk`` flops are all such stages trades them for the nearest ``clk`` flops
of a neighbouring band that has other ``pclk`` flops. Since SDFH has only
an inverted output, the shift data inverts at every flop.

In shift mode ``scan_en`` and ``scan_mode`` are high, and both clocks run at
100 MHz in phase. Every scan flop then loads SI, so the APB bridge's paths
from ``pclk`` registers into the D pins of ``clk`` registers carry nothing
that is captured: the shift constraints bound them to one shift period and
leave out their hold check. In functional mode the scan ports carry no
mission data and have no port budget. Their functional port delays are zero
against ``clk``, so that the flow still repairs hold on the shift paths, and
every path on them is bounded to one core period without clock latency. Scan shift is simulated through every chain of the final
netlist, and a four-state simulation shows no control output unknown after
reset.

Protocol models
---------------

The flow-table loop, the reorder contexts and the ownership of granules
between the free ring, chains, contexts and readout are the ordering rules
that the block exists to keep. They are checked in Murphi before their RTL,
with two models run by ``make model``. ``model reassembly_messages`` treats
the units as processes exchanging messages, and an unexpected message in any
state is an error. ``model flow_pipeline`` follows the F0 to F6 loop cycle by
cycle with all its tables and only the forwarding and stalls stated above.
Both check granule ownership, data, order and deadlock at the smallest size
at which requests collide, and each model file states its sizes. They leave
out byte ranges, banks, checksums, the transmit path and the APB registers.
Every counterexample becomes a bench case.

B0 ECO
------

A0 signs off at 980 ps with its netlist frozen, and both revisions ship. B0 is
a sequence of ECO rounds on A0's routed database. RTL, logic, macro placement,
clock tree and pins stay as they are. A round may resize cells, swap threshold
voltage within the 28% SLVT cap, and add or move buffers. All rounds together
touch at most 5% of the cells (2,500 at the planned 50,000, about 5,270 at
the first synthesis's 105,396). Each round is a script on the
routed database, is proved equivalent to A0, and is signed off again with the
same limits, a frozen table, a period goal of 943 ps and a receive goal of
271 Gb/s. Each round records its WNS, TNS and cells touched.

Low-power configuration
-----------------------

``foe_lp`` is the block with clock gates, built from the same RTL at B0's
period of 943 ps. It can be placed on the chip in place of B0: its ports,
pins, pin order and outline are those of A0, which B0 keeps, so B0's LEF
abstract fits it, while its logic, clock tree and placement are its own. A0
and B0 are built without clock gates. Its floorplan takes A0's core from its
settings and A0's pins from a table (``constraints/foe_pins.tsv``, written by
``scripts/write_pin_table.py`` from A0's final database), since the pin placer
follows the cells that it finds at each port and placed 1,457 pins of lp-2
elsewhere (runs/lp-2).

Clock gates are inserted by synthesis when the design file defines
``FOE_CLOCK_GATING``. The rule is as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - banks
     - every group of flops that share one clock and one load enable, where
       the enable is the condition under which the RTL assigns the register;
       a synchronous reset that acts only when the register is enabled is part
       of the enable, and a register whose reset acts without its enable
       keeps its multiplexer
   * - width
     - at least 8 flops; an ICGx1 (0.26 um2) has the area of about two of
       the enable multiplexers that it removes (0.17 um2 a flop in this
       netlist), and at 8, with the exceptions below, the block has 223 gates
       over 14,682 of its 20,970 flops
   * - enable
     - the bank's load enable net, unchanged, on the gate's ``ENA``
   * - test enable
     - ``scan_en`` on every gate's ``SE``, so that each flop takes every
       clock edge in shift. ``scan_mode`` is not used, since it may be high
       with the core running (it selects the reset synchronizers' bypass, and
       the testbench's ``apb_reset`` run sets it with traffic flowing), and a
       gate held open would load its bank in every cycle
   * - exceptions
     - the core-side registers of the APB access (``access_write``,
       ``access_addr``, ``access_wdata``) keep their multiplexers, so that
       the synchronized request that qualifies the crossing stays in their
       data path. The port registers of every ``mac_``, ``dma_`` and
       ``apb_`` port keep theirs too: the flops that capture an input, or
       launch an output, through logic alone, as the timer traces them for
       the port budgets (a flop's output and a macro's read data end the
       trace). A gate would clock them one gate delay after the free port
       registers of the same interface, which breaks the 30 ps port skew
       (71.5 ps on ``mac_tx`` in runs/lp-1); 2,382 flops are left ungated by
       the two exceptions
   * - cell
     - ``foe_clock_gate``, mapped to ICGx1 (RVT) in synthesis; the tree stage
       replaces each gate by copies at the leaves, ICGx2, ICGx3 or ICGx4 by
       the number of flops that a copy drives (up to 4, 8 and 12)

Each gate is named after the register bank that it clocks, for example
``u_payload_buffer.pr_data_clock_gate``. A gated bank loads only in cycles
with its enable high, so the gate does what the multiplexer did, and the
feedback multiplexers leave the netlist (81,344 cells after synthesis against
A0's 107,337).

The tree is built as if no flop were gated. Before the tree builder runs,
every gated flop takes its gate's clock, so that the builder clusters gated
and free flops alike into leaves of up to 20 flops. Once the tree is built,
the flops of each gate are grouped by leaf, and each group gets a copy of the
gate on its leaf net, between the leaf buffer and those flops, with the bank's
enable and test enable. A gate's groups on neighbouring leaves share one copy:
the smallest group joins the nearest group of the same gate while the two
together hold at most 12 flops within a span (half the perimeter of the box
round their flops) of 30 um, and the copy is fed from the leaf that holds
most of them. A copy's clock pin takes 2.19 fF, four flops' worth, and the
gate draws internal power on every clock edge whether enabled or not (kit
Liberty at TT), so a copy of three or four flops costs about what it saves:
one copy for each pair of a gate and a leaf gave 4,578 copies of 3.6 flops
each in runs/lp-1. A gated flop is clocked one gate delay after the free
flops of its leaf, and each gate's enable is timed at SS, with the derates,
against the leaf's own clock. A copy's cell follows the number of flops
that it drives (ICGx2 up to 4, ICGx3 up to 8, ICGx4 above), which keeps the
gated clock under the 60 ps slew limit at TT.

Each leaf buffer then takes the smallest cell, from BUFx4f up to BUFx12
(SLVT), that keeps its output slew within 45 ps at SS on the placement
estimate, since a leaf now drives gate copies and free flops rather than 20
flops, and the tree's buffers, all BUFx12, were the largest part of the
standard cells' power in runs/lp-2 (11.6 mW of internal power).

The two registers of the core reset synchronizer are clocked as the macros
are, from a tree buffer of their own beside them fed two levels above the
nearest leaf, and stay off the ``dma_rx`` port subtree. The output register
is a port register of ``mac_tx`` and ``dma_rx`` (it forces their ``tvalid``
low in reset), but it fans out to every unit and lies away from the ports,
and on the subtree its clock came late enough to break the port skew and
the removal check in scan shift (runs/lp-2). The tree builder's own
handling of gates was tried first: it put the gates on a tree of their own,
balanced only coarsely against the registers, and reached them up to 280 ps
ahead of their flops, which every enable path lost (runs/lp-1).

Hold repair in ``foe_lp`` differs from A0 where the hold buffers of A0 have a
cause that the configuration can remove.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Class
     - Change
   * - every class
     - hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which
       the don't-use pattern of the other steps removes; one delay cell does
       the work of several buffers
   * - scan links
     - after the tree is built, each run of a chain between its port buffers
       and lockup latches is stitched again leaf by leaf, nearest leaf next,
       so that most links join flops of one leaf
   * - margin
     - the tree stage repairs hold to 12 ps over the uncertainty, in place of
       20 ps, and the ECO stage repairs what remains on the extracted database
   * - ``mac_rx`` port registers
     - their subtree is tapped 15 ps ahead of the tree's mean arrival where a
       tap allows it, since their data comes straight from the pins with a
       minimum input delay of 0
   * - macro pins
     - every fakeram input has a hold time of 50 ps, and in A0 the macro
       clock arrived 42 ps after the registers that launch into it, so each
       macro's clock buffer is fed two tree levels above the leaf buffers
   * - ECO stage
     - hold buffers are added on the extracted database wherever hold at FF
       is under 5 ps, so that the block keeps A0's +4.7 ps; then, in a
       session of its own with the scan shift constraints, wherever hold or
       removal in shift is under 5 ps on the paths between registers and
       from ``rst_n`` and ``presetn`` (the other ports keep their functional
       budgets). The functional constraints make the reset inputs' paths
       false for hold, and in shift ``rst_n`` has a minimum input delay of 0

The tree stage also repairs the nets of ``scan_en`` and ``scan_mode`` with
their case analysis lifted, since the gate copies hang thousands of test
enables on them after placement built their buffer trees.
