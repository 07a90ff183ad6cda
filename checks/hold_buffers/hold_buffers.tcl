source checks/common.tcl
set corner [check_corner]
set mode $::env(CHECK_MODE)

read_mode_timing $mode $corner

# CLOCKED REGISTERS
# A register whose clock pin sees no rising edge is left out of every path in
# this mode, and the figures below would be incomplete without a sign of it.
set registers [llength [all_registers -clock_pins]]
set unclocked [unclocked_register_pins]
set clocked_file [open $::env(CHECK_OUT)/$mode.$corner.clocks.txt w]
puts $clocked_file "registers $registers without_rising_clock [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  puts $clocked_file $pin
}
close $clocked_file

# DELAY CELLS
# Hold repair names its instances hold<N>, and each must be a buffer.
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      error "[$inst getName] is a [$master getName], not a buffer"
    }
    lappend buffers $inst
  }
}

# Per cell: its early delay, the delay cell that its output alone feeds, if
# any, the worst hold slack through its output and the slack left without it.
# The delay is the early arrival at the output less that at the input, for the
# transition of the worst slack, so the derate and the input wire's slew count.
# Without the cell its loads would hang on its input net: that wire and the
# driver's new load are not timed, so the slack without it is an estimate.
proc is_timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

set report [open $::env(CHECK_OUT)/$mode.$corner.tsv w]
puts $report "buffer\tmaster\tarea_um2\tdelay_ps\tnext\tslack_ps\tslack_without_ps"
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]

  set next -
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    set load_name [[[lindex $loads 0] getInst] getName]
    if {[regexp {^hold[0-9]+$} $load_name]} {
      set next $load_name
    }
  }

  set slack INF
  set without INF
  set delay 0.0
  foreach edge {rise fall} {
    set edge_slack [get_property $output slack_min_$edge]
    if {![is_timed $edge_slack]} {
      continue
    }
    set edge_delay [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
    if {$slack eq "INF" || $edge_slack < $slack} {
      set slack $edge_slack
      set delay $edge_delay
    }
    if {$without eq "INF" || $edge_slack - $edge_delay < $without} {
      set without [expr {$edge_slack - $edge_delay}]
    }
  }
  if {$slack eq "INF"} {
    # no timed path through the cell in this mode: its arc delay alone
    set arc [get_timing_edges -from $input -to $output]
    set delay [expr {([get_property $arc delay_min_rise] + [get_property $arc delay_min_fall]) / 2.0}]
    puts $report [format "%s\t%s\t%.4f\t%.2f\t%s\tINF\tINF" $name [$master getName] $area $delay $next]
  } else {
    puts $report [format "%s\t%s\t%.4f\t%.2f\t%s\t%.2f\t%.2f" $name [$master getName] $area $delay $next $slack $without]
  }
}
close $report

# Standard-cell area for the share
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_physical_only $master]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set area_file [open $::env(CHECK_OUT)/cell_area.txt w]
puts $area_file [format %.3f [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]]
close $area_file
