source flow/setup.tcl
load_stage chains
read_flow_constraints
set_wire_parasitics
set_flow_dont_use

# ELECTRICAL REPAIR
# The scan nets are new since global placement.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
# Functional mode as sign-off reads it: slow corner, wire parasitics from
# placement, ideal clocks
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set report $out/reports/detail_place_timing.txt
file delete -force $report
foreach command {
  report_design_area
  report_tns
  report_wns
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout}
} {
  tee -file $report -append -quiet $command
}

write_stage detail_place
write_def $out/detail_place.def
