Runs place-5 and place-6: two streams, RTL fixes and setup repair at placement
==============================================================================

Run place-5 is the first placement at ``NUM_STREAMS`` = 2, with the RTL of
0e5acad otherwise unchanged and no setup repair. Run place-6 adds three RTL
changes and a ``repair_timing -setup`` step in detailed placement. Both ran
``make place`` at 8 and 5 threads. Timing is read as before: SS, placement
parasitics, ideal clocks, 5% derates, 10% on the SRAMs, full uncertainty.

Place-5
-------

Report lines::

    tns max -7428.75
    wns max -112.48
    u_packet_control.u_merge.judge_state_q[0]_reg/D  830.67  943.14 -112.48 (VIOLATED)
    u_packet_buffer.u_banks.bank_ce_q[3]_reg/D       820.74  905.31  -84.56 (VIOLATED)

Failing endpoints by unit: merge 93 (worst -112.5 ps), banks 79 (-84.6),
scheduler 11 (-65.3), reader 46 (-52.9), page pool 186 (-28.6), concealment 3
(-10.9), and 5 clock-gate enables (-73.2).

* Merge: the path runs from a write context's state through the header
  arbitration into the 128-way select of the judged slot's state. The
  arbitration decided the select's address, so the whole select waited for it.
* Banks and clock-gate enables: the reader compared its word count with 1 in
  the cycle of the read request, and the request then fans out to all eight
  bank port registers across the bank row.
* Scheduler: synthesis had merged the eight copies of the due search's stream
  select into one register per stream (see place-3), so 230 ps went into its
  buffer tree.

Fixes
-----

* The merge reads the slot state for each path's header separately, from the
  header registers, and the arbitration picks one of the two results.
* The reader keeps a last-word flag beside its word count.
* Each copy of the stream select is an instance of its own small register
  module (``copy_reg``, kept as hierarchy until mapping), which synthesis
  cannot merge. The netlist now has 16 select flops.
* Detailed placement sizes and buffers failing paths by slack
  (``repair_timing -setup``, RVT and LVT, no SLVT before the clock tree). It
  took 20 s and resized 89 instances, 85 of them to LVT, and inserted 2
  buffers.

Place-6
-------

Report lines::

    tns max 0.00
    wns max 0.00
    worst slack max 2.42
    worst slack min 51.27
    u_packet_buffer.u_reader.fifo_data_q[5][4]_reg/D  797.21  794.79  2.42 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - place-6
   * - synthesized cells
     - 55,930
     - 56,803
   * - WNS / TNS at SS
     - -112.5 ps / -7.4 ns
     - +2.4 ps / 0
   * - die
     - 250.72 x 167.13 um
     - 251.10 x 167.40 um
   * - utilization at floorplan / placed
     - 54.0% / 58%
     - 54.1% / 58%

The worst path left is the reader's output FIFO write, whose select reaches
4 x 150 flops. Hold was not checked here: clocks are still ideal. Without the
repair step the fixed RTL alone reached -122.6 ps, because placement buffers
by load and not by slack, so the step and the fixes count together.

.. image:: place-6.png
