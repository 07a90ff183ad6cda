Run release-1.2: one make signoff from a clean checkout (release 1.2)
=====================================================================

Release 1.2 is ECO 1 on the release 1.1 database (``eco1.rst``), with its
hand-off Liberty models written without the constraints' input driving cell.
This run is the recipe as the README names it: one ``make signoff
NUM_THREADS=12`` on a clean clone of commit b7aea1d, ``build/`` linked to an
empty folder under ``/var/cache``, the locked limits beside the checkout. It
built release 1.1, its views, ECO 1 and its views, then ran the sign-off
command, the own checks and the views check on each database.

What changed since run eco1-1
-----------------------------

Only the hand-off Liberty models. ``flow/views.tcl`` read the mode's SDC and
then gave every input ``set_drive 0``, meant to take the SDC's
``BUFx2_ASAP7_75t_R`` driving cell off so that the model counts only the
block. In this OpenSTA ``set_drive`` after ``set_driving_cell`` leaves the
cell in place: on a three-cell netlist, an output's arrival through a buffered
clock was 57.95 ps with the driving cell, the same after ``set_drive 0``, and
55.42 ps with no driving cell. The models of every earlier run counted the
driver's delay and slew into each clock tree and clock-to-output arc of the
clock pins, and so read the block's clock latency late and its hold
requirements low at the top.

The script now reads a run-time copy of the SDC without its
``set_driving_cell`` lines, and stops with FLW-43 if any input still has a
slew of its own at the port. Given the unchanged SDC on the ECO 1 database
(the filter bypassed, a scratch copy of the script) it stopped::

    [ERROR FLW-0043] 346 inputs have a driving cell, first {apb_paddr[0]} {apb_paddr[10]} ...

Clock tree arcs of the models (min and max clock tree path, smallest
transition in the tables, ps), from the views check on the ECO 1 views:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - eco1-1 (driver counted)
     - release-1.2
   * - func SS ``clk_core``
     - 244.1 / 337.1
     - 212.0 / 303.8
   * - func TT ``clk_core``
     - 183.9 / 255.1
     - 163.9 / 234.4
   * - func FF ``clk_core``
     - 151.6 / 212.1
     - 138.1 / 198.1
   * - func FF ``pclk``
     - 98.1 / 122.0
     - 84.4 / 107.8
   * - shift SS ``scan_clk``
     - 370.4 / 488.9
     - 334.3 / 452.1
   * - shift FF ``scan_clk``
     - 191.5 / 268.4
     - 176.9 / 253.6

In the func FF model the hold requirements of the 295 hold arcs rose by 0.005
to 12.9 ps and the setup requirements of the 299 setup arcs fell by 0.7 to
13.5 ps (first table entry of each arc, eco1-1 against release-1.2). The
database, the netlist and every sign-off figure are unchanged.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 1.1 flow, synthesis to final
     - 58 min (detailed route 1,835 s)
     - router 22,771 to 0 violations; reports, DEF and netlist equal to run
       release-1.1's byte for byte
   * - release 1.1 views
     - 5 min
     - six models, one session each
   * - ECO 1 (``eco1``, ``eco1-views``)
     - 34 min (ECO route 1,150 s, one attempt, 324, 131, 122, 0 violations)
     - reports, DEF and netlist equal to run eco1-1's byte for byte; no
       DRT-1231
   * - sign-off, release configuration
     - 32 min
     - SIGNOFF PASS borneo_djr, 29 passed
   * - own checks and views check, release 1.1 database
     - 28 min
     - every check passes
   * - sign-off, ECO configuration
     - 32 min
     - SIGNOFF PASS borneo_djr-eco1, 30 passed
   * - own checks and views check, ECO database
     - 30 min
     - every check passes; ``scan_out`` 0 in 4,095 of 4,095 functional samples

``make signoff`` exited 0 after 3 hours 35 minutes (12,890 s, 07:49 to 11:24
UTC). Against runs release-1.1 and eco1-1, the stage reports, DEF files and
netlists of both databases compared equal byte for byte; the GDS files differ
only in the date fields of their library and structure headers (1 BGNLIB and
167 BGNSTR records, every other record equal).

The verdict lines of the release configuration::

    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS borneo_djr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of the ECO configuration::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS borneo_djr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

Every figure that ``runs/signoff.csv`` records repeats: the record check
passed 17 of 17 on each configuration. Release 1.1: setup +9.418 ps (func
SS), hold +2.303 ps (shift FF), 11,969 um2 of cells, 522,733 um of wire,
90.0 mW. Release 1.2: setup +9.6 ps (func SS), hold +2.256 ps (shift FF), 57,646
synthesized cells, 11,971 um2 of cells, 522,863 um of wire (the recorded
figure; the run printed 5.2286e+05), 90.0 mW, 78,328 timed endpoints; frozen:
0 cells moved, 32 added, 11 removed, 149 nets rerouted against goals of 0,
40 and 3,853.

Own checks on the release 1.1 database: ``clk_core`` skew 78.0 / 60.7 /
52.5 ps and insertion 314.1 / 240.2 / 201.6 ps at SS / TT / FF; hold buffers
6,009, 613.52 um2, 5.13%; idle power 13.97%; 16 chains shift, 0 errors; SLVT
5.43% of 68,761 cells; final utilization 47.33%. On the ECO database:
``clk_core`` skew 77.9 / 60.7 / 52.5 ps and insertion 314.8 / 240.8 / 202.1 ps;
hold buffers 6,009, 613.52 um2, 5.13% of 11,971.1 um2 (22 needed at shift FF);
idle power 13.97%; 16 chains shift with 0 errors, and with ``test_mode`` 0
and traffic 0 of 4,095 ``scan_out`` samples nonzero over 2,000 ``clk_core``
cycles with 29,465 output toggles; SLVT 5.42% of 68,782 cells; final
utilization 47.34%. All equal run eco1-1's. The views check passes on both
views folders; the ECO's func models have 63 non-clock ports without an arc
(release 1.1: 47), the 16 more being ``scan_out``, which the AND with
``test_mode`` holds at 0 in functional mode.

Release run
-----------

Once ``make signoff`` had ended, ``signoff run signoff/borneo_djr_eco1.toml
--release --out build/signoff/eco1-release`` on the same build (30 minutes)::

    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS borneo_djr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run names two mutants that the design's own bench leaves alive:
19 (``writer_busy | pool_busy`` stuck at 1, caught by the second bench) and
23 (``u_packet_control.busy`` stuck at 0), as in runs eco1-1 and
release-1.1. The plain run of ``make signoff`` on the ECO's configuration
printed 93.3% by the design's own bench alone (28 of 30) and control 100%,
with coverage of 99.6% of lines and 99.3% of branches. Its RTL comparison
notes that 92 of 54,354 compare points (the ``index_q[5]`` bits of the
counter and register read indices among them) rest on 20,000 random cycles,
not on a proof.

What was not checked
--------------------

- Capture cycles (``test_mode`` 1, ``scan_en`` 0) are not timed or simulated,
  as in release 1.1.
- The views check reads the models' arcs and pins; it does not time a top
  against them, so the effect of the driver fix at the chip is given by the
  arc values above, not by a chip-level run.
