source checks/common.tcl
set run $::env(CHECK_RUN)

read_db $::env(CHECK_DB)
read_corner_libraries TT
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Pins and ports that can carry activity, to judge the annotation
set pins [llength [get_ports *]]
foreach inst [get_cells *] {
  incr pins [llength [get_pins -of_objects $inst]]
}
set count [open $::env(CHECK_OUT)/$run.pins.txt w]
puts $count $pins
close $count

read_saif -scope power_top/bench/dut/gates $::env(CHECK_OUT)/$run.saif
report_power -digits 6 -format json > $::env(CHECK_OUT)/$run.power.json
