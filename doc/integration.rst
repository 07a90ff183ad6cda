Integration notes
=================

``borneo_djr`` is a flat hard block: the JPEG XS de-jitter and loss-concealment
unit of the receiver. It sits between the two 25GbE MAC receive paths on the west
and the JPEG XS entropy decoder and inverse DWT on the east, with the APB, PTP
time and scan on the north edge. These notes give what the chip needs to place,
clock, reset, power and time it. The port-level rules are in the Interface
document.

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
     - shift only

Every crossing between these clocks is inside the block, through two-flop
synchronizers or the Gray-coded ingress FIFOs, and carries its own constraints in
the block's SDC (a maximum delay of one destination period with clock latency
ignored, hold not checked). The chip must not add paths between the block's
clocks.

``ptp_time_ns`` must be synchronous to ``clk_core``, launched from a ``clk_core``
register in the chip. The block uses bits [14:3] only.

The ``clk_core`` tree inside the block has an always-on branch and two gated
branches that start together at the centroid of the core clock's sinks. The
specification's limit is 350 ps of insertion delay. The MAC and APB trees meet
it, and the core tree does not yet (about 430 ps mean at SS, see the run
records). The chip sees one clock pin per domain and the insertion delay in the
Liberty views.

Resets
------

The four reset pins are active low and asynchronous. Each is released through a
two-flop synchronizer in its own domain, so the chip needs no synchronizer of its
own, and the resets may be asserted and released in any order, alone or
together.

* Every reset pin must be held low for at least 30.7 ns with the nominal clocks:
  at least 34 ``clk_core`` cycles, 12 ``rx_clk`` cycles and 3 ``pclk`` cycles.
* Every clock must run during a reset. A domain whose clock is stopped is not
  cleared.
* A domain accepts transfers from the third rising edge of its clock after its
  pin is released. ``s_coef_tready`` rises 4 cycles later than that, after the
  clock gate hold.
* A reset of one MAC domain alone loses no packet that the other path delivers.
  A reset of the core loses every packet it holds. A reset of ``presetn`` clears
  the configuration, so every stream stops until software enables it again.

The decoder should be reset with the core, because a packet being sent on
``m_pkt`` is cut short without ``tlast`` when the core is reset.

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
     - ``scan_clk`` drives every flip-flop, the reset synchronizers are bypassed
       (the reset pins act directly), the clock gates are open and every SRAM
       chip enable is held low

Full scan with 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``: 13 on the
``clk_core`` tree, one each on the MAC clocks and one on ``pclk``. Each chain
stays within one clock tree, so there are no lock-up latches. The chains invert,
because ``SDFHx1`` has only QN. The longest chains (MAC domains, 1,865
flip-flops each at two streams) set the shift length; the core chains hold about
1,040 and the APB chain 203. The chain order and
lengths come with the netlist. The SRAMs are not tested through the chains.

Ports and budgets
-----------------

The long edges face north and south. Budgets count from the mean clock arrival at
the port registers, with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on
each output. Every port is registered next to its pin, except ``m_pkt_tready``,
which drives the ``m_pkt`` output register enables directly.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - ports
     - edge
     - input delay
     - output delay
     - note
   * - ``s_axis_a_*``, ``s_axis_b_*``
     - west
     - 1,400 ps
     -
     - the MACs are across the die
   * - ``m_pkt_*``
     - east
     - 360 ps
     - 400 ps
     - ``m_pkt_tready`` is combinational into the block
   * - ``s_coef_*``
     - east
     - 360 ps
     - 400 ps
     -
   * - ``m_coef_*``
     - east
     -
     - 400 ps
     - no ready, the inverse DWT always takes a beat
   * - ``ptp_time_ns``
     - north
     - 450 ps
     -
     -
   * - ``apb_*``
     - north
     - 4.0 ns
     - 4.5 ns
     -
   * - ``scan_*``, ``test_mode``
     - north
     -
     -
     - set in the shift constraints

Clocks and resets enter beside their ports: ``clk_core`` and ``rst_core_n`` at the
middle of the north edge, the MAC clocks and resets on the west edge, ``pclk`` and
``presetn`` beside the APB pins.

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
     - one model per mode (``func``, ``shift``) and corner (SS 0.63 V 100 C, TT,
       FF), from the routed database with extracted parasitics
   * - SDC
     - the block constraints per mode, by clock and interface, with the written
       reason of every exception
   * - netlist
     - Verilog, after routing, with the scan chains
   * - SPEF
     - extracted parasitics per corner
   * - reports
     - hold-buffer area per mode and corner, idle power against full load

The SRAM Liberty views of the kit are typical only (clock to output 218 ps, setup
and hold 50 ps). We apply a 10% derate to them at every corner, and every figure
that rests on them is an estimate: SRAM read and write paths in the block's
timing, the block's Liberty arcs through those paths, and the SRAM part of the
power. The macro abstracts are the kit's, so the block's DRC and LVS treat the
macros as the kit does.

Power
-----

The block's supply pins are the M8 straps, which the chip grid lands on. Inside,
M7 straps, an M5 and M6 mesh, and M1 and M2 rails feed the cells, and M5 crosses
the SRAMs' M4 rails. Signals are routed on M2 to M7, so the chip may route over
the block only above M8.

The block is flat, so its static IR limit of 3% per rail is taken whole at this
level, measured from its M8 straps as ideal supplies, with the macros at full
load (4 mW per reorder bank, 1 mW per other macro, 36 mW in all) and the cells
at the workload's activity. Drops add across levels: the chip grid's drop from
its bumps to these straps comes on top, so the chip's IR budget must be shared
out between its own grid and the block's 3%.

With all streams unsubscribed and the links busy with other traffic, the gated
branches of ``clk_core`` stop and the parsers' registers do not load. The target
is standard-cell power of at most 15% of full load, measured with activity from
the idle run.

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
