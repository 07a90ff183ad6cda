source flow/setup.tcl
read_db $::env(ECO_INPUT)
read_libraries

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(ECO_DRC) \
  -verbose 1

set markers 0
set drc [open $::env(ECO_DRC)]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
utl::info FLW 61 "router violations $markers"

write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
