Verification
============

The block is verified by one self-checking testbench, ``tb/foe_tb.sv``, which
instantiates ``foe`` as ``dut`` with its default parameters and works only at
the ports described in :doc:`interface`. Its stimulus and expected results come
from a reference model of the interface, ``model/foe_ref.py``, through the
generator ``model/gen_cases.py``, which writes one case file per run into
``tests/cases/``. The files are generated and committed beside their generator.
They are regenerated with ``python3 model/gen_cases.py``, and with
``--contexts N`` when ``REORDER_CONTEXTS`` is not 8.

Testbench
---------

The testbench drives ``clk`` at the period given by ``+period_ns`` (0.980 ns by
default) and ``pclk`` at 10 ns, started 3.3 ns late so that the two clocks keep
no fixed phase. Both resets are asserted at the start. A sequencer reads the
commands of the run's case file in order. It queues frames for the MAC driver
and datagrams for the host driver, performs APB accesses, waits, applies
resets, and marks checkpoints. Four concurrent processes do the rest.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Process
     - Function
   * - MAC driver
     - offers queued frames on ``mac_rx`` back to back, with the idle cycles the
       case asks for, and holds every beat until ``mac_rx_tready``. It can set
       ``mac_rx_tuser``, break the ``tkeep`` rule or end a frame with an empty
       beat.
   * - host driver
     - offers queued datagrams on ``dma_tx`` with the descriptor on the first
       beat (and its complement on later beats), sending fewer or more data
       bytes than the descriptor's length where the case asks.
   * - host receiver
     - drives ``dma_rx_tready`` (always, never, or at random with a given
       probability), collects each delivery and checks it at its last beat.
   * - MAC receiver
     - drives ``mac_tx_tready`` in the same way, collects each frame and checks
       it.
   * - APB master
     - runs queued accesses in order with the expected response of each. It
       changes its outputs on the falling edge of ``pclk``, so that the block
       samples them half a cycle later.

Payload bytes are never stored in the case files. Byte i of a datagram or
frame body is a hash of a 32-bit seed and i, computed alike by the model and the
testbench, so each file holds only headers, seeds, offsets and lengths. A
frame that is dropped can be offered many times from one record. The 28
files hold about 8.4 MB.

Checker
-------

Each delivery on ``dma_rx`` is checked against its descriptor first. The
length field must equal the sum of ``tkeep``, and the reserved fields must be 0.
The status then selects one of two checks.

A delivery of status 1 or 2 is matched against the next frame that the model
expects to be delivered whole. Every byte must equal the received frame up to
its IPv4 total length (status 1) or its end (status 2), and the payload sum and
identification must match the frame. Frames that the model marks optional,
because a drop depends on timing, may be skipped.

A delivery of status 0, 3, 4 or 5 is checked by host-side reassembly, which
does not depend on where the block chose to cut the datagram. The checker finds
the datagram from the key in the delivered header and keeps the offset that the
datagram has reached. A key can name several datagrams in one run (a fragment
that arrives after its datagram closed, or an identification used again), and
of those already started the checker takes the oldest open one that has a
fragment at the delivery's offset and whose bytes match. The delivery must start exactly there, in its IPv4
offset field and in the descriptor, and its payload must equal the datagram's
bytes at that offset. Its header must equal, byte for byte, the Ethernet and
IPv4 headers of a fragment of that datagram that starts at that offset, except
for the total length, MF, offset and checksum, which must be rewritten and
valid. A piece that reaches the datagram's end must have status 0 and MF 0,
and any other piece must have MF 1. A status 3 piece must hold at least 16,384
payload bytes, and a status 4 or 5 piece fewer. Pieces of one datagram must
carry one flow index, and where the model knows which entry the datagram took
it must be exactly that way and set. The payload sum in the descriptor is compared with the
sum of the delivered payload, where 0x0000 and 0xFFFF are taken as equal.

The model records, for each datagram, how close every pressure or reserve
decision came to the 24-granule threshold with the block's buffer as the
model sees it. Where no decision is within the run's slack of the threshold,
the delivery points are fixed and the datagram is checked exactly: each piece
must have the offset, status and position in the delivery order that the model
gives. Otherwise status 4 pieces are allowed and only the reassembly rules
apply. Status 5 pieces are allowed only where the model times the datagram
out.

Deliveries must leave in the order of the frames that caused them. Every
delivery whose cause is known (status 1 and 2, completions, and exact pieces)
is checked against that order.

Each frame on ``mac_tx`` is compared byte for byte with the next frame the
model expects. The IPv4 checksum is checked for validity rather than value. Where
a template is rewritten during traffic, each datagram may use the old or the
new template, but all frames of one datagram must use the same one, and no
datagram may use the old template after one has used the new.

At each checkpoint the testbench requires that every frame expected whole has
been delivered, every datagram that the model completes by then is complete,
every exact piece due by then has arrived, and every expected ``mac_tx`` frame
has been sent. Register and counter reads are compared with the model's value,
with a range where the value depends on timing, or with the testbench's own
count of deliveries, received frames and sent frames.

The following rules are checked in every cycle of every run.

* ``tkeep`` on ``dma_rx`` and ``mac_tx`` is all ones on every beat but the last
  and a run of ones from bit 0 on the last.
* A beat on ``dma_rx`` or ``mac_tx`` does not change or disappear while its
  ``tready`` is low, outside a core reset.
* ``mac_rx_tready``, ``dma_tx_tready``, ``dma_rx_tvalid`` and ``mac_tx_tvalid``
  are low 10 ps after ``rst_n`` falls, while ``rst_n`` is low, and at the first
  two ``clk`` edges after it rises.
* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the first
  ``pclk`` edge of an APB reset, ``apb_pready`` is high only in an access
  phase, and ``apb_prdata`` is 0 whenever ``apb_pslverr`` is set.

Where a run marks a stall window, the host is ready throughout and
``mac_rx_tready`` may be low only within 3 cycles after a frame of one beat
was taken. Over the whole window it may be low for at most as many cycles as
one-beat frames were taken, since each costs the block one cycle. Where a run
marks a pace window, with the MAC ready throughout, each frame on ``mac_tx``
after the first of its datagram must begin exactly the given number of cycles
after the one before.

A core reset resets the testbench's neighbour models as the integration rule
requires. The drivers drop the frame and datagram in progress and their
queues, the receivers discard the cut delivery and frame, and every datagram
already started is abandoned, so a later delivery of it is an error. Traffic
queued during the reset is offered in the first cycle after ``rst_n`` rises.

A failed check prints ``BENCH FAIL`` with the reason and stops the run. A run
that completes every command prints ``BENCH PASS``. A watchdog stops a run
after 2,000,000 core cycles, and every wait has its own limit. The plusarg
``+trace`` also prints every delivery, APB access and core reset edge.

Runs
----

The bench of ``design.json`` holds twelve runs, the most that sign-off takes.
``apb_held``, ``rx_free_ring``, ``rx_line_rate_jobs``, ``rx_small_fragments``,
``rx_gap_fills``, ``rx_non_ipv4_jobs``, ``rx_job_handover``, ``rx_job_fence``,
``rx_fragment_frame_mix``, ``rx_line_rate_pairs``, ``rx_line_rate_pieces``,
``rx_reaper_room``, ``rx_reset_sweep``, ``rx_gap_fill_sixes`` and ``rx_way_ages`` are extra runs of the same testbench, listed in ``signoff/foe.toml`` and
``signoff/foe_lp.toml``. The sign-off coverage and mutants checks run them with
the twelve, but the bench check (``make bench``) and the checks of a release do
not.

The case file of ``rx_gap_fill_runs`` is generated with the others, but no
configuration lists its run, because it fails on the present design
(``signoff/pending``, review rows F3 and F11). ``make bench-misses`` runs it at 980 ps
and 943 ps with the testbench binary that ``make bench`` builds, prints each
verdict line, and fails while either run fails.

.. list-table::
   :header-rows: 1
   :widths: 14 32 30 24

   * - Run
     - Drives
     - Checks
     - Review findings
   * - ``workload``
     - a MAC beat and a host beat in every cycle for about 9,000 beats each:
       fragmented datagrams of 2 to 5 fragments (some swapped), unfragmented
       and non-IPv4 frames, VLAN tags, and transmit datagrams of up to 40 KB
     - every delivery and frame, no drop, counters, ``FIGURE rx_gbps``,
       ``FIGURE tx_gbps`` and ``FIGURE cycles``
     - R2, R12, R14, R17, R21, S4
   * - ``frames``
     - unfragmented frames of every length class, padding, zero payload,
       VLAN, IPv4 options, non-IPv4 types, every malformed case, errored and
       bad-``tkeep`` frames, one-beat runts, frames of 2,100 and 9,000 bytes
       (past the 64 beats that the parser counts), small fragmented datagrams
     - byte for byte delivery, delivery headers from the fragment at each
       piece's start, drop counters
     - R1
   * - ``min_frames``
     - back-to-back 60-byte fragments of one and two datagrams, gap fills,
       middle fragment last, two datagrams parking back to back, 2, 3 and
       4-beat fragments mixed, 400 back-to-back 60-byte frames, the
       counterexamples P1 to P3 of the pipeline model, 100 one-beat runts
       each right behind a frame and three back to back, with the block
       settling between these scenarios
     - exact pieces and order, ``mac_rx_tready`` never low during the 60-byte
       burst and low for one cycle per runt at most
     - R5, R6, R15, R21, S2
   * - ``reorder``
     - every reorder context taken by one datagram, a new datagram finding none,
       gap fills merging contexts one by one, a 32 KB datagram sent last
       fragment first, two datagrams parking back to back, a timeout that
       orphans three contexts of one datagram at once, the counterexamples
       M3, M5 and M6 of the message model and P4 to P6 of the pipeline model
     - contexts in use, drops at the context cap, free granules (each orphan
       released once), completion after retransmission
     - R3, R5, R6, R23, S2
   * - ``duplicates``
     - repeated, overlapping and bridging fragments in order and out of
       order, an in-order fragment overlapping a context (message model M1), a
       repeated last fragment, a repeated unfragmented frame, late fragments
       after completion
     - duplicate counter, exact pieces, timeout of the late fragments
     - none
   * - ``large``
     - 64 KB datagrams with fragments out of order around each 16 KB point,
       contexts near the cap with the buffer near full, the pressure, reserve,
       cap and 16 KB thresholds at exactly one granule or eight bytes either
       side, timeouts, the counterexamples M2, M4 and P7, datagrams whose
       keys place two in way 1 at sets that differ only in bit 6 and a third
       on two taken entries, in-order appends in way 1 that end at offsets with
       bit 5 of the 8-byte unit set, a way 1 datagram with 48 pending bytes
       timed out by the sweep, 320 open datagrams,
       and last two 64 KB datagrams interleaved at the line rate
     - exact pieces where fixed, reassembly otherwise, no drop under pressure,
       timeout bounds, at least 257 of the 320 datagrams complete, free
       granules back to 256, exact flow index, no-entry drops
     - R2, R4, R18, R20, S1
   * - ``backpressure``
     - a buffer filled while the host holds ``dma_rx_tready`` low, then 2 and
       3-beat frame phases and transmit traffic under random back-pressure on
       ``dma_rx`` and ``mac_tx``, then 300 two-beat and 300 three-beat
       unfragmented frames five times over at one beat per cycle with the host
       ready
     - no-buffer drops, reassembly of what was kept, free granules after the
       timeout, exact pieces and frames under back-pressure, and in the last
       section no drop and ``mac_rx_tready`` never low (it fails when every
       granule starts in bank 0)
     - R7, S4
   * - ``tx_corners``
     - every header length with its largest MSS and 8 more, MSS 16 to 128,
       lengths around one frame, the largest datagram and one byte over, with
       and without IPv4 options, a template longer than 64 bytes, short
       datagrams, early and late ``tlast``, a datagram waiting for its
       template, two long datagrams at MSS 16
     - every frame byte for byte, rejections, transmit counters, no frame
       before the template is valid, one 2-beat frame every 5 cycles at MSS
       16
     - R10, R11, R19, R24, S5, S6
   * - ``apb``
     - every register and field, read-only and unmapped addresses, ignored
       address bits, template staging, commit and read-back, counter clears,
       counters read during traffic, a template rewritten while datagrams use
       it, a template load issued during 40 back-to-back datagrams, 65,538
       runts that carry two counters past 16 bits, the smallest timer tick
     - read values, ``apb_pslverr``, old or new template per datagram, the
       loaded staging words, at most half the 40 datagrams sent when the load
       ends, timeout bounds
     - S6
   * - ``core_reset``
     - core resets in mid-traffic on all four streams, with host and MAC
       back-pressure, with parked contexts and with APB accesses in flight
       and during the reset, one while an access waits for the core side,
       stream beats in the first cycle after each release, and an APB access
       that begins as ``rst_n`` rises, so that its setup phase falls on the
       first ``pclk`` edge after the release
     - gated handshakes, ``apb_pslverr`` during and just after the reset,
       register reset values with no replayed write, traffic and counters
       after the release
     - R8, R9, S3
   * - ``apb_reset``
     - APB resets in mid-traffic, mid-read and mid-write, one while a staging
       write is held behind a template load, an access in the first cycle
       after each release, a 300 ps core reset pulse during an access, an APB
       reset with ``scan_mode`` at 1 and a read offered throughout
     - abandoned write taken once or not at all (also behind the load), no
       replayed write, configuration, counters and traffic untouched, no
       access completed in the scan-mode reset
     - R8, R22, S3
   * - ``apb_held``
     - a staging write and then a commit, each issued while a template load
       waits for a datagram that is held mid-frame by ``mac_tx_tready`` low,
       and each followed at once by reads of ``TEMPLATE_CONTROL``, an
       unmapped address and the staging buffer, then a datagram on the
       committed template
     - busy 0 and the index of the held write in the read after it, the
       loaded and the written staging words, ``apb_pslverr`` on the unmapped
       reads, the committed template in every frame, transmit counters
     - R26
   * - ``random +seed=1``
     - a random mix of every kind of frame, datagram order, transmit
       descriptor and ready pattern, with at most two datagrams open and the
       input spaced to half the line rate while the host holds off
     - all of the above
     - none
   * - ``rx_free_ring``
     - 3,000 unfragmented IPv4 frames of 0 to 1,480 payload bytes and
       non-IPv4 frames of 60 to 1,518 bytes, half back to back and half after
       0 to 19 idle cycles, in groups of 8 that each wait for
       ``FREE_GRANULES`` to read 128 to 255, with ``dma_rx_tready`` low at
       random in 20% to 60% of the cycles and one parked fragment holding a
       granule throughout
     - every frame delivered whole and in order, ``FREE_GRANULES`` within 0
       to 256 and ``RX_DROP_NO_BUFFER`` at 0 in reads during the traffic,
       counters, 256 free granules at the end
     - F1
   * - ``rx_line_rate_jobs``
     - 600 frames with the host ready from 400 cycles after reset, at 94% of
       the 200 Gb/s line rate (98% at 943 ps): every eighth frame the next
       1,480-byte fragment of a 65,000-byte and then a 45,880-byte datagram
       (48 beats, then 16 idle cycles), the others 60-byte unfragmented
       frames (2 beats, then 2 idle cycles), about 40 delivery jobs behind
       each 16 KB delivery. Then a 16 KB delivery of 557 beats with 200
       60-byte frames behind it at the full line rate of 980 ps (one every
       3.43 cycles), up to 175 queued jobs during that delivery.
     - ``mac_rx_tready`` never low, exact pieces at each 16 KB point and at
       completion, every frame delivered, no drop
     - F2
   * - ``rx_small_fragments``
     - 4,006 back-to-back 60-byte fragments (16 payload bytes, 2 beats, one
       granule each) of 155 datagrams of 10 to 40 fragments in order, with
       the host ready, from 400 cycles after reset
     - ``mac_rx_tready`` never low, every datagram complete in order, no
       drop, 256 free granules at the end
     - F3
   * - ``rx_gap_fills``
     - 4,000 back-to-back 60-byte fragments of 163 datagrams (10 to 40
       fragments) in groups of two or four with the odd ones first, so every
       even fragment fills a gap with two link writes and up to two fills
       follow each other; then 12 datagrams with 8 back-to-back fills, each
       followed by three unfragmented frames of 5 to 14 beats, which take the
       link-write queue to 7
     - ``mac_rx_tready`` never low in the first part, every datagram
       complete in order, no drop, 256 free granules at the end
     - F3
   * - ``rx_non_ipv4_jobs``
     - a 16 KB delivery of 557 beats with 200 60-byte non-IPv4 frames behind
       it at the full line rate of 980 ps (one every 3.43 cycles), about 165
       queued jobs during that delivery, which fit the 192 rows of the free
       ring only at one row a job
     - ``mac_rx_tready`` never low, exact pieces at each 16 KB point and at
       completion, every frame delivered, no drop
     - F2
   * - ``rx_job_handover``
     - 7,500 60-byte frames, unfragmented IPv4 or non-IPv4 at random, in
       five sections of 1,500 with up to 3 idle cycles between frames and
       ``dma_rx_tready`` low at random in 12% to 38% of the cycles, so that
       the job queue's readout side fills and its spilled rows drain again
       while frames arrive. At 980 ps a job is left on the push side three
       times as the last spilled row lands, and the next frame's job is
       pushed in the cycle that it moves across (none at 943 ps).
     - every frame delivered whole and in order, counters, 256 free granules
       at the end
     - F2
   * - ``rx_job_fence``
     - 960 60-byte frames with the host ready, from 400 cycles after reset,
       in three sections of 16 datagrams of 10, 16 and 24 fragments of 16
       payload bytes, with adjacent fragments swapped so that every second
       fragment fills a gap with two link writes. The frames of a datagram
       follow back to back, and one idle cycle comes before each datagram.
       Three short deliveries sit at the same place in every datagram (61
       unfragmented IPv4 and 67 non-IPv4 frames in all, and in the last
       section a complete datagram of two fragments between two of them).
       They wait behind the walk of the datagram before while the gap fills
       of the next one bring younger link writes. A job gate that also waits
       for those writes stalls ``mac_rx`` within the first six datagrams of
       each section.
     - ``mac_rx_tready`` never low, every frame delivered whole, every
       datagram complete in order, no drop, 256 free granules at the end
     - F3
   * - ``rx_fragment_frame_mix``
     - 4,025 back-to-back 60-byte frames with the host ready, from 400 cycles
       after reset, in two parts of about 2,000: fragments of 16 payload
       bytes (2 beats, one granule) of 112 datagrams of 10 to 40 fragments,
       and 1,198 unfragmented IPv4 frames in about 30% of the places. The
       first part sends each datagram in order, and the second swaps adjacent
       fragments, so every second fragment fills a gap.
     - ``mac_rx_tready`` never low in either part, every frame delivered
       whole, every datagram complete, all in order, no drop, 256 free
       granules at the end
     - F3
   * - ``rx_line_rate_pairs``
     - 912 frames at exactly 200 Gb/s for 980 ps (about 208 Gb/s at 943 ps),
       host ready, from 400 cycles after reset: the 44 fragments of a
       65,000-byte datagram in 1,480-byte frames, each followed by 4
       datagrams of two 16-byte fragments in 60-byte frames, a quarter of
       them last fragment first, and the 12th, 24th and 36th, which each
       start a 16 KB piece, by 90. Each pair is a two-row delivery, so the
       job rows fill behind each piece while fragment slots come every 3.43
       cycles.
     - ``mac_rx_tready`` never low, every datagram complete and exact, no
       drop
     - F2
   * - ``rx_line_rate_pieces``
     - 1,092 frames at the same rate: eleven 1,480-byte fragments of a
       65,000-byte datagram and the first fragments of 90 datagrams of
       twelve 16-byte fragments, each in a table set of its own, then the
       12th 1,480-byte fragment, which starts a 16 KB piece, and the other
       fragments of the 90 in rounds. Fewer than 24 granules are free
       during the piece, so each small fragment is delivered alone for
       buffer pressure, a two-row job for one frame.
     - ``mac_rx_tready`` never low. The 16 KB piece is exact, and every
       delivery of the 90 is checked, while which of their frames are
       dropped is left free. After a flush, the drop and timeout counters
       within their ranges, 256 free granules and no context in use
     - F2
   * - ``rx_reaper_room``
     - with ``TIMER_TICK`` 64 and ``TIMEOUT`` 2 written before the table is
       clear, a flow with a chain and all 8 reorder contexts expires behind
       minimum frames that take every slot. Ten windows follow, each of
       three idle slots and minimum frames, with the host held off from
       shortly before the first, and from the second window on a probe of
       the expired flow's key whose second and fourth fragments come first.
     - every delivery checked byte for byte. Probes before the sweep reaches
       the flow are dropped as no entry (counted within a range), later ones
       must find two contexts freed by the reaper, and at least 3 complete.
       After a flush, the counters, 256 free granules and no context in use
     - F8, F9
   * - ``rx_gap_fill_runs``
     - 3,003 back-to-back 60-byte fragments of 247 datagrams of 8 to 16
       fragments with the host ready, from 400 cycles after reset. Each
       datagram is sent as its odd fragments, which take up to all 8 reorder
       contexts, and then its even ones. Each even fragment after the first
       fills the gap between the chain and the next context with two link
       writes, so 3 to 7 such fills follow each other.
     - ``mac_rx_tready`` never low, every datagram complete in order, no
       drop, 256 free granules at the end. It fails at the first cycle in
       which the input is held back (``signoff/pending``).
     - F3, F11
   * - ``rx_reset_sweep``
     - 34 rounds, each with ``TIMER_TICK`` 64 and ``TIMEOUT`` 2 written, of
       120 back-to-back first fragments of 16 payload bytes (60-byte frames),
       each of a datagram with its own addresses. 60 to 700 cycles after the
       last frame, in steps of 40, a core reset pulse of 183 ps falls
       between two clock edges, or one of 652 ps across an edge, while the
       sweep times the entries out.
     - no delivery within 1,500 cycles after the pulse, 256 free granules,
       no context in use and every counter at 0 after each pulse
     - F10
   * - ``rx_gap_fill_sixes``
     - 4,002 back-to-back 60-byte fragments of 161 datagrams of 12 to 36
       fragments, each with its own addresses, host ready, from 400 cycles
       after reset. Each group of six fragments is sent as 1, 3, 5, 0, 2
       and 4, so three gap fills follow each other at one beat per cycle.
     - every frame taken within the cycles of 94% of the bus rate (246 Gb/s
       at 980 ps, 256 Gb/s at 943 ps), every datagram complete in order, no
       drop, 256 free granules at the end
     - F11
   * - ``rx_way_ages``
     - with ``TIMER_TICK`` 64 and ``TIMEOUT`` 80 (expiry 5,057 to 5,120
       cycles after the last fragment), in three table sets, two datagrams
       of 48 bytes whose keys select the same set in way 0, the second also
       in way 1, so that one entry of each way shares the set index that a
       sweep reads. The way-0 datagram's first fragment comes 3,200 cycles
       before the way-1 datagram's, whose second fragment comes after the
       first checkpoint, more than 6,100 cycles after the way-0 fragment.
       Then a datagram of ten fragments in way 0 gets a fragment every 1,500
       cycles while the way-1 datagram of the same set gets none for more
       than 7,500 cycles, after which its second fragment comes. A flush
       follows each set.
     - the way-0 entry alone is timed out with its piece (status 5) before
       the first checkpoint and the way-1 datagram completes, and the way-1
       entry alone is timed out before the second, its late fragment starting
       a new entry in way 1 and the way-0 datagram completing. Every piece
       exact, with its flow index, and the counters after each timeout.
     - none

Coverage
--------

Line and branch coverage is measured over the 27 runs together with
``signoff run signoff/foe.toml --only coverage``, which counts every line and
both arms of every ``if`` and ``?:`` and every case item of the RTL. The six
places below cannot be reached from any input and are excluded in
``signoff/foe.toml``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Module
     - Point
     - Reason
   * - ``foe_flow_table``
     - ``timer_tick`` below 64
     - ``foe_apb_regs`` already passes a ``TIMER_TICK`` below 64 on as 64
   * - ``foe_flow_table``
     - ``timeout`` of 0
     - ``foe_apb_regs`` already passes a ``TIMEOUT`` of 0 on as 1
   * - ``foe_readout``
     - carry of the header adjustment sum
     - a delivery holds fewer than 32,768 payload bytes, and MF with the
       offset in 8-byte units adds at most 16,383, so the sum stays below
       65,536
   * - ``foe_segmenter``
     - default arm of the setup state machine
     - 9 of its 16 codes are used and no transition leads to the others
   * - ``foe_segmenter``
     - generator waiting for the checksum base
     - the generator reaches its checksum step three cycles after
       ``SETUP_START``, when the setup has left ``SETUP_SUM2``, and the next
       datagram reaches ``SETUP_START`` only after the last header beat of
       the previous one, when the generator is idle
   * - ``foe_segmenter``
     - no header bytes in the second beat of a frame
     - a template with IHL below 5 is rejected, so every frame header is at
       least 34 bytes long

With these places excluded, ``signoff run signoff/foe.toml --only
lock,design,bench,coverage`` reports 100% of the lines (2,213) and of the
branches (982), and 99.9% of the lines and 99.6% of the branches for the
twelve runs of ``design.json`` alone (``make function`` at commit a796b67).

Mutants
-------

``signoff run signoff/foe.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and a mutant is caught when a run fails
or hangs.

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 24 16

   * - Draw
     - Caught
     - Proved equivalent, replaced
     - Set aside by rule, replaced
     - Survived
   * - all modules
     - 30 of 30
     - 0
     - 0
     - 0
   * - control logic
     - 20 of 20
     - 0
     - 0
     - 0

The figures are those of ``signoff run signoff/foe.toml --only
lock,design,bench,coverage,mutants`` (``make function``) at commit a796b67,
whose draw is that of commit 041f0b6.
Five mutants are caught only by extra runs, so at a release, where only the
runs of ``design.json`` count, 27 of 30 and 18 of 20 are caught, against the
bars of 26 and 14. In the reaper's room count, a request in F4 that counts 3
jobs instead of 1 holds orphaned contexts back, which only
``rx_reaper_room`` shows: a probe of the expired flow's key finds no
context, and the next probe completes the chain with its own bytes. The same
count with a sweep at 0 jobs instead of 2 was drawn earlier and survived
about 160 inputs tried for it, none of which took the push side past its 6
places, because a sweep leaves 2 places free and a reaper job never enters
beside F7's second job. Two job queue mutants are caught only by extra runs.
With ``job.status == STATUS_NON_IPV4`` stuck at 1 a non-IPv4
job takes two macro rows instead of one, which shows only when non-IPv4
frames fill the rows behind a long delivery (``rx_non_ipv4_jobs``). With
``back_count == 0`` stuck at 1 in ``quiet`` a job is lost when it is pushed
in the cycle that a job waiting on the push side moves across
(``rx_job_handover``). That run reaches the case three times at 980 ps and
not at all at 943 ps, so the catch rests on the cycle alignment of random
traffic. The fence mutant of the job gate, which loads the count of older
link writes in every cycle that is not a fence, holds a job behind younger
writes too. It costs only throughput, and ``rx_job_fence`` catches it by a
stall of ``mac_rx`` at 980 ps and 943 ps, in a stream that sits close to the
design's own limit (two idle cycles before each datagram let the mutant pass).
In this draw the fence mutant is caught by ``rx_fragment_frame_mix`` first.
An earlier draw left a survivor in the segmenter's ``tpl_read_busy``, argued
below.

A one-line fault outside the draw is caught only by ``rx_way_ages``: way 1's
entry of the flow table judged by way 0's age (``f4_age1`` taken from
``f3_age[0]`` in ``foe_flow_table``). It passes the other 26 runs at 980 ps
and 943 ps, because none of them holds entries of different ages in the two
ways of one set while a sweep or a request reads that set. ``rx_way_ages``
fails on it at both periods with the younger way-1 datagram timed out together
with the way-0 entry (a status 5 piece where the complete datagram is due). A
copy of its case that holds only its second half fails on it too, at the first
checkpoint, where the way-1 entry that is due to be timed out still stands.
The mirror of that fault, way 0's entry judged by way 1's age (``f4_age0``
taken from ``f3_age[1]``), fails ``rx_way_ages`` at its first checkpoint, with
the older way-0 entry not timed out, and also fails ``reorder``, ``large`` and
``rx_reaper_room``, at both periods. Each fault was run as a copy of the RTL of
commit a796b67 with a testbench binary built from that copy.

The reaper mutant that releases an orphan context
twice when several are orphaned at once is caught by the three-context timeout
of ``reorder``. The parser mutant that keeps ``mac_rx_tready`` low for a second
cycle after each one-beat frame is caught by the stall window with runts in
``min_frames``.

The mutant that inverts the ``answer`` register of ``foe_apb_regs`` keeps
``access_done`` high in nearly every cycle, so the bridge acknowledges an
access in the cycle in which it starts and reloads ``response_rdata`` and
``response_error`` until the ``pclk`` side samples them. With ``pclk`` at 10 ns
and ``clk`` at 980 ps the read value is there more than ten core cycles before
that sample, and every ordinary access returns the right data and
``apb_pslverr``. A run with ``clk`` much slower than ``pclk`` would show the
stale values, but the specification gives only these two periods, and no run
leaves them. The mutant is seen where an access waits in the core domain. A
staging or control write held behind a template load completes at once, and
the next access replaces it before it is carried out. In ``apb_held`` the load
waits for a datagram that the MAC holds mid-frame, and the read of
``TEMPLATE_CONTROL`` after the held write returns busy 1 instead of 0 (after
the held commit, also the load's index instead of the commit's). Either half
of the run fails on the mutant alone. At a release, where only the runs of
``design.json`` count, this mutant and the ``quiet`` mutant of the job queue
stand as survivors and the control draw is 18 of 20.

The segmenter mutant holds the term ``tpl_state == TPL_LOAD`` of
``tpl_read_busy`` in ``foe_segmenter`` at 0, so a datagram that waits behind a
template read issues its template fetch in the read's load cycle, in which the
read data enters the template register, instead of in the cycle after it. No
value changes. The staging buffer takes the read data in the next cycle,
together with the acknowledge, and the fetched template enters the register one
cycle after that. The read's bank access still comes two cycles before the
fetch's, so the read goes ahead of the fetch as the interface requires, and
busy in ``TEMPLATE_CONTROL`` falls in the same cycle in both designs.

What changes is when that datagram is sent. Its ``dma_tx_tready`` and its
frames on ``mac_tx`` come earlier (by one cycle while the MAC is ready), and so
do those of the datagrams queued directly behind it. Through this shift a
counter read during traffic, a valid bit cleared as the load ends, or a
commit that meets the fetch of a later datagram can fall on the other side of
the event. The interface leaves all of these free. It gives a datagram's setup
only as about 11 cycles, gives neither a duration for a template load nor a gap
between datagrams on ``mac_tx``, lets a counter read in the cycle of an event
return either count, leaves a datagram that has fetched its template
unaffected by its valid bit, and lets a datagram that meets a commit use the
old or the new template. The pace windows bound only the gaps between frames
of one datagram. A check written from the interface therefore cannot tell the
two designs apart, and the mutant was left as a survivor of that draw.

Both designs were run through the twelve bench runs at commit 0eb7263, the
mutant as a copy of the RTL, with a monitor bound to the ports of ``foe`` that
is not part of the testbench. Every functional output port showed the same
beats, descriptors and APB responses in the same order in every run, and only
``apb`` differed in timing. In its template load during 40 back-to-back
datagrams one datagram checks its template while the read loads the register,
once in all twelve runs. The frames of the 37 datagrams from there on (74
frame starts on ``mac_tx``) and 74 rises and 73 falls of ``dma_tx_tready``
came one cycle earlier.

Limits
------

The model places every new datagram in its way 0 or way 1 entry by the set
functions of the interface, and drops it as no entry when both are taken. It
loses track of the table where an entry may or may not have been taken (a
first fragment dropped for lack of a context) and where drops that it cannot
place happen (the 320 open datagrams of ``large``, the first section of
``backpressure``, the uncertain part of ``core_reset``), and regains it at the
next flush or core reset, after which every entry is free. Datagrams started
in between have their flow index checked only for being the same across their
pieces. The model cases that need datagrams sharing a set (M6, P2, P3) are
approximated. M6 reuses one key, which selects the same set in both ways, and
P2 and P3 repeat their pattern over 100 and 60 groups of keys.

The model delivers a job at the moment it is queued, while the readout walks
at most one granule every 2 cycles and frees granules only as it walks. Back to
back 60-byte fragments arrive at that same rate, so the runs settle between
scenarios of minimum-size fragments, and the slack of each datagram's threshold
decisions (40 granules in traffic, none where the block is quiet) covers the
readout's lag elsewhere. Drops for lack of a granule depend on how fast the
readout frees the buffer, so the model cannot place them. Runs that fill the buffer on purpose check
those frames as optional, the datagrams by reassembly, and the counters
against ranges. Elsewhere the input is spaced below the host's rate, and any
such drop fails the run.

Timeouts are checked against the bounds that the interface gives (no delivery
before (``TIMEOUT`` - 1) x ``TIMER_TICK`` cycles, and a delivery within the
sweep bound after expiry), not to the cycle. Where a run times out some open
flows and not others (``rx_way_ages``), the model times out only the named
flows, at a checkpoint that comes after their expiry and sweep bound, while
every other open flow is still short of its earliest expiry. Counters read while traffic runs
are checked against the testbench's own count over the last 48 cycles, with a
margin of 2.

The case files assume ``REORDER_CONTEXTS`` at 8, the value set in
``rtl/foe.sv``. With another value they must be regenerated with ``--contexts``.

Netlist against the RTL
-----------------------

``signoff rtl`` pairs every register of the synthesized netlist with a register
of the RTL by name and compares them. On the a0-5 netlist 1,661 of 21,181
registers differ or find no partner (runs/a0-5). Synthesis widens the parser's
stage arrays into rows of several words, which renames 34 registers, and it
removes flops whose loaded value has a constant bit, which leaves 1,591
registers downstream of them without a partner.

Two synthesis options removed both causes: memory ports kept one word wide,
with no flop merged into a read port, and the flops with an undefined start
value kept through the optimization after ``memory_map``. With both, the
registers item passed on a synthesized database, and the netlist had 113,210
cells, 5.6% more. The first placement of that netlist (a0-7, first attempt)
missed 980 ps by 138 ps at ``u_readout.aligned_data``, where the read select
of the landing registers now drives a buffer tree ahead of the multiplexer. The
same flow with the earlier synthesis places at +13.4 ps. Both options are
therefore out of the flow, and the item stays open in ``signoff/pending``. A
fix that keeps the names and the timing would have to keep the read register
after the multiplexer, as synthesis places it today, under the RTL's own name.

A second attempt kept the names by narrower means: only the parser's stage
arrays (``s3_*`` to ``s5_*``) and its ``local_granules`` were mapped one
register per word, and the fine optimization steps ran with ``-keepdc``, so
that the flops whose loaded value has a constant bit (bit 1 of
``hdr_ip_end``, of ``udp_position`` and of the info record's
``payload_start``) stay, with the aligner shifts behind them. On its
synthesized database the registers item passed (21,397 of 21,714 registers
paired, no difference in the random comparison), and equiv, gatesim and size
passed. The netlist had 114,693 cells, 6.9% more than a0-7's. Its placement
at 980 ps missed by 12.3 ps at ``dma_tx_tready``, on the path from
``u_core_reset_sync`` through the reset tree, a path that moved by about
45 ps either way between netlists in these trials. A variant with
``-keepdc`` only in the segmenter and in the parser's info and
``pending_start`` registers (114,621 cells) placed at +16.7 ps, another at
-29.8 ps; whether that variant passes the registers item was not run. None
of these was taken to a detailed route, and the flow keeps a0-7's synthesis.

The third attempt leaves the netlist as it is and names, under
``[[retimed]]`` in both sign-off configurations, the RTL registers that
synthesis moves, merges or removes, each group with its reason: the stage
arrays ``s3_header`` and ``s3_payload``, which synthesis maps into rows of
several words; the granule field of the parser's link write (``plink[24]`` to
``plink[31]``), which synthesis merges with ``chain_previous``, since both have
the same next state and enable; and the 63 flops that the registers item lists
as having no partner, whose every loaded value has a constant bit, with the
aligner bits that the constant shift bit leaves unread. The check then pairs
what these registers feed over its random runs instead of by name. Without
the ``plink`` entry the random runs found the granule bits different in
cycle 4, before their first load; the link queue takes the field only with
``plink_valid``, which is reset and rises only in a cycle that loads it. With
all three entries the check passed on the synthesized database and on the
placed and stitched database of the same synthesis (runs/rtl-3), then in the
whole sign-off runs of A0 and B0 on their final databases (runs/a0-10,
runs/b0-3), and the rows
``foe:rtl:registers`` and ``foe_b0:rtl:registers`` are out of
``signoff/pending``.

This pass rests partly on random simulation. On a0-10's final database
1,681 of 66,257 compare points were not proved and rest on 64 random runs of
20,000 cycles (on a0-15's, 1,681 of 64,228 and 825 registers), and the check
notes 822 registers behind the
``[[retimed]]`` entries that never changed in those runs, most of them in the
segmenter's aligner (``u_segmenter.align.coarse`` and its loads). For these
registers the comparison with the RTL adds nothing; what stands for them is
the proof of the final netlist against the synthesized one (``equiv``) and
the bench on the final netlist (``gatesim``).
