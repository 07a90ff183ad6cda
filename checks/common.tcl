suppress_message STA 1212
suppress_message ORD 30
set_thread_count $::env(CHECK_THREADS)

source checks/timer.tcl

# Extracted or given SPEF, else the placement estimate when asked for
proc read_parasitics {} {
  if {$::env(CHECK_PARASITICS) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(CHECK_SPEF)
  }
}

proc check_corner {} {
  set corner $::env(CHECK_CORNER)
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  return $corner
}

# Standard cells are every instance but macros and physical-only cells.
proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# The database at one corner in one mode, timed with its own constraints and
# propagated clocks
proc read_mode_timing {mode corner} {
  read_db $::env(CHECK_DB)
  read_corner_libraries $corner
  read_parasitics
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd min
}
