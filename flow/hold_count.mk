# Hold buffers of each configuration's routed database, grouped by the worst hold path through each, with the
# scan flops and their zero-skew shift slack. COUNT_BUILD reads another build folder as it stands.
COUNT_BUILD ?= $(BUILD)
COUNT_OUT ?= $(BUILD)/hold_count
COUNT_CONFIGURATIONS = walker_lane walker_lane_final walker_lane_1g fiber_walker fiber_walker_final fiber_walker_1g

# routed database, files of the finish stage and layout environment of each configuration
walker_lane_COUNT_DB = walker_lane/route/2_eco.odb
walker_lane_final_COUNT_DB = walker_lane_final/route/2_eco.odb
walker_lane_1g_COUNT_DB = walker_lane_1g/route/2_eco.odb
fiber_walker_COUNT_DB = fiber_walker/route/2_eco.odb
fiber_walker_final_COUNT_DB = fiber_walker_final/route/2_eco.odb
fiber_walker_1g_COUNT_DB = fiber_walker_1g/route/3_swap.odb
walker_lane_COUNT_FINAL = walker_lane/final/walker_lane
walker_lane_final_COUNT_FINAL = walker_lane_final/final/walker_lane
walker_lane_1g_COUNT_FINAL = walker_lane_1g/final/walker_lane
fiber_walker_COUNT_FINAL = fiber_walker/final/fiber_walker
fiber_walker_final_COUNT_FINAL = fiber_walker_final/final/fiber_walker
fiber_walker_1g_COUNT_FINAL = fiber_walker_1g/final/fiber_walker
walker_lane_COUNT_ENV = $(walker_lane_LAYOUT_ENV)
walker_lane_final_COUNT_ENV = $(walker_lane_final_LAYOUT_ENV)
walker_lane_1g_COUNT_ENV = $(walker_lane_1g_LAYOUT_ENV)
fiber_walker_COUNT_ENV = $(subst $(TOP_LANE_VIEWS),$(COUNT_BUILD)/walker_lane/final,$(TOP_BACKEND_ENV))
fiber_walker_final_COUNT_ENV = $(subst $(LANE_FINAL_REVISION),$(COUNT_BUILD)/walker_lane_final/final,$(TOP_REVISION_ENV))
fiber_walker_1g_COUNT_ENV = $(subst $(LANE_1G),$(COUNT_BUILD)/walker_lane_1g/final,$(TOP_1G_ENV))

# In this build the finish stage's DEF rule writes the parasitics too; another build's files must exist.
count_inputs = $(COUNT_BUILD)/$($(1)_COUNT_DB) \
  $(COUNT_BUILD)/$($(1)_COUNT_FINAL).$(if $(filter-out $(BUILD),$(COUNT_BUILD)),spef,def)
count_run = $($(1)_COUNT_ENV) COUNT_CONFIGURATION=$(1) FLOW_IN=$(COUNT_BUILD)/$($(1)_COUNT_DB) \
  COUNT_SPEF=$(2) COUNT_REPORT=$(3) $(LAYOUT) -log $(basename $(3)).log scripts/hold_count.tcl > /dev/null
count_settings = flow/$(if $(filter walker_lane%,$(1)),lane,top)/settings.tcl

define hold_count_rules
$(COUNT_OUT)/$(1).txt: $(call count_inputs,$(1)) scripts/hold_count.tcl flow/load.tcl $(call count_settings,$(1))
	@mkdir -p $$(@D)
	$$(call count_run,$(1),$(COUNT_BUILD)/$($(1)_COUNT_FINAL).spef,$$@)
hold-count-$(1): $(COUNT_OUT)/$(1).txt
.PHONY: hold-count-$(1)
endef
$(foreach configuration,$(COUNT_CONFIGURATIONS),$(eval $(call hold_count_rules,$(configuration))))
hold-count: $(foreach configuration,$(COUNT_CONFIGURATIONS),$(COUNT_OUT)/$(configuration).txt) \
  $(foreach configuration,$(COUNT_CONFIGURATIONS),$(COUNT_OUT)/$(configuration)_leakage.txt)

# leakage of each configuration's own standard cells at SS and TT, from its routed database
define leakage_rules
$(COUNT_OUT)/$(1)_leakage.txt: $(COUNT_BUILD)/$($(1)_COUNT_DB) scripts/leakage.tcl flow/load.tcl
	@mkdir -p $$(@D)
	$$($(1)_COUNT_ENV) FLOW_CORNERS="slow typical" COUNT_CONFIGURATION=$(1) FLOW_IN=$$< COUNT_REPORT=$$@ \
	  $$(LAYOUT) -log $(COUNT_OUT)/$(1)_leakage.log scripts/leakage.tcl > /dev/null
endef
$(foreach configuration,$(COUNT_CONFIGURATIONS),$(eval $(call leakage_rules,$(configuration))))

# The same count after each clock tree stage, on estimated wires. The final top has no clock tree stage.
walker_lane_CTS_DB = walker_lane/cts/2_cts.odb
walker_lane_final_CTS_DB = walker_lane_final/cts/2_cts.odb
walker_lane_1g_CTS_DB = walker_lane_1g/cts/2_cts.odb
fiber_walker_CTS_DB = fiber_walker/cts/2_balance.odb
fiber_walker_1g_CTS_DB = fiber_walker_1g/cts/2_balance.odb
CTS_COUNT_CONFIGURATIONS = walker_lane walker_lane_final walker_lane_1g fiber_walker fiber_walker_1g
define hold_count_cts_rules
$(COUNT_OUT)/$(1)_cts.txt: $(COUNT_BUILD)/$($(1)_CTS_DB) scripts/hold_count.tcl flow/load.tcl $(call count_settings,$(1))
	@mkdir -p $$(@D)
	$$($(1)_COUNT_ENV) COUNT_CONFIGURATION=$(1) FLOW_IN=$$< COUNT_SPEF=placement COUNT_REPORT=$$@ \
	  $$(LAYOUT) -log $(COUNT_OUT)/$(1)_cts.log scripts/hold_count.tcl > /dev/null
endef
$(foreach configuration,$(CTS_COUNT_CONFIGURATIONS),$(eval $(call hold_count_cts_rules,$(configuration))))
hold-count-cts: $(foreach configuration,$(CTS_COUNT_CONFIGURATIONS),$(COUNT_OUT)/$(configuration)_cts.txt)

# The count must fail on a bad input: parasitics that are missing, and the base lane's database counted as a
# top, where its SRAMs are no cache banks, so their hold buffers have no group.
COUNT_SELFTEST = $(COUNT_OUT)/selftest
COUNT_LANE_SPEF = $(COUNT_BUILD)/$(walker_lane_COUNT_FINAL).spef
hold-count-selftest: $(call count_inputs,walker_lane) scripts/hold_count.tcl
	@mkdir -p $(COUNT_SELFTEST)
	rm -f $(COUNT_SELFTEST)/*.txt
	! $(call count_run,walker_lane,$(COUNT_SELFTEST)/missing.spef,$(COUNT_SELFTEST)/missing_spef.txt)
	grep -q 'no parasitics at' $(COUNT_SELFTEST)/missing_spef.log
	! $(subst FLOW_LEVEL_DIR=lane,FLOW_LEVEL_DIR=top,$(call count_run,walker_lane,$(COUNT_LANE_SPEF),$(COUNT_SELFTEST)/lane_as_top.txt))
	grep -q 'has no group' $(COUNT_SELFTEST)/lane_as_top.log
	test ! -e $(COUNT_SELFTEST)/missing_spef.txt
	test ! -e $(COUNT_SELFTEST)/lane_as_top.txt
.PHONY: hold-count hold-count-cts hold-count-selftest

# Clock power of the read port's data registers in the sign-off's workload run, behind their clock gate in the
# final top and on the free clock in the 1 GHz top, read once both sign-offs have run.
CLOCK_COST_REGISTERS = u_cache\.u_refill\.fill_data\[
clock-cost:
	for configuration in fiber_walker_final fiber_walker_1g ; do \
	  python3 scripts/clock_cost.py $(BUILD)/$$configuration/final/fiber_walker.v \
	    $(BUILD)/signoff/$$configuration/power/instances.tsv '$(CLOCK_COST_REGISTERS)' || exit 1 ; \
	done
.PHONY: clock-cost
