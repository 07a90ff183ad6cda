Run place-3: first full-size placement of the complete RTL
==========================================================

Commit 2425cd3 (RTL), flow and constraints as landed in adcf5b5 without the
kept-register change. ``make place`` at 6 threads, about 13.5 minutes. Timing
at SS with placement parasitics (``set_wire_rc``), ideal clocks, 5% derates,
10% on the SRAMs and full uncertainty.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (12 macros, about 4,300 ABC buffers included)
     - 68,919
   * - placed instances
     - about 72,000
   * - utilization at floorplan / after placement
     - 54.1% / 59%
   * - die
     - 261.63 x 174.42 um
   * - WNS / TNS (clk_core, setup)
     - -281.6 ps / -55.4 ns, 961 failing endpoints
   * - worst hold (ideal clocks)
     - +51.2 ps

Report lines::

    tns max -55448.66
    wns max -281.65
    u_packet_control.u_playout_scheduler.any_due_q_reg/D  820.26 1101.91 -281.65 (VIOLATED)
    u_packet_control.u_playout_scheduler.queue_q[30]_reg/D  820.42 1088.14 -267.72 (VIOLATED)

Diagnosis
---------

The worst path starts at one row-select register of the scheduler's due
search and spends about 460 ps in a chain of six placement buffers before the
64-way select and the reduction. The RTL builds eight replicas of that select
for exactly this fanout, but synthesis merged them into one register per
stream, because the keep attribute sat on the wire and not on the flops.

The second group (-211 ps) runs from a write context's state register into
the merge's judging cycle, through buffers on fanouts of 6 to 14 and a chain
of AND4 gates. The page pool has a -77 ps select path, and ``m_pkt_tready`` to
the output registers misses by 31 ps. Failing endpoints by unit: merge 626,
page pool 175, clock-gate enables 51, reader 36, scheduler 34, banks 16,
concealment 14, core counters 7.

Fix for the next run
--------------------

Marking the flops behind the kept wire with keep right after ``proc`` kept the
replicas in a small Yosys test, but not in the flow: run place-4 still has
four ``row_select_q`` flops and the same slack, so that change was taken out
again. The replicas need a form that synthesis cannot merge (for example
registers loaded from different but equal sources), or the select must be
registered one stage earlier. The writer-to-merge path and the page pool
select need RTL pipelining or replication. No setup repair runs in the
placement stages yet, and no LVT or SLVT cell is used.

.. image:: place-3.png
