Run eco3-1: ECO 3 laid out on release 1.4's database, not signed off
=====================================================================

Run eco3-0 left ECO 3 with two open problems: the incremental global route of
the edit did not end, and the copied cones put the seen-bit loop at -99 ps
after repair on the placement estimate. This run mended both far enough to
route the block, on release 1.4's databases as rebuilt in run eco3-0 (a build
folder of hard links to them), at ``NUM_THREADS=12`` on the same 15-core
2.0 GHz machine. It did not reach sign-off: release 1.4 stays the signed-off
release.

Why the loop missed
-------------------

The first trailing test was ``behind[15:9] == 0`` on ``behind = head - seq``,
a 16-bit subtract. The cone copy found the release's ahead and late event
logic (``_86296_``, which ends that subtract) equal to a term of the new
decision and reused it. In release 1.4 that net arrives at 938 ps with 120 ps
of slack into the event registers; in the copied cone it sat ahead of eight
more gates into every slot state bit.

Each step below was judged on the edited database with placement parasitics
after ``repair_design`` (worst setup, func, SS), and the promising ones after
``repair_timing`` as well.

.. list-table::
   :header-rows: 1

   * - cone copy
     - cells copied
     - after ``repair_design`` (ps)
     - after ``repair_timing`` (ps)
   * - run eco3-0: trailing from the subtract
     - 5,624
     - -721
     - -99 (LVT)
   * - trailing tested like the window, from upper bits plus one registered at
       the take; old nets with under 150 ps of slack not reused
     - 8,442
     - -1,015
     - -207 (LVT)
   * - the same, every old net reused
     - 5,542
     - -765
     - not run
   * - and nets seen 8 or more times in 8,192 patterns reused (128 before)
     - 4,748
     - -751
     - not run
   * - and the decision without the veto kept as a net, and a refuted reuse
       retried on the next old net of the same or the inverted pattern
     - 3,587
     - -801
     - not run
   * - and the veto made of registers only (``late_copy``), the head reload
       kept as a net too
     - 3,661
     - -588
     - -60 (LVT), +20.0 (SLVT free)
   * - and the slot, count and fill terms kept as nets
     - 3,964
     - -563
     - not run

The slack filter made the copy worse: the nets it refused were the release's
own fast window, hit and flight logic, which a fresh copy rebuilds from
registers without the release's placement-driven repair (17 levels from
``flight_stream_q``). The hit compares were never reused at all, because an
equality of six bits is set in about 128 of 8,192 patterns and fell under the
old pattern floor. Lowered to 8, with every reuse still proved by z3, the copy
reused the compares.

The RTL now keeps the judging decision of release 1.4 as two nets,
``judge_first_any`` and ``head_reload_any``, and applies the late-copy veto
after them: ``late_copy = judge_locked_active & trailing``, with ``trailing``
true for 1 to 511 behind the head. A trailing header is never in the window
and never takes a lock, so the veto only removes the relock, and it needs no
term that settles late. The cone copy proved ``judge_first_any`` equal to the
release's ``_49438_`` and ``head_reload_any`` to the inverse of ``_49179_``.
The formula for ``trailing`` was compared with ``1 <= (head - seq) mod 2^16 <=
511`` on every head in steps of 257 against 1,636 distances and on two million
random pairs, with no mismatch. The patched bench passed after each RTL change
(design, bench, coverage and mutants, 4 of 4; 4.5045 G coefficients/s, latency
5 cycles).

Repair and route
----------------

``eco/eco3_place.tcl`` repairs the edited database before routing, with only
new and resized cells free to move. ``repair_timing`` crashed in its buffer
removal move (signal 11 in ``UnbufferMove``) and runs with
``-skip_buffer_removal``. With LVT alone it stopped at -60.1 ps; with SLVT
freed it met the 20 ps margin (+19.97 ps, 1,842 cells resized, 1,621 of them
to another threshold flavour, 182 buffers).

The global router keeps existing wires and routes only the nets that have
none. Routed that way, the new cones' nets went round the old wires (24 fF on
one inverter's output) and the loop read -244 ps on global-route parasitics;
``repair_timing`` could not work on that mix of routed and unrouted nets
(RSZ-0074). So every signal and clock net loses its wires and the whole block
is routed again: the global route then read -101.5 ps (hold +3.7 ps at FF),
usage 22.8% with no overflow.

The database before routing (``build/eco3/placed.odb``) was built in three
sessions. The first ran the edit's database through the placement repair in a
form of ``eco/eco3_place.tcl`` that then repaired on global-route parasitics
with the old wires kept, and crashed there (RSZ-0074); it had written its
legalized database first. Two continuations of that database ran the script's
later steps as committed: the whole-block global route, then the setup repair
on global-route parasitics with the incremental route. ``make eco3`` has not
built the database in one run.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - cone copy (``--rare 8 --alternates``)
     - 394 changed endpoints, 10 registers added (3 ``snap_error``, 7
       ``judge_seq_trail_more_q``), 96 registers given an enable in front of
       D, 4 gate enables moved, 2,753 old nets reused (each proved equal),
       3,661 cells to copy
   * - edit
     - 3,671 cells added, 2,744 removed, 6,915 nets to route, 54 s
   * - repair on placement parasitics (SLVT free)
     - -2,799 ps as edited, +19.97 ps after repair (func, SS); hold +13.35
       ps at FF
   * - whole-block global route
     - 71,225 nets, 2 min 10 s, usage 22.8%, no overflow; -101.45 ps
   * - repair on global-route parasitics
     - +2.19 ps at SS, hold +3.71 ps at FF (func); 1,181 cells resized, 165
       buffers
   * - against release 1.4 before routing
     - 4,207 cells added, 2,744 removed, 916 resized (878 of them to SLVT);
       1,377 of the added cells are SLVT

Detailed route
--------------

``eco/route.sh`` at ``NUM_THREADS=14`` routed the whole block from that
database. Router violations after each pass, against release 1.4's own route
(run eco3-0's rebuild):

.. list-table::
   :header-rows: 1

   * - pass
     - this run
     - release 1.4
   * - 0
     - 30,759 (23.5 min)
     - 22,771 (28.0 min)
   * - 1
     - 6,356 (28.6 min)
     - 2,969 (26.4 min)
   * - 2
     - 5,678
     - 1,925
   * - 3
     - 1,136
     - 55
   * - 4
     - 587 (4.4 min)
     - 7
   * - 5
     - 431
     - 4
   * - 6
     - 330
     - 4
   * - 7
     - 287
     - 0 (route ends)
   * - 8
     - 268
     -
   * - 9
     - 206
     -

The route did not finish in this run: it was in its eleventh pass, at 206
violations, when this record was written. The copied cones sit in the densest
part of the block, the merge and slot logic, and the router needed four passes
where release 1.4's needed one to come below 1,000 violations. Whether the
remaining ones clear, and what the loop reads on extracted parasitics, is the
next run's to find.

What was not done
-----------------

- No timing on extracted parasitics, no repair after routing, no final
  database, GDS, views, frozen table or sign-off of ECO 3. Release 1.4 stays
  the signed-off release.
- The own checks were not run on the ECO 3 layout. The route rewires every
  clock net, so the clock figures of release 1.4 (``clk_core`` skew 77.9 ps of
  80 at SS, and the ``scan_clk`` misses) must be measured again on it. The
  idle-power check has not seen the 2,255 SLVT cells that the repair added or
  swapped (release 1.4: 13.97% of the 15% limit).
- ``make eco3`` has not built the database before routing in one run (above).
- No layout picture: the run ended before a routed database was written.
