source checks/common.tcl

read_db $::env(CHECK_DB)

# A database without routed wires would extract to nothing.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$::env(CHECK_DB) has no routed nets to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "extracted $routed routed nets to $::env(CHECK_SPEF)"
