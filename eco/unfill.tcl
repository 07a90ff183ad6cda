# ECO 2 start: release 1.2's final database without its fill, so that the
# hold buffers find room in the rows.
source flow/setup.tcl
read_db $::env(ECO_START)
remove_fillers
write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
