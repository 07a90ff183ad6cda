source flow/setup.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

# SYNCHRONIZERS
# Synthesis lists the synchronizer flops, which keep their plain flop.
set synchronizers [dict create]
set list [open $out/synchronizers.txt]
foreach name [split [read $list] "\n"] {
  if {$name ne ""} {
    dict set synchronizers $name 1
  }
}
close $list

# FLOP SWAP
# DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both have only QN, so the
# function holds with SE low. The pin sets differ, so each flop is rebuilt
# under its own name.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $synchronizers [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
foreach name [dict keys $synchronizers] {
  if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
    utl::error FLW 10 "synchronizer flop $name is missing from the netlist"
  }
}

# CLOCK GATE TEST ENABLES
# Gates from register enables come with SE tied low. In shift they must pass
# the clock, so SE joins scan_en like the root gates.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set tie_net [$se getNet]
  if {$tie_net eq $scan_en} {
    continue
  }
  set driver ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    utl::error FLW 11 "clock gate [$inst getName] has SE on [$tie_net getName], neither scan_en nor a tie"
  }
  $se disconnect
  $se connect $scan_en
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
  incr gates
}

global_connect

set report [open $out/reports/scan.txt w]
puts $report "scan flops $swapped"
puts $report "synchronizer flops kept $kept"
puts $report "clock gates joined to scan_en $gates"
close $report

write_stage scan
