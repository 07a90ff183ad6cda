source checks/common.tcl
set corner [check_corner]

read_db $::env(CHECK_DB)
read_corner_libraries $corner
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/capture.sdc

# SCAN ENABLE AS A TESTER INPUT
# Both test modes hold scan_en by case analysis, so its own paths are timed
# here: free, with the tester's budget, into every scan mux and clock gate.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max $::env(SCAN_ENABLE_MAX_PS) [get_ports scan_en]
set_input_delay {*}$scan_clock -min $::env(SCAN_ENABLE_MIN_PS) [get_ports scan_en]

# Every load pin of the scan enable tree, and the worst slack at each
set report [open $::env(CHECK_OUT)/$corner.tsv w]
puts $report "pin\tcell\tsetup_ps\thold_ps"
set endpoints 0
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  if {![get_property $pin is_register_clock] && [get_property $pin direction] eq "input"} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|ICG)} $cell]} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "%s\t%s\t%s\t%s" [get_full_name $pin] $cell $setup $hold]
    incr endpoints
  }
}
close $report
utl::info CHK 1 "$endpoints scan enable endpoints at $corner"
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 1 > $::env(CHECK_OUT)/$corner.setup.rpt
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 1 > $::env(CHECK_OUT)/$corner.hold.rpt
