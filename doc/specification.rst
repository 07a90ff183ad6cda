Borneo-DJR specification
========================

Borneo-DJR is the JPEG XS de-jitter and loss-concealment block (``borneo_djr``)
of an IP video receiver chip. It receives up to four SMPTE ST 2110-22 streams,
each sent twice over separate networks as in SMPTE ST 2022-7, keeps the first
good copy of every packet, puts the packets back in sequence order and releases
them to the entropy decoder against PTP time, with a mark for every packet that
never came. On the way back from the decoder it conceals lost precincts before
the coefficients go to the inverse DWT.

The block is one flat design in ASAP7 at 1.125 GHz (``clk_core`` period 888 ps,
SS corner, 0.63 V, 100 C), about 50,000 standard cells and 12 SRAM macros. The
ports, registers and every rule seen at them are given in the Interface document.
This document gives the design behind them and derives its sizes and margins.

The size parameter is ``NUM_STREAMS`` (planned 4, accepted 2 to 6). Per-stream
state is kept in flip-flops, so it moves the cell count most. It is set after the
first synthesis to come nearest 50,000 placed cells. The first synthesis gave
68,919 cells at four streams, 62,968 at three and 55,930 at two, so we build
two streams (``NUM_STREAMS`` = 2), and the block supports two streams. Figures
below are for two streams where they depend on the count.

Function
--------

* Two parsers take UDP payloads from the two 25GbE MACs on 64-bit AXI4-Stream,
  check the RTP header (RFC 3550, section 5.1) and the JPEG XS payload header
  (RFC 9134, section 4.3), and cross into the core clock.
* The merge keeps the first good copy of each packet with a one-cycle test of the
  slot state per arriving header.
* A reorder buffer stores packets by stream and sequence number. The playout
  scheduler releases them in order against PTP time and declares losses.
  Ordered packets leave on a 128-bit valid/ready stream with loss beats.
* The concealment unit rebuilds the low bands of lost precincts from the values
  above and to the left, zeroes their high bands, and passes four coefficients
  per cycle (4.5 G coefficients/s) to the inverse DWT at a fixed latency of 5
  cycles.

Units and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - clock
     - job
   * - ``rx_parser`` (x2)
     - ``rx_clk_a``, ``rx_clk_b``
     - Matches SSRC and PT against the enabled streams, checks the headers,
       drops and counts bad packets, packs two beats into a 128-bit word
   * - ``ingress_fifo`` (x2)
     - rx to ``clk_aon``
     - 8 x 138 bits of flip-flops, Gray pointers, reset from both sides
   * - ``packet_control``
     - ``clk_pkt``
     - Merge (window check and slot test-and-set) and playout scheduler, which
       share the slots and heads
   * - ``packet_buffer``
     - ``clk_pkt``, ports on ``clk_aon``
     - Buffer writer (two contexts), page pool, buffer reader, reorder banks,
       descriptor store, ``m_pkt`` port registers
   * - ``conceal``
     - ``clk_cnc``, ports on ``clk_aon``
     - Concealment pipeline and row store, ``s_coef`` and ``m_coef`` port
       registers
   * - ``event_counters`` (x3)
     - ``rx_clk_a``, ``rx_clk_b``, ``clk_aon``
     - Event counters and snapshot responder of each domain
   * - ``apb_regs``
     - ``pclk``
     - Configuration, status, counter reads
   * - ``clock_reset``
     - all
     - Scan clock muxes, root clock gates and their hold, reset synchronizers

``clk_aon``, ``clk_pkt`` and ``clk_cnc`` are the three branches of ``clk_core``
described under clock structure.

Data path
---------

Each MAC port delivers 64-bit beats on its own clock and cannot be stalled. The
parser registers each beat at the pin, packs two beats into one 128-bit word and
judges the packet on its first word, the header word (RTP header in bytes 0 to
11, payload header in bytes 12 to 15). A packet that passes is written to the
ingress FIFO as words with sop, eop, error, byte count and stream fields. One
that fails is dropped whole and counted. The checks are listed in the Interface
document (MAC input).

Each link runs at 390.625 MHz x 64 bits = 25 Gb/s, so a FIFO receives one word
per 5.12 ns (5.8 core cycles). The core side reads one word per cycle. As long
as packets come no faster than a 25GbE link carries them with 66 bytes of
framing each (a 16-byte payload every 26.24 ns), the FIFO fills only while the
core side is blocked. Short packets back to back at the word rate can overflow
it.

On the core side, ``packet_buffer`` presents the header of each path's next
packet to ``packet_control``, which decides whether the copy is written. The
writer stores the words of written copies in 64-byte pages, and at a good end
writes a descriptor and reports the end. ``packet_control`` then makes the slot
complete. The scheduler sends release, loss and discard records to the reader,
which reads the descriptor and the pages and drives ``m_pkt``.

Merge and the stream window
---------------------------

Each stream has a window of 64 sequence numbers from its head. Slot ``seq[5:0]``
holds a state (empty, filling, complete, due, 2 bits), a descriptor index (7 bits) and
a due time (12 bits), 1,344 flip-flops per stream. Per stream there is also the
head (16 bits), a locked flag and a relock counter (6 bits).

Header timing:

* ``packet_buffer`` holds ``hdr_valid_x``, stream and sequence number of path x
  until ``hdr_ack_x``. It presents the next header of path x only after the end
  response of the previous copy on x.
* ``packet_control`` takes at most one header per cycle. When both paths are
  valid, priority alternates (A first after reset). The taken header is
  registered.
* In the next cycle (the judging cycle) the header is judged against the head and
  the slot, and the slot is updated in the same cycle, so a header judged in the
  following cycle sees the new state.
* The decision (``dec_valid``, ``dec_path``, ``dec_write``) is registered and
  appears one cycle after the judging cycle. Write means write this copy, first
  or second. Drop means discard the whole copy.

Judging rules for stream s, sequence n, offset = (n - head) mod 2^16:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - decision
   * - stream not active (not enabled in the core, or flushing)
     - drop, inactive event
   * - stream unlocked
     - lock, head = n, slot empty to filling with its due time, write
   * - offset >= 64, (head - n) mod 2^16 >= 512, relock count at 63, stream
       holds no packet
     - relock, head = n, write as the first copy
   * - offset >= 64, (head - n) mod 2^16 < 512
     - drop, late, relock count unchanged
   * - offset >= 64 otherwise
     - drop, late if (head - n) mod 2^16 < 2^15, else ahead, relock count + 1
       (saturating)
   * - slot empty
     - write, slot filling, due = now + ``DELAY`` (mod 4,096), first copy
   * - slot filling, the other path's copy of (s, n) in flight and not aborted
     - write as the second copy
   * - slot complete or due
     - drop, duplicate

A header inside the window clears the relock count. A filling slot without a copy
in flight cannot occur. "Holds no packet" means every slot of the stream is empty
and no copy of it is in flight.

A header up to 511 behind the head is taken as a late copy from the lagging
path. It never relocks the stream, because a relock on it would release its
sequence numbers a second time. The bound covers the 10 us of path skew that the
buffer is sized for: at 25 Gb/s one stream carries at most 381 packets in 10 us
(16-byte payloads with 66 bytes of framing, 26.24 ns each). Headers further
behind or ahead of the window still relock a drained stream, which covers a
sender restart. A sender that restarts less than 575 behind the head is not
relocked, because fewer than 64 of its headers are 512 or more behind. Its
packets are dropped as late until they reach the head, at most 574 of them.

Copy ends:

* ``packet_buffer`` sends one end event per copy that was decided write (good,
  error or aborted), at most one per cycle. ``packet_control`` answers one cycle
  later with ``end_keep``.
* A good copy that is not aborted, on a filling slot, makes the slot complete with
  its descriptor (keep = 1). If the other path has the same (s, n) in flight, that
  copy is aborted.
* A copy that ends in error and is not aborted leaves the slot filling if the
  other path's copy is in flight and not aborted, and empty otherwise.
* keep = 0 tells the buffer to free the copy's pages and descriptor.
* An end event for (s, n) in the judging cycle of a header for (s, n) takes
  effect first (bypass).

``copy_abort[x]`` is a level. While it is 1 the buffer discards the words of the
copy on path x up to its eop and then sends the end event, which is answered
with keep = 0. A copy is aborted when the other copy completes its slot or when
its stream starts to flush.

The judging cycle is the block's tightest loop: the window subtract, the 64:1
slot select and the slot update cannot be pipelined, because a header of the
same packet from the other path may be judged in the next cycle. The stream
select and the slot decode come from registers, and the merge, slots, heads and
scheduler share the packet branch of the clock tree.

Reorder buffer
--------------

The buffer is 2,048 words of 128 bits (32 KiB) in eight ``sram_256x128`` banks,
used as 512 pages of 4 words (64 bytes). Word address = page x 4 + offset, bank =
address[2:0] and row = address[10:3], so consecutive words go to consecutive
banks. Each bank is single-port. Per cycle there is at most one write and one read,
to different banks. On a conflict the write wins and the read waits one cycle,
because the writers must keep up with the links and the reader has slack.

Page pool:

* 512-bit free map with a pipelined find-first allocator. Each write context
  holds one prefetched free page.
* 512 x 9-bit next-page table in flip-flops.
* 128-bit descriptor free map.
* Freeing is by chain. A request {descriptor, first page, page count} is queued
  and the pool walks the links one page per cycle.
* ``pool_low`` is 1 while fewer than 48 pages or fewer than 4 descriptors are
  free.

Writer, one context per path:

* When the decision is write, the context takes a descriptor and its first page.
  If none is free, the copy ends in error at once (page or descriptor exhausted)
  and its words are discarded.
* Words are written in order. Every 4 words a new page is taken and linked.
* At a good eop the descriptor is written, then the end event is sent.
* A MAC error, oversize or overflow end (error flag), a FIFO peer reset or an
  abort ends the copy without keep. Its pages and descriptor are freed after
  the end response.
* On a FIFO peer reset the context ends its copy at once, because the FIFO has
  been cleared and no eop will come, and waits for the next sop.

The descriptor is 28 bits. Descriptors 0 to 63 are in the first ``sram_64x28``,
64 to 127 in the second.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [27:19]
     - first page
     - page of the header word
   * - [18:8]
     - length
     - bytes, header word included (16 to 1,460)
   * - [7:0]
     - tag
     - {stream[2:0], sequence[4:0]}, checked by the reader

Reader:

* Takes records in order from the scheduler's queue.
* Loss: one loss beat.
* Release: reads the descriptor and checks its tag against stream and sequence
  number. On a mismatch it sends a loss beat instead and pulses the tag error
  event. Otherwise it reads the words along the links, sends them, then frees the
  chain and the descriptor.
* Discard: reads the descriptor and frees the chain without output.
* Reads are issued only with credit in the output FIFO in front of the ``m_pkt``
  port registers, which is deep enough to cover the read latency.

``m_pkt_tready`` drives the load enable of the ``m_pkt`` port registers directly
(load when ready or not valid). Nothing else is on that path but the enable and
the output FIFO pop.

Window by payload size
~~~~~~~~~~~~~~~~~~~~~~

The buffer must hold 10 us at 25 Gb/s on the wire, with 66 bytes of Ethernet,
IP, UDP and framing per packet. A payload of B bytes (UDP payload, header word
included) takes ceil(B / 64) pages and one descriptor, and one packet every (B +
66) x 8 / 25 ns. The table counts ceil(10 us / packet time) packets against 512
pages and 128 descriptors.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 16 14 14

   * - payload (bytes)
     - pages per packet
     - packet time (ns)
     - packets in 10 us
     - pages (of 512)
     - descriptors (of 128)
   * - 179
     - 3
     - 78.40
     - 127.6
     - 384
     - 128
   * - 192
     - 3
     - 82.56
     - 121.1
     - 366
     - 122
   * - 193
     - 4
     - 82.88
     - 120.7
     - 484
     - 121
   * - 257
     - 5
     - 103.36
     - 96.8
     - 485
     - 97
   * - 321
     - 6
     - 123.84
     - 80.8
     - 486
     - 81
   * - 513
     - 9
     - 185.28
     - 54.0
     - 486
     - 54
   * - 769
     - 13
     - 267.20
     - 37.4
     - 494
     - 38
   * - 1,025
     - 17
     - 349.12
     - 28.6
     - 493
     - 29
   * - 1,217
     - 20
     - 410.56
     - 24.4
     - 500
     - 25
   * - 1,281
     - 21
     - 431.04
     - 23.2
     - 504
     - 24
   * - 1,345
     - 22
     - 451.52
     - 22.1
     - 506
     - 23
   * - 1,409
     - 23
     - 472.00
     - 21.2
     - 506
     - 22
   * - 1,460
     - 23
     - 488.32
     - 20.5
     - 483
     - 21

Every size from 179 to 1,460 bytes fits. The pages bind hardest at 1,345 and
1,409 bytes (506 of 512), just above a multiple of 64 bytes. The descriptors bind
at 179 bytes (128 of 128). At 178 bytes 129 descriptors would be needed, so below
179 bytes the descriptors limit the delay, and a single stream can never hold
more than its 64 slots.

Playout
-------

The due time of a slot is now plus the stream's ``DELAY`` (8 ns units), taken in
the judging cycle of its first copy, where now is ``ptp_time_ns[14:3]`` as
registered at the port. Due times and now are compared modulo 4,096 units (32.8
us): a complete slot is due while (now - due) mod 4,096 < 2,048. This covers the
window plus the delay with room to spare, as long as ``DELAY`` is below 2,048.
Each search marks the due complete slots of the visited stream (state due), and
a marked slot stays due until it is released, however long ``m_pkt`` stalls.
The searches go on while the release queue is full, so every complete slot is
searched and marked well within the 2,048 units (16.4 us) after its due time.

The scheduler visits the enabled, locked streams in round robin. A visit takes 3
cycles:

1. The stream is selected and registered.
2. The due bits of its 64 slots are computed and registered (64 12-bit
   subtracts), and the due complete slots are marked.
3. The decision is made and acted on. The head state is read in this cycle. The
   "later complete slot due" result may be up to two cycles old, which is safe,
   because a complete slot that is due stays so until it is released.

Decisions, in sequence order within the stream:

* head complete or due, and the head or any later slot due, or ``pool_low``:
  release (record ``REL_RELEASE`` with the descriptor), slot empty, head + 1
* head empty, and any later slot due: loss (record ``REL_LOSS``), head + 1
* head filling: wait

A late copy that fills a gap therefore leaves right behind the packets that were
waiting for it, and occupancy stays at the playout delay. There is no time-out,
so a gap in a slow stream is never declared lost before a later packet has
arrived and is due. While ``pool_low`` is 1, complete heads leave before they are
due, which keeps the buffer from overfilling when a path returns after an outage.
A loss is never declared early.

The scheduler never moves the head of the stream that the merge judges in the
same cycle. Its act cycle then keeps the due result and acts in the next cycle
in which no header of that stream is judged, so an arrival and a release or loss
never meet on one slot. It also waits a cycle when the head slot was written in
the previous cycle, so that the head state it decides on is current. When the
release queue is full the visit ends without acting, and the stream is visited
again in its turn. Records go through a queue of 4 entries to the
reader. A disabled stream is walked from its head, one slot per visit, so a
flush takes at most 64 visits while the release queue has room. With ``m_pkt``
stalled it waits behind the records queued before it.

Release rate
~~~~~~~~~~~~

One decision per visit of 3 cycles gives 375 M decisions/s in all. With both
streams enabled, each stream is visited at least once every 6 cycles (5.3 ns),
so even a stream that carries a whole link gets a decision every 5.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - payload (bytes)
     - packet time (ns)
     - packets/s on one link
     - margin per stream
   * - 16 (smallest kept)
     - 26.24
     - 38.1 M
     - 4.9
   * - 179
     - 78.40
     - 12.8 M
     - 14.7
   * - 1,460
     - 488.32
     - 2.0 M
     - 91.6

Both links carry the same packets, so the merged stream has the packet rate of
one link. The reader sends 16 bytes per cycle (144 Gb/s), far above 25 Gb/s.

Largest playout delay
~~~~~~~~~~~~~~~~~~~~~

A packet holds its pages from the judging cycle of its first copy until the
reader has freed them after release. We count that hold time as the delay, plus
8 ns of due rounding, plus a release allowance of (3 x ``NUM_STREAMS`` + 8 + W +
P) cycles (a scheduler round, 8 cycles of reader pipeline, W words read out and P
pages freed). With one packet every t ns, at most floor(hold / t) + 1 first
copies are held at once. While both copies of one packet are written, which
happens only when the path skew is below one packet time, the second copy takes
one more packet of pages and one more descriptor. The largest delay D is the
largest value that keeps (held + 1) x P pages and held + 1 descriptors within the
pool:

* "no early release": within 464 pages and 124 descriptors, so ``pool_low`` stays
  0 in steady state
* "fits": within 512 pages and 128 descriptors, so no copy ends for lack of space,
  though complete heads may leave before they are due
* "one stream": all traffic in one stream, which also has to fit its 64 slots

Delays are in 8 ns units and capped at 1,250 (10 us). The table was computed
with the allowance of four streams. At two streams the allowance is 6 cycles
(5.3 ns) shorter, so each figure may grow by one unit at most, and the figures
below stay safe bounds.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - payload (bytes)
     - no early release
     - fits
     - one stream, 64 slots
     - one stream, us
   * - 16
     - 399 (3.19 us)
     - 413
     - 206
     - 1.65
   * - 100
     - 812 (6.50 us)
     - 839
     - 420
     - 3.36
   * - 178
     - 1,195 (9.56 us)
     - 1,234
     - 619
     - 4.95
   * - 179
     - 1,200 (9.60 us)
     - 1,239
     - 622
     - 4.98
   * - 256
     - 1,250 (10.00 us)
     - 1,250
     - 818
     - 6.54
   * - 257
     - 1,170 (9.36 us)
     - 1,250
     - 821
     - 6.57
   * - 513
     - 1,150 (9.20 us)
     - 1,250
     - 1,250
     - 10.00
   * - 769
     - 1,125 (9.00 us)
     - 1,250
     - 1,250
     - 10.00
   * - 1,025
     - 1,122 (8.98 us)
     - 1,250
     - 1,250
     - 10.00
   * - 1,217
     - 1,115 (8.92 us)
     - 1,217
     - 1,250
     - 10.00
   * - 1,281
     - 1,116 (8.93 us)
     - 1,224
     - 1,250
     - 10.00
   * - 1,409
     - 1,105 (8.84 us)
     - 1,223
     - 1,250
     - 10.00
   * - 1,460
     - 1,143 (9.14 us)
     - 1,250
     - 1,250
     - 10.00

Over 179 to 1,460 bytes with the overlap included, the full pool holds at least
1,205 units (9.64 us, at 1,153 bytes) and reaches 10 us for 1,096 of the 1,282
sizes. Keeping clear of early release costs about one packet, and the lowest
figure is 1,095 units (8.76 us, at 1,089 bytes), because the 48 reserved pages
are two or three large packets. ``DELAY`` should be set from the "no early
release" column for the largest payload size a stream uses. For a stream that
carries most of a link with payloads below about 500 bytes, the one-stream column
applies where it is smaller.

Disable and flush
~~~~~~~~~~~~~~~~~

When a stream's enable falls in the core, the stream starts to flush:

* its headers are dropped as inactive
* its copies in flight are aborted
* each complete or due slot is sent to the reader as ``REL_DISCARD``, which frees its
  pages and descriptor without output
* every slot is cleared and the stream is unlocked

The flush ends when every slot is empty and no copy of the stream is in flight.
``st_flushing[s]`` shows it (``SSTAT[1]``). A stream whose enable is 1 again
becomes active only after its flush ends, and starts unlocked. Without the flush,
a disabled stream would keep its pages and descriptors for good, and a re-enabled
stream would start with a stale head.

Concealment
-----------

The decoder returns four coefficients of one band line per beat, with the marks
listed in the Interface document (coefficient interfaces). Received beats pass
unchanged. Lost high-band beats become 0. A lost low-band beat is rebuilt lane by
lane as the floor of the mean of the value above (same beat index, previous
precinct row of the stream) and the value to the left (the output lane before it,
or lane 3 of the previous output beat for lane 0).

Each lane depends on the lane to its left, and lane 3 feeds lane 0 of the next
beat. That recursion is the unit's critical loop, so it is computed in closed
form, one weighted sum per lane:

``out_i = floor((2^i a_i + 2^(i-1) a_(i-1) + ... + a_0 + left_0) / 2^(i+1))``

This equals the chained form ``out_i = floor((a_i + out_(i-1)) / 2)`` exactly,
because floor((x + floor(y / 2)) / 2) = floor((2x + y) / 4) for integers x and
y. Lane 3 is a five-term sum about 21 bits wide. The terms of the above values do
not depend on the loop, so only the add of ``left_0`` and the register sit in it.

Edge rules:

* start of a line (sol): lane 0 has no left value, so ``out_0 = a_0``. This is the
  closed form with ``left_0`` replaced by ``a_0``.
* first precinct row of a frame (frow): no row above, so ``out_i = left_0`` for
  every lane
* both: 0 in every lane
* beat index beyond the stream's region of the row store: handled as frow

Pipeline, counted in rising edges from the input handshake (edge 0):

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - edge
     - clock
     - step
   * - 0
     - ``clk_aon``
     - ``s_coef`` port register
   * - 1
     - ``clk_aon``
     - low-band beat index from sop, row-store address (stream region plus
       index), read and store flags
   * - 2
     - ``clk_cnc``
     - beat registered in the branch, row-store read issued to the even or odd
       macro
   * - 3
     - ``clk_cnc``
     - macro output registered, with only the bank select in front
   * - 4
     - ``clk_cnc``
     - partial sums of the row above per lane, the stream's stored left value,
       output selects
   * - 5
     - ``clk_aon``
     - ``m_coef`` port register, loaded from the lane recursion; the left value
       and the write-back are registered on ``clk_cnc`` at the same edge
   * - 6
     - ``clk_cnc``
     - write-back into the row store (or into its queue)

The index stage runs on the always-on clock because the branch gate enable is
registered: a beat taken after an idle period opens the gate in time for edge 2
and not earlier. The recursion from lane 3 of one beat to lane 0 of the next is
one adder per lane after an AND-OR select, since the weighted sum of the row
above is formed a cycle earlier.

The unit never stalls and the latency is exactly 5 cycles for every beat, within
the limit of 8 set by the inverse DWT's line buffers.

Row store
~~~~~~~~~

The two ``sram_256x64`` macros hold the even and odd beats of each stream's
low-band sequence, 2,048 coefficients in all. Each stream owns floor(512 /
``NUM_STREAMS``) beats, 256 beats (1,024 coefficients) at two streams, and beats
beyond that are not stored. The beat index counts low-band beats from sop, per
stream. Every low-band beat that leaves the unit, received or rebuilt, is written
back at its index. A one-entry write queue per macro holds a write while the
macro is read, because the read has a fixed slot in the pipeline and the write
does not. The read wins a conflict.

Minimum low-band row length and spacing. During lost rows the two single-port
macros are busy in almost every cycle, so two rules on the coefficient stream
keep every write-back ahead of the next row's read of the same index:

* a low-band row holds at least 4 beats
* a low-band beat that starts a precinct's low-band row, or that follows a
  low-band beat of another stream, comes after at least one cycle with no
  low-band beat

An exhaustive search of the queue and port schedule over one to three streams
with odd and even region sizes showed that a one-entry queue then never drops a
write and a write waits at most one cycle, and that rows of 2 or 3 beats read
stale values. A decoder meets the spacing rule in practice, because high-band
beats follow the low band of every precinct. Outside these rules a write can be
dropped when a read meets a full queue, and that index keeps the older row's
value. The latency never changes. The search covers the configured two
streams. It did not finish for four streams, so a build with more than three
streams would rest on simulation alone.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 16 18 16

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
     - wrapper
   * - reorder banks
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 11,235.8
     - ``sram_256x128``
   * - low-band row store
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404.5
     - ``sram_256x64``
   * - packet descriptors
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.0
     - 175.6
     - ``sram_64x28``

The macros take 12,815.9 um2, which we round to 12,816 um2. All pins are on the
left edge on M4. The Liberty views are typical only (clock to output 218 ps,
setup and hold 50 ps), so they carry a 10% derate and every figure that rests on
them is an estimate. The kit's models of the two larger macros OR each write into
the old word and the 64x28 has none, so the repository has its own behavioural
models of all three. A wrapper's read data is valid in the cycle after a read
cycle and holds until the next read. In test mode every chip enable is held low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 42

   * - clock
     - period
     - source
     - sinks
   * - ``clk_core``
     - 888 ps (1.125 GHz, rounded down)
     - chip PLL
     - packet path, concealment, all macros, core counters
   * - ``rx_clk_a``
     - 2,560 ps
     - MAC 1, asynchronous
     - parser A, FIFO A write side, MAC A counters
   * - ``rx_clk_b``
     - 2,560 ps
     - MAC 2, asynchronous
     - parser B, FIFO B write side, MAC B counters
   * - ``pclk``
     - 10,000 ps
     - APB, asynchronous
     - ``apb_regs``
   * - ``scan_clk``
     - 10,000 ps
     - tester
     - every flip-flop in shift and capture

Setup uncertainty is 3% of each period (26.6 ps on ``clk_core``, 76.8 ps on the
MAC clocks, 300 ps on the slow ones). Hold uncertainty is 8 ps. Derates are 5%
early and late on cells and nets, 10% on the SRAMs.

Resets
~~~~~~

``rst_core_n``, ``rx_rst_a_n``, ``rx_rst_b_n`` and ``presetn`` are active low.
Each ``reset_sync`` asserts its output asynchronously and releases it through 2
flip-flops in its own domain. Inside, every flip-flop uses the synchronous
active-high reset from that synchronizer, so every one of them maps to a scan
flop. Only the synchronizers are not scanned. Data-only registers have no reset
and are qualified by a valid bit that has one. While a domain is in reset its
ports accept nothing.

Crossings and their reset rules:

* Each ingress FIFO takes both resets, each synchronized into the other side.
  Both pointers are held at zero until both sides are out of reset. The core side
  sees the write side's reset as ``rd_peer_in_reset`` and drops the copy it was
  writing.
* Configuration is written only while the stream is disabled. The enables are
  synchronized into each domain with ``sync_2ff`` and qualify the other fields.
* Counters are read by a request and acknowledge toggle pair. The owning domain
  copies the counter into a hold register and sets its acknowledge equal to the
  request, and the APB side returns the value once the synchronized acknowledge
  equals the request. The APB side starts a read only when the two are equal, so
  a handshake that a reset of either side left open settles by itself. In reset
  the domain keeps setting its acknowledge equal to the request, without a copy,
  and sets an error flag at the same edge. The APB side ends a read answered so
  with ``pslverr``. The hold register and the error flag change only at an edge
  that changes the acknowledge, and the hold register never in reset, so both
  are stable whenever the APB side takes them. A read of a domain that is in
  reset, as seen through a synchronizer, ends with ``pslverr``.
* The root clock gates of ``clk_core`` are held open during ``rst_core`` and for
  4 cycles after it, so the synchronous resets reach the gated branches. The busy
  flags that drive the gates sit on the always-on branch.

What a reset of one domain alone does:

* ``rst_core_n`` clears the packet path, the concealment pipeline and the core
  counters. Every stored packet is lost without a loss beat and every stream
  relocks on its next header. Both FIFOs are emptied and show full to their
  parsers until the core is out of reset. The configuration stays.
* ``rx_rst_a_n`` (or ``_b_n``) clears its parser, the write side of its FIFO and
  its counters. The core ends the copy it was writing from that path in error,
  so the other path's copy of the packet can still complete the slot. The parser
  restarts after its first ``tlast`` at edge 2 or later.
* ``presetn`` clears the registers, so every stream is disabled and flushed in the
  core. Counters in the other domains keep their values.

The Interface document (Resets) gives the port behaviour in each case.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must be long enough for every clock, pipeline and handshake that it
clears. We use one rule for a level that crosses a two-flop synchronizer: a level
that lasts two periods of the destination clock has a rising edge at least half a
period from both of its ends (1,280 ps for the MAC clocks, 5 ns for ``pclk``), so
the first stage samples it cleanly at least once. Metastability at the other
edges only moves the result by a cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - reset
     - what must see it
     - needs
   * - ``rst_core_n``
     - ``clk_aon`` flip-flops (1 edge); gate-enable register, then the gated
       branches (2 edges); FIFO A and B write sides (``rx_clk`` synchronizers);
       APB status and counter reads (``pclk`` synchronizer)
     - 2 x 888 ps, 2 x 2,560 ps, 2 x 10 ns
   * - ``rx_rst_a_n``, ``rx_rst_b_n``
     - own domain (1 edge); FIFO read side (``clk_aon`` synchronizer); APB status
       and counter reads (``pclk`` synchronizer)
     - 2 x 2,560 ps, 2 x 888 ps, 2 x 10 ns
   * - ``presetn``
     - own domain (1 edge). The cleared enables stay 0 until a write after the
       release, at least 2 ``pclk`` cycles later, so every domain sees them.
     - 2 x 10 ns

The ``pclk`` side binds every reset at 30 ns. Seeing a reset needs two ``pclk``
periods (20 ns), and ``presetn`` must in addition outlast the echo of a counter
request that the reset leaves open, so that the first read after the reset does
not meet a stale acknowledge. A four-state simulation of the whole block needs
two ``pclk`` edges in reset before the APB registers are known. We use one
length for every reset. The synchronizer's own
release adds 2 edges with the reset still asserted in its domain, so a domain's
own logic is covered with room to spare. The snapshot handshake needs no further
length, because it settles by itself after a reset of either side. A read left
waiting when its domain is reset ends with the value copied for it, if the copy
was made before the reset, and otherwise with ``pslverr``. The
gate hold and ``s_coef_tready`` take their 4 cycles after the release and need
no length either.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - reset
     - ``clk_core`` cycles
     - ``rx_clk`` cycles
     - ``pclk`` cycles
     - time
   * - every reset
     - 34 (30.2 ns)
     - 12 (30.7 ns)
     - 3 (30 ns)
     - 30 ns

Each count must be met, so with the nominal clocks a reset pin is held low for at
least 30.7 ns. The clocks must run during the reset. A domain whose clock is
stopped is not cleared, and a FIFO side whose clock is stopped does not see the
other side's reset.

Modes
~~~~~

The modes are ``func``, ``shift`` and ``capture``. In ``func``, ``test_mode``
and ``scan_en`` are 0. In both test modes ``test_mode`` is 1, so every domain
clock is replaced by ``scan_clk`` in a ``clock_mux`` at its root, the reset
synchronizers are bypassed (their outputs follow the pins) and the macro chip
enables are held low. ``scan_en`` then selects between shift and capture. The
flow builds one tree per clock with both mux inputs free, and sign-off fixes
them by case analysis in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 22 24 22

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock of every domain
     - root and register-enable gates
     - flip-flop data
   * - ``func``
     - 0
     - 0
     - its own clock
     - functional enables
     - functional
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - open (``SE`` = 1)
     - previous flip-flop of the chain
   * - ``capture``
     - 1
     - 0
     - ``scan_clk``
     - functional enables
     - functional

Capture is the tester's stuck-at capture cycle, on ``scan_clk`` at 100 MHz. A
pattern loads every chain in shift, the tester drops ``scan_en``, sets the
inputs, gives one ``scan_clk`` pulse with ``scan_en`` low, then raises
``scan_en`` again and unloads the chains while it loads the next pattern. In
capture each flip-flop takes its functional next state:

* Every domain is on ``scan_clk``, so the functional crossings between domains
  (synchronizer first stages, FIFO words into ``rd_data``, snapshots into
  ``apb_prdata``, the static configuration into the parsers and the scheduler)
  are plain setup and hold paths on one clock, through four trees built for
  different functional latencies. The ``scan_clk`` legs padded to the core
  tree's insertion (Clock structure) keep these within the hold margin.
* The root gates and the register-enable gates follow their functional
  enables, because their ``SE`` is ``scan_en``. A gated register captures only
  if its gate's enable, itself a scanned register or its logic, is 1.
* Each reset pin acts as a synchronous input from the tester through the
  bypass. The reset synchronizer flip-flops are not scanned and are still
  cleared asynchronously by their pins.
* The SRAMs are disabled, so their outputs hold the last read and their
  inputs are ignored. Their pins are still timed.

The block has no at-speed capture. Capture is timed at the ``scan_clk`` period
with the tester's input and output budgets of shift (Port budgets), and every
path of the mode is a single-cycle path on ``scan_clk`` with no exception.

Clock structure
---------------

Idle power needs the ``clk_core`` tree cut near its root. Right after the scan
mux sit one always-on branch and two gated branches:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - branch
     - sinks
     - gate enable
   * - ``clk_aon``
     - synchronizers, gate enables, busy flags, FIFO read sides, core counters,
       PTP and every core port register
     - none
   * - ``clk_pkt``
     - merge, slots, heads, writer, page pool, scheduler, reader, reorder and
       descriptor macros
     - FIFO words waiting, a stream enabled or flushing, ``packet_control`` or
       ``packet_buffer`` busy, reset hold
   * - ``clk_cnc``
     - concealment pipeline and row store
     - ``conceal`` busy, reset hold

Each gate is an ``ICGx1_ASAP7_75t_R`` in the RTL (``ICGx4_ASAP7_75t_SL`` after the clock tree stage) with ``SE`` = ``scan_en``, and its enable is
registered on ``clk_aon``. With all streams unsubscribed, the FIFOs stay empty
because the parsers forward nothing, so ``clk_pkt`` stops, and the parsers' own
registers do not load. Finer gates come from register enables in synthesis.

The branches are built to one insertion delay, with a target of 30 ps between
branch means, and the skew across all of them is held to the 80 ps limit. The
port registers sit on ``clk_aon`` because the port-register clock limit is 5% of
the period (44 ps) around the mean.

In shift, ``scan_clk`` reaches the four domain muxes through legs padded to the
core tree's insertion delay (limit 350 ps).
That keeps chain hops and the functional crossings, which become timed paths in
shift, within the hold margin without long delay chains. Chains never cross a
clock tree, so no lock-up latch is needed.

The SRAM clock pins are taken off the tree builder's macro tree and balanced with
the registers, and the SRAM input hold is met by delay cells (see hold budget).

The flow builds the trees in this order:

* The core mux, both root gates and a root buffer for ``clk_aon`` stand together
  at the centroid of the core clock's sinks, so the three branches start at one
  point. These few root cells are SLVT (``AO22x2``, ``ICGx4`` and ``BUFx16f``),
  and every other clock cell is LVT.
* Every register-enable gate from synthesis drives its registers directly,
  with no tree of its own. A gate with more than 16 sinks is cloned, and each
  clone takes the sinks of one region. The clone is sized by its sink count
  (``ICGx1`` to ``ICGx4``).
* The tree builder builds one tree below each branch root and below the MAC
  and APB muxes. Its sinks are the registers, the gate clones and nothing else.
* Every register left on a leaf net of those trees is moved behind a cluster
  buffer (``BUFx4f``, at most 16 registers, by place), so every register is
  exactly one cell below the tree. From 4 to 16 loads a ``BUFx4f`` is within 3 ps
  of the sized gate clone at SS, TT and FF, so the balance that the tree builder
  reaches at the gate and buffer inputs holds at the registers.
* Each SRAM clock pin gets a ``BUFx6f`` of its own beside the pin, fed from the
  nearest leaf net of its branch, so the macros sit at the same depth as the
  registers and no leaf net carries a 25 fF macro pin.
* The shallower core branches are delayed at their root, right after the root
  gate or root buffer, by ``BUFx12`` stages until each branch's mean register
  arrival at SS is within half a stage of the deepest branch.
* In shift, the ``scan_clk`` leg into each MAC and APB mux gets a chain of
  ``BUFx4f`` beside the mux until that domain's mean arrival at SS is within
  half a stage of the core tree's. The functional clocks do not pass through
  these buffers, so functional insertion is unchanged. What is left of shift
  hold along the chains and across the domains is repaired with delay cells.

Insertion delay and skew are counted from the clock port at the register and
SRAM clock pins, with the late rising arrival, without the OCV derates. The
run records give the figures.

Scan
----

Full scan with 16 chains, each within one clock tree: 13 on ``clk_core``, one
each on the MAC clocks and one on ``pclk``, at most about 1,000 flip-flops per
chain in the plan. At the estimated count the core chains get about 1,200
flip-flops each and the MAC chains about 1,900, because each holds its FIFO's
storage (8 x 138 bits), so the MAC chains set the shift length (1,900 cycles, 19
us at 100 MHz). The flip-flops become
``SDFHx*`` after floorplan and the chains are stitched after global placement.
``SDFHx1`` has only QN, so the chains invert. No chain ends on a synchronizer's
first stage, and the synchronizers themselves are not scanned.

Floorplan
---------

Cell area estimate at four streams:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - count
     - area each (um2)
     - area (um2)
   * - scan flip-flops (``SDFHx1``, 1.35 x 0.27 um)
     - 20,000
     - 0.365
     - 7,290
   * - other cells (mean between ``NAND2xp33`` and ``NAND2x1``)
     - 30,000
     - 0.067
     - 2,010
   * - total
     - 50,000
     -
     - 9,300

Of the flip-flops, 5,400 are window slots (4 x 1,344) and 4,600 are page links
(512 x 9). The first synthesis fixes the real figure.

Core size: (12,816 + 9,300) / 0.54 = 40,956 um2, which as a 3:2 rectangle with the
long edges north and south is sqrt(1.5 x 40,956) = 248 um by 165 um.

* The eight reorder banks stand upright in one row along the south edge, in four
  pairs that face each other across an 18 um pin channel. A pair is 2 x 16.72 +
  18 = 51.44 um wide, so the row is 205.8 um, 217.8 um with 4 um between pairs
  (two 2 um halos). The channels hold each pair's write and read registers.
* The two row-store macros stand stacked at the south-east corner (2 x 42 = 84
  um, the bank height), flush with the east and south edges, pins facing west.
  Bank row, halos and row store take 238.5 um of the 248 um width, leaving about
  9 um.
* The logic fills the 79 um strip above the banks (165 - 84 - 2 um halo), in the
  order of the data: parsers and FIFO write sides on the west, merge and writer
  west of centre, scheduler and page pool in the centre under the PTP pins,
  reader east of centre and concealment on the east above its row store.
* The descriptor macros sit in the centre of the strip against the top of the
  bank row, between writer and reader.
* Macros are on the manufacturing grid with a 2 um halo, and each channel gets
  taps at both row ends. Channel mouths get soft blockages if global routing
  shows overflow there.

Power grid: M1 and M2 rails, M5 and M6 mesh, M7 and M8 straps. The block's supply
pins are the M8 straps that the chip grid lands on. The SRAMs' M4 rails are
crossed by M5. Static IR drop stays within 3% per rail with 4 mW per reorder bank
and 1 mW per other macro (36 mW of macros at full load). Signal routing uses M2 to
M7.

Timing budget
~~~~~~~~~~~~~

The stage budget at 888 ps, with clock to output and setup from the SS Liberty of
``SDFHx1`` (1.4 fF load, sharp clock):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - item (ps)
     - within a branch, RVT launch
     - within a branch, LVT launch
     - between branches, LVT launch
   * - period
     - 888
     - 888
     - 888
   * - setup uncertainty (3%)
     - -26.6
     - -26.6
     - -26.6
   * - clock to output, with 5% derate
     - -94.5
     - -72.5
     - -72.5
   * - setup
     - -30
     - -30
     - -30
   * - clock derate on the unshared clock path (10% of 100 ps, of 280 ps)
     - -10
     - -10
     - -28
   * - skew (local, or local plus 30 ps between branch means)
     - -20
     - -20
     - -50
   * - left for logic and wire, after 5% data derate
     - 673
     - 694
     - 649

So we plan on about 700 ps of logic and wire within a branch, which needs LVT
launch flops on the tightest paths, and about 650 ps between branches. The known
tight paths are the judging cycle, the concealment recursion, SRAM read data (240
ps with derate) across the bank row, which is registered in the channel first,
the free-page find-first over 512 bits, and ``m_pkt_tready`` to the output
register enables. Synthesis uses RVT first, then LVT, and SLVT only where a path
needs it (limit 28% of cells).

Hold budget
~~~~~~~~~~~

The SRAM inputs need 50 ps of hold, 55 ps with the 10% derate, plus the 8 ps hold
uncertainty and about 20 ps of skew between the launching register and the macro
clock pin, so data must arrive 83 ps after the clock edge. At FF, ``SDFHx1``
gives about 35 ps of clock to output, so each input needs about 50 ps more. A
``HB1xp67`` adds about 15 to 20 ps at FF, so two or three per pin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - macro inputs (ce, we, address, data)
     - macros
     - pins each
     - pins
     - area (um2)
   * - ``fakeram_256x128``
     - 8
     - 138
     - 1,104
     - 161
   * - ``fakeram_256x64``
     - 2
     - 74
     - 148
     - 22
   * - ``fakeram7_64x28``
     - 2
     - 36
     - 72
     - 10
   * - total, 2.5 ``HB1xp67`` (0.058 um2) per pin
     -
     -
     - 1,324
     - 193

The hold-buffer limit is 10% of cell area, about 930 um2, so the SRAM inputs use
about 200 um2 and leave about 730 um2 for the crossings made timed in shift and
for the corners.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Every port is
registered next to its pin with no logic between pin and flip-flop, except
``m_pkt_tready``, and from release 1.2 ``scan_out``, which leaves through an
AND gate with ``test_mode`` ahead of its port buffer.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - ports
     - edge
     - external (ps)
     - left inside (ps)
   * - ``s_axis_a_*``, ``s_axis_b_*`` in
     - west
     - 1,400
     - 2,560 - 1,400 - 76.8 - 30 setup = 1,053 of wire
   * - ``m_pkt_*``, ``s_coef_tready``, ``m_coef_*`` out
     - east
     - 400
     - 888 - 400 - 26.6 - 90 clock to output = 371 of wire
   * - ``s_coef_*`` in
     - east
     - 360
     - 888 - 360 - 26.6 - 30 = 471 of wire
   * - ``m_pkt_tready`` in
     - east
     - 360
     - 471 / 1.05 = 449 for the buffer tree to about 150 register enables and
       the FIFO pop
   * - ``ptp_time_ns`` in
     - north
     - 450
     - 888 - 450 - 26.6 - 30 = 381 of wire
   * - ``apb_*`` in
     - north
     - 4,000
     - 10,000 - 4,000 - 300 - 30 = 5,670
   * - ``apb_*`` out
     - north
     - 4,500
     - 10,000 - 4,500 - 300 - 90 = 5,110

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. ``clk_core``
and ``rst_core_n`` enter at the middle of the north edge, the MAC clocks and
resets on the west edge beside their streams, and ``pclk`` and ``presetn`` beside
the APB pins.

In both test modes the tester drives every input from 1 ns to 4 ns after the
``scan_clk`` edge and strobes every output 4 ns before the next edge, both
counted from the mean ``scan_clk`` arrival at the registers. An input path then
has 10,000 - 4,000 - 300 = 5,700 ps to its register, and an output path as
much from its register. A hold check at an input has the tester's 1 ns on its
side, and an output must hold until the edge after its strobe.

Verification
------------

A Python reference model of the packet path and the concealment arithmetic comes
with this specification, before the RTL. It gives the expected output of the
committed cases in ``tests/cases``.

Two Murphi models check the merge and playout rules before the merge RTL is
written, at the smallest size at which requests collide (``make model``). The
message model has two paths that lose, reorder, duplicate and end copies in
error. The pipeline model has the merge, slot states, page and descriptor pools
and the scheduler cycle by cycle, with the interlock between merge and scheduler
and only the stalls and bypasses stated here. Both check at most one delivery per
sequence number, order, loss only when neither copy ended good, no leaked page
or descriptor, and no deadlock. Each counterexample becomes a case of the
``collide`` run.

The self-checking top-level testbench is written from the Interface document by a
different author than the RTL. Each run takes ``+test=NAME`` and ``+seed=N``, and
all twelve take under 40 s together on Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``workload``
     - both links at line rate, all streams, decoder back-pressure, coefficients
       every cycle. Prints ``FIGURE coef_gsps`` and ``FIGURE
       conceal_latency_cycles`` and gives the activity for full-load power.
   * - ``idle``
     - all streams unsubscribed, links busy with other traffic. Nothing leaves
       ``m_pkt``. Gives the activity for idle power.
   * - ``loss_reorder``
     - loss, reorder and duplicates on both paths
   * - ``copy_error``
     - a copy ending in error while the other is filling or already dropped, MAC
       error, oversize, FIFO overflow end
   * - ``skew``
     - path skew up to the window with a loss on the leading path, outage and
       return of the leading path at full rate
   * - ``lock``
     - random first sequence number, sender restart (relock), slow stream, window
       edges, sequence wrap
   * - ``exhaust``
     - page and descriptor exhaustion, early release when the pool is low
   * - ``reset_each``
     - each reset alone in mid-traffic at its minimum length, from a random start
       state, in each cycle of a transfer between clocks, and an access in the
       first cycle after each reset ends
   * - ``reset_all``
     - all resets together at minimum length, then traffic
   * - ``apb``
     - register map, refused writes, counter reads (also with every stream
       disabled and the packet branch gated), ``pslverr`` for a domain in reset,
       disable mid-traffic and re-enable (flush)
   * - ``conceal``
     - concealment vectors, left edge, first precinct row, first frame after
       enable, latency
   * - ``collide``
     - both paths' headers in one cycle, merge and scheduler on one stream, bank
       and descriptor conflicts, the model checkers' counterexamples

The project's own short scripts cover a scan shift simulation through every
chain, a four-state reset simulation (Icarus) in which no control output is
unknown after reset, skew and insertion delay per domain with macro pins counted,
SLVT share, hold-buffer area per mode and corner, idle power from the idle run
against the workload's, and utilization. Everything else is checked by the
``signoff`` command. The block has no hierarchy of hardened partitions, so the
sign-off timing of the flat layout is the whole timing, and no separate flat
timing script is needed.

RTL freeze
----------

The RTL is frozen at commit 25925da. Its netlist at 54% starting utilization
gives a die of 251.10 x 167.40 um (42,034 um2) with the long edges north and
south. From here on an RTL change needs a reason from a report, a review or a
failing test.

Flow
----

The flow is Yosys and OpenROAD Tcl, one script per stage with a checkpoint after
each, driven by make: synthesis, scan flop mapping, floorplan and macro and pin
placement, power grid, placement with chain stitching, clock tree, routing and
the hand-off views (GDS, abstract LEF, Liberty per mode and corner, SDC, netlist,
SPEF). Constraints are written per mode (``func`` and ``shift``), by clock and
interface. CI runs the flow through global placement on every landing. The full
run to GDS and sign-off runs outside CI.
