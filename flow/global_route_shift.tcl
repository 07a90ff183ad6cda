source flow/setup.tcl
set ::clock_tree_built 1
load_stage_mode global_route shift
set_wire_parasitics
set_flow_dont_use

# ROUTING RESOURCES
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/reports/global_route_shift_congestion.rpt

# SHIFT REPAIR
# Shift hold repaired on routing estimates, in a session of its own because a
# session with both modes loaded cannot repair them. Repaired on placement
# estimates only, run route-2 missed shift hold by 13.5 ps at FF after routing
# (ingress FIFO B words into read data), and a 30 ps placement margin instead
# asked for 13,545 delay cells and stopped at the buffer limit.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_flow_dont_use
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/reports/global_route_shift_congestion.rpt

# REPORTS
set ::parasitics_source global_routing
estimate_parasitics -global_routing
report_stage_timing global_route_shift
report_hold_buffers $out/reports/global_route_shift_cells.txt

write_stage global_route_shift
