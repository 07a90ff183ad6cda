source flow/setup.tcl
package require json

read_db $::env(ECO_START)
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
set report_folder $out/reports

# CONNECTIONS BEFORE
set masters [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

remove_fillers

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 71 "no master $name"
  }
  return $master
}

# The database keeps brackets of escaped Verilog names escaped
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 72 "no instance $name in the database"
  }
  return $inst
}

proc driven_net {inst_name pin} {
  set inst [find_inst $inst_name]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 73 "$inst_name/$pin drives no net"
  }
  return $net
}

# Net inside the block behind an input port, after its port buffer if it has one
proc port_signal {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 74 "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

set plan [json::json2dict [read [open $::env(ECO_PLAN)]]]
set added {}

# NEW REGISTERS
# Each new flop is the scan flop of its synthesized master, on the clock net,
# scan enable and chain of a register of its unit: it goes into the chain just
# ahead of that register, which keeps the chain in its clock domain.
set new_registers {}
if {[dict exists $plan registers]} {
  set new_registers [dict get $plan registers]
}
set register_index 0
foreach register $new_registers {
  set synth_master [dict get $register master]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $synth_master -> drive vt]} {
    utl::error FLW 712 "new register [dict get $register name] has master $synth_master"
  }
  set peer [find_inst [dict get $register clock_like]]
  foreach pin {CLK SE SI} {
    if {[[$peer findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 713 "[$peer getName]/$pin is not connected"
    }
  }
  set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] [dict get $register name]]
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  set chain_in [[$peer findITerm SI] getNet]
  [$inst findITerm SI] connect $chain_in
  set output [odb::dbNet_create $block eco3_register_${register_index}_qn]
  [$inst findITerm QN] connect $output
  [$peer findITerm SI] disconnect
  [$peer findITerm SI] connect $output
  lassign [$peer getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  incr register_index
}

# FUNCTIONAL PATCH
# Cells of the changed cones from the new netlist, joined to the old nets that
# the plan proved equal, then the registers moved over to them.
foreach cell [dict get $plan cells] {
  set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [dict get $cell name]]
  set net [odb::dbNet_create $block [dict get $cell net]]
  [$inst findITerm [dict get $cell output]] connect $net
  lappend added $inst
}
proc signal_net {signal} {
  switch [dict get $signal kind] {
    new {
      set net [$::block findNet [dict get $signal net]]
    }
    pin -
    register {
      set net [driven_net [dict get $signal inst] [dict get $signal pin]]
    }
    port {
      set net [[$::block findBTerm [dict get $signal name]] getNet]
    }
    default {
      utl::error FLW 75 "no constant is expected in the patch: $signal"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 76 "no net for $signal"
  }
  return $net
}
foreach cell [dict get $plan cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin signal} [dict get $cell inputs] {
    [$inst findITerm $pin] connect [signal_net $signal]
  }
}
set dead {}
set patched {}
foreach item [dict get $plan reconnect] {
  if {[dict exists $item port]} {
    utl::error FLW 77 "a changed output port is not expected: $item"
  }
  set inst [find_inst [dict get $item inst]]
  set iterm [$inst findITerm [dict get $item pin]]
  if {[$iterm getNet] ne "NULL"} {
    lappend dead [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [signal_net [dict get $item signal]]
  lappend patched $inst
}

# DEAD LOGIC
# Gates of the old cones that now drive nothing are removed, back to the
# first gate that still has a load.
set removed {}
while {[llength $dead] > 0} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# PLACEMENT OF THE PATCH
# Each cone cell starts halfway between the centre of its loads and the centre
# of the drivers of its inputs, so that a cell on a wide input net (a reset or
# a stream decode) stays by the register it feeds. Cells are placed from the
# registers backwards: one whose loads are not placed yet waits for them.
proc placed_centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set waiting {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend waiting $inst
  }
}
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set loads {}
    set drivers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend loads $neighbour
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend drivers $neighbour
        }
      }
    }
    if {[llength $loads] == 0} {
      lappend still $inst
      continue
    }
    lassign [placed_centre $loads] x y
    if {[llength $drivers] > 0} {
      lassign [placed_centre $drivers] driver_x driver_y
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    utl::error FLW 79 "[llength $still] cells have no placed load, first [[lindex $still 0] getName]"
  }
  set waiting $still
}

# Every cell of the release is locked, so that only the patch moves
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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

# ROUTES OF CHANGED NETS
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}

# REPORT
set file [open $report_folder/eco_edit.txt w]
puts $file "cells added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file "  [$inst getName] [[$inst getMaster] getName] at [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]"
}
puts $file "registers added [llength $new_registers]"
foreach register $new_registers {
  puts $file "  [dict get $register name] on the clock and chain of [dict get $register clock_like]"
}
puts $file "cells removed [llength $removed]"
foreach line $removed {
  puts $file "  $line"
}
puts $file "registers patched [llength $patched]"
foreach inst $patched {
  puts $file "  [$inst getName]"
}
puts $file "nets to route [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $file "  $name"
}
close $file
utl::info FLW 710 "[llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets to route"

write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
