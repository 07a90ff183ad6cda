source flow/setup.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# PORT SIDES
set sides {
  s_axis_a_*    west
  s_axis_b_*    west
  rx_clk_a      west
  rx_clk_b      west
  rx_rst_a_n    west
  rx_rst_b_n    west
  m_pkt_*       east
  s_coef_*      east
  m_coef_*      east
  ptp_time_ns*  north
  apb_*         north
  pclk          north
  presetn       north
  clk_core      north
  rst_core_n    north
  scan_*        north
  test_mode     north
}

# ROUTING LAYERS
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal routing set to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), expected M2-M7"
}

# UTILIZATION AT FLOORPLAN
if {![file exists $out/floorplan.odb]} {
  error "missing $out/floorplan.odb"
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out/floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
puts [format "utilization at floorplan %.1f %%" $utilization]
if {$utilization > $::env(MAX_UTILIZATION)} {
  fail [format "utilization at floorplan %.1f %%, above %s %%" $utilization $::env(MAX_UTILIZATION)]
}
odb::dbDatabase_destroy $floorplan_db

# PLACED DESIGN
read_db $::env(PLACED_ODB)
read_libraries
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - $::env(DIE_WIDTH)) > 1e-6 || abs($die_height - $::env(DIE_HEIGHT)) > 1e-6} {
  fail [format "die %.3f x %.3f um, the fixed outline is %s x %s um" $die_width $die_height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}

# Macros: grid, halo keep-out, orientation and place
set halo [expr {int(round($::env(MACRO_HALO) * $dbu))}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set banks {}
set stores {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed on the manufacturing grid"
  }
  # Pins on M4 tracks (0.048 um in y) with M3 and M5 tracks across their west end (0.144 um in x)
  set box [$inst getBBox]
  set off_grid {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin_dx [expr {[$inst getOrient] eq "MY" ? [[$inst getMaster] getWidth] - [$shape xMax] : [$shape xMin]}]
        set pin_x [expr {[$box xMin] + $pin_dx}]
        set pin_y [expr {$y + ([$shape yMin] + [$shape yMax]) / 2 - round(0.012 * $dbu)}]
        if {$pin_x % round(0.144 * $dbu) != 0 || $pin_y % round(0.048 * $dbu) != 0} {
          lappend off_grid [$mterm getName]
        }
      }
    }
  }
  if {[llength $off_grid] > 0} {
    fail "macro [$inst getName] has [llength $off_grid] pins off the track grid, first [lindex $off_grid 0]"
  }
  switch $master {
    fakeram_256x128 { lappend banks [list [$inst getName] $inst] }
    fakeram_256x64  { lappend stores $inst }
    fakeram7_64x28  { lappend descriptors $inst }
  }
}
if {[llength $banks] != 8 || [llength $stores] != 2 || [llength $descriptors] != 2} {
  fail "expected 8 + 2 + 2 macros, found [llength $banks] + [llength $stores] + [llength $descriptors]"
}

set index 0
foreach entry [lsort -dictionary -index 0 $banks] {
  set bank [lindex $entry 1]
  set box [$bank getBBox]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$bank getOrient] ne $expected} {
    fail "bank [$bank getName] is [$bank getOrient], expected $expected so that its pins face the pair's channel"
  }
  if {[$box yMin] != [$core yMin]} {
    fail "bank [$bank getName] is not on the south edge of the core"
  }
  # Macros move by less than one pin grid step (0.144 um) to put their pins on tracks
  if {$index == 0 && ([$box xMin] < [$core xMin] || [$box xMin] - [$core xMin] >= round(0.144 * $dbu))} {
    fail "bank row does not start at the west edge of the core"
  }
  if {$index % 2 == 1} {
    set channel [microns [expr {[$box xMin] - $previous_right}]]
    if {abs($channel - $::env(BANK_CHANNEL)) > 0.5} {
      fail [format "channel before bank %s is %.2f um, expected %s" [$bank getName] $channel $::env(BANK_CHANNEL)]
    }
  }
  set previous_right [$box xMax]
  incr index
}
foreach store $stores {
  set box [$store getBBox]
  if {[$store getOrient] ne "R0" || [$box xMax] > [$core xMax] || [$core xMax] - [$box xMax] >= round(0.144 * $dbu)} {
    fail "row store [$store getName] is not flush east with its pins facing west"
  }
}
set store_bottom [tcl::mathfunc::min {*}[lmap store $stores {[$store getBBox] yMin}]]
if {$store_bottom != [$core yMin]} {
  fail "row stores do not stand on the south edge"
}
set bank_top [[lindex $banks 0 1] getBBox]
foreach desc $descriptors {
  set box [$desc getBBox]
  if {[$box yMin] < [$bank_top yMax] || [$box yMin] > [$bank_top yMax] + 12 * $dbu} {
    fail "descriptor macro [$desc getName] is not against the top of the bank row"
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  if {abs($centre - $core_centre) > 0.1 * [$core dx]} {
    fail "descriptor macro [$desc getName] is not in the centre of the logic strip"
  }
}

# No standard cell inside a macro halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
puts "cells inside macro halos: $intruders"

# Pins: side per the port table, layers within M2-M7, root clock at mid north
set layers {M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no side in the port table"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {$layer ni $layers} {
    fail "port $name is on $layer, outside M2-M7"
  }
  set at [dict create west [expr {[$shape xMin] == [$die xMin]}] east [expr {[$shape xMax] == [$die xMax]}] \
    north [expr {[$shape yMax] == [$die yMax]}] south [expr {[$shape yMin] == [$die yMin]}]]
  if {![dict get $at $side]} {
    fail "port $name is not on the $side edge"
  }
  if {$name in {clk_core rst_core_n} && abs(([$shape xMin] + [$shape xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 5 * $dbu} {
    fail "port $name is not at the middle of the north edge"
  }
}

# SCAN CHAINS
set synchronizers [dict create]
set list [open $out/synchronizers.txt]
foreach name [split [read $list] "\n"] {
  if {$name ne ""} {
    dict set synchronizers $name 1
  }
}
close $list

# Next scan flop (through repair buffers and inverters) or scan output reached from a net
proc scan_hop {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      set port [string map {\\ {}} [$bterm getName]]
      if {[string match scan_out* $port]} {
        lappend ports $port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $flops] + [llength $ports] > 1} {
    fail "scan path from [$net getName] branches to [llength $flops] flops and ports {$ports}"
  }
  return [list [lindex $flops 0] [lindex $ports 0]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  while 1 {
    lassign [scan_hop $net] next out_port
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    foreach clock [get_property [get_pins [get_full_name [sta::find_instance [$next getName]]]/CLK] clocks] {
      dict set clocks [get_name $clock] 1
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$out_port ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at '$out_port', not at scan_out\[$index\]"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $index crosses clocks [dict keys $clocks]"
  }
  if {$last ne "" && [dict exists $synchronizers [string map {\\ {}} [$last getName]]]} {
    fail "chain $index ends on synchronizer flop [$last getName]"
  }
  puts [format "chain %2d: %5d flops on %s" $index $length [join [dict keys $clocks]]]
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are in a chain"
}
foreach name [dict keys $synchronizers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    fail "synchronizer flop $name was made a scan flop"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: floorplan, pins, macros and $::env(SCAN_CHAINS) scan chains as planned"
