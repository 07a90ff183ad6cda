# Capture hold repair: the release's ECO session (flow/eco.tcl) in capture
# mode, with two changes made from outside the script.
#
# Parasitics: flow/eco.tcl extracts in the session that repairs, and the
# extraction rewrites the routed wires in its own segment order. The database
# written after it kept a fifth of its wire segments, and detailed routing it
# gave 2.5 million markers in the first pass. Here extraction is replaced by
# the SPEF of a timing-only session, which the script then reads as its own.
#
# Delay cells: the session sees only capture, whose setup has most of 10 ns,
# so hold repair took the longest delay cell, HB4xp67 (about 110 ps at SS),
# twice on one FIFO word path and left func setup at -30.9 ps. Only the cells
# in ECO2_HOLD_CELLS are freed for the repair here.
proc define_process_corner {args} {}
proc extract_parasitics {args} {}
rename write_spef release_write_spef
proc write_spef {file} {
  file copy -force $::env(ECO_SPEF) $file
}
rename unset_dont_use release_unset_dont_use
proc unset_dont_use {cells} {
  release_unset_dont_use [get_lib_cells $::env(ECO2_HOLD_CELLS)]
}
source flow/eco.tcl
