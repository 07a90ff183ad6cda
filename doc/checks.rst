Own sign-off checks
===================

The ``signoff`` command judges most of the block. Six targets of the
specification and the two test modes' own behaviour are outside what it
measures, and we check them with short
scripts of our own under ``checks/``, together with a reading of the hand-off
views. Each script takes a database (the views check, the views folder) and an
output folder, prints its figures, and ends with ``CHECK PASS <name>`` or
``CHECK FAIL <name>: <reason>``. It writes ``result.json`` in the output folder
and exits non-zero on a miss. A missing tool or file, a tool that fails or times
out, or a report that cannot be read also ends in ``CHECK FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - check
     - command
     - other options
   * - scan shift
     - ``checks/scan_shift/run.sh --db build/flow/final.odb --out build/checks/scan_shift``
     - ``--netlist``, ``--synchronizers``, ``--check-bits``, ``--seed``,
       ``--functional-cycles``
   * - scan capture
     - ``checks/scan_capture/run.sh --db build/eco2/final.odb --out build/checks/eco2/scan_capture``
     - ``--netlist``, ``--patterns``, ``--seed``
   * - scan enable
     - ``checks/scan_enable/run.sh --db build/eco2/final.odb --out build/checks/eco2/scan_enable``
     - ``--input-max``, ``--input-min`` (ps)
   * - clock tree
     - ``checks/clock_tree/run.sh --db build/flow/final.odb --out build/checks/clock_tree``
     - ``--skew-limit``, ``--insertion-limit`` (ps), ``--constraints`` (folder of
       the three modes' SDC)
   * - SLVT share
     - ``checks/slvt_share/run.sh --db build/flow/final.odb --out build/checks/slvt_share``
     - ``--limit`` (%)
   * - hold buffers
     - ``checks/hold_buffers/run.sh --db build/flow/final.odb --out build/checks/hold_buffers``
     - ``--limit`` (%), ``--modes``
   * - idle power
     - ``checks/idle_power/run.sh --db build/flow/final.odb --out build/checks/idle_power``
     - ``--netlist``, ``--bench``, ``--design`` (the design description whose RTL the bench runs on first), ``--limit``, ``--min-annotated`` (%)
   * - utilization
     - ``checks/utilization/run.sh --db build/flow/final.odb --out build/checks/utilization``
     - ``--floorplan``, ``--halo`` (um), ``--target`` (%)
   * - FIFO pointer bounds
     - ``checks/gray_bounds/run.sh --db build/eco3/final.odb --out build/checks/eco3/gray_bounds``
     - ``--corner``
   * - hand-off views
     - ``checks/views/run.sh --views build/flow/views --out build/checks/views``
     - ``--netlist``, ``--modes``

Parasitics come from ``extract_parasitics`` with the platform's
``rcx_patterns.rules`` on the routed database, or from ``--spef FILE``. On a
database that is not routed yet, ``--placement`` takes the placement estimate
instead, and the printed figures say so. Such a result is a progress figure, not
a sign-off one. Tools use at most ``CHECK_THREADS`` threads (default 3).

Timer sessions
--------------

Every timer session of the checks, and the views, reads the SEQ libraries from
a run-time copy (``flow/clock_gate_liberty.tcl``). In the kit's ICG cells the
falling ``CLK`` to ``GCLK`` arc is conditional on ``(ENA) + (!ENA * SE)``, and
when ``SE`` is held at 1 (``scan_en`` in shift) OpenSTA takes that condition as
true and disables the default arc, which carries the rising edge. The copy
drops the condition, so an open gate passes both edges. The copy equals the one
that the sign-off command's timer reads.

Scan shift
----------

We write the netlist from the database and trace each chain in it, from
``scan_in[n]`` through the ``SI`` and ``QN`` pins of every flop, across buffers
and inverters, to ``scan_out[n]``. The trace gives each chain's length and its
inversion, one per ``SDFH`` hop and one per inverter. It fails if a chain breaks
or forks, leaves on another chain's output, mixes functional clocks (taken from
the timer with the functional constraints, gated branches under their root) or
runs on another clock than the plan gives it (chains 0 to 12 on ``clk_core``,
then ``rx_clk_a``, ``rx_clk_b`` and ``pclk``). It also fails if a flop from
``build/flow/synchronizers.txt`` is on a chain, if a listed name is missing from
the netlist, if a scan flop is on no chain, or if a plain flop is not a listed
synchronizer. A Verilator testbench then shifts a pseudo-random pattern into all
16 inputs at once, with ``test_mode`` and ``scan_en`` high, ``scan_clk`` at 10 ns
and the functional clocks held low. Every chain must return its pattern at
``scan_out`` exactly its length later, with its inversion, for at least 256 bits.
Flops start from random values. The kit's sequential models race in a zero-delay
netlist, so ``checks/gates/cells.v`` replaces them with plain models of the same
Liberty function, and LVT and SLVT cells use the RVT models.

With ``--functional-cycles N`` the same simulation goes on in functional mode
after the shift. ``test_mode`` and ``scan_en`` fall, the functional clocks start
at their periods, and every reset pin is held low for 40 ns and released on a
falling edge of its own clock. The bench then drives random values on every
functional input for N ``clk_core`` cycles, with APB transfers mostly to mapped
registers, and samples ``scan_out`` at every ``clk_core`` edge from the mode
change on. Every sample must be 0, and at least one functional output must
toggle, so that a block stuck in reset cannot pass. The option is off by
default, because a netlist without a gate on ``scan_out`` drives each bit from
the last flop of its chain in every mode. On such a database the functional
phase fails at its first sample while the shift passes. The chains are traced
through buffers, inverters and any AND gate whose other input is ``test_mode``,
which is 1 in shift. ``make signoff`` runs the phase on the ECO 1 database with
2,000 cycles.

Scan capture
------------

We write the netlist from the database and trace the chains as the scan shift
check does, then build a Verilator bench that runs the netlist beside the RTL.
The RTL is the ECO's patched copy (``--rtl-files`` names its file list),
elaborated by Yosys with one flop per register bit, once with every X as 0 and
once with every X as 1. Each pattern shifts a state into all 16 chains with
``test_mode`` and ``scan_en`` high. It then sets random values on every input
but the test pins, on the SRAM outputs (held, since the chip enables are low)
and on the 94 flops that are on no chain (86 in 2-flop synchronizers and 8 in
the reset synchronizers), gives one ``scan_clk`` pulse with ``scan_en`` low, and
shifts the captured state out. Each reset pin is low in one pattern in four.
The RTL gets the same state through the flop names, including the flops that
synthesis merged (a flop then loads several RTL bits) or recoded (the
scheduler's phase, loaded through its state codes), and is clocked once.
Pattern 0 holds 1 in every flop, followed by ``--patterns`` random ones (32 by
default). Every scan flop is read back through its chain and every flop off
the chains directly, and the check fails on any flop that captures a value
other than the RTL's next state. A value whose next state differs between the
two RTL copies depends on an X of the RTL (an index past the end of a table)
and is not compared. Those values and the RTL bits that synthesis removed are
listed in ``result.json``. The simulation has no delays, so it checks the
function of the capture cycle and leaves its timing to sign-off.

Seen failing twice on release 1.2's database: with the AND gate that drives
``u_apb_regs.apb_prdata[10]_reg/D`` changed to an OR in a copy of the netlist
("MISMATCH u_apb_regs.apb_prdata[10]_reg: 4 of 5 patterns"), and with chain 0's
map shifted by one position (``--mutate-chain-map``, 169 flops wrong). A swap of
two neighbouring flops in the map passed: a flop that holds its value through
the capture carries the swap in and out unchanged, so such a map fault shows
only where one of the two flops changes.

Scan enable
-----------

Both test modes hold ``scan_en`` by case analysis, so sign-off never times the
pin itself. We time it at SS, TT and FF with the capture constraints, with
``scan_en`` left free and given the tester's input delay (1 ns to 4 ns after the
mean ``scan_clk`` arrival, as for every other input). Its fan-out reaches the
``SE`` pin of every scan flop and every clock gate, and each must meet setup and
hold against the next rising ``scan_clk`` edge (10 ns, 50% duty cycle), at
every corner. A clock gate's output is low while its latch is open, so its
checks at the rising edge are the ones that matter. The check fails if a
corner reaches no scan flop or no clock gate, if the corners reach different
sets, or if an endpoint has no slack. Seen failing once with
``--input-max 9000`` on release 1.2's database.

Clock tree
----------

We time each of ``func``, ``shift`` and ``capture`` at SS, TT and FF, one
session for each, with propagated clocks, after setting ``clock_tree_built``
and reading the mode's constraints. The sinks are the clock pins of all
registers and every macro clock pin and macro input that a clock reaches, so
the SRAM clock pins are counted. Clock gates are part of the tree, and a sink
under a gated branch belongs to its root clock. In ``func`` we judge
``clk_core``, ``rx_clk_a``, ``rx_clk_b`` and ``pclk``, and in ``shift`` and
``capture`` ``scan_clk``, which reaches every sink through the root muxes. The
check fails on a sink without a single clock or on another clock, and on a sink
count that differs between modes. For each clock the skew is the latest minus
the earliest rising arrival at its sinks, and the insertion delay is the latest
arrival. Both ends
of the skew use the late arrival, so the difference between early and late slew
propagation is not counted as skew. The figures are taken without the 5% OCV derates, because the timing budget carries
the derate on a line of its own. The limits are 80 ps of skew and 350 ps of
insertion delay in every domain at every corner.

Insertion delay counts from the clock port. The arrival at the port's first
load is taken off every sink's arrival, so the delay of the driving cell that
the constraints put on the port, which belongs to the chip, is not counted.
The flow's clock report counts differently: from the clock edge at the port,
with that driving cell, and with the 5% OCV derate. On the final database of
run route-3 at SS the check reads 314.1 ps for ``clk_core`` with the port's
first load at 22.4 ps, and the flow report reads 353.5 ps, within 0.2 ps of
(314.1 + 22.4) x 1.05. The specification's limit applies to the check's figure, since
it is a figure of the block's own tree.

FIFO pointer bounds
-------------------

Each bit of an ingress FIFO's Gray pointer must reach the first stage of its
synchronizer within the shorter of its two clocks' periods (integration notes,
Clocks). We time functional mode at SS and read, from the timer's report of the
path into each of the 16 first stages, the ``set_max_delay`` bound that the
constraints give it and the path's delay from the launching clock pin. The
check fails when a bound is above the shorter period, or when a path misses its
bound. Seen failing on the constraints of release 1.4, whose read pointer bits
were bounded to 2,560 ps (8 of 16 bits over 888 ps).

SLVT share
----------

We count the standard cells of the database by threshold flavour from their
master names (``_R``, ``_L``, ``_SL``). Macros, taps, fillers and decaps are not
counted. The SLVT share is the SLVT count over all counted cells, limit 28%.

Hold buffers
------------

Hold repair names the buffers that it inserts ``hold<N>``, and we take every
instance of that name as a delay cell. The script fails if one of them is not a
buffer cell. The figure against the limit is the area of all delay cells over
the standard-cell area (macros, taps, fillers and decaps excluded), limit 10%.

We also report, for each mode that ``--modes`` names (``func`` and ``shift`` by
default, ``capture`` as well on ECO 2's database) at SS, TT and FF, what each
delay cell does. Each mode and corner is timed with its own constraints,
propagated clocks and parasitics. For every cell we take the worst hold slack
through its output, and its delay as the early arrival at its output less that
at its input, on the transition of that slack, so that the derate and the
input slew count. The slack without the cell is the slack through it less that
delay. ``delay_cells.tsv`` lists both for every cell in every mode and corner.

Cells in series, where one output feeds only the next cell, form a chain, and
the slack at the chain's last output covers every path through it. Cells are
taken out of a chain, shortest delay first, as long as the chain's end keeps
the lesser of the margin and its slack before. The ones left are needed in
that mode and corner. The check counts them, with their area, at a margin of
0 ps (hold met) and of 10 ps, and also the cells needed in some mode and
corner. The method ignores the wire and driver load that change when a cell is
taken out, and a cell that drives several loads is judged on its own slack and
delay, so the counts are estimates for planning an ECO, not a sign-off figure.

A register whose clock pin sees no rising edge drops out of every path, and
the figures of its mode would be incomplete. The check counts such clock pins
in each mode and corner and fails on any. With the kit's clock gate Liberty
(Timer sessions) it failed so in shift, on 17,058 of 17,553
registers.

Idle power
----------

Activity comes from the testbench's own ``idle`` run (all streams
unsubscribed, both links busy with other traffic) and, for full load, from its
``workload`` run. The bench writes no files, so ``checks/idle_power/power_top.sv``
instantiates it and dumps SAIF. Both runs first go through the RTL, where each
must pass and where the span of link traffic is found. The window of each run is
that span. The netlist written from the database then runs the same bench with
Verilator, dumping SAIF over the window (``--trace-saif`` with
``--trace-underscore``, so that the netlist's ``_N_`` nets are kept). Verilator
counts SAIF time from zero, so ``window.py`` takes the time before the window out
of the duration and of each bit's time at 0. A bit that is high when the dump
opens counts one extra transition, which overstates the activity slightly.
OpenROAD then reads the SAIF under ``power_top/bench/dut/gates`` and runs
``report_power`` at TT with the parasitics.

The idle standard-cell power must be at most 15% of the workload's, and the idle
window must see no ``m_pkt`` beat. In each run at least 90% of the pins and 90%
of the nets with a load must be annotated. A net is annotated when one of its
pins takes its activity from the SAIF, or from a clock definition (the clock
ports and their first buffers). ``read_saif`` leaves out every net driven by an
SRAM read data pin, so those nets count as unannotated and their load pins
carry no internal power in either run. The report gives their number.

Besides the verdict, the check writes ``report.rst`` in its output folder, with
the same figures in ``result.json``. It gives the database, the parasitics and
the corner, the window and annotation of each run, and each run's standard-cell
power in four parts, each with its share:

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - part
     - from ``report_power``
     - contains
   * - clock tree
     - Clock, internal and switching
     - cells whose outputs are all in the clock network (tree buffers and
       inverters, the tree builder's dummy loads, clock gates, root muxes) and
       the switching of the clock nets they drive, register clock pins included
   * - registers
     - Sequential, internal and switching
     - flip-flops, with the internal power of their clock pins
   * - combinational logic
     - Combinational, internal and switching
     - every other standard cell, hold buffers and tie cells included
   * - leakage
     - leakage of the three groups
     -

Standard-cell power is the sum of the three groups. The Total row of
``report_power`` is summed apart and differs from the groups by a few parts in
10,000, so it only has to agree within 0.1%. The Macro group (the SRAMs) is
reported apart and not counted, and the Pad group is empty. Taps, fillers and
decaps have no outputs, so ``report_power`` puts them in the Clock group, with
no power. ``power.tcl`` sorts every instance by the same rules and sums its
``instance_power`` per group and kind of cell. Those sums must agree with each
group within 0.1%, so that the report's table of group contents describes the
grouping that was measured.

The check also names the clock gates that stay open in the idle run. It walks
each functional clock from its port through the clock network and gives every
clock gate its branch: ``clk_pkt`` and ``clk_cnc`` below the root gates
``u_clock_reset.u_gate_pkt`` and ``u_clock_reset.u_gate_cnc``, ``clk_aon`` for
the rest of the core tree, and the MAC and APB clocks. For each root gate the
report gives the share of clock edges that pass it (the toggle rate of GCLK
over that of CLK) in both runs. Register-enable gates count as open when their
GCLK toggles in the window, by branch and by the unit of their registers, with
the reason from the specification (clock structure) why each branch runs.

Every file that the judgement reads must parse whole. The power report must
hold exactly the groups Sequential, Combinational, Clock, Macro, Pad and Total,
each with internal, switching, leakage and total figures that add up. The
detail from ``power.tcl`` must hold only known lines, name at least one root
gate and end with its end line. A missing file, group or line, a figure that is
not a number, a missing annotation line from ``read_saif``, no annotated pin, or
gate activity that does not come from the SAIF ends in ``CHECK FAIL``.

Utilization
-----------

The starting utilization is taken from the floorplan database as the
specification defines it, standard cells and macros over the core area, and
must be within 0.5 points of 54%. The final standard-cell utilization is the
cell area of the final database over the core area left after the macros and
their halos. The halo is ``MACRO_HALO`` from ``flow/flow.mk``, and the halos are
merged where they overlap and clipped to the core. Taps, fillers and decaps are
not counted as cell area. The final figure has no limit and is reported.

Hand-off views
--------------

We read the views of ``make views`` as an integrator would. From the abstract
LEF we take the outline and every pin with its direction, layer and the edge
that its shapes touch, and compare the pins with the ports of the final
netlist, bit by bit and by direction. From each Liberty model (each mode at SS,
TT and FF) we read the cell's pins and its setup, hold, clock-to-output and
clock tree arcs. Every model must have the LEF's pin set. The report lists the
pins of each edge and layer, the insertion delay of each clock, a sample of
ports with their setup and hold at each corner, the ports without arcs in each
mode with what the SDC says about them, and the block's own worst setup and
hold slack at each mode and corner next to them.

A port that a register launches or captures in a mode must have its arc in
every model of that mode. The check finds those ports itself, in one timer
session per mode on the hand-off netlist, SPEF and SDC at TT: an input counts
when a path from it ends at a register's or macro's setup or hold check, an
output when a path to it starts at a register's or macro's clock pin. Such an
input needs a setup and a hold (or recovery and removal) arc, such an output
a clock-to-output arc. Inputs whose paths all end under ``set_max_delay`` (the
resets in ``func``) are not judged. The session must see a rising clock edge
at every register, or the check fails. On release 1.3's shift models it failed
with 363 of 573 ports without an arc. Other ports without arcs are listed, not
judged, since the SDC leaves some unconstrained on purpose (resets without a
hold check, the mode pins under case analysis).

The models themselves are written without the SDC's input driving cell, so
that the integrator's own driver is the only one counted: the view script reads
a run-time copy of the mode's SDC without its ``set_driving_cell`` commands
(``set_drive 0`` after them does not take the cell off in OpenSTA), and stops
before writing if any input still has a slew of its own at the port. Given the
SDC unchanged on the ECO 1 database, it stopped on 346 inputs.

A missing or empty view, a construct the reader does not know (a pin port
given as a via, an unknown timing type), a truncated file, or a pin that one
view has and another lacks ends in ``CHECK FAIL``. On a LEF with one pin taken
out the check failed on that pin in the LEF and in all six models, and on a
Liberty cut short it failed on the truncated file.
