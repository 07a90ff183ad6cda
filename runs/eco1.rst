Run eco1-1: ECO 1 on release 1.1 (release 1.2)
==============================================

ECO 1 makes two changes to the released block, keeping its placement and clock
tree:

- Each ``scan_out[i]`` leaves through a 2-input AND with ``test_mode`` and
  then its port buffer, both next to its pin, so it is 0 whenever
  ``test_mode`` is 0 (as in the RTL) and passes its chain unchanged while
  ``test_mode`` is 1 (shift and capture).
- The ID register reads ``32'h444A_5202``.

The start is the release 1.1 final database of run release-1.1, in the same
build. The frozen RTL and flow scripts are unchanged, so ``make`` still builds
release 1.1 exactly; the ECO's own scripts are in ``eco/`` and run by
``eco/eco1.mk``.

.. image:: eco1.png
   :width: 600

The layout picture marks each of the 32 new cells with a red frame 4 um wide:
the 16 scan output gates in one group at the north edge beside the
``scan_out`` pins, and the 16 cells of the copied ``apb_prdata[1:0]`` cones
among the APB registers in the north-west.

How it was built
----------------

.. list-table::
   :header-rows: 1

   * - step (make target)
     - time (s)
     - what it did
   * - patched sources
     - 0
     - ``eco/sources.sh``: a copy of ``rtl/`` and ``tb/`` in
       ``build/eco1/src`` with ``eco/rtl.patch`` (ID value) and
       ``eco/bench.patch`` (ID expectations, and ``scan_out`` checked at 0 on
       every falling ``clk_core`` edge while ``test_mode`` is 0)
   * - synthesis of the copy
     - 88
     - the release's own synthesis script on the copy
   * - cones
     - 16
     - ``eco/cones.py`` compares the old and new synthesized netlists:
       35,408 endpoints, 35,120 proved unchanged by random patterns and z3,
       2 changed (``u_apb_regs.apb_prdata[0]_reg/D`` and ``[1]_reg/D``);
       23 old nets reused, each proved equal; 16 cells to copy
   * - edit
     - 33
     - ``eco/edit.tcl`` on the release database: fill removed, incremental
       global route started, the 16 cone cells added and connected, the 11
       gates of the old cones that lost every load swept, 16 AND gates
       ``eco1_scan_out_N_gate`` put between the last flop of each chain and
       its port buffer (net ``eco1_scan_out_N_gated``), with B from
       ``test_mode``'s port buffer, the new cells placed with
       every old cell LOCKED, the wires of the 79 nets whose pins changed
       destroyed, incremental global route ended
   * - bound
     - 71
     - ``eco/bounds.tcl``: the bound on rerouted nets (below)
   * - detailed route
     - 1,301
     - ``eco/route.sh``: detailed route of the whole edited database, at 12
       threads; one attempt, no DRT-1231
   * - repair
     - 112
     - the release's ECO stage timed both modes, each in its own session: worst
       +1.44 ps (shift, FF), so no pass ran
   * - final, GDS, views
     - 330, 12, 55 + 456
     - the release's final, GDS and view scripts on the ECO database

Router lines (``build/eco1/logs/eco1_route_attempt1.log``)::

    [INFO FLW-0723] ECO route: 0 further nets unrouted after DRT-1231
    [INFO DRT-0199]   Number of violations = 324.
    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 522863 um.
    Total number of vias = 771461.
    [INFO DRT-0267] cpu time = 03:07:27, elapsed time = 00:18:18, memory = 26347.16 (MB), peak = 29340.25 (MB)
    [INFO FLW-0724] router violations 0
    eco route: attempt 1 routed, 0 pins added after DRT-1231

The route ran on the whole database and peaked at 29.3 GB, as the release's
own detailed route did.

Frozen figures and their goals
------------------------------

The bounds were derived from the change before routing, and stand in
``signoff/borneo_djr_eco1.toml``:

- ``cells_moved`` at most 0: every old cell is LOCKED while the new cells
  are placed, and the router moves no cell.
- ``cells_added`` at most 40: 16 scan output gates, 16 cells of the copied
  cones (``eco/cones.py``), and up to 8 cells for a timing repair in either
  mode, which was not needed.
- ``nets_rerouted`` at most 3,853: the 79 nets whose pins the edit changed,
  and the 3,774 other routed nets whose pins' box overlaps a global-route
  guide of one of them (``eco/bounds.tcl`` on the edited database), as the
  nets that the router may rip up while it repairs its own violations.

Sign-off's frozen check against the release 1.1 database (``keep``: ports,
pins, pin order, outline, placement, clock tree), 7 of 7 items passed:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_added``
     - 32
     - at most 40
   * - ``cells_removed``
     - 11
     - (the gates of the old cones, listed under ``except``)
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 149
     - at most 3,853

Of the 149 rerouted nets, 79 are the nets whose pins the edit changed and 70
are neighbours that the router ripped up and routed again; the bound, from pin
boxes, allowed for far more. ``except`` names only the 11 removed gates: the
check counts new cells and the fill placed again as no change to what is kept,
and fails a listed name that matches no change. The first list also named
``eco1_*`` and ``FILLER_*`` and failed so (``fail listed: 2 frozen.except
names that match no change``).

Timing before and after
-----------------------

Sign-off slack of each mode and corner, release 1.1 (run release-1.1, plain
run) against the ECO (this run, the ``--record`` run), in ps. Setup and hold
are register paths, output setup the paths to output ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.1
     - setup, ECO
     - hold, 1.1
     - hold, ECO
     - output setup, 1.1
     - output setup, ECO
   * - func, SS
     - +9.4
     - +9.6
     - +32.0
     - +31.9
     - +134.0
     - +133.3
   * - func, TT
     - +172.2
     - +172.4
     - +21.6
     - +21.5
     - +233.8
     - +248.0
   * - func, FF
     - +254.3
     - +254.1
     - +11.0
     - +11.0
     - +278.9
     - +312.1
   * - shift, SS
     - +4,697
     - +4,696
     - +32.0
     - +31.9
     - +5,372
     - +5,353
   * - shift, TT
     - +5,009
     - +5,009
     - +21.6
     - +21.5
     - +5,484
     - +5,469
   * - shift, FF
     - +5,182
     - +5,182
     - +2.3
     - +2.3
     - +5,546
     - +5,536

Setup at SS moved by +0.2 ps and hold by at most 0.1 ps: the neighbours that
the router rerouted, and pieces of clock nets near the new cells, changed a
few loads. The worst hold is still shift at FF, +2.256 ps against +2.303 ps.
In release 1.1 the worst functional output setup at TT and FF ended at
``scan_out[0]`` (from ``u_counters_core.count[12][16]_reg``, the last flop of
a chain). In the ECO, ``scan_out`` is constant in functional mode, where the
modes hold ``test_mode`` at 0, so those paths are no longer timed there, and
the worst output setup at TT and FF moved to other ports (+248.0 and
+312.1 ps). In shift mode the gate adds its delay to each ``scan_out`` path:
the worst shift output setup at SS is +5,352.6 ps to ``scan_out[15]``, against
+5,372.4 ps before, of a 10 ns scan clock. Each of the 16 gates sits within 1.2 um
of its port buffer.

Sign-off
--------

Three runs of ``signoff/borneo_djr_eco1.toml`` on the ECO database:

- ``--record`` (``build/signoff/eco1-record``, 29 minutes): 28 checks passed
  and one failed, ``frozen``, on the first ``except`` list (above); it wrote
  the 15 figures of ``borneo_djr-eco1`` to ``runs/signoff.csv``.
- ``--only frozen,goals`` with the corrected list: frozen 7 of 7 items passed
  (the goals on bench and area figures have nothing to read in such a run).
- ``--release`` (``build/signoff/eco1-release``, 26 minutes) with the
  corrected list and the recorded figures::

    PASS  lock         1 of 1 items passed
    PASS  equiv        6 of 6 items passed      (274 of 274 outputs, scan_out among them)
    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed      (all 93.333 %, control 100 %, own bench alone)
    PASS  rtl          7 of 7 items passed      (274 of 274 outputs proved equal to the RTL)
    PASS  gatesim      24 of 24 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS borneo_djr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO configuration counts 30 checks where the release's counts 29, because
it has a ``[frozen]`` table. Figures, with release 1.1's in brackets: 57,646
synthesized cells from the patched copy (57,652), 11,971.1 um2 of cells
(11,969.3), 522,863 um of wire (522,733), power 90.0 mW (90.0), IR drop 2.55%
(2.55%), timed endpoints 78,328 (78,344: the 16 ``scan_out`` paths are no
longer timed in functional mode).

Which checks cover ``scan_out`` in functional mode
---------------------------------------------------

``scan_out*`` is no longer among the ``[[inserted]]`` ports in the ECO's
configuration, so:

- equivalence compares ``scan_out`` of the final netlist with the patched
  RTL's synthesized netlist in functional mode (``scan_en`` and ``test_mode``
  held at 0); the release run notes "outputs not compared: scan_out[0] ..."
  and the ECO run does not;
- the RTL comparison compares it with the patched RTL, whose ``scan_out`` is
  tied low;
- the patched bench checks ``scan_out`` at 0 on every falling ``clk_core``
  edge with ``test_mode`` 0, on the RTL and in the gate simulation of both
  netlists;
- the own scan shift simulation holds ``test_mode`` 0 with traffic for 2,000
  cycles and expects every ``scan_out`` bit at 0 (below).

Not covered: ``scan_out`` during capture cycles (``test_mode`` 1, ``scan_en``
0), which no mode times and no check simulates, as in release 1.1.

Own checks
----------

Every own check passed on the ECO database (``make eco1-checks`` and the views
check on ``build/eco1/views``):

- clock tree: ``clk_core`` skew 77.9, 60.7 and 52.5 ps and insertion 314.8,
  240.8 and 202.1 ps at SS, TT and FF, against 78.0, 60.7, 52.5 and 314.1,
  240.2, 201.6 ps for release 1.1. The tree's cells and places are unchanged
  (frozen ``clock_tree``: 0 changes); the router rerouted pieces of clock nets
  beside the new cells (44 clock nets differ in the DEF, among them
  ``clk_apb`` near the cone cells), which moved the latest sink's arrival by
  up to 0.7 ps.
- hold buffers: unchanged, 6,009 cells and 613.52 um2, now 5.13% of
  11,971.1 um2; at shift FF 22 of them are needed (23 in release 1.1).
- idle power: 13.97% of full load at TT, as before, on the patched RTL and
  bench.
- scan shift: the same 16 chains (203 to 1,865 flops) shift without error,
  traced through the new gates; with ``test_mode`` 0 and traffic for 2,000
  ``clk_core`` cycles, 0 of 4,095 ``scan_out`` samples were nonzero while the
  functional outputs toggled 29,465 times. The same phase on the release 1.1
  database fails at its first sample (``CHECK FAIL scan_shift: 1 misses,
  first: functional mode: scan_out[0] was 1 at 21209.444 ns (4095 samples
  nonzero)``), as seen when the phase was written.
- SLVT share: 3,731 of 68,782 cells, 5.42%.
- utilization: 47.34% of the core left by macros at the end.
- views: LEF, netlist and the six Liberty views agree on every pin; func SS
  setup +9.60 ps, func FF hold +11.04 ps.

What failed on the way
----------------------

- The first build put each gate between the port buffer and the port. It
  routed clean (257, 131, 127, 0 violations; worst slack +1.51 ps), but the
  sign-off run with ``--record`` failed the electrical check::

      FAIL  electrical   12 of 13 items passed
        fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

  Every digital port needs a buffer or pad next to it, and the requirements
  ask for a gate next to the pin, not in place of its buffer. The gate now
  sits ahead of the port buffer, which still drives the pin; the edit, the
  bound, the route and everything after were run again, and the port net is
  no longer touched.
- That first ``--record`` run ran beside the release's ``--release`` run and
  was ended by the kernel for memory after its equivalence check. Sign-off
  runs now run one at a time.
- The idle power check ran the release's bench and RTL on the ECO netlist and
  failed on the ID (``BENCH FAIL at 122.500 ns: APB read of 000 gave
  444a5202, expected 444a5201``). It now takes the design description, and
  the ECO runs it on the patched copy's RTL and bench.
- ECO route attempts in an earlier try on another machine ran beside a
  sign-off run and were ended by the kernel for memory; the route needs about
  29 GB and runs alone.

What was not checked
--------------------

- ``make signoff`` was not run as one command in this run. Its ECO steps ran
  one by one on the build of run release-1.1: ``make eco1-views``, the
  sign-off run with ``--record`` (whose only failure was the stale ``except``
  list), the ``--only frozen,goals`` run with the corrected list, the
  ``--release`` run, ``make eco1-checks`` and the views check. Run release-1.2
  later ran ``make signoff`` as one command from a clean checkout, with the
  plain sign-off run on the final configuration, and repeated this run's
  database byte for byte (``release-1.2.rst``).
- The Liberty models of this run counted the constraints' input driving cell
  into their arcs (``release-1.2.rst``); release 1.2's models are those of run
  release-1.2.
- ``eco/route.tcl`` repeats the detailed route and marker count of
  ``flow/eco_route.tcl`` (17 lines), which stays as release 1.1 built it.

- Capture mode is not timed or simulated (above).
- The bound on rerouted nets rests on pin boxes against guides, not on the
  wires themselves, so it is loose.
