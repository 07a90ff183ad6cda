source checks/common.tcl
source flow/clock_arrival.tcl
set corner [check_corner]
set mode $::env(CHECK_MODE)
if {$mode ni {func shift capture}} {
  error "unknown mode $mode"
}

read_db $::env(CHECK_DB)
read_corner_libraries $corner
read_parasitics

# One mode after the tree, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(CHECK_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

# Skew and insertion are tree figures, so they are taken without the OCV
# derates, which the timing budget counts on their own line.
unset_timing_derate

# SINKS
# Register clock pins, and every macro input that a clock reaches in case a
# macro view has no register. Macro clock pins are taken even when no clock
# reaches them, so that a mode which leaves one unclocked fails. Clock gates
# are part of the tree.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell]} {
    dict set sinks [get_full_name $pin] [list $pin [expr {[[[ord::get_db] findMaster $cell] isBlock] ? "macro" : "register"}]]
  }
}
foreach inst [get_cells *] {
  if {[[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]] > 0} {
        dict set sinks [get_full_name $pin] [list $pin macro]
      }
    }
  }
}

# ARRIVALS
# Rising edges only: every register and macro takes the rising clock edge.
set arrivals [dict create]
set unclocked {}
foreach sink [dict values $sinks] {
  lassign $sink pin kind
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] {$clocks}"
    continue
  }
  if {[catch {clock_arrival $pin} arrival]} {
    lappend unclocked "[get_full_name $pin] {$clocks}: $arrival"
    continue
  }
  dict lappend arrivals [lindex $clocks 0] [list $arrival [get_full_name $pin] $kind]
}

# Insertion counts from the clock port. The arrival at the port's first load
# (the driving cell of the constraints and the pin's own short wire) is
# reported apart and taken off.
set report [open $::env(CHECK_OUT)/$mode.$corner.tsv w]
puts $report "mode\tcorner\tdomain\tsinks\tmacro_sinks\tmin_ps\tmax_ps\tmin_pin\tmax_pin\tport_ps"
foreach domain [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
  set macro_count [llength [lsearch -all -index 2 $sorted macro]]
  lassign [lindex $sorted 0] min_arrival min_pin
  lassign [lindex $sorted end] max_arrival max_pin
  set port [get_property [get_clocks $domain] sources]
  if {[llength $port] != 1} {
    error "clock $domain has [llength $port] sources, expected its port"
  }
  set port_arrival ""
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port [get_full_name $port] has no net"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [get_pins [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
    set value [clock_arrival $load]
    if {$port_arrival eq "" || $value < $port_arrival} {
      set port_arrival $value
    }
  }
  if {$port_arrival eq ""} {
    error "clock port [get_full_name $port] drives no cell"
  }
  puts $report [format "%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%s\t%s\t%.1f" $mode $corner $domain [llength $sorted] $macro_count \
    $min_arrival $max_arrival $min_pin $max_pin $port_arrival]
}
foreach entry $unclocked {
  puts $report "$mode\t$corner\tunclocked\t$entry"
}

# Every sink taken, clocked or not
set macro_total [llength [lsearch -all -index 1 [dict values $sinks] macro]]
puts $report "$mode\t$corner\tall\t[dict size $sinks]\t$macro_total"
close $report
