source flow/setup.tcl
set ::clock_tree_built 1
load_stage_mode cts shift
set_wire_parasitics
set_flow_dont_use
estimate_parasitics -placement

# SHIFT HOLD
# In shift every domain tree hangs on scan_clk behind its root mux. The chains
# stay within one tree, and the paths between trees end on synchronizer first
# stages. Their hold is repaired with the chains' at both corners, with the
# delay cells freed, rather than by delaying whole trees.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_flow_dont_use
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree $out/reports/cts_shift_clocks.txt
report_stage_timing cts_shift
report_hold_buffers $out/reports/cts_shift_cells.txt

write_stage cts_shift
