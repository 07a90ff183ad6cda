source checks/common.tcl
set corner [check_corner]
set mode $::env(CHECK_MODE)

read_db $::env(CHECK_DB)
read_corner_libraries $corner
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# HOLD BUFFERS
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

# Per buffer: its own early delay, the hold buffer that its output alone
# feeds, if any, and the hold slack through its output in this mode and corner
set report [open $::env(CHECK_OUT)/$mode.$corner.tsv w]
puts $report "buffer\tmaster\tarea_um2\tdelay_ps\tnext\tslack_ps"
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  set delay [expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2.0}]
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
  set slack [get_property [get_pins $name/Y] slack_min]
  puts $report [format "%s\t%s\t%.4f\t%.2f\t%s\t%s" $name [$master getName] $area $delay $next $slack]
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
