source checks/common.tcl

read_db $::env(CHECK_DB)
read_corner_libraries SS

# NETLIST
# Physical cells carry no logic and have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_OUT)/netlist.v

# FUNCTIONAL CLOCK OF EACH FLOP
read_sdc constraints/func.sdc
set domains [open $::env(CHECK_OUT)/domains.tsv w]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins -of_objects $inst -filter "name == CLK"] clocks] {get_name $clock}]
  puts $domains "[get_full_name $inst]\t[join [lsort $clocks] ,]"
}
close $domains
