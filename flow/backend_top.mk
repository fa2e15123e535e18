# clock tree, routing and hand-off of the top, each stage from the database of the one before
TOP = $(BUILD)/fiber_walker
TOP_FINAL = $(TOP)/final
TOP_KIT = $(FLOW_HOME)/platforms/asap7

# The top's back end always takes the routed lane's views, and lists them among its stages' inputs, so that one
# make builds the routed lane first. A choice by what exists when make reads this file would record the placed
# lane's views in the stages' hashes of a first build while the recipes read the routed ones, and a later make
# would then redo the top's back end, and rewrite its final files while another configuration's sign-off reads them.
ROUTED_LANE_VIEWS = $(BUILD)/walker_lane/final
TOP_LANE_VIEWS = $(ROUTED_LANE_VIEWS)
TOP_LANE_FILES = $(TOP_LANE_VIEWS)/walker_lane.lef $(foreach corner,ss tt ff,$(TOP_LANE_VIEWS)/walker_lane_$(corner).lib)
TOP_BACKEND_ENV = FLOW_LEVEL=fiber_walker FLOW_LEVEL_DIR=top FLOW_SCRIPTS=flow FLOW_SDC=constraints/fiber_walker.func.sdc \
  FLOW_MACROS="$(fiber_walker_MACROS)" FLOW_BLOCK_LEF=$(TOP_LANE_VIEWS)/walker_lane.lef \
  FLOW_BLOCK_LIB_SLOW=$(TOP_LANE_VIEWS)/walker_lane_ss.lib FLOW_BLOCK_LIB_TYPICAL=$(TOP_LANE_VIEWS)/walker_lane_tt.lib \
  FLOW_BLOCK_LIB_FAST=$(TOP_LANE_VIEWS)/walker_lane_ff.lib

# the placed top, read again from its DEF with the lane's abstract of the back end
$(TOP)/cts/0_relink.hash: $(TOP)/place/8_repair.odb flow/top/relink.tcl $(TOP_LANE_FILES) FORCE
	$(call update_hash,$(TOP_BACKEND_ENV))
$(TOP)/cts/0_relink.odb: $(TOP)/cts/0_relink.hash
	$(TOP_BACKEND_ENV) FLOW_IN=$(TOP)/place/8_repair.def FLOW_OUT=$@ \
	  $(LAYOUT) -log $(TOP)/cts/0_relink.log flow/top/relink.tcl > /dev/null

# Its clock tree stage brings clk_cfg to the mean arrival of clk_core's registers, as the 1 GHz top's does.
TOP_BACKEND_STAGES = cts/1_stitch cts/2_balance route/1_route route/2_eco
$(TOP)/cts/1_stitch.input = $(TOP)/cts/0_relink.odb
$(TOP)/cts/2_balance.input = $(TOP)/cts/1_stitch.odb
$(TOP)/route/1_route.input = $(TOP)/cts/2_balance.odb
$(TOP)/route/2_eco.input = $(TOP)/route/1_route.odb

# Its ECO stage also gives constant outputs far from their buffers tie cells of their own (flow/top/constant_outputs.tcl).
top_stage_env = $(TOP_BACKEND_ENV) $(if $(filter route/2_eco,$(1)),FLOW_ECO_TIES=1)
define top_backend_stage
$(TOP)/$(1).hash: $(call stage_inputs,$(TOP)/$(1),fiber_walker) flow/top/noc_routing.tcl flow/cts.tcl flow/clock_balance.tcl \
  flow/scan_order.tcl flow/eco_steps.tcl flow/top/constant_outputs.tcl $(TOP_LANE_FILES) FORCE
	$$(call update_hash,$(call top_stage_env,$(1)))
$(TOP)/$(1).odb: $(TOP)/$(1).hash
	$(call top_stage_env,$(1)) FLOW_IN=$$($(TOP)/$(1).input) FLOW_OUT=$$@ \
	  $$(LAYOUT) -log $(TOP)/$(1).log $(call stage_script,fiber_walker,$(call stage_name,$(notdir $(1)))) > /dev/null
endef
$(foreach stage,$(TOP_BACKEND_STAGES),$(eval $(call top_backend_stage,$(stage))))

# final DEF, netlist, parasitics and reports from the routed database
$(TOP_FINAL)/fiber_walker.input = $(TOP)/route/2_eco.odb
$(TOP_FINAL)/fiber_walker.hash: $($(TOP_FINAL)/fiber_walker.input) flow/load.tcl flow/top/settings.tcl \
  constraints/fiber_walker.func.sdc $(call stage_script,fiber_walker,finish) $(TOP_LANE_FILES) FORCE
	$(call update_hash,$(TOP_BACKEND_ENV))
$(TOP_FINAL)/fiber_walker.def: $(TOP_FINAL)/fiber_walker.hash
	$(TOP_BACKEND_ENV) FLOW_IN=$($(TOP_FINAL)/fiber_walker.input) FLOW_OUT=$@ \
	  $(LAYOUT) -log $(TOP_FINAL)/finish.log $(call stage_script,fiber_walker,finish) > /dev/null
$(TOP_FINAL)/fiber_walker.v: $(TOP_FINAL)/fiber_walker.def ;

# GDS: the top's cells, each lane from its own GDS, and the cache banks empty, as the stock flow allows
TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(fiber_walker_MACROS),$(TOP_KIT)/lef/$(macro).lef) $(TOP_LANE_VIEWS)/walker_lane.lef
TOP_CELL_GDS = $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP_FINAL)/fiber_walker.gds: $(TOP_FINAL)/fiber_walker.def $(BUILD)/walker_lane/final/walker_lane.gds scripts/merge_gds.py
	$(MERGE_GDS) --tech $(TOP_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS) $(BUILD)/walker_lane/final/walker_lane.gds) \
	  --allow-empty 'fakeram.*' --top fiber_walker $< $(TOP_FINAL)/partial.gds > $(TOP_FINAL)/gds.log 2>&1
	mv $(TOP_FINAL)/partial.gds $@

TOP_HANDOFF = $(TOP_FINAL)/fiber_walker.def $(TOP_FINAL)/fiber_walker.v $(TOP_FINAL)/fiber_walker.gds
top-final: $(TOP_HANDOFF)

# picture of the routed top, for runs/
runs/fiber_walker_routed.png: $(TOP_FINAL)/fiber_walker.def flow/top/picture.tcl
	FLOW_MACROS="$(fiber_walker_MACROS)" FLOW_BLOCK_LEF=$(TOP_LANE_VIEWS)/walker_lane.lef FLOW_IN=$< FLOW_OUT=$@ \
	  $(PICTURE) flow/top/picture.tcl > $(TOP_FINAL)/picture.log 2>&1

# The placed top is pictured after its clock tree stage, which adds the hold and clock buffers, with its
# standard cells coloured by unit. The picture reads a DEF, because the drawing tools cannot read the database.
TOP_PICTURE_DB = $(TOP)/cts/2_balance.odb
TOP_PICTURE = $(TOP)/picture
UNIT_PICTURE = $(or $(PYTHON_EXE),python3) scripts/unit_picture.py
$(TOP_PICTURE)/fiber_walker.def: $(TOP_PICTURE_DB) flow/write_def.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< FLOW_OUT=$@ $(LAYOUT) -log $(TOP_PICTURE)/write_def.log flow/write_def.tcl > /dev/null
runs/fiber_walker_placed.png: $(TOP_PICTURE)/fiber_walker.def scripts/unit_picture.py $(TOP_LEFS)
	$(UNIT_PICTURE) $(addprefix --lef ,$(TOP_LEFS)) $< $@ > $(TOP_PICTURE)/picture.log 2>&1

# sign-off of the top, one whole run at a time on the machine
signoff-top: $(TOP_HANDOFF)
	$(SIGNOFF_RUN) signoff/fiber_walker.toml
.PHONY: top-final signoff-top

# The final revision's top is the base top's routed layout on the final lane's views. Its ECO stage repairs the
# slews at the lane pins, whose drivers differ from the base lane's, and the setup of paths to the lane pins,
# whose delays inside the lane differ, and the final lane's GDS is merged.
TOP_REVISION = $(BUILD)/fiber_walker_final
TOP_FINAL_REVISION = $(TOP_REVISION)/final
LANE_FINAL_REVISION = $(BUILD)/walker_lane_final/final
TOP_REVISION_ENV = $(subst $(TOP_LANE_VIEWS),$(LANE_FINAL_REVISION),$(TOP_BACKEND_ENV))
$(TOP_REVISION)/route/2_eco.hash: $(TOP)/route/2_eco.odb flow/load.tcl $(LAYOUT_HOOKS) flow/top/settings.tcl flow/top/eco.tcl \
  flow/eco_steps.tcl constraints/fiber_walker.func.sdc $(LANE_FINAL_REVISION)/walker_lane.lef \
  $(foreach corner,ss tt ff,$(LANE_FINAL_REVISION)/walker_lane_$(corner).lib) FORCE
	$(call update_hash,$(TOP_REVISION_ENV) FLOW_ECO_SLEWS=1 FLOW_ECO_SETUP=1)
$(TOP_REVISION)/route/2_eco.odb: $(TOP_REVISION)/route/2_eco.hash
	$(TOP_REVISION_ENV) FLOW_ECO_SLEWS=1 FLOW_ECO_SETUP=1 FLOW_IN=$(TOP)/route/2_eco.odb FLOW_OUT=$@ \
	  $(LAYOUT) -log $(TOP_REVISION)/route/2_eco.log flow/top/eco.tcl > /dev/null
$(TOP_FINAL_REVISION)/fiber_walker.hash: $(TOP_REVISION)/route/2_eco.odb flow/load.tcl flow/top/settings.tcl \
  constraints/fiber_walker.func.sdc flow/top/finish.tcl FORCE
	$(call update_hash,$(TOP_REVISION_ENV))
$(TOP_FINAL_REVISION)/fiber_walker.def: $(TOP_FINAL_REVISION)/fiber_walker.hash
	$(TOP_REVISION_ENV) FLOW_IN=$(TOP_REVISION)/route/2_eco.odb FLOW_OUT=$@ \
	  $(LAYOUT) -log $(TOP_FINAL_REVISION)/finish.log flow/top/finish.tcl > /dev/null
$(TOP_FINAL_REVISION)/fiber_walker.v: $(TOP_FINAL_REVISION)/fiber_walker.def ;

TOP_FINAL_REVISION_LEFS = $(filter-out $(TOP_LANE_VIEWS)/walker_lane.lef,$(TOP_LEFS)) $(LANE_FINAL_REVISION)/walker_lane.lef
$(TOP_FINAL_REVISION)/fiber_walker.gds: $(TOP_FINAL_REVISION)/fiber_walker.def $(LANE_FINAL_REVISION)/walker_lane.gds \
  $(LANE_FINAL_REVISION)/walker_lane.lef scripts/merge_gds.py
	@mkdir -p $(@D)
	$(MERGE_GDS) --tech $(TOP_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_FINAL_REVISION_LEFS)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS) $(LANE_FINAL_REVISION)/walker_lane.gds) \
	  --allow-empty 'fakeram.*' --top fiber_walker $< $(TOP_FINAL_REVISION)/partial.gds > $(TOP_FINAL_REVISION)/gds.log 2>&1
	mv $(TOP_FINAL_REVISION)/partial.gds $@

TOP_FINAL_REVISION_HANDOFF = $(TOP_FINAL_REVISION)/fiber_walker.def $(TOP_FINAL_REVISION)/fiber_walker.v \
  $(TOP_FINAL_REVISION)/fiber_walker.gds $(LANE_FINAL_HANDOFF)
top-final-revision: $(TOP_FINAL_REVISION_HANDOFF)
signoff-top-final-revision: $(TOP_FINAL_REVISION_HANDOFF)
	$(SIGNOFF_RUN) signoff/fiber_walker_final.toml
.PHONY: top-final-revision signoff-top-final-revision

# The 1 GHz grade's top is its own database from synthesis on, in the base top's floorplan, outline and pins, on
# the routed views of walker_lane_1g, so its back end starts from its own placed database.
TOP_1G = $(BUILD)/fiber_walker_1g
TOP_1G_FINAL = $(TOP_1G)/final
LANE_1G = $(BUILD)/walker_lane_1g/final
# Its clock tree stage is the common one with clk_cfg balanced against clk_core (flow/top/balance.tcl), and a
# threshold swap on paths short of setup follows its ECO stage (flow/top/swap.tcl).
TOP_1G_BACKEND_STAGES = cts/1_stitch cts/2_balance route/1_route route/2_eco route/3_swap
TOP_1G_ROUTED = $(TOP_1G)/route/3_swap.odb
$(TOP_1G)/cts/1_stitch.input = $(TOP_1G)/place/8_repair.odb
$(TOP_1G)/cts/2_balance.input = $(TOP_1G)/cts/1_stitch.odb
$(TOP_1G)/route/1_route.input = $(TOP_1G)/cts/2_balance.odb
$(TOP_1G)/route/2_eco.input = $(TOP_1G)/route/1_route.odb
$(TOP_1G)/route/3_swap.input = $(TOP_1G)/route/2_eco.odb
TOP_1G_ENV = $(fiber_walker_1g_LAYOUT_ENV) FLOW_BLOCK_LIB_TYPICAL=$(LANE_1G)/walker_lane_tt.lib

# Its ECO stage also repairs slews on the extracted wires, as the final top's does: the first sign-off of the
# grade's top found one port driver's slew over the limit.
top_1g_stage_env = $(TOP_1G_ENV) $(if $(filter route/2_eco,$(1)),FLOW_ECO_SLEWS=1)
define top_1g_stage
$(TOP_1G)/$(1).hash: $(call stage_inputs,$(TOP_1G)/$(1),fiber_walker_1g) flow/top/noc_routing.tcl flow/cts.tcl \
  flow/clock_balance.tcl flow/scan_order.tcl flow/eco_steps.tcl flow/top/constant_outputs.tcl FORCE
	$$(call update_hash,$(call top_1g_stage_env,$(1)))
$(TOP_1G)/$(1).odb: $(TOP_1G)/$(1).hash
	$(call top_1g_stage_env,$(1)) FLOW_IN=$$($(TOP_1G)/$(1).input) FLOW_OUT=$$@ \
	  $$(LAYOUT) -log $(TOP_1G)/$(1).log $(call stage_script,fiber_walker_1g,$(call stage_name,$(notdir $(1)))) > /dev/null
endef
$(foreach stage,$(TOP_1G_BACKEND_STAGES),$(eval $(call top_1g_stage,$(stage))))

$(TOP_1G_FINAL)/fiber_walker.hash: $(TOP_1G_ROUTED) flow/load.tcl flow/top/settings.tcl \
  $(call level_sdc,fiber_walker_1g) flow/top/finish.tcl $(call block_files,fiber_walker_1g) FORCE
	$(call update_hash,$(TOP_1G_ENV))
$(TOP_1G_FINAL)/fiber_walker.def: $(TOP_1G_FINAL)/fiber_walker.hash
	$(TOP_1G_ENV) FLOW_IN=$(TOP_1G_ROUTED) FLOW_OUT=$@ \
	  $(LAYOUT) -log $(TOP_1G_FINAL)/finish.log flow/top/finish.tcl > /dev/null
$(TOP_1G_FINAL)/fiber_walker.v: $(TOP_1G_FINAL)/fiber_walker.def ;

TOP_1G_LEFS = $(filter-out $(TOP_LANE_VIEWS)/walker_lane.lef,$(TOP_LEFS)) $(LANE_1G)/walker_lane.lef
$(TOP_1G_FINAL)/fiber_walker.gds: $(TOP_1G_FINAL)/fiber_walker.def $(LANE_1G)/walker_lane.gds $(LANE_1G)/walker_lane.lef \
  scripts/merge_gds.py
	$(MERGE_GDS) --tech $(TOP_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_1G_LEFS)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS) $(LANE_1G)/walker_lane.gds) \
	  --allow-empty 'fakeram.*' --top fiber_walker $< $(TOP_1G_FINAL)/partial.gds > $(TOP_1G_FINAL)/gds.log 2>&1
	mv $(TOP_1G_FINAL)/partial.gds $@

TOP_1G_HANDOFF = $(TOP_1G_FINAL)/fiber_walker.def $(TOP_1G_FINAL)/fiber_walker.v $(TOP_1G_FINAL)/fiber_walker.gds \
  $(LANE_1G_HANDOFF)
top-1g: $(TOP_1G_HANDOFF)
signoff-top-1g: $(TOP_1G_HANDOFF)
	$(SIGNOFF_RUN) signoff/fiber_walker_1g.toml
.PHONY: top-1g signoff-top-1g
