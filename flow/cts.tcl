source flow/setup.tcl
load_stage detail_place
read_flow_constraints
set_wire_parasitics
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set tree_buffer $::env(CTS_BUFFER)

# CLOCK PORTS
# Clock inputs get no port buffer in placement. One goes next to each pin, so
# that the driving cell sees a single small load.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
    set y [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $tree_buffer \
      -buffer_name clkin_[get_full_name $port] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# Every clock gate is a stage of the clock path, so all take the low threshold flavour.
foreach inst [$block getInsts] {
  if {[regexp {^ICG(x[0-9A-Za-z]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ICG${size}_ASAP7_75t_L]
  }
}

# CORE CLOCK ROOT
# The core mux, both root gates and the always-on root buffer stand together
# at the centroid of the core clock's sinks, so that the three branches start
# at one point.
set mux [$block findInst [get_full_name [get_cells u_clock_reset.u_mux_core.u_mux]]]
set sum_x 0
set sum_y 0
set sinks [all_registers -clock_pins -clock clk_core]
foreach pin $sinks {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set root_x [expr {$sum_x / [llength $sinks]}]
set root_y [expr {$sum_y / [llength $sinks]}]
set row_height [[$mux getMaster] getHeight]
$mux setLocation $root_x $root_y
set offset [[$mux getMaster] getWidth]
foreach cell [get_cells u_clock_reset.u_gate_*.u_icg] {
  set gate [$block findInst [get_full_name $cell]]
  $gate swapMaster [$db findMaster $::env(CTS_ROOT_GATE)]
  $gate setLocation [expr {$root_x + $offset}] [expr {$root_y - $row_height}]
  set offset [expr {$offset + [[$gate getMaster] getWidth]}]
}

# The always-on branch gets a root buffer of its own. Its master is not in the
# tree builder's buffer list, which would take the net as already built.
set mux_net [[$mux getFirstOutput] getNet]
set always_on {}
foreach iterm [$mux_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && ![string match u_clock_reset.u_gate_* $name]} {
    lappend always_on [get_pins [get_full_name [sta::find_instance $name]]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -net [$mux_net getName] -load_pins $always_on -buffer_cell $::env(CTS_BRANCH_BUFFER) \
  -buffer_name clkroot_aon -net_name clk_core_aon \
  -location [list [expr {($root_x + $offset) / 1000.0}] [expr {($root_y - $row_height) / 1000.0}]]

# The root cells are legalized once and then held in place.
detailed_placement
$mux setPlacementStatus FIRM
set branch_roots {}
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal]} {
    $inst setPlacementStatus FIRM
    lappend branch_roots [[[$inst getFirstOutput] getNet] getName]
  }
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# apart from the registers. Their clock pins leave the clock nets here and are
# hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_clock_pin $iterm]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
if {[llength $macro_clocks] == 0} {
  utl::error FLW 30 "no macro clock pin found"
}

# CLOCK GATE CLONES
# A register-enable gate drives its registers directly, with no tree of its
# own, so that a gated register sits one gate below the branch tree. A gate
# with more sinks than that allows is cloned, and each clone takes the sinks of
# one region.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
  set first [expr {($parts / 2) * [llength $sinks] / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit] \
            [split_sinks [lrange $sorted $first end] $limit]]
}

proc gate_master {sink_count} {
  foreach {limit size} {4 x1 8 x2 12 x3} {
    if {$sink_count <= $limit} {
      return ICG${size}_ASAP7_75t_L
    }
  }
  return ICGx4_ASAP7_75t_L
}

set limit $::env(CTS_GATE_SINKS)
set gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.u_gate_* [$inst getName]]} {
    continue
  }
  incr gates
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set index 0
  foreach group [split_sinks $sinks $limit] {
    set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set master [$db findMaster [gate_master [llength $group]]]
    if {$index == 0} {
      set gate $inst
      $gate swapMaster $master
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
      foreach pin {ENA SE CLK} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $gate setLocation $center_x $center_y
    $gate setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 33 "$gates register-enable clock gates, $clones clones, at most $limit sinks each"
global_connect
detailed_placement

# CLOCK TREES
# One tree below each domain mux, and one below each branch root of the core clock
foreach cell [get_cells u_clock_reset.u_mux_*.u_mux] {
  if {[get_full_name $cell] ne [get_full_name [get_cells u_clock_reset.u_mux_core.u_mux]]} {
    lappend branch_roots [[[[sta::sta_to_db_inst $cell] getFirstOutput] getNet] getName]
  }
}
utl::info FLW 34 "tree roots: $branch_roots"
clock_tree_synthesis \
  -buf_list $tree_buffer \
  -root_buf $tree_buffer \
  -clk_nets $branch_roots \
  -sink_clustering_enable \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# MACROS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net of its own branch whose driver is
# nearest to the pin.
foreach entry $macro_clocks {
  lassign $entry iterm branch_net
  lassign [iterm_location $iterm] x y
  set best ""
  foreach leaf [clock_leaf_nets $branch_net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || $leaf eq $branch_net} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 31 "no leaf net below [$branch_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::info FLW 32 [format "%s clock on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement
check_placement -verbose

# REPORTS
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_cts -out_file $out/reports/cts_builder.txt
report_clock_tree $out/reports/cts_clocks.txt
report_stage_timing cts

write_stage cts
