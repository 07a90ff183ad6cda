set out $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set views $out/views
set_thread_count $::env(NUM_THREADS)
file mkdir $views

read_db $out/final.odb

# NETLIST AND ABSTRACT
write_verilog $views/borneo_djr.v
write_verilog -include_pwr_gnd $views/borneo_djr.pg.v
write_abstract_lef -bloat_occupied_layers $views/borneo_djr.lef

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
file delete -force $views/borneo_djr.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/borneo_djr.spef
if {![file exists $views/borneo_djr.spef] || [file size $views/borneo_djr.spef] == 0} {
  utl::error FLW 40 "no parasitics were extracted; the database is not routed"
}
