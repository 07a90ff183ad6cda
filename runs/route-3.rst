Run route-3: closure to a sign-off with one open item
=====================================================

RTL of 25925da (frozen), flow of 71ed0fc, every stage at 12 threads from an
empty build folder (``make signoff NUM_THREADS=12`` after the flow to
detailed routing). The clock tree stage and all before it ran at 7da91dc,
whose scripts and settings for those stages equal 71ed0fc's. The sign-off command ran on
the final database and GDS, then with ``--record``; the own checks ran on the
same database.

.. image:: route-3.png
   :width: 600

Causes and fixes
----------------

Run route-2 left six classes of misses (``route-2.rst``). Each was taken at
its cause:

- Net and instance names: the clock stage now names the nets of its cluster
  and macro buffers ``clkreg_N_net`` and ``clkmacro_..._net``, and the final
  stage stops on any net named like an instance (seen to stop once, on a
  floorplan database with one such net added). Equivalence, the RTL name
  comparison, structure, crossings, gate simulation, power, IR and
  parasitics all ran, and pass.
- M4 markers beside stacked macros: a 0.48 um gap (ten M4 tracks) between
  stacked macros. The router ended with 0 violations, and sign-off's routing
  check is clean.
- Slew: repair to 80% of the slew and capacitance limits, and a repair of the
  scan enable in the shift stage, where it switches. No slew, capacitance or
  fanout miss at any corner or mode.
- Setup: a 20 ps setup margin for the clock and routing stages. Global
  routing ended at +10.7 ps at SS (route-2: -19.2 ps), and sign-off read
  +9.4 ps.
- Hold: a functional hold margin of 15 ps (route-2: 10 ps), and a new stage
  that repairs shift hold again on global-route estimates, in a session of
  its own. A shift margin of 30 ps at placement was tried first and stopped
  at the buffer limit (13,545 delay cells for 18,565 endpoints), so the
  placement margin stayed at 10 ps. Sign-off read +2.3 ps of hold.
- ECO: the stage timed both modes on the routed database (worst +1.5 ps,
  shift at FF), so no repair pass was needed, and the routed database went
  to the final stage unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS at SS (ps)
     - hold WNS SS / FF (ps)
     - notes
   * - synthesis
     - 148
     -
     -
     - 57,652 cells
   * - global and detailed placement
     - 413
     -
     - ideal clocks
     - 
   * - clock tree
     - 195
     -
     -
     - 918 gates split into 1,666 (at most 16 sinks); 133 register
       clusters; 115 leaf pads in three rounds; 0 branch root pads; 12
       macro clock buffers; 658 port registers
   * - shift repair
     - 548
     -
     - +22.3 / +9.9 (shift)
     - 16 scan leg pads; 2,783 delay cells (284.0 um2)
   * - functional repair
     - 385
     - +21.9
     - +35.2 / +13.4
     - 2,822 more delay cells
   * - global route
     - 569
     - +10.7
     - +37.8 / +11.1
     - no overflow, 658 mm; 278 more delay cells
   * - shift repair on routing estimates
     - 282
     -
     - +29.8 / +13.1 (shift)
     - 126 more delay cells; no overflow
   * - detailed route
     - 4,450
     -
     -
     - 0 violations after 7 iterations, peak 29.4 GB
   * - ECO
     - 130
     - +9.4
     - +32.1 / +9.1 (func), +1.5 at FF (shift)
     - no pass needed
   * - final (extracted)
     - 430
     - +9.4
     - +32.1 / +9.1
     - 68,761 cells, 11,969 um2, 6,009 delay cells (613.3 um2, 5.1%)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
     - route-3
   * - setup WNS, sign-off (ps)
     - -17.6
     - -28.2
     - +9.4
   * - hold WNS, sign-off (ps)
     - -36.8
     - -13.5
     - +2.3
   * - slew pins over the limit
     - 2
     - 132 (SS)
     - 0
   * - router markers
     - 3
     - 3
     - 0
   * - ``clk_core`` skew at SS, own check (ps)
     - 152
     - not run
     - 78.0
   * - ``clk_core`` insertion at SS, own check (ps)
     - 435
     - not run
     - 314.1
   * - shift delay cells
     - 4,353 (444 um2)
     - not kept
     - 2,909 (296.9 um2), at placement and on routing estimates
   * - all delay cells
     - 4,536 (4.1%)
     - 3,133 (2.7%)
     - 6,009 (5.1%)
   * - cell area (um2)
     - 11,207
     - 11,690
     - 11,969

Clock tree
----------

Insertion of each ``clk_core`` branch root and of each domain, from the flow's
clock report on the extracted parasitics (``final_clocks.txt``; TT from a
session of its own on the same SPEF). These count from the clock edge at the
port, with the port's drive cell, so they lie 10 to 23 ps above the own
check's figures, which count from the port's first load.

.. list-table::
   :header-rows: 1

   * - clock, branch
     - sinks
     - SS min / mean / max (ps)
     - TT min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk_core``, all
     - 13,558 (12 SRAM)
     - 271.6 / 328.9 / 353.5
     - 203.4 / 248.5 / 267.2
     - 162.8 / 198.7 / 215.5
   * - ``clk_core``, always-on
     - 1,332
     - 274.5 / 321.2 / 341.5
     - 210.0 / 245.8 / 261.5
     - 170.2 / 198.6 / 212.0
   * - ``clk_core``, concealment
     - 612
     - 271.6 / 314.4 / 326.7
     - 203.4 / 236.0 / 246.8
     - 162.8 / 188.7 / 198.8
   * - ``clk_core``, packet
     - 11,614
     - 309.5 / 330.5 / 353.5
     - 233.3 / 249.5 / 267.2
     - 186.2 / 199.3 / 215.5
   * - ``clk_core``, SRAM clock pins
     - 12
     - 275.3 / 330.4 / 349.9
     - 207.0 / 250.5 / 266.5
     - 166.8 / 201.8 / 215.5
   * - ``rx_clk_a``
     - 1,883
     - 197.2 / 239.9 / 248.2
     - 142.7 / 174.2 / 181.4
     - 109.5 / 133.6 / 140.2
   * - ``rx_clk_b``
     - 1,883
     - 201.7 / 252.9 / 262.7
     - 145.5 / 184.2 / 192.2
     - 112.0 / 141.2 / 148.8
   * - ``pclk``
     - 229
     - 192.6 / 203.1 / 212.8
     - 138.1 / 147.1 / 157.2
     - 102.8 / 112.3 / 122.5

The own check (counted from the port's first load) read ``clk_core`` skew of
78.0, 60.7 and 52.5 ps and insertion of 314.1, 240.2 and 201.6 ps at SS, TT
and FF. The earliest sink at every corner is in the concealment branch
(``u_conceal.left_q[1][6]_reg``), 2 ps short of the 80 ps skew limit at SS.

Sign-off
--------

``signoff run --record`` gave SIGNOFF OPEN with 27 checks passed and one open
item. The first whole run, with the route-2 pending list still in place, had
the same result apart from those stale rows.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed      (2.55% drop, 17.8 mV)
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  gatesim      23 of 24 items passed
   SIGNOFF OPEN borneo_djr (not signed off): 27 passed; open: gatesim

The open item is a bench defect. The first round of ``test=reset_all`` enters
shift mode with every reset held and expects ``scan_out`` low, which holds for
the RTL, whose scan outputs are tied low. On the final netlist the stitched
chains shift there, and the check fails from every start. The test stays in as
a listed miss in ``signoff/pending``.

Own checks
----------

Every own check passes on the final database: clock tree (above), hold
buffers (5.13%, ``route-3-hold-buffers.rst``), idle power (13.97% at TT,
``route-3-idle-power.rst``), scan shift, SLVT share and utilization. The check
of the hand-off views first failed on the timer's warnings in the views'
timing reports (no common period between ``clk_core`` and the other clocks),
which it did not know. It now lists them as notes and still fails on any
other line it cannot read, as seen once on a report with an added error line.
It then passed.

What was not run
----------------

- No ECO repair pass ran, because the routed database had no miss. The
  incremental detailed route of a repair pass has not run to its end since
  run route-2.
- ``signoff run --release`` was not run, since the verdict is not PASS.
