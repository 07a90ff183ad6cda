set out $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
suppress_message STA 1212
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports

# Liberty at the slow corner, every threshold flavour, and the macros' typical views
proc read_libraries {} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Flavours and sizes that repair may use: no SLVT before the clock tree
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* *_ASAP7_75t_SL}
}

# Functional constraints with the mode pins left free, so that scan_en and
# test_mode are buffered like any other input and shift paths see repair.
# Sign-off holds them by case analysis in each mode.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# Wire parasitics before routing
proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  read_db $::env(FLOW_OUT)/$name.odb
  read_libraries
}

proc write_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb.tmp
  file rename -force $::env(FLOW_OUT)/$name.odb.tmp $::env(FLOW_OUT)/$name.odb
}
