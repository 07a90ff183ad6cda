suppress_message STA 1212
suppress_message ORD 30
set_thread_count $::env(CHECK_THREADS)

# Kit Liberty of one corner, every threshold flavour
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, which stands in at every corner.
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
  }
}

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
