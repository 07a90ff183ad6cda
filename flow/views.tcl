set out $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $out/views
set_thread_count $::env(NUM_THREADS)
file mkdir $views

# LIBRARIES OF ONE CORNER
# One corner per session: with several loaded, the fast model takes the slow
# clock-to-output delays.
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
  foreach {group date} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

read_db $out/final.odb
read_spef $views/borneo_djr.spef

# CONSTRAINTS OF ONE MODE
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The model leaves the input drive to the integrator: with the SDC's driving
# cell it would count that cell's delay into every arc a second time.
set_drive 0 [all_inputs]

set name borneo_djr_${mode}_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib
report_checks -path_delay min_max -format end -group_path_count 3 > $views/$name.timing.txt
