Reference model and test cases
==============================

The reference model in ``model/djr_model.py`` gives the expected output of the
concealment unit and of the packet path for the committed cases in
``tests/cases/``. The testbench replays these files and compares what leaves
``m_coef`` and ``m_pkt`` against them. Everything is written by
``model/gen_cases.py`` from fixed seeds, so a regeneration gives identical
files.

The cases are written for the stream count of the design. The model reads
``NUM_STREAMS`` from the parameter of the top level (``rtl/borneo_djr.sv``),
and the generator sizes every case to it. The figures below are for two
streams. A change of ``NUM_STREAMS`` therefore needs a regeneration, and the
unit tests fail until it has been done.

Concealment model
-----------------

The concealment model is bit-exact. It takes one ``s_coef`` beat at a time and
returns the ``m_coef`` beat, keeping the row store per stream, the beat index
from the start of precinct and lane 3 of the previous output beat. It computes
each lane with the closed form that the hardware uses and the unit tests check
it against the lane-by-lane definition for every combination of extreme values
and edge flags.

The vectors hold 1,952 beats of two streams, interleaved by precinct:

- stream 0 alternates 8-beat low-band lines with 2-beat high-band lines, 16
  low-band beats per precinct, and sends its last five precincts back to back
- the last stream (stream 1) opens every precinct with a high-band line, so the
  start of precinct falls on a beat that does not count in the row store, and
  has 264 low-band beats per precinct, eight past its 256-beat region

With more than two streams, the streams between these two alternate longer
lines (22 low-band beats per precinct).

Every low-band row is at least 16 beats long, and every precinct ends with a
high-band line, so the row store's spacing rule holds however the file is
replayed. Of the 16 precincts, 10 are lost (1,288 beats). Most are drawn at
random, and we force the edge cases: a lost first precinct row (left only, zero
at the start of each line), two lost rows in succession, a lost row below a
received one, and on the last stream a lost row whose last eight beats lie
beyond the region, so they are rebuilt as in a first row. Every stream begins
with a first precinct row, so no lost beat reads a row-store entry that was not
written since reset. Coefficients are -32768 or 32767 in a quarter of the
lanes. Input data of lost beats is random and must be ignored.

The output does not depend on timing. The bench may drive the beats in any
cycles and may replay the file back to back any number of times with the same
expected output, because every stream starts over with a first precinct row.
The latency is not in the file.

Packet path model
-----------------

The packet path model is an event model at transaction level with a time
resolution of 1 ps. It holds two parsers, the merge with its slot states,
heads and relock counters, the page and descriptor pools, the playout
scheduler and the reader. A copy arrives as a whole packet at its start time,
which is also the PTP time of its header. Words arrive every two beats of
2.56 ns, a page is taken at every fourth word and the end comes after the last
beat. The reader works through a record queue in order, and while the queue is
full the scheduler waits.

The reader reads one word per cycle into an output buffer of nine beats, the
8-word FIFO in front of the ``m_pkt`` port registers and the port register
itself. A word is read only with a credit, which comes back when the beat read
nine beats earlier has left the port. In a decoder stall window the reader
therefore keeps taking records until nine beats are waiting, and then stops.
A released packet frees its descriptor and pages once its last word has been
read from the banks, not when it leaves the port. The pool walks one chain at
a time and returns a page every two cycles.

The model leaves out FIFO overflow (the core drains the ingress FIFOs faster
than a link fills them), resets, stream disable and flush, tag errors and the
APB counters.

What can be compared
~~~~~~~~~~~~~~~~~~~~

The RTL adds pipeline latencies that the model does not know, so only the
outcome is compared:

- per stream, the sequence of records on ``m_pkt`` (released or lost, sequence
  number, length and data), exactly and in order
- the set of packets delivered, which follows from the above
- that nothing else leaves ``m_pkt`` by the end time of the case

The interleaving of streams on ``m_pkt`` and the cycle of each record are not
compared. A record of kind 02 (early release) tells that the model released
the packet before it was due because the pool was low. The RTL may release the
same packet early or on time, so the bench treats kinds 00 and 02 alike. In
the cases where the pool never runs low (all but ``exhaust``), a record of kind
00 or 01 never leaves the block before its ``model_ns``, which the bench may
check as a lower bound.

The generator runs each case in 64 timing variants and fails if any of them
changes the outcome. A case is therefore committed only if its result holds
for the timing in the table below, and the races inside that range have been
designed out with margin.

.. list-table:: Timing variants
   :header-rows: 1

   * - quantity
     - values
   * - header latency per link
     - 0 or 40 ns on A, 0 or 40 ns on B, or 20 ns on both
   * - scheduler reaction after a due time
     - 0 or 30 ns
   * - reader
     - one word per cycle, or one word per four cycles with 30 ns latency and
       frees 25 ns later
   * - pool and record queue
     - 512 pages with 9 records waiting, or 509 pages (prefetched pages held
       back) with 4 records waiting
   * - output buffer
     - nine beats, or none (the reader stops as soon as a stall window opens)

The output buffer matters only inside a stall window, where the packets that
the reader has read completely free their descriptors and pages before the
window closes. In ``exhaust`` each window opens before any packet is due, and
the first packet to fall due in it is longer than nine words (1,460 bytes in
the page phase, 400 bytes in the descriptor phase). The reader stops inside
that packet and frees nothing until the window closes, whatever the depth of
the buffer.

Random back-pressure on ``m_pkt_tready`` outside the stall windows is allowed
if ``tready`` is high in at least half of the cycles.

Replaying a packet case
-----------------------

A case ``NAME`` has four files: ``packets_NAME_cfg.hex``, ``packets_NAME_a.hex``,
``packets_NAME_b.hex`` and ``packets_NAME_exp.hex``. Every file is read with
``$readmemh``. Its first line is a comment saying that it is generated and the
second a comment that lists its fields. In the link and expected files a last
line of its own marks the end. The bench:

#. releases the resets, reads the stream count from CAPS and fails unless the
   cfg file has exactly that many stream lines before its four stall windows
#. writes the stream configuration from the cfg file over APB, enable last
#. takes that moment as time 0 of the case and drives ``ptp_time_ns`` with the
   nanoseconds since then
#. drives every packet of a link file on consecutive ``rx_clk`` cycles
   (``tvalid`` high throughout), starting at the first rising edge at or after
   the packet's start time, with ``tvalid`` low between packets
#. holds ``m_pkt_tready`` low in each stall window of the cfg file
#. runs until the end time in the last line of the expected file, and then
   checks that every expected record has been seen and no other

The generator leaves at least eight idle beats between packets on a link, so a
packet always ends before the next one starts. The first packet of each link
file is a 16-byte packet of an unknown SSRC at time 0, which the parser
discards as the start of its first frame after reset.

.. list-table:: packets_NAME_cfg.hex, 16 hex digits per line
   :header-rows: 1

   * - lines
     - bits
     - field
   * - 0 to ``NUM_STREAMS`` - 1, stream s
     - 63:56
     - enable (01 or 00)
   * -
     - 55:48
     - payload type
   * -
     - 47:32
     - playout delay in 8 ns units
   * -
     - 31:0
     - SSRC
   * - ``NUM_STREAMS`` to ``NUM_STREAMS`` + 3, stall window
     - 63:32
     - start in ns
   * -
     - 31:0
     - end in ns, 0 for an unused window

.. list-table:: packets_NAME_a.hex and packets_NAME_b.hex, 28 hex digits per line, one 64-bit beat
   :header-rows: 1

   * - bits
     - field
   * - 111:80
     - start time of the packet in ns, the same on every beat of a packet
   * - 79:72
     - flags: [0] ``tlast``, [1] ``tuser`` (MAC error, on a last beat only),
       [2] first beat of a packet, [3] end of file (this line carries nothing else)
   * - 71:64
     - ``tkeep``
   * - 63:0
     - ``tdata``

.. list-table:: packets_NAME_exp.hex, 32 hex digits per line, one record
   :header-rows: 1

   * - bits
     - field
   * - 127:96
     - ``model_ns``, the time of the model's release or loss decision; in the
       end line, the end time of the case
   * - 95:64
     - checksum of the released packet, 0 for a loss
   * - 63:48
     - length in bytes with the header word, 0 for a loss
   * - 47:32
     - sequence number
   * - 31:24
     - stream
   * - 23:16
     - kind: 00 release, 01 loss, 02 early release, FF end line
   * - 15:0
     - 0

Records are grouped by stream in stream order, each group in output order.
Comment lines near the top give the counts per stream.

Packet contents
~~~~~~~~~~~~~~~

Every packet of a stream carries a valid header unless the case damages it on
purpose. Byte 0 is 80h, byte 1 holds the marker and the payload type, the
timestamp is a per-sender base plus 1,500 per frame, and byte 12 has T = 1,
L on the last packet of a frame (the marker equals L) and the frame counter
modulo 32. The P counter is the packet's index in its frame. Byte ``k`` of the
payload after the 16-byte header is::

    (7 * seq + k + 31 * stream) mod 256

with ``seq`` the 16-bit sequence number and ``stream`` the stream index, so the
bench can check the data of a released packet without the file. The checksum
runs over the whole stored packet, header included. The packet is cut into
32-bit words, byte ``4i`` in bits 7:0 of word ``i``, and the last word is padded
with zeros. Starting from 0, each word is folded in as
``checksum = {checksum[30:0], checksum[31]} ^ word``.

Cases
-----

Each packet case is named after the bench run that uses it. Delays are per
stream and the counts are those of the expected file.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - released
     - lost
     - end (us)
   * - ``workload``
     - both links at line rate, every stream, 200 to 1,460 bytes, B 250 to
       350 ns behind A, 2% of copies lost on one link
     - 48
     - 0
     - 19.2
   * - ``idle``
     - every stream disabled, unknown SSRCs at line rate on both links, then
       packets of the disabled streams
     - 0
     - 0
     - 9.5
   * - ``loss_reorder``
     - loss on one link and on both, reorder on one link and on both (within
       the delay, and past it so that the packet is lost and its copies late),
       duplicates on one link, unknown SSRCs
     - 145
     - 15
     - 60.0
   * - ``copy_error``
     - MAC errors and oversize packets on one copy or both, first with copies
       that overlap (B 60 ns behind), then with B 2 us behind, and headers
       with a bad version, padding bit, payload type, marker, timestamp or
       SSRC, and packets shorter than 16 bytes
     - 44
     - 17
     - 47.2
   * - ``skew``
     - B 8 us behind A against a 9 us delay, losses on A filled from B, an
       outage of A for 3 us and then A at line rate
     - 110
     - 0
     - 71.8
   * - ``lock``
     - stream 0 at a random first sequence number, a sender restart that
       relocks on the 64th header outside the window 16 numbers before the
       wrap, the wrap through 0 with losses, then head+63 kept and head+64
       dropped as ahead and then declared lost. Stream 1 is slow (one packet
       every 5 us against a 2 us delay).
     - 132
     - 6
     - 71.1
   * - ``exhaust``
     - all pages used during a 16 us stall, then all descriptors during an
       8.5 us stall (one-page packets after one of 400 bytes), then early
       release of the last stream, which has a 10 us delay, at twice the line
       rate over both links
     - 180
     - 63
     - 74.4
   * - ``collide``
     - both copies of every packet in the same nanosecond, 8 ns delay on every
       stream but the last, MAC errors on one or both copies
     - 157
     - 3
     - 46.4

At two streams the windows alone hold 128 packets, as many as there are
descriptors. In ``exhaust`` the descriptors therefore run out only because the
records that the scheduler has released during the stall keep their
descriptors until the reader has read them. A copy that finds no descriptor and
one that is dropped as ahead are both lost later, so the outcome does not
depend on the depth of the record queue.

Regenerating
------------

The cases are rewritten with::

    python3 model/gen_cases.py

which takes about 12 seconds and needs only the Python standard library. The
unit tests of the model run with ``python3 -m pytest tests/model``. They check
the arithmetic, the packet rules on small hand-made cases, that the committed
files equal a fresh generation, that replaying the files through the readers
gives the expected records and that a corrupted expected value is detected.
