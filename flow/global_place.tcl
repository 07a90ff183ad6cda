source flow/setup.tcl
load_stage scan
read_flow_constraints
set_wire_parasitics
set_flow_dont_use

# BUFFERS
# ABC's fanout buffers are dropped and rebuilt from placement; every port gets its own buffer.
remove_buffers
buffer_ports

# PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

report_design_area
report_worst_slack -max
write_stage global_place
