Runs synth-ns2, synth-ns3 and synth-ns4: choice of the stream count
===================================================================

The size parameter ``NUM_STREAMS`` was set from the first full synthesis. We
synthesized the RTL of 0e5acad three times with the flow's own settings
(``ABC_DELAY_PS = 450``, RVT), changing only the top's parameter, and read the
per-unit counts from ``reports/synth_units.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - 2 streams
     - 3 streams
     - 4 streams
   * - u_packet_buffer (12 macros, page pool, reader, writer)
     - 25,049
     - 25,039
     - 25,073
   * - u_packet_control (merge, slots, scheduler)
     - 11,800
     - 16,939
     - 21,029
   * - u_counters_core
     - 3,421
     - 4,578
     - 5,746
   * - u_conceal
     - 3,182
     - 3,296
     - 3,299
   * - u_ingress_fifo_a, u_ingress_fifo_b (each)
     - 2,979
     - 2,979
     - 2,979
   * - u_rx_parser_a, u_rx_parser_b (each)
     - 1,401
     - 1,581
     - 1,787
   * - u_counters_rx_a, u_counters_rx_b (each)
     - 1,316
     - 1,316
     - 1,316
   * - u_apb_regs
     - 985
     - 1,258
     - 1,498
   * - u_clock_reset
     - 50
     - 50
     - 50
   * - whole block
     - 55,930
     - 62,968
     - 68,919

Each stream costs about 6,500 cells, most of them in the window slots. Placement
adds about 3,000 cells (port buffers, repair), so two streams give about 59,000
placed cells, the count nearest 50,000 within the accepted range of 2 to 6. We
build ``NUM_STREAMS`` = 2.

The page pool (512 next-page links and the free map), the banks' port
registers, the FIFOs and the concealment pipeline do not scale with the stream
count, so no setting reaches 50,000. At two streams the first placement (run
place-5, same RTL) gave WNS -112.5 ps and TNS -7.4 ns, against -281.6 ps at
four streams, because the 64-way slot selects of merge and scheduler shrink
from 4:1 to 2:1 per bit.
