# RELEASE 1.5
# The release flow on the repaired sources: the RTL with ECO 1's and ECO 3's
# patches, and the constraints with ECO 3's. The flow runs in ECO 3's tree of
# links, whose constraints folder is the patched copy, so that its scripts
# read the repaired SDC unchanged. The repair after routing is ECO 3's, in
# func, shift and capture, with the hold margin and delay cell of ECO 2.
# Routed only where the repair changed nets, the router stopped on pins
# without an access point (DRT-1231) on nets that the repair had not touched,
# twice in a row, so every wire is destroyed after the repair and the whole
# block is routed again from its guides. ECO 1's scan output gates, which the
# release flow's chain stage does not make, and buffers for clock sinks far
# from their leaf driver are added to the routed database ahead of the repair
# (eco/release15_patch.tcl).
R15_OUT    := build/release15
CLOCK_SINK_REACH ?= 80
R15_MODES  := func shift capture
R15_CHECKS := build/checks/release15
R15_REPAIR := env ECO_REPAIR_INPUT=$(R15_OUT)/patched.odb ECO_HOLD_MARGIN_PS=$(ECO3_HOLD_MARGIN_PS) ECO2_HOLD_CELLS='$(ECO3_HOLD_CELLS)' eco/eco3_repair.sh
R15_SIGNOFF := signoff run signoff/borneo_djr_release15.toml
R15_MAKE   := $(MAKE) --no-print-directory -C $(ECO3_TREE) -f $(CURDIR)/Makefile FLOW_OUT=$(R15_OUT) \
  RTL_FILES="$$(cat $(ECO3_SRC)/rtl_files.txt)" \
  ECO_STAGE="$(R15_REPAIR)" ECO_STAGE_SETTINGS=" $(ECO3_HOLD_MARGIN_PS) $(ECO3_HOLD_CELLS)" \
  ECO_STAGE_FILES="$(R15_OUT)/patched.odb eco/eco3_repair.sh flow/eco.tcl eco/capture_repair.tcl eco/eco3_unroute.tcl eco/route.tcl constraints/capture.sdc" \
  VIEW_MODES="$(R15_MODES)"

.PHONY: release15 release15-place release15-views release15-checks release15-signoff release15-image

release15: $(ECO3_SRC)/design.json
	$(R15_MAKE) $(R15_OUT)/final.gds

# PATCHES ON THE ROUTED DATABASE
# Made by the flow's make in ECO 3's tree, as an input of the repair stage
$(R15_OUT)/patch.stamp: $(R15_OUT)/detail_route.odb flow/setup.tcl eco/release15_patch.tcl FORCE
	@{ sha256sum $(R15_OUT)/detail_route.odb flow/setup.tcl eco/release15_patch.tcl; echo '$(ECO_SCAN_GATE) $(SCAN_CHAINS) $(CTS_BUFFER) $(CLOCK_SINK_REACH)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15_OUT)/patched.odb: $(R15_OUT)/patch.stamp
	$(call run_stage,release15_patch,env CLOCK_SINK_REACH=$(CLOCK_SINK_REACH) ECO_INPUT=$(R15_OUT)/detail_route.odb ECO_OUTPUT=$@ $(OPENROAD) eco/release15_patch.tcl)

release15-place: $(ECO3_SRC)/design.json
	$(R15_MAKE) $(R15_OUT)/detail_place.odb

release15-views: release15
	$(R15_MAKE) views

release15-image: release15
	$(R15_MAKE) $(R15_OUT)/final.png

# OWN CHECKS AND SIGN-OFF
# ECO 3's own checks, on this database
release15-checks: release15
	@$(MAKE) --no-print-directory eco3-checks ECO3_CHECK_DB=$(R15_OUT)/final.odb ECO3_CHECK_FLOORPLAN=$(R15_OUT)/floorplan.odb ECO3_CHECK_SYNCHRONIZERS=$(R15_OUT)/synchronizers.txt ECO3_CHECKS=$(R15_CHECKS)

# The release's runs give R15_SIGNOFF_FLAGS=--record, then --release in a run
# of its own, which compares the figures with the record
R15_SIGNOFF_FLAGS ?=
release15-signoff: release15-views
	@status=0; \
	$(R15_SIGNOFF) $(R15_SIGNOFF_FLAGS) --out build/signoff/release15 || status=1; \
	$(MAKE) --no-print-directory release15-checks || status=1; \
	$(ECO3_CHECK) checks/views/run.sh --views $(R15_OUT)/views --modes "$(R15_MODES)" --out $(R15_CHECKS)/views || status=1; \
	exit $$status
