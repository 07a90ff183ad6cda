# ECO 3 timing repair before routing. The copied cones come from a fresh
# synthesis and stand where the edit put them, so they are buffered and sized
# here, first on placement parasitics and then on global-route parasitics.
# Only new and resized cells move. The whole design is routed globally, because
# the incremental router did not finish on the ten thousand changed nets.
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_INPUT)
read_libraries
foreach file [corner_libraries FF] {
  if {![string match *fakeram* $file]} {
    read_liberty $file
  }
}
define_scene func_ss -mode default -liberty [corner_libraries SS]
define_scene func_ff -mode default -liberty [corner_libraries FF]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

proc slack_line {label} {
  set line [format "%-22s" $label]
  foreach scene {func_ss func_ff} {
    append line [format "  %s setup %8.2f hold %8.2f" $scene [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  utl::info FLW 750 $line
  return $line
}
set lines {}

# Only new and resized cells are legalized
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

proc route_globally {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::out/reports/eco3_global_route_congestion.rpt
  estimate_parasitics -global_routing
}

# PLACEMENT PARASITICS
estimate_parasitics -placement
lappend lines [slack_line "edited, placement"]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
lappend lines [slack_line "repaired, placement"]
legalize

# GLOBAL-ROUTE PARASITICS
route_globally
lappend lines [slack_line "global route"]
if {[sta::worst_slack -scene func_ss -max] < $::env(SETUP_MARGIN_PS)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  legalize
  route_globally
  lappend lines [slack_line "repaired, global route"]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1 > $out/reports/eco3_place_paths.txt

# ROUTES OF CHANGED NETS
# Nets whose pins or whose cells' masters changed lose their wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 751 "$rerouted more routed nets changed by the repair"

set file [open $out/reports/eco3_place.txt w]
puts $file [join $lines "\n"]
close $file

write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
