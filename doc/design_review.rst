Design review
=============

Each row gives a case in which the plan failed, its severity, the fix now in
the specification or the reason for none, and the bench run, model or flow run
that covers it. Bench runs are started with ``bench run test=NAME``, the
models with ``make model``, and flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 60-byte unfragmented UDP frame, an ARP frame or a reassembled
       datagram must be delivered with its Ethernet and IPv4 headers, but
       only payload was stored.
     - serious
     - Frames are stored whole. The head range of an unfragmented or non-IPv4
       frame starts at byte 0, and a fragment keeps its headers ahead of its
       range in its head granule.
     - ``bench run test=frames``
   * - R2
     - Two 64 KB datagrams in 1480-byte fragments, interleaved, hold 252 of
       the 256 granules after 21 fragments while neither reaches 16 KB. The
       next fragment finds 4 free granules and only the timeout frees the
       buffer.
     - serious
     - Buffer-pressure delivery. An in-order append that leaves fewer than 12
       free granules delivers that datagram's pending bytes at once.
     - ``bench run test=large``, ``bench run test=workload``
   * - R3
     - A 32 KB datagram sent last fragment first fills 254 granules with
       contexts. The first fragment cannot be written and the datagram is
       never delivered.
     - serious
     - Context data is capped at 128 granules and a fragment over the cap is
       dropped and counted. A frame that finds no free granule is dropped and
       counted, and its granules are released.
     - ``bench run test=reorder``, with ``FREE_GRANULES`` at 256 at the end
   * - R4
     - A 64 KB datagram delivered at 16 KB either leaks the context that
       holds data beyond that point when the entry is freed, or sends later
       pieces as whole datagrams at offset 0 that the host cannot place.
     - serious
     - Entry and contexts stay until the last fragment or the timeout. Each
       piece is an IPv4 fragment of the datagram with offset, MF, length and
       checksum rewritten.
     - ``bench run test=large``, host-side reassembly of the pieces in the
       checker
   * - R5
     - The link macro has no write mask. With each entry holding its own
       granule's range, a link needs a second write, 1.5 accesses per cycle at
       minimum-size fragments, and a gap fill needs two link writes in one
       slot.
     - serious
     - A link entry holds the next granule and that granule's range and is
       written once. A flow or context keeps its head's range. The second
       write of a gap fill waits in the link-write queue.
     - ``model flow_pipeline``, ``bench run test=min_frames``,
       ``bench run test=reorder``
   * - R6
     - Fragment 3 parks in a context in F4 of slot s, and fragment 2 in slot
       s + 2 searches before that context is written and never merges. Two
       datagrams parking 2 cycles apart take the same free context and one
       chain leaks.
     - serious
     - Contexts are flops written at the end of F4, so the next request's
       search sees them.
     - ``model flow_pipeline``, ``bench run test=reorder``
   * - R7
     - With a realigning parser, a 1514-byte fragment's last payload beat is
       written one cycle after its last input beat, and a following 60-byte
       fragment's request comes one cycle after that. The requests are one
       cycle apart, the second misses the first's update, and the read and
       write slots break.
     - serious
     - No realignment in the parser. Each request is issued one cycle after
       its frame's last beat is written, so requests keep the frame spacing
       of at least 2 cycles, which an RTL assertion checks.
     - ``model flow_pipeline``, the request-spacing assertion in every bench
       run, ``bench run test=backpressure``
   * - R8
     - With a toggle handshake for APB, a core reset after an odd number of
       accesses replays the last write, an access in flight at a core reset
       fails with an error yet takes effect, and an APB reset alone starts a
       spurious access and answers the next one with stale data.
     - serious
     - Four-phase request and acknowledge that return to zero. Each side's
       reset clears its own signal, the core side acts only on a request seen
       rising after its reset, and the APB side starts only after the
       acknowledge is low.
     - ``bench run test=core_reset``, ``bench run test=apb_reset``
   * - R9
     - In a core reset mid-stream a beat taken at the assertion edge is lost
       into logic in reset, a separate descriptor queue falls out of step with
       its data (960 bytes of datagram 1 sent under descriptor 2), and a cut
       ``mac_tx`` frame is joined to the next.
     - serious
     - Stream handshake outputs are gated by the synchronized core reset. The
       transmit descriptor travels with the first beat and the completion
       with the last. The MAC and DMA stream interfaces are reset with the
       core, so streams restart on packet boundaries.
     - ``bench run test=core_reset``, with the neighbour models reset alike
   * - R10
     - A 64 KB transmit datagram with its UDP header gives a total length of
       65,564 and a UDP length that wraps.
     - moderate
     - At most 65,507 data bytes. A longer descriptor is rejected with its
       data and counted.
     - ``bench run test=tx_corners``
   * - R11
     - A transmit datagram shorter than the template's keeps the template's
       UDP length (1,488 for a 100-byte datagram).
     - moderate
     - The UDP length is rewritten to 8 plus the datagram length.
     - ``bench run test=tx_corners``
   * - R12
     - A receive figure counted in valid bytes cannot reach 261 Gb/s even for
       a perfect block (1514-byte frames give 257.5 Gb/s).
     - moderate
     - The figure counts 256 bits per accepted beat over the offered window
       and stands only with no frame dropped and every delivery checked.
     - ``bench run test=workload``
   * - R13
     - The stage budget assumed 55 ps of clock-to-output. SDFHx1 takes about
       95 ps and 35 ps of setup at SS, so a 790 ps stage misses A0 by about
       28 ps and B0 by 63 ps.
     - serious
     - Stages are budgeted at 725 ps of logic and wire at B0, and A0 repairs
       with about 35 ps of setup margin.
     - ``runs/place-1`` and ``runs/place-2`` (placed timing at SS), the B0 ECO round records
   * - R14
     - A ``tready`` input that only enters a flop halves the stream rate
       (130 Gb/s at A0).
     - minor
     - A ``tready`` input drives the load enables of its output register and
       skid buffer through a buffer tree within the port budget.
     - ``bench run test=workload`` (transmit figure)
   * - R15
     - The loop starts at the frame's last beat, not the header beat, about
       55 cycles after the header for a 1514-byte frame.
     - moderate
     - None. One read-modify-write per fragment must carry the chain tail and
       the payload sum, and a second update would need two slots for a 3-beat
       frame. For the 2-beat minimum frame both beats coincide.
     - ``model flow_pipeline``, ``bench run test=min_frames``
   * - R16
     - The size limit of 100,000 cells lets a 150,000-cell synthesis pass.
     - moderate
     - None. The limit is a ceiling of twice the estimate, because synthesis
       settings alone move the count by half. The 50,000-cell target is
       tracked by the project's own count and met with ``REORDER_CONTEXTS``.
     - ``runs/synth-1`` cell count against 50,000
   * - R17
     - B0 at 1.06 GHz gives 271 Gb/s at one beat per cycle, but the receive
       goal stays at 261.
     - minor
     - The B0 configuration has its own receive goal of 271 Gb/s.
     - ``bench run test=workload`` on the B0 configuration
   * - S1
     - A 64 KB datagram delivered in pieces with the first fragment's head
       granule kept. The next piece starts with that granule, whose link entry
       still points at a granule already delivered, released and possibly
       reused. Joining it to the new piece needs another write of that link
       entry for every piece, and a timeout must find and release it apart
       from the chain.
     - serious
     - No granule is kept. Each piece uses the headers of its own first
       fragment, and every delivered granule is released.
     - ``bench run test=large``, ``model reassembly_messages``
   * - S2
     - A delivery reaches the readout while the link write that joins its
       chain, or a gap fill's second write, is still queued. The walk follows
       the old link and delivers and releases a granule of another chain.
       With readout reads ahead of queued writes, sustained delivery also lets
       the queue overflow.
     - serious
     - Queued link writes go first, except that a chase takes the cycle after
       a write while two or fewer writes are queued. A job is passed to the
       readout only once the link writes counted at its fence have left the
       link-write queue (F3).
     - ``model flow_pipeline``, ``bench run test=reorder``,
       ``bench run test=min_frames``, buffer manager assertions
   * - S3
     - A core reset while an APB access waits for its acknowledge. After the
       reset the core side ignores the request, which it has not seen low
       since its reset, and the APB side waits for an acknowledge that never
       comes, so the bus hangs.
     - serious
     - The core reset also has a copy in ``pclk``, set by the core domain's
       synchronized reset (F5) and taken by the bridge through a synchronizer
       (F4). While that copy is high, a pending or new access completes with
       ``apb_pslverr`` set and read data 0, and the request is lowered.
     - ``bench run test=apb_reset`` (short core reset during an access),
       ``bench run test=core_reset``
   * - S4
     - With every granule starting in bank 0, the writer of 3-beat frames
       uses banks 0, 1, 2, 0, 1, 2 while the readout of 2-beat frames uses 0,
       1, 0, 1. They collide every third cycle, the readout runs at two thirds
       of the input rate and the buffer fills.
     - serious
     - Each granule has a start bank, stored with its range, and the writer
       rotates through the banks across granule and frame boundaries. One
       collision then puts both sides out of phase for the rest of a chain.
     - ``bench run test=backpressure``, ``bench run test=workload``
   * - S5
     - With the MSS counting data bytes, MSS 1480 puts the UDP header and
       1480 data bytes in the first fragment, a total length of 1508 and a
       1522-byte frame, over the 1518-byte limit.
     - serious
     - The MSS counts the IPv4 payload, UDP header included, so the first
       fragment carries MSS - 8 data bytes.
     - ``bench run test=tx_corners``
   * - S6
     - A template rewritten word by word over APB while the segmenter fetches
       it gives a header mixing old and new words (a new destination MAC with
       old IP addresses). A datagram can also use a template never written,
       whose macro contents are unknown.
     - serious
     - Templates are written through a staging buffer and committed to both
       banks in one cycle. Both banks are fetched in one cycle, once per
       datagram, and a datagram waits until its template's valid bit is set.
     - ``bench run test=apb`` (template rewrite during traffic),
       ``bench run test=tx_corners``
   * - R18
     - Nine datagrams hold 108 granules in contexts, and eleven others each
       hold a 1514-byte first fragment in order (132 granules, the last append
       leaving 16 free). One more 12-granule fragment parks out of order
       within the cap and leaves 4 free. Every later full-size frame is then
       dropped for lack of a granule, including those that would trigger a
       pressure delivery or fill the gaps, until the timeout (204,800 cycles
       by default).
     - serious
     - A fragment joins or takes a context only if at least 24 granules (two
       maximum frames, see R25) stay free, and is otherwise dropped as no context. Every request then
       leaves room for one more frame or starts a delivery.
     - ``bench run test=large`` (pressure with contexts near the cap)
   * - R19
     - The transmit size check rejected a datagram when the template header
       length (UDP header included) plus the MSS (also UDP header included)
       exceeded 1518. A 42-byte template with MSS 1480, the usual 1514-byte
       frame, was rejected.
     - moderate
     - A datagram is rejected only when L2 + IHL x 4 + MSS exceeds 1518.
     - ``bench run test=tx_corners`` (1514 and 1518-byte frames sent, MSS 8
       over rejected)
   * - R20
     - A 64 KB datagram delivered in pieces. The last piece completes the
       datagram and has status 0, and with the descriptor offset defined as
       0 for status 0 the host places it at the start of the datagram.
     - serious
     - The descriptor offset is the piece's payload offset for every
       reassembled status, and is 0 only for a datagram delivered whole.
     - ``bench run test=large``, with the checker placing pieces by the
       descriptor offset
   * - R21
     - Back-to-back 60-byte unfragmented frames make one 2-beat delivery job
       every 2 cycles. A readout that waits out the 3-cycle payload read
       latency between jobs needs 5 cycles per job, 1,488 M cycles per second
       at the 200 Gb/s line rate against 1,020 M, so the job queue fills and
       ``mac_rx_tready`` falls.
     - serious
     - The readout starts each job's first payload read in the cycle after
       the previous job's last read.
     - ``bench run test=min_frames``, ``bench run test=workload``
   * - R22
     - An APB access whose setup cycle falls in the first ``pclk`` cycle after
       ``presetn`` rises. The synchronized APB reset still holds, so a front
       end that starts an access on its setup cycle never sees it and never
       raises ``apb_pready``, and the bus hangs.
     - serious
     - The front end starts an access on ``apb_psel`` high with no answer
       given yet, in the setup or the access phase, so an access caught in
       its access phase is still served.
     - ``bench run test=apb_reset`` (access in the first cycle after
       ``presetn`` rises)
   * - R23
     - The context cap was tested only when a fragment takes a new context. A
       32 KB datagram sent last fragment first grows one context by prepends
       past 128 granules, and R3 recurs.
     - serious
     - The cap is tested for every fragment added to a context, joined or
       new.
     - ``bench run test=reorder`` (reverse-order large datagram)
   * - R24
     - A 65,507-byte transmit datagram with a template holding 4 bytes of
       IPv4 options. Every fragment is legal, but the reassembled total length
       is 65,539, and the receiving host discards the datagram.
     - minor
     - The length limit is 65,535 - IHL x 4 - 8, which is 65,507 only for a
       template without options.
     - ``bench run test=tx_corners`` (largest datagram with an options
       template, and one byte over)
   * - R25
     - Two 64 KB datagrams in 1480-byte fragments interleaved at one MAC beat
       per cycle. With a 12-granule pressure threshold the first pressure
       delivery leaves about 4 free granules, the next frame runs out of
       granules before the delivery releases its first one, and every later
       fragment of that datagram is refused as out of order. The readout
       cannot help, because single-fragment deliveries send as many beats as
       the MAC brings in.
     - serious
     - The pressure threshold and the context reserve are 24 granules, two
       maximum frames. The readout also starts each link read the cycle the
       previous entry returns (2 cycles a granule, F3).
     - ``bench run test=large`` (interleaved large datagrams at the full bus
       rate, no drop)
   * - R26
     - The routed A0 database (runs/a0-2) missed setup at 980 ps by 36.7 ps
       at ``access_rdata``. In one cycle the read path decoded the address,
       chose among the configuration and status registers, 16 staging words
       and 12 counters, and loaded ``access_rdata``.
     - serious
     - The address decode is registered in the cycle after the bridge hands
       over the access, which always comes before the access is carried
       out. A read loads three group values (configuration and status,
       staging buffer, counters) in the cycle of the access and merges them
       into ``access_rdata`` in the next, and the acknowledge to the bridge
       is delayed by one cycle to match.
     - ``bench run test=apb``, ``bench run test=apb_reset``, ``bench run
       test=core_reset``, the extra run ``apb_held``, and the next whole run
   * - R27
     - The routed A0 database (runs/a0-2) missed setup at 980 ps by 16.0 ps
       at ``ctx_append_bytes``. The path ran from the forwarding select
       through the 88-bit key compare of way 1, whose result chooses the
       contexts of way 1 or way 0, and then through the context pick into
       the search result registers.
     - serious
     - The key is compared with each forwarding source and the select takes
       the results. The search picks the candidates of both ways from the
       context flops, and the key compare of way 1 selects between them just
       ahead of the result registers. Every context is read and written in
       the same cycle as before.
     - ``bench run test=reorder``, ``bench run test=large``, and the next
       whole run
   * - R28
     - At global route of the A0 netlist the readout's output registers
       missed setup at SS by 26 ps from ``dma_rx_tready``. The port budget
       leaves about 370 ps inside the block, and the input passed three gates
       of load-enable logic, a buffer tree to 364 flops and three levels of
       data selection before each output flop.
     - moderate
     - ``dma_rx_tready`` enters three one-hot output selects, each in its last
       gate beside terms from registers, and every output bit is chosen in
       one and-or gate among the incoming beat, the oldest entry and the held
       value, so the input passes one gate before its buffer trees and one
       after them. The entries are written on every accepted beat and no
       longer depend on ``dma_rx_tready``.
     - Every bench run, ``bench run test=backpressure`` (random back-pressure
       on ``dma_rx``), the next whole run for timing

Review of release 1.0
---------------------

The rows below come from a review of release 1.0 (runs/release-1). Each is
answered in the low-power configuration ``foe_lp``, which leaves A0 and B0 as
released.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The clock tree stage adds 13,608 hold buffers, 11% of the 123,026
       placed cells, for 5,934 endpoints under its 20 ps margin, and only the
       port-register subtree is traced as a cause. Every fix is built of plain
       buffers, since the don't-use pattern ``*xp*`` also removes the kit's
       delay cells.
     - serious
     - The buffers were counted by the class of the endpoint that each
       serves (runs/measure-1): 7,012 on macro pins, 3,393 on port registers
       behind ``mac_rx`` and ``dma_tx``, 3,183 on scan links and 20 between
       functional flops. ``foe_lp`` repairs hold with the delay cells
       HB1xp67 to HB4xp67, stitches the chains again leaf by leaf after the
       tree, feeds the macro clocks two tree levels higher, taps the
       ``mac_rx`` subtree ahead of the mean arrival and repairs to 12 ps at
       the tree stage (specification, Low-power configuration). lp-2 ends
       with 1,840 hold buffers (800 scan links, 650 port registers, 365 flop
       to flop, 25 macro pins) against B0's 13,864.
     - runs/measure-1, runs/lp-1, runs/lp-2
   * - D2
     - No register bank uses ``foe_clock_gate``: the 20,970 flops take every
       clock edge, and each enabled bank holds through a feedback
       multiplexer.
     - moderate
     - ``foe_lp`` gates every bank of 8 or more flops with one load enable,
       the port registers excepted: 14,682 flops behind 223 gates, with
       ``scan_en`` on every test enable; the tree stage puts copies of each
       gate at the leaves that hold its flops. A0 and B0 stay ungated. The
       first build, with ``scan_mode`` on the test enables, failed the
       bench's ``apb_reset`` run on its netlists; the second passes it, the
       ``rtl`` comparison and the equivalence proof, and is not yet signed
       off for other items (runs/lp-2).
     - the bench, coverage and mutants on ``foe_lp``'s design file,
       gate-level simulation of its netlists, ``signoff`` rtl and equiv
       (runs/lp-1, runs/lp-2)
   * - D3
     - The integration notes say that the macros are analysed at 40 mW in
       all, while the power and IR checks add those 40 mW to the power that
       the fakeram Liberty gives in the workload (74.7 mW in all in A0).
     - minor
     - The integration notes give both figures, say which one the chip
       budgets and that both are estimates.
     - doc/integration.rst, Power

Faults found after release 1.0
-------------------------------

The rows below come from faults reported against the released RTL, and
rows F10 and F11 from faults of the F2 mend. Neither
reset case (F4, F5) can be shown in simulation, so both are covered by the
crossings check of ``signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The free ring's read reserved four places of the 8-entry prefetch FIFO
       while a single push entered it in the same cycle. The count reached 5,
       the 4-bit free-place count wrapped to 15, and the ring word then
       overwrote granules not yet handed out, so a granule was given out
       twice, released twice or lost. ``FREE_GRANULES`` read up to 280,
       frames were dropped as no buffer with the buffer far from full, and a
       delivery carried another frame's bytes.
     - serious
     - The FIFO's places are counted as its count plus four while a ring word
       is in flight, with no subtraction, and a ring read needs room for its
       four granules after any single push of the same cycle. Assertions
       bound the FIFO's count and ``FREE_GRANULES``. No other wrapping
       difference or reservation that misses a same-cycle push was found in
       the buffer manager, readout, job queue, flow table, parser,
       segmenter, reorder contexts, skid buffers or APB registers.
     - extra run ``rx_free_ring``; the FIFO assertion in every run
   * - F2
     - At the line rate, minimum frames that arrive while a 16 KB piece
       (up to 561 beats) is delivered need about 176 delivery jobs, since
       deliveries leave in event order. The 16-entry job queue fills after
       about 14, and ``mac_rx_tready`` falls for up to 775 cycles with the
       host ready.
     - serious
     - The job queue keeps 3 jobs on the readout side and 6 on the push side
       in flops, and up to 192 rows between them in rows 64 to 255 of the
       free-ring macro, now a ``fakeram_256x64`` (12 macros still). A
       release, unfragmented or non-IPv4 job takes one row and any other
       delivery two. The flow table starts a slot only if both the flop
       places and the rows have room for every job that can still arrive.
       Only the sweep times out entries, so a fragment slot counts one job,
       and slots keep starting every 2 cycles while the push side holds at
       most 2 jobs. Each frame claims its rows at its first beat, and while
       any waiting job takes two rows a frame that finds none is dropped
       there rather than holding the MAC. At the line rate the queue holds
       191 one-row jobs against 183 frames behind the longest 16 KB piece
       (doc/specification.rst, Job queue). Fewer flops pay for the wider
       macro, and the die stays within 70,000 um2.
     - extra runs ``rx_line_rate_jobs``, ``rx_non_ipv4_jobs``,
       ``rx_job_handover``, ``rx_line_rate_pairs`` and
       ``rx_line_rate_pieces``; ``bench run test=large`` and the extra run
       ``rx_free_ring`` also pass two-row and one-row jobs through the rows
   * - F3
     - In-order 60-byte fragments offered at one beat per cycle. The chain
       walk took 3 cycles a granule, one link read in flight, against one
       granule every 2 cycles in, so the job queue filled and ``mac_rx``
       stalled in 4,923 of 12,923 cycles (161.7 Gb/s at 980 ps). Minimum
       fragments that fill gaps then brought two link writes in one cycle,
       which took the link port in consecutive cycles and left the walk one
       read in 4 cycles. With 60-byte unfragmented frames among the
       fragments, each job also waited for an empty link-write queue, which
       the fragments' link writes kept busy.
     - serious
     - The link read data goes to the readout unregistered and returns as the
       next address in the same cycle (2 cycles a granule), and the next job
       is staged so that its head link is read in the cycle the last link
       returns. The link port gives the cycle after a write to the chase of a
       returned entry, or of one refused in the cycle before, while two or
       fewer writes are queued, so a gap fill's two writes leave the walk one
       read every 2 cycles. A job reaches the readout once the link writes
       counted at its fence have left, and younger writes never hold it. The
       flow table raises the fence in each cycle in which the job queue is
       empty or passes a job, and the buffer manager then loads a 4-bit count
       with the writes queued or entering and counts it down as they leave.
       Every link of a job's chain has entered the queue by its push, and no
       younger write addresses a link that its walk reads (Specification,
       Memory map and access budget). Assertions check every granted read
       against queued and entering writes, the count against the queue, and
       the queue against its 8 entries (7 reached). Minimum fragments
       mixed with 60-byte unfragmented frames no longer stall since the job
       counts of row F2. Still open (signoff/pending): runs of three or more
       gap fills need 1.5 link accesses per cycle, so the walk falls behind.
       Such input is held back (row F11), and ``mac_rx_tready`` falls in
       12.8% of the cycles of ``rx_gap_fill_runs``. These three mends are the
       three attempts that the requirements ask for, so the miss stays
       listed with its figures.
     - extra runs ``rx_small_fragments``, ``rx_gap_fills`` and
       ``rx_fragment_frame_mix``, ``bench run test=min_frames``, ``model
       flow_pipeline``, ``make bench-misses`` (fails)
   * - F4
     - ``rst_n`` set the ``pclk`` copy of the core reset at any point of the
       ``pclk`` cycle, and the bridge took that copy as a synchronous input of
       ``apb_pready``, ``apb_pslverr``, ``apb_prdata``, ``pending`` and
       ``request``. With ``rst_n`` falling about 20 ps before the edge at
       which a read's acknowledge is taken, each of these flops takes the
       reset branch or the acknowledge branch on its own, which gives an OKAY
       response with some read data bits 0, or ``apb_pready`` high with the
       access still pending and a second ``apb_pready`` at the next edge.
     - serious
     - The copy is one flop, and the bridge takes it only through a two-flop
       ``foe_sync``, so all its flops see each edge of the copy at the same
       ``pclk`` edge. The ``pclk`` side then acts on a core reset at the third
       or fourth ``pclk`` edge after it and can raise a request before that,
       so the synchronized copy returns to the core domain through a
       ``foe_sync``, and the core side arms only after it has risen and
       fallen again. The copy is released on the third to fifth ``pclk``
       edge after ``rst_n`` rises (interface, Resets).
     - ``signoff`` crossings: the entry for the ``pclk`` copy asks for three
       stages, so the check fails when any flop but the synchronizer's first
       stage takes the copy. ``bench run test=core_reset``, ``bench run
       test=apb_reset`` and the extra run ``apb_held`` for the new release
       timing.
   * - F5
     - ``rst_n`` set the ``clk`` and the ``pclk`` copies of the core reset
       separately, and the layout places them apart. A pulse near the set
       pin's minimum width (40 to 81 ps at SS) can set the ``clk`` copy and
       not the ``pclk`` copy. With a write waiting for its acknowledge, the
       core side clears its handshake and then waits for the request to
       fall, while the APB side keeps the request high and waits for the
       acknowledge, so ``apb_pready`` never rises until ``presetn`` is
       asserted, the hang of S3.
     - serious
     - The ``pclk`` copy is set by the ``clk`` copy's output, not by the pin.
       A reset that the core domain acts on stays on that output for at least
       its delay through the reset tree plus the setup time, which is more
       than the set pin's minimum width, and the copy then holds until the
       first ``pclk`` edge after the core's release. The integration notes
       give the minimum width of a pulse on ``rst_n`` and ``presetn``.
     - ``signoff`` crossings: ``rst_n`` may reach only ``u_core_reset_sync``,
       and the ``pclk`` copy's entry names that synchronizer as its only
       source.
   * - F6
     - With the first form of the F2 mend, a frame without job rows was
       dropped only while some waiting job took two rows. A gap fill that
       merges a context behind a chain of almost 16 KB makes a delivery of
       up to about 32 KB (29,600 bytes in the case worked), and two pressure
       pieces can follow each other. Behind them one-row frames at the line
       rate filled the 192 rows, and ``mac_rx_tready`` fell with the host
       ready.
     - serious
     - A frame without rows is dropped at its first beat whatever its
       jobs, unless the host has held ``dma_rx`` back since the job queue
       was last empty. The queue holds about 190 one-row frames before
       that, more than the 183 that a 16 KB piece lets in.
     - extra runs ``rx_line_rate_pieces`` and ``rx_job_handover``; the
       worked cases, run as scratch copies of the bench, no longer stall
   * - F7
     - The row count of the first form summed 11 terms of the flow-table
       stages and the parser's claim in one cycle, 825 ps from
       ``hold_valid`` on the synthesized netlist at SS, a third of the
       stage budget of 943 ps left before wires and scan flops.
     - serious
     - The free rows less the rows of the slots in flight are registered,
       and the comparison with the parser's claim flop follows in the next
       cycle. The margin of 5 rows covers what the two-cycle-old count
       misses.
     - ``signoff`` slack on A0 and B0 (runs)
   * - F8
     - Only the sweep times out entries now, and a sweep needs 4 flop places
       beyond the jobs in flight. While deliveries wait behind a long piece
       it starts in fewer free slots, and 256 sweeps took up to 2,218 cycles
       at 980 ps against the 1,280 stated for the line rate.
     - moderate
     - The bound holds while deliveries do not wait, and the interface now
       says that waiting deliveries delay timeouts. A sweep that reserved
       nothing and gave up its timeouts in F4 for want of room was not
       adopted.
     - ``rx_line_rate_pieces`` with a copy of the RTL that prints the sweep
       starts (Specification, Timeout)
   * - F9
     - A fragment whose key an expired entry still holds is dropped as no
       entry until the sweep reaches that entry, while the documents said
       that it starts a new datagram in the other way.
     - minor
     - The documents now give the drop, which keeps one entry for each key
       and the context search unambiguous.
     - extra run ``rx_reaper_room``, whose probes of an expired flow's key
       are dropped as no entry until its sweep (counted within a range,
       since the reference model has no expiry)
   * - F10
     - With ``TIMER_TICK`` 64 and ``TIMEOUT`` 2 and entries expiring, a core
       reset of two or three cycles left the sweep flag of a slot in F3 or
       F4 set, since the sweep flags had no reset and only the sweep times
       out entries. After the release the slot timed out the entry that it
       had read before the reset, because the table clear had not reached
       that set. A timeout delivery of a datagram from before the reset
       followed 10 to 12 cycles after the release, and its granules, which
       the reset had already returned, were released again
       (``FREE_GRANULES`` above 256).
     - serious
     - The sweep flags of F1 to F4 are reset with the valid and table flags
       of their stages. Every other flop without a reset that decides a
       write, release, job, delivery, grant or count in the flow table,
       reorder contexts, job queue, buffer manager, readout, parser,
       segmenter and APB registers is qualified by a flop with a reset, or
       is cleared by the two clock edges that every core reset spans.
     - extra run ``rx_reset_sweep``
   * - F11
     - Runs of three gap-filling minimum fragments at one beat per cycle
       (each group of six sent as 1, 3, 5, 0, 2, 4). With fragment slots no
       longer waiting for job places (row F2), nothing slowed the input
       while the walk fell behind. The buffer fell to 23 free granules, and
       the pressure and context-reserve rules then dropped 1,679 to 1,717 of
       about 4,000 fragments and delivered the rest in pieces.
     - serious
     - The parser measures its input against the line rate. While the input
       is above it, a delivery is queued and fewer than 32 granules are
       free, the flow table starts no request, and ``mac_rx_tready`` falls
       until the walk has returned granules (Specification, Payload buffer).
       Every datagram is reassembled, at 252.5 Gb/s at 980 ps. At or below
       the line rate the credit stays positive and nothing changes.
     - extra run ``rx_gap_fill_sixes``; ``make bench-misses`` for
       ``rx_gap_fill_runs``
