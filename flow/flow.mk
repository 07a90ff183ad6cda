# SETTINGS
FLOW_OUT      ?= build/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS   ?= 6
DESIGN_TOP    := borneo_djr

# RTL files come from design.json, else from the flow's own list
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files") or []))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(shell cat flow/rtl_files.txt)
endif

# SYNTHESIS
# ABC sees no wires, derates or flop delays, so it maps to about half the period.
ABC_DELAY_PS     ?= 450
SYNTH_VT         ?= R
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*
CLOCK_GATE_MIN   ?= 4

# FLOORPLAN
DIE_WIDTH        := 251.10
DIE_HEIGHT       := 167.40
MAX_UTILIZATION  := 58
CORE_MARGIN      := 2.16
MACRO_HALO       := 2.0
MACRO_STACK_GAP  := 0.48
BANK_CHANNEL     := 18.0
MIN_ROW_LENGTH   := 14.0
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# PLACEMENT
PLACE_DENSITY    ?= 0.62
SCAN_CHAINS      := 16
PORT_BUFFER      := BUFx2_ASAP7_75t_R

# CLOCK TREE AND REPAIR
CTS_VT              ?= SL
CTS_BUFFER          ?= BUFx12_ASAP7_75t_$(CTS_VT)
CTS_ROOT_MUX        ?= AO22x2_ASAP7_75t_$(CTS_VT)
CTS_ROOT_GATE       ?= ICGx4_ASAP7_75t_$(CTS_VT)
CTS_BRANCH_BUFFER   ?= BUFx16f_ASAP7_75t_$(CTS_VT)
CTS_GATE_SINKS      ?= 16
CTS_GATE_SPAN       ?= 20
CTS_CLUSTER_BUFFER  ?= BUFx4f_ASAP7_75t_$(CTS_VT)
CTS_MACRO_BUFFER    ?= BUFx12_ASAP7_75t_$(CTS_VT)
CTS_LEAF_PAD        ?= BUFx4f_ASAP7_75t_L
CTS_LEAF_WINDOW_PS  ?= 24
CTS_LEAF_ROUNDS     ?= 3
CTS_PAD_BUFFER      ?= BUFx12_ASAP7_75t_L
CTS_PAD_STEP_PS     ?= 16
SCAN_PAD_BUFFER     ?= BUFx4f_ASAP7_75t_L
CTS_BUFFER_DISTANCE ?= 60
SETUP_MARGIN_PS  ?= 20
HOLD_MARGIN_PS   ?= 15
SHIFT_HOLD_MARGIN_PS ?= 10
SLEW_MARGIN_PCT  ?= 20
ECO_HOLD_MARGIN_PS ?= 4
ECO_PASSES       ?= 1

# ROUTING
ROUTE_ADJUSTMENT ?= 0.25
FILL_CELLS       := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

export FLOW_OUT PLATFORM_DIR NUM_THREADS DESIGN_TOP RTL_FILES
export ABC_DELAY_PS SYNTH_VT SYNTH_DONT_USE CLOCK_GATE_MIN
export DIE_WIDTH DIE_HEIGHT MAX_UTILIZATION CORE_MARGIN MACRO_HALO MACRO_STACK_GAP BANK_CHANNEL MIN_ROW_LENGTH
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS PORT_BUFFER
export CTS_VT CTS_BUFFER CTS_ROOT_MUX CTS_BRANCH_BUFFER CTS_ROOT_GATE CTS_GATE_SINKS CTS_GATE_SPAN CTS_CLUSTER_BUFFER CTS_LEAF_PAD CTS_LEAF_WINDOW_PS CTS_LEAF_ROUNDS CTS_MACRO_BUFFER CTS_PAD_BUFFER CTS_PAD_STEP_PS SCAN_PAD_BUFFER CTS_BUFFER_DISTANCE SETUP_MARGIN_PS HOLD_MARGIN_PS SHIFT_HOLD_MARGIN_PS SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS ECO_PASSES ROUTE_ADJUSTMENT FILL_CELLS

FLOW_SDC   := constraints/func.sdc
PLACED_ODB := $(FLOW_OUT)/detail_place.odb
OPENROAD   := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: synth floorplan pdn scan global_place chains detail_place place release-check-floorplan flow-image flow-congestion FORCE
.DELETE_ON_ERROR:

synth:        $(FLOW_OUT)/synth.v
floorplan:    $(FLOW_OUT)/floorplan.odb
pdn:          $(FLOW_OUT)/pdn.odb
scan:         $(FLOW_OUT)/scan.odb
global_place: $(FLOW_OUT)/global_place.odb
chains:       $(FLOW_OUT)/chains.odb
detail_place: $(FLOW_OUT)/detail_place.odb
place:        detail_place

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes. The stamp is
# rewritten only on a change, so file dates alone never restart a stage.
define stage_stamp
$(FLOW_OUT)/$(1).stamp: $(2) FORCE
	@mkdir -p $(FLOW_OUT)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run a stage with its log and elapsed time
define run_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "=== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(FLOW_OUT)/logs/$(1).log; echo "stage $(1) failed, log in $(FLOW_OUT)/logs/$(1).log"; exit 1; \
	fi; \
	elapsed=$$(( $$(date +%s) - start )); \
	touch $(FLOW_OUT)/times.txt; sed -i '/^$(1) /d' $(FLOW_OUT)/times.txt; \
	echo "$(1) $$elapsed s" >> $(FLOW_OUT)/times.txt; echo "=== $(1) done in $$elapsed s"
endef

$(eval $(call stage_stamp,synth,$(RTL_FILES) flow/synth.tcl flow/abc.script,$(ABC_DELAY_PS) $(SYNTH_VT) $(SYNTH_DONT_USE) $(CLOCK_GATE_MIN)))
$(eval $(call stage_stamp,floorplan,$(FLOW_OUT)/synth.v flow/setup.tcl flow/floorplan.tcl,$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_STACK_GAP) $(BANK_CHANNEL) $(MIN_ROW_LENGTH) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call stage_stamp,pdn,$(FLOW_OUT)/floorplan.odb flow/setup.tcl flow/pdn.tcl,))
$(eval $(call stage_stamp,scan,$(FLOW_OUT)/pdn.odb $(FLOW_OUT)/synchronizers.txt flow/setup.tcl flow/scan.tcl,))
$(eval $(call stage_stamp,global_place,$(FLOW_OUT)/scan.odb flow/setup.tcl flow/global_place.tcl $(FLOW_SDC),$(PLACE_DENSITY)))
$(eval $(call stage_stamp,chains,$(FLOW_OUT)/global_place.odb $(FLOW_OUT)/synchronizers.txt flow/setup.tcl flow/chains.tcl $(FLOW_SDC),$(SCAN_CHAINS) $(PORT_BUFFER)))
$(eval $(call stage_stamp,detail_place,$(FLOW_OUT)/chains.odb flow/setup.tcl flow/detail_place.tcl $(FLOW_SDC),))

# STAGES
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.stamp
	$(call run_stage,synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)

$(FLOW_OUT)/synchronizers.txt: $(FLOW_OUT)/synth.v

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.stamp
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_OUT)/global_place.odb: $(FLOW_OUT)/global_place.stamp
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_OUT)/chains.odb: $(FLOW_OUT)/chains.stamp
	$(call run_stage,chains,$(OPENROAD) flow/chains.tcl)

$(FLOW_OUT)/detail_place.odb: $(FLOW_OUT)/detail_place.stamp
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

# CHECKS AND PICTURE
release-check-floorplan: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) $(OPENROAD) flow/check_floorplan.tcl

flow-image: $(FLOW_OUT)/detail_place.png $(FLOW_OUT)/final.png

# Track use of the routed signal wires on M2 to M7, in tiles of 2 um
flow-congestion: $(FLOW_OUT)/final_congestion.png

$(eval $(call stage_stamp,final_congestion,$(FLOW_OUT)/final.def flow/congestion.py,))
$(eval $(call stage_stamp,detail_place_image,$(PLACED_ODB) flow/image.py,))
$(eval $(call stage_stamp,final_image,$(FLOW_OUT)/final.def flow/image.py,))

$(FLOW_OUT)/final_congestion.png: $(FLOW_OUT)/final_congestion.stamp
	python3 flow/congestion.py $(FLOW_OUT)/final.def $@

$(FLOW_OUT)/detail_place.png: $(FLOW_OUT)/detail_place_image.stamp
	klayout -zz -rd def_file=$(FLOW_OUT)/detail_place.def -rd png_file=$@ -r flow/image.py

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final_image.stamp
	klayout -zz -rd def_file=$(FLOW_OUT)/final.def -rd png_file=$@ -r flow/image.py

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts cts_shift cts_repair global_route global_route_shift detail_route eco final route
cts:          $(FLOW_OUT)/cts.odb
cts_shift:    $(FLOW_OUT)/cts_shift.odb
cts_repair:   $(FLOW_OUT)/cts_repair.odb
global_route: $(FLOW_OUT)/global_route.odb
global_route_shift: $(FLOW_OUT)/global_route_shift.odb
detail_route: $(FLOW_OUT)/detail_route.odb
eco:          $(FLOW_OUT)/eco.odb
route:        detail_route
final:        $(FLOW_OUT)/final.gds

SHIFT_SDC  := constraints/shift.sdc
PYTHON_EXE ?= python3

# The timing repair after routing, its scripts and its own settings
ECO_STAGE          ?= flow/eco.sh
ECO_STAGE_FILES    ?= flow/eco.sh flow/eco.tcl flow/eco_route.tcl
ECO_STAGE_SETTINGS ?=

$(eval $(call stage_stamp,cts,$(PLACED_ODB) flow/setup.tcl flow/cts.tcl $(FLOW_SDC),$(CTS_VT) $(CTS_BUFFER) $(CTS_ROOT_MUX) $(CTS_BRANCH_BUFFER) $(CTS_ROOT_GATE) $(CTS_GATE_SINKS) $(CTS_GATE_SPAN) $(CTS_CLUSTER_BUFFER) $(CTS_LEAF_PAD) $(CTS_LEAF_WINDOW_PS) $(CTS_LEAF_ROUNDS) $(CTS_MACRO_BUFFER) $(CTS_PAD_BUFFER) $(CTS_PAD_STEP_PS) $(CTS_BUFFER_DISTANCE)))
$(eval $(call stage_stamp,cts_shift,$(FLOW_OUT)/cts.odb flow/setup.tcl flow/cts_shift.tcl $(SHIFT_SDC),$(SCAN_PAD_BUFFER) $(SHIFT_HOLD_MARGIN_PS) $(SLEW_MARGIN_PCT)))
$(eval $(call stage_stamp,cts_repair,$(FLOW_OUT)/cts_shift.odb flow/setup.tcl flow/cts_repair.tcl $(FLOW_SDC),$(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(SLEW_MARGIN_PCT)))
$(eval $(call stage_stamp,global_route,$(FLOW_OUT)/cts_repair.odb flow/setup.tcl flow/global_route.tcl $(FLOW_SDC),$(ROUTE_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(SLEW_MARGIN_PCT)))
$(eval $(call stage_stamp,global_route_shift,$(FLOW_OUT)/global_route.odb flow/setup.tcl flow/global_route_shift.tcl $(SHIFT_SDC),$(ROUTE_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(HOLD_MARGIN_PS) $(SLEW_MARGIN_PCT)))
$(eval $(call stage_stamp,detail_route,$(FLOW_OUT)/global_route_shift.odb flow/setup.tcl flow/detail_route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call stage_stamp,eco,$(FLOW_OUT)/detail_route.odb flow/setup.tcl $(ECO_STAGE_FILES) $(FLOW_SDC) $(SHIFT_SDC),$(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT) $(ECO_HOLD_MARGIN_PS) $(ECO_PASSES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT)$(ECO_STAGE_SETTINGS)))
$(eval $(call stage_stamp,final,$(FLOW_OUT)/eco.odb flow/setup.tcl flow/final.tcl $(FLOW_SDC),$(FILL_CELLS)))

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_OUT)/cts_shift.odb: $(FLOW_OUT)/cts_shift.stamp
	$(call run_stage,cts_shift,$(OPENROAD) flow/cts_shift.tcl)

$(FLOW_OUT)/cts_repair.odb: $(FLOW_OUT)/cts_repair.stamp
	$(call run_stage,cts_repair,$(OPENROAD) flow/cts_repair.tcl)

$(FLOW_OUT)/global_route.odb: $(FLOW_OUT)/global_route.stamp
	$(call run_stage,global_route,$(OPENROAD) flow/global_route.tcl)

$(FLOW_OUT)/global_route_shift.odb: $(FLOW_OUT)/global_route_shift.stamp
	$(call run_stage,global_route_shift,$(OPENROAD) flow/global_route_shift.tcl)

$(FLOW_OUT)/detail_route.odb: $(FLOW_OUT)/detail_route.stamp
	$(call run_stage,detail_route,$(OPENROAD) flow/detail_route.tcl)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.stamp
	$(call run_stage,eco,$(ECO_STAGE))

# The final stage writes the database, DEF and netlist, then streams the GDS.
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.stamp
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb

$(eval $(call stage_stamp,stream_gds,$(FLOW_OUT)/final.def flow/stream_gds.py,))
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/stream_gds.stamp
	$(call run_stage,stream_gds,$(PYTHON_EXE) flow/stream_gds.py $(FLOW_OUT)/final.def $@)
