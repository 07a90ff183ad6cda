# Cells and nets that the ECO 2 repair changed, against its start. The report
# has the form of ECO 1's edit report, so that eco/bounds.tcl reads it.
source flow/setup.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [[$start_db getChip] getBlock]

# CELLS
# Fill is taken out and placed again, so it is no change.
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set added {}
foreach inst [$block getInsts] {
  if {![is_fill $inst] && [$start findInst [$inst getName]] eq "NULL"} {
    lappend added $inst
  }
}
set removed {}
set resized {}
foreach inst [$start getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set now [$block findInst [$inst getName]]
  if {$now eq "NULL"} {
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
  } elseif {[[$now getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend resized "[$inst getName] [[$inst getMaster] getName] -> [[$now getMaster] getName]"
  }
}

# NETS TO ROUTE
# The repair destroys the wires of every net whose pins changed, and new nets
# have none yet.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set old [$start findNet [$net getName]]
  if {$old eq "NULL" || [$old getWire] ne "NULL"} {
    lappend rerouted [$net getName]
  }
}

set file [open $::env(ECO_EDIT_REPORT) w]
puts $file "cells added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file "  [$inst getName] [[$inst getMaster] getName] at [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]"
}
puts $file "cells removed [llength $removed]"
foreach line $removed {
  puts $file "  $line"
}
puts $file "cells resized [llength $resized]"
foreach line $resized {
  puts $file "  $line"
}
puts $file "nets to route [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $file "  $name"
}
close $file
utl::info FLW 740 "[llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $rerouted] nets to route"
