Specification
=============

Function
--------

``foe`` is the UDP/IPv4 fragment engine of one port of a 200GbE server NIC.
On receive it reassembles IPv4 fragments into datagrams (large receive
offload) and passes them to host DMA. On transmit it cuts host datagrams of up
to 64 KB into IPv4 fragments built from stored header templates (large send
offload). The chip holds two instances, one per port, so the block is hardened
once in ASAP7 and delivered as GDS, LEF, Liberty and netlist. It has about
50,000 standard cells and 12 SRAM macros.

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
       ``clk`` edges. A second ``foe_reset_sync`` clocked by ``pclk`` gives
       the APB front end its own copy of the core reset.
   * - ``presetn``
     - APB reset, synchronized into the ``pclk`` domain in the same way.

Apart from the three reset synchronizers every flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. Clock gates,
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

``scan_mode`` bypasses the reset synchronizers, so that each synchronized
reset follows its raw input, and forces the test enable of every clock gate.

Configuration registers and counters are in the ``clk`` domain. The ``pclk``
domain captures one APB access at a time and passes it to the core domain with
a four-phase request and acknowledge that return to zero, each through a
two-flop ``foe_sync``. Address and write data stay stable while the request is
high, so they cross as qualified data. Each side's reset clears its own
signal. The core side acts only on a request that has risen after it has seen
the request low since its own reset ended, and the ``pclk`` side starts a new
access only after it has seen the acknowledge low. A reset of either side
therefore neither replays nor loses an access.

A reset of one domain alone has the following effect.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Unaffected
   * - Core alone
     - flow table, reorder contexts, buffer (all 256 granules free), job and
       link queues, segmenter, configuration registers, counters. Frames and
       datagrams in flight are abandoned. Stream ``tready`` and ``tvalid``
       outputs are low while the core is in reset. APB accesses complete at
       once with an error.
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
     - two hash functions, two ways of 256 sets, the F0 to F6 loop with
       forwarding, reorder contexts, timeout sweep, job queue
     - 2 x 256x128, 2 x 256x64
     - 8k
   * - ``buffer_manager``
     - free-pointer ring with prefetch and release staging, link memory and
       link-write queue
     - 2 x 256x32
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

The estimates add up to 50,000 cells. They are replaced by the figures of the
first synthesis, and ``REORDER_CONTEXTS`` (12 planned, 8 to 16 accepted) is
then set within its range to come nearest that size. The number of contexts
changes only how many flows may hold a gap at once, not the throughput.

Every received frame is written whole, headers included and without
realignment, into 128-byte granules taken from the free ring, so the payload
never waits for the flow table. One cycle after the frame's last beat has been
written the parser issues a single request to the flow table, carrying the
header fields, the frame's granule chain and its payload sum. Requests are
therefore at least 2 cycles apart, since a frame that passes the checks has at
least 2 beats. A 1-beat frame is always a runt, and the parser holds
``mac_rx_tready`` low for one cycle after it to keep the spacing.

The request is issued at the last beat, not at the beat that completes the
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
for two more frames of any size. One frame of room is not enough at one MAC
beat per cycle: a pressure delivery starts releasing granules about 25 cycles
after the frame that triggered it ends, while the next frame is already being
written, and with single-fragment deliveries the readout emits exactly as many
beats as the MAC brings in. The headers of a frame are
at most 18 + 60 = 78 bytes, so they always lie in its head granule. For an
unfragmented frame or a non-IPv4 frame the head range starts at byte 0. For a
fragment it starts at the payload (after the Ethernet and IPv4 headers), and
the headers stay ahead of the range in the same granule.

Flow table
----------

The table has two ways of 256 sets, 512 entries. Each way has a key bank
(256x128) holding the valid bit, the 88-bit key, the last-activity time, the
VLAN flag, the chain-valid flag, the next in-order offset and the offset at
which the undelivered chain starts, and a state bank (256x64) holding the
undelivered in-order chain (head granule with its range and start bank, tail
granule), the pending in-order byte count and the pending payload sum. Both
words of an entry are rewritten together. The key is
source address, destination address, identification and protocol (32 + 32 +
16 + 8 = 88 bits).

Pending bytes fit 15 bits because the buffer cannot hold more. A 1518-byte
frame carries at most 1484 payload bytes in 12 granules, so 256 granules hold
at most 21 such fragments and 4 more granules, under 32,000 payload bytes.

Flow-table loop
~~~~~~~~~~~~~~~

Requests are aligned to an even-cycle slot grid in F0 by a one-entry holding
register, so a parser request waits at most one cycle. A slot that carries no
request carries a sweep of the next set index instead. The macros are
single-ported, so both ways' banks are read on odd cycles and written on even
cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F0
     - slot alignment, two hashes of the key giving the set index of each way
   * - F1
     - read of both ways' key and state banks at their set index
   * - F2
     - macro outputs registered next to the macros. The way and set matches
       against the requests 2 and 4 cycles ahead are registered here too.
   * - F3
     - forwarding select and 88-bit key compare, in one cycle
   * - F4
     - update computed, reorder contexts searched and written at the end of
       the cycle
   * - F5
     - write data staged
   * - F6
     - write-back of both words, link writes and the job issued

A request reads its set before the two requests ahead of it have written
theirs. The F3 select therefore takes, for each way, the newest of three
sources: the F5 entry of the request 2 cycles ahead, the held write-back of
the request 4 cycles ahead, and the macro data. The sources are matched on way
and set index before the key compare. Since those matches are known in F2, F3
holds only a three-way select of the 192-bit entry and the compare. A request
for the same flow 2 cycles behind another therefore sees the update, and two
fragments of one flow can arrive back to back at the minimum frame size.

The reorder contexts are flops written at the end of F4. A request 2 cycles
later searches the array as the previous request left it, so two requests can
neither miss each other's context nor claim the same free context.

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

A request hits a way whose entry is valid, holds its key and has not expired.
On a miss it allocates an invalid way. An expired entry found by a lookup is
timed out in that slot, and the request then treats that way as unusable. If
neither way is usable the fragment is dropped (no entry). A new entry starts
with next offset 0 and an empty chain.

For a hit or a new entry the fragment is compared with the flow's state:

* at the next offset it is in order. It is appended to the chain (one link
  write from the old tail, or it becomes the head of an empty chain), its
  bytes are added to the pending count, and a context that starts at the new
  next offset is merged behind it with a second link write.
* beyond the next offset it is out of order. It is merged with an adjacent
  context of the flow, joining two contexts if it fills the gap between them,
  or it takes a free context.
* below the next offset, or overlapping data the flow already holds, it is a
  duplicate and is dropped.

Data held in contexts is capped at 128 granules, half the buffer, and a
fragment is added to a context (new or merged) only if the contexts stay within
the cap and at least 24 granules stay free afterwards. Otherwise it is dropped
(no context). The second condition keeps out-of-order data from taking the last
free granules while in-order chains wait for an append that could never be
written.

A context holds its flow (way and set), an orphan flag, the start and end
offsets, whether it holds the last fragment, the head and tail granules with
the head range, the granule count, the bytes and the payload sum. When an entry
is freed (complete delivery, or timeout found by the sweep or by a lookup), the
same F4 marks every live context of that way and set as an orphan, and a
request matches only contexts that are not orphans. An allocation stamp is not
used, because a context could outlive a stamp's wrap and be taken over by a
new flow. A reaper releases orphans one at a time through release jobs when the
job queue has room.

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
   * - fewer than 24 granules free after the append
     - partial (pressure)
     - all pending bytes delivered, entry kept with an empty chain
   * - the entry expires (lookup or sweep)
     - timed out
     - pending bytes delivered if any, entry freed, contexts released

The 16 KB rule bounds one delivery. The pressure rule keeps the buffer from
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
granule, or, for a fragment, when it finds no usable entry, duplicates or
overlaps data its flow holds, or cannot be placed in a context. Each drop is
counted once, under its reason, and the frame's granules are released. A
datagram that loses a fragment is delivered up to the gap by the 16 KB,
pressure or timeout rules, and the data beyond the gap is released at the
timeout.

Frames that are not fragments (unfragmented IPv4 and non-IPv4 frames) pass
through F0 to F6 without table access and become delivery jobs in F6, so they
keep their arrival order with the other jobs. Dropped frames become release
jobs. Jobs enter the queue in F6 order and leave it in that order. A job is
passed to the readout only while the link-write queue is empty, so every link
of its chain has been written before it is walked.

Readout
~~~~~~~

The readout walks a chain with one link read per granule after the head, at
most one every 2 cycles, and reads the payload beats through the bank arbiter.
It packs the granule ranges into 32-byte beats, so the parser never shifts
data. For a rewritten delivery it sets the IPv4 total length to IHL x 4 plus
the payload bytes, sets MF and the offset, and updates the header checksum
incrementally. These fields lie in bytes 16 to 25 (20 to 29 with a VLAN tag),
which are in the first beat. The completion descriptor goes on
``dma_rx_tuser`` with the last beat.

The readout must start the first payload read of a job in the cycle after the
last read of the previous job. A stream of 60-byte unfragmented frames makes
one 2-beat job every 2 cycles, and a single idle cycle between jobs would cut
the readout to two thirds of the input rate.

Timeout
-------

The coarse time ``now`` advances once every ``TIMER_TICK`` core cycles. Each
entry records ``now`` at the last request that hit it, and it has expired when
``now`` minus that stamp, modulo 512 (9 bits), reaches ``TIMEOUT`` ticks.
Expiry therefore falls between (TIMEOUT - 1) x TIMER_TICK + 1 and
TIMEOUT x TIMER_TICK cycles after the last hit. With the reset values (1024
cycles, 200 ticks) that is at most 204,800 cycles, 200.7 us at 980 ps.

Expired entries are found by lookups and by the sweep, which reads both ways
of one set in every slot that carries no request. Idle, the sweep visits every
set once per 256 slots (512 cycles). Under traffic it gets only the free
slots, and the bound on timeout delivery rests on the line rate.

A minimum Ethernet frame occupies 84 bytes on the wire (64 bytes of frame, 8 of
preamble and start delimiter, 12 of interframe gap), 672 bits, so 200 Gb/s
carries at most 200e9 / 672 = 297.6 M frames per second. The flow table offers
one slot every 2 cycles, 510 M slots per second at 1.02 GHz (510.2 M at
980 ps). At most 297.6 / 510 = 58.4% of the slots carry a request, and at
least 41.6% are free. With 40% free the sweep covers all 256 sets within
256 / 0.4 = 640 slots, 1,280 cycles (1.25 us at 980 ps). A flow is therefore
timed out within 1,280 cycles of its expiry at any traffic up to the line
rate.

The 9-bit stamp leaves room for this. ``TIMEOUT`` is at most 255 and a tick is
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
cycle, once per datagram, and builds every frame of the datagram from that
copy.

The MSS counts the IPv4 payload of a fragment, UDP header included in the
first. The first fragment carries the UDP header and MSS - 8 data bytes, each
later fragment MSS data bytes and the last the remainder. Fragment k (k >= 1)
starts at offset k x MSS bytes. A datagram that fits one MSS goes out as one
unfragmented frame. Every frame gets its own total length, flags, offset and
header checksum, and the identification from the descriptor. The UDP header,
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
     - 0.5 write + 0.5 read, slotted
   * - ``fakeram7_256x32``
     - 1
     - free-pointer ring, four 8-bit pointers per word, 64 words used
     - 0.25
   * - ``fakeram7_64x256``
     - 2
     - header templates, 32 bytes each per bank
     - 2 reads per datagram, commits between

The macros have no write mask, so every write replaces a whole word. A link
entry is written once, when the successor of its granule is known, and it
holds the successor's range. A flow or context keeps the range of its own
head. The worst case for the link memory is a stream of minimum-size
fragments. One link write and one readout link read per fragment then fill it
exactly, which is why writes take the even cycles, reads the odd cycles, and
the readout walks at most one granule every 2 cycles. The second link write of
a gap fill waits in the link-write queue. Queued writes have priority over
readout link reads and also use the read slots that the readout leaves idle,
so gap fills slow delivery rather than the input.

The free ring serves at most one allocation and one release every 2 cycles
(one 1-granule frame per 2 cycles). Four pointers per word make that one read
and one write per 8 cycles, 0.25 accesses per cycle. After reset granules 0 to
255 are handed out from a counter first, so the ring needs no initialization
pass and the parser is never held after reset.

Every macro input is launched from a flop placed at the macro, and every macro
output is registered with at most one mux ahead of the flop. The macros' only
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
output register and skid buffer, through a buffer tree, and a ``tready``
output comes from a flop. The port budgets leave the following inside the
block.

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
     - 2
     - 702.2
     - 1,404.5
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2
     - 351.1
     - 702.2
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 1,556.1
     - 3,112.2
   * - total
     -
     - 12
     -
     - 19,199.9

The starting utilization is 52%, counted over standard cells and macros as the
flow and sign-off count it. With about 7,400 um2 of standard cells (50,000
cells at 0.148 um2), the core is (19,200 + 7,400) / 0.52 = 51,150 um2. At 3:1
that is 391.7 um by 130.6 um, rounded up to 392 um by 131 um (51.8%). The
standard-cell area and with it the outline are recomputed from the first
synthesis.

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
     - link and free-ring banks stacked
     - 8.36 + 15 = 23.4 um
   * - payload
     - four payload banks as two facing pairs, parser below, readout above
     - 4 x 33.25 + 2 x 15 = 163.0 um
   * - segmenter
     - template banks stacked, segmenter logic beside them
     - 33.25 + 15 = 48.3 um

The macro columns take about 332 um of the 392 um, and the tallest stack (the
template banks, 93.6 um) fits the 131 um height. The receive buses run north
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

``clk`` enters on the west edge and is carried along the strip's centre line
by a trunk, from which the leaf tree is built. The macro clock pins are taken
off the tree builder's macro tree and hung on the register tree, so that each
macro is clocked with the flops that launch its inputs and capture its
outputs. The port registers must lie within the sign-off port-skew window, and
the design holds them within 30 ps of the mean arrival (the tighter of the two
ASAP7 figures, 5% of the period or 30 ps). ``pclk`` drives only the APB front
end, next to the west pins. SLVT cells are at most 28% of all cells, and A0
uses well under that, since the B0 ECO may swap cells to SLVT.

Test
----

The scan flops are stitched into 16 chains, whose lengths are within 10% of
each other and whose ends lie on the west edge. A lockup latch is placed wherever a
chain passes from one clock domain to the other, and no chain ends on the
first stage of a synchronizer. Scan shift is simulated through every chain,
and a four-state simulation shows no control output unknown after reset.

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
touch at most 5% of the cells (2,500 at 50,000). Each round is a script on the
routed database, is proved equivalent to A0, and is signed off again with the
same limits, a frozen table, a period goal of 943 ps and a receive goal of
271 Gb/s. Each round records its WNS, TNS and cells touched.
