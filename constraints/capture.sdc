# Scan capture: the tester's stuck-at capture cycle, test_mode 1 and scan_en 0.
# Every root mux passes scan_clk, so every register of every domain is on one
# clock. The clock gates follow their functional enables (their test enable is
# scan_en), the reset synchronizers are bypassed, so that each reset pin acts
# as a plain synchronous input, and the SRAM chip enables are held low. The
# functional paths between domains, which are crossings in func, are plain
# setup and hold paths here. No path of this mode is false or multicycle.

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE PINS
# Scan capture: every root mux passes scan_clk, the clock gates follow their
# functional enables and the scan muxes pass the functional data.
set_case_analysis 1 [get_ports test_mode]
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

# TESTER TIMING
# As in shift: the tester drives every input from 1 ns to 4 ns after the scan
# clock edge, and strobes every output 4 ns before the next edge. Both count
# from the mean scan_clk arrival at the registers.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {s_axis_* m_pkt_tready s_coef_tdata* s_coef_tvalid s_coef_tuser* ptp_time_ns* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in* rst_core_n rx_rst_a_n rx_rst_b_n presetn}]
set_input_delay {*}$scan_clock -max 4000 $tester_inputs
set_input_delay {*}$scan_clock -min 1000 $tester_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
