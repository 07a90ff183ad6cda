# ECO 3 ON RELEASE 1.4
# Three RTL repairs (relock on late copies, due slots after a long output
# stall, counter reads that meet a domain reset) and two constraint repairs
# (FIFO read pointer bound, shift strobe comment) on ECO 2's final database.
# The sources and constraints are patched copies. ECO 3's sessions run in a
# tree of links to the repository whose constraints folder is the patched
# copy, so that the release's scripts read the repaired SDC unchanged.
ECO3_OUT       := build/eco3
ECO3_SRC       := $(ECO3_OUT)/src
ECO3_TREE      := $(ECO3_OUT)/tree
ECO3_START     := $(ECO2_OUT)/final.odb
ECO3_PATCHES   := eco/rtl.patch eco/bench.patch eco/eco3_rtl.patch eco/eco3_bench.patch
ECO3_SDC_PATCH := eco/eco3_constraints.patch
ECO3_MODES     := func shift capture
ECO3_HOLD_MARGIN_PS ?= 10
ECO3_HOLD_CELLS ?= */HB1xp67_ASAP7_75t_R
# Target density of the copied gates' global placement, and the sites kept
# clear on either side of each cell that the repair before routing moves
ECO3_PATCH_DENSITY ?= 0.7
ECO3_PATCH_PAD ?= 4
ECO3_ENV       := env -C $(ECO3_TREE) FLOW_OUT=$(ECO3_OUT)

.PHONY: eco3 eco3-views eco3-checks eco3-signoff eco3-image eco3-measure eco3-frozen

eco3: $(ECO3_OUT)/final.gds $(ECO3_OUT)/reports/eco_cells.txt

define eco3_stamp
$(ECO3_OUT)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO3_OUT)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO3_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) design.json constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
  $(ECO3_PATCHES) $(ECO3_SDC_PATCH) eco/sources.sh
$(eval $(call eco3_stamp,sources,$(ECO3_SOURCES),))
$(eval $(call eco3_stamp,synth,$(ECO3_OUT)/sources.stamp flow/synth.tcl flow/abc.script,$(ABC_DELAY_PS) $(SYNTH_VT) $(SYNTH_DONT_USE) $(CLOCK_GATE_MIN)))
$(eval $(call eco3_stamp,cones,$(ECO3_OUT)/synth/synth.v $(FLOW_OUT)/synth.v $(ECO2_OUT)/final.v eco/cones.py checks/gates/netlist.py,))
$(eval $(call eco3_stamp,edit,$(ECO3_OUT)/plan.json $(ECO3_START) flow/setup.tcl eco/eco3_edit.tcl,))
$(eval $(call eco3_stamp,place,$(ECO3_OUT)/edit.odb $(ECO3_SRC)/constraints/func.sdc flow/setup.tcl eco/eco3_place.tcl,$(ECO3_PATCH_DENSITY) $(ECO3_PATCH_PAD) $(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT) $(ECO_HOLD_MARGIN_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT)))
$(eval $(call eco3_stamp,placed_cells,$(ECO3_START) $(ECO3_OUT)/placed.odb flow/setup.tcl eco/changes.tcl,))
$(eval $(call eco3_stamp,bounds,$(ECO3_OUT)/placed.odb $(ECO3_OUT)/reports/eco_placed_cells.txt flow/setup.tcl eco/bounds.tcl,))
$(eval $(call eco3_stamp,detail_route,$(ECO3_OUT)/placed.odb flow/setup.tcl eco/route.sh eco/route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call eco3_stamp,repair,$(ECO3_OUT)/detail_route.odb $(ECO3_SRC)/constraints/func.sdc $(ECO3_SRC)/constraints/shift.sdc $(ECO3_SRC)/constraints/capture.sdc \
  flow/setup.tcl flow/eco.tcl eco/capture_repair.tcl eco/eco3_repair.sh eco/eco3_unroute.tcl eco/route.sh eco/route.tcl,$(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT) $(ECO3_HOLD_MARGIN_PS) $(ECO3_HOLD_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT)))
$(eval $(call eco3_stamp,final,$(ECO3_OUT)/eco.odb $(ECO3_SRC)/constraints/func.sdc flow/setup.tcl flow/final.tcl,$(FILL_CELLS)))
$(eval $(call eco3_stamp,stream_gds,$(ECO3_OUT)/final.def flow/stream_gds.py,))
$(eval $(call eco3_stamp,cells,$(ECO3_START) $(ECO3_OUT)/final.odb flow/setup.tcl eco/changes.tcl,))
$(eval $(call eco3_stamp,abstract,$(ECO3_OUT)/final.odb flow/abstract.tcl,))

# PATCHED SOURCES, CONSTRAINTS AND TREE
$(ECO3_SRC)/design.json: $(ECO3_OUT)/sources.stamp
	eco/sources.sh $(ECO3_SRC) $(ECO3_PATCHES)
	cp -r constraints $(ECO3_SRC)/
	patch --quiet --batch --forward -p1 -d $(ECO3_SRC) < $(ECO3_SDC_PATCH)
	rm -rf $(ECO3_TREE)
	mkdir -p $(ECO3_TREE)
	for name in flow checks eco model tests tb design.json; do ln -s $(CURDIR)/$$name $(ECO3_TREE)/$$name; done
	ln -s ../src/constraints $(ECO3_TREE)/constraints
	ln -s $(CURDIR)/build $(ECO3_TREE)/build

$(ECO3_SRC)/constraints/%.sdc: $(ECO3_SRC)/design.json
	@test -f $@

$(ECO3_OUT)/synth/synth.v: $(ECO3_OUT)/synth.stamp $(ECO3_SRC)/design.json
	$(call run_stage,eco3_synth,env FLOW_OUT=$(ECO3_OUT)/synth RTL_FILES="$$(cat $(ECO3_SRC)/rtl_files.txt)" TMPDIR=/tmp yosys -c flow/synth.tcl)

# FUNCTIONAL PATCH
# The changed cones and the new registers, against the release's synthesis,
# whose instance names the database carries. ECO 1's own synthesis names its
# gates afresh, so a gate of the same name in the database could be another
# gate. ECO 1 changed only the apb_prdata cones, which ECO 3 rewrites.
$(ECO3_OUT)/plan.json: $(ECO3_OUT)/cones.stamp
	$(call run_stage,eco3_cones,python3 eco/cones.py --old $(FLOW_OUT)/synth.v --new $(ECO3_OUT)/synth/synth.v \
	  --db-netlist $(ECO2_OUT)/final.v --liberty $(ECO1_LIBS) --prefix eco3_cone --plan $@.tmp --report $(ECO3_OUT)/cones.txt \
	  --rare 8 --alternates)
	mv $@.tmp $@

# EDIT, REPAIR BEFORE ROUTING, AND ROUTE
$(ECO3_OUT)/edit.odb: $(ECO3_OUT)/edit.stamp
	@mkdir -p $(ECO3_OUT)/reports
	$(call run_stage,eco3_edit,$(ECO3_ENV) ECO_START=$(ECO3_START) ECO_PLAN=$(ECO3_OUT)/plan.json ECO_OUTPUT=$@ $(OPENROAD) eco/eco3_edit.tcl)

$(ECO3_OUT)/placed.odb: $(ECO3_OUT)/place.stamp
	$(call run_stage,eco3_place,$(ECO3_ENV) ECO_PATCH_DENSITY=$(ECO3_PATCH_DENSITY) ECO_PATCH_PAD=$(ECO3_PATCH_PAD) ECO_INPUT=$(ECO3_OUT)/edit.odb ECO_OUTPUT=$@ $(OPENROAD) eco/eco3_place.tcl)

# Cells and nets changed before routing, in the form of the edit report
$(ECO3_OUT)/reports/eco_placed_cells.txt: $(ECO3_OUT)/placed_cells.stamp
	$(call run_stage,eco3_placed_cells,$(ECO3_ENV) ECO_START=$(ECO3_START) ECO_INPUT=$(ECO3_OUT)/placed.odb ECO_EDIT_REPORT=$@ $(OPENROAD) eco/changes.tcl)

# The bound on rerouted nets, from the repaired database before routing
$(ECO3_OUT)/reports/eco_bounds.txt: $(ECO3_OUT)/bounds.stamp
	$(call run_stage,eco3_bounds,$(ECO3_ENV) ECO_INPUT=$(ECO3_OUT)/placed.odb ECO_EDIT_REPORT=$(ECO3_OUT)/reports/eco_placed_cells.txt ECO_BOUNDS=$@ $(OPENROAD) eco/bounds.tcl)

$(ECO3_OUT)/detail_route.odb: $(ECO3_OUT)/detail_route.stamp $(ECO3_OUT)/reports/eco_bounds.txt
	$(call run_stage,eco3_route,$(ECO3_ENV) ECO_INPUT=$(ECO3_OUT)/placed.odb ECO_OUTPUT=$@ ECO_DRC=$(ECO3_OUT)/reports/detail_route_drc.rpt eco/route.sh)

# TIMING REPAIR IN THREE MODES
$(ECO3_OUT)/eco.odb: $(ECO3_OUT)/repair.stamp
	$(call run_stage,eco3_repair,$(ECO3_ENV) ECO_HOLD_MARGIN_PS=$(ECO3_HOLD_MARGIN_PS) ECO2_HOLD_CELLS='$(ECO3_HOLD_CELLS)' eco/eco3_repair.sh)

# FINAL DATABASE, GDS AND VIEWS
$(ECO3_OUT)/final.odb: $(ECO3_OUT)/final.stamp
	$(call run_stage,eco3_final,$(ECO3_ENV) $(OPENROAD) flow/final.tcl)

$(ECO3_OUT)/final.def $(ECO3_OUT)/final.v: $(ECO3_OUT)/final.odb

# Every cell that the ECO added, resized or removed, against release 1.4
$(ECO3_OUT)/reports/eco_cells.txt: $(ECO3_OUT)/cells.stamp
	$(call run_stage,eco3_cells,$(ECO3_ENV) ECO_START=$(ECO3_START) ECO_INPUT=$(ECO3_OUT)/final.odb ECO_EDIT_REPORT=$@ $(OPENROAD) eco/changes.tcl)

$(ECO3_OUT)/final.gds: $(ECO3_OUT)/stream_gds.stamp
	$(call run_stage,eco3_stream_gds,$(ECO3_ENV) $(PYTHON_EXE) flow/stream_gds.py $(ECO3_OUT)/final.def $(ECO3_OUT)/final.gds)

ECO3_VIEWS := $(ECO3_OUT)/views
ECO3_VIEW_LIBS := $(foreach mode,$(ECO3_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO3_VIEWS)/borneo_djr_$(mode)_$(shell echo $(corner) | tr A-Z a-z).lib))

eco3-views: $(ECO3_VIEWS)/borneo_djr.lef $(ECO3_VIEW_LIBS) $(ECO3_VIEWS)/borneo_djr.gds $(foreach mode,$(ECO3_MODES),$(ECO3_VIEWS)/$(mode).sdc)

$(ECO3_VIEWS)/borneo_djr.lef: $(ECO3_OUT)/abstract.stamp
	$(call run_stage,eco3_abstract,$(ECO3_ENV) $(OPENROAD) flow/abstract.tcl)

$(ECO3_VIEWS)/borneo_djr.spef: $(ECO3_VIEWS)/borneo_djr.lef

$(foreach mode,$(ECO3_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco3_stamp,view_$(mode)_$(corner),$(ECO3_VIEWS)/borneo_djr.spef flow/views.tcl flow/clock_gate_liberty.tcl $(ECO3_SRC)/constraints/$(mode).sdc,))))

define eco3_view_rule
$(ECO3_VIEWS)/borneo_djr_$(1)_$(shell echo $(2) | tr A-Z a-z).lib: $(ECO3_OUT)/view_$(1)_$(2).stamp
	$$(call run_stage,eco3_view_$(1)_$(2),$(ECO3_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(ECO3_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco3_view_rule,$(mode),$(corner)))))

$(ECO3_VIEWS)/borneo_djr.gds: $(ECO3_OUT)/final.gds
	cp $< $@

$(ECO3_VIEWS)/%.sdc: $(ECO3_SRC)/constraints/%.sdc
	@mkdir -p $(ECO3_VIEWS)
	cmp -s $< $@ || cp $< $@

# FROZEN TABLE
# Generated from the reports and committed; sign-off fails if the committed
# copy no longer matches them.
ECO3_FROZEN := signoff/borneo_djr_eco3_frozen.toml
ECO3_FROZEN_INPUTS := --edit $(ECO3_OUT)/reports/eco_edit.txt --placed $(ECO3_OUT)/reports/eco_placed_cells.txt \
  --bounds $(ECO3_OUT)/reports/eco_bounds.txt --cells $(ECO3_OUT)/reports/eco_cells.txt

eco3-frozen: $(ECO3_OUT)/reports/eco_cells.txt $(ECO3_OUT)/reports/eco_bounds.txt
	python3 eco/eco3_frozen.py $(ECO3_FROZEN_INPUTS) --out $(ECO3_FROZEN)

# OWN CHECKS ON THE ECO 3 DATABASE
# As on ECO 2, run in ECO 3's tree so that every check reads the repaired
# constraints, with the patched sources for the idle power and capture runs,
# the bound of each FIFO pointer bit, and the four-state reset simulation of
# the patched RTL.
ECO3_CHECKS  := build/checks/eco3
ECO3_SPEF    := $(ECO3_CHECKS)/clock_tree/extracted.spef
ECO3_CHECK   := env -C $(ECO3_TREE)
ECO3_CHECK_DB := $(ECO3_OUT)/final.odb
ECO3_CHECK_FLOORPLAN := $(FLOW_OUT)/floorplan.odb
ECO3_CHECK_SYNCHRONIZERS := $(FLOW_OUT)/synchronizers.txt

eco3-checks: $(ECO3_CHECK_DB)
	@status=0; \
	$(ECO3_CHECK) checks/clock_tree/run.sh --db $(ECO3_CHECK_DB) --out $(ECO3_CHECKS)/clock_tree || status=1; \
	$(ECO3_CHECK) checks/hold_buffers/run.sh --db $(ECO3_CHECK_DB) --spef $(ECO3_SPEF) --modes "$(ECO3_MODES)" --out $(ECO3_CHECKS)/hold_buffers || status=1; \
	$(ECO3_CHECK) checks/idle_power/run.sh --db $(ECO3_CHECK_DB) --spef $(ECO3_SPEF) --design $(ECO3_SRC)/design.json --bench $(ECO3_SRC)/tb/borneo_djr_tb.sv --out $(ECO3_CHECKS)/idle_power || status=1; \
	$(ECO3_CHECK) checks/scan_shift/run.sh --db $(ECO3_CHECK_DB) --synchronizers $(ECO3_CHECK_SYNCHRONIZERS) --functional-cycles $(ECO1_FUNCTIONAL_CYCLES) --out $(ECO3_CHECKS)/scan_shift || status=1; \
	$(ECO3_CHECK) checks/scan_capture/run.sh --db $(ECO3_CHECK_DB) --synchronizers $(ECO3_CHECK_SYNCHRONIZERS) --rtl-files $(ECO3_SRC)/rtl_files.txt --patterns $(ECO2_CAPTURE_PATTERNS) --out $(ECO3_CHECKS)/scan_capture || status=1; \
	$(ECO3_CHECK) checks/scan_enable/run.sh --db $(ECO3_CHECK_DB) --spef $(ECO3_SPEF) --out $(ECO3_CHECKS)/scan_enable || status=1; \
	$(ECO3_CHECK) checks/slvt_share/run.sh --db $(ECO3_CHECK_DB) --out $(ECO3_CHECKS)/slvt_share || status=1; \
	$(ECO3_CHECK) checks/utilization/run.sh --db $(ECO3_CHECK_DB) --floorplan $(ECO3_CHECK_FLOORPLAN) --out $(ECO3_CHECKS)/utilization || status=1; \
	$(ECO3_CHECK) checks/gray_bounds/run.sh --db $(ECO3_CHECK_DB) --spef $(ECO3_SPEF) --out $(ECO3_CHECKS)/gray_bounds || status=1; \
	tests/reset_x/run.sh $$(for file in $(ECO3_SRC)/rtl/*.sv; do echo --replace $$file; done) > $(ECO3_CHECKS)/reset_x.log 2>&1 || status=1; \
	tail -n 1 $(ECO3_CHECKS)/reset_x.log; \
	exit $$status

# The release's runs give ECO3_SIGNOFF_FLAGS=--record, then --release in a
# run of its own, which compares the figures with the record
ECO3_SIGNOFF_FLAGS ?=
eco3-signoff: eco3-views $(ECO3_OUT)/reports/eco_cells.txt
	@status=0; \
	python3 eco/eco3_frozen.py $(ECO3_FROZEN_INPUTS) --out $(ECO3_FROZEN) --check || status=1; \
	signoff run signoff/borneo_djr_eco3.toml $(ECO3_SIGNOFF_FLAGS) --out build/signoff/eco3 || status=1; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	$(ECO3_CHECK) checks/views/run.sh --views $(ECO3_VIEWS) --modes "$(ECO3_MODES)" --out $(ECO3_CHECKS)/views || status=1; \
	exit $$status

# FIGURES BEFORE AND AFTER
eco3-measure: $(ECO3_OUT)/final.odb
	$(ECO3_CHECK) eco/measure.sh --db $(ECO3_OUT)/final.odb --spef $(ECO3_SPEF) --signoff-report build/signoff/eco3/report.json \
	  --idle-result $(ECO3_CHECKS)/idle_power/result.json --hold-result $(ECO3_CHECKS)/hold_buffers/result.json \
	  --out $(ECO3_CHECKS)/measure

# LAYOUT PICTURE WITH THE NEW CELLS MARKED
eco3-image: $(ECO3_OUT)/final.png

$(eval $(call eco3_stamp,image,$(ECO3_OUT)/final.def $(ECO3_OUT)/reports/eco_cells.txt flow/image.py eco/image.py,))
$(ECO3_OUT)/final.png: $(ECO3_OUT)/image.stamp
	klayout -zz -rd def_file=$(ECO3_OUT)/final.def -rd png_file=$@ -rd changes=$(ECO3_OUT)/reports/eco_cells.txt -rd eco_name="ECO 3" -r eco/image.py
