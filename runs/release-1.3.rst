Run release-1.3: one make signoff from a clean checkout (release 1.3)
=====================================================================

Release 1.3 is ECO 2 on the release 1.2 database (``eco2.rst``): capture
timed as a third mode, 117 delay cells on the crossing paths under
``scan_clk``. This run is the recipe as the README names it: one ``make signoff
NUM_THREADS=12`` on a clean clone, ``build/`` linked to an empty folder under
``/var/cache``, the locked limits beside the checkout. It built release 1.1 and
its views, ECO 1 and its views, ECO 2 and its views, then ran the sign-off
command on ECO 2's configuration, the own checks with the capture simulation
and the scan enable check, and the views check, on ECO 2's database.

The clone was of commit 850eb0f. Before the sign-off step the checkout was
moved on to commit b55baa9, which adds only ECO 2's row of recorded figures to
``runs/signoff.csv`` (from run eco2-1's ``--record`` run) and the ECO's layout
picture. No stage reads either file, and the content stamps of every stage
stayed as they were. Without the row the sign-off's ``record`` check fails, as
it did in run eco2-1.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 1.1 flow, synthesis to GDS
     - 74 min (detailed route 2,243 s)
     - DEF and netlist equal to run release-1.2's byte for byte
   * - release 1.1 views
     - 6 min
     - six models, one session each
   * - ECO 1 and its views
     - 28 min + 6 min (ECO route 1,178 s)
     - DEF, netlist and ECO reports equal to run release-1.2's byte for byte
   * - ECO 2 and its views
     - 32 min + 8 min (ECO route 1,203 s; 167, 74, 69, 10, 10, 0 violations)
     - DEF, netlist and every ECO report equal to run eco2-1's byte for byte,
       though eco2-1 ran its stages at 10 threads
   * - sign-off, ECO 2 configuration
     - 28 min
     - SIGNOFF PASS borneo_djr-eco2, 30 passed
   * - own checks and views check
     - 48 min
     - every check passes, each figure equal to run eco2-1's: ``clk_core`` skew
       77.9 ps and insertion 314.7 ps at SS; hold buffers 5.18%; idle power
       13.97%; 16 chains shift and ``scan_out`` stays 0 in functional mode;
       capture simulation 578,751 values in 33 patterns, no mismatch; scan
       enable setup +1,518.5 ps at SS, hold +1,004.5 ps at FF; SLVT 5.42%

``make signoff`` exited 0 after 3 hours 45 minutes (13,510 s, 14:49 to 18:38
UTC). The flow ran slower than in run release-1.2 (58 minutes) because run eco2-1's
sign-off and checks shared the machine with it for its first hour.

The verdict lines::

    PASS  crossings    11 of 11 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        69 of 69 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS borneo_djr-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off figures, equal to run eco2-1's: setup +9.457 ps (func, SS), hold
+9.735 ps (shift and capture, FF), func hold +11.03 ps at FF, 117,492 timed
endpoints, clock slew 34.6 ps at TT, IR drop 2.55%, 90.0 mW, 68,899 placed
cells; frozen 0 moved, 117 added, 293 nets rerouted.

Then ``signoff run signoff/borneo_djr_eco2.toml --release`` on the same build
(28 minutes) gave the same verdict with the release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS borneo_djr-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

- Release 1.1 and ECO 1 were built in this run but not signed off again
  (``make release-signoff`` and ``make eco1-signoff`` do that). Their
  databases are byte for byte run release-1.2's, which signed them off.
- What run eco2-1 lists as not checked holds here too.
