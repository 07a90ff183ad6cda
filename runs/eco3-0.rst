Run eco3-0: ECO 3 on release 1.4 (release 1.5)
==============================================

ECO 3 repairs five faults of release 1.4 on its routed database, with
placement and clock tree kept: three in the RTL, one in the constraints and one
in the clock-tree check. The frozen RTL, constraints and flow scripts are
unchanged, so ``make`` still builds release 1.4 exactly. The RTL and bench
changes are patches in ``eco/`` that make applies to a copy, and so is the
constraints change. ECO 3's sessions run in ``build/eco3/tree``, a tree of
links to the repository whose ``constraints`` folder is the patched copy, so
that the release's own scripts read the repaired SDC unchanged.

Faults and repairs
------------------

Late copies relocked a drained stream. The relock rule let any header outside
the window relock a stream that held nothing once 63 such headers had come in
a row. With a path skew of several microseconds and short packets, the lagging
path's copies are behind the head and outside the window. Once the leading path
ended and the stream drained, the 64th late copy relocked the stream backwards,
and that copy and every later one left ``m_pkt`` a second time. A header up to
511 behind the head (more than the 381 packets that one stream can carry in the
10 us of skew at 25 Gb/s) now never counts towards a relock and never relocks.
Headers further behind or ahead still do, so a sender restart relocks as before.

Complete slots stopped being due after 2,048 units of output stall. A slot
counted as due while bit 11 of (now - due) was 0, so 16.4 us after its due time
it read as not due again. The act cycle also waited on a full release queue, so
no search ran during the stall. Each search now marks the due complete slots in
the slot table with the slot state that was free (2'd3, due), which stays until
the slot is released, and with the queue full the visit ends instead of
waiting, so the searches go on.

A counter read whose domain was reset returned 0 without ``pslverr``, or in
silicon a mix of the old and the cleared value. In reset the responder echoed
the request and cleared the hold register. A copy made just before the reset had
its acknowledge on its way to ``pclk``, while the reset status came through its
own synchronizer a cycle later, so the APB side took the cleared register. The
hold register is now never cleared, and an acknowledge echoed in reset carries
an error flag (``snap_error``, one flop per domain) that changes only at the
edge that changes the acknowledge. The APB side ends such a read with
``pslverr``. The flag crosses as the hold register does: a qualified crossing
in the sign-off configuration, and in the SDC a 10 ns bound with no hold check.

The Gray read pointer of each ingress FIFO steps in consecutive ``clk_core``
cycles, but its bits into the MAC domains were bounded to one MAC period
(2,560 ps). They are now bounded to one core period (888 ps), and the
integration notes give the rule as the smaller of the two periods.

The clock-tree check read only the functional constraints, so ``scan_clk``
was never measured. It now times each mode at each corner in a session of its
own, and judges ``scan_clk`` in shift and capture against the same limits.

The shift constraints' comment now says that outputs are strobed 4 ns before
the next edge.

What this run did
-----------------

Run eco3-0 prepared ECO 3 and tried its first steps. It did not lay ECO 3 out:
release 1.4's databases had to be rebuilt on this machine first (a clean
clone of 72ec791, ``make eco2 NUM_THREADS=12``), which took 4 h 43 min,
and the edit's incremental global route did not finish on a trial database.
Release 1.4 stays the signed-off release.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 1.4's databases, clean clone of 72ec791
     - 16,957 s
     - release detailed route 5,215 s (1,911 s in run release-1.4), ECO 1's
       route 2,644 s, ECO 2's 2,836 s; the cores here run at 2.0 GHz
   * - bench on the patched copy (``design,bench,coverage,mutants``)
     - 11 min
     - 4 of 4 passed: bench 19 of 19 items, 4.5045 G coefficients/s and
       5-cycle latency; lines 99.6%, branches 99.2%; mutants 96.7% (control
       100%), mutant 23 survives as before
   * - bench on release 1.4's RTL with the new cases
     - 1 min
     - fails in the three runs that hold them (lines below)
   * - four-state reset simulation of the patched RTL
     - 2 min
     - ``RESET_X PASS``
   * - FIFO pointer bounds (placement estimate, database placed at 72ec791)
     - 1 min
     - release 1.4's constraints: FAIL, 8 of 16 bits bounded at 2,560 ps;
       ECO 3's: PASS, every bit at 888 ps, read pointer paths 471 to 506 ps
   * - cone copy of ECO 1 with the extended ``eco/cones.py``
     - 32 s
     - plan and report byte-equal to the ones that built release 1.2
   * - cone copy of ECO 3 against release 1.1's database
     - 2 min
     - 5,624 cells, see below
   * - cone copy of ECO 3 against release 1.4's database (rebuilt above)
     - 1.5 min
     - the same 5,624 cells; against ECO 1's synthesis as the old netlist,
       9,137 (see below)
   * - edit of release 1.1's database
     - 70 min, stopped
     - placed and legalized in 4 minutes, then the incremental global route
       of 10,061 nets ran for 70 minutes without an end
   * - timing preview of the edit (func, SS, placement estimate)
     - 15 min
     - -99 ps after repair, see below

The new bench cases on release 1.4's RTL (patches ``rtl.patch``,
``bench.patch`` and ``eco3_bench.patch``, without ``eco3_rtl.patch``)::

    fail run/test=lock: BENCH FAIL at 120393.264 ns: stream 0: seq 9674 left m_pkt twice, the second time after seq 9709
    fail run/test=exhaust: BENCH FAIL at 158402.500 ns: stream 0 seq 8993 still held 400 ns after m_pkt_tready rose from a 20 us stall
    fail run/test=apb: BENCH FAIL at 36142.500 ns: counter read of 500 returned 0 without pslverr, the count was 4 (reset 35.13 ns after the setup phase)

The lock run sends the two cases of the first fault (B at line rate with A
4.3 us behind, and B failing after 70 of 150 packets with A 8 us behind) and
then a sender restart 600 to 2,000 behind the head, which must relock. The
exhaust run holds ``m_pkt_tready`` low for 20 us over 12 complete packets and
expects all 12 out within 400 ns of its rise. The apb run reads stream 0's
released counter and the MAC A and B forwarded counters 40 times each, with the
domain's reset pulsed 30 to 80 ns after the setup phase, and takes the copied
count or ``pslverr`` with 0. With a logging copy of the bench, 46 of the 120
reads on release 1.4's RTL returned 0 without ``pslverr`` (15 core, 15 MAC A,
16 MAC B); on ECO 3's RTL 14 ended with ``pslverr`` and 106 returned the count.

Cone copy
---------

``eco/cones.py`` compares ECO 1's synthesis (the logic of release 1.4's
database) with ECO 3's and copies the changed cones into the database. It
needed four additions, each met on this change:

- New registers. The three ``snap_error`` flops have no old counterpart. Each
  becomes a scan flop on the clock net, scan enable and chain of the register
  of its unit on the same clock (``snap_ack``), placed just ahead of it in the
  chain, so no chain leaves its clock domain.
- Registers that the new netlist gates. ``snap_value`` lost its reset, so
  synthesis gave it a clock gate of its own (96 flops in three domains). They
  keep their free clock, and the enable goes in front of ``D`` as
  OAI21(ENA, QN, NAND2(ENA, D)). Sign-off's equivalence check proves gates as
  enables. Four gates whose enable changed take the new enable on their old
  instance.
- Outputs of kept registers are referenced directly. Their random pattern had
  been set aside where an inverter of the output came first.
- Reused nets that the proof refutes. Patterns missed differences that only
  rare inputs show (a header within 511 behind the head), so 82, 26 and 1
  reused nets were refuted in three rounds and their cones copied instead.

The old netlist must be the one whose gate names the database carries, which
is the release's synthesis. ECO 1's synthesis of nearly the same RTL names its
gates afresh: taken as the old netlist against release 1.4's database, it
gave a copy of 9,137 cells, and a gate of the same name in the
database could be another gate, which the proof, run on the netlists, would
not see. ``eco/eco3.mk`` therefore compares with the release's synthesis.
ECO 1 changed only the ``apb_prdata`` cones, which ECO 3 rewrites anyway.

The first synthesis of the patched RTL renamed a state register
(``phase_q[2]`` became ``sched_mark``, as the flop then drove the port of that
name), which the cone copy cannot follow. ``sched_mark`` is now gated by
``visit_flush_q`` (no marks during a flush walk), and the register keeps its
name.

On release 1.1's database: 35,414 endpoints compared, 34,426 proved unchanged,
392 changed (256 slot state bits, the heads, the relock counts and slot counts,
``apb_prdata``, the scheduler's act and queue registers), 3 registers added,
96 registers given an enable, 4 gate enables moved, 3,366 old nets reused
(each proved equal), 5,624 cells to copy. The edit removed the 3,979 gates of
the old cones and left 10,061 nets to route. The cells were legalized with
every old cell locked, at most 5.4 um from where they were put.

The edit first placed each cell at the mean of every placed cell on its nets,
which put cells on a reset or stream decode net in the middle of the block.
Cells now start between the centre of their loads and the centre of their
inputs' drivers, placed from the registers backwards. The worst slack after
``repair_design`` moved from -726 to -721 ps, so the placement was not the
cause. The edit also looked up every old cell in the list of new ones, which
took minutes at 5,627 cells; it now uses a dictionary.

Timing preview
--------------

Functional mode at SS, placement-estimate parasitics, constraints of ECO 3:

.. list-table::
   :header-rows: 1

   * - database
     - worst setup (ps)
     - TNS (ns)
   * - release 1.1 (sign-off +9.42 ps)
     - +12.48
     - 0
   * - edited, as copied
     - -2,150.3
     -
   * - after ``repair_design``
     - -721.1
     - -217.8
   * - after ``repair_timing -setup`` (4,626 cells resized, 3,767 of them
       to LVT, 264 buffers, 16 clones)
     - -99.1
     - -14.8 (351 endpoints)

Every remaining endpoint is a slot state bit. The copied cones put eight
cells after the window test where the release had about 20 ps of logic::

    1123.8 v _86296_/Y (OR3x1_ASAP7_75t_R)           old window test, reused
    1216.8 ^ eco3_cone_1168/Y (NAND2x1_ASAP7_75t_R)
    1295.2 v eco3_cone_1167/Y (AOI21x1_ASAP7_75t_R)
    1412.3 ^ eco3_cone_1420/Y (AOI21x1_ASAP7_75t_R)  fanout 10
    1483.3 ^ eco3_cone_1529/Y (AO21x1_ASAP7_75t_R)
    1531.8 ^ eco3_cone_1528/Y (BUFx6f_ASAP7_75t_R)
    1614.8 ^ eco3_cone_2645/Y (BUFx2_ASAP7_75t_R)
    1709.5 ^ eco3_cone_4963/Y (OR3x1_ASAP7_75t_R)
    1829.8 ^ eco3_cone_4964/Y (AND4x1_ASAP7_75t_R)
    1834.2 ^ u_packet_control.u_merge.slot_state[39]_reg/D
                                      -721.1 slack after repair_design

The seen-bit loop met 888 ps in the release only after the flow's
placement-driven repair restructured it around its late window test. A cone
copied from a fresh synthesis does not have that structure, and sizing and
buffering alone leave it 99 ps short.

What failed or was not done
---------------------------

- ECO 3 was not applied to release 1.4's database, so there is no ECO 3
  layout, views, frozen table or sign-off. ``signoff/borneo_djr_eco3.toml``
  names the frozen table that ``make eco3-frozen`` writes once the edit and
  route exist.
- The edit's incremental global route of 10,061 nets did not end in 70
  minutes. The timing previews ran on the edited database without it.
- The seen-bit loop misses by 99 ps after repair on the placement estimate.
  Two ways remain: a repair stage between the edit and the route that may also
  use SLVT (5.4% of cells today, limit 28%), with the relock qualifier
  registered at the take so that it arrives early in the judging cycle; or a
  new run of the release flow from the repaired RTL, with ECO 1's and ECO 2's
  changes carried into the flow.
- The extended clock-tree check fails on release 1.4's database (rebuilt
  above, 13.5 minutes for the nine sessions), on ``scan_clk`` alone:

  .. list-table::
     :header-rows: 1

     * - shift and capture
       - skew (ps)
       - insertion (ps)
       - latest sink
     * - SS
       - 112.5
       - 468.1
       - ``u_apb_regs.apb_prdata[11]_reg``
     * - TT
       - 83.2
       - 334.5
       - ``u_apb_regs.apb_prdata[11]_reg``
     * - FF
       - 70.2
       - 259.3
       - ``u_apb_regs.apb_prdata[11]_reg``

  Its functional figures equal run release-1.4's (``clk_core`` 77.9 ps of
  skew and 314.7 ps of insertion at SS). The ``scan_clk`` path to the latest
  register runs through the trunk (``input1230``, then ``load_slew16915`` and
  ``wire16914``), ten ``BUFx4f`` pads to the ``pclk`` mux at 345 ps, the mux
  (387.5 ps) and two tree buffers (487.3 ps with the timing derate). The
  domains' mean arrivals at SS are 421 to 425 ps but 472.5 ps for ``pclk``. In
  the clock tree stage's database the ``pclk`` leg hangs straight on the
  trunk's first buffer; from the next stage on, ``load_slew16915`` and
  ``wire16914`` sit in front of the MAC and ``pclk`` legs. That stage's
  ``repair_design`` sees ``scan_clk`` as a data input in functional mode and
  buffered the padded trunk again, and no later stage timed ``scan_clk``. Only
  a new clock tree can mend both misses; they stand in ``signoff/pending``.
