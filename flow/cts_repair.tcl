source flow/setup.tcl
set ::clock_tree_built 1
load_stage_mode cts_shift func
set_wire_parasitics
set_flow_dont_use
estimate_parasitics -placement

# TIMING REPAIR
# Electrical repair first, with a margin: run route-2 met the slew limit here
# and missed it by up to 16% after detailed routing (gate clone enables at SS),
# so slew and capacitance are repaired to 80% of their limits. Then setup with
# a margin for the loss to detailed routing (-19.2 ps at global route became
# -28.2 ps in run route-2), then hold at both corners. The delay cells are
# freed for hold only.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_flow_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree $out/reports/cts_repair_clocks.txt
report_stage_timing cts_repair
report_hold_buffers $out/reports/cts_repair_cells.txt

write_stage cts_repair
