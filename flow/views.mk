# HAND-OFF VIEWS
# Abstract, netlist and SPEF from the final database, then one Liberty model
# for each mode and corner, each in a session of its own.
VIEW_MODES   := func shift
VIEW_CORNERS := SS TT FF
VIEWS_OUT    := $(FLOW_OUT)/views
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/borneo_djr_$(mode)_$(shell echo $(corner) | tr A-Z a-z).lib))

.PHONY: views

views: $(VIEWS_OUT)/borneo_djr.lef $(VIEW_LIBS) $(VIEWS_OUT)/borneo_djr.gds $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(mode).sdc)

$(eval $(call stage_stamp,abstract,$(FLOW_OUT)/final.odb flow/abstract.tcl,))
$(VIEWS_OUT)/borneo_djr.lef: $(FLOW_OUT)/abstract.stamp
	$(call run_stage,abstract,$(OPENROAD) flow/abstract.tcl)

$(VIEWS_OUT)/borneo_djr.spef: $(VIEWS_OUT)/borneo_djr.lef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_stamp,view_$(mode)_$(corner),$(VIEWS_OUT)/borneo_djr.spef flow/views.tcl flow/clock_gate_liberty.tcl constraints/$(mode).sdc,))))

define view_rule
$(VIEWS_OUT)/borneo_djr_$(1)_$(shell echo $(2) | tr A-Z a-z).lib: $(FLOW_OUT)/view_$(1)_$(2).stamp
	$$(call run_stage,view_$(1)_$(2),env VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

$(VIEWS_OUT)/borneo_djr.gds: $(FLOW_OUT)/final.gds
	cp $< $@

$(VIEWS_OUT)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_OUT)
	cmp -s $< $@ || cp $< $@
