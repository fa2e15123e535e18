# GDS merge and pictures, with open tools
MERGE_GDS = $(or $(PYTHON_EXE),python3) scripts/merge_gds.py
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SHRINK_PICTURE = convert -resize 600x -colors 64

# clock tree, routing and hand-off views of the lane, each stage from the database of the one before
LANE = $(BUILD)/walker_lane
LANE_FINAL = $(LANE)/final
KIT = $(FLOW_HOME)/platforms/asap7
BACKEND_STAGES = cts/1_stitch cts/2_cts route/1_route route/2_eco
$(LANE)/cts/1_stitch.input = $(LANE)/place/8_repair.odb
$(LANE)/cts/2_cts.input = $(LANE)/cts/1_stitch.odb
$(LANE)/route/1_route.input = $(LANE)/cts/2_cts.odb
$(LANE)/route/2_eco.input = $(LANE)/route/1_route.odb

define backend_stage
$(LANE)/$(1).hash: $(call stage_inputs,$(LANE)/$(1),walker_lane) FORCE
	$$(call update_hash,$$(walker_lane_LAYOUT_ENV))
$(LANE)/$(1).odb: $(LANE)/$(1).hash
	$$(walker_lane_LAYOUT_ENV) FLOW_IN=$$($(LANE)/$(1).input) FLOW_OUT=$$@ \
	  $$(LAYOUT) -log $(LANE)/$(1).log $(call stage_script,walker_lane,$(call stage_name,$(notdir $(1)))) > /dev/null
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# final DEF, netlist and reports from the routed database after its ECO stage
$(LANE_FINAL)/walker_lane.input = $(LANE)/route/2_eco.odb
$(LANE_FINAL)/walker_lane.hash: $($(LANE_FINAL)/walker_lane.input) flow/load.tcl flow/lane/settings.tcl \
  constraints/walker_lane.func.sdc flow/finish.tcl FORCE
	$(call update_hash,$(walker_lane_LAYOUT_ENV))
$(LANE_FINAL)/walker_lane.def: $(LANE_FINAL)/walker_lane.hash
	$(walker_lane_LAYOUT_ENV) FLOW_IN=$($(LANE_FINAL)/walker_lane.input) FLOW_OUT=$@ \
	  $(LAYOUT) -log $(LANE_FINAL)/finish.log flow/finish.tcl > /dev/null
$(LANE_FINAL)/walker_lane.v: $(LANE_FINAL)/walker_lane.def ;

# The fakeram macros have no drawn layout and stay empty cells in the GDS, as in the stock flow.
LANE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(walker_lane_MACROS),$(KIT)/lef/$(macro).lef)
LANE_CELL_GDS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(LANE_FINAL)/walker_lane.gds: $(LANE_FINAL)/walker_lane.def scripts/merge_gds.py
	$(MERGE_GDS) --tech $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(LANE_LEFS)) $(addprefix --gds ,$(LANE_CELL_GDS)) \
	  --allow-empty 'fakeram.*' --top walker_lane $< $(LANE_FINAL)/partial.gds > $(LANE_FINAL)/gds.log 2>&1
	mv $(LANE_FINAL)/partial.gds $@

# views of the routed lane for the top, one corner a session, from constraints without the port drivers
$(LANE_FINAL)/views.sdc: constraints/walker_lane.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(LANE_FINAL)/walker_lane_%.hash: $(LANE)/route/2_eco.odb $(LANE_FINAL)/views.sdc flow/final_views.tcl \
  flow/load.tcl flow/lane/settings.tcl FORCE
	$(call update_hash,$*)
$(LANE_FINAL)/walker_lane_%.lib: $(LANE_FINAL)/walker_lane_%.hash
	$(walker_lane_LAYOUT_ENV) FLOW_SDC=$(LANE_FINAL)/views.sdc FLOW_CORNERS=$(call view_corner,$*) \
	  FLOW_IN=$(LANE)/route/2_eco.odb FLOW_OUT=$@ $(if $(filter ss,$*),FLOW_LEF=$(LANE_FINAL)/walker_lane.lef) \
	  $(LAYOUT) -log $(LANE_FINAL)/walker_lane_$*.log flow/final_views.tcl > /dev/null
$(LANE_FINAL)/walker_lane.lef: $(LANE_FINAL)/walker_lane_ss.lib ;

LANE_HANDOFF = $(LANE_FINAL)/walker_lane.def $(LANE_FINAL)/walker_lane.v $(LANE_FINAL)/walker_lane.gds \
  $(LANE_FINAL)/walker_lane.lef $(foreach corner,ss tt ff,$(LANE_FINAL)/walker_lane_$(corner).lib)
lane-final: $(LANE_HANDOFF)

# picture of the routed lane, for runs/
runs/walker_lane_routed.png: $(LANE_FINAL)/walker_lane.def flow/picture.tcl
	FLOW_MACROS="$(walker_lane_MACROS)" FLOW_IN=$< FLOW_OUT=$(LANE_FINAL)/picture.png $(PICTURE) flow/picture.tcl \
	  > $(LANE_FINAL)/picture.log 2>&1
	$(SHRINK_PICTURE) $(LANE_FINAL)/picture.png $@

# sign-off of the lane, one whole run at a time on the machine
signoff-lane: $(LANE_HANDOFF)
	signoff run signoff/walker_lane.toml
.PHONY: lane-final signoff-lane
