Run route-3: hold-buffer area
=============================

From the hold buffer check (``checks/hold_buffers/run.sh``) on the final
database of run route-3, with extracted parasitics, each mode and corner in a
session of its own. The repair stages inserted 6,009 hold buffers (6,001
``HB4xp67_ASAP7_75t_R`` and 8 ``BUFx4_ASAP7_75t_L``) with margins of 10 to 15
ps. A buffer counts as needed in a mode and corner when taking it out, with
the other buffers of its chain taken out shortest delay first, would leave a
hold miss at the chain's end.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - buffers needed
     - area (um2)
     - share of cell area
   * - ``func``
     - SS
     - 17
     - 1.74
     - 0.01%
   * - ``func``
     - TT
     - 141
     - 14.40
     - 0.12%
   * - ``func``
     - FF
     - 1,064
     - 108.63
     - 0.91%
   * - ``shift``
     - SS
     - 5
     - 0.51
     - 0.00%
   * - ``shift``
     - TT
     - 6
     - 0.61
     - 0.01%
   * - ``shift``
     - FF
     - 23
     - 2.35
     - 0.02%
   * - all, as placed
     -
     - 6,009
     - 613.52
     - 5.13%

The limit is 10% of the standard-cell area (11,969.3 um2). The rest of the
inserted buffers hold the repair margins, which cover the change from
routing estimates to extracted parasitics.
