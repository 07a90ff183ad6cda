Run route-1: first pass to GDS and the first whole sign-off run
================================================================

RTL of 25925da (``NUM_STREAMS`` = 2), flow of cb671ea with the fill cells of
7512358, clock stage as in cts-4 (``cts-1.rst``). Detailed placement, clock
tree, repair and global routing at 6 threads; detailed routing at 5 threads,
because two routers side by side ran out of the machine's 48 GB and one was
stopped by the kernel. ``signoff run --record`` then ran on ``final.odb`` and
``final.gds``, and ``make own-checks`` beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS at SS (ps)
     - hold WNS SS / FF (ps)
     - notes
   * - detailed placement
     - 110
     - -4.9
     - ideal clocks
     - 57,960 cells
   * - clock tree
     - about 330
     - -193.7
     - not repaired
     - 901 tree cells, 443 gate clones
   * - shift hold repair
     - 198
     -
     - +11.8 / +9.8 (shift)
     - 4,353 delay cells, 444 um2
   * - functional repair
     - 249
     - +0.4
     - +13.3 / +8.3
     - 10 more delay cells
   * - global route
     - 324
     - -19.4
     - +18.3 / +4.3
     - no overflow, 637 mm of wire
   * - detailed route
     - 6,746
     -
     -
     - 3 markers left after 64 iterations
   * - final (extracted)
     - 245
     - +55.1
     - -19.1 / -24.1
     - 63,957 cells, 4,536 hold cells (4.1% of cell area)

Sign-off
--------

The command's verdict and each item that failed stand in ``signoff/pending``
with their figures. Lines from the run::

    FAIL  slack   setup/func/SS: -0.017617 ns, u_ingress_fifo_a.rd_bin_q[0]_reg/QN to u_ingress_fifo_a.rd_data[13]_reg/D; 3 of 37691 endpoints miss
    FAIL  slack   hold/func/FF: -0.001677 ns, u_packet_buffer.u_descs.wdata_q[3]_reg/QN to ...u_desc.u_macro/wd_in[3]; 2 endpoints miss
    FAIL  slack   hold/shift/FF: -0.036754 ns, u_ingress_fifo_a.mem[4][61]_reg/QN to u_ingress_fifo_a.rd_data[61]_reg/D; 6 endpoints miss
    FAIL  slack   output_hold/shift/FF: -0.023642 ns, u_apb_regs.apb_prdata[22]_reg/QN to apb_prdata[22]; 33 of 274 endpoints miss
    FAIL  clocks  slew/func/TT: 149.32 ps (at most 60), u_packet_buffer.u_banks.bank_ce_q[0]_reg/CLK; 64 of 17549 pins over
    FAIL  clocks  port_skew/func/SS/clk_core: 0.079994 ns (at most 0.0444), now_units[10]_reg/CLK at 0.2999, mean 0.3799
    FAIL  routing rules/Metal_Spacing/M4: 3 markers beside SRAM pins
    ERROR gatesim the synth netlist lacks the RTL's ports s_axis_a_tdata, s_axis_a_tkeep, ...

The verdict was SIGNOFF FAIL: 20 checks passed, and gatesim, rtl, routing,
power, ir, slack, clocks and electrical failed. The rtl check fails on 8
registers, because synthesis packs the eight 8-bit bank row registers of the
reorder banks into two 32-bit words, and the netlist's ``bank_row_q[1][0..7]``
then meets bank 1 of the RTL by name while holding bank 4's bits. The run
wrote the recorded figures to ``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, size, structure, equiv,
crossings, placement, macros, grid, parasitics, corners, sdc, constrained,
exceptions, lvs (traced to the cells' pins; the kit has no LVS deck) and drc
(89 of 442 windows; markers of 14 rules that stock blocks break too are not
judged). Antenna is N/A: the kit has no antenna rules.

Own checks on ``final.odb`` with extracted parasitics: hold-buffer area 4.1%
(pass), idle power 14.39% of full load at TT (1.888 mW against 13.125 mW,
pass), clock tree fail (clk_core skew 152 ps and insertion 435 ps at SS; the
MAC and APB clocks pass). The flow's own report on the same parasitics reads a
lower core insertion (319 ps latest at SS); the two readings still have to be
reconciled, and the own check's figure stands until then.

``make views`` on the same database wrote the abstract LEF, the netlists, one
SPEF and six Liberty models (func and shift at SS, TT and FF, each corner in a
session of its own), about 13 minutes in all.

Diagnosis and next steps
------------------------

* The netlists have ports split bit by bit (``splitnets -ports`` in
  synthesis), which the sign-off command cannot bind to the bench, so gate
  simulation, power and IR drop did not run. Synthesis must keep vector ports,
  and ``chains.tcl`` and ``check_floorplan.tcl`` must then look ports up by
  their plain names. A trial synthesis without the split stopped in
  ``chains.tcl`` for that reason and was not kept.
* The SRAM clock pins were joined straight to a leaf net up to 60 um away, so
  each loads its leaf with 25 fF of pin and wire: 64 clock pins on those leaves
  have 149 ps of slew at TT. A buffer of its own beside each SRAM clock pin,
  fed from the leaf's input net, avoids that.
* The scan input ports meet the first flop's SI with no buffer, because the
  chains are stitched after the port buffers are placed (``port_buffers``).
* The port registers of ``clk_core`` (PTP time and the east ports) arrive up
  to 80 ps before the clock's mean, against a window of 44 ps. They sit on the
  always-on branch, whose tree is shallower than the packet branch.
* Shift hold is repaired only in the shift stage, before the functional
  repair and global routing; later stages repair the functional mode alone,
  because this OpenROAD cannot keep both modes' constraints in one session
  (reading a mode's SDC again after its scenes exist stops the timer on the
  inputs whose delay has a reference pin). The shift hold misses at sign-off
  come from that. The ECO stage must repair each mode in a session of its own.
* The last setup and hold endpoints and the 3 M4 markers are left for an ECO
  stage on the routed database.

.. image:: route-1.png

Track use of the routed signal wires on M2 to M7 in tiles of 2 um, from
``make flow-congestion`` (``flow/congestion.py`` on ``final.def``): mean 8.6%,
99th percentile 27.5%, highest tile 36.5%, white empty, yellow at half the
tracks. Global routing ended with no overflow, so no congestion report was
written there.

.. image:: route-1-congestion.png
