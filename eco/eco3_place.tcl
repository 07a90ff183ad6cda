# ECO 3 timing repair before routing. The copied cones come from a fresh
# synthesis and stand where the edit put them, so they are buffered and sized
# here on placement parasitics. Only new and resized cells move. The global
# route is a full one, because the incremental router did not finish on the
# ten thousand changed nets, and so is the detailed route after it.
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

# SLVT is free here, unlike in the release flow before its clock tree: the
# copied cones are deeper than the logic they replace, and 5% of the cells are
# SLVT against a limit of 28%.
proc set_eco_dont_use {} {
  set_flow_dont_use
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
}
set_eco_dont_use

set block [ord::get_db_block]

# PLACEMENT OF THE PATCH
# The edit puts each copied gate halfway between its loads and the drivers of
# its inputs. A global placement of the copied gates alone, with every other
# cell fixed, places them by wire length instead. The new registers stay where
# the edit put them, by the register whose clock and chain they share.
set fixed {}
set patch {}
foreach inst [$block getInsts] {
  if {[string match eco3_cone_* [$inst getName]]} {
    lappend patch [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -skip_io -density $::env(ECO_PATCH_DENSITY)
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
utl::info FLW 752 "[llength $patch] copied gates placed globally"

# Cells of the edit with their masters; the copied gates are left out, so that
# every legalization below moves them with the new and resized cells
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach name $patch {
  dict unset masters $name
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

# Only the copied gates and the new and resized cells are legalized. Each of
# them keeps ECO_PATCH_PAD sites clear on either side: the patch crowds the
# merge unit, and the router needs the room there to reach the pins.
proc legalize {} {
  set locked {}
  set moving {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend moving [sta::find_instance $name]
    }
  }
  set_placement_padding -instances $moving -left $::env(ECO_PATCH_PAD) -right $::env(ECO_PATCH_PAD)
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
legalize
estimate_parasitics -placement
lappend lines [slack_line "edited, placement"]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
# Buffer removal is skipped: on this database it crashed the resizer (signal
# 11 in UnbufferMove).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
lappend lines [slack_line "repaired, placement"]
legalize

# ROUTES
# Every signal and clock net loses its wires and the whole block is routed
# again. With the old wires in place the global router took the changed nets
# around them: the new cones' nets came out at up to 24 fF and the seen-bit loop
# at -244 ps, against +12 ps on the placement estimate.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 751 "wires of $rerouted nets destroyed"

# GLOBAL ROUTE
# Setup is repaired once more on global-route parasitics, with the changed nets
# routed incrementally. Misses left here go to the repair after detailed
# routing, on extracted parasitics.
route_globally
lappend lines [slack_line "global route"]
if {[sta::worst_slack -scene func_ss -max] < $::env(SETUP_MARGIN_PS)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
  legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
  lappend lines [slack_line "repaired, global route"]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1 > $out/reports/eco3_place_paths.txt


set file [open $out/reports/eco3_place.txt w]
puts $file [join $lines "\n"]
close $file

write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
