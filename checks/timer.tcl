source flow/clock_gate_liberty.tcl

# Kit Liberty of one corner, every threshold flavour, the clock gates' arcs
# mended in a copy so that an open gate passes the rising edge
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty [clock_gate_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib $::env(CHECK_OUT)/liberty]
  }

  # The SRAMs have a typical view only, which stands in at every corner.
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Register clock pins that see no rising clock edge, by full name. Such a
# register drops out of every path, so a session that counts slack must know.
proc unclocked_register_pins {} {
  sta::worst_slack_cmd max
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set rising 0
    while {[$paths has_next]} {
      if {[string match "*clock prop*" [[$paths next] tag]]} {
        set rising 1
        break
      }
    }
    $paths finish
    if {!$rising} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}
