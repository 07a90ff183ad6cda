Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Every finding below was
fixed in the plan before the RTL. Rows 12 to 15 come from a second review of the
architecture changes that followed (early release, flush on disable, the core
counters on the always-on branch, the concealment edge rules). Rows 26 to 30
come from the review of ECO 1 (scan outputs gated by ``test_mode``, ID
revision 2), which was given the requirements and the specification's clock,
scan and register sections. It found no fault in the gate itself and confirmed
shift, capture, functional mode, every reset, mode changes, the shift budgets
and the ID change case by case. Rows 31 to 40 come from the review of capture
as a third mode (ECO 2), which was given the requirements, the
specification's clock, reset, scan and port budget sections, the interface's
clock, scan and register sections, the capture constraints and the plan with
release 1.2's capture timing by class.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Path A loses packet n and B's copy comes 2 us later. With release only
       when the head itself is due, the stream stalls until n is due, the
       buffer needs 150 of 128 pages, and good packets are dropped on both
       paths.
     - high
     - The head is released when it is complete and it or any later complete
       packet is due, so occupancy stays at the playout delay.
     - ``test=skew``, message model
   * - 2
     - A's header sets the slot, B's copy is dropped as a duplicate, then A's
       copy ends with a MAC error or runs out of pages. Neither copy survives.
     - high
     - Slot states empty, filling and complete. A copy that meets a filling
       slot is written too, the first good end completes the slot, and an
       errored copy returns its pages.
     - ``test=copy_error``, message model, pipeline model
   * - 3
     - A stream is enabled with head 0 and the sender starts at 40,000. Every
       packet is late, and a time-out walks the head through the sequence space
       and declares a slow stream's packets lost before they are sent.
     - high
     - A stream starts unlocked and the first header sets the head. It relocks
       after 64 headers outside the window while it holds no packet. There is no
       time-out, a loss needs a later complete packet that is due.
     - ``test=lock``
   * - 4
     - A reset of the MAC side clears the FIFO write pointer while the read
       pointer stays at 5, so the core reads stale words and joins two packets.
       A counter read into a domain in reset never ends.
     - high
     - Each FIFO takes both resets, crossed into the other side, and holds its
       pointers at zero until both are out of reset. The core drops its open
       copy. A counter read into a domain in reset ends with ``pslverr``.
     - ``test=reset_each``, ``test=reset_all``
   * - 5
     - The gated core branches get no clock during reset, so their synchronous
       resets never act. Busy flags power up random and ``m_pkt_tvalid`` is
       unknown after reset.
     - high
     - The root gates are held open during reset and for 4 cycles after. The
       busy flags sit on the always-on branch.
     - four-state reset simulation, ``test=reset_all``
   * - 6
     - With a short playout delay the reader overtakes the writer, and a due
       time read from a reused descriptor is stale, so a missing head is
       declared lost at once.
     - high
     - Due times live in the slot flip-flops, written at the test-and-set. Only
       complete packets are released.
     - ``test=loss_reorder`` with the shortest delay, pipeline model
   * - 7
     - The scheduler declares the head lost in the cycle in which the merge
       judges the head's first copy. Six pages leak, or the packet is filed 64
       sequence numbers away.
     - medium
     - The scheduler never moves the head of the stream that the merge judges
       in that cycle.
     - pipeline model, ``test=collide``
   * - 8
     - 256-byte pages round packets up, so the window misses 10 us for most
       sizes (1,400 bytes gives 9.85 us, 257 bytes 6.6 us).
     - high
     - 64-byte pages, 512 of them, links in flip-flops, 128 descriptors in the
       64x28 macros. 10 us holds from 179 to 1,460 bytes, and the largest delay
       per size, second copy included, is given in the specification.
     - specification window table, ``test=workload`` and ``test=exhaust`` at the
       worst sizes
   * - 9
     - Clocking the SRAMs early to meet their 50 ps hold uses the whole 80 ps
       skew limit once the offset found at FF is scaled to SS.
     - medium
     - SRAM clock pins are balanced with the registers, and their input hold is
       met by delay cells, about 200 um2 of the hold-buffer budget.
     - flow run: skew script with macro pins, hold-buffer area report
   * - 10
     - The 760 ps stage budget left out the clock derate on unshared clock paths
       and the skew between gated branches, and the heads fed the judging loop
       from another branch.
     - medium
     - Merge, slots, heads and scheduler share one branch. About 700 ps within
       a branch and 650 ps between branches, 30 ps target between branch means.
     - flow run: placed timing at SS after the first synthesis
   * - 11
     - ``m_pkt_tready`` registered at its pin cannot hold a valid/ready stream
       without repeating or losing a beat.
     - medium
     - The live ready drives the output register enables, the one stated
       exception to registered ports (about 450 ps left on that path).
     - ``test=workload`` with random decoder back-pressure
   * - 12
     - The leading path returns after an outage at full rate while the trailing
       path's packets wait for their due time. The buffer overfills and good
       copies end for lack of pages.
     - high
     - While fewer than 48 pages or 4 descriptors are free, complete heads are
       released early. A loss is never declared early.
     - ``test=skew``, ``test=exhaust``
   * - 13
     - A core counter is read while every stream is disabled. The packet branch
       is gated off, the snapshot is never taken and the APB hangs.
     - high
     - The core counters and their snapshot registers sit on the always-on
       branch.
     - ``test=apb``
   * - 14
     - A stream is disabled while it holds packets. Its pages and descriptors
       are never freed, and when it is enabled again it starts from a stale head.
     - high
     - Disable flushes the stream: copies in flight are aborted, complete packets
       discarded, pages and descriptors returned, the stream unlocked. A new
       enable waits for the flush, and ``SSTAT`` shows it.
     - ``test=apb``
   * - 15
     - Concealment takes the top row of a frame from the previous frame, and
       lane 0 at the start of a line has no left value.
     - medium
     - Edge rules: the first precinct row uses the left value only, the start of
       a line uses the value above only, and both together give 0.
     - ``test=conceal``

Left to the design, because the plan does not decide them: the descriptor layout,
the number of cycles of the due search, the APB register map and the minimum
reset lengths. They are set in the specification and the Interface document.

Clock structure review
----------------------

The clock structure of the specification (modes and clock structure) changed
after run route-1: cluster buffers, leaf and branch balancing, SLVT root and
tree cells, and padded scan clock legs. It was reviewed the same way, against
the requirements and that section alone. The rows and what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Port registers on ``clk_aon`` can fall outside the port-register window
       (44.4 ps around the clock's mean) when the always-on branch is balanced
       by its own mean, because its ungated registers arrive one gate early.
     - high
     - The always-on branch is balanced at the mean of its port registers, not
       at the branch mean.
     - sign-off ``clocks:port_skew`` at SS, TT and FF, run route-3
   * - 17
     - The 350 ps insertion limit has no segment budget. Leg, root cells, four
       to five tree levels and a leaf cell add up to 310 to 370 ps at SS.
     - medium
     - Root cells, tree buffers, gate clones, cluster and macro buffers are
       SLVT, and insertion is reported per branch in the clock tree table of
       the run record.
     - own clock tree check at SS, TT and FF, run route-3
   * - 18
     - Cluster buffers and clone sizes set after the tree builder break its
       balance: a small clone and a full cluster on one leaf differ by about
       14 ps at SS, and a leaf that loses its register pins speeds up.
     - medium
     - Clones are split by span (20 um) as well as by count and are at least
       ``ICGx2``. A leaf balance step pads early leaf nets after all leaf cells
       are in place, measured at the registers.
     - own clock tree check, run route-3
   * - 19
     - A ``BUFx6f`` on a 25 fF SRAM clock pin takes 47 ps at SS, so the SRAM
       clocks late and its 50 ps input hold needs more delay cells.
     - medium
     - The SRAM clock buffer is a ``BUFx12``. SRAM input hold is met by delay
       cells as the hold budget plans.
     - sign-off hold at FF, own hold-buffer check, run route-3
   * - 20
     - Padding set at SS does not hold at FF, since wire delay does not scale
       with the cells.
     - medium
     - Not changed. Skew and branch means are judged at SS, TT and FF.
     - own clock tree check at FF, run route-3
   * - 21
     - Paths between branches share only the leg and the mux, so OCV on the
       unshared clock path costs 16 to 26 ps of hold.
     - medium
     - Hold is repaired at SS and FF in the flow, with the derates on.
     - sign-off hold, run route-3
   * - 22
     - The register-enable gates from synthesis have ``SE`` tied low, so their
       registers would not shift.
     - high
     - No fault: the scan stage joins every gate's ``SE`` to ``scan_en``.
     - own scan shift check, run route-3
   * - 23
     - In shift the MAC and APB legs padded to the core tree's mean can still
       miss the latest domain, and the scan clock legs differ in length.
     - medium
     - Every leg, the core's too, is padded to the latest domain's mean. What is
       left is repaired with delay cells.
     - sign-off hold in shift, run route-3
   * - 24
     - ``clk_cnc`` wakes two edges after a coefficient is taken, so the first
       word could be lost.
     - high
     - No fault: the always-on index stage holds the word until the gate has
       opened, and busy includes the taken beat.
     - bench runs ``conceal`` and ``workload``
   * - 25
     - Extra clock cells on the always-on branch and the MAC trees add idle
       power against the 15% limit.
     - medium
     - No cluster buffers on the always-on branch or the MAC and APB trees.
     - own idle power check, run route-3
   * - 26
     - Narrowing the ``[[inserted]]`` ports in the release's own sign-off
       configuration would compare the release netlist's ``scan_out`` in
       functional mode, where it toggles, so release 1.1 would fail.
     - medium
     - Only the ECO's configuration compares ``scan_out``. The release
       configuration is unchanged.
     - sign-off of both configurations, runs eco1-1 (step by step) and release-1.2 (one ``make signoff``)
   * - 27
     - The interface still gives the ID as ``32'h444A_5201`` and ``scan_out``
       as toggling in functional mode, and the port budget text names no logic
       after the ``scan_out`` flops, so a bench written from it fails on the
       ECO netlist.
     - medium
     - Interface, integration notes and specification state both values with
       the release each applies to. The patched bench expects the new ID and
       checks ``scan_out`` at 0 whenever ``test_mode`` is 0.
     - gate simulation of the ECO netlist, run eco1-1
   * - 28
     - If the RTL patch instantiated the gates too, the copied cones would
       bring a second set of 16 gates or drivers onto ``scan_out``.
     - low
     - The RTL patch changes only the ID value, and ``scan_out`` stays tied
       low. The 16 gates come from the ECO script alone.
     - ECO edit report, equivalence, run eco1-1
   * - 29
     - In functional mode ``scan_out`` is now constant, so its output delays
       and the 50% scan port budget time nothing.
     - low
     - The output delays stay, so the ports never become unconstrained. The
       budget is read on the ECO's sign-off run.
     - sign-off timing of the ECO, run eco1-1
   * - 30
     - With the release's fill in place and every old cell locked, the new
       cells find no free site beside the ``scan_out`` pins.
     - low
     - The ECO removes the fill first and the final stage places it again.
     - ECO edit report (every gate within 2 um of its port buffer), run eco1-1
   * - 31
     - A FIFO word (``u_ingress_fifo_a.mem[6][54]_reg`` into ``rd_data[54]_reg``)
       is launched through the MAC A tree and captured through the core tree on
       the same ``scan_clk`` edge. The legs are padded at SS only, so hold at FF
       is +2.256 ps, which flat timing at the top can read 4 to 6 ps worse. A
       delay cell on the ``rd_data`` D pin also lengthens the functional path
       from the read pointer.
     - medium
     - ECO 2 repairs capture hold at SS and FF with a 10 ps margin (118 delay
       cells on 73 endpoints, old cells locked). Before the repair every one of
       those endpoints had at least 168 ps of functional setup slack at SS,
       and the ECO's sign-off times ``func`` again at every corner.
     - capture, shift and func sign-off, run eco2-1
   * - 32
     - Under ``scan_clk`` every clock gate follows ``ENA``. The table gives only
       the worst gate enable, so the root gates might be untimed.
     - none
     - Both root gates' ``ENA`` pins are timed in capture (hold +205.8 ps for
       ``u_gate_pkt`` and +220.3 for ``u_gate_cnc`` at FF, release 1.2).
     - capture sign-off, runs eco2-1 (before) and eco2-1
   * - 33
     - With the chip enables low, the SRAM outputs hold the last functional
       read, unknown after power-up. Registers that take read data capture a
       value that no chain loaded, and a simulation that compares them can
       pass on X against X.
     - medium
     - The integration notes name the SRAM outputs as uncontrolled for pattern
       generation (mask the registers or read the SRAMs first). The capture
       simulation drives the same random values onto the SRAM outputs in the
       netlist and in the reference. A value whose RTL next state depends on an
       X is listed and not compared. The SRAM pin figures rest on the
       typical-only view and are estimates.
     - capture simulation, run eco2-1
   * - 34
     - The reset class has 11 hold endpoints, fewer than the reset pins of
       every synchronizer might give, so some ``RESETN`` pins could be
       untimed.
     - low
     - The block has 8 asynchronous reset pins (two flops in each of the four
       reset synchronizers), all with recovery and removal checks in capture
       (removal +946 to +1,020 ps at FF). The other 3 are D pins whose worst
       hold path starts at a reset pin. The capture simulation drives every
       reset pin with random values.
     - capture sign-off and capture simulation, run eco2-1
   * - 35
     - Between shift and capture only ``scan_en`` changes, and both modes hold
       it by case analysis, so its own path from the tester to every ``SE`` pin
       is timed nowhere.
     - medium
     - A new own check times ``scan_en`` as a tester input (1 ns to 4 ns) into
       every scan flop and clock gate at SS, TT and FF. The tree takes about
       4 ns at SS and leaves 1.5 ns of setup slack. The Interface document
       gives the sequence of ``scan_en`` and the edges.
     - scan enable check, run eco2-1
   * - 36
     - The shift constraints say the outputs are sampled "4 ns after" the edge,
       but the output delay of 4 ns is a strobe 4 ns before the next edge. The
       budgets count from the mean arrival at the registers, not from the
       tester's pin.
     - medium
     - The capture constraints, the specification and the integration notes
       state the strobe as 4 ns before the next edge, counted from the mean
       ``scan_clk`` arrival. The shift constraints are frozen with the release,
       so their comment stays and the integration notes correct it.
     - document change
   * - 37
     - The ECO stage after the capture repair times only ``func`` and
       ``shift``. A repair there, or rerouting, can take back the capture
       margin.
     - medium
     - Capture is timed again on the ECO stage's database before fill, and the
       sign-off times all three modes on the final database.
     - capture timing before fill and capture sign-off, run eco2-1
   * - 38
     - The scan flop's ``D`` and ``SI`` checks do not depend on ``SE``, so shift
       sign-off already times the functional paths under ``scan_clk``, and
       capture sign-off times ``SI``. Capture timing adds little, and its real
       risks are in the function and in ``scan_en``.
     - low
     - The run record gives this as the reason why capture hold equals shift
       hold at FF. Capture behaviour rests on the capture simulation and the
       scan enable check.
     - capture simulation and scan enable check, run eco2-1
   * - 39
     - The 2-flop synchronizers are not scanned, so a capture simulation that
       loads only the chains leaves them unknown and everything behind them.
       A zero-delay simulation cannot show the hold paths that the ECO repairs.
     - low
     - The capture simulation takes the flops that are on no chain from the
       chain map (86 in 2-flop synchronizers, 8 in reset synchronizers), gives
       them the same random state in the netlist and the reference, and
       compares them directly after the capture. It runs without delays, so
       hold is left to sign-off, and the record says so.
     - capture simulation, run eco2-1
   * - 40
     - The requirements name two modes, and the interface and the reports
       named only shift as a test mode.
     - low
     - The interface gives all three modes and the changes between them. The
       hold-buffer report gives capture beside ``func`` and ``shift``, and the
       integration notes say that capture is timed from release 1.3.
     - hold-buffer check, run eco2-1
