Run route-2: second pass to GDS, with the new clock tree and scan legs
======================================================================

RTL of 25925da (frozen), flow of 200ecfd with the ECO repair passes off (the
setting of e7942b4). Placement to global routing at 6 threads, detailed
routing at 12 threads, alone on the machine (peak 29 GB). ``signoff run`` ran
on the final database and GDS. The database of this run is not kept: the
machine was replaced before its layout picture was written, so this record
has no picture, and the own checks did not run on it (see below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 57,652 cells, vector ports kept
   * - floorplan
     - die 251.10 x 167.40 um (the locked outline)
   * - clock tree
     - 918 register-enable gates split into 1,840 gates of at most 16 sinks
       and 20 um span; 136 register clusters on the gated branches; about
       108 leaf pads; 17 scan clock leg pads (every domain padded to rx_b,
       the latest)
   * - global route
     - no overflow; setup WNS -19.2 ps at SS
   * - detailed route
     - 3,490 s at 12 threads, peak 29 GB; 3 markers on M4
   * - final (extracted)
     - 65,832 cells, 11,690 um2 of cells, 3,133 hold buffers (319.8 um2,
       2.7% of cell area), 1,660 clock tree cells, 3,954 SLVT cells (6.0%),
       utilization 60.9%

Core clock tree, flow report on extracted parasitics
----------------------------------------------------

Counted from the ``clk_core`` port's clock edge, with the port's drive cell
(about 24 ps) included.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - SS
     - 302.1
     - 330.1
     - 361.4
     - 59.3
   * - FF
     - 180.9
     -
     - 228.4
     - 47.5

Branch means at SS lay within 16.6 ps of each other. Against run route-1 (435
ps insertion and 152 ps skew at SS by the own check), the SLVT tree, the gate
clones, the register clusters and the leaf balance took the skew under the
80 ps limit. The latest sink, 361.4 ps with the drive cell, is within 350 ps
only when counted from the port's first load, which is where the
specification's limit starts (Own sign-off checks, Clock tree); the own check,
which counts so, did not run on this database.

Sign-off
--------

SIGNOFF FAIL with 16 checks passed. Passing for the first time: clock slew at
TT, port skew at every corner, hold in shift at TT, output hold in shift, lvs,
drc of the GDS, grid. Open:

- setup in ``func`` at SS: -28.2 ps on 33 endpoints, the page pool's group
  select into its one-hot row register (the link walk loop). Global routing
  left -19.2 ps; detailed routing lost 9 ps more.
- hold in ``func`` at FF: -0.6 ps on 2 endpoints; hold in ``shift`` at FF:
  -13.5 ps on 93 endpoints, ingress FIFO B words into read data.
- slew: 372 ps against 320 ps at SS on 132 pins, the enables of the clones of
  one register-enable gate; 346.5 ps at TT and 352.7 ps at FF on 42 and 38
  pins of the scan enable net. Both met the limit on routing estimates.
- routing: 3 M4 markers. Each stands where one macro stands on another with
  no gap (descriptor 0 on bank 4, descriptor 1 on descriptor 0, row store 1 on
  row store 0): the upper macro's lowest pin is 0.048 um above the lower
  macro's obstruction.
- equiv, rtl, structure, crossings, gate simulation of the final netlist,
  power, IR and parasitics: the final netlist gives the clock stage's cluster
  and macro buffers and their nets one name (``clkreg_N``,
  ``clkmacro_*``), which Yosys refuses, and 147 nets without parasitics.

What failed in the flow
-----------------------

- The ECO stage's repair passes: the repair sessions ran, but the detailed
  routing of the changed database routed the whole block again (988,521
  violations at 40% of its first iteration), and a second attempt stopped
  with a segmentation fault. The passes were turned off (e7942b4), and the
  final database is the detailed route's.
- ``make own-checks`` reran the ECO stage with its former default of two
  passes, which failed; no own check ran on this run.

Changes for the next run
------------------------

Each at its cause, in the flow of the commit after e7942b4:

- cluster and macro clock buffers name their nets ``..._net``; the final
  stage stops on any net named like an instance;
- a 0.48 um gap (ten M4 tracks) between stacked macros;
- slew and capacitance repaired with a 20% margin (the routed miss was 16%),
  and the scan enable repaired in the shift stage too, where it is timed;
- a setup margin of 20 ps for the 9 ps lost in detailed routing and the 19 ps
  left at global route; a functional hold margin of 15 ps; a shift hold
  margin of 30 ps, since no shift repair follows on routing estimates;
- one ECO pass whose failure is reported and leaves the database before it.
