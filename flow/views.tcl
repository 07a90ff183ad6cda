set out $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $out/views
set_thread_count $::env(NUM_THREADS)
file mkdir $views

# LIBRARIES OF ONE CORNER
# One corner per session: with several loaded, the fast model takes the slow
# clock-to-output delays. The clock gates' arcs are mended in a copy, or in
# shift (scan_en held at 1) every register behind a gate drops out of the model.
source flow/clock_gate_liberty.tcl
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
  foreach {group date} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty [clock_gate_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib $out/view_liberty/${mode}_$corner]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

read_db $out/final.odb
read_spef $views/borneo_djr.spef

# CONSTRAINTS OF ONE MODE, WITHOUT THE DRIVING CELL
# The model leaves the input drive to the integrator: with the SDC's driving
# cell it would count that cell's delay into every arc, the clock port's too,
# and the top would then read the block's clock-to-output late and its hold
# early. set_drive 0 after set_driving_cell does not take the cell off in
# OpenSTA, so the model is written from a run-time copy of the SDC without
# the set_driving_cell commands.
set sdc_in [open constraints/$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      utl::error FLW 41 "set_driving_cell continues on the next line in constraints/$mode.sdc"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  utl::warn FLW 42 "constraints/$mode.sdc has no set_driving_cell"
}
file mkdir $out/view_sdc
set sdc_copy $out/view_sdc/${mode}_[string tolower $corner].sdc
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out [join $kept "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# An input with a driving cell has a slew of its own at the port: every input
# must have none, or the model is not written.
set driven {}
foreach port [all_inputs] {
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    if {[get_property $port $property] != 0} {
      lappend driven [get_full_name $port]
      break
    }
  }
}
if {[llength $driven] > 0} {
  utl::error FLW 43 "[llength $driven] inputs have a driving cell, first [lrange $driven 0 4]: the model would count it into its arcs"
}

set name borneo_djr_${mode}_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib
report_checks -path_delay min_max -format end -group_path_count 3 > $views/$name.timing.txt
