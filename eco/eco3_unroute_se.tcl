# ECO 3: before the route after repair, every net on a scan flop's scan enable
# pin (SE) loses its wires, so that the router plans those pins' access
# afresh. With their wires kept, the router ripped up such a net next to the
# repair's changes and stopped on an SE pin without an access point
# (DRT-1231) in each of eco/route.sh's three attempts, on a different flop
# each time. The scan enable is constant in func and has most of a 10 ns
# period in shift and capture, so rerouting it moves no critical path.
read_db $::env(ECO_INPUT)
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set nets [[$iterm getNet] getName] [$iterm getNet]
}
set destroyed 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 762 "[dict size $nets] nets on scan enable pins, wires of $destroyed destroyed"
write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
