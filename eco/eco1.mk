# ECO 1 ON THE RELEASED DATABASE
# The release's scripts build its database unchanged. The ECO patches a copy
# of the sources, synthesizes it, copies the changed cones and the scan output
# gates into the final database, routes what changed and repairs both modes
# with the release's own ECO, final and view scripts.
ECO1_OUT      := build/eco1
ECO1_SRC      := $(ECO1_OUT)/src
ECO1_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_SCAN_GATE ?= AND2x2_ASAP7_75t_R
ECO1_LIBS     := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x28.lib)
ECO1_ENV      := FLOW_OUT=$(ECO1_OUT) ECO_SCAN_GATE=$(ECO_SCAN_GATE)

export ECO_SCAN_GATE

.PHONY: eco1 eco1-views eco1-checks eco1-signoff

eco1: $(ECO1_OUT)/final.gds

# The release's stamps live in its own folder, so the ECO keeps its own,
# made the same way: a stage reruns when its inputs' content changes.
define eco1_stamp
$(ECO1_OUT)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO1_OUT)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO1_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO1_PATCHES) eco/sources.sh
$(eval $(call eco1_stamp,sources,$(ECO1_SOURCES),))
$(eval $(call eco1_stamp,synth,$(ECO1_OUT)/sources.stamp flow/synth.tcl flow/abc.script,$(ABC_DELAY_PS) $(SYNTH_VT) $(SYNTH_DONT_USE) $(CLOCK_GATE_MIN)))
$(eval $(call eco1_stamp,cones,$(ECO1_OUT)/synth/synth.v $(FLOW_OUT)/synth.v $(FLOW_OUT)/final.v eco/cones.py checks/gates/netlist.py,))
$(eval $(call eco1_stamp,edit,$(ECO1_OUT)/plan.json $(FLOW_OUT)/final.odb flow/setup.tcl eco/edit.tcl,$(ECO_SCAN_GATE) $(SCAN_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT)))
$(eval $(call eco1_stamp,detail_route,$(ECO1_OUT)/edit.odb flow/setup.tcl eco/route.sh eco/route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call eco1_stamp,eco,$(ECO1_OUT)/detail_route.odb flow/setup.tcl flow/eco.sh flow/eco.tcl flow/eco_route.tcl $(FLOW_SDC) $(SHIFT_SDC),$(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT) $(ECO_HOLD_MARGIN_PS) $(ECO_PASSES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT)))
$(eval $(call eco1_stamp,final,$(ECO1_OUT)/eco.odb flow/setup.tcl flow/final.tcl $(FLOW_SDC),$(FILL_CELLS)))
$(eval $(call eco1_stamp,bounds,$(ECO1_OUT)/edit.odb flow/setup.tcl eco/bounds.tcl,))
$(eval $(call eco1_stamp,stream_gds,$(ECO1_OUT)/final.def flow/stream_gds.py,))
$(eval $(call eco1_stamp,abstract,$(ECO1_OUT)/final.odb flow/abstract.tcl,))
$(eval $(call eco1_stamp,image,$(ECO1_OUT)/final.def flow/image.py eco/image.py,))

# PATCHED SOURCES AND SYNTHESIS
$(ECO1_SRC)/design.json: $(ECO1_OUT)/sources.stamp
	eco/sources.sh $(ECO1_SRC) $(ECO1_PATCHES)

$(ECO1_OUT)/synth/synth.v: $(ECO1_OUT)/synth.stamp $(ECO1_SRC)/design.json
	$(call run_stage,eco1_synth,env FLOW_OUT=$(ECO1_OUT)/synth RTL_FILES="$$(cat $(ECO1_SRC)/rtl_files.txt)" TMPDIR=/tmp yosys -c flow/synth.tcl)

# FUNCTIONAL PATCH
$(ECO1_OUT)/plan.json: $(ECO1_OUT)/cones.stamp
	$(call run_stage,eco1_cones,python3 eco/cones.py --old $(FLOW_OUT)/synth.v --new $(ECO1_OUT)/synth/synth.v \
	  --db-netlist $(FLOW_OUT)/final.v --liberty $(ECO1_LIBS) --plan $@.tmp --report $(ECO1_OUT)/cones.txt)
	mv $@.tmp $@

# EDIT, ROUTE AND REPAIR
$(ECO1_OUT)/edit.odb: $(ECO1_OUT)/edit.stamp
	@mkdir -p $(ECO1_OUT)/reports
	$(call run_stage,eco1_edit,env $(ECO1_ENV) ECO_START=$(FLOW_OUT)/final.odb ECO_PLAN=$(ECO1_OUT)/plan.json ECO_OUTPUT=$@ $(OPENROAD) eco/edit.tcl)

# The bound on rerouted nets, from the edited database before routing
$(ECO1_OUT)/reports/eco_bounds.txt: $(ECO1_OUT)/bounds.stamp
	$(call run_stage,eco1_bounds,env $(ECO1_ENV) ECO_INPUT=$(ECO1_OUT)/edit.odb ECO_EDIT_REPORT=$(ECO1_OUT)/reports/eco_edit.txt ECO_BOUNDS=$@ $(OPENROAD) eco/bounds.tcl)

$(ECO1_OUT)/detail_route.odb: $(ECO1_OUT)/detail_route.stamp $(ECO1_OUT)/reports/eco_bounds.txt
	$(call run_stage,eco1_route,env $(ECO1_ENV) ECO_INPUT=$(ECO1_OUT)/edit.odb ECO_OUTPUT=$@ ECO_DRC=$(ECO1_OUT)/reports/detail_route_drc.rpt eco/route.sh)

$(ECO1_OUT)/eco.odb: $(ECO1_OUT)/eco.stamp
	$(call run_stage,eco1_repair,env $(ECO1_ENV) flow/eco.sh)

# FINAL DATABASE, GDS AND VIEWS
$(ECO1_OUT)/final.odb: $(ECO1_OUT)/final.stamp
	$(call run_stage,eco1_final,env $(ECO1_ENV) $(OPENROAD) flow/final.tcl)

$(ECO1_OUT)/final.def $(ECO1_OUT)/final.v: $(ECO1_OUT)/final.odb

$(ECO1_OUT)/final.gds: $(ECO1_OUT)/stream_gds.stamp
	$(call run_stage,eco1_stream_gds,env $(ECO1_ENV) $(PYTHON_EXE) flow/stream_gds.py $(ECO1_OUT)/final.def $@)

ECO1_VIEWS := $(ECO1_OUT)/views
ECO1_VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/borneo_djr_$(mode)_$(shell echo $(corner) | tr A-Z a-z).lib))

eco1-views: $(ECO1_VIEWS)/borneo_djr.lef $(ECO1_VIEW_LIBS) $(ECO1_VIEWS)/borneo_djr.gds $(ECO1_VIEWS)/func.sdc $(ECO1_VIEWS)/shift.sdc

$(ECO1_VIEWS)/borneo_djr.lef: $(ECO1_OUT)/abstract.stamp
	$(call run_stage,eco1_abstract,env $(ECO1_ENV) $(OPENROAD) flow/abstract.tcl)

$(ECO1_VIEWS)/borneo_djr.spef: $(ECO1_VIEWS)/borneo_djr.lef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco1_stamp,view_$(mode)_$(corner),$(ECO1_VIEWS)/borneo_djr.spef flow/views.tcl flow/clock_gate_liberty.tcl constraints/$(mode).sdc,))))

define eco1_view_rule
$(ECO1_VIEWS)/borneo_djr_$(1)_$(shell echo $(2) | tr A-Z a-z).lib: $(ECO1_OUT)/view_$(1)_$(2).stamp
	$$(call run_stage,eco1_view_$(1)_$(2),env $(ECO1_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco1_view_rule,$(mode),$(corner)))))

$(ECO1_VIEWS)/borneo_djr.gds: $(ECO1_OUT)/final.gds
	cp $< $@

$(ECO1_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(ECO1_VIEWS)
	cmp -s $< $@ || cp $< $@

# OWN CHECKS ON THE ECO DATABASE
# The scan check also runs the functional mode with traffic and expects every
# scan output at 0. The idle power check runs the patched copy's RTL and bench.
ECO1_CHECKS   := build/checks/eco1
ECO1_SPEF     := $(ECO1_CHECKS)/clock_tree/extracted.spef
ECO1_FUNCTIONAL_CYCLES ?= 2000

eco1-checks: $(ECO1_OUT)/final.odb
	@status=0; \
	checks/clock_tree/run.sh --db $(ECO1_OUT)/final.odb --out $(ECO1_CHECKS)/clock_tree || status=1; \
	checks/hold_buffers/run.sh --db $(ECO1_OUT)/final.odb --spef $(ECO1_SPEF) --out $(ECO1_CHECKS)/hold_buffers || status=1; \
	checks/idle_power/run.sh --db $(ECO1_OUT)/final.odb --spef $(ECO1_SPEF) --design $(ECO1_SRC)/design.json --bench $(ECO1_SRC)/tb/borneo_djr_tb.sv --out $(ECO1_CHECKS)/idle_power || status=1; \
	checks/scan_shift/run.sh --db $(ECO1_OUT)/final.odb --functional-cycles $(ECO1_FUNCTIONAL_CYCLES) --out $(ECO1_CHECKS)/scan_shift || status=1; \
	checks/slvt_share/run.sh --db $(ECO1_OUT)/final.odb --out $(ECO1_CHECKS)/slvt_share || status=1; \
	checks/utilization/run.sh --db $(ECO1_OUT)/final.odb --floorplan $(FLOW_OUT)/floorplan.odb --out $(ECO1_CHECKS)/utilization || status=1; \
	exit $$status

eco1-signoff: eco1-views
	@status=0; \
	signoff run signoff/borneo_djr_eco1.toml --out build/signoff/eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	checks/views/run.sh --views $(ECO1_VIEWS) --out $(ECO1_CHECKS)/views || status=1; \
	exit $$status

# LAYOUT PICTURE WITH THE NEW CELLS MARKED
$(ECO1_OUT)/final.png: $(ECO1_OUT)/image.stamp
	klayout -zz -rd def_file=$(ECO1_OUT)/final.def -rd png_file=$@ -r eco/image.py
