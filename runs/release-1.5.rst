Run release-1.5: the release flow on the repaired sources (release 1.5)
=======================================================================

.. image:: release-1.5.png
   :width: 600
   :alt: borneo_djr release 1.5 after routing: eight reorder banks along the south edge, row stores at the south-east corner, descriptor SRAMs above bank 4, logic above

Release 1.4 is the release flow's database of RTL 25925da with ECO 1 and ECO 2
on it. ECO 3 repairs four faults of it in the RTL and the constraints, and run
eco3-2 laid ECO 3 out on release 1.4's database but could not route its repair
after routing. On this machine (15 cores at 2.0 GHz, 48 GB) release 1.4's
databases take 4 h 43 min to rebuild before ECO 3 can start (run eco3-0), and
none were left from the earlier runs. This run instead takes the release flow
once more, unchanged but for one fault in the clock tree stage, through the
repaired sources: the RTL with ECO 1's and ECO 3's patches (``eco/rtl.patch``,
``eco/eco3_rtl.patch``), and the constraints with ECO 3's
(``eco/eco3_constraints.patch``). Capture, which ECO 2 added as a mode, is
timed and repaired in the repair after routing. ``make release15
NUM_THREADS=12`` builds it (``flow/release15.mk``) into ``build/release15``.

The second complete database has SIGNOFF PASS (28 checks) in func, shift and
capture. Release 1.5 is not signed off: the own clock-tree check misses the
``scan_clk`` skew and insertion limits in shift and capture. Every other own
check passes.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 100
     - 58,398 cells (release 1.4: 57,646)
   * - floorplan, power grid, scan
     - 33
     - utilization 54.3% at floorplan
   * - global placement, chains, detailed placement
     - 432
     - func setup -4.92 ps at SS (ideal clocks), HPWL 396,033 um
   * - clock tree
     - 161
     - ``clk_core`` branch means 349.1, 349.9 and 350.3 ps at SS on
       placement estimates after one pad at the concealment branch root
   * - shift legs and shift hold
     - 465
     - shift hold +9.38 ps at FF
   * - functional repair
     - 428
     - setup +20.37 ps at SS, hold +9.59 ps at FF; 5,800 delay cells (4.9%)
   * - global route and repair, func
     - 629
     - setup -7.07 ps at SS (five endpoints), hold +10.67 ps at FF
   * - global route and repair, shift
     - 324
     - shift hold +13.84 ps at FF; no overflow on any layer
   * - detailed route
     - 2,497
     - 23,066, 3,124, 1,972, 26, 5, 5, 0 violations over passes 0 to 6;
       peak 29.5 GB
   * - scan output gates and far clock sinks
     - 19
     - 16 gates, 2 clock buffers (second database only)
   * - repair after routing, whole-block route
     - 3,211
     - func setup +10.38 ps at SS, hold +5.50 ps at FF in every mode
   * - final database, GDS
     - 305
     - fill, DEF, netlist, SPEF, GDS

The clock tree stage stopped at first with ``[ERROR FLW-0044] no port register
below clk_cnc``. Its branch balance pads a shallower ``clk_core`` branch at its
root and measures it again. The concealment branch was 9.2 ps shallower than
the packet branch, so it got a pad, and the pad then drove the branch net. The
next round took the branch for the always-on one, whose mean is taken over
its port registers, and found none. A branch is now known as gated by its root
gate before any pad (commit f75d909); release 1.4's tree never padded a gated
branch, so its stage is unchanged in effect.

Repair after routing
--------------------

The repair stage is ECO 3's (``eco/eco3_repair.sh``): each mode is timed in a
session of its own on extracted parasitics at SS and FF, and where a mode
misses, the repair sessions read those SPEFs: func setup and hold, then shift
and capture hold, to a 10 ps hold margin with ``HB1xp67`` cells, SLVT free
except the small, sequential and clock gate cells. On the routed database
(``reports/eco.txt``)::

    func     pass0  func_ss setup   -78.27 hold    27.10  func_ff setup   278.94 hold     5.46
    shift    pass0  shift_ss setup  4542.06 hold    27.10  shift_ff setup  5136.23 hold     2.50
    capture  pass0  capture_ss setup  4525.63 hold    27.10  capture_ff setup  5131.37 hold     2.50

Global routing had read -7.07 ps, so the detailed route lost 71 ps on a few
paths. The func repair took the resizer's estimate to +20.2 ps at SS with 31
threshold swaps, one upsized cell and one load-splitting buffer (87 endpoints
below the margin), plus 4 buffers on two slew misses, and added 14 delay cells
for hold; shift added 83, capture none. That changed 72 and 79 nets.

Routed only where the repair had changed nets (``ECO_REROUTE=changed``, commit
ee6f55c), the router stopped twice, each time on a pin of a net that the repair
had not touched::

    [ERROR DRT-1231] Pin u_packet_buffer.u_page_pool.link_q\[294\]\[7\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_packet_buffer.u_reader.pipe_valid_q\[2\]_reg/SI does not have access point

the first in pass 0 (7 minutes), the second in pass 1 after that pin's net had
been unrouted too (676 and 161 violations, 16 minutes). A scratch OpenROAD
session listed the cells within 2 um of the first flop in the routed and in the
repaired database: they were the same cells in the same places, so the repair
had not placed or resized anything beside it. This is the fault that stopped
ECO 3's route in run eco3-2 four times. We stopped the stage and changed it to
destroy every wire after the repair and route the whole block again from its
guides (commit 380338a), as ECO 3's stage had been changed to do but had never
run.

With the whole-block route the stage took 2,835 s: the router needed passes
0 to 4 (22,928, 3,135, 1,838, 36 and 0 violations), and the repaired database
timed at::

    func     pass1  func_ss setup    15.92 hold    34.21  func_ff setup   278.19 hold     8.34
    shift    pass1  shift_ss setup  4541.69 hold    34.21  shift_ff setup  5137.04 hold     8.34
    capture  pass1  capture_ss setup  4524.56 hold    34.21  capture_ff setup  5131.50 hold     8.34

First complete database
-----------------------

The final stage (284 s) and the GDS (10 s) followed. The sign-off command on
that database (``--record``, 24 minutes) gave SIGNOFF FAIL with 22 checks
passed, slack 69 of 69, DRC, LVS, routing and electrical among them. Four
checks failed on one cause::

    FAIL  equiv        5 of 6 items passed, 608 s
            fail outputs: 16 of 274 outputs differ from the synthesised netlist: scan_out[0], scan_out[1], ...
    FAIL  gatesim      12 of 24 items passed, 670 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 0.888 ns: scan_out is b0cb with test_mode 0, ...

and ``rtl``, ``power`` and ``ir``, whose workload is the same bench on the final
netlist. The release flow's chain stage drives each ``scan_out`` port buffer
from the last flop of its chain. ECO 1 put an AND with ``test_mode`` ahead of
each port buffer on release 1.1's database, by its edit script, and the RTL
patch of ECO 1 only changes the ID. A new run of the flow therefore lost the
gates. The bench's own check of ``scan_out`` in functional mode, which ECO 1's
bench patch added, is what caught it.

The fifth failure was new::

    FAIL  clocks       21 of 24 items passed, 1443 s
            fail slew/func/TT: 101.77 ps (at most 60), u_packet_buffer.u_reader.m_pkt_tuser[0]_reg/CLK; 9 of 17551 pins over

A scratch OpenROAD session on that database (not in the repository) showed the net: ``clknet_4_6__leaf_clk_core_aon13924_regs``,
a ``BUFx12`` at (141.8, 133.2) um driving the clock pins of nine registers at x
= 211 to 239 um (``m_pkt_tuser[0]``, ``m_pkt_tvalid``, the reset synchronizer of
``clk_core`` and the branch enables), up to 108 um away. A count of every clock
net by its farthest register or gate clock pin found two beyond 80 um (that
one, and an always-on leaf with four gates at 143 um), the next at 61 um, in
another scratch session.

The own clock-tree check on that database read ``clk_core`` at 59.7 ps of skew
and 319.8 ps of insertion at SS, and ``scan_clk`` at 148.5 ps and 469.5 ps.

Patches on the routed database
------------------------------

Both faults are mended on the routed database ahead of the repair
(``eco/release15_patch.tcl``, commits c8fc03d and 68287dc): the 16 scan output
gates as ECO 1 made them, and a tree buffer (``BUFx12_ASAP7_75t_SL``) at the
centroid of the sinks beyond 40 um on each clock net whose farthest sink is
beyond 80 um. New cells are legalized with every other cell locked and get
global-route guides, and the repair stage, which routes the whole block again
after its repair, then starts from that database. The flow's stages before it
were up to date by content and did not run again::

    [INFO FLW-0803] 16 scan output gates
    [INFO FLW-0804] clknet_leaf_23_clk_core_aon13924: 4 of 4 clock sinks 143.0 um from the driver at most, buffered by clkbuf_far_1
    [INFO FLW-0804] clknet_4_6__leaf_clk_core_aon13924_regs: 9 of 9 clock sinks 108.3 um from the driver at most, buffered by clkbuf_far_2

The repair stage then ran again from the patched database (3,211 s)::

    func     pass0  func_ss setup   -78.27 hold    27.10  func_ff setup   275.61 hold     5.46
    shift    pass0  shift_ss setup  4557.45 hold    27.10  shift_ff setup  5155.29 hold     2.35
    capture  pass0  capture_ss setup  4525.37 hold    27.10  capture_ff setup  5131.23 hold     2.35
    func     repair: 80 nets to route again; slack after routing in the next pass line
    shift    repair: 83 nets to route again; slack after routing in the next pass line
    capture  repair: 0 nets to route again; slack after routing in the next pass line
    [INFO FLW-0724] router violations 0
    func     pass1  func_ss setup    10.38 hold    32.63  func_ff setup   274.81 hold     5.50
    shift    pass1  shift_ss setup  4521.14 hold    32.63  shift_ff setup  5128.98 hold     5.50
    capture  pass1  capture_ss setup  4524.19 hold    32.63  capture_ff setup  5131.35 hold     5.50

The whole-block route destroyed the wires of 71,337 nets and needed passes 0
to 6 (22,756, 3,158, 1,925, 56, 8, 8, 0 violations, 41 minutes, peak 29.4
GB). The setup figure at SS lost 10 ps to the route after the repair, and the
hold figure at FF came out 4.5 ps under the repair's 10 ps margin, as in run
eco3-2 and in the first complete database here (+8.34 ps). The repair
sessions' logs are overwritten by the timing sessions of the same pass, which
``eco/eco3_repair.sh`` names alike, so the resizer's own counts of this
repair were not kept. The counts given above for the first complete database
were read from its repair logs before its stage ran again. The final stage
took 292 s and the GDS 13 s.




Sign-off
--------

``signoff run signoff/borneo_djr_release15.toml --record`` on the second
database (43 minutes beside the own checks, the views and a CI run)::

    PASS  equiv        6 of 6 items passed, 158 s
    PASS  slack        69 of 69 items passed, 712 s
    PASS  power        6 of 6 items passed, 1978 s
    PASS  clocks       24 of 24 items passed, 2168 s
    PASS  drc          3 of 3 items passed, 2234 s
    PASS  ir           2 of 2 items passed, 2315 s
    PASS  mutants      2 of 2 items passed, 2382 s
    PASS  gatesim      24 of 24 items passed, 2528 s
    PASS  rtl          7 of 7 items passed, 2531 s
    SIGNOFF PASS borneo_djr-release15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 15 figures to ``runs/signoff.csv``. Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - first database
     - second database (release 1.5)
   * - func setup at SS (ps)
     - +15.92
     - +10.38
   * - worst hold, FF, every mode (ps)
     - +10.09
     - +6.15
   * - clock slew at TT (ps)
     - 101.77 (fail)
     - 34.76
   * - cell area (um2)
     - 12,159.1
     - 12,161.5
   * - wire length (um)
     - 531,152
     - 531,126
   * - IR drop
     - not run (workload failed)
     - 2.56% (17.9 mV)
   * - power at the workload (mW)
     - not run
     - 90.8

The ``rtl`` check notes that 92 of 54,381 compare points (the counter snapshot
index registers among them) rest on 20,000 random cycles rather than a proof.
The mutant draw had two survivors: 23 (``u_packet_control.busy`` stuck at 0),
as in every run since mutants-2, and 27 (``u_packet_control.u_merge.late_copy``
stuck at 0), in the repaired relock rule; the design's own bench caught 90%
against the bar of 85%.

Mutant 27 removes the veto by which a late copy never relocks. It shows only
when a trailing header meets a full relock count, and no case sent one after
63 counted headers. After these runs, ECO 3's bench patch got a case in
``test=lock``: once a restart 700 to 2,000 behind the head has sent 63 headers
on path B, a copy 1 to 500 behind the head must be dropped, and the next
restart header must relock the stream. The first try failed on the repaired
RTL because the bench's order check was not told of the jump
(``packet of seq 18324 follows seq 19073``); with that set, bench 19 of 19
passed, and on a copy of the RTL with ``late_copy`` tied to 0 the case
failed::

    fail run/test=lock: BENCH FAIL at 150842.500 ns: stream 0: late copy seq 18919 with the relock count full left m_pkt

``make bench`` with the new case (lock, design, bench, coverage and mutants
on release 1.5's configuration) then passed 5 of 5: bench 19 of 19, mutant 27
caught, the design's own bench at 93.3%, mutant 23 the only survivor. The
sign-off runs above ran the bench without this case; the design and its
database are unchanged by it.

``signoff run signoff/borneo_djr_release15.toml --release`` on the same
database, in a run of its own (40 minutes, ``build/signoff/release15-release``),
compared its figures with that record::

    PASS  gatesim      24 of 24 items passed, 2392 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS borneo_djr-release15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first try with ``--release --record`` together stopped at once (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of
your own``).

CI (``.ci/run`` on clean clones with an empty HOME and the lock beside them,
two threads, beside the sign-off runs) exited 0 after 961 s at 68287dc, 1,152
s at 3f2a35c and 1,210 s at 28a51d8.

Own checks and views
--------------------

``make eco3-checks`` with release 1.5's database, floorplan and synchronizer
list (the recipe of ``make release15-checks``), and the views check on
``make release15-views``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree
     - FAIL: ``scan_clk`` skew 150.0, 120.1 and 105.3 ps and insertion 469.5 ps
       at SS (345.6 at TT, 278.0 at FF) in shift and capture; every functional
       clock passes (``clk_core`` 59.9 ps and 319.8 ps at SS)
   * - hold buffers
     - PASS: 5.58% (6,696 cells); needed at 0 ps 1.01%, at 10 ps 2.89%
   * - idle power
     - PASS: 13.04% of full load at TT
   * - scan shift
     - PASS: 16 chains, 17,457 flops; ``scan_out`` 0 in functional mode
   * - scan capture
     - PASS: 17,457 scan flops and 94 off the chains match the RTL in 33
       patterns, 579,096 values
   * - scan enable
     - PASS: setup +1,765.7 ps at SS, hold +998.9 ps at FF, 2,786 clock gates
   * - SLVT share
     - PASS: 5.68% (4,006 of 70,574)
   * - utilization
     - PASS: 54.45% at floorplan, 48.09% final
   * - FIFO pointer bounds
     - PASS: 16 first stages bounded to 888 ps, slowest 377.6 ps at SS
   * - four-state reset simulation (patched RTL)
     - PASS: 15,867 samples over 5 reset phases
   * - views
     - PASS: abstract, netlist, SPEF, GDS, SDC of three modes, and nine Liberty
       models (three modes at SS, TT and FF)

The first views check failed because ``capture.sdc`` was not among the views
(``CHECK FAIL views: SDC .../views/capture.sdc not found``): the views target
copied only the functional and shift constraints. It now copies every mode's.
On the first database the idle-power check stopped in its gate-level build
(``Cannot find file containing module: 'rtl/djr_pkg.sv'``) and the scan checks
on the release flow's synchronizer list, which were both read from the
release's own folders; both now take the database's (commit 3f2a35c).

What was not run or is open
---------------------------

- ``scan_clk`` misses its skew and insertion limits in shift and capture
  (``signoff/pending``).
- Hold at FF is +6.15 ps, under the repair's 10 ps aim: the whole-block route
  after the repair costs about 4.5 ps that the repair cannot see.
- The first database is not kept; its figures above are from its sign-off
  report and the stage reports, read before the second database replaced it.
