# Two patches on release 1.5's routed database, ahead of its repair after
# routing: ECO 1's scan output gates, which the release flow's chain stage does
# not make (it drives each scan_out port buffer from the chain's last flop),
# and a buffer beside each group of clock sinks that the tree builder left far
# from their leaf driver. New cells are legalized with every other cell locked
# and get global-route guides. Their nets have no wires: the route after the
# repair routes them with the rest of the block.
source flow/setup.tcl
read_db $::env(ECO_INPUT)
read_libraries
read_flow_constraints
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# SCAN OUTPUT GATES
# As in ECO 1 (eco/edit.tcl): an AND with test_mode ahead of each chain's
# port buffer keeps scan_out at 0 in functional mode.
# The gates take test_mode behind its port buffer
set test_mode [[$block findBTerm test_mode] getNet]
set loads [$test_mode getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set test_mode [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set gate_master [[ord::get_db] findMaster $::env(ECO_SCAN_GATE)]
if {$gate_master eq "NULL"} {
  utl::error FLW 800 "no master $::env(ECO_SCAN_GATE)"
}
set core [$block getCoreArea]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set gated 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set buffer_out NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_out $iterm
    }
  }
  if {$buffer_out eq "NULL"} {
    utl::error FLW 801 "scan_out\[$index\] has no driver"
  }
  set buffer [$buffer_out getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer findITerm A] eq "NULL"} {
    utl::error FLW 802 "scan_out\[$index\] is driven by [$buffer getName], not by a port buffer"
  }
  set buffer_in [$buffer findITerm A]
  set chain_net [$buffer_in getNet]
  if {[$chain_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$chain_net getWire]
  }
  set gated_net [odb::dbNet_create $block scan_out_${index}_gated]
  $buffer_in disconnect
  $buffer_in connect $gated_net
  set gate [odb::dbInst_create $block $gate_master scan_out_${index}_gate]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated_net
  lassign [$buffer getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gated
}
if {[$test_mode getWire] ne "NULL"} {
  odb::dbWire_destroy [$test_mode getWire]
}
utl::info FLW 803 "$gated scan output gates"

# FAR CLOCK SINKS
# One leaf of the always-on core tree drove nine registers about 100 um from
# its buffer, and sign-off read 101.8 ps of clock slew at TT on them against
# 60 ps. On a clock net whose farthest register or gate clock pin is more than
# CLOCK_SINK_REACH um from the driver, the sinks beyond half that distance get
# a tree buffer of their own at their centroid.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set farthest 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach / 2} {
      lappend far [list $iterm $x $y]
    }
  }
  if {$farthest <= $reach} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach entry $far {
    lassign $entry iterm x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/CLK]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set name clkbuf_far_[incr far_buffers]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(CTS_BUFFER) -buffer_name $name \
    -location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
  utl::info FLW 804 [format "%s: %d of %d clock sinks %.1f um from the driver at most, buffered by %s" \
    [$net getName] [llength $far] [llength $sinks] [expr {double($farthest) / $dbu}] $name]
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
