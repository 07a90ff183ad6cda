source checks/common.tcl
set corner [check_corner]
read_mode_timing func $corner

# FIRST STAGES OF THE FIFO POINTER SYNCHRONIZERS
# Each Gray pointer bit must settle within the shorter of its two clocks'
# periods. The bound that the constraints give its path, and the path's delay
# from the launching clock pin, are read from the timer's own report.
set pins [get_pins {u_ingress_fifo_?.g_rd_gray_sync*stage1_q_reg/D u_ingress_fifo_?.g_wr_gray_sync*stage1_q_reg/D}]
set report [open $::env(CHECK_OUT)/bounds.tsv w]
puts $report "pin\tlaunch_clock\tcapture_clock\tlaunch_period_ps\tcapture_period_ps\tarrival_ps\tbound_ps\tslack_ps"
foreach pin $pins {
  set name [get_full_name $pin]
  report_checks -to $pin -path_delay max -format full -digits 1 > $::env(CHECK_OUT)/path.txt
  set file [open $::env(CHECK_OUT)/path.txt]
  set text [read $file]
  close $file
  if {![regexp {clocked by (\S+)\)\s*\nEndpoint:[^\n]*\n[^\n]*clocked by (\S+)\)} $text -> launch capture]
      || ![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay\n} $text -> bound]
      || ![regexp {\n\s+(-?[0-9.]+)\s+data arrival time\n} $text -> arrival]
      || ![regexp {\n\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    puts $report "$name\tunparsed report"
    continue
  }
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $launch $capture \
    [get_property [get_clocks $launch] period] [get_property [get_clocks $capture] period] $arrival $bound $slack]
}
close $report
