# GDS merge and pictures, with open tools
MERGE_GDS = $(or $(PYTHON_EXE),python3) scripts/merge_gds.py
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SHRINK_PICTURE = convert -resize 600x -colors 64

# clock tree, routing and hand-off views of a lane configuration, each stage from the database of the one before
KIT = $(FLOW_HOME)/platforms/asap7
BACKEND_STAGES = cts/1_stitch cts/2_cts route/1_route route/2_eco

# The fakeram macros have no drawn layout and stay empty cells in the GDS, as in the stock flow.
LANE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(walker_lane_MACROS),$(KIT)/lef/$(macro).lef)
LANE_CELL_GDS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define lane_stage_inputs
$(BUILD)/$(1)/cts/1_stitch.input = $(BUILD)/$(1)/place/8_repair.odb
$(BUILD)/$(1)/cts/2_cts.input = $(BUILD)/$(1)/cts/1_stitch.odb
$(BUILD)/$(1)/route/1_route.input = $(BUILD)/$(1)/cts/2_cts.odb
$(BUILD)/$(1)/route/2_eco.input = $(BUILD)/$(1)/route/1_route.odb
endef

define lane_backend

# final DEF, netlist and reports from the routed database after its ECO stage
$(BUILD)/$(1)/final/walker_lane.input = $(BUILD)/$(1)/route/2_eco.odb
$(BUILD)/$(1)/final/walker_lane.hash: $(BUILD)/$(1)/route/2_eco.odb flow/load.tcl flow/lane/settings.tcl \
  $(call level_sdc,$(1)) flow/finish.tcl FORCE
	$$(call update_hash,$$($(1)_LAYOUT_ENV))
$(BUILD)/$(1)/final/walker_lane.def: $(BUILD)/$(1)/final/walker_lane.hash
	$$($(1)_LAYOUT_ENV) FLOW_IN=$(BUILD)/$(1)/route/2_eco.odb FLOW_OUT=$$@ \
	  $$(LAYOUT) -log $(BUILD)/$(1)/final/finish.log flow/finish.tcl > /dev/null
$(BUILD)/$(1)/final/walker_lane.v: $(BUILD)/$(1)/final/walker_lane.def ;

$(BUILD)/$(1)/final/walker_lane.gds: $(BUILD)/$(1)/final/walker_lane.def scripts/merge_gds.py
	$$(MERGE_GDS) --tech $$(KIT)/KLayout/asap7.lyt $$(addprefix --lef ,$$(LANE_LEFS)) $$(addprefix --gds ,$$(LANE_CELL_GDS)) \
	  --allow-empty 'fakeram.*' --top walker_lane $$< $(BUILD)/$(1)/final/partial.gds > $(BUILD)/$(1)/final/gds.log 2>&1
	mv $(BUILD)/$(1)/final/partial.gds $$@

# views of the routed lane for the top, one corner a session, from constraints without the port drivers
$(BUILD)/$(1)/final/views.sdc: $(call level_sdc,$(1))
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@
$(BUILD)/$(1)/final/walker_lane_%.hash: $(BUILD)/$(1)/route/2_eco.odb $(BUILD)/$(1)/final/views.sdc flow/final_views.tcl \
  flow/load.tcl flow/lane/settings.tcl FORCE
	$$(call update_hash,$$*)
$(BUILD)/$(1)/final/walker_lane_%.lib: $(BUILD)/$(1)/final/walker_lane_%.hash
	$$($(1)_LAYOUT_ENV) FLOW_SDC=$(BUILD)/$(1)/final/views.sdc FLOW_CORNERS=$$(call view_corner,$$*) \
	  FLOW_IN=$(BUILD)/$(1)/route/2_eco.odb FLOW_OUT=$$@ $$(if $$(filter ss,$$*),FLOW_LEF=$(BUILD)/$(1)/final/walker_lane.lef) \
	  $$(LAYOUT) -log $(BUILD)/$(1)/final/walker_lane_$$*.log flow/final_views.tcl > /dev/null
$(BUILD)/$(1)/final/walker_lane.lef: $(BUILD)/$(1)/final/walker_lane_ss.lib ;

$(1)_HANDOFF = $(BUILD)/$(1)/final/walker_lane.def $(BUILD)/$(1)/final/walker_lane.v $(BUILD)/$(1)/final/walker_lane.gds \
  $(BUILD)/$(1)/final/walker_lane.lef $(foreach corner,ss tt ff,$(BUILD)/$(1)/final/walker_lane_$(corner).lib)
endef

define backend_stage
$(BUILD)/$(1)/$(2).hash: $(call stage_inputs,$(BUILD)/$(1)/$(2),$(1)) flow/scan_order.tcl flow/eco_steps.tcl FORCE
	$$(call update_hash,$$($(1)_LAYOUT_ENV))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$($(1)_LAYOUT_ENV) FLOW_IN=$$($(BUILD)/$(1)/$(2).input) FLOW_OUT=$$@ \
	  $$(LAYOUT) -log $(BUILD)/$(1)/$(2).log $(call stage_script,$(1),$(call stage_name,$(notdir $(2)))) > /dev/null
endef

LANE_CONFIGURATIONS = walker_lane walker_lane_final walker_lane_1g
$(foreach configuration,$(LANE_CONFIGURATIONS),$(eval $(call lane_stage_inputs,$(configuration))))
$(foreach configuration,$(LANE_CONFIGURATIONS),$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(configuration),$(stage)))))
$(foreach configuration,$(LANE_CONFIGURATIONS),$(eval $(call lane_backend,$(configuration))))
LANE_HANDOFF = $(walker_lane_HANDOFF)
LANE_FINAL_HANDOFF = $(walker_lane_final_HANDOFF)
LANE_1G_HANDOFF = $(walker_lane_1g_HANDOFF)
lane-final: $(LANE_HANDOFF)
lane-final-revision: $(LANE_FINAL_HANDOFF)
lane-1g: $(LANE_1G_HANDOFF)

# picture of the routed lane, for runs/
runs/walker_lane_routed.png: $(BUILD)/walker_lane/final/walker_lane.def flow/picture.tcl
	FLOW_MACROS="$(walker_lane_MACROS)" FLOW_IN=$< FLOW_OUT=$(BUILD)/walker_lane/final/picture.png $(PICTURE) flow/picture.tcl \
	  > $(BUILD)/walker_lane/final/picture.log 2>&1
	$(SHRINK_PICTURE) $(BUILD)/walker_lane/final/picture.png $@

# sign-off of each lane configuration, one whole run at a time on the machine
signoff-lane: $(LANE_HANDOFF)
	$(SIGNOFF_RUN) signoff/walker_lane.toml
signoff-lane-final-revision: $(LANE_FINAL_HANDOFF)
	$(SIGNOFF_RUN) signoff/walker_lane_final.toml
signoff-lane-1g: $(LANE_1G_HANDOFF)
	$(SIGNOFF_RUN) signoff/walker_lane_1g.toml
.PHONY: lane-final lane-final-revision lane-1g signoff-lane signoff-lane-final-revision signoff-lane-1g
