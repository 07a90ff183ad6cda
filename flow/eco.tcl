source flow/setup.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set report $::env(ECO_REPORT)

read_db $input
read_libraries
foreach file [corner_libraries FF] {
  if {![string match *fakeram* $file]} {
    read_liberty $file
  }
}
define_scene ${mode}_ss -mode default -liberty [corner_libraries SS]
define_scene ${mode}_ff -mode default -liberty [corner_libraries FF]
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  # As in the shift stage: a clock gate with SE held at 1 passes no clock edge
  # in the timer, which would leave every gated register untimed.
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_wire_parasitics
set_flow_dont_use

# EXTRACTED TIMING
# Sign-off holds the mode pins by case analysis, so the figures here do too.
# The extracted parasitics reach the timer's scenes only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $report].$mode.spef
write_spef $spef
read_spef $spef
proc slack_line {label} {
  set line [format "%-8s %-6s" $::mode $label]
  foreach scene [list ${::mode}_ss ${::mode}_ff] {
    append line [format "  %s setup %8.2f hold %8.2f" $scene [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  return $line
}
set before [slack_line before]
puts $before

# The whole run stops here when only the figures are asked for
if {$output eq ""} {
  set file [open $report a]
  puts $file $before
  close $file
  exit
}

# REPAIR
# Cells that repair does not touch are locked, so that legalization moves only
# new and resized cells. Changed nets lose their wires and are routed again.
set block [ord::get_db_block]
set masters [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set_flow_dont_use

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
global_connect

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne $now}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[[$iterm getInst] getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
utl::info FLW 60 "$mode repair: $rerouted routed nets changed"

set file [open $report a]
puts $file [format "%-8s repair: %d nets to route again; slack after routing in the next pass line" $mode $rerouted]
close $file

write_db $output.tmp
file rename -force $output.tmp $output
