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

# Every clock gate is a stage of the clock path, so all take the clock tree's flavour.
foreach inst [$block getInsts] {
  if {[regexp {^ICG(x[0-9A-Za-z]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ICG${size}_ASAP7_75t_$::env(CTS_VT)]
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
$mux swapMaster [$db findMaster $::env(CTS_ROOT_MUX)]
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
# A group is split while it has more sinks than the limit or spans more than
# the span limit (width plus height, in database units).
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $::gate_span} {
    return [list $sinks]
  }
  set wide [expr {$width >= $height}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set parts [expr {max(2, ([llength $sinks] + $limit - 1) / $limit)}]
  set first [expr {($parts / 2) * [llength $sinks] / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit] \
            [split_sinks [lrange $sorted $first end] $limit]]
}

proc gate_master {sink_count} {
  foreach {limit size} {8 x2 12 x3} {
    if {$sink_count <= $limit} {
      return ICG${size}_ASAP7_75t_$::env(CTS_VT)
    }
  }
  return ICGx4_ASAP7_75t_$::env(CTS_VT)
}
set gate_span [expr {round($::env(CTS_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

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
foreach cell [list $tree_buffer $::env(CTS_CLUSTER_BUFFER) $::env(CTS_MACRO_BUFFER) $::env(CTS_LEAF_PAD)] {
  unset_dont_use [get_lib_cells */$cell]
}
clock_tree_synthesis \
  -buf_list $tree_buffer \
  -root_buf $tree_buffer \
  -clk_nets $branch_roots \
  -sink_clustering_enable \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# REGISTER CLUSTERS
# A gated register sits one clock gate below the tree. In the gated core
# branches every other register gets one cell there too: the registers of each
# leaf net are split by place into clusters of at most 16, each on its own
# BUFx4f. From 4 to 16 loads that buffer is within 3 ps of the sized gate
# clones at SS, TT and FF. The always-on branch and the MAC and APB trees run
# in idle, so they get no clusters, which would cost idle power.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [is_clock_pin $iterm]}]
}

# Nets of a tree, through its buffers, that drive anything but a buffer
proc tree_leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set branch_leaves [dict create]
foreach root $branch_roots {
  set leaves [tree_leaf_nets [$block findNet $root]]
  dict set branch_leaves $root $leaves
}
set gated_leaves {}
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_leaves {*}[dict get $branch_leaves [[[$inst findITerm GCLK] getNet] getName]]
  }
}
set clusters 0
foreach leaf $gated_leaves {
  set registers {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      lappend registers [list $iterm {*}[iterm_location $iterm]]
    }
  }
  foreach group [split_sinks $registers $limit] {
    if {[llength $group] == 0} {
      continue
    }
    set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_CLUSTER_BUFFER)] clkreg_$clusters]
    set net [odb::dbNet_create $block clkreg_${clusters}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    incr clusters
  }
}
utl::info FLW 35 "$clusters register clusters on [llength $gated_leaves] leaf nets of the gated branches"

# MACROS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, at the same
# depth as a register cluster, fed from the nearest leaf net of its branch.
# The pin takes 25 fF, so the buffer is a BUFx12, which drives it in about the
# time a cluster buffer takes for 16 registers.
foreach entry $macro_clocks {
  lassign $entry iterm branch_net
  lassign [iterm_location $iterm] x y
  set best ""
  if {![dict exists $branch_leaves [$branch_net getName]]} {
    utl::error FLW 38 "[[$iterm getInst] getName] is clocked from [$branch_net getName], which is not a tree root"
  }
  foreach leaf [dict get $branch_leaves [$branch_net getName]] {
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
  set name clkmacro_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_MACRO_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 32 [format "%s clock buffered from %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# LEAF BALANCE
# The tree builder balances its trees by geometry only and leaves tens of ps
# between leaf nets. Every core leaf net whose mean register arrival at SS is
# more than the window before the 90th percentile of the leaf means gets a
# buffer ahead of its leaf buffer, for a few rounds. The percentile keeps a
# few late leaves from pulling every other leaf, and the insertion, up to them.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

proc sink_arrivals {net_name} {
  set values [dict create]
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_register_clock $iterm]} {
        set pin [get_pins [get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]]
        dict set values [get_full_name $pin] [clock_arrival $pin]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $values
}

set core_leaves {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [[[[$iterm getInst] getFirstOutput] getNet] getName]
    foreach leaf [dict get $branch_leaves $root] {
      set driver [$leaf getFirstOutput]
      if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
        lappend core_leaves [$leaf getName]
      }
    }
  }
}
set leaf_pads 0
for {set round 0} {$round < $::env(CTS_LEAF_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  foreach leaf $core_leaves {
    set arrivals [dict values [sink_arrivals $leaf]]
    if {[llength $arrivals] > 0} {
      dict set means $leaf [mean $arrivals]
    }
  }
  set sorted [lsort -real [dict values $means]]
  set latest [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  set padded 0
  dict for {leaf value} $means {
    if {$latest - $value > $::env(CTS_LEAF_WINDOW_PS)} {
      set driver [[[$block findNet $leaf] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      insert_buffer -net [[[$driver findITerm A] getNet] getName] \
        -load_pins [get_pins [get_full_name [sta::find_instance [$driver getName]]]/A] \
        -buffer_cell $::env(CTS_LEAF_PAD) -buffer_name clkpad_leaf_[incr leaf_pads] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr padded
    }
  }
  utl::info FLW 39 [format "leaf round %d: %d of %d leaves padded, leaf means %.1f to %.1f ps, 90th percentile %.1f ps" \
    $round $padded [dict size $means] [lindex $sorted 0] [lindex $sorted end] $latest]
  if {$padded == 0} {
    break
  }
}
detailed_placement

# BRANCH BALANCE
# The core branches start together at the root but differ in depth. Each
# shallower branch is delayed at its root, right after its root cell, until
# its mean arrival at SS is within half a pad buffer of the deepest. The
# always-on branch is measured at the port registers, which must sit near the
# clock's mean.
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_core|rx_clk_a|rx_clk_b|pclk|scan_clk|test_mode|scan_en|scan_in.*|.*rst.*)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_property $clock_pin is_register_clock]} {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
utl::info FLW 43 "[dict size $port_registers] port registers"

proc branch_mean {net_name} {
  set arrivals [sink_arrivals $net_name]
  if {$net_name in $::gated_branches} {
    return [mean [dict values $arrivals]]
  }
  set ports {}
  dict for {pin value} $arrivals {
    if {[dict exists $::port_registers $pin]} {
      lappend ports $value
    }
  }
  if {[llength $ports] == 0} {
    utl::error FLW 44 "no port register below $net_name"
  }
  return [mean $ports]
}

# A gated branch is known by its root gate before padding: a pad inserted at
# the root takes over the branch net's driver, so the gate is no longer the
# net's driver in the next round.
set core_branches {}
set gated_branches {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    set net_name [[[[$iterm getInst] getFirstOutput] getNet] getName]
    lappend core_branches $net_name
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gated_branches $net_name
    }
  }
}
set pad_master [$db findMaster $::env(CTS_PAD_BUFFER)]
set pads 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  foreach net_name $core_branches {
    dict set means $net_name [branch_mean $net_name]
  }
  set deepest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {net_name value} $means {
    utl::info FLW 36 [format "round %d: branch %s mean %.1f ps" $round $net_name $value]
    if {$deepest - $value > $::env(CTS_PAD_STEP_PS) / 2.0} {
      set net [$block findNet $net_name]
      set root [[$net getFirstOutput] getInst]
      lassign [$root getLocation] x y
      set pad_name clkpad_[incr pads]
      insert_buffer -net $net_name -buffer_cell $::env(CTS_PAD_BUFFER) -buffer_name $pad_name \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      set padded 1
    }
  }
  if {!$padded} {
    break
  }
}
utl::info FLW 37 "$pads pad buffers at the core branch roots"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $out/reports/cts_builder.txt
report_clock_tree $out/reports/cts_clocks.txt
report_stage_timing cts

write_stage cts
