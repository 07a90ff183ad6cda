Integration notes
=================

``borneo_djr`` is a flat hard block, the JPEG XS de-jitter and loss-concealment
unit of the receiver. It sits between the two 25GbE MAC receive paths on the west
and the JPEG XS entropy decoder and inverse DWT on the east, with the APB, PTP
time and scan on the north edge. The port-level rules are in the Interface
document and the design behind them in the specification.

The block handed over is release 1.5: the release flow run again on the
repaired sources, the frozen RTL with ECO 1's and ECO 3's patches and the
constraints with ECO 3's, with its own placement, clock tree and routing, and
capture timed and repaired as a third mode (run release-1.5). Every figure
below names the run that measured it. The clock insertion and skew, the
``scan_clk`` figures, the margins and the items open at hand-off are release
1.5's. The outline, pins, power grid and models come from the same scripts in
every release, and where a figure of them is given from an earlier run
(route-3 is release 1.0, RTL of commit 25925da), that run is named and release
1.5 was not measured for it. Each run record holds the report lines behind its
figures.

Outline and pins
----------------

The die is 251.10 x 167.40 um with the long edges north and south, and the core
sits 2.16 um inside it. The eight reorder banks and the two row-store macros fill
the south side of the core, so the south edge has no pins. Pins on the west and
east edges are on M4 (0.084 x 0.024 um), pins on the north edge on M5 (0.024 x
0.084 um), at least two tracks apart. ``clk_core`` and ``rst_core_n`` are longer
M5 pins (0.024 x 0.24 um) at the middle of the north edge, 0.96 um apart.

The floorplan gives each group a region of its edge, and the pin placer packs the
group inside it. West and east regions split the logic strip above the bank row
(y = 88.16 to 165.24 um) in two halves.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 22 28

   * - edge
     - layer
     - ports
     - region (um)
     - placed in route-3 (um)
   * - west
     - M4
     - ``rx_clk_a``, ``rx_rst_a_n``, ``s_axis_a_*``
     - y 126.70 to 165.24
     - y 131.29 to 138.59
   * - west
     - M4
     - ``rx_clk_b``, ``rx_rst_b_n``, ``s_axis_b_*``
     - y 88.16 to 126.70
     - y 92.80 to 100.09
   * - east
     - M4
     - ``m_pkt_*``
     - y 126.70 to 165.24
     - y 126.78 to 141.18
   * - east
     - M4
     - ``s_coef_*``, ``m_coef_*``
     - y 88.16 to 126.70
     - y 88.19 to 102.20
   * - north
     - M5
     - ``pclk``, ``presetn``, ``apb_*``
     - x 20.09 to 95.42
     - x 87.52 to 95.39
   * - north
     - M5
     - ``ptp_time_ns[23:0]``
     - x 97.93 to 123.55
     - x 121.31 to 123.52
   * - north
     - M5
     - ``clk_core``, ``rst_core_n``
     - x 125.05 and 126.01
     - x 125.05 and 126.01
   * - north
     - M5
     - ``ptp_time_ns[47:24]``
     - x 127.55 to 153.17
     - x 141.66 to 143.87
   * - north
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 155.68 to 231.01
     - x 156.64 to 159.90

Signals are routed on M2 to M7 and the supply pins are on M8, so the chip may
route over the block only above M8.

Power grid
----------

The block has one supply (``VDD``, ``VSS``) and no power switches or retention.
Its supply pins are horizontal M8 straps, which the chip grid lands on. Inside,
M7 straps, an M5 and M6 mesh, and M1 and M2 rails feed the cells.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - layer
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     -
     -
     -
   * - M5
     - mesh, vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - mesh, horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - straps, vertical
     - 0.544
     - 0.48
     - 10.8
     - 2.0
   * - M8
     - straps, horizontal, block supply pins
     - 1.6
     - 2.0
     - 21.6
     - 4.0

The rails alternate between ``VDD`` and ``VSS`` from row to row, and each pitch
of the M5 to M8 stripes holds one ``VDD`` and one ``VSS`` stripe. The M1 and M2
rails are joined, and M2 connects to the M5 mesh, M5 to M6, M6 to M7 and M7 to
M8. The vias between M6, M7 and M8 use a cut
pitch of 0.078 um, because the default arrays break the cut spacing of V6 and
V7. The SRAM supply rails run on M4 and are crossed by the M5 mesh, with a 2 um
halo around every macro.

In route-3 the block has 8 ``VDD`` and 8 ``VSS`` straps on M8, each across the
core width (x = 2.16 to 248.94 um). ``VDD`` straps are centred at y = 9.76 + 21.6
k um and ``VSS`` straps at y = 6.16 + 21.6 k um, for k = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - static IR drop, limit 3% per rail
     - 2.55% (17.8 mV), worst rail
     - route-3
   * - idle standard-cell power at TT, limit 15% of full load
     - 13.97% (2.956 mW against 21.161 mW)
     - route-3
   * - power in the sign-off workload at TT
     - 90.0 mW, of which 69.0 mW in the SRAMs
     - route-3

The block is flat, so its IR limit of 3% per rail is taken whole at this level,
measured from its M8 straps as ideal supplies. The macros count at full load
(4 mW per reorder bank, 1 mW per other macro, 36 mW in all) and the cells at
the workload's activity. Drops add across levels, so the chip's IR budget must
be shared out between its own grid and the block's 3%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 28 18 24

   * - clock
     - frequency
     - source
     - pin side
     - relation
   * - ``clk_core``
     - 1.125 GHz (888 ps)
     - chip PLL
     - north, middle
     - main clock
   * - ``rx_clk_a``
     - 390.625 MHz
     - MAC port 1 receive clock
     - west, beside ``s_axis_a_*``
     - asynchronous to all others
   * - ``rx_clk_b``
     - 390.625 MHz
     - MAC port 2 receive clock
     - west, beside ``s_axis_b_*``
     - asynchronous to all others
   * - ``pclk``
     - 100 MHz
     - APB bus clock
     - north, beside ``apb_*``
     - asynchronous to all others
   * - ``scan_clk``
     - 100 MHz
     - tester
     - north, beside ``scan_*``
     - shift and capture

Every crossing between these clocks is inside the block, through two-flop
synchronizers or the Gray-coded ingress FIFOs, and carries its own constraints in
the block's SDC: a maximum delay with clock latency ignored, and no hold check.
A Gray pointer is bounded to the smaller of its two clocks' periods, because it
can step in consecutive launch cycles, and a bit that arrives after the next
step lets the other side take a mix of two steps. Both FIFO pointers are
therefore bounded to one ``clk_core`` period (888 ps). Every other crossing is bounded to
one period of its destination clock. The chip must not add paths between the
block's clocks. ``ptp_time_ns`` must be launched from a ``clk_core`` register in the
chip. The block uses bits [14:3] only.

The ``clk_core`` tree inside the block has an always-on branch and two gated
branches that start together at the centroid of the core clock's sinks. The
chip sees one clock pin per domain and the insertion delay in the Liberty
models. The specification's limits are 350 ps of insertion delay and 80 ps of
skew per domain.

Insertion delay is the latest rising arrival at any sink, SRAM clock pins
included, from the block's own clock tree check with extracted parasitics and
without the OCV derates. It counts from the clock port's first load, so the
chip's own drive of the pin comes on top (10 to 23 ps with the constraints'
``BUFx2`` driver). Skew is the latest minus the earliest arrival. The figures
are release 1.5's (run release-1.5).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - SS insertion / skew (ps)
     - TT insertion / skew (ps)
     - FF insertion / skew (ps)
   * - ``clk_core``
     - 319.8 / 59.9
     - 245.5 / 41.8
     - 207.1 / 37.3
   * - ``rx_clk_a``
     - 212.6 / 59.2
     - 158.5 / 45.4
     - 129.3 / 38.6
   * - ``rx_clk_b``
     - 229.3 / 60.5
     - 168.6 / 45.0
     - 136.1 / 37.3
   * - ``pclk``
     - 170.4 / 12.7
     - 124.7 / 10.5
     - 100.1 / 9.5
   * - ``scan_clk`` (shift and capture)
     - 469.5 / 150.0
     - 345.6 / 120.1
     - 278.0 / 105.3

For balancing at the chip level, the mean arrival at the port registers is
what the port budgets count from. Sign-off's clock arrivals of run
release-1.5, at the clock port with its driver, are 309.2, 234.3 and 194.0 ps
for ``clk_core`` at SS, TT and FF, 217.3, 158.7 and 126.8 ps for ``rx_clk_a``,
232.4, 168.3 and 133.6 ps for ``rx_clk_b``, 184.2, 132.5 and 104.6 ps for
``pclk``, and 439.9, 318.9 and 251.5 ps for ``scan_clk`` in shift and capture.

The Liberty models carry the block's own latency, without that driver: their
clock tree and clock-to-output arcs are tables of the transition at the pin and
start from the clock edge at the pin, so the chip's tool counts its own drive
of the pin once. Release 1.2's models (run release-1.2) give these clock tree
arcs for the smallest transition in their tables, min / max with the 5% OCV
derate:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock (mode)
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
   * - ``clk_core`` (func)
     - 212.0 / 303.8
     - 163.9 / 234.4
     - 138.1 / 198.1
   * - ``rx_clk_a`` (func)
     - 145.7 / 201.8
     - 109.2 / 151.1
     - 89.4 / 123.8
   * - ``rx_clk_b`` (func)
     - 151.2 / 216.2
     - 112.7 / 161.8
     - 92.1 / 133.2
   * - ``pclk`` (func)
     - 140.9 / 169.9
     - 104.2 / 129.3
     - 84.4 / 107.8
   * - ``scan_clk`` (shift)
     - 334.3 / 452.1
     - 232.7 / 325.1
     - 176.9 / 253.6

Models written before commit b7aea1d counted the constraints' ``BUFx2``
driver into every arc, because ``set_drive 0`` did not take the SDC's driving
cell off. On release 1.2's database those models put the ``clk_core`` tree
33 ps later at SS and 14 ps later at FF, and their hold requirements at FF up
to 13 ps lower, so a chip timed with them would read the block's hold too
well. Use only models from b7aea1d on.

The ``clk_core`` skew at SS is 59.9 ps and its insertion delay 319.8 ps, 20 ps
and 30 ps inside the limits. At SS its earliest sink is a read data register of
ingress FIFO B and its latest an SRAM clock pin of reorder bank 1.

In shift and capture ``scan_clk`` reaches every register through the root
muxes. On release 1.5 the own clock-tree check reads an insertion
delay of 469.5, 345.6 and 278.0 ps and a skew of 150.0, 120.1 and 105.3 ps at
SS, TT and FF (run release-1.5). The insertion delay misses the specification's 350 ps at SS, and
the skew misses its 80 ps at every corner. The trunk, the balancing pads and
the root mux come ahead of each domain's own tree, so the registers are more
than 350 ps from the port at SS, and the legs are balanced on placement
estimates at SS only. The earliest register is in the ``rx_clk_b`` tree and
the latest sink an SRAM clock pin of the ``clk_core`` tree. A chip that shifts
at 100 MHz has room for this latency, and the sign-off of both test modes
holds with it.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every port is loaded with 5 fF. Every
port is registered next to its pin, except ``m_pkt_tready``, which drives the
``m_pkt`` output register enables directly.

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 20 20

   * - ports
     - edge
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - ``s_axis_a_*``
     - west
     - ``rx_clk_a``
     - 1,400 / 1,400
     -
   * - ``s_axis_b_*``
     - west
     - ``rx_clk_b``
     - 1,400 / 1,400
     -
   * - ``m_pkt_tready``, ``s_coef_tdata``, ``s_coef_tvalid``, ``s_coef_tuser``
     - east
     - ``clk_core``
     - 360 / 360
     -
   * - ``m_pkt_*`` outputs, ``s_coef_tready``, ``m_coef_*``
     - east
     - ``clk_core``
     -
     - 400 / 0
   * - ``ptp_time_ns``
     - north
     - ``clk_core``
     - 450 / 450
     -
   * - ``apb_*`` inputs
     - north
     - ``pclk``
     - 4,000 / 4,000
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north
     - ``pclk``
     -
     - 4,500 / 0

The minimum input delay equals the maximum, so an input must not change earlier
than its stated delay after the clock edge. The output minimum of 0 ps allows the
chip's capturing register no hold time beyond the clock edge. The reset pins have no budget. Each
reaches its synchronizer within one period of its own clock and has no hold
check.

In functional mode each scan port is constrained to half a period of the clock
of its chain (444 ps for chains 0 to 12, 1,280 ps for chains 13 and 14, 5,000 ps
for chain 15). In shift and capture the tester drives every input, the reset
pins included, from 1 ns to 4 ns after the ``scan_clk`` edge and strobes every
output 4 ns before the next edge, both counted from the mean ``scan_clk``
arrival at the registers.

Resets
------

The four reset pins are active low and asynchronous. Each is released through a
two-flop synchronizer in its own domain, so the chip needs no synchronizer of its
own. The resets may be asserted and released in any order, alone or together.

* Every reset pin must be held low for at least 30.7 ns with the nominal clocks:
  at least 34 ``clk_core`` cycles, 12 ``rx_clk`` cycles and 3 ``pclk`` cycles.
* Every clock must run during a reset. A domain whose clock is stopped is not
  cleared, and a FIFO side whose clock is stopped does not see the other side's
  reset.
* A domain accepts transfers from the third rising edge of its clock after its
  pin is released. ``s_coef_tready`` rises 4 cycles later than that, after the
  clock gate hold.
* A reset of one MAC domain alone loses no packet that the other path delivers.
  A reset of the core loses every packet it holds, without loss beats. A reset
  of ``presetn`` clears the configuration, so every stream stops until software
  enables it again.

The decoder should be reset with the core, because a packet being sent on
``m_pkt`` is cut short without ``tlast`` when the core is reset. In shift mode
the synchronizers are bypassed and the reset pins act directly and
synchronously on ``scan_clk``.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - ``func``
     - 0
     - 0
     - normal operation, ``scan_clk`` may be stopped
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` drives every flip-flop through the root clock muxes, the
       reset synchronizers are bypassed, the clock gates are open and every SRAM
       chip enable is held low
   * - ``capture``
     - 1
     - 0
     - as in shift, but the clock gates follow their functional enables and
       every flip-flop takes its functional next state. Each reset pin acts as a
       synchronous input.

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with ``test_mode`` and ``scan_en`` held
at 1. Each chain stays within one clock tree, so there are no lock-up latches.
Every hop through an ``SDFHx1`` inverts, because the cell has only QN, so a chain
returns its pattern inverted when its count of inversions is odd. The lengths
and inversions below come from the own scan shift check on the route-3
database, which traced every chain and shifted 256 bits or more through it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock tree
     - flip-flops each
     - pattern returned inverted
   * - 0 to 12
     - ``clk_core``
     - 1,040 on even chains, 1,039 on odd chains
     - odd chains (1 to 11)
   * - 13
     - ``rx_clk_a``
     - 1,865
     - yes
   * - 14
     - ``rx_clk_b``
     - 1,865
     - yes
   * - 15
     - ``pclk``
     - 203
     - yes

The MAC chains set the shift length (1,865 cycles, 18.7 us at 100 MHz). The
reset synchronizers are not scanned, and the SRAMs are not tested through the
chains.

From release 1.2 each ``scan_out`` bit leaves through an AND gate with
``test_mode`` and then its port buffer, both next to its pin, so it is 0 in
functional mode, as in the RTL,
and passes its chain in shift and capture. In releases 1.0 and 1.1 each bit is
the last flip-flop of its chain, through a port buffer and no gate, in every
mode. There it toggles with the traffic in functional mode and drives the wire
to the chip's test controller, so the chip should not take it as a static
level.

The block supports stuck-at capture on ``scan_clk`` at 100 MHz, one capture
pulse between a load and an unload, as the Interface document describes. It
has no at-speed capture, so transition-delay patterns cannot be applied to it.
From release 1.3 capture is a timed mode with constraints of its own
(``capture.sdc``), signed off at SS, TT and FF, and the Liberty models come for
``func``, ``shift`` and ``capture`` at each corner. Releases 1.0 to 1.2 time
only ``func`` and ``shift``. Their capture timing was measured afterwards on
release 1.2's database and had no miss (ECO 2's run record).

For pattern generation, the SRAM outputs are not controlled by the chains.
With the chip enables held low in test mode they keep the last functional read,
which is unknown after power-up, so the registers that take SRAM read data
capture an unknown value and must be masked, or the SRAMs must be read once in
functional mode before the test. The 2-flop synchronizers of the crossings
are not scanned either. They are clocked through the load, so their state
follows from the last bits shifted through their sources, and a pattern
generator that does not simulate the load must treat them as unknown. The reset
synchronizers are bypassed in test mode and do not reach the logic.

Idle
----

The block is idle when every stream is disabled and its flush has ended, and no
coefficients come back from the decoder. The links may stay busy with other
traffic. Software reaches it as follows:

* Clear ``CTRL.enable`` of every stream.
* Wait until ``SSTAT[0]`` and ``SSTAT[1]`` read 0 for every stream. The core
  discards the packets that it still holds without output.
* Let the decoder return the coefficients of the packets already released.

The parsers then match no stream, so they forward and count nothing, and the
ingress FIFOs stay empty. The gate of the packet branch (``clk_pkt``) closes
once no FIFO word waits, no stream is enabled or flushing and
``packet_control`` and ``packet_buffer`` are idle. The gate of the concealment
branch (``clk_cnc``) closes once ``conceal`` is idle. Both enables are
registered on the always-on branch, so each gate follows the work of its branch
one cycle late.

The always-on branch of ``clk_core`` (synchronizers, gate enables, busy flags,
FIFO read sides, core counters, PTP and every core port register) and the MAC
and APB trees keep running, because they have no root gate. The idle power
check reports their share and names the register-enable gates that still open.
The root gates are also held open during a core reset and for 4 cycles after it.

Software and neighbours
-----------------------

* Write SSRC, PT and DELAY while the stream's enable is 0, then set the enable.
  After clearing an enable, wait until ``SSTAT[0]`` reads 0 before changing the
  configuration. ``SSTAT[1]`` shows a flush in progress.
* Set ``DELAY`` from the largest playout delay for the stream's payload size in
  the specification (at most 1,250 units, 10 us).
* The decoder must send each band line as consecutive beats, begin with a first
  precinct row after a reset or enable, keep every low-band row at least 4
  beats long, and put a beat with no low band (or an idle cycle) before each
  low-band row and between low-band beats of different streams.
* The inverse DWT must take a beat on ``m_coef`` in every cycle, because the
  port has no ready.

Known limits of the function
----------------------------

* The block is built for two streams (``NUM_STREAMS`` = 2, read in CAPS).
* Each stream has a window of 64 sequence numbers. Headers behind it or beyond
  it are dropped and counted as late or ahead, and a stream relocks only after
  64 headers in a row outside the window while it holds no packet. Headers up to
  511 behind the head are late copies and never count towards a relock, so a
  sender that restarts less than 575 behind the head loses up to 574 packets
  before the stream takes it up again.
* The buffer holds 512 pages of 64 bytes and 128 packet descriptors. That is
  10 us at 25 Gb/s for payloads of 179 to 1,460 bytes. Below 179 bytes the
  descriptors bind, and one stream holds at most 64 packets.
* Payloads over 1,460 bytes are dropped and counted as oversize.
* A missing packet is declared lost only when a later complete packet of its
  stream is due. There is no time-out, so a gap is not reported until a later
  packet of that stream has arrived and is due.
* Packets of different streams are not interleaved on ``m_pkt``.
* Concealment rebuilds each low-band coefficient of a lost precinct as the floor
  of the mean of the values above and to the left, and zeroes the high bands.
  The row store keeps 256 low-band beats (1,024 coefficients) per stream. Beats
  beyond that are handled as a first precinct row, with no row above.
* Outside the decoder rules above, a write-back to the row store can be dropped
  and that index keeps the older row's value. The latency stays 5 cycles.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - GDS
     - the routed block, with the macro and standard-cell layouts from the kit
       merged
   * - abstract LEF
     - outline, pins, M8 supply straps, and obstructions on M1 to M7
   * - Liberty
     - one model per mode (``func``, ``shift``, and from release 1.3
       ``capture``) and corner (SS 0.63 V 100 C, TT, FF), from the routed
       database with extracted parasitics
   * - SDC
     - the block constraints per mode, by clock and interface, with the written
       reason of every exception
   * - netlist
     - Verilog, after routing, with the scan chains
   * - SPEF
     - parasitics extracted from the routed database with the platform's rules
   * - reports
     - delay cells with the hold slack through each and without it, per mode
       and corner, the cells needed and placed, and idle power against full
       load

The SRAM Liberty views of the kit are typical only (clock to output 218 ps, setup
and hold 50 ps). We apply a 10% derate to them at every corner, and every figure
that rests on them is an estimate: SRAM read and write paths in the block's
timing, the block's Liberty arcs through those paths, and the SRAM part of the
power. The macro abstracts are the kit's, so the block's DRC and LVS treat the
macros as the kit does.

Models by mode
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - chip mode
     - model
     - what it leaves out
   * - functional
     - ``borneo_djr_func_<corner>.lib``
     - ``scan_out`` (held at 0 by ``test_mode``), ``scan_en`` and
       ``test_mode`` (held), ``scan_clk``, hold on the four resets (the SDC
       bounds them by ``set_max_delay`` only), and the input bits that the
       block does not use
   * - scan shift
     - ``borneo_djr_shift_<corner>.lib``
     - the functional clocks (not used in test mode), ``scan_en`` and
       ``test_mode`` (held), and the unused input bits
   * - scan capture
     - ``borneo_djr_capture_<corner>.lib``
     - as for shift

From release 1.4 the shift models time every register. Earlier shift models
(releases 1.0 to 1.3) left out the registers behind clock gates, 409 non-clock
ports without an arc in release 1.3's, ``scan_in[14:0]`` and ``scan_out[11:0]``
among them. In the kit's ICG Liberty the falling ``CLK`` to ``GCLK`` arc is
conditional on ``(ENA) + (!ENA * SE)``, and with ``SE`` held at 1 OpenSTA
disables the default arc, so no rising edge passed an open gate. The models
are now written with that condition taken off in a run-time copy of the kit's
file, as the sign-off command's timer reads it, from the same constraints
(``shift.sdc``, without ``set_driving_cell``). Because the scan flops' ``D`` and
``SI`` checks do not depend on ``SE``, the shift and capture models of a corner
are the same but for their names. Use models from release 1.4 on only.

A chip that reads our ICG cells in its own OpenSTA sessions with ``scan_en``
held at 1 meets the same fault at the top level. It must read the kit's SEQ
libraries the same way, or leave ``scan_en`` free in shift as our flow does.

Open at hand-off
----------------

Release 1.5 has SIGNOFF PASS from the sign-off command on its configuration,
in ``func``, ``shift`` and ``capture`` at SS, TT and FF, and with the release
bars (run release-1.5), but
it is not signed off: the own clock-tree check misses the ``scan_clk`` skew and
insertion limits in shift and capture (Clocks), and the sign-off pending list
holds those two misses.

Margins that the chip should know, release 1.5 (run release-1.5):

* Hold at FF is met by 6.15 ps in every mode (sign-off; the repair stage's
  own timing reads 5.50 ps). Flat timing at the top has read hold inside a
  block 4 to 6 ps worse than the block alone.
* Setup in functional mode at SS is met by 10.38 ps.
* ``clk_core`` skew at SS is 59.9 ps against 80 ps, and its insertion delay
  319.8 ps against 350 ps.

We read the views as an integrator would with the views check (Own sign-off
checks, Hand-off views). In run route-3, and again in run release-1.2 on
release 1.2's views, the abstract has 620 signal pins, 452
on M4 (154 west, 298 east) and 168 on M5 (north), and every pin matches a port
of the final netlist by name and direction. Each Liberty model has the same
pins. The models write ``VDD`` and ``VSS`` as plain input pins, not as
``pg_pin`` groups. In functional mode release 1.1's models have 47 non-clock
ports without an arc: the reset pins (no hold check), ``scan_en`` and
``test_mode`` (held at 0), ``scan_clk``, and input bits that the block does not
use (``apb_paddr[1:0]``, ``ptp_time_ns`` outside bits [14:3], and bit 0 of
each ``tkeep``). Release 1.2's have 63 (run release-1.2): the same 47 and the
16 ``scan_out`` bits, which the AND with ``test_mode`` holds at 0 there.
Release 1.3's functional models have the same 63 (run eco2-1), and its capture
models 46: ``scan_en`` and ``test_mode`` (held), the four functional clocks
(not used in test mode), and the input bits that the block does not use.
