Runs place-1 and place-2: ABC delay target
==========================================

Both runs used the same intermediate RTL (before the scheduler and merge were
final, not committed) and the same floorplan. Only the delay target that
synthesis hands to ABC changed.

.. list-table::
   :header-rows: 1

   * - run
     - ABC target
     - placed WNS at SS
   * - place-1
     - 888 ps (the period)
     - -474 ps
   * - place-2
     - 450 ps
     - -254 ps

ABC sees no wire, no derate and no flop delay, so a target equal to the
period maps for area and builds ripple adders. With 450 ps its own delay
estimates fell from 676 to 536 ps in the concealment unit, 882 to 565 ps in
the core counters and 888 to 753 ps in the packet control, for 2 to 10% more
area. The flow keeps ``ABC_DELAY_PS = 450``.
