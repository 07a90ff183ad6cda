source checks/common.tcl
set run $::env(CHECK_RUN)
set corner [check_corner]
set out $::env(CHECK_OUT)

read_db $::env(CHECK_DB)
read_corner_libraries $corner
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Pins and ports that can carry activity, to judge the annotation
set pins [llength [get_ports *]]
foreach inst [get_cells *] {
  incr pins [llength [get_pins -of_objects $inst]]
}
set count [open $out/$run.pins.txt w]
puts $count $pins
close $count

read_saif -scope power_top/bench/dut/gates $out/$run.saif
report_power -digits 6 -format json > $out/$run.power.json

set detail [open $out/$run.detail.txt w]
puts $detail "corner $corner"

proc is_sram {inst} {
  return [expr {[get_property $inst is_macro] || [get_property $inst is_memory]}]
}

# NET ANNOTATION
# A net counts when it has a load. The clock ports and their first buffers take
# their activity from the clock definition, which counts as annotated.

# get_nets takes no port, so output ports are looked up in the database, whose
# names keep the escapes of bus bits.
set output_nets [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] eq "SIGNAL"} {
    dict set output_nets [string map {\\ ""} [[$bterm getNet] getName]] 1
  }
}

# read_saif leaves out the nets driven by SRAM read data pins, so those are
# counted apart.
set nets 0
set loaded 0
set annotated 0
set from_macros 0
foreach net [get_nets *] {
  incr nets
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr loads [dict exists $output_nets [get_full_name $net]]
  if {$loads == 0} {
    continue
  }
  incr loaded
  set origins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend origins [lindex [get_property $pin activity] 2]
  }
  if {"saif" in $origins || "clock" in $origins} {
    incr annotated
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[is_sram [get_cells -of_objects $driver]]} {
      incr from_macros
      break
    }
  }
}
puts $detail "nets $nets loaded $loaded annotated $annotated unannotated_from_macros $from_macros"

# CELLS BY POWER GROUP
# report_power puts a cell in Macro, Pad, Clock, Sequential or Combinational, in
# that order, and Clock takes every cell whose outputs are all in the clock
# network. A cell without outputs (taps, fillers, decaps) therefore lands in Clock.
proc power_group {inst registers} {
  if {[is_sram $inst]} {
    return Macro
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {output tristate bidirect} && ![sta::is_clock $pin]} {
      if {[dict exists $registers [get_full_name $inst]]} {
        return Sequential
      }
      return Combinational
    }
  }
  return Clock
}

proc cell_kind {inst master} {
  if {[is_sram $inst]} {
    return sram
  }
  switch -regexp -- $master {
    {^(TAPCELL|FILLER|DECAP)} { return physical }
    {^ICG} { return clock_gate }
    {^(SDF|DFF|ASYNC_DFF)} { return flip_flop }
    {^(DHL|DLL)} { return latch }
    {^TIE} { return tie }
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    switch -glob -- [get_full_name $inst] {
      hold* { return hold_buffer }
      clkload* { return dummy_load }
    }
    return buffer
  }
  return logic
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set scene [sta::cmd_scene]
set groups [dict create]
set clock_gates {}
foreach inst [get_cells *] {
  set kind [cell_kind $inst [get_property $inst ref_name]]
  if {$kind eq "clock_gate"} {
    lappend clock_gates $inst
  }
  set key [list [power_group $inst $registers] $kind]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  if {![dict exists $groups $key]} {
    dict set groups $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $groups $key] cells sum_internal sum_switching sum_leakage
  dict set groups $key [list [incr cells] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}
dict for {key sums} $groups {
  puts $detail [format "cells %s %s %d %.6e %.6e %.6e" {*}$key {*}$sums]
}

# CLOCK BRANCHES
# Walk each functional clock from its port through the cells of the clock
# network. The root gates u_clock_reset.u_gate_<name> start branch clk_<name>,
# and the rest of the core tree is the always-on branch clk_aon.
set branch_of [dict create]
set visited [dict create]
foreach clock {clk_core rx_clk_a rx_clk_b pclk} {
  set label [expr {$clock eq "clk_core" ? "clk_aon" : $clock}]
  set root [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  set queue [list [list $root $label]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net label
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {![sta::is_clock $load]} {
        continue
      }
      set inst [get_cells -of_objects $load]
      set name [get_full_name $inst]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set next $label
      if {[get_property $inst is_clock_gate]} {
        dict set branch_of $name $label
        if {[regexp {^u_clock_reset\.u_gate_([a-z]+)\.} $name -> branch]} {
          set next clk_$branch
        }
      }
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[sta::is_clock $pin] && $net ni {"" NULL}} {
          lappend queue [list $net $next]
        }
      }
    }
  }
}

# CLOCK GATES
# One line per gate with its branch, the unit of its first register and the
# activity of its clock, output and enable pins
foreach inst $clock_gates {
  set name [get_full_name $inst]
  set role [expr {[string match u_clock_reset.u_gate_* $name] ? "root" : "enable"}]
  set branch [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "none"}]
  set activity [dict create]
  set unit none
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    dict set activity $port [get_property $pin activity]
    if {$port ne "GCLK" || $unit ne "none"} {
      continue
    }
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set sink_name [get_full_name [get_cells -of_objects $sink]]
      if {[dict exists $registers $sink_name]} {
        set unit [expr {[string first . $sink_name] < 0 ? "top" : [lindex [split $sink_name .] 0]}]
        break
      }
    }
  }
  foreach port {CLK GCLK ENA} {
    if {![dict exists $activity $port]} {
      error "clock gate $name has no $port pin"
    }
  }
  set clock_density [lindex [dict get $activity CLK] 0]
  set gated_density [lindex [dict get $activity GCLK] 0]
  set gated_origin [lindex [dict get $activity GCLK] 2]
  set enable_duty [lindex [dict get $activity ENA] 1]
  puts $detail [format "gate %s %s %s %s %s %.6e %.6e %s %.4f" $name [get_property $inst ref_name] \
    $role $branch $unit $clock_density $gated_density $gated_origin $enable_duty]
}
puts $detail end
close $detail
