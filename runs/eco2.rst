Run eco2-1: ECO 2 on release 1.2, capture mode (release 1.3)
=============================================================

Release 1.2 is signed off in ``func`` and ``shift``. ECO 2 adds ``capture``
(``test_mode`` 1, ``scan_en`` 0) as a third timed mode, on release 1.2's final
database, with no change to the RTL or the function. This run built ECO 2 step
by step on the build of run release-1.2 (release 1.1 and ECO 1 databases
unchanged), with ``NUM_THREADS=10`` for the ECO's own stages, and signed it off
with ``signoff/borneo_djr_eco2.toml``.

.. image:: eco2.png
   :width: 600

The picture marks each of the 117 new cells with a red frame: most sit among
the ingress FIFOs in the west, on the paths from the FIFO words into
``rd_data``, a few among the APB registers, the counters and the concealment
pipeline.

Capture timing of release 1.2
-----------------------------

``signoff run signoff/borneo_djr_eco2.toml --only timing -D db=build/eco1``
timed release 1.2's final database in the three modes, with parasitics
extracted afresh (``build/signoff/eco2-before``). Capture had no miss. We
sorted every endpoint by its worst path (``eco/capture_classes.py``): a reset
pin as start point, then a port at either end, then an SRAM pin, then a clock
gate's ``ENA``, and otherwise by the functional clocks of the two registers.
Setup at SS, hold at SS, TT and FF, slack in ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints (FF hold)
     - misses
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - functional paths between domains
     - 379
     - 0
     - +9,124
     - +37.4
     - +24.6
     - +2.256
   * - paths within one domain
     - 34,308
     - 0
     - +8,848
     - +31.9
     - +21.5
     - +11.0
   * - gate enables
     - 2,586
     - 0
     - +8,856
     - +119.3
     - +75.6
     - +48.7
   * - SRAM pins
     - 1,312
     - 0
     - +8,984
     - +91.0
     - +43.0
     - +11.5
   * - reset pins
     - 11
     - 0
     - +4,696
     - +907.7
     - +930.7
     - +946.2
   * - ports
     - 568
     - 0
     - +5,345
     - +117.8
     - +81.2
     - +59.7

The worst capture hold path at FF::

    slack	min	hold	0	0.002256	u_ingress_fifo_a.rd_data[54]_reg/D	u_ingress_fifo_a.mem[6][54]_reg/QN

A FIFO word is written on ``rx_clk_a`` and read into ``rd_data`` on
``clk_aon``. In capture both are ``scan_clk``, through the MAC A tree and the
core tree, and the padded ``scan_clk`` legs (Specification, Clock structure)
balance the two at SS only. Shift hold at FF was +2.256 ps on the same paths:
a scan flop's ``D`` and ``SI`` checks do not depend on ``SE``, so the shift
sign-off already timed the functional paths under ``scan_clk``, and the flow's
shift repair (with ``scan_en`` free) had repaired them. So release 1.2 meets
capture, but with the thin margin that the README lists for shift. Flat timing
at a chip's top has read hold inside a block 4 to 6 ps worse than the block
alone.

What ECO 2 repairs
------------------

With no miss to fix, ECO 2 repairs capture hold at SS and FF with a margin of
10 ps, which raises the crossing paths in both test modes above the flat-timing
degradation. The cells go on the data paths only. The clock tree is kept. The
before-run of the ECO's own capture timing (``build/eco2/reports/capture_before.txt``)::

    capture  before  capture_ss setup  4715.30 hold    31.97  capture_ff setup  5211.21 hold     1.44

Before the repair, every one of the 73 endpoints below the margin had at least
168 ps of functional setup slack at SS.

How it was built
----------------

.. list-table::
   :header-rows: 1

   * - step (make target in ``eco/eco2.mk``)
     - time (s)
     - what it did
   * - start
     - 4
     - ``eco/unfill.tcl``: release 1.2's final database without its fill
   * - capture timing
     - 74
     - the release's ECO session (``flow/eco.tcl``) in capture mode, timing
       only, which extracts and writes the SPEF
   * - capture repair
     - 77
     - ``eco/capture_repair.tcl``: the same session on that SPEF, hold repair
       at SS and FF with a 10 ps margin and only ``HB1xp67``, every unchanged
       cell LOCKED: "Found 73 endpoints with hold violations", "Inserted 117
       hold buffers"
   * - changes, bound
     - 4, 63
     - ``eco/changes.tcl`` and ``eco/bounds.tcl``: 117 cells added, 233 nets to
       route, bound on rerouted nets 3,586
   * - func before routing
     - 86
     - ``flow/eco.tcl`` in func, timing only: setup +9.60, hold +10.04 ps at
       FF, so the route may start
   * - detailed route
     - 1,423
     - ``eco/route.sh``: one attempt, no DRT-1231
   * - ECO stage
     - 80
     - ``flow/eco.sh`` with no repair pass: func and shift timed, worst +9.46 ps
   * - capture after
     - 68
     - capture timed again before fill: hold +9.89 ps at FF
   * - final, GDS, views
     - 224, 10, 41 + 513
     - the release's final, GDS and view scripts, the views for three modes at
       three corners

Router lines (``build/eco2/logs/eco1_route_attempt1.log``; the log takes its
name from ECO 1's route script, which ECO 2 runs unchanged)::

    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:54:19, elapsed time = 00:20:21, memory = 26103.63 (MB), peak = 28664.64 (MB)

What failed on the way
----------------------

- The first repair ran ``flow/eco.tcl`` as it stands, which extracts in the
  session that repairs and writes the database. The database it wrote had
  661,396 wire segments against 3,516,319 in its start (105 against 21 on
  ``fifo_a_wr_data[87]``, a net that the repair did not touch), and the
  detailed route read 2,549,194 violations at the end of its first pass. We
  stopped it. Extraction rewrites the routed wires, so ``eco/capture_repair.tcl``
  runs the same script with the SPEF of a timing-only session in place of its
  own extraction. The repaired database then had 3,512,380 segments (105 on that
  net) and routed clean. The release's ECO stage never ran a repair pass in
  releases 1.1 and 1.2, so this was not seen before. A pass of it would damage
  its database the same way, and ECO 2 runs the stage with no pass.
- The second repair, with every delay cell free, put 118 ``HB4xp67`` on 73
  endpoints. The session sees only capture, whose setup has most of 10 ns, and
  ``HB4xp67`` takes about 110 ps at SS. Two of them on one FIFO word path
  left func setup at -30.87 ps after routing
  (``u_ingress_fifo_a.rd_bin_q[0]_reg`` to ``rd_data[44]_reg``). The release's
  ECO stage then started a func repair pass, which we stopped (see above).
  Only ``HB1xp67`` is freed now, and func is timed before routing, so a miss
  stops the ECO ahead of the route.

Frozen figures and their goals
------------------------------

The goals stand in ``signoff/borneo_djr_eco2.toml``, each derived from the
repaired database before routing:

- ``cells_moved`` at most 0: every old cell is LOCKED while the new ones are
  placed.
- ``cells_added`` at most 117: the delay cells of the capture repair
  (``reports/eco_edit.txt``). The ECO stage runs no pass, so it adds none.
- ``nets_rerouted`` at most 3,586: the 233 nets whose pins changed and the
  3,353 routed nets whose pins' box overlaps a global-route guide of one of
  them (``reports/eco_bounds.txt``).

Sign-off's frozen check against release 1.2's final database, 6 of 6 items
passed (ports, pins, pin order, outline, placement and clock tree unchanged):

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_added``
     - 117
     - at most 117
   * - ``cells_removed``, ``cells_resized``
     - 0, 0
     -
   * - ``nets_rerouted``
     - 293
     - at most 3,586

Timing against release 1.2
--------------------------

Sign-off slack in ps, release 1.2 (run release-1.2) against ECO 2 (this run):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.2
     - setup, ECO 2
     - hold, 1.2
     - hold, ECO 2
   * - func, SS
     - +9.60
     - +9.46
     - +31.94
     - +31.97
   * - func, TT
     - +172.4
     - +172.5
     - +21.48
     - +21.36
   * - func, FF
     - +254.1
     - +254.1
     - +11.04
     - +11.03
   * - shift, SS
     - +4,696
     - +4,696
     - +31.94
     - +31.97
   * - shift, TT
     - +5,009
     - +5,009
     - +21.48
     - +21.36
   * - shift, FF
     - +5,182
     - +5,182
     - +2.256
     - +9.735
   * - capture, SS
     - +4,696
     - +4,696
     - +31.94
     - +31.97
   * - capture, TT
     - +5,009
     - +5,009
     - +21.48
     - +21.36
   * - capture, FF
     - +5,182
     - +5,182
     - +2.256
     - +9.735

Shift and capture hold at FF rose by 7.5 ps, as the repair meant. Func setup at
SS fell by 0.14 ps and TT hold by 0.12 ps: the delay cells are on none of
those paths, and the figures moved with the rerouted neighbours. Capture
after the ECO, by class (``build/eco2/reports/capture_classes_after.txt``):
between domains hold +9.735 ps at FF (``u_apb_regs.apb_prdata[7]_reg/D`` from
``u_counters_rx_b.snap_value[7]_reg``), SRAM pins +12.8 ps, within one domain
+11.0 ps, every other class unchanged to 0.5 ps.

Sign-off
--------

``make eco2-signoff`` on this build (83 minutes, ``CHECK_THREADS=4``): 29 checks
passed (every group from lock to gatesim, frozen and goals among them), and
``record`` failed with "runs/signoff.csv has no row for borneo_djr-eco2: run
once with --record, and commit it", so the verdict was SIGNOFF FAIL. The
crossings check searched capture too ("mode shift only shifts scan chains, and
was not searched") and passed, 11 of 11 items. A second run,
``--record -j 4 --only bench,size,placement,routing,power,slack,constrained,exceptions``
(28 minutes, SIGNOFF PARTIAL, 8 passed), wrote the configuration's 15 figures
into ``runs/signoff.csv``, each equal to the first run's: setup +9.457 ps, hold
+9.735 ps, 117,492 timed endpoints (78,328 in release 1.2, which had two
modes), 40 exceptions (38 in release 1.2, and the capture constraints add two case
analysis lines), cell area 11,977.9 um2. The release's SIGNOFF PASS is run
release-1.3's (``release-1.3.rst``).

The own checks on ECO 2's database, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - clock tree
     - ``clk_core`` skew 77.9 ps at SS, 60.6 at TT, 52.4 at FF; insertion
       314.7 ps at SS (314.8 in release 1.2: the clock trunks that the router
       touched read 0.1 ps earlier)
   * - hold buffers
     - 620.3 um2 of 11,977.9 um2, 5.18% (5.13% in release 1.2); needed at FF
       1,064 in func and 1,183 in capture; 117 ``HB1xp67``, 6,001
       ``HB4xp67``, 8 ``BUFx4``
   * - idle power
     - 13.97% of full load at TT, as in release 1.2
   * - scan shift
     - 16 chains shift; ``scan_out`` 0 in 4,095 of 4,095 functional samples,
       29,465 output toggles
   * - scan capture
     - 33 patterns, 17,447 scan flops and 94 flops off the chains compared,
       578,751 values, no mismatch; 102 values on 60 flops not compared, whose
       RTL next state rests on an X
   * - scan enable
     - 17,447 scan flops and 2,586 clock gates; setup +1,518.5 ps at SS, hold
       +1,004.5 ps at FF
   * - SLVT share
     - 5.42% (3,731 of 68,899 cells)
   * - utilization
     - 54.36% at floorplan, 47.36% final
   * - views
     - three modes at three corners read; ports without an arc: 63 in func
       (as in release 1.2), 46 in capture, 409 in shift (see below)

The hold-buffer check needs 1,183 buffers at FF in capture against 1,064 in
func: the crossing paths need theirs only under ``scan_clk``. Its shift
figures are not complete. In shift the constraints hold ``scan_en`` at 1, and
OpenSTA passes no clock edge through a clock gate whose ``SE`` is held at 1, so
6,060 of the 6,126 hold buffers read no slack there. The shift Liberty models
have the same gap: 409 non-clock ports without an arc, ``scan_in[14:0]`` and
``scan_out[11:0]`` among them. Both are so in every release, and sign-off times
shift in full.

Not checked
-----------

- The capture simulation runs without delays, so it checks the capture cycle's
  function and leaves its timing to sign-off.
- This run built the ECO's stages at ``NUM_THREADS=10``. Run release-1.3
  built them again at 12 threads from a clean checkout, and its DEF, netlist
  and ECO reports equal this run's byte for byte.
- No chip was timed flat against the new models.
- In the capture simulation's all-ones pattern, the playout scheduler reads
  its ``eligible`` table past the end (``last_stream_q`` of 7 with two
  streams), and the APB read decode reads past its tables in some random
  patterns. The RTL gives X there, and those 102 values on 60 flops are not
  compared. The function never reaches these states.
