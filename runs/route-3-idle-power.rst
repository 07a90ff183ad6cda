Run route-3: idle power
=======================

The report of the idle power check (``checks/idle_power/run.sh``, which
writes it) on the final database of run route-3, as written. Corner TT,
extracted parasitics, activity from the bench's ``idle`` and ``workload``
runs on the final netlist.

The gates that stay open in the idle run belong to the event counters of the
three clock domains and to the APB registers. The counters keep counting
packets of the links, which stay busy with other traffic, and the APB clock
has no root gate, because software must reach the registers while the block
is idle.

Database ``build/flow/final.odb``, parasitics from ``build/checks/clock_tree/extracted.spef``, kit Liberty at TT (SRAMs from their typical view).

Idle standard-cell power is 2.956 mW, 13.97% of the workload's 21.161 mW. The limit is 15%. Result: PASS.

Runs
----

========  ================  ===========  ==================  ==================  ===========  ============
run       window (ns)       length (us)  pins annotated (%)  nets annotated (%)  m_pkt beats  m_coef beats
========  ================  ===========  ==================  ==================  ===========  ============
idle      444.5 to 28136.0  27.69        100.0               98.1                0            0
workload  523.8 to 36089.9  35.57        100.0               98.1                4,728        15,959
========  ================  ===========  ==================  ==================  ===========  ============

The window of each run is the span of link traffic in its RTL run. A net counts when it has a load, and it is annotated when its activity comes from the SAIF or, for the clock ports and their first buffers, from the clock definition. Of the 1,336 nets left in the idle run, 1,208 are driven by SRAM read data pins, which read_saif does not annotate. The internal power of their load pins is therefore missing from both runs.

Standard-cell power
-------------------

========================  =========  ========  =============  ============
part                      idle (mW)  idle (%)  workload (mW)  workload (%)
========================  =========  ========  =============  ============
clock tree                2.271      76.8      15.751         74.4
registers                 0.441      14.9      3.394          16.0
combinational logic       0.074      2.5       1.874          8.9
leakage                   0.170      5.8       0.142          0.7
standard cells            2.956      100.0     21.161         100.0
SRAM macros, not counted  1.547                32.962
========================  =========  ========  =============  ============

Clock tree, registers and combinational logic are the internal and switching power of the report_power groups Clock, Sequential and Combinational. Leakage is that of the same three groups.

Power groups
------------

=============  ================================================================================================================  ===========================================================================================================================================================
group          cells                                                                                                             content
=============  ================================================================================================================  ===========================================================================================================================================================
Sequential     17,541 flip-flops                                                                                                 Registers outside the clock network. Internal power includes the clock pin.
Combinational  12,639 buffers and inverters, 6,009 hold buffers, 28,259 logic cells, 12 tie cells                                Every other standard cell.
Clock          1,227 buffers and inverters, 2,586 clock gates, 484 dummy loads, 4 logic cells, 467,576 taps, fillers and decaps  Cells whose outputs are all in the clock network, and cells without outputs. Their switching power is that of the clock nets, register clock pins included.
Macro          12 SRAM macros                                                                                                    SRAMs, from their typical view. Not part of the standard-cell figure.
Pad            none                                                                                                              Pad cells, none in this block.
=============  ================================================================================================================  ===========================================================================================================================================================

Clock gates in the idle run
---------------------------

==============================  =======  ==============  ==================
root gate                       branch   idle, open (%)  workload, open (%)
==============================  =======  ==============  ==================
u_clock_reset.u_gate_cnc.u_icg  clk_cnc  0.00            39.85
u_clock_reset.u_gate_pkt.u_icg  clk_pkt  0.00            95.68
==============================  =======  ==============  ==================

A gate's open share is the toggle rate of its GCLK over that of its CLK. The root gates are held open through the core reset and for 4 cycles after it, which falls before either window.

========  =====================  ============  ================  ================================================================================================================================
branch    register-enable gates  open in idle  open in workload  branch clock
========  =====================  ============  ================  ================================================================================================================================
clk_aon   117                    1             76                always-on branch, no root gate (synchronizers, gate enables, busy flags, FIFO read sides, core counters, PTP and port registers)
clk_cnc   49                     0             49                gated branch, runs while conceal is busy
clk_pkt   2,033                  0             1043              gated branch, runs while FIFO words wait, a stream is enabled or flushing, or packet_control or packet_buffer is busy
pclk      9                      9             9                 APB clock, no root gate
rx_clk_a  155                    1             142               MAC clock, no root gate, and the link stays busy with other traffic
rx_clk_b  221                    1             211               MAC clock, no root gate, and the link stays busy with other traffic
========  =====================  ============  ================  ================================================================================================================================

A register-enable gate counts as open when its GCLK toggles in the window. Open gates of the idle run by the unit of their registers:

===============  ========  ==========  ===================
unit             branch    open gates  mean open share (%)
===============  ========  ==========  ===================
u_counters_core  clk_aon   1           0.03
u_apb_regs       pclk      9           0.11
u_counters_rx_a  rx_clk_a  1           0.06
u_counters_rx_b  rx_clk_b  1           0.06
===============  ========  ==========  ===================
