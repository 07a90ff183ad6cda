source flow/setup.tcl
set ::clock_tree_built 1
load_stage_mode eco func

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out/reports/final_antennas.txt
report_hold_buffers $out/reports/final_cells.txt

# NAMES
# A net named like an instance makes the netlist unreadable to Yosys (run
# route-2), so such a database stops here.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  utl::error FLW 62 "[llength $clashes] nets are named like instances, first [lrange $clashes 0 4]"
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_stage final
write_def $out/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $out/final.v

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set ::parasitics_source spef
report_clock_tree $out/reports/final_clocks.txt
report_stage_timing final
