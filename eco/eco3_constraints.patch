diff --git a/constraints/func.sdc b/constraints/func.sdc
index 757d847..edb71b1 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -122,11 +122,18 @@ set_max_delay 888 -ignore_clock_latency -from [get_cells u_apb_regs.snap_index*_
 set_false_path -hold -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells u_counters_core.index_q*_reg]
 
 # CROSSINGS INTO RX_CLK_A
-# Synchronizer first stages: stream enables, FIFO read pointer and flush,
-# counter snapshot request
-set_max_delay 2560 -ignore_clock_latency -to [get_pins {u_rx_parser_a.g_enable_sync*stage1_q_reg/D u_ingress_fifo_a.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_a.u_flush_sync.stage1_q_reg/D u_counters_rx_a.u_req_sync.stage1_q_reg/D}]
+# Synchronizer first stages: stream enables, FIFO flush, counter snapshot
+# request
+set_max_delay 2560 -ignore_clock_latency -to [get_pins {u_rx_parser_a.g_enable_sync*stage1_q_reg/D u_ingress_fifo_a.u_flush_sync.stage1_q_reg/D u_counters_rx_a.u_req_sync.stage1_q_reg/D}]
 # Same synchronizers: no hold relation between asynchronous clocks
-set_false_path -hold -to [get_pins {u_rx_parser_a.g_enable_sync*stage1_q_reg/D u_ingress_fifo_a.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_a.u_flush_sync.stage1_q_reg/D u_counters_rx_a.u_req_sync.stage1_q_reg/D}]
+set_false_path -hold -to [get_pins {u_rx_parser_a.g_enable_sync*stage1_q_reg/D u_ingress_fifo_a.u_flush_sync.stage1_q_reg/D u_counters_rx_a.u_req_sync.stage1_q_reg/D}]
+
+# The Gray read pointer steps in consecutive core cycles while the FIFO
+# drains, so its bits must reach the first stages within one core period, or
+# an rx_clk_a edge can take a mix of two steps.
+set_max_delay 888 -ignore_clock_latency -to [get_pins u_ingress_fifo_a.g_rd_gray_sync*stage1_q_reg/D]
+# FIFO A read pointer: no hold relation between asynchronous clocks
+set_false_path -hold -to [get_pins u_ingress_fifo_a.g_rd_gray_sync*stage1_q_reg/D]
 
 # SSRC and payload type change only while their stream is disabled, and the
 # parser sees the enable through a synchronizer.
@@ -141,9 +148,14 @@ set_false_path -hold -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells
 
 # CROSSINGS INTO RX_CLK_B
 # Synchronizer first stages, as for MAC A
-set_max_delay 2560 -ignore_clock_latency -to [get_pins {u_rx_parser_b.g_enable_sync*stage1_q_reg/D u_ingress_fifo_b.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_b.u_flush_sync.stage1_q_reg/D u_counters_rx_b.u_req_sync.stage1_q_reg/D}]
+set_max_delay 2560 -ignore_clock_latency -to [get_pins {u_rx_parser_b.g_enable_sync*stage1_q_reg/D u_ingress_fifo_b.u_flush_sync.stage1_q_reg/D u_counters_rx_b.u_req_sync.stage1_q_reg/D}]
 # Same synchronizers: no hold relation between asynchronous clocks
-set_false_path -hold -to [get_pins {u_rx_parser_b.g_enable_sync*stage1_q_reg/D u_ingress_fifo_b.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_b.u_flush_sync.stage1_q_reg/D u_counters_rx_b.u_req_sync.stage1_q_reg/D}]
+set_false_path -hold -to [get_pins {u_rx_parser_b.g_enable_sync*stage1_q_reg/D u_ingress_fifo_b.u_flush_sync.stage1_q_reg/D u_counters_rx_b.u_req_sync.stage1_q_reg/D}]
+
+# FIFO B read pointer, bounded to one core period as for MAC A
+set_max_delay 888 -ignore_clock_latency -to [get_pins u_ingress_fifo_b.g_rd_gray_sync*stage1_q_reg/D]
+# FIFO B read pointer: no hold relation between asynchronous clocks
+set_false_path -hold -to [get_pins u_ingress_fifo_b.g_rd_gray_sync*stage1_q_reg/D]
 
 # Stream match fields for parser B, static while the stream is enabled
 set_max_delay 2560 -ignore_clock_latency -from [get_cells {u_apb_regs.cfg_ssrc*_reg u_apb_regs.cfg_pt*_reg}] -to [get_clocks rx_clk_b]
@@ -161,7 +173,8 @@ set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_apb_regs.g_status_syn
 # Same synchronizers: no hold relation between asynchronous clocks
 set_false_path -hold -to [get_pins {u_apb_regs.g_status_sync*stage1_q_reg/D u_apb_regs.g_domain_sync*stage1_q_reg/D}]
 
-# Counter snapshots are read only after their acknowledge has crossed.
-set_max_delay 10000 -ignore_clock_latency -from [get_cells u_counters_*.snap_value*_reg] -to [get_cells u_apb_regs.apb_prdata*_reg]
+# Counter snapshots and their error flags are read only after their
+# acknowledge has crossed, and change only with the acknowledge.
+set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_counters_*.snap_value*_reg u_counters_*.snap_error_reg}] -to [get_cells {u_apb_regs.apb_prdata*_reg u_apb_regs.apb_pslverr_reg}]
 # Counter snapshots: held while read, no hold relation
-set_false_path -hold -from [get_cells u_counters_*.snap_value*_reg] -to [get_cells u_apb_regs.apb_prdata*_reg]
+set_false_path -hold -from [get_cells {u_counters_*.snap_value*_reg u_counters_*.snap_error_reg}] -to [get_cells {u_apb_regs.apb_prdata*_reg u_apb_regs.apb_pslverr_reg}]
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 3adcba1..9619514 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -25,8 +25,8 @@ set_load 5 [all_inputs]
 set_load 5 [all_outputs]
 
 # TESTER TIMING
-# The tester drives every input from 1 ns to 4 ns after the scan clock edge and
-# samples the outputs 4 ns after it.
+# The tester drives every input from 1 ns to 4 ns after the scan clock edge, and
+# strobes every output 4 ns before the next edge.
 source /opt/signoff/sdc.tcl
 set scan_clock [at_mean_arrival scan_clk]
 set tester_inputs [get_ports {s_axis_* m_pkt_tready s_coef_tdata* s_coef_tvalid s_coef_tuser* ptp_time_ns* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in* rst_core_n rx_rst_a_n rx_rst_b_n presetn}]
