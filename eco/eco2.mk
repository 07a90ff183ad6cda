# ECO 2 ON RELEASE 1.2
# Capture mode timed and repaired on ECO 1's final database. No RTL change:
# the sources, synthesis and bench are ECO 1's. Hold is repaired in capture
# with its own margin, then the release's ECO stage times func and shift and
# repairs them, and the release's final, stream and view scripts finish.
ECO2_OUT       := build/eco2
ECO2_START     := $(ECO1_OUT)/final.odb
ECO2_HOLD_MARGIN_PS ?= 10
ECO2_HOLD_CELLS ?= */HB1xp67_ASAP7_75t_R
ECO2_MODES     := func shift capture
ECO2_ENV       := FLOW_OUT=$(ECO2_OUT)

.PHONY: eco2 eco2-views eco2-checks eco2-signoff eco2-image eco2-measure

eco2: $(ECO2_OUT)/final.gds $(ECO2_OUT)/reports/eco_cells.txt

define eco2_stamp
$(ECO2_OUT)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO2_OUT)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco2_stamp,start,$(ECO2_START) flow/setup.tcl eco/unfill.tcl,))
$(eval $(call eco2_stamp,capture_before,$(ECO2_OUT)/start.odb flow/setup.tcl flow/eco.tcl constraints/capture.sdc,))
$(eval $(call eco2_stamp,capture,$(ECO2_OUT)/start.odb $(ECO2_OUT)/reports/capture_before.txt flow/setup.tcl flow/eco.tcl eco/capture_repair.tcl constraints/capture.sdc,$(ECO2_HOLD_MARGIN_PS) $(ECO2_HOLD_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT)))
$(eval $(call eco2_stamp,detail_route,$(ECO2_OUT)/capture.odb flow/setup.tcl eco/route.sh eco/route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call eco2_stamp,eco,$(ECO2_OUT)/detail_route.odb flow/setup.tcl flow/eco.sh flow/eco.tcl flow/eco_route.tcl $(FLOW_SDC) $(SHIFT_SDC),$(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT) $(ECO_HOLD_MARGIN_PS) 0 $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT)))
$(eval $(call eco2_stamp,final,$(ECO2_OUT)/eco.odb flow/setup.tcl flow/final.tcl $(FLOW_SDC),$(FILL_CELLS)))
$(eval $(call eco2_stamp,changes,$(ECO2_OUT)/capture.odb $(ECO2_OUT)/start.odb flow/setup.tcl eco/changes.tcl,))
$(eval $(call eco2_stamp,bounds,$(ECO2_OUT)/reports/eco_edit.txt flow/setup.tcl eco/bounds.tcl,))
$(eval $(call eco2_stamp,capture_after,$(ECO2_OUT)/eco.odb flow/setup.tcl flow/eco.tcl constraints/capture.sdc,))
$(eval $(call eco2_stamp,stream_gds,$(ECO2_OUT)/final.def flow/stream_gds.py,))
$(eval $(call eco2_stamp,cells,$(ECO2_START) $(ECO2_OUT)/final.odb flow/setup.tcl eco/changes.tcl,))
$(eval $(call eco2_stamp,abstract,$(ECO2_OUT)/final.odb flow/abstract.tcl,))

# START WITHOUT FILL
$(ECO2_OUT)/start.odb: $(ECO2_OUT)/start.stamp
	$(call run_stage,eco2_start,env $(ECO2_ENV) ECO_START=$(ECO2_START) ECO_OUTPUT=$@ $(OPENROAD) eco/unfill.tcl)

# CAPTURE HOLD REPAIR
# Capture timing with extracted parasitics, then the release's ECO session in
# capture mode on that SPEF: SS and FF, hold repair only, every unchanged cell
# locked, changed nets unrouted.
$(ECO2_OUT)/reports/capture_before.txt: $(ECO2_OUT)/capture_before.stamp
	@mkdir -p $(ECO2_OUT)/reports
	@rm -f $@
	$(call run_stage,eco2_capture_before,env $(ECO2_ENV) ECO_MODE=capture ECO_INPUT=$(ECO2_OUT)/start.odb ECO_OUTPUT= ECO_REPORT=$@ $(OPENROAD) flow/eco.tcl)

$(ECO2_OUT)/capture.odb: $(ECO2_OUT)/capture.stamp
	@rm -f $(ECO2_OUT)/reports/capture_repair.txt
	$(call run_stage,eco2_capture,env $(ECO2_ENV) ECO_MODE=capture ECO_HOLD_MARGIN_PS=$(ECO2_HOLD_MARGIN_PS) ECO2_HOLD_CELLS='$(ECO2_HOLD_CELLS)' \
	  ECO_SPEF=$(ECO2_OUT)/reports/capture_before.capture.spef ECO_INPUT=$(ECO2_OUT)/start.odb ECO_OUTPUT=$@ \
	  ECO_REPORT=$(ECO2_OUT)/reports/capture_repair.txt $(OPENROAD) eco/capture_repair.tcl)

# What the repair changed, and the bound on rerouted nets, before routing
$(ECO2_OUT)/reports/eco_edit.txt: $(ECO2_OUT)/changes.stamp
	$(call run_stage,eco2_changes,env $(ECO2_ENV) ECO_START=$(ECO2_OUT)/start.odb ECO_INPUT=$(ECO2_OUT)/capture.odb ECO_EDIT_REPORT=$@ $(OPENROAD) eco/changes.tcl)

$(ECO2_OUT)/reports/eco_bounds.txt: $(ECO2_OUT)/bounds.stamp
	$(call run_stage,eco2_bounds,env $(ECO2_ENV) ECO_INPUT=$(ECO2_OUT)/capture.odb ECO_EDIT_REPORT=$(ECO2_OUT)/reports/eco_edit.txt ECO_BOUNDS=$@ $(OPENROAD) eco/bounds.tcl)

# Functional timing of the repaired database before it is routed: the delay
# cells are on functional paths too, and the route starts only if setup holds.
$(ECO2_OUT)/reports/func_unrouted.txt: $(ECO2_OUT)/capture.odb
	@rm -f $@
	$(call run_stage,eco2_func_unrouted,env $(ECO2_ENV) ECO_MODE=func ECO_INPUT=$< ECO_OUTPUT= ECO_REPORT=$@ $(OPENROAD) flow/eco.tcl)
	@python3 -c 'import re, sys; values = [float(v) for v in re.findall(r"(?:setup|hold)\s+(-?[0-9.]+)", open(sys.argv[1]).read())]; \
	  len(values) == 4 or sys.exit("eco2: unparsed func timing in " + sys.argv[1]); \
	  min(values) >= 0 or sys.exit("eco2: func misses %.2f ps after the capture repair, before routing" % min(values))' $@

# ROUTE, THEN FUNC AND SHIFT
# The release's ECO stage times func and shift. Its repair passes run
# flow/eco.tcl, which extracts in the session that writes the database (see
# eco/capture_repair.tcl), so ECO 2 runs the stage without passes and a miss
# is left to sign-off.
ECO2_ECO_PASSES := 0

$(ECO2_OUT)/detail_route.odb: $(ECO2_OUT)/detail_route.stamp $(ECO2_OUT)/reports/eco_bounds.txt $(ECO2_OUT)/reports/func_unrouted.txt
	$(call run_stage,eco2_route,env $(ECO2_ENV) ECO_INPUT=$(ECO2_OUT)/capture.odb ECO_OUTPUT=$@ ECO_DRC=$(ECO2_OUT)/reports/detail_route_drc.rpt eco/route.sh)

$(ECO2_OUT)/eco.odb: $(ECO2_OUT)/eco.stamp
	$(call run_stage,eco2_repair,env $(ECO2_ENV) ECO_PASSES=$(ECO2_ECO_PASSES) flow/eco.sh)

# Capture timing on the repaired database, for the record
$(ECO2_OUT)/reports/capture_after.txt: $(ECO2_OUT)/capture_after.stamp
	@rm -f $@
	$(call run_stage,eco2_capture_after,env $(ECO2_ENV) ECO_MODE=capture ECO_INPUT=$(ECO2_OUT)/eco.odb ECO_OUTPUT= ECO_REPORT=$@ $(OPENROAD) flow/eco.tcl)

# FINAL DATABASE, GDS AND VIEWS
$(ECO2_OUT)/final.odb: $(ECO2_OUT)/final.stamp $(ECO2_OUT)/reports/capture_after.txt
	$(call run_stage,eco2_final,env $(ECO2_ENV) $(OPENROAD) flow/final.tcl)

$(ECO2_OUT)/final.def $(ECO2_OUT)/final.v: $(ECO2_OUT)/final.odb

# Every cell that the ECO added, resized or removed, against release 1.2
$(ECO2_OUT)/reports/eco_cells.txt: $(ECO2_OUT)/cells.stamp
	$(call run_stage,eco2_cells,env $(ECO2_ENV) ECO_START=$(ECO2_START) ECO_INPUT=$(ECO2_OUT)/final.odb ECO_EDIT_REPORT=$@ $(OPENROAD) eco/changes.tcl)

$(ECO2_OUT)/final.gds: $(ECO2_OUT)/stream_gds.stamp
	$(call run_stage,eco2_stream_gds,env $(ECO2_ENV) $(PYTHON_EXE) flow/stream_gds.py $(ECO2_OUT)/final.def $@)

ECO2_VIEWS := $(ECO2_OUT)/views
ECO2_VIEW_LIBS := $(foreach mode,$(ECO2_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/borneo_djr_$(mode)_$(shell echo $(corner) | tr A-Z a-z).lib))

eco2-views: $(ECO2_VIEWS)/borneo_djr.lef $(ECO2_VIEW_LIBS) $(ECO2_VIEWS)/borneo_djr.gds $(foreach mode,$(ECO2_MODES),$(ECO2_VIEWS)/$(mode).sdc)

$(ECO2_VIEWS)/borneo_djr.lef: $(ECO2_OUT)/abstract.stamp
	$(call run_stage,eco2_abstract,env $(ECO2_ENV) $(OPENROAD) flow/abstract.tcl)

$(ECO2_VIEWS)/borneo_djr.spef: $(ECO2_VIEWS)/borneo_djr.lef

$(foreach mode,$(ECO2_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco2_stamp,view_$(mode)_$(corner),$(ECO2_VIEWS)/borneo_djr.spef flow/views.tcl flow/clock_gate_liberty.tcl constraints/$(mode).sdc,))))

define eco2_view_rule
$(ECO2_VIEWS)/borneo_djr_$(1)_$(shell echo $(2) | tr A-Z a-z).lib: $(ECO2_OUT)/view_$(1)_$(2).stamp
	$$(call run_stage,eco2_view_$(1)_$(2),env $(ECO2_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(ECO2_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco2_view_rule,$(mode),$(corner)))))

$(ECO2_VIEWS)/borneo_djr.gds: $(ECO2_OUT)/final.gds
	cp $< $@

$(ECO2_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(ECO2_VIEWS)
	cmp -s $< $@ || cp $< $@

# OWN CHECKS ON THE ECO 2 DATABASE
# As on ECO 1, with capture beside the other modes where a check has modes,
# the capture simulation beside the shift simulation, and the scan enable pin
# timed as a tester input.
ECO2_CHECKS  := build/checks/eco2
ECO2_SPEF    := $(ECO2_CHECKS)/clock_tree/extracted.spef
ECO2_CAPTURE_PATTERNS ?= 32

eco2-checks: $(ECO2_OUT)/final.odb
	@status=0; \
	checks/clock_tree/run.sh --db $(ECO2_OUT)/final.odb --out $(ECO2_CHECKS)/clock_tree || status=1; \
	checks/hold_buffers/run.sh --db $(ECO2_OUT)/final.odb --spef $(ECO2_SPEF) --modes "$(ECO2_MODES)" --out $(ECO2_CHECKS)/hold_buffers || status=1; \
	checks/idle_power/run.sh --db $(ECO2_OUT)/final.odb --spef $(ECO2_SPEF) --design $(ECO1_SRC)/design.json --bench $(ECO1_SRC)/tb/borneo_djr_tb.sv --out $(ECO2_CHECKS)/idle_power || status=1; \
	checks/scan_shift/run.sh --db $(ECO2_OUT)/final.odb --functional-cycles $(ECO1_FUNCTIONAL_CYCLES) --out $(ECO2_CHECKS)/scan_shift || status=1; \
	checks/scan_capture/run.sh --db $(ECO2_OUT)/final.odb --rtl-files $(ECO1_SRC)/rtl_files.txt --patterns $(ECO2_CAPTURE_PATTERNS) --out $(ECO2_CHECKS)/scan_capture || status=1; \
	checks/scan_enable/run.sh --db $(ECO2_OUT)/final.odb --spef $(ECO2_SPEF) --out $(ECO2_CHECKS)/scan_enable || status=1; \
	checks/slvt_share/run.sh --db $(ECO2_OUT)/final.odb --out $(ECO2_CHECKS)/slvt_share || status=1; \
	checks/utilization/run.sh --db $(ECO2_OUT)/final.odb --floorplan $(FLOW_OUT)/floorplan.odb --out $(ECO2_CHECKS)/utilization || status=1; \
	exit $$status

eco2-signoff: eco2-views
	@status=0; \
	signoff run signoff/borneo_djr_eco2.toml --out build/signoff/eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	checks/views/run.sh --views $(ECO2_VIEWS) --modes "$(ECO2_MODES)" --out $(ECO2_CHECKS)/views || status=1; \
	exit $$status

# FIGURES FOR THE NEXT ECO
# Power, leakage, cells by threshold flavour, delay cells and timing margins of
# ECO 2's database, from the sign-off run and the own checks above.
eco2-measure: $(ECO2_OUT)/final.odb
	eco/measure.sh --db $(ECO2_OUT)/final.odb --spef $(ECO2_SPEF) --signoff-report build/signoff/eco2/report.json \
	  --idle-result $(ECO2_CHECKS)/idle_power/result.json --hold-result $(ECO2_CHECKS)/hold_buffers/result.json \
	  --out $(ECO2_CHECKS)/measure

# LAYOUT PICTURE WITH THE NEW CELLS MARKED
eco2-image: $(ECO2_OUT)/final.png

$(eval $(call eco2_stamp,image,$(ECO2_OUT)/final.def $(ECO2_OUT)/reports/eco_cells.txt flow/image.py eco/image.py,))
$(ECO2_OUT)/final.png: $(ECO2_OUT)/image.stamp
	klayout -zz -rd def_file=$(ECO2_OUT)/final.def -rd png_file=$@ -rd changes=$(ECO2_OUT)/reports/eco_cells.txt -rd eco_name="ECO 2" -r eco/image.py
