source checks/timer.tcl
set mode $::env(CHECK_MODE)
set views $::env(CHECK_VIEWS)

# HAND-OFF NETLIST AND PARASITICS
# Typical corner only: which ports reach a register does not change with the
# corner. Taps and fill have no Liberty and stay black boxes.
read_corner_libraries TT
read_verilog $views/borneo_djr.v
link_design borneo_djr
read_spef $views/borneo_djr.spef
set ::clock_tree_built 1
read_sdc $views/$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# CLOCKED REGISTERS
# A register without a rising clock edge here would hide its ports, so the
# count goes into the table and the judgement fails on it.
set registers [llength [all_registers -clock_pins]]
set unclocked [llength [unclocked_register_pins]]

# PORTS THAT REGISTERS LAUNCH OR CAPTURE
# An input counts when a path from it ends at a register's or a macro's timing
# check, an output when a path to it starts at a register's or a macro's clock
# pin. Paths from an input straight to an output count for neither.
set report [open $::env(CHECK_OUT)/ports.$mode.tsv w]
puts $report "# registers $registers without_rising_clock $unclocked"
puts $report "port\tdirection\tregister\tpaths"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[sta::is_clock [sta::find_pin $name]]} {
    puts $report "$name\t$direction\tclock\t0"
    continue
  }
  set counted 0
  if {$direction eq "input"} {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_check]} {
        incr counted
      }
    }
  } else {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000 \
                   -unique_paths_to_endpoint] {
      if {[$end is_output_delay] && ![[get_property $end startpoint] is_top_level_port]} {
        incr counted
      }
    }
  }
  puts $report "$name\t$direction\t[expr {$counted > 0 ? "yes" : "no"}]\t$counted"
}
puts $report "# end"
close $report
