source checks/common.tcl

read_db $::env(CHECK_DB)

# COUNT BY FLAVOUR
set counts [dict create R 0 L 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend other [$master getName]
  }
}
if {[llength $other] > 0} {
  error "cells of no known flavour: [lsort -unique $other]"
}

set report [open $::env(CHECK_OUT)/counts.tsv w]
dict for {flavour count} $counts {
  puts $report "$flavour\t$count"
}
close $report
