source flow/setup.tcl
set ::clock_tree_built 1
load_stage_mode cts shift
set_wire_parasitics
set_flow_dont_use
estimate_parasitics -placement

# SCAN CLOCK LEGS
# In shift every domain tree hangs on scan_clk behind its root mux. The legs
# from the scan clock pin differ in length, and the domain trees in depth. The
# scan clock leg into each mux is delayed by a chain of buffers beside the mux
# until the domain's mean register arrival at SS is within half a buffer of
# the latest domain's. Functional clocks do not pass these buffers.
set block [ord::get_db_block]
proc domain_mean {mux} {
  set values {}
  set nets [list [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || (![string match ICG* [$master getName]] && [is_clock_pin $iterm])} {
        lappend values [clock_arrival [get_pins [get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [mean $values]
}

set muxes {u_clock_reset.u_mux_core.u_mux u_clock_reset.u_mux_rx_a.u_mux u_clock_reset.u_mux_rx_b.u_mux u_clock_reset.u_mux_apb.u_mux}
set latest [tcl::mathfunc::max {*}[lmap mux $muxes {domain_mean $mux}]]
set pads 0
foreach mux $muxes {
  set scan_pin [[$block findInst $mux] findITerm B1]
  lassign [[$block findInst $mux] getLocation] x y
  set step 0.0
  while 1 {
    set gap [expr {$latest - [domain_mean $mux]}]
    utl::info FLW 40 [format "%s: %.1f ps before the latest domain (mean %.1f ps)" $mux $gap $latest]
    if {$gap <= $step / 2.0 || $gap <= 0} {
      break
    }
    set name clkpad_scan_[incr pads]
    insert_buffer -net [[$scan_pin getNet] getName] -load_pins [get_pins $mux/B1] -buffer_cell $::env(SCAN_PAD_BUFFER) \
      -buffer_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    set step [expr {$gap - ($latest - [domain_mean $mux])}]
    if {$step <= 0} {
      utl::error FLW 41 "a scan clock pad on $mux added no delay"
    }
  }
}
utl::info FLW 42 "$pads scan clock pad buffers"
detailed_placement
estimate_parasitics -placement

# SHIFT ELECTRICAL REPAIR
# The scan enable fans out to every scan flop and clock gate. It is free in
# the functional flow constraints too, but only here does it switch, and run
# route-2 left its net at 346 ps of slew at TT against 320 ps, so it is
# repaired here as well, with the same margin as the functional repair.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)

# SHIFT HOLD
# The chains stay within one tree, and the paths between trees end on
# synchronizer first stages. What is left after the legs are balanced is
# repaired with the chains' hold at both corners, with the delay cells freed.
# Shift hold is repaired again on routing estimates after global routing.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS)
set_flow_dont_use
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree $out/reports/cts_shift_clocks.txt
report_stage_timing cts_shift
report_hold_buffers $out/reports/cts_shift_cells.txt

write_stage cts_shift
