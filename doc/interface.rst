Interface
=========

``foe`` has four AXI4-Stream interfaces, an APB slave and the scan ports. The
MAC streams are on the south edge, the host DMA streams on the north edge, and
APB, clocks, resets and scan on the west edge. Every port is registered inside
the block, so every input is sampled by a flop and every output comes from a
flop, except that the stream handshake outputs are also forced low by the core
reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``mac_rx_tdata``
     - in
     - 256
     - received frame data
   * - ``mac_rx_tkeep``
     - in
     - 32
     - byte enables
   * - ``mac_rx_tlast``
     - in
     - 1
     - last beat of a frame
   * - ``mac_rx_tuser``
     - in
     - 1
     - frame error (bad FCS or other MAC error), sampled on the last beat
   * - ``mac_rx_tvalid``
     - in
     - 1
     -
   * - ``mac_rx_tready``
     - out
     - 1
     -
   * - ``mac_tx_tdata``
     - out
     - 256
     - transmitted frame data
   * - ``mac_tx_tkeep``
     - out
     - 32
     - byte enables
   * - ``mac_tx_tlast``
     - out
     - 1
     - last beat of a frame
   * - ``mac_tx_tvalid``
     - out
     - 1
     -
   * - ``mac_tx_tready``
     - in
     - 1
     -
   * - ``dma_rx_tdata``
     - out
     - 256
     - delivered data
   * - ``dma_rx_tkeep``
     - out
     - 32
     - byte enables
   * - ``dma_rx_tlast``
     - out
     - 1
     - last beat of a delivery
   * - ``dma_rx_tuser``
     - out
     - 128
     - completion descriptor, valid on the last beat
   * - ``dma_rx_tvalid``
     - out
     - 1
     -
   * - ``dma_rx_tready``
     - in
     - 1
     -
   * - ``dma_tx_tdata``
     - in
     - 256
     - datagram data
   * - ``dma_tx_tkeep``
     - in
     - 32
     - byte enables
   * - ``dma_tx_tlast``
     - in
     - 1
     - last beat of a datagram
   * - ``dma_tx_tuser``
     - in
     - 96
     - transmit descriptor, sampled on the first beat of a datagram
   * - ``dma_tx_tvalid``
     - in
     - 1
     -
   * - ``dma_tx_tready``
     - out
     - 1
     -
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_psel``
     - in
     - 1
     -
   * - ``apb_penable``
     - in
     - 1
     -
   * - ``apb_pwrite``
     - in
     - 1
     -
   * - ``apb_pwdata``
     - in
     - 32
     -
   * - ``apb_prdata``
     - out
     - 32
     -
   * - ``apb_pready``
     - out
     - 1
     -
   * - ``apb_pslverr``
     - out
     - 1
     -
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in mission mode
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in mission mode
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

AXI4-Stream rules
-----------------

The four streams follow AXI4-Stream with the following rules.

* Byte i of a beat is ``tdata[8i+7:8i]``, and byte 0 is the first on the wire.
  Every frame, delivery and datagram starts at byte 0 of its first beat.
* ``tkeep`` is all ones on every beat but the last, and on the last beat it
  is a nonzero run of ones starting at bit 0. The block checks this on
  ``mac_rx`` and meets it on ``mac_tx`` and ``dma_rx``. The host must meet it on
  ``dma_tx``, where the block takes 32 bytes from every beat before the last.
* Once the block raises ``tvalid`` it holds the beat until ``tready``, except
  in a core reset, which drops the beat (see Resets).
* ``mac_rx_tready``, ``dma_tx_tready``, ``dma_rx_tvalid`` and ``mac_tx_tvalid``
  are low from the assertion of ``rst_n``, without a clock edge, until the
  internal reset is released. ``mac_rx_tready`` rises in the first cycle after
  the release, and the other three stay low at least that cycle.
* ``mac_rx_tready`` is otherwise low for about one cycle when a frame of one
  beat follows directly on the last beat of another frame, and during the 256
  cycles after a core reset while the flow table clears its entries. It is
  also low while the flow table holds a request back because the job queue
  lacks room for the jobs of the slots in flight, which takes host
  back-pressure on ``dma_rx`` or input above the 200 Gb/s line rate. Where a
  frame finds no room for its jobs at its first beat, it is dropped whole
  (``RX_DROP_NO_BUFFER``) unless the host has held ``dma_rx`` back since the
  job queue was last empty, and only then does the MAC wait. The queue holds
  the jobs of about 190 minimum frames of one job row each, more than the 183
  that arrive at the line rate while a 16 KB piece is delivered at 980 ps.
  Longer deliveries and jobs of two rows (reassembled or partial deliveries
  and timeouts) can leave frames without room.
* ``mac_rx_tready`` is also low while the input runs above the 200 Gb/s line
  rate and queued deliveries hold the buffer down to 32 free granules, until
  the walk has returned granules or the queue is empty. The line rate is
  measured at 24.5 bytes a cycle (the line at 980 ps), with 24 bytes of
  preamble, gap and FCS a frame and a burst allowance of 2 KB. Runs of three
  or more gap-filling minimum fragments at one beat per cycle reach this, and
  are held back instead of being dropped. Otherwise a full buffer never lowers
  ``mac_rx_tready``, and frames are dropped or datagrams delivered in pieces
  instead.
* ``dma_tx_tready`` is low while the segmenter cannot take data, which
  includes fragment header insertion, back-pressure on ``mac_tx`` and a
  datagram waiting for its template to become valid.

Receive
-------

Frame checks
~~~~~~~~~~~~

A frame is dropped as malformed (``RX_DROP_MALFORMED``) when any of the
following holds.

* ``mac_rx_tuser`` is set on its last beat.
* ``tkeep`` breaks the rule above.
* It is shorter than 60 bytes or longer than 1518 bytes.
* It is IPv4 and the header fails any of these checks: version 4, IHL at
  least 5, header checksum correct (the ones' complement sum of the header's
  16-bit words, checksum field included, is 0xFFFF), total length at least
  IHL x 4, total length within the bytes after the Ethernet header, fragment
  offset x 8 plus payload at most 65,535.
* It is an IPv4 fragment with MF set whose payload is zero or not a multiple
  of 8, or a fragment with a nonzero offset and no payload.

The Ethernet type is at bytes 12 and 13. A type of 0x8100 marks one VLAN tag,
and the type is then at bytes 16 and 17. A frame is IPv4 when that type is
0x0800. The payload of an IPv4 frame is its total length less IHL x 4, and
bytes beyond the Ethernet header plus the total length (Ethernet padding) are
neither stored nor delivered.

Classification
~~~~~~~~~~~~~~

Frames that pass the checks are classified by RFC 791. Every IPv4 protocol is
reassembled, not UDP alone.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Frame
     - MF
     - Offset
     - Handling
   * - not IPv4
     - any
     - any
     - delivered unchanged, status 2
   * - unfragmented IPv4
     - 0
     - 0
     - delivered unchanged up to its total length, status 1
   * - first fragment
     - 1
     - 0
     - reassembled
   * - middle fragment
     - 1
     - nonzero
     - reassembled
   * - last fragment
     - 0
     - nonzero
     - reassembled

A datagram is identified by its 88-bit key, which holds the source address in
bits [87:56], the destination address in bits [55:24], the identification in
bits [23:8] and the protocol in bits [7:0]. The block holds at most 512
datagrams in two ways of 256 entries. Key byte i (bits [8i+7:8i], i from 0 to
10) gives the two candidate sets of the key.

* The way 0 set is the XOR of the 11 key bytes.
* The way 1 set is the XOR of the 11 key bytes after byte i is rotated left by
  i mod 8 bits.

A fragment belongs to the datagram whose entry at one of these two places holds
its key and has not expired. Otherwise it starts a new datagram, which takes
the way 0 entry if that entry is free, else the way 1 entry if that one is
free, and else is dropped as no entry. An entry is taken from the first
fragment of its datagram until the datagram completes or times out. An expired
entry stays taken until the datagram is timed out (Timeout). The flow index {way, set} of the entry is reported in the descriptor
of every delivery of the datagram.

Fragment outcomes
~~~~~~~~~~~~~~~~~

Each fragment is compared with the data its datagram already holds. The next
offset is the end of the datagram's in-order data (0 for a new datagram). The
contexts are the out-of-order runs, of which the block holds
``REORDER_CONTEXTS`` (8 in this block, the RTL accepts 8 to 16)
for all datagrams together.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - offset equals the next offset, no overlap with a context
     - appended in order, then any context that starts at the new next offset
       is joined to it
   * - offset beyond the next offset, adjacent to a context, no overlap
     - joined to that context (to both, if it fills the gap between two)
   * - offset beyond the next offset, not adjacent, a context free
     - placed in a new context
   * - offset below the next offset, any byte overlapping held data, data
       beyond the start of a held last fragment, or a last fragment (MF 0)
       while held data ends beyond its start
     - dropped, ``RX_DROP_DUPLICATE``
   * - out of order and no free context, or contexts would hold more than 128
       granules, or fewer than 24 granules are free with the fragment's own
       already taken (the datagram's entry is still opened or its timer
       restarted)
     - dropped, ``RX_DROP_NO_CONTEXT``
   * - a new datagram whose two candidate entries are both taken, or a
       fragment whose key an expired datagram still holds
     - dropped, ``RX_DROP_NO_ENTRY``
   * - no free granule while the frame is written, or no job rows for it at
       its first beat (any frame, see AXI4-Stream rules)
     - dropped, ``RX_DROP_NO_BUFFER``

A granule holds 128 bytes and the buffer has 256 of them. A frame of n bytes
takes ceil(n / 128) granules. A dropped frame is not delivered, and its
granules return to the free ring. A frame that is malformed counts as
malformed even if it also ran out of granules. Every frame counts once in
``RX_FRAMES`` and at most once in one drop counter.

A datagram that loses a fragment cannot complete. Its in-order data is
delivered by the 16 KB or pressure rules or at its timeout, and data held
beyond the gap is released at the timeout without delivery.

Deliveries
~~~~~~~~~~

A datagram's in-order data is delivered when the first of these conditions
is met after an append, tested in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Status
     - Name
     - Condition and result
   * - 0
     - complete
     - the in-order data now ends with the last fragment. All of it is
       delivered and the datagram is closed.
   * - 3
     - partial, 16 KB
     - at least 16,384 payload bytes are pending. All of them are delivered and
       the datagram stays open.
   * - 4
     - partial, pressure
     - fewer than 24 granules are free, the fragment's own granules already taken. All pending bytes are
       delivered and the datagram stays open.
   * - 5
     - timed out
     - the datagram expires. Pending bytes, if any, are delivered. The
       datagram is closed and its contexts are released. ``RX_TIMEOUTS``
       counts every expiry, with or without a delivery.
   * - 1
     - unfragmented
     - an unfragmented IPv4 frame, delivered as received
   * - 2
     - non-IPv4
     - a frame that is not IPv4, delivered as received

A delivery of status 0, 3, 4 or 5 is one IPv4 packet. It begins with the
Ethernet and IPv4 headers of the fragment at its first payload byte, options
included, followed by its payload bytes in offset order. In that header the
total length is IHL x 4 plus the payload bytes, the fragment offset is the
delivery's payload offset divided by 8, MF is 0 for status 0 and 1 otherwise,
and the header checksum is correct. Every other header bit is as received. A
datagram delivered whole therefore has MF 0 and offset 0, and each piece of a
datagram delivered in several pieces is a valid IPv4 fragment of it.

Deliveries leave in the order of the events that caused them (frame arrival,
append or expiry), and every delivery is one AXI4-Stream packet on
``dma_rx``.

Completion descriptor
~~~~~~~~~~~~~~~~~~~~~

``dma_rx_tuser`` holds the descriptor on the last beat of every delivery. On
other beats its value is not specified.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [15:0]
     - length, the bytes of the delivery (headers and payload), equal to the
       sum of ``tkeep`` over its beats
   * - [18:16]
     - status (table above)
   * - [31:19]
     - 0
   * - [47:32]
     - byte offset of the delivery's payload in the datagram. It is 0 for
       status 1 and 2 and for a datagram delivered whole, and it is nonzero
       for a status 0 delivery that ends a datagram delivered in pieces.
   * - [56:48]
     - flow index, way in bit 56 and set in bits [55:48] (0 for status 1
       and 2)
   * - [63:57]
     - 0
   * - [79:64]
     - payload sum (0 for status 2)
   * - [95:80]
     - IPv4 identification (0 for status 2)
   * - [127:96]
     - 0

The 16-bit fields are numbers, and in the headers their high byte comes first
(network order).

The payload sum is the 16-bit ones' complement sum, with end-around carry and
not inverted, of the delivery's IPv4 payload taken as big-endian 16-bit words
from its first payload byte. An odd last byte is the high byte of a word whose
low byte is 0. The sum is 0x0000 only when every word is zero.

Timeout
~~~~~~~

The coarse time advances once every ``TIMER_TICK`` core cycles. A datagram
expires when the time has advanced by ``TIMEOUT`` ticks, modulo 512, since the
last fragment that reached it, which is between (TIMEOUT - 1) x TIMER_TICK + 1
and TIMEOUT x TIMER_TICK cycles after that fragment. Its timeout is handled
within 512 cycles of expiry when no frames arrive, and within 1,280 cycles at
any input up to the 200 Gb/s line rate while deliveries do not wait in the job
queue. Waiting deliveries delay it further (Specification, Timeout). A
fragment whose key an expired datagram still holds is dropped as no entry
until that datagram is timed out.

Transmit
--------

Descriptor
~~~~~~~~~~

The host sends each datagram as one AXI4-Stream packet on ``dma_tx``, holding
only the UDP data bytes, with this descriptor on ``dma_tx_tuser`` in its first
beat.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [5:0]
     - template index
   * - [7:6]
     - 0
   * - [23:8]
     - datagram length, UDP data bytes (limits under Rejection)
   * - [39:24]
     - MSS, IPv4 payload bytes per fragment, UDP header included in the first
       fragment, a multiple of 8 and at least 16
   * - [55:40]
     - IPv4 identification
   * - [71:56]
     - UDP checksum, placed as given
   * - [95:72]
     - 0

The 16-bit fields are numbers, and in the headers their high byte comes first
(network order).

Templates
~~~~~~~~~

A template is 64 bytes in wire order: an Ethernet header (14 bytes, or 18 with
one 0x8100 tag at bytes 12 and 13), an IPv4 header of IHL x 4 bytes and a
UDP header of 8 bytes. Its header length is H = L2 + IHL x 4 + 8.
The template's IPv4 header checksum field is not used, because the block
computes each frame's checksum from the header as sent. A datagram waits, with
``dma_tx_tready`` low once two beats from its first beat on have been taken
(behind a 1-beat datagram, the second is the next datagram's first beat),
until its template's valid bit is set, and then reads the template once, so
all its frames use the same copy.

Rejection
~~~~~~~~~

A datagram whose length is 0 or above 65,507, or whose MSS is below 16 or not a
multiple of 8, is rejected at once, whether its template is valid or not. Once
its template is valid, it is also rejected when any of the following holds.

* The template's IHL is below 5.
* The length is above 65,535 - IHL x 4 - 8.
* The largest frame, L2 + IHL x 4 + MSS, exceeds 1518 bytes.
* The template's header length H exceeds 64 bytes.

A rejected datagram's data is taken up to its ``tlast`` and discarded, no frame
is sent, and ``TX_REJECTED`` counts it. It counts in neither ``TX_DATAGRAMS``
nor ``TX_LENGTH_ERRORS``.

Frames
~~~~~~

A datagram whose length plus 8 is at most the MSS is sent as one unfragmented
frame. Otherwise the first fragment carries the UDP header and MSS - 8 data
bytes, each later fragment MSS data bytes and the last the remainder, and
fragment k (k >= 1) has offset k x MSS / 8. The frames of a datagram are sent
in offset order, and datagrams in the order of their descriptors.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Field
     - Value in every frame
   * - Ethernet header, IPv4 fields not listed here, options
     - from the template
   * - IPv4 total length
     - IHL x 4 plus the frame's IPv4 payload
   * - IPv4 identification
     - from the descriptor
   * - IPv4 flags
     - reserved 0, DF 0, MF 1 on every fragment but the last, MF 0 on the last
       and on an unfragmented frame
   * - IPv4 fragment offset
     - as above, 0 for the first fragment
   * - IPv4 header checksum
     - correct for the header as sent
   * - UDP header (first fragment and unfragmented frame only)
     - ports from the template, length 8 plus the datagram length, checksum
       from the descriptor

A frame is L2 + IHL x 4 + its IPv4 payload bytes long. The block adds no
Ethernet padding and no FCS.

Length mismatch
~~~~~~~~~~~~~~~

If ``tlast`` comes before the descriptor's length is reached, the missing
bytes are sent as zeros. If more bytes come, the excess up to ``tlast`` is
discarded. Either way the datagram is sent with the descriptor's length and
counts once in ``TX_LENGTH_ERRORS`` as well as in ``TX_DATAGRAMS``.

Registers
---------

The APB slave follows APB3 with wait states. ``apb_pready`` is high for one
``pclk`` cycle at the end of each access, and ``apb_pslverr`` is valid with it.
Accesses are carried out in the core domain one at a time, in order. Registers
are 32 bits wide, writes replace the whole register, unused bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x464F_0100
     - block identification
   * - 0x004
     - ``TIMER_TICK``
     - RW [15:0]
     - 1024
     - core cycles per timer tick. Values below 64 act as 64. Reads return the
       value written.
   * - 0x008
     - ``TIMEOUT``
     - RW [7:0]
     - 200
     - timeout in ticks. 0 acts as 1. Reads return the value written.
   * - 0x00C
     - ``TEMPLATE_VALID_LO``
     - RW
     - 0
     - valid bits of templates 0 to 31, bit i for template i
   * - 0x010
     - ``TEMPLATE_VALID_HI``
     - RW
     - 0
     - valid bits of templates 32 to 63, bit i for template 32 + i
   * - 0x014
     - ``TEMPLATE_CONTROL``
     - RW
     - 0
     - write: [5:0] index, [8] commit the staging buffer to the template,
       [9] load the template into the staging buffer. With both set only the
       commit is done. Read: [5:0] index last written, [31] busy.
   * - 0x018
     - ``FREE_GRANULES``
     - RO
     - 256
     - free granules (0 to 256)
   * - 0x01C
     - ``CONTEXTS_IN_USE``
     - RO
     - 0
     - reorder contexts in use
   * - 0x040 to 0x07C
     - ``TEMPLATE_DATA0`` to ``15``
     - RW
     - 0
     - staging buffer. Word w holds template bytes 4w to 4w + 3, byte 4w in
       bits [7:0].
   * - 0x100
     - ``RX_FRAMES``
     - counter
     - 0
     - frames taken from the MAC
   * - 0x104
     - ``RX_DELIVERIES``
     - counter
     - 0
     - deliveries to the host
   * - 0x108
     - ``RX_DROP_MALFORMED``
     - counter
     - 0
     - frames dropped as malformed or errored
   * - 0x10C
     - ``RX_DROP_NO_BUFFER``
     - counter
     - 0
     - frames dropped for lack of a free granule or of job rows
   * - 0x110
     - ``RX_DROP_NO_ENTRY``
     - counter
     - 0
     - fragments dropped for lack of an entry
   * - 0x114
     - ``RX_DROP_DUPLICATE``
     - counter
     - 0
     - duplicate or overlapping fragments
   * - 0x118
     - ``RX_DROP_NO_CONTEXT``
     - counter
     - 0
     - out-of-order fragments with no context, or over the cap
   * - 0x11C
     - ``RX_TIMEOUTS``
     - counter
     - 0
     - datagrams timed out
   * - 0x120
     - ``TX_DATAGRAMS``
     - counter
     - 0
     - datagrams sent
   * - 0x124
     - ``TX_FRAMES``
     - counter
     - 0
     - frames sent to the MAC
   * - 0x128
     - ``TX_REJECTED``
     - counter
     - 0
     - descriptors rejected
   * - 0x12C
     - ``TX_LENGTH_ERRORS``
     - counter
     - 0
     - datagrams sent whose data length differed from the descriptor

Counters are 32 bits and wrap. A write of any value clears a counter. An
access to any other address, or a write to a read-only register, completes with
``apb_pslverr`` set and read data 0, and has no effect.

Templates are written by filling the staging buffer and then writing
``TEMPLATE_CONTROL`` with the index and bit 8, which copies all 64 bytes into
the template in one core cycle. A read of a template writes the index with
bit 9 and then reads the staging buffer. Busy is 1 from the command until it
is done. A load waits only for the datagram that holds a template copy at the
time of the command, which keeps the copy until it starts its last frame, and
goes ahead of the template fetch of every later datagram. A staging or control write issued while busy is 1 is held (its access
completes later) and then carried out. When the block has been idle since
reset, ``FREE_GRANULES`` reads 256 and ``CONTEXTS_IN_USE`` reads 0, and both
return to those values once every datagram has been delivered or has timed
out.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Seen at the ports
   * - ``rst_n`` falls
     - The four stream handshake outputs fall at once. A beat that the block
       had taken, or was offering, is lost, and a delivery or frame in
       progress is cut without ``tlast``. The MAC and host DMA are reset with
       the core and discard the cut packets.
   * - core in reset
     - No stream transfer is taken or offered. An APB access that is pending
       or begins completes with ``apb_pslverr`` set and read data 0, and has no
       effect. The APB side acts on the reset at the third or fourth ``pclk``
       rising edge after ``rst_n`` falls, so an access that the core had
       already carried out can still complete normally before that, with the
       value that it read.
   * - ``rst_n`` rises
     - The internal reset is released on the second or third ``clk`` rising
       edge. The
       ``dma_tx_tready``, ``dma_rx_tvalid`` and ``mac_tx_tvalid`` stay low for
       at least the cycle after that, and ``mac_rx_tready`` rises in it.
       Every register, counter and queue is at its reset value, all templates
       are invalid (their contents are kept), and the first beat on each input
       stream is taken as the start of a frame or datagram.
   * - APB after ``rst_n`` rises
     - The APB side releases its copy of the core reset on the third, fourth
       or fifth ``pclk`` rising edge. An access that begins in the first two
       ``pclk`` cycles after ``rst_n`` rises completes with ``apb_pslverr``
       set, and one that begins five or more cycles later completes normally.
   * - ``presetn`` low
     - From the first ``pclk`` rising edge, ``apb_pready``, ``apb_pslverr``
       and ``apb_prdata`` are 0. An access in
       progress is abandoned. If it is a write, it is carried out once or not
       at all (the order against the reset is free) and never repeated.
       Configuration, counters and traffic are not affected.
   * - ``presetn`` rises
     - The APB front end leaves reset on the second or third ``pclk`` rising
       edge. An access that begins in the first cycle after ``presetn`` rises
       is held with ``apb_pready`` low until then, and completes normally.

With ``scan_mode`` at 1 (test only) each internal reset follows its port
directly. ``presetn`` low then holds the APB front end in reset at once, so
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` stay 0 and no access
completes until ``presetn`` rises. A core reset must then span a rising edge
of ``pclk``, as it does with the test clocks in phase. Otherwise the APB front
end misses it and answers no access until a core reset that does.

Concurrent requests
-------------------

Where two requests meet on one address or resource the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two fragments of one datagram, back to back at the minimum spacing of
       2 cycles
     - The second sees the first's update. Two in-order fragments are both
       appended, an in-order fragment and the one that fills its gap are
       joined, two adjacent out-of-order fragments share one context, and an
       identical second fragment is a duplicate.
   * - two first fragments of a new datagram, back to back
     - one entry is created, the second is a duplicate
   * - two datagrams parking out-of-order fragments back to back
     - each takes its own context
   * - a fragment reaching a datagram in the slot in which it expires
     - The slot order decides. A fragment handled before the expiry restarts
       the timer, one handled after it is dropped as no entry until the
       datagram is timed out.
   * - a template committed while a datagram is fetching it
     - The commit waits for the fetch, so the datagram uses the old or the new
       template as a whole. A datagram that fetched earlier keeps its copy for
       all its frames.
   * - a template valid bit cleared or set while datagrams use the template
     - A datagram that has fetched the template is not affected. A datagram
       whose template is invalid waits, and is sent once the bit is set. A bit
       set or cleared in the cycle in which a datagram tests it may be seen
       then or one cycle later.
   * - a read of ``TEMPLATE_DATA`` while a template load is busy
     - returns the staging word from before or after the load (order free).
       Software reads ``TEMPLATE_CONTROL`` until busy is 0 first.
   * - a counter read in the cycle of an event
     - returns the count with or without that event (order free). The event is
       never lost.
   * - a counter cleared in the cycle of an event
     - the event counts after the clear, so the counter reads 1
   * - ``FREE_GRANULES`` or ``CONTEXTS_IN_USE`` read while traffic runs
     - a value from a recent cycle (order free)
   * - ``TIMER_TICK`` or ``TIMEOUT`` written while datagrams are open
     - The new value applies from the next tick or comparison. Stamps are
       kept, so a smaller ``TIMEOUT`` can expire open datagrams at once.
   * - APB access during a core reset
     - completes with ``apb_pslverr`` set, read data 0, no effect (see Resets)
   * - APB reset during an access
     - the access is abandoned, a write takes effect once or not at all
   * - MAC and DMA streams during a core reset
     - handshakes forced low, packets in progress cut and discarded on both
       sides (see Resets)
