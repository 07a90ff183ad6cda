source checks/common.tcl

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Areas of one database, standard cells, macros, and macros with their halos
# as one union clipped to the core
proc measure {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {int(round($::env(CHECK_HALO) * $::dbu))}]

  set cell_area 0.0
  set macro_area 0.0
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      lappend boxes [list \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    } elseif {![is_physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Union of the halo boxes on the grid of their own edges
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set width [microns [expr {[lindex $xs [expr {$i + 1}]] - $x}]]
          set height [microns [expr {[lindex $ys [expr {$j + 1}]] - $y}]]
          set blocked [expr {$blocked + $width * $height}]
          break
        }
      }
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  odb::dbDatabase_destroy $db
  return [list $core_area $cell_area $macro_area $blocked]
}

set report [open $::env(CHECK_OUT)/areas.tsv w]
puts $report "stage\tcore_um2\tcell_um2\tmacro_um2\tmacro_halo_um2"
foreach {stage path} [list floorplan $::env(CHECK_FLOORPLAN) final $::env(CHECK_DB)] {
  puts $report [join [concat $stage [lmap value [measure $path] {format %.3f $value}]] "\t"]
}
close $report
