Run eco3-2: ECO 3 routed clean, repair after routing not finished
=================================================================

.. image:: eco3-2.png
   :width: 600
   :alt: borneo_djr with ECO 3 after the whole-block detailed route: the 3,992 cells that ECO 3 added before routing framed in red, nearly all in the merge and event counter logic along the north edge

Run eco3-1 left ECO 3 with a database before routing that three sessions had
built, and a whole-block detailed route that still had 206 router violations
after ten passes. This run changed how the repair before routing places the
copied gates, and then ran ``make eco3 NUM_THREADS=13`` from the edit on, on
the 15-core 2.0 GHz machine of runs eco3-0 and eco3-1, with release 1.4's
databases as rebuilt in run eco3-0 (a build folder of hard links to them).
The patched sources, their synthesis and the cone plan were up to date by
content from run eco3-1's make stages, so make did not run them again. One
make run built the edit, the repair before routing, the bound and the
detailed route (scripts of commit 8dfeb05: the make command started before
the change of that commit to the repair after routing was written, and the
repair stage, which reads its script when it starts, ran it as committed).
That run stopped in the repair after routing; a second ``make eco3`` from
commit e4a218c ran the repair stage again and was stopped unfinished when
this record was written. ECO 3 is not signed off.

Placement of the copied gates
-----------------------------

Run eco3-1's route needed four passes to come below 1,000 violations where
release 1.4's own route needed one. Its database was not kept in a form that
shows where the violations stood, so the cause was looked for in the
placement. Counted in tiles of 5 x 5 um (cell pins whose cell centre is in the
tile, by a scratch OpenROAD session that is not in the repository):

.. list-table::
   :header-rows: 1

   * - database
     - tiles over 600 pins
     - over 700
     - over 800
     - most pins in a tile
   * - release 1.4 (ECO 2's final database)
     - 8
     - 0
     - 0
     - 634
   * - run eco3-1 before routing
     - 56
     - 21
     - 10
     - 980
   * - this run before routing
     - 42
     - 16
     - 1
     - 865

The edit puts each copied gate halfway between its loads and the drivers of
its inputs. A global placement of the 3,661 copied gates alone, with every
other cell fixed (``global_placement -skip_initial_place``, target density
0.7), cut the block's half-perimeter wire length from 521,009 um to 457,545 um
in a scratch session on the edited database, but crowded the merge unit's tiles as before. Padding the legalization of the
cells that the stage moves (``set_placement_padding``) thins the crowding:
on run eco3-1's database one site a side left 9 tiles over 800 pins (10
before); on this run's edited database, after the global placement, four
sites a side left one, for 0.9% more wire length. ``eco/eco3_place.tcl`` now does
both, with ``ECO3_PATCH_DENSITY = 0.7`` and ``ECO3_PATCH_PAD = 4``.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - edit
     - 3,671 cells added (3,661 copied gates, 10 registers), 2,744 removed,
       6,915 nets to route, 68 s
   * - global placement of the copied gates
     - half-perimeter wire length 461,759 um after legalization (521,009 um
       as the edit placed them)
   * - repair on placement parasitics (SLVT free)
     - -3,205.59 ps as placed, 398 failing endpoints after ``repair_design``
       (1,203 in run eco3-1), +20.38 ps after repair (func, SS); hold +13.35
       ps at FF
   * - whole-block global route, then repair on its parasitics
     - -35.43 ps, then -4.60 ps (func, SS); hold +11.01 ps at FF; no
       overflow; the stage took 12 min
   * - against release 1.4 before routing
     - 3,992 cells added, 2,744 removed, 385 resized
   * - detailed route (``eco/route.sh``, 13 threads)
     - router violations after passes 0 to 7: 24,986 (20.8 min), 3,717
       (27.0 min), 2,583, 82, 9, 5, 5, 0; 83 min in all; wire length 545,418 um
       after pass 0 (release 1.4: 522,733 um)
   * - timing on extracted parasitics
     - func setup -3.75 ps at SS, hold +8.76 ps at FF; shift and capture
       setup +4,689.48 ps, hold +6.01 ps at FF
   * - repair after routing
     - func: 30 cells resized, 1 cloned, 11 buffers for slew, 16 hold
       buffers, 84 nets to route again; shift: 18 nets to route again;
       capture: none; the route after it stopped once with DRT-1231 on a scan
       flop's ``SE`` pin, and ``eco/route.sh`` routed again with that net
       unrouted too

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - this run
     - run eco3-1
     - release 1.4
   * - 0
     - 24,986 (20.8 min)
     - 30,759 (23.5 min)
     - 22,771 (28.0 min)
   * - 1
     - 3,717 (27.0 min)
     - 6,356 (28.6 min)
     - 2,969 (26.4 min)
   * - 2
     - 2,583
     - 5,678
     - 1,925
   * - 3
     - 82
     - 1,136
     - 55
   * - 4
     - 9
     - 587
     - 7
   * - 5
     - 5
     - 431
     - 4
   * - 6
     - 5
     - 330
     - 4
   * - 7
     - 0 (route ends)
     - 287
     - 0 (route ends)

The stage took 4,988 s. The repair stage's first route later wrote its log to
the same file (``eco/route.sh`` names its logs by attempt only), so the
figures above were read from the log while the route ran.

Repair after routing
--------------------

``eco/eco3_repair.sh`` timed the routed database in each mode on extracted
parasitics (``flow/eco.tcl``, SS and FF):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - func
     - -3.75
     - +31.72
     - +278.89
     - +8.76
   * - shift
     - +4,689.48
     - +28.63
     - +5,139.91
     - +6.01
   * - capture
     - +4,692.31
     - +28.63
     - +5,147.77
     - +6.01

The func repair (SLVT free, buffer removal left out) resized 30 cells, cloned
one and added 11 buffers for slew: the resizer's estimate went from -3.747 to
+20.602 ps at SS. Hold repair to the 10 ps margin added 16 delay cells in
func (worst hold at FF +10.155 ps after it) and 18 in shift; 84, 18 and 0
nets lost their wires in func, shift and capture.

The route of those changes never finished:

.. list-table::
   :header-rows: 1

   * - try
     - start
     - stopped on (DRT-1231, a pin without an access point)
   * - ``eco/route.sh``, attempt 1
     - the repaired database
     - ``u_packet_buffer.u_page_pool.link_q[233][4]_reg/SE``, in pass 0
   * - attempt 2
     - and that pin's net unrouted
     - ``link_q[331][6]_reg/SE``, in pass 2 (1,076 and 184 violations after
       passes 0 and 1)
   * - attempt 3
     - and that net too
     - ``u_ingress_fifo_a.mem[3][63]_reg/SE``, in pass 2 (1,082 and 184)
   * - commit e4a218c, attempt 1
     - the 544 nets on scan enable pins unrouted as well
     - ``link_q[33][3]_reg/D``, in pass 2 (11,029 and 1,110)

Each try took 30 to 45 minutes, most of it in passes 0 to 2 over the whole
die. The second ``make eco3`` was stopped in its next attempt (with the ``D``
pin's net unrouted too), in its first pass, once the stage had been changed as
below. Every pin that the
router stopped on belongs to a scan flop in the page pool's link table or the
ingress FIFO, on a net that the repair did not change; the whole-block route
before the repair met none. The repair stage now takes the way that the whole-block
route showed to work: every wire is destroyed after the repair, the guides are
kept, and the block is routed again (83 minutes before the repair). That form
has not run; a scratch session of ``eco/eco3_unroute.tcl`` on the repaired
database destroyed the wires of 71,075 nets and left all 71,223 multi-pin nets
with guides.

What was not done
-----------------

- No repaired routed database, final database, GDS, views, frozen table or
  sign-off of ECO 3. Release 1.4 stays the release handed over.
- The own checks were not run on the ECO 3 layout: clock tree (with
  ``scan_clk``), hold buffers, idle power with the SLVT cells, scan shift and
  capture, scan enable, FIFO pointer bounds, SLVT share, utilization.
- The layout picture above is of the routed database before the repair
  (``build/eco3/detail_route.odb``), written to DEF by a scratch session,
  with the cells of the report before routing marked.
