# CLOCKS
create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name rx_clk_a -period 2560 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 2560 [get_ports rx_clk_b]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 76.8 [get_clocks {rx_clk_a rx_clk_b}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# Functional mode: the root muxes pass the functional clocks, scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set rx_a_clock [at_mean_arrival rx_clk_a]
set rx_b_clock [at_mean_arrival rx_clk_b]
set apb_clock [at_mean_arrival pclk]

# MAC streams
set_input_delay {*}$rx_a_clock -max 1400 [get_ports s_axis_a_*]
set_input_delay {*}$rx_a_clock -min 1400 [get_ports s_axis_a_*]
set_input_delay {*}$rx_b_clock -max 1400 [get_ports s_axis_b_*]
set_input_delay {*}$rx_b_clock -min 1400 [get_ports s_axis_b_*]

# Decoder packet stream and coefficient return
set core_inputs [get_ports {m_pkt_tready s_coef_tdata* s_coef_tvalid s_coef_tuser*}]
set core_outputs [get_ports {m_pkt_tdata* m_pkt_tkeep* m_pkt_tvalid m_pkt_tlast m_pkt_tuser* s_coef_tready m_coef_*}]
set_input_delay {*}$core_clock -max 360 $core_inputs
set_input_delay {*}$core_clock -min 360 $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# PTP time
set_input_delay {*}$core_clock -max 450 [get_ports ptp_time_ns*]
set_input_delay {*}$core_clock -min 450 [get_ports ptp_time_ns*]

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 4000 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chains carry no function here. Chains 0 to 12 are on clk_core, 13 on
# rx_clk_a, 14 on rx_clk_b and 15 on pclk, and get half a period each way.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_clock 444 $core_scan_in
set_output_delay {*}$core_clock 444 $core_scan_out
set_input_delay {*}$rx_a_clock 1280 [get_ports {scan_in[13]}]
set_output_delay {*}$rx_a_clock 1280 [get_ports {scan_out[13]}]
set_input_delay {*}$rx_b_clock 1280 [get_ports {scan_in[14]}]
set_output_delay {*}$rx_b_clock 1280 [get_ports {scan_out[14]}]
set_input_delay {*}$apb_clock 5000 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock 5000 [get_ports {scan_out[15]}]

# RESET PINS
# Asynchronous assertion into each reset synchronizer: bounded to one period of
# its own clock, with no hold check against a clock the pin does not have.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# MAC A reset synchronizer, as above
set_max_delay 2560 -ignore_clock_latency -from [get_ports rx_rst_a_n]
set_false_path -hold -from [get_ports rx_rst_a_n]
# MAC B reset synchronizer, as above
set_max_delay 2560 -ignore_clock_latency -from [get_ports rx_rst_b_n]
set_false_path -hold -from [get_ports rx_rst_b_n]
# APB reset synchronizer, as above
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS INTO CLK_CORE
# Synchronizer first stages: stream enables, FIFO write pointers and restart
# request and acknowledge, counter snapshot requests. Each is bounded to one core period so
# that the value settles before the second stage samples it.
set_max_delay 888 -ignore_clock_latency -to [get_pins {g_enable_sync*stage1_q_reg/D u_ingress_fifo_?.g_wr_gray_sync*stage1_q_reg/D u_ingress_fifo_?.u_request_sync.stage1_q_reg/D u_ingress_fifo_?.u_ack_sync.stage1_q_reg/D u_counters_core.u_req_sync.stage1_q_reg/D}]
# Same synchronizers: no hold relation between asynchronous clocks
set_false_path -hold -to [get_pins {g_enable_sync*stage1_q_reg/D u_ingress_fifo_?.g_wr_gray_sync*stage1_q_reg/D u_ingress_fifo_?.u_request_sync.stage1_q_reg/D u_ingress_fifo_?.u_ack_sync.stage1_q_reg/D u_counters_core.u_req_sync.stage1_q_reg/D}]

# FIFO words are read only after their write pointer has crossed, so the word
# path gets the same one-period bound as the pointer.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_ingress_fifo_a.mem*_reg] -to [get_cells u_ingress_fifo_a.rd_data*_reg]
# FIFO A words: qualified by the pointer, no hold relation
set_false_path -hold -from [get_cells u_ingress_fifo_a.mem*_reg] -to [get_cells u_ingress_fifo_a.rd_data*_reg]
# FIFO B words, as FIFO A
set_max_delay 888 -ignore_clock_latency -from [get_cells u_ingress_fifo_b.mem*_reg] -to [get_cells u_ingress_fifo_b.rd_data*_reg]
# FIFO B words: qualified by the pointer, no hold relation
set_false_path -hold -from [get_cells u_ingress_fifo_b.mem*_reg] -to [get_cells u_ingress_fifo_b.rd_data*_reg]

# Playout delays change only while their stream is disabled, and the stream
# enable reaches the core through a synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_apb_regs.cfg_delay*_reg] -to [get_clocks clk_core]
# Playout delays: static while used, no hold relation
set_false_path -hold -from [get_cells u_apb_regs.cfg_delay*_reg] -to [get_clocks clk_core]

# The snapshot index is held while a request is pending, and the core counter
# block takes it only after the request has crossed its synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells u_counters_core.index_q*_reg]
# Core snapshot index: held while used, no hold relation
set_false_path -hold -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells u_counters_core.index_q*_reg]

# CROSSINGS INTO RX_CLK_A
# Synchronizer first stages: stream enables, FIFO read pointer and flush,
# counter snapshot request
set_max_delay 2560 -ignore_clock_latency -to [get_pins {u_rx_parser_a.g_enable_sync*stage1_q_reg/D u_ingress_fifo_a.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_a.u_flush_sync.stage1_q_reg/D u_counters_rx_a.u_req_sync.stage1_q_reg/D}]
# Same synchronizers: no hold relation between asynchronous clocks
set_false_path -hold -to [get_pins {u_rx_parser_a.g_enable_sync*stage1_q_reg/D u_ingress_fifo_a.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_a.u_flush_sync.stage1_q_reg/D u_counters_rx_a.u_req_sync.stage1_q_reg/D}]

# SSRC and payload type change only while their stream is disabled, and the
# parser sees the enable through a synchronizer.
set_max_delay 2560 -ignore_clock_latency -from [get_cells {u_apb_regs.cfg_ssrc*_reg u_apb_regs.cfg_pt*_reg}] -to [get_clocks rx_clk_a]
# Stream match fields for parser A: static while used, no hold relation
set_false_path -hold -from [get_cells {u_apb_regs.cfg_ssrc*_reg u_apb_regs.cfg_pt*_reg}] -to [get_clocks rx_clk_a]

# Snapshot index, held while the request to MAC A counters is pending
set_max_delay 2560 -ignore_clock_latency -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells u_counters_rx_a.index_q*_reg]
# MAC A snapshot index: held while used, no hold relation
set_false_path -hold -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells u_counters_rx_a.index_q*_reg]

# CROSSINGS INTO RX_CLK_B
# Synchronizer first stages, as for MAC A
set_max_delay 2560 -ignore_clock_latency -to [get_pins {u_rx_parser_b.g_enable_sync*stage1_q_reg/D u_ingress_fifo_b.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_b.u_flush_sync.stage1_q_reg/D u_counters_rx_b.u_req_sync.stage1_q_reg/D}]
# Same synchronizers: no hold relation between asynchronous clocks
set_false_path -hold -to [get_pins {u_rx_parser_b.g_enable_sync*stage1_q_reg/D u_ingress_fifo_b.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_b.u_flush_sync.stage1_q_reg/D u_counters_rx_b.u_req_sync.stage1_q_reg/D}]

# Stream match fields for parser B, static while the stream is enabled
set_max_delay 2560 -ignore_clock_latency -from [get_cells {u_apb_regs.cfg_ssrc*_reg u_apb_regs.cfg_pt*_reg}] -to [get_clocks rx_clk_b]
# Stream match fields for parser B: static while used, no hold relation
set_false_path -hold -from [get_cells {u_apb_regs.cfg_ssrc*_reg u_apb_regs.cfg_pt*_reg}] -to [get_clocks rx_clk_b]

# Snapshot index, held while the request to MAC B counters is pending
set_max_delay 2560 -ignore_clock_latency -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells u_counters_rx_b.index_q*_reg]
# MAC B snapshot index: held while used, no hold relation
set_false_path -hold -from [get_cells u_apb_regs.snap_index*_reg] -to [get_cells u_counters_rx_b.index_q*_reg]

# CROSSINGS INTO PCLK
# Synchronizer first stages: stream status, domain resets and snapshot acknowledges
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_apb_regs.g_status_sync*stage1_q_reg/D u_apb_regs.g_domain_sync*stage1_q_reg/D}]
# Same synchronizers: no hold relation between asynchronous clocks
set_false_path -hold -to [get_pins {u_apb_regs.g_status_sync*stage1_q_reg/D u_apb_regs.g_domain_sync*stage1_q_reg/D}]

# Counter snapshots are read only after their acknowledge has crossed.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_counters_*.snap_value*_reg] -to [get_cells u_apb_regs.apb_prdata*_reg]
# Counter snapshots: held while read, no hold relation
set_false_path -hold -from [get_cells u_counters_*.snap_value*_reg] -to [get_cells u_apb_regs.apb_prdata*_reg]
