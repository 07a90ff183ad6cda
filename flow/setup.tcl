set out $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
suppress_message STA 1212
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports

# Liberty at the slow corner, every threshold flavour, and the macros' typical views
proc read_libraries {} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Flavours and sizes that repair may use: no SLVT before the clock tree
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* *_ASAP7_75t_SL}
}

# Functional constraints with the mode pins left free, so that scan_en and
# test_mode are buffered like any other input and shift paths see repair.
# Sign-off holds them by case analysis in each mode.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# Wire parasitics before routing
proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  read_db $::env(FLOW_OUT)/$name.odb
  read_libraries
}

proc write_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb.tmp
  file rename -force $::env(FLOW_OUT)/$name.odb.tmp $::env(FLOW_OUT)/$name.odb
}

# Clock pin of a register or a macro
proc is_clock_pin {iterm} {
  set pin [sta::find_pin [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
  return [expr {$pin ne "NULL" && [get_property $pin is_register_clock]}]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Nets below a clock net, through buffers only, that drive register clock pins
proc clock_leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells [get_full_name [sta::find_instance [[$iterm getInst] getName]]]]]
      if {[get_property $cell is_buffer]} {
        # dummy loads from the tree builder have no output net
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[is_clock_pin $iterm]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Register and macro clock pins reached from a net through buffers, inverters
# and clock gates, by full pin name
proc clock_sinks_below {net} {
  set sinks [dict create]
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_pin $iterm]} {
        dict set sinks "[get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Rising-edge latency of a clock pin in ps, early and late, for each scene
proc clock_pin_latency {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene path_clock] && $path_clock eq $clock} {
        dict set found $scene $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

source flow/clock_arrival.tcl

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Insertion delay and skew per clock and per root gate branch, macro clock pins
# included. Late rising arrivals at each scene; skew is the spread of one scene.
proc report_clock_tree {file} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set branches [dict create]
  foreach gate [get_cells -quiet u_clock_reset.u_gate_*] {
    set gate_name [get_full_name $gate]
    set gclk [[$block findInst $gate_name] findITerm GCLK]
    dict set branches [regsub {^.*u_gate_([a-z]+).*$} $gate_name {\1}] [clock_sinks_below [$gclk getNet]]
  }
  set report [open $file w]
  set summary {}
  puts $report [format "%-10s %-8s %-6s %6s %6s %8s %8s %8s %8s" clock scene group sinks macros min mean max skew]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set latencies [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set pin_name [get_full_name $pin]
      set group aon
      dict for {branch sinks} $branches {
        if {[dict exists $sinks $pin_name]} {
          set group $branch
        }
      }
      set is_macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
      dict for {scene sides} [clock_pin_latency $pin $clock_name] {
        if {![dict exists $sides max]} {
          continue
        }
        set late [dict get $sides max]
        foreach key [list all $group {*}[expr {$is_macro ? "macros" : ""}]] {
          set values [expr {[dict exists $latencies $scene $key] ? [dict get $latencies $scene $key] : {}}]
          dict set latencies $scene $key [lappend values $late]
        }
      }
    }
    dict for {scene groups} $latencies {
      set all [dict get $groups all]
      set macro_count [expr {[dict exists $groups macros] ? [llength [dict get $groups macros]] : 0}]
      set parts [lsearch -all -inline -not -regexp [dict keys $groups] {^(all|macros)$}]
      foreach group [dict keys $groups] {
        if {$group in $parts && [llength $parts] == 1} {
          continue
        }
        set values [dict get $groups $group]
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        puts $report [format "%-10s %-8s %-6s %6d %6s %8.1f %8.1f %8.1f %8.1f" $clock_name $scene $group [llength $values] \
          [expr {$group eq "all" ? $macro_count : ""}] $minimum [mean $values] $maximum [expr {$maximum - $minimum}]]
      }
      set means [lmap group $parts {mean [dict get $groups $group]}]
      if {[llength $means] > 1} {
        puts $report [format "%-10s %-8s branch means spread %.1f ps" $clock_name $scene \
          [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
      }
      dict set summary $clock_name $scene [mean $all]
    }
  }
  dict for {clock scenes} $summary {
    dict for {scene value} $scenes {
      puts $report [format "mean insertion %-10s %-8s %8.1f" $clock $scene $value]
    }
  }
  close $report
}

# Liberty files of one corner (SS or FF), every flavour, and the macros' typical views
proc corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {R L SL} {
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# One mode at the slow and the fast corner, in a session of its own. The
# functional mode takes the flow constraints, the shift mode its sign-off
# constraints, which need no change. Both modes in one session put both files
# into one mode, and reading a mode again after its scenes exist crashes the
# timer on the referenced input delays, so each mode gets its own stage.
proc load_stage_mode {name mode} {
  read_db $::env(FLOW_OUT)/$name.odb
  read_libraries
  foreach file [corner_libraries FF] {
    if {![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
  set ::flow_mode $mode
  set ::flow_scenes [list ${mode}_ss ${mode}_ff]
  define_scene ${mode}_ss -mode default -liberty [corner_libraries SS]
  define_scene ${mode}_ff -mode default -liberty [corner_libraries FF]
  if {$mode eq "func"} {
    read_flow_constraints
  } else {
    read_sdc constraints/$mode.sdc
    # The timer passes no clock edge through a clock gate whose SE is held at
    # 1, which would leave every gated register out of shift timing. scan_en
    # stays free here, as in the functional flow constraints.
    unset_case_analysis [get_ports scan_en]
  }
}

# Slack summary and paths of one stage at every scene, the functional mode as
# sign-off reads it (mode pins at 0)
proc report_stage_timing {stage} {
  set report $::env(FLOW_OUT)/reports/${stage}_timing.txt
  file delete -force $report
  set scenes [expr {[info exists ::flow_scenes] ? $::flow_scenes : {}}]
  set functional [expr {![info exists ::flow_mode] || $::flow_mode eq "func"}]
  if {$functional} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  estimate_parasitics_for_stage
  tee -file $report -append -quiet {report_design_area}
  set summary [open $report a]
  foreach scene $scenes {
    puts $summary [format "%-9s setup WNS %9.2f TNS %11.2f  hold WNS %9.2f TNS %11.2f" $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
  close $summary
  foreach command {
    report_tns
    report_wns
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_checks -path_delay max -group_path_count 10 -format end}
    {report_checks -path_delay min -group_path_count 10 -format end}
    {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout}
  } {
    tee -file $report -append -quiet $command
  }
  foreach scene $scenes {
    tee -file $report -append -quiet "report_checks -scenes $scene -path_delay min -group_path_count 5 -format end"
    tee -file $report -append -quiet "report_checks -scenes $scene -path_delay min -fields {fanout cap slew} -digits 1"
  }
  if {$functional} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
}

# Placement estimates until global routing, then routing estimates, then
# extracted parasitics once they are loaded
proc estimate_parasitics_for_stage {} {
  if {[info exists ::parasitics_source]} {
    if {$::parasitics_source ne "spef"} {
      estimate_parasitics -$::parasitics_source
    }
  } else {
    estimate_parasitics -placement
  }
}

# Input and output pin names of a buffer master
proc buffer_pins {master} {
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  return [list $input $output]
}

# Cell count, areas, utilization, hold buffers and threshold flavours
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 hold 0 clock 0 slvt 0 fill 0]
  set areas [dict create cells 0.0 hold 0.0 clock 0.0 macros 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      dict incr counts fill
      dict set areas fill [expr {[dict get $areas fill] + $area}]
      continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[string match hold* $name]} {
      dict incr counts hold
      dict set areas hold [expr {[dict get $areas hold] + $area}]
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|clkin|clkmacro|clkpad|clkreg)} $name]} {
      dict incr counts clock
      dict set areas clock [expr {[dict get $areas clock] + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set report [open $file w]
  puts $report [format "standard cells     %7d  %10.1f um2" [dict get $counts cells] [dict get $areas cells]]
  puts $report [format "hold buffers       %7d  %10.1f um2  %.1f %% of cell area" [dict get $counts hold] [dict get $areas hold] \
    [expr {100.0 * [dict get $areas hold] / [dict get $areas cells]}]]
  puts $report [format "clock tree cells   %7d  %10.1f um2" [dict get $counts clock] [dict get $areas clock]]
  puts $report [format "SLVT cells         %7d  %10.1f %% of cells" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  puts $report [format "macros                      %10.1f um2" [dict get $areas macros]]
  puts $report [format "taps and fill      %7d  %10.1f um2" [dict get $counts fill] [dict get $areas fill]]
  puts $report [format "utilization        %.1f %% (cells and macros over the core)" \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
  close $report
}
