# Hand-off views of both revisions at both levels, in $(VIEWS)/CONFIGURATION: GDS, LEF, Liberty at SS, TT and FF,
# the final netlist, SPEF per corner and one SDC per mode. Each SDC is written from the final database with the
# port budgets as numbers, so it stands without the SDC script of the sign-off command.
VIEWS = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_CONFIGURATIONS = walker_lane walker_lane_final walker_lane_1g fiber_walker fiber_walker_final fiber_walker_1g

# constraints of a configuration in a mode: its own where it has them, else its module's
# $(call config_sdc,CONFIGURATION,MODULE,MODE)
config_sdc = $(firstword $(wildcard constraints/$(1).$(3).sdc) constraints/$(2).$(3).sdc)

# $(call level_view_sdc,CONFIGURATION,MODULE,FINAL DATABASE,LAYOUT ENVIRONMENT,MODE)
define level_view_sdc
$(VIEWS)/$(1)/$(2).$(5).sdc: $(3) $(call config_sdc,$(1),$(2),$(5)) flow/handoff_sdc.tcl flow/load.tcl
	@mkdir -p $$(@D) $(VIEWS)/$(1).work
	$(4) FLOW_SDC=$(call config_sdc,$(1),$(2),$(5)) FLOW_IN=$(3) FLOW_OUT=$$@ \
	  $$(LAYOUT) -log $(VIEWS)/$(1).work/$(2).$(5).sdc.log flow/handoff_sdc.tcl > /dev/null
endef

# $(call level_views,CONFIGURATION,MODULE,FINAL DATABASE,LAYOUT ENVIRONMENT)
define level_views
$(call level_view_sdc,$(1),$(2),$(3),$(4),func)
$(call level_view_sdc,$(1),$(2),$(3),$(4),shift)
$(1)_VIEWS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(2).$(mode).sdc) \
  $(addprefix $(VIEWS)/$(1)/$(2),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
endef

# lanes: the back end's views under the hand-off names
define lane_views
$(call level_views,$(1),walker_lane,$(BUILD)/$(1)/route/2_eco.odb,$($(1)_LAYOUT_ENV))
$(VIEWS)/$(1)/walker_lane%: $(BUILD)/$(1)/final/walker_lane%
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/final/walker_lane_%.spef: $(BUILD)/$(1)/final/walker_lane_%.lib ;
endef
$(foreach configuration,walker_lane walker_lane_final walker_lane_1g,$(eval $(call lane_views,$(configuration))))

# Tops: the routed top of each revision on that revision's lane views, one corner a session as for the lane.
TOP_VIEW_ENV = FLOW_LEVEL=fiber_walker FLOW_LEVEL_DIR=top FLOW_SCRIPTS=flow FLOW_MACROS="$(fiber_walker_MACROS)"
top_view_env = $(TOP_VIEW_ENV) FLOW_BLOCK_LEF=$(1)/walker_lane.lef FLOW_BLOCK_LIB_SLOW=$(1)/walker_lane_ss.lib \
  FLOW_BLOCK_LIB_TYPICAL=$(1)/walker_lane_tt.lib FLOW_BLOCK_LIB_FAST=$(1)/walker_lane_ff.lib

# the routed database of each top: after its ECO stage, or after the grade's threshold swap
routed_db = $(if $(filter fiber_walker_1g,$(1)),$(BUILD)/$(1)/route/3_swap.odb,$(BUILD)/$(1)/route/2_eco.odb)

# $(call top_views,CONFIGURATION,LANE CONFIGURATION)
define top_views
$(call level_views,$(1),fiber_walker,$(call routed_db,$(1)),$(call top_view_env,$(BUILD)/$(2)/final))
$(VIEWS)/$(1).work/views.sdc: $(call config_sdc,$(1),fiber_walker,func)
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@
$(VIEWS)/$(1)/fiber_walker_%.lib: $(call routed_db,$(1)) $(VIEWS)/$(1).work/views.sdc flow/final_views.tcl \
  flow/load.tcl flow/top/settings.tcl $($(2)_HANDOFF)
	@mkdir -p $$(@D)
	$(call top_view_env,$(BUILD)/$(2)/final) FLOW_SDC=$(VIEWS)/$(1).work/views.sdc FLOW_CORNERS=$$(call view_corner,$$*) \
	  FLOW_IN=$(call routed_db,$(1)) FLOW_OUT=$$@ $$(if $$(filter ss,$$*),FLOW_LEF=$(VIEWS)/$(1)/fiber_walker.lef) \
	  $$(LAYOUT) -log $(VIEWS)/$(1).work/fiber_walker_$$*.log flow/final_views.tcl > /dev/null
$(VIEWS)/$(1)/fiber_walker_%.spef: $(VIEWS)/$(1)/fiber_walker_%.lib ;
$(VIEWS)/$(1)/fiber_walker.lef: $(VIEWS)/$(1)/fiber_walker_ss.lib ;
$(VIEWS)/$(1)/fiber_walker.v: $(BUILD)/$(1)/final/fiber_walker.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call top_views,fiber_walker,walker_lane))
$(eval $(call top_views,fiber_walker_final,walker_lane_final))
$(eval $(call top_views,fiber_walker_1g,walker_lane_1g))
$(VIEWS)/%/fiber_walker.gds: $(BUILD)/%/final/fiber_walker.gds
	cp $< $@

.PHONY: handoff
handoff: $(foreach configuration,$(VIEW_CONFIGURATIONS),$($(configuration)_VIEWS))

# Each hand-off SDC must read in a plain timer session with its netlist and slow views, with no message from
# the SDC on: a constraint that matches nothing, or a line that needs a script, is a failure. A copy of the lane's SDC with
# one port renamed must fail.
VIEW_LANE_LIBS = $(SLOW_LIBS) $(foreach macro,$(walker_lane_MACROS),$(NLDM)/$(macro).lib)
view_libs = $(if $(filter walker_lane%,$(1)),$(VIEW_LANE_LIBS),$(SLOW_LIBS) $(NLDM)/$(fiber_walker_MACROS).lib \
  $(VIEWS)/$(subst fiber_walker,walker_lane,$(1))/walker_lane_ss.lib)
view_module = $(if $(filter walker_lane%,$(1)),walker_lane,fiber_walker)
# $(call check_view_sdc,CONFIGURATION,SDC,LOG)
check_view_sdc = VIEW_LIBS="$(call view_libs,$(1))" VIEW_NETLIST=$(VIEWS)/$(1)/$(call view_module,$(1)).v \
  VIEW_LEVEL=$(call view_module,$(1)) VIEW_SDC=$(2) sta -no_init -exit scripts/check_view_sdc.tcl > $(3) 2>&1 && \
  grep -q '^clocks: [1-9]' $(3) && ! sed -n '/^reading /,$$p' $(3) | grep -E -i '^(warning|error)'
define view_sdc_check
handoff-check-$(1)-$(2): $$($(1)_VIEWS)
	$$(call check_view_sdc,$(1),$(VIEWS)/$(1)/$(call view_module,$(1)).$(2).sdc,$(VIEWS)/$(1).work/$(2).check.log)
	@echo "pass  $(1) $(2): the SDC reads alone"
.PHONY: handoff-check-$(1)-$(2)
endef
$(foreach configuration,$(VIEW_CONFIGURATIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_check,$(configuration),$(mode)))))

.PHONY: handoff-check
handoff-check: $(foreach configuration,$(VIEW_CONFIGURATIONS),$(foreach mode,$(VIEW_MODES),handoff-check-$(configuration)-$(mode)))
	sed 's/get_ports {task_valid}/get_ports {task_valid_renamed}/' $(VIEWS)/walker_lane/walker_lane.func.sdc > $(VIEWS)/walker_lane.work/broken.sdc
	! ( $(call check_view_sdc,walker_lane,$(VIEWS)/walker_lane.work/broken.sdc,$(VIEWS)/walker_lane.work/broken.check.log) )
