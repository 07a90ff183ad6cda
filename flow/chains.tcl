source flow/setup.tcl
load_stage global_place
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN PLAN
# Chains 0 to 12 run on clk_core, 13 on rx_clk_a, 14 on rx_clk_b and 15 on pclk,
# as the functional constraints assume for the scan ports.
set plan {clk_core 13 rx_clk_a 1 rx_clk_b 1 pclk 1}
set chain_count 0
foreach {clock count} $plan {
  incr chain_count $count
}
if {$chain_count != $::env(SCAN_CHAINS)} {
  utl::error FLW 20 "chain plan has $chain_count chains, the flow expects $::env(SCAN_CHAINS)"
}

# FLOPS BY DOMAIN
# The functional clock at each scan flop comes from the timer, so that gated
# branches count with their root clock.
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [get_full_name [sta::find_instance [$inst getName]]]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    utl::error FLW 21 "scan flop [$inst getName] has clocks {$clocks}, expected one"
  }
  lassign [$inst getLocation] x y
  dict lappend domains [lindex $clocks 0] [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach clock [dict keys $domains] {
  if {![dict exists $plan $clock]} {
    utl::error FLW 22 "scan flops on clock $clock, which has no chain"
  }
}

# Order flops down one half and up the other, in bands of 5.4 um walked
# alternately west and east, so that each chain starts and ends near the north edge.
proc order_chain {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set ordered {}
  foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {down up} {
    set bands [dict create]
    foreach flop $side {
      dict lappend bands [expr {int([lindex $flop 2] / 5.4)}] $flop
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_order [lreverse $band_order]
    }
    set east 1
    foreach band $band_order {
      set members [lsort -real -index 1 [dict get $bands $band]]
      if {!$east} {
        set members [lreverse $members]
      }
      lappend ordered {*}$members
      set east [expr {!$east}]
    }
  }
  return $ordered
}

# Split a domain into vertical stripes of equal flop count
set chains {}
foreach {clock count} $plan {
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set size [expr {double([llength $flops]) / $count}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {int(round($stripe * $size))}]
    set last [expr {int(round(($stripe + 1) * $size)) - 1}]
    lappend chains [list $clock [order_chain [lrange $flops $first $last]]]
  }
}

# STITCHING
# SDFHx* has only QN, so every hop inverts; the tester accounts for the parity.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 23 "port $name is missing"
  }
  return $bterm
}

# Remove a net that nothing reads any more, with the tie cells and buffers
# that drove only it
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}

set report [open $out/reports/chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in [port_net "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set length 0.0
  set last_xy {}
  foreach flop $flops {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$last_xy ne ""} {
      set length [expr {$length + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    }
    set last_xy [list $x $y]
  }

  # The scan output leaves its tie cell for the last flop of the chain
  set scan_out [port_net "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_logic $old_net
  }
  puts $report [format "chain %2d %-9s %5d flops %9.1f um  first %s  last %s" $index $clock [llength $flops] $length \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
  incr index
}
close $report

# SCAN PORT BUFFERS
# The scan ports had no net to buffer in global placement. Each now gets a
# buffer beside its pin. A scan output's buffer drives the port alone, because
# the last flop of a chain may also feed logic.
proc pin_location {bterm} {
  set core [$::block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  return [list $x $y]
}
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [port_net "scan_in\[$index\]"]
  lassign [pin_location $scan_in] x y
  insert_buffer -net [[$scan_in getNet] getName] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name scan_in_${index}_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set scan_out [port_net "scan_out\[$index\]"]
  set buffer [odb::dbInst_create $block $port_master scan_out_${index}_buffer]
  set net [odb::dbNet_create $block scan_out_${index}_port]
  [$buffer findITerm A] connect [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[pin_location $scan_out]
  $buffer setPlacementStatus PLACED
}

write_stage chains
