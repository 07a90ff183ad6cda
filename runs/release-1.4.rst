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
``scan_en`` held at 1 the first condition is true whatever ``ENA`` is. OpenSTA
then treats the default group as the fallback of a conditional arc whose
condition holds, and disables it by constant. Only the conditional falling
arc is left, so a falling edge passes the open gate and a rising one does not.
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

@@RUN@@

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
