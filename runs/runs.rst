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

Records: ``synthesis-target.rst`` (place-1 and place-2), ``place-3.rst``.
