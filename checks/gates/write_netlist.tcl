source checks/common.tcl

read_db $::env(CHECK_DB)

# Physical cells carry no logic and have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_OUT)/netlist.v
