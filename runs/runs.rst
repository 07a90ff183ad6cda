Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - not committed
     - detailed placement
     - -474
     - not kept
     - not kept
     - no global route
     - not routed
     - not kept
   * - place-2
     - not committed
     - detailed placement
     - -254
     - not kept
     - not kept
     - no global route
     - not routed
     - not kept
   * - place-3
     - 2425cd3
     - detailed placement
     - -281.6
     - -55.4
     - +51.2 (ideal clocks)
     - no global route
     - not routed
     - 10,845 at synthesis

   * - place-4
     - adcf5b5
     - detailed placement
     - -281.65
     - -55.4
     - +51.2 (ideal clocks)
     - no global route
     - not routed
     - 10,845 at synthesis
   * - synth-ns2
     - 0e5acad, ``NUM_STREAMS`` = 2
     - synthesis
     - not placed
     - not placed
     - not placed
     - no global route
     - not routed
     - 8,580 at synthesis, 55,930 cells
   * - place-5
     - 0e5acad, ``NUM_STREAMS`` = 2
     - detailed placement
     - -112.5
     - -7.4
     - +51.2 (ideal clocks)
     - no global route
     - not routed
     - 10,313 placed
   * - place-6
     - 6dbfac2
     - detailed placement
     - +2.4
     - 0
     - +51.3 (ideal clocks)
     - no global route
     - not routed
     - 8,656 at synthesis, 56,803 cells
   * - route-1
     - 25925da RTL, 7512358 flow
     - GDS, whole sign-off run
     - -17.6 (sign-off, 3 endpoints)
     - -0.023
     - -1.7 func FF, -36.8 shift FF
     - 0
     - 3 router markers (M4)
     - 11,207 routed
   * - route-2
     - 25925da RTL, 200ecfd flow, ECO off (e7942b4)
     - GDS, whole sign-off run
     - -28.2 (sign-off, 33 endpoints)
     - not kept
     - -0.6 func FF, -13.5 shift FF
     - 0
     - 3 router markers (M4)
     - 11,690 routed
   * - route-3
     - 25925da RTL, 71ed0fc flow
     - GDS, whole sign-off run, own checks, views (release 1.0)
     - +9.4 (sign-off)
     - 0
     - +2.3 shift FF, +11.0 func FF
     - 0
     - 0 router markers, DRC clean
     - 11,969 routed
   * - release-1.1
     - 25925da RTL, flow of release 1.0, bench of f588efa
     - GDS, whole sign-off run and ``--release``, own checks, views (release 1.1)
     - +9.4 (sign-off)
     - 0
     - +2.3 shift FF, +11.0 func FF
     - 0
     - 0 router markers, DRC clean
     - 11,969 routed
   * - eco1-1
     - release-1.1 database, ECO 1 (``eco/``)
     - ECO route, GDS, sign-off runs with ``--record`` and ``--release``, own checks, views (release 1.2)
     - +9.6 (sign-off)
     - 0
     - +2.3 shift FF, +11.0 func FF
     - 0
     - 0 router markers, DRC clean
     - 11,971 routed
   * - release-1.2
     - b7aea1d
     - one ``make signoff`` from a clean checkout: release 1.1 and ECO 1 to GDS and views, both sign-off configurations, own checks and views check on both, then ``--release`` on the ECO's (release 1.2)
     - +9.4 (1.1), +9.6 (1.2), sign-off
     - 0
     - +2.3 shift FF, +11.0 func FF
     - 0
     - 0 router markers, DRC clean
     - 11,969 (1.1), 11,971 (1.2)
   * - eco2-1
     - 850eb0f, b55baa9 (record)
     - release-1.2 database, ECO 2 (``eco/eco2.mk``): capture timed, hold repaired in capture, route, GDS, three-mode views, sign-off (failed only on the missing record), ``--record`` run, own checks with the capture simulation, views check
     - +9.46 (sign-off)
     - 0
     - +9.7 shift and capture FF, +11.0 func FF
     - 0
     - 0 router markers, DRC clean
     - 11,978 routed
   * - release-1.3
     - 850eb0f, checkout at b55baa9 for the sign-off
     - one ``make signoff`` from a clean checkout: release 1.1, ECO 1 and ECO 2 to GDS and views, ECO 2's sign-off configuration, own checks with the capture simulation and views check (release 1.3)
     - +9.46 (sign-off)
     - 0
     - +9.7 shift and capture FF, +11.0 func FF
     - 0
     - 0 router markers, DRC clean
     - 11,978 routed
   * - release-1.4
     - 9b9b470 for the databases, 5d02586 for ``make signoff``
     - one ``make signoff`` from a clean checkout: release 1.1, ECO 1 and ECO 2 to GDS, views with the mended clock gate Liberty, ECO 2's sign-off configuration, own checks and views check with the port judgement, then ``--release`` (release 1.4)
     - +9.46 (sign-off)
     - 0
     - +9.7 shift and capture FF, +11.0 func FF
     - 0
     - 0 router markers, DRC clean
     - 11,978 routed
   * - eco3-0
     - 72ec791 for the databases, patches and scripts of this record's commit
     - release 1.4's databases rebuilt; ECO 3's bench, cone copy and edit tried on release 1.1's database, no route (release 1.5 not laid out)
     - -99.1 (func SS, placement estimate, after repair on the trial)
     - -14.8
     - not timed
     - incremental route not finished
     - not routed
     - not measured
   * - eco3-1
     - release 1.4's databases as in eco3-0; scripts and patches of this record's commit
     - ECO 3 cone copy, repair before routing, whole-block route (release 1.5, not signed off)
     - +2.19 (func SS, global route, before the detailed route)
     - 0 (global route)
     - +3.71 func FF (global route)
     - 0 (global route)
     - route unfinished: 206 router violations after 10 passes
     - not measured
   * - eco3-2
     - release 1.4's databases as in eco3-0; make eco3 at 8dfeb05 to the route, repair stage at e4a218c
     - ECO 3 placed and routed clean (release 1.5, not signed off); repair after routing not routed
     - -3.75 (func SS, extracted, before the repair)
     - not kept
     - +6.01 shift and capture FF, +8.76 func FF (extracted, before the repair)
     - 0 (global route)
     - 0 router violations after 8 passes; the route after repair stopped on DRT-1231 four times
     - not measured
   * - release-1.5
     - release flow on the repaired sources (RTL 25925da with ECO 1's and ECO 3's patches), scripts of 3f2a35c
     - GDS, sign-off runs with ``--record`` and ``--release``, own checks, views (release 1.5)
     - +10.38 (sign-off)
     - 0
     - +6.15 func, shift and capture FF
     - 0 (global route)
     - 0 router violations after the whole-block route after repair
     - 12,162 routed

place-4 ran from a clean clone through ``.ci/run`` (model tests, bench with
mutants, reset simulation, placement in 711 s, early sign-off PARTIAL with sdc
24 of 24, floorplan check), about 24 minutes in all. Its figures equal
place-3's to the picosecond, so the flow repeats at a fixed thread count, and
the keep change it carried had no effect.

Records: ``synthesis-target.rst`` (place-1 and place-2), ``place-3.rst``,
``synthesis-streams.rst`` (synth-ns2 to synth-ns4), ``place-6.rst`` (place-5 and
place-6), ``cts-1.rst`` (cts-1 to cts-4), ``route-1.rst``, ``route-2.rst``, ``route-3.rst`` (with ``route-3-hold-buffers.rst`` and
``route-3-idle-power.rst``), ``mutants-2.rst``,
``mutants-3.rst``, ``mutants-4.rst``, ``release-1.1.rst``, ``eco1.rst``,
``release-1.2.rst``, ``eco2.rst``, ``release-1.3.rst``, ``release-1.4.rst``,
``eco3-0.rst``, ``eco3-1.rst``, ``eco3-2.rst``, ``release-1.5.rst``.
