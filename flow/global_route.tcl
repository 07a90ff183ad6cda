source flow/setup.tcl
set ::clock_tree_built 1
load_stage_mode cts_repair func
set_wire_parasitics
set_flow_dont_use

# ROUTING RESOURCES
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# GLOBAL ROUTE
# Congestion left after the router's own iterations stops the stage.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/reports/global_route_congestion.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# there is nothing for repair_antennas to do. The check runs after detailed
# routing.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {[llength $diodes] > 0} {
  repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 20
} else {
  utl::info FLW 50 "no antenna cell in the libraries, antenna repair skipped"
}

# TIMING REPAIR
# On global-route parasitics. The incremental router left overflow behind
# the repairs where a full route had none, so the whole design is routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_flow_dont_use
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/reports/global_route_congestion.rpt

# REPORTS
set ::parasitics_source global_routing
estimate_parasitics -global_routing
report_clock_tree $out/reports/global_route_clocks.txt
report_stage_timing global_route
report_hold_buffers $out/reports/global_route_cells.txt

write_stage global_route
