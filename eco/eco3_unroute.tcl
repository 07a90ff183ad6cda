# ECO 3, before the route after repair: the wires of every signal and clock
# net are destroyed and the global-route guides kept, so that the detailed
# route that follows routes the whole block, as the route before the repair
# did (see eco/eco3_repair.sh).
read_db $::env(ECO_INPUT)
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 762 "wires of $destroyed nets destroyed"
write_db $::env(ECO_OUTPUT).tmp
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
