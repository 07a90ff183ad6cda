# ECO 1's scan output gates on a routed database from the release flow, whose
# scan chain stage drives each scan_out port buffer from the chain's last flop.
# The gates are placed and legalized with every other cell locked, and get
# global-route guides. Their nets have no wires: the route after the repair
# that follows routes them with the rest of the block.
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

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
