source checks/common.tcl
set corner [check_corner]
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)

read_mode_timing $mode $corner

set figures [open $out/$mode.$corner.txt.[pid] w]
puts $figures "mode $mode"
puts $figures "corner $corner"

# CLOCKED REGISTERS
# A register whose clock pin sees no rising edge is left out of every path in
# this mode, and the slacks below would be incomplete without a sign of it.
set registers [llength [all_registers -clock_pins]]
set unclocked [unclocked_register_pins]
puts $figures "registers $registers"
puts $figures "registers_unclocked [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  puts "unclocked register pin $pin"
}

# WORST SLACK
# worst_slack_cmd answers in seconds, while path slacks and -slack_max are in
# the Liberty unit (ps).
proc worst_slack_ps {min_max} {
  set worst [sta::worst_slack_cmd $min_max]
  if {![string is double -strict $worst] || abs($worst) > 1.0} {
    error "no worst $min_max slack in this mode ($worst)"
  }
  return [expr {$worst * 1e12}]
}

set setup_ps [worst_slack_ps max]
set hold_ps [worst_slack_ps min]
puts $figures [format "setup_slack_ps %.4f" $setup_ps]
puts $figures [format "hold_slack_ps %.4f" $hold_ps]

# ENDPOINTS BELOW A MARGIN
# One path per endpoint and group, and an endpoint captured by two clocks is
# counted once. The least path slack must agree with the worst slack, which
# guards the unit of -slack_max.
set endpoints [open $out/$mode.$corner.endpoints.tsv.[pid] w]
puts $endpoints "check\tpin\tslack_ps"

proc endpoints_below {check min_max margin worst} {
  set slacks [dict create]
  set paths [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "$check path to $pin has slack $slack"
    }
    if {$slack < $margin && (![dict exists $slacks $pin] || $slack < [dict get $slacks $pin])} {
      dict set slacks $pin $slack
    }
  }
  set least [tcl::mathfunc::min {*}[dict values $slacks] 1e30]
  if {$worst < $margin && abs($least - $worst) > 0.01} {
    error "$check: least endpoint slack $least ps against worst slack $worst ps"
  }
  if {$worst >= $margin && [dict size $slacks] > 0} {
    error "$check: endpoints below $margin ps with a worst slack of $worst ps"
  }
  dict for {pin slack} $slacks {
    puts $::endpoints [format "%s\t%s\t%.4f" $check $pin $slack]
  }
  return [dict size $slacks]
}

set hold_margin_ps 10.0
puts $figures "hold_margin_ps $hold_margin_ps"
puts $figures "hold_endpoints_below [endpoints_below hold min $hold_margin_ps $hold_ps]"

# The setup margin is 44 ps, about 5 % of the 888 ps core clock period, and is
# counted in func at SS only.
if {$mode eq "func" && $corner eq "SS"} {
  set setup_margin_ps 44.0
  puts $figures [format "setup_margin_ps %.4f" $setup_margin_ps]
  puts $figures "setup_endpoints_below [endpoints_below setup max $setup_margin_ps $setup_ps]"
}
close $endpoints

# STANDARD-CELL LEAKAGE
# Functional mode, with the default activity. The macros' own leakage is taken
# from the design total, and taps and fill have no power.
set block [ord::get_db_block]
if {$mode eq "func" && $corner in {SS TT}} {
  set scene [sta::cmd_scene]
  set power_file $out/$mode.$corner.power.json
  report_power -digits 9 -format json > $power_file
  set macro_leakage 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
      set macro_leakage [expr {$macro_leakage + $leakage}]
    }
  }
  puts $figures [format "macro_leakage_w %.9e" $macro_leakage]
}

# CELL INVENTORY
# Once, in func at TT. A clock network cell drives a clock from one of its
# outputs, which takes in the clock gates and the clock tree buffers.
if {$mode eq "func" && $corner eq "TT"} {
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set inventory [dict create]
  foreach key {macro standard R L SL R_clock L_clock SL_clock clock_gate clock_gate_off_clock} {
    dict set inventory $key {0 0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set keys macro
    } elseif {[is_physical_only $master]} {
      continue
    } else {
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        error "[$inst getName] is a $name, of no known threshold flavour"
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
          if {$pin eq "NULL" || $pin eq ""} {
            error "no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
          }
          if {[sta::is_clock $pin]} {
            set clock 1
            break
          }
        }
      }
      set keys [list standard [expr {$clock ? "${flavour}_clock" : $flavour}]]
      if {[string match ICG* $name]} {
        lappend keys [expr {$clock ? "clock_gate" : "clock_gate_off_clock"}]
      }
    }
    foreach key $keys {
      lassign [dict get $inventory $key] count sum
      dict set inventory $key [list [incr count] [expr {$sum + $area}]]
    }
  }
  dict for {key sums} $inventory {
    lassign $sums count sum
    puts $figures "${key}_cells $count"
    puts $figures [format "${key}_area_um2 %.4f" [expr {$sum / $dbu2}]]
  }
}

puts $figures end
close $figures
file rename -force $out/$mode.$corner.txt.[pid] $out/$mode.$corner.txt
file rename -force $out/$mode.$corner.endpoints.tsv.[pid] $out/$mode.$corner.endpoints.tsv
