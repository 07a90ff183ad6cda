source flow/setup.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_libraries
read_verilog $out/synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Instances of one macro master, in name order (bank or macro index)
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# AREAS
# Reported against the fixed core below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set banks [macros_of fakeram_256x128]
set row_stores [macros_of fakeram_256x64]
set descriptors [macros_of fakeram7_64x28]
if {[llength $banks] != 8 || [llength $row_stores] != 2 || [llength $descriptors] != 2} {
  utl::error FLW 1 "expected 8 banks, 2 row stores and 2 descriptor macros, found [llength $banks], [llength $row_stores], [llength $descriptors]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set store_master [[lindex $row_stores 0] getMaster]
set store_width [microns [$store_master getWidth]]
set store_height [microns [$store_master getHeight]]
set desc_master [[lindex $descriptors 0] getMaster]
set desc_width [microns [$desc_master getWidth]]
set desc_height [microns [$desc_master getHeight]]

set halo $::env(MACRO_HALO)
# Stacked macros stand apart by this gap, a whole number of M4 tracks (0.048 um).
# Abutted, the upper macro's lowest pin lay 0.048 um above the lower macro's
# obstruction, and the router left an M4 spacing marker at each such pin.
set stack_gap $::env(MACRO_STACK_GAP)
if {abs($stack_gap / 0.048 - round($stack_gap / 0.048)) > 1e-6} {
  utl::error FLW 5 "macro stack gap $stack_gap um is not a whole number of M4 tracks"
}
set channel $::env(BANK_CHANNEL)
set min_row $::env(MIN_ROW_LENGTH)
set pair_width [expr {2 * $bank_width + $channel}]
set bank_row_length [expr {4 * $pair_width}]

# OUTLINE
# The die is a fixed figure of the specification (251.10 x 167.40 um, the frozen
# netlist at 54% of the core), so that no flow change can move it. The core sits
# one margin inside, on whole rows (0.27 um) and sites (0.054 um).
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set row_height 0.27
set site_width 0.054
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {figure step} [list $core_width $site_width $core_height $row_height] {
  if {abs($figure / $step - round($figure / $step)) > 1e-6} {
    utl::error FLW 2 "core figure $figure um is not a whole number of $step um steps"
  }
}

# The gap between bank row and row store must hold full rows
set min_core_width [expr {$bank_row_length + $store_width + $min_row + 2 * $halo}]
if {$core_width < $min_core_width} {
  utl::error FLW 3 "core is [format %.2f $core_width] um wide, the macros and rows beside the row store need [format %.2f $min_core_width] um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# MACROS
# Every macro pin lies on the west edge of its macro (the east edge when the
# macro is mirrored) on M4. Macro origins are a multiple of 0.048 um in y, so
# that each pin lies on an M4 track, and the pin's west end is a multiple of
# 0.144 um in x, so that an M3 track (0.009 um) and an M5 track (0.012 um)
# cross it. Off that grid the router reached some pins only by short M4 jogs,
# and left spacing markers beside them.
set pin_grid 0.144
proc pin_offset {inst orient} {
  # x of the pin's west end from the macro's west edge
  set master [$inst getMaster]
  set pin_width 0.0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_width [expr {max($pin_width, [microns [$box xMax]] - [microns [$box xMin]])}]
      }
    }
  }
  if {$orient eq "MY"} {
    return [expr {[microns [$master getWidth]] - $pin_width}]
  }
  return 0.0
}
# Smallest x at or east of x (or at or west of it, with down) whose pin end is on the grid
proc snap_macro_x {inst orient x {direction up}} {
  set pin [expr {$x + [pin_offset $inst $orient]}]
  set steps [expr {$pin / $::pin_grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round(($steps * $::pin_grid - [pin_offset $inst $orient]) * 1000) / 1000.0}]
}

# Reorder banks stand in one row on the south edge from the west edge, in pairs
# that face each other across a pin channel. Pins are on the macro's west edge,
# so the west bank of a pair is mirrored. Each bank stands at or east of its
# planned place and of its west neighbour.
set index 0
set next_x $core_lx
foreach bank $banks {
  set pair_x [expr {$core_lx + ($index / 2) * $pair_width}]
  if {$index % 2 == 0} {
    set orient MY
    set x [expr {max($pair_x, $next_x)}]
  } else {
    set orient R0
    set x [expr {max($pair_x + $bank_width + $channel, $next_x + $channel)}]
  }
  set x [snap_macro_x $bank $orient $x]
  place_macro -macro_name [$bank getName] -location [list $x $core_ly] -orientation $orient
  set next_x [expr {$x + $bank_width}]
  incr index
}
if {$next_x > $core_ux - $store_width - $min_row - 2 * $halo} {
  utl::error FLW 4 "bank row ends at [format %.3f $next_x] um, too near the row store"
}

# Row stores stacked in the south-east corner, pins facing west
set store_x [snap_macro_x [lindex $row_stores 0] R0 [expr {$core_ux - $store_width}] down]
set store_y $core_ly
foreach store $row_stores {
  place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0
  set store_y [expr {$store_y + $store_height + $stack_gap}]
}

# Descriptor macros stacked on the bank nearest the core centre, one stack gap
# above its top edge, which the halo keeps free of rows, and pins on the
# channel side
set centre [expr {($core_lx + $core_ux) / 2}]
set nearest ""
foreach bank $banks {
  set box [$bank getBBox]
  set distance [expr {abs(([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $centre)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $bank
    set nearest_distance $distance
  }
}
set box [$nearest getBBox]
set desc_orient [$nearest getOrient]
if {$desc_orient eq "MY"} {
  set desc_x [snap_macro_x [lindex $descriptors 0] MY [expr {[microns [$box xMax]] - $desc_width}] down]
} else {
  set desc_x [snap_macro_x [lindex $descriptors 0] R0 [microns [$box xMin]] up]
}
set desc_y [expr {[microns [$box yMax]] + $stack_gap}]
foreach desc $descriptors {
  place_macro -macro_name [$desc getName] -location [list $desc_x $desc_y] -orientation $desc_orient
  set desc_y [expr {$desc_y + $desc_height + $stack_gap}]
}

foreach inst [concat $banks $row_stores $descriptors] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The halo cuts the rows around each macro; taps also close every row end.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Sides follow the port table; clk_core and rst_core_n sit at the middle of the north edge.
set bank_top [expr {$core_ly + $bank_height + $halo}]
set strip [expr {$core_uy - $bank_top}]
set split [expr {$bank_top + $strip / 2}]
set middle [expr {$die_width / 2}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -region left:[format %.3f-%.3f $split $core_uy] -group -order \
  -pin_names [ports {rx_clk_a rx_rst_a_n s_axis_a_*}]
set_io_pin_constraint -region left:[format %.3f-%.3f $bank_top $split] -group -order \
  -pin_names [ports {rx_clk_b rx_rst_b_n s_axis_b_*}]
set_io_pin_constraint -region right:[format %.3f-%.3f $split $core_uy] -group -order \
  -pin_names [ports {m_pkt_*}]
set_io_pin_constraint -region right:[format %.3f-%.3f $bank_top $split] -group -order \
  -pin_names [ports {s_coef_* m_coef_*}]
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$die_width * 0.08}] [expr {$die_width * 0.38}]] -group -order \
  -pin_names [ports {pclk presetn apb_*}]
set ptp [lsort -dictionary [ports ptp_time_ns*]]
set half [expr {[llength $ptp] / 2}]
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$die_width * 0.39}] [expr {$middle - 2}]] -group -order \
  -pin_names [lrange $ptp 0 [expr {$half - 1}]]
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$middle + 2}] [expr {$die_width * 0.61}]] -group -order \
  -pin_names [lrange $ptp $half end]
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$die_width * 0.62}] [expr {$die_width * 0.92}]] -group -order \
  -pin_names [ports {scan_clk test_mode scan_en scan_in* scan_out*}]

# Root clock and reset on M5 tracks at the middle of the north edge
set track_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_core -layer M5 -location [list [expr {$track_x - 0.48}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$track_x + 0.48}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TIE CELLS
# One tie cell per unit comes from synthesis; each load gets its own.
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# REPORT
set report [open $out/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $banks $row_stores $descriptors] {
  set box [$inst getBBox]
  puts $report [format "%-60s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_stage floorplan
