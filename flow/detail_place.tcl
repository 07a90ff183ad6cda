source flow/setup.tcl
load_stage chains
read_flow_constraints
set_wire_parasitics
set_flow_dont_use

# ELECTRICAL REPAIR
# The scan nets are new since global placement.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Placement buffers by load alone, so the failing paths are sized and
# buffered by slack here, in RVT and LVT.
estimate_parasitics -placement
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
# Buffers from placement and repair join the supply nets here.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 30 "$unconnected supply pins are on no net"
}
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
