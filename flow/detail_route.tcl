source flow/setup.tcl
load_stage global_route_shift

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $out/reports/detail_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# DRC COUNT
set markers 0
set drc [open $out/reports/detail_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
set report [open $out/reports/detail_route_drc_count.txt w]
puts $report "router violations $markers"
close $report

write_stage detail_route
