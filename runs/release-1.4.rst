Run release-1.4: shift models and hold-buffer figures that see every register
==============================================================================

Release 1.4 is release 1.3's database (runs eco2-1 and release-1.3)
with views and reports that time every register in ``shift``. The RTL, the
flow, the ECO scripts and the ID (``32'h444A_5202``) are release 1.3's. Release
1.3's shift Liberty models had no arc on 409 non-clock ports, and the
hold-buffer check read no slack through 6,060 of the 6,126 delay cells in
shift, while sign-off timed shift in full from the same constraints.

Cause
-----

We timed release 1.3's final database in shift at FF the way the views and
the hold-buffer sessions do (kit Liberty, ``constraints/shift.sdc``, extracted
parasitics, propagated clocks) and asked the timer about the root gate of the
``clk_core`` tree::

    gate u_clock_reset.u_gate_cnc.u_icg ICGx4_ASAP7_75t_SL
      SE logic value 1
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.34:15.02
      v -> v 14.26:15.53
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 14.02:15.21
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.26:15.53

and ``report_disabled_edges`` gives the same for each of the 2,586 clock gates::

    u_clock_reset.u_gate_cnc.u_icg CLK GCLK constant SE=1
    u_clock_reset.u_gate_cnc.u_icg CLK GCLK when: !ENA*!SE constant SE=1

The kit's ICG cells (``clock_gating_integrated_cell :
latch_posedge_precontrol``, ``GCLK`` state function ``CLK & IQ``) give
``CLK`` to ``GCLK`` three timing groups: a default one with rise and fall
tables, a ``combinational_fall`` group with ``when : "(ENA) + (!ENA * SE)"``
and a ``combinational_fall`` group with ``when : "(!ENA * !SE)"``. With
``scan_en`` held at 1 the first condition is true whatever ``ENA`` is, and
OpenSTA then disables the default group by constant, as the lines above show.
Only the conditional falling arc is left, so a falling edge passes the open
gate and a rising one does not.
Counted at the register clock pins in shift (TT): 495 of 17,553 see a rising
edge with the kit's files.

Sign-off's timing session for ``shift`` (``build/signoff/eco2/timing/shift/FF/sta.tcl``)
reads the same SDC, parasitics and propagated clocks, and differs from the
views and hold-buffer sessions in two ways. It reads the SEQ libraries from a
run-time copy in its own ``liberty/`` folder, in which that one condition is
gone from the ten ICG cells::

    10452c10452
    <         when : "(ENA) + (!ENA * SE)";
    ---
    >

and it keeps the SDC's ``set_driving_cell``, which the views drop on purpose
(integration notes, Hand-off views). Its other settings (on-chip
variation, recovery and removal checks, gated clock checks) are the timer's
defaults in our sessions too, which we read back with
``sta::operating_condition_analysis_type``,
``sta::recovery_removal_checks_enabled`` and
``sta::gated_clk_checks_enabled``. The project's flow had met the same cause
before and works round it by freeing ``scan_en`` in its shift stages
(``flow/setup.tcl``, ``flow/eco.tcl``), which is why the routed database holds
shift hold. The views and the checks had no such step.

Fix
---

``flow/clock_gate_liberty.tcl`` writes a run-time copy of each SEQ library
with the condition taken off the ``combinational_fall`` groups that carry
``(ENA) + (!ENA * SE)``. It stops if the count of mended groups is not the
count of ICG cells in the file (ten). The falling arc then stands beside the
default arc, whose fall table is the same, and the ``(!ENA * !SE)`` group is
still disabled by ``SE`` = 1. Our copies are byte for byte the copies that
sign-off's timer read in run release-1.3. With them, all 17,553 register clock
pins see a rising edge in shift. ``constraints/shift.sdc`` is unchanged, and
the models need no other form of it.

Scripts changed:

- ``flow/views.tcl``: reads the mended copy.
- ``checks/common.tcl``, through the new ``checks/timer.tcl``: every own
  check's timer session reads it (hold buffers, clock tree, idle power, scan
  enable, and the library reading of the scan and netlist export sessions).
- ``checks/hold_buffers``: the per-cell report below, and a failure when a
  register clock pin sees no rising edge in a mode and corner.
- ``checks/views``: a timer session per mode on the hand-off netlist, SPEF
  and SDC finds the ports that registers launch or capture, and the check
  fails when one of them has no arc in a model of that mode.
- ``flow/views.mk``, ``eco/eco1.mk``, ``eco/eco2.mk``: the views depend on the
  new file.

Scripts read and found unaffected: ``flow/setup.tcl`` and ``flow/eco.tcl``
(shift stages free ``scan_en``); ``eco/capture_repair.tcl`` and
``checks/scan_enable`` (capture, ``scan_en`` at 0 or free, so the condition is
unknown and the default arc stays); ``checks/clock_tree`` and
``checks/idle_power`` (``func``); ``checks/scan_shift`` and
``checks/scan_capture`` (simulations, whose timer session only exports the
netlist); ``checks/slvt_share`` and ``checks/utilization`` (no timing). The
``func`` and ``capture`` models written with the mended copy are byte for byte
release 1.3's, so the mended arc changes nothing outside shift.

Arcs before and after
---------------------

Ports that registers launch or capture, from the views check's own timer
session on the hand-off netlist, SPEF and SDC at TT, against the arcs of each
model. Before: release 1.3's models (run release-1.3). After: the same
database's models from ``flow/views.tcl`` with the mended copy, which run
release-1.4 wrote again.

.. list-table::
   :header-rows: 1

   * - mode
     - ports that registers launch or capture
     - with arcs, before
     - without, before
     - with arcs, after
     - without, after
   * - ``func`` SS, TT, FF
     - 553 (295 in, 258 out)
     - 553
     - 0
     - 553
     - 0
   * - ``shift`` SS, TT, FF
     - 573 (299 in, 274 out)
     - 210
     - 363
     - 573
     - 0
   * - ``capture`` SS, TT, FF
     - 573 (299 in, 274 out)
     - 573
     - 0
     - 573
     - 0

Before, the 363 were ``m_coef_tdata[63:0]``, ``m_pkt_tdata[127:0]``, the
``tdata``, ``tkeep[7:1]`` and ``tuser`` bits of both AXI4-Stream inputs, and
more, ``scan_in[14:0]`` and ``scan_out[11:0]`` among them. The check failed on
release 1.3's shift models with ``shift ss: 363 of 573 ports that registers
launch or capture have no arc in the model``, and passes on the new ones. Each
shift model now has 874 arcs (352 before) and equals the capture model of its
corner but for the library name: the scan flops' ``D`` and ``SI`` checks do
not depend on ``SE``, and with the gates open in both modes the same
registers are timed. Non-clock ports without any arc, over all three corners:
``func`` 63, ``shift`` 46 (409 before), ``capture`` 46.

The views check leaves out inputs whose paths all end under
``set_max_delay`` (the four resets in ``func``). Their models carry the setup
arc that the SDC asks for and no hold arc, and the check does not judge them.

Hold-buffer figures before and after
------------------------------------

Release 1.3's database, 6,126 delay cells placed (620.34 um2, 5.18% of
11,977.9 um2 of standard cells). Before: release 1.3's check, kit Liberty,
a cell needed when its mean arc delay exceeds the slack through it. After: the
mended Liberty, the cell's delay taken as the early arrival at its output less
that at its input on the transition of the worst slack, and cells needed at a
margin of 0 ps (hold met) and of 10 ps (the lesser of 10 ps and the slack
before, the next ECO's rule).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - timed, before
     - needed, before
     - timed, after
     - needed at 0 ps
     - needed at 10 ps
     - area at 10 ps (um2)
   * - func SS
     - 5,848
     - 17
     - 5,848
     - 10
     - 20
     - 2.04
   * - func TT
     - 5,848
     - 139
     - 5,848
     - 102
     - 477
     - 48.70
   * - func FF
     - 5,848
     - 1,064
     - 5,848
     - 1,006
     - 2,898
     - 295.67
   * - shift SS
     - 66
     - 5
     - 6,109
     - 15
     - 27
     - 2.76
   * - shift TT
     - 66
     - 6
     - 6,109
     - 109
     - 494
     - 50.44
   * - shift FF
     - 66
     - 22
     - 6,109
     - 1,133
     - 3,174
     - 320.96
   * - capture SS
     - 6,109
     - 24
     - 6,109
     - 15
     - 27
     - 2.76
   * - capture TT
     - 6,109
     - 145
     - 6,109
     - 109
     - 494
     - 50.44
   * - capture FF
     - 6,109
     - 1,183
     - 6,109
     - 1,133
     - 3,174
     - 320.96

Needed in some mode and corner: 1,139 cells (116.29 um2, 0.97% of cell area)
at 0 ps, 3,185 cells (322.08 um2, 2.69%) at 10 ps. Shift now reads what capture
reads, for the reason given above. The "before" shift column timed 66 cells,
the ones outside gated branches. ``delay_cells.tsv`` in the check's folder
gives each cell's slack through it and without it in all nine modes and
corners. The capture figures fall from 1,183 to 1,133 at FF only because the
cell delay is now read from the arrivals (derated, with the input slew)
instead of the mean arc delay. With the kit's files the new check fails::

    shift FF: 17058 of 17553 registers without a rising clock edge
    CHECK FAIL hold_buffers: registers without a rising clock edge, so the figures are incomplete

How it ran
----------

The checkout was a clean clone of 9b9b470 (release 1.3's build inputs) under
``/var/cache``, with ``build/`` linked to an empty folder there and the locked
limits beside it. The databases were built there first, by
``make NUM_THREADS=12`` on the release flow's GDS and abstract, ``eco1``,
``eco2`` and their abstracts, while the view and check scripts were still
being written. The checkout was then moved on (fast forward) to 5d02586, the
first commit with every script of this release, and ``make signoff
NUM_THREADS=12`` ran in it. It found every database stage up to date by its
content stamps (no flow or ECO script changed), so it wrote the 21 Liberty
models again and ran the sign-off. The database build and the sign-off were two
make commands in one checkout and one build folder, not one.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 1.1 flow, synthesis to GDS and abstract
     - 58 min (detailed route 1,911 s)
     - DEF, netlist and database equal to run release-1.3's byte for byte
   * - ECO 1 to GDS and abstract
     - 26 min (ECO route 1,081 s)
     - the same
   * - ECO 2 to GDS and abstract
     - 31 min (ECO route 1,165 s, 0 violations)
     - the same
   * - ``make signoff``: 21 Liberty models
     - 18 min (41 to 59 s a model)
     - ``func`` and ``capture`` models equal to release 1.3's byte for byte,
       every ``shift`` model new
   * - sign-off, ECO 2 configuration
     - 25 min
     - SIGNOFF PASS borneo_djr-eco2, 30 passed
   * - own checks and views check
     - 39 min
     - every check passes; each figure of clock tree, idle power, scan shift,
       scan capture, scan enable, SLVT and utilization equal to run
       release-1.3's; hold buffers and views as above

The database build took 1 h 59 min (7,145 s, 19:38 to 21:37 UTC) and
``make signoff`` exited 0 after 1 h 22 min (4,892 s, 21:37 to 22:59). The GDS files differ from
run release-1.3's only in the time stamps of their BGNLIB and BGNSTR records
(168 or 169 of 13.7 million records, compared record by record).

The verdict lines::

    PASS  mutants      2 of 2 items passed, 1374 s
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS borneo_djr-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Of the 114 sign-off figures, all but the RTL simulation's run time equal run
release-1.3's: setup +9.457 ps (func, SS), hold +9.735 ps (shift and capture,
FF), func hold +11.03 ps at FF, 90.0 mW, 68,899 placed cells; frozen 0 moved,
117 added, 293 nets rerouted.

Then ``signoff run signoff/borneo_djr_eco2.toml --release`` on the same build
(27 minutes) gave the same verdict with the release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS borneo_djr-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures for the next ECO
------------------------

``make eco2-measure`` on this run's build (ECO 2's database, the own checks'
SPEF, this run's sign-off report, idle power and hold-buffer results) gives the
figures that a power and area recovery is measured against. Every worst slack
equals sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
   * - power at TT, workload (sign-off)
     - 90.00 mW: internal 45.13, switching 7.19, leakage 1.69, clock 15.82,
       sequential 3.36, combinational 1.82, macros 69.00
   * - standard-cell leakage, ``func``
     - 0.988 mW at SS, 0.146 mW at TT
   * - idle share (idle power check)
     - 13.97%
   * - standard cells
     - 68,899, 11,977.9 um2 (macros 12,815.9 um2)
   * - delay cells placed
     - 6,126, 620.34 um2 (6,001 HB4xp67, 117 HB1xp67, 8 BUFx4)
   * - delay cells needed, 0 ps and 10 ps margin
     - worst at FF in shift and capture: 1,133 and 3,174; in some mode and
       corner 1,139 (116.3 um2) and 3,185 (322.1 um2)
   * - cells by threshold flavour, clock network apart
     - RVT 63,911 (10,866.9 um2), LVT 687 (78.4 um2), SLVT 0; clock network
       RVT 353, LVT 217, SLVT 3,731 (979.1 um2), of which 2,586 clock gates
   * - endpoints with hold slack under 10 ps
     - one at FF in shift and in capture (``u_apb_regs.apb_prdata[7]_reg/D``,
       +9.735 ps), none elsewhere
   * - ``func`` endpoints with setup slack under 44 ps at SS
     - 407

Every SLVT cell is a clock network cell, which the recovery keeps. Outside the
clock network the only cells below RVT are 687 LVT cells, and RVT is the
highest threshold flavour of the kit's libraries.

Not checked
-----------

- The slack without a delay cell is the slack through it less its own delay.
  The input wire that the loads would then share and the driver's new load
  are not timed. The next ECO times every removal with parasitics extracted
  after the edit.
- The views check does not judge ports under ``set_max_delay`` only (above),
  and it reads which ports reach registers at TT only, since the connections
  and case analysis are the same at every corner.
- The models are read, not used: no chip is timed against them.
- Release 1.1 and ECO 1 were built and their views written again in this run,
  but not signed off again (``make release-signoff`` and ``make
  eco1-signoff`` do that). Their ``func`` models are byte for byte run
  release-1.3's and their shift models are new.
- What runs eco2-1 and release-1.3 list as not checked holds here too.
