Interface
=========

``borneo_djr`` takes the UDP payloads of up to ``NUM_STREAMS`` SMPTE ST 2110-22
JPEG XS streams from two 25GbE MACs, each stream sent once on each link as in
SMPTE ST 2022-7. It keeps one good copy of every packet, puts the packets back in
sequence order and hands them to the entropy decoder on ``m_pkt`` at their
playout time, with a loss beat for every packet that never arrived. Coefficients
come back from the decoder on ``s_coef`` and leave for the inverse DWT on
``m_coef`` five cycles later, with the low bands of lost precincts rebuilt and
their high bands zeroed.

This note gives what is seen at the ports and registers. Sizes are given for
``NUM_STREAMS`` = 2, the built size, where a number depends on it, with the general rule next to
it. Bit 0 is the least significant bit of every field, and byte k of a bus is
``[8k+7:8k]``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

Every reset pin is active low and may be asserted at any time. It is released
through a two-flop synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (888 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset (packet path, concealment, core counters)
   * - ``rx_clk_a``
     - in
     - 1
     -
     - Receive clock of MAC port 1, 390.625 MHz (2,560 ps)
   * - ``rx_rst_a_n``
     - in
     - 1
     - async
     - Reset of parser A and the write side of ingress FIFO A
   * - ``rx_clk_b``
     - in
     - 1
     -
     - Receive clock of MAC port 2, 390.625 MHz
   * - ``rx_rst_b_n``
     - in
     - 1
     - async
     - Reset of parser B and the write side of ingress FIFO B
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset (registers, configuration)

MAC streams
~~~~~~~~~~~

Ports A and B are identical. The MAC receive path cannot be stalled, so there is
no ``tready``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``s_axis_a_tdata``
     - in
     - 64
     - ``rx_clk_a``
     - Payload bytes, lane k is the k-th byte on the wire
   * - ``s_axis_a_tkeep``
     - in
     - 8
     - ``rx_clk_a``
     - Byte valid, all ones except on the last beat
   * - ``s_axis_a_tvalid``
     - in
     - 1
     - ``rx_clk_a``
     - Beat valid
   * - ``s_axis_a_tlast``
     - in
     - 1
     - ``rx_clk_a``
     - Last beat of a UDP payload
   * - ``s_axis_a_tuser``
     - in
     - 1
     - ``rx_clk_a``
     - MAC error (bad frame check sequence), read on the last beat only
   * - ``s_axis_b_*``
     - in
     -
     - ``rx_clk_b``
     - As port A

Packet stream to the decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``m_pkt_tdata``
     - out
     - 128
     - ``clk_core``
     - Packet bytes, byte k is the k-th byte of the beat
   * - ``m_pkt_tkeep``
     - out
     - 16
     - ``clk_core``
     - Byte valid, contiguous from byte 0
   * - ``m_pkt_tvalid``
     - out
     - 1
     - ``clk_core``
     - Beat valid
   * - ``m_pkt_tready``
     - in
     - 1
     - ``clk_core``
     - Decoder ready. The only input that is not registered at its pin.
   * - ``m_pkt_tlast``
     - out
     - 1
     - ``clk_core``
     - Last beat of a packet, or a loss beat
   * - ``m_pkt_tuser``
     - out
     - 4
     - ``clk_core``
     - [0] loss beat, [3:1] stream index

Coefficients
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``s_coef_tdata``
     - in
     - 64
     - ``clk_core``
     - Four coefficients, lane i at ``[16i+15:16i]``, two's complement
   * - ``s_coef_tvalid``
     - in
     - 1
     - ``clk_core``
     - Beat valid
   * - ``s_coef_tready``
     - out
     - 1
     - ``clk_core``
     - 1 whenever the core is out of reset and its gate hold has ended
   * - ``s_coef_tuser``
     - in
     - 8
     - ``clk_core``
     - Beat marks, see below
   * - ``m_coef_tdata``
     - out
     - 64
     - ``clk_core``
     - Four coefficients to the inverse DWT, lanes as ``s_coef_tdata``
   * - ``m_coef_tvalid``
     - out
     - 1
     - ``clk_core``
     - Beat valid. There is no ready, the inverse DWT always takes the beat.
   * - ``m_coef_tuser``
     - out
     - 8
     - ``clk_core``
     - The ``s_coef_tuser`` of the same beat, unchanged

PTP time, APB and scan
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ptp_time_ns``
     - in
     - 48
     - ``clk_core``
     - PTP time in ns, synchronous to ``clk_core``. Bits [14:3] are used.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits [1:0] ignored
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - Select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - Write
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer refused, valid with ``apb_pready``
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 100 MHz, replaces every domain clock in test mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture. Selects ``scan_clk``, bypasses the reset
       synchronizers, holds every SRAM chip enable low.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable, also forces the clock gates open
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Chain outputs. The RTL ties them low. In the netlist the chains are
       stitched after placement. From release 1.2 (ECO 1) each bit is 0
       while ``test_mode`` is 0 and the last flip-flop of its chain while
       ``test_mode`` is 1 (shift and capture). In releases 1.0 and 1.1 each
       bit is the last flip-flop of its chain in every mode, so it toggles in
       functional mode too. With ``scan_clk`` stopped in shift mode it holds
       its value.

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_clk`` may be
stopped. The two pins select the mode:

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - ``test_mode``
     - ``scan_en``
     - mode
     - behaviour
   * - 0
     - 0
     - ``func``
     - Functional clocks and resets, ``scan_out`` at 0 (from release 1.2)
   * - 1
     - 1
     - ``shift``
     - Every flip-flop on ``scan_clk`` shifts its chain, every clock gate is open
   * - 1
     - 0
     - ``capture``
     - Every flip-flop on ``scan_clk`` takes its functional next state, the clock
       gates follow their enables, each reset pin acts as a synchronous input
   * - 0
     - 1
     - none
     - Not supported. The clock gates would be forced open in functional mode.

``test_mode`` is static through a test session. It changes only while
``scan_clk`` and the functional clocks are stopped, and the reset pins must be
asserted for the minimum reset length after a return to functional mode.
Between shift and capture only ``scan_en`` changes, as a tester input with the
same timing as the others, from 1 ns to 4 ns after a rising edge of
``scan_clk``:

* Shift to capture: ``scan_en`` falls after the last load edge, and the next
  edge is the capture edge.
* Capture to shift: ``scan_en`` rises after the capture edge, and the next edge
  is the first unload edge. ``scan_out`` shows the last flip-flop of each chain
  from the capture edge on, so the tester compares it before that first edge.

A clock gate's output is low while ``scan_clk`` is low and its latch is
transparent, so a change of ``scan_en`` gives no partial pulse as long as it
settles at every gate and scan flip-flop before the next rising edge. The scan
enable tree takes about 4 ns at SS, which leaves more than 1 ns of the period.
Only stuck-at capture is supported, at the ``scan_clk`` rate of 100 MHz. The block
has no at-speed capture.

MAC input
---------

Framing and byte order
~~~~~~~~~~~~~~~~~~~~~~

Each packet on ``s_axis_a`` or ``s_axis_b`` is one UDP payload, from its first
beat to the beat with ``tlast``. ``tvalid`` may drop between beats. ``tkeep`` is
all ones on every beat but the last, and on the last beat it is contiguous from
lane 0. Other ``tkeep`` patterns are outside this interface.

A MAC delivers packets at most at the rate of a 25GbE link with 66 bytes of
framing each (a 16-byte payload every 26.24 ns). Faster bursts of short packets
can overflow the ingress FIFO.

Lane k of a beat is the k-th byte on the wire. The parser packs two beats into a
128-bit word as {second beat, first beat}, so byte k of a word is the k-th byte
of its 16. The first word of every packet is the header word: the RTP header
(RFC 3550, section 5.1) in bytes 0 to 11 and the JPEG XS payload header
(RFC 9134, section 4.3) in bytes 12 to 15.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - field
     - bytes and bits
     - use
   * - V, P, X, CC
     - byte 0 [7:6], [5], [4], [3:0]
     - must be 2, 0, 0, 0
   * - M
     - byte 1 [7]
     - must equal L
   * - PT
     - byte 1 [6:0]
     - must equal the stream's payload type
   * - sequence number
     - {byte 2, byte 3}
     - slot and order
   * - timestamp
     - bytes 4 to 7, big-endian
     - frame check, see below
   * - SSRC
     - bytes 8 to 11, big-endian
     - selects the stream
   * - T, K, L, I
     - byte 12 [7], [6], [5], [4:3]
     - L must equal M
   * - F counter
     - {byte 12 [2:0], byte 13 [7:6]}
     - frame check, see below
   * - SEP and P counters
     - bytes 13 to 15, 11 bits each
     - not checked

Checks and drops
~~~~~~~~~~~~~~~~

The parser judges a packet on its header word and either forwards it to its
ingress FIFO or drops it whole. Only streams whose ``CTRL.enable`` is 1, as seen
through the synchronizer into the MAC domain, take part.

* **No match**: the SSRC equals the SSRC of no enabled stream. Otherwise the
  packet belongs to the lowest-numbered enabled stream with that SSRC.
* **Bad header**: V, P, X or CC is wrong, or PT differs from the stream's PT,
  or M differs from L, or the F counter equals that of the last packet
  forwarded for this stream while the timestamp differs. A packet shorter than
  16 bytes is counted as bad header, whatever its SSRC. After a reset of the
  MAC domain, and while the stream is disabled, there is no last packet and the
  frame check passes.
* **Oversize**: a forwarded packet longer than 1,460 bytes (header word
  included) is ended in error at the word that crosses 1,460 bytes, and the rest
  of it is dropped.
* **MAC error**: ``tuser`` = 1 on the last beat of a forwarded packet ends its
  copy in error.

A copy that ends in error never appears on ``m_pkt``. The other path's copy of
the same packet is still kept if it ends good.

Each domain counts its packets in six counters (see the register map). Every
packet that starts while at least one stream is enabled in that domain is
counted once in one of forwarded, no match, bad header, or overflow (dropped
whole at a full FIFO). A forwarded packet is counted once more if it then ends
in error, as oversize, overflow or MAC error, whichever comes first. A
forwarded packet cut short because the last enabled stream of its domain was
disabled is not counted again.

With no stream enabled in a domain, the parser's port and datapath registers do
not load. It forwards and counts nothing and only follows ``tlast`` to stay in
step with the packets.

After reset
~~~~~~~~~~~

After its reset, a parser drops every beat up to and including the first beat
with ``tlast`` at edge 2 or later (edges counted as in Resets), and starts with
the next beat. The first packet after a reset is therefore always dropped, and
it is not counted, because the parser cannot tell whether it saw its start.

FIFO overflow
~~~~~~~~~~~~~

Each ingress FIFO holds 8 words. At the packet rate given under Framing and
byte order, the core side empties it faster than a link fills it, so it fills
only while the packet branch is blocked. When the FIFO is full, the packet
being written is ended in error as soon as a word is free (an end word with the
error flag), the rest of it is dropped, and it is counted as overflow. A packet
whose header word meets a full FIFO is dropped whole and counted as overflow.
While the core is in reset, the write side of each FIFO shows full, so packets
arriving then are dropped the same way.

Packet output
-------------

Released packets
~~~~~~~~~~~~~~~~

A released packet leaves as the stored UDP payload, whole and unchanged, header
word first, 16 bytes per beat. A packet of L bytes (16 to 1,460) takes
ceil(L/16) beats. ``tkeep`` is all ones on every beat but the last, where it has
L - 16 x (ceil(L/16) - 1) ones from byte 0 (a 100-byte packet ends with 4). ``tlast`` marks the last beat and
``tuser`` is {stream, 0} on every beat.

Loss beats
~~~~~~~~~~

A packet that is declared lost leaves as one beat:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - value
   * - ``tdata[15:0]``
     - sequence number of the lost packet
   * - ``tdata[18:16]``
     - stream index
   * - ``tdata[127:19]``
     - 0
   * - ``tkeep``
     - ``16'hFFFF``
   * - ``tlast``
     - 1
   * - ``tuser``
     - {stream, 1}

A released packet whose descriptor tag does not match its stream and sequence
number (a fault of the buffer, never seen in normal operation) leaves as a loss
beat as well, and the tag error counter counts it.

Playout rules
~~~~~~~~~~~~~

Every stream has a window of 64 sequence numbers that starts at its head. The
due time of a packet is set when its first copy's header is judged: now plus the
stream's ``DELAY``, modulo 4,096 units of 8 ns, where now is
``ptp_time_ns[14:3]`` as registered at the port one cycle earlier. A complete
slot is due while (now - due) mod 4,096 is less than 2,048, and once it has been
found due it stays due until it is released, however long ``m_pkt`` stalls.
With the packet path not blocked, the
judging cycle comes at most 64 ns after the last beat of the header word was at
the MAC port.

Within a stream the scheduler keeps sequence order:

* a complete head is released when it is due, or when any later complete packet
  in the window is due
* an empty head is declared lost when any later complete packet in the window is
  due
* a head whose copy is still being written is waited for

There is no time-out, so a gap is never declared lost before a later packet of
the same stream has arrived and is due. While the buffer is short of space
(fewer than 48 free pages or fewer than 4 free descriptors), complete heads are
released before they are due. A loss is never declared early.

A stream starts unlocked when it is enabled and after every reset of the core.
The first header of that stream, from either path, sets the head to its sequence
number. A header outside the window is dropped and counted as late, if it is
behind the head by less than 2^15, or as ahead otherwise. After 63 consecutive
such headers, the 64th relocks the stream on its own sequence number, provided
the stream holds no packet and no copy is in flight. Any header inside the window
clears the count. A header behind the head by 511 or less is a late copy from
the lagging path: it neither counts nor clears the count, and never relocks the
stream. A sender that restarts less than 575 behind the head is therefore not
relocked, because fewer than 64 of its headers are 512 or more behind, and its
packets are dropped as late until they reach the head.

``DELAY`` must not exceed the largest playout delay in the specification for the
stream's payload size (1,250 units, 10 us, at most).

Order
~~~~~

* Within a stream, released packets and loss beats leave in sequence order, each
  sequence number at most once while the stream stays enabled. A stream enabled
  again restarts from the first header it sees, which may be a late copy of a
  packet released before the disable.
* Packets of different streams are never interleaved: every packet's beats are
  consecutive on ``m_pkt``.
* The order between streams is free. It follows the due times and the round
  robin of the scheduler.

Back-pressure
~~~~~~~~~~~~~

``m_pkt`` follows the AXI4-Stream handshake (AMBA AXI4-Stream Protocol
Specification, section 2.2). Once ``m_pkt_tvalid`` is 1, the beat and all its
signals hold until a rising edge with ``m_pkt_tready`` = 1. ``m_pkt_tready`` may
be held low for any time. While it is low, releases wait and packets keep
arriving into the buffer, so a long stall fills the buffer. Complete heads then
leave early once the output moves, and copies that find no free page or
descriptor end in error.

Disable and flush
~~~~~~~~~~~~~~~~~

When a stream's enable falls, the core flushes it. Its headers are dropped (the
inactive counter counts them), its copies in flight are aborted, its complete
packets are freed without output, and it is unlocked. Packets and loss beats
already queued for output still leave. ``SSTAT.flushing`` is 1 until the flush
ends, and with ``m_pkt`` stalled the flush waits behind them. A stream enabled
again becomes active only after its flush ends, and starts unlocked.

Coefficient interfaces
----------------------

Beat marks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bit
     - name
     - meaning
   * - [0]
     - lost
     - the beat belongs to a lost precinct and is concealed
   * - [1]
     - low
     - low band. The beat is stored for the next precinct row.
   * - [2]
     - sol
     - first beat of a band line. Lane 0 has no left neighbour.
   * - [3]
     - sop
     - first beat of a precinct. Restarts the stream's low-band beat index.
   * - [4]
     - frow
     - the precinct is in the first precinct row of a frame (no row above)
   * - [7:5]
     - stream
     - stream index, below ``NUM_STREAMS``

``m_coef_tuser`` is the ``s_coef_tuser`` of the same beat, the lost bit
included, so the inverse DWT can tell which beats were concealed.

Input rules
~~~~~~~~~~~

* ``s_coef_tready`` is 1 whenever the core is out of reset. It falls at the
  first ``clk_core`` edge after ``rst_core_n`` falls and stays 0 during the
  reset and for the 4 cycles of the gate hold after it. A beat taken at that
  first edge is lost with the pipeline. A beat offered while ``s_coef_tready``
  is 0 is not taken and never appears on ``m_coef``.
* A beat may be offered in every cycle. The unit never stalls.
* The beats of one band line are consecutive, starting with the beat that has
  sol set, with no beat of another line or stream between them.
* The low-band beats of a precinct, counted from the beat with sop, have the
  same order and count in every precinct row of a stream.

Latency
~~~~~~~

Call the rising edge of ``clk_core`` at which ``s_coef_tvalid`` and
``s_coef_tready`` are both 1 edge 0. The ``m_coef`` port register loads the beat
at edge 5, so ``m_coef_tvalid`` is 1 and ``m_coef_tdata`` and ``m_coef_tuser``
hold the beat from just after edge 5 to just after edge 6. The latency is 5
cycles, exactly, for every beat. A monitor that samples the ports at each rising
edge sees the handshake at edge 0 and the output beat at edge 6, and reports 6 -
1 = 5. Beats leave in the order they came, and ``m_coef_tvalid`` is 0 in every
cycle that carries no beat. ``m_coef_tdata`` and ``m_coef_tuser`` are not
defined while ``m_coef_tvalid`` is 0.

Concealment
~~~~~~~~~~~

A beat with lost = 0 passes unchanged. A lost beat is rebuilt:

* high band (low = 0): all four lanes are 0
* low band: lane i is ``(above_i + left_i) >>> 1``, an arithmetic shift of the
  17-bit sum (floor of the mean)

``above_i`` is lane i of the beat with the same low-band beat index in the same
stream's previous precinct row, as it left the unit (received or rebuilt).
``left_i`` is the output value to its left: ``left_0`` is lane 3 of the previous
output beat and ``left_i`` is ``out_(i-1)`` for i = 1 to 3. The result is the
same as the closed form ``out_i = floor((2^i above_i + 2^(i-1) above_(i-1) +
... + above_0 + left_0) / 2^(i+1))``, which is how it is computed.

Edge rules, for a lost low-band beat:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - rule
   * - sol = 1, frow = 0
     - lane 0 has no left value: ``out_0 = above_0``. Lanes 1 to 3 as usual.
   * - frow = 1, sol = 0
     - there is no row above: ``out_i = left_i`` for every lane, so all four
       lanes equal lane 3 of the previous output beat
   * - frow = 1, sol = 1
     - neither exists: ``out_0 = 0``, so all four lanes are 0
   * - beat index beyond the stream's row store
     - no row above, handled as frow = 1

Row store
~~~~~~~~~

Every low-band beat that leaves the unit, received or rebuilt, is written back at
its beat index in its stream's region for the next precinct row. Each stream owns
floor(512 / ``NUM_STREAMS``) beats (256 beats, 1,024 coefficients, at two
streams). Beats beyond that are not stored.

The low-band row of a stream (the low-band beats of one precinct) must be at
least 4 beats long. A low-band beat that starts a row, or that follows a
low-band beat of another stream, must come after at least one cycle with no
low-band beat (a high-band beat or an idle cycle). Outside these rules a
row-store write can be lost, and a later lost beat at that index then rebuilds
from an older row.

The row store is not cleared by reset. After a reset of the core, and after a
stream is enabled, the decoder must begin with a precinct in the first precinct
row of a frame (frow = 1), or lost beats of the first row take their above value
from an older frame.

APB
---

The port is an APB slave (AMBA APB Protocol Specification, APB3 with ``pready``
and ``pslverr``). Registers are 32 bits wide and every access is a full word.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are registered.

* Reads of plain registers and every write take one wait state: ``apb_pready``
  is 1 in the second cycle with ``apb_penable`` = 1. The inputs are registered
  at the pins and the outputs are registers, so the first access cycle cannot
  complete.
* A counter read holds ``apb_pready`` low until the counter's value has arrived
  from its domain (see counter reads).
* A read of an unmapped address returns 0 with ``apb_pslverr`` = 0.
* A write to a read-only or unmapped address is ignored with ``apb_pslverr`` = 1.
* A write takes effect at the rising edge that raises ``apb_pready``, one
  ``pclk`` cycle before the transfer completes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - ``32'h444A_5202`` from release 1.2 (ECO 1), ``32'h444A_5201`` in
       releases 1.0 and 1.1
   * - 0x004
     - CAPS
     - RO
     - [3:0] ``NUM_STREAMS``
   * - 0x008
     - STATUS
     - RO
     - [0] core in reset, [1] MAC domain A in reset, [2] MAC domain B in reset
   * - 0x100 + 0x10 s
     - CTRL
     - RW
     - [0] enable, [14:8] payload type
   * - 0x104 + 0x10 s
     - SSRC
     - RW
     - [31:0] SSRC
   * - 0x108 + 0x10 s
     - DELAY
     - RW
     - [11:0] playout delay in 8 ns units
   * - 0x10C + 0x10 s
     - SSTAT
     - RO
     - [0] enable as seen by the core, [1] flushing, [2] locked
   * - 0x400 + 4 i
     - RXA_CNT i
     - RO
     - MAC domain A counter i, i = 0 to 5
   * - 0x480 + 4 i
     - RXB_CNT i
     - RO
     - MAC domain B counter i, i = 0 to 5
   * - 0x500 + 4 i
     - CORE_CNT i
     - RO
     - core counter i, i = 0 to 6 ``NUM_STREAMS`` + 4

Stream registers exist for s = 0 to ``NUM_STREAMS`` - 1. Unlisted bits read 0 and
ignore writes. STATUS and SSTAT show their domain's state through a synchronizer
into ``pclk``, so they lag the domain by up to 3 ``pclk`` cycles. All
configuration fields reset to 0.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

SSRC, DELAY and the PT field are configuration and can be changed only while the
stream's ``CTRL.enable`` is 0:

* A write to SSRC or DELAY while ``CTRL.enable`` is 1 is refused (``apb_pslverr``
  = 1, no change).
* A write to CTRL while ``CTRL.enable`` is 1 is taken only if its PT field equals
  the stored PT. Otherwise it is refused whole, even if it also clears the
  enable. To change PT, first write CTRL with the enable cleared and the old PT.
* The enable bit itself can always be written, also while the core is still
  flushing the stream.

The enables are synchronized into each domain, and the other fields are read only
while the enable is 1 there. After clearing an enable, software waits until
``SSTAT[0]`` reads 0 before changing SSRC, PT or DELAY, so that no domain still
uses the old values. Note that the enable lags the register by the synchronizers.

Counters
~~~~~~~~

Counters are 32 bits, wrap around, and are cleared by their own domain's reset
only.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - i
     - MAC counter (A at 0x400, B at 0x480)
     - counts
   * - 0
     - forwarded
     - packets written to the FIFO
   * - 1
     - no match
     - SSRC of no enabled stream
   * - 2
     - bad header
     - header check failed, or shorter than 16 bytes
   * - 3
     - oversize
     - longer than 1,460 bytes
   * - 4
     - overflow
     - ended or dropped at a full FIFO
   * - 5
     - MAC error
     - ``tuser`` on the last beat

Core counter i = 6 s + k counts events of stream s. The five after them count
events of the whole core.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - i
     - address (2 streams)
     - name
     - counts
   * - 6 s
     - 0x500 + 0x18 s
     - released
     - packets released to ``m_pkt``
   * - 6 s + 1
     - 0x504 + 0x18 s
     - lost
     - loss beats declared
   * - 6 s + 2
     - 0x508 + 0x18 s
     - kept
     - copies that completed a slot
   * - 6 s + 3
     - 0x50C + 0x18 s
     - duplicate
     - headers dropped because the slot was complete
   * - 6 s + 4
     - 0x510 + 0x18 s
     - late
     - headers behind the window
   * - 6 s + 5
     - 0x514 + 0x18 s
     - ahead
     - headers beyond the window
   * - 6 NS
     - 0x530
     - inactive
     - headers of a stream not enabled in the core, or flushing
   * - 6 NS + 1
     - 0x534
     - copy error
     - copies ended by MAC error, oversize, overflow or FIFO peer reset in the
       core
   * - 6 NS + 2
     - 0x538
     - page exhausted
     - copies ended because no page was free
   * - 6 NS + 3
     - 0x53C
     - descriptor exhausted
     - copies ended because no descriptor was free
   * - 6 NS + 4
     - 0x540
     - tag error
     - released packets whose descriptor tag did not match

Counter reads
~~~~~~~~~~~~~

A counter is read through a snapshot handshake with its domain. Each domain has a
request toggle (pclk side) and an acknowledge toggle (domain side), and one
counter index is shared by all three.

1. In the setup phase of a counter read, if the domain's STATUS bit is 1, the read
   ends in the second access cycle with ``apb_pslverr`` = 1 and ``apb_prdata``
   = 0.
2. Otherwise the port first waits until the domain's synchronized acknowledge
   equals its request, in case an earlier handshake has not settled. It then sets
   the counter index and inverts the request. The index is held until the read
   ends.
3. The domain sees the request change through its synchronizer, copies the
   counter into its hold register, clears its error flag and sets its
   acknowledge equal to the request. The copy is the counter's value before any
   increment in the same cycle. No increment is lost. While the domain is in
   reset it sets its acknowledge equal to the request without a copy, and sets
   its error flag in the same cycle. A reset never clears the hold register.
4. When the synchronized acknowledge equals the request, the port returns the
   hold register with ``apb_pready`` = 1 and ``apb_pslverr`` = 0, or ends the
   read with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 if the error flag is set.
5. If the domain's STATUS bit becomes 1 while the port waits, the read ends at
   once with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0.

A read whose domain is reset while it waits therefore returns the value copied
for it, if the copy was made before the reset, and otherwise ends with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0.

``apb_pready`` stays low while the port waits, and the APB is busy for that time.
With the domain out of reset, a core counter read ends within 8 ``pclk`` cycles
of its setup phase and a MAC counter read within 10. The core counters and the
handshake sit on the always-on clock branch, so a read completes also while the
packet branch is gated off.

Resets
------

A domain leaves reset two rising edges of its own clock after its reset pin is
released. Counting the first rising edge after the release as edge 1, the
synchronizer's output falls after edge 2, and edge 3 is the first edge at which
the domain accepts a transfer (in silicon, edge 1 may miss the release, which
moves everything one edge later). No port accepts a transfer while the logic
behind it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

Every reset pin must be held low for at least 30 ns, with every clock running.
The length is set by the slowest synchronizer that must see the reset: each
reset must be seen in ``pclk`` (STATUS and the counter handshake), a level
that lasts two periods of a clock is sampled cleanly by it at least once, and a
``presetn`` pulse must also outlast the echo of a counter request left open by
the reset (up to three ``rx_clk`` cycles and three ``pclk`` edges). The
derivation is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - reset
     - ``clk_core`` cycles
     - ``rx_clk`` cycles
     - ``pclk`` cycles
     - must be seen by
   * - ``rst_core_n``
     - 34
     - 12
     - 3
     - core, both FIFO write sides, APB
   * - ``rx_rst_a_n``
     - 34
     - 12
     - 3
     - MAC domain A, FIFO A read side, APB
   * - ``rx_rst_b_n``
     - 34
     - 12
     - 3
     - MAC domain B, FIFO B read side, APB
   * - ``presetn``
     - 34
     - 12
     - 3
     - APB, and the enables in every domain

Each count must be met: 34 ``clk_core`` cycles are 30.2 ns, 12 ``rx_clk``
cycles 30.7 ns and 3 ``pclk`` cycles 30 ns. With the nominal clocks, a reset of
30.7 ns meets all of them. In shift mode the synchronizers are bypassed and the reset
pins act directly and synchronously on ``scan_clk``.

One domain alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_core_n``
     - Every packet in the buffer and in flight is lost without a loss beat,
       every stream is unlocked, and the core counters are cleared.
       ``m_pkt_tvalid`` and ``m_coef_tvalid`` are 0 from the first edge of the
       reset, so a packet being sent on ``m_pkt`` is cut short without
       ``tlast``. ``s_coef_tready`` is 0 from the first edge of the reset to 4
       cycles after it, so the first beat can be taken at edge 7 (it rises just
       after edge 6). The clock gates are held open during the reset and those
       4 cycles. Both FIFOs are emptied and their write sides show full, so the
       parsers drop arriving packets as overflow. After the reset, the core
       drops FIFO words up to the next start of a packet. STATUS[0] is 1 and
       core counter reads end with ``apb_pslverr``. The APB registers keep their
       values, and enabled streams relock on their first header after the
       reset.
   * - ``rx_rst_a_n``
     - Parser A, the write side of FIFO A and the MAC A counters are reset. The
       core sees the write side in reset, ends the copy it was writing from path
       A in error (copy error counter) and frees its pages. The slot stays
       filling if path B has the same packet in flight, so no packet is lost
       while B delivers it. FIFO A restarts empty once both sides are out of
       reset, and parser A restarts as described under After reset. STATUS[1]
       is 1 and MAC A counter reads end with ``apb_pslverr``. Path B and the
       output are not affected.
   * - ``rx_rst_b_n``
     - As ``rx_rst_a_n`` for path B, with STATUS[2].
   * - ``presetn``
     - Every register returns to its reset value, so every enable is cleared.
       The parsers stop matching, the core flushes every stream, and no packet
       is released until software enables a stream again. An access in progress
       is abandoned. Counters in the other domains keep their values, and a
       handshake left open by the reset settles by itself before the next
       counter read of that domain completes.

Meetings on one resource
------------------------

Where two requests can meet on one address or resource, the outcome is fixed as
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - meeting
     - outcome
   * - Both paths present a header in one cycle
     - One header is taken per cycle. When both are waiting, priority
       alternates: A wins the first such meeting after reset, and the path that
       lost wins the next one. The other header waits one cycle.
   * - Both paths' copies of one packet judged in consecutive cycles
     - The first judged writes the first copy (slot empty to filling), the
       second sees the slot filling with the other copy in flight and writes a
       second copy. The first copy that ends good completes the slot, and the
       other is aborted.
   * - A copy's end and a header of the same packet in one judging cycle
     - The end takes effect first. A good end makes the slot complete, so the
       header is dropped as a duplicate. An error end with no other copy makes
       the slot empty, so the header writes a new first copy.
   * - Merge and scheduler on one stream in one cycle
     - The scheduler never moves the head of the stream whose header is judged
       in that cycle. It keeps its decision and acts in the next cycle in which
       that stream is not judged.
   * - Flush and merge on one stream
     - A header of a flushing stream is dropped as inactive. Copies in flight are
       aborted, and their ends free their pages.
   * - Flush and release on one slot
     - A release already queued for output leaves. The scheduler does not visit
       a flushing stream, so a complete slot is either queued before the enable
       falls or discarded.
   * - Bank write and read in one cycle
     - At most one write and one read per cycle, to different banks. If both
       want one bank, the write wins and the read waits one cycle.
   * - Writer A and writer B on the bank write port
     - Order is free. Both writers together need at most 2 words per 5.8 cycles
       at line rate, far below one word per cycle.
   * - Descriptor write and read on one macro in one cycle
     - The write wins and the read waits one cycle. A descriptor is read only
       after its packet's slot is complete, which follows its write, so a read
       never meets the write of the same descriptor.
   * - Page allocation and page freeing in one cycle
     - Both take effect. A page freed in a cycle can be allocated from the next
       cycle. The two writers each hold their own prefetched page, so they never
       get the same page.
   * - Row store read and write-back on one macro
     - The read wins and the write waits in its one-entry queue. Under the row
       length and spacing rules a read never targets a beat whose write is
       still queued.
   * - Counter increment and snapshot copy in one cycle
     - The copy takes the value before the increment, and the increment is kept.
   * - APB access while a counter snapshot is pending
     - The port is busy: ``apb_pready`` stays low until the counter read ends,
       so the next access starts after it.
   * - ``CTRL.enable`` written to 1 while the stream is flushing
     - Accepted. The stream becomes active when the flush ends, and starts
       unlocked.
   * - SSRC, DELAY or PT written while enabled
     - Refused with ``apb_pslverr`` = 1, no change.
   * - Releases of different streams
     - Order between streams is free. Packets are never interleaved.
   * - Relock and a packet held by the stream
     - No relock while the stream holds a packet or a copy in flight. The
       out-of-window header is dropped and counted.
