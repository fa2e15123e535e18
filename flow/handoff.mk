# hand-off figures of the routed levels that the sign-off command does not judge
HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LANE ?= $(BUILD)/walker_lane/final
HANDOFF_TOP ?= $(BUILD)/fiber_walker/final
# utilization as the plan defines it: 50% for the base lane, 54% for the final revision's and the 1 GHz grade's
HANDOFF_LANE_UTILIZATION ?= 50
# functional constraints of each level: the released ones, or the 1 GHz grade's
HANDOFF_LANE_SDC ?= constraints/walker_lane.func.sdc
HANDOFF_TOP_SDC ?= constraints/fiber_walker.func.sdc
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
HANDOFF_FIGURES = python3 scripts/handoff_figures.py

# utilization as the plan defines it and the SLVT share, from the final DEF and netlist of each level
HANDOFF_CELL_LEFS = $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_LANE_LEFS = $(addprefix --lef ,$(HANDOFF_CELL_LEFS) $(foreach macro,$(walker_lane_MACROS),$(HANDOFF_KIT)/lef/$(macro).lef))
HANDOFF_TOP_LEFS = $(addprefix --lef ,$(HANDOFF_CELL_LEFS) $(foreach macro,$(fiber_walker_MACROS),$(HANDOFF_KIT)/lef/$(macro).lef) \
  $(HANDOFF_LANE)/walker_lane.lef)
handoff-layout: $(HANDOFF_LANE)/walker_lane.def $(HANDOFF_TOP)/fiber_walker.def
	$(HANDOFF_FIGURES) layout walker_lane $(HANDOFF_LANE)/walker_lane.def $(HANDOFF_LANE)/walker_lane.v $(HANDOFF_LANE_LEFS) \
	  --max-utilization $(HANDOFF_LANE_UTILIZATION) --max-slvt 32
	$(HANDOFF_FIGURES) layout fiber_walker $(HANDOFF_TOP)/fiber_walker.def $(HANDOFF_TOP)/fiber_walker.v $(HANDOFF_TOP_LEFS) \
	  --max-slvt 32

# One timer session per level and corner gives the slacks and the register clock arrivals. The top is timed flat,
# with each lane copy's parasitics read at its instance path.
$(HANDOFF)/clocks.tcl: scripts/handoff_figures.py
	@mkdir -p $(@D)
	$(HANDOFF_FIGURES) request > $@.new
	if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; fi
$(BUILD)/walker_lane/final/walker_lane.spef: $(BUILD)/walker_lane/final/walker_lane.def ;
$(BUILD)/fiber_walker/final/fiber_walker.spef: $(BUILD)/fiber_walker/final/fiber_walker.def ;
HANDOFF_SESSION_INPUTS = scripts/flat_timing.tcl $(HANDOFF)/clocks.tcl $(HANDOFF_LANE)/walker_lane.v \
  $(HANDOFF_LANE)/walker_lane.spef
HANDOFF_ENV = FLAT_THREADS=$(HANDOFF_THREADS) FLAT_REQUEST=$(HANDOFF)/clocks.tcl \
  FLAT_LANE_NETLIST=$(HANDOFF_LANE)/walker_lane.v FLAT_LANE_SPEF=$(HANDOFF_LANE)/walker_lane.spef
$(HANDOFF)/walker_lane_%.done: $(HANDOFF_SESSION_INPUTS) $(HANDOFF_LANE_SDC)
	@rm -f $@
	$(HANDOFF_ENV) FLAT_LEVEL=walker_lane FLAT_CORNER=$* FLAT_OUT=$(basename $@) \
	  FLAT_SDC=$(HANDOFF_LANE_SDC) sta -no_init -exit scripts/flat_timing.tcl > $(basename $@).log 2>&1
	touch $@
$(HANDOFF)/fiber_walker_%.done: $(HANDOFF_SESSION_INPUTS) $(HANDOFF_TOP)/fiber_walker.v $(HANDOFF_TOP)/fiber_walker.spef \
  $(HANDOFF_TOP_SDC)
	@rm -f $@
	$(HANDOFF_ENV) FLAT_LEVEL=fiber_walker FLAT_CORNER=$* FLAT_OUT=$(basename $@) \
	  FLAT_TOP_NETLIST=$(HANDOFF_TOP)/fiber_walker.v FLAT_TOP_SPEF=$(HANDOFF_TOP)/fiber_walker.spef \
	  FLAT_SDC=$(HANDOFF_TOP_SDC) sta -no_init -exit scripts/flat_timing.tcl > $(basename $@).log 2>&1
	touch $@

# flat slacks, setup at SS and hold at SS and FF, the whole design and the paths through a lane pin
handoff-flat: $(HANDOFF)/fiber_walker_slow.done $(HANDOFF)/fiber_walker_fast.done
	$(HANDOFF_FIGURES) timing fiber_walker $(HANDOFF)/fiber_walker_slow --lanes 4
	$(HANDOFF_FIGURES) timing fiber_walker $(HANDOFF)/fiber_walker_fast --lanes 4

# skew at the port registers, within 5% of each clock's period, and insertion delay, at both corners of each level
HANDOFF_SESSIONS = $(foreach level,walker_lane fiber_walker,$(foreach corner,slow fast,$(level)_$(corner)))
handoff-clocks: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/$(session).done)
	status=0 ; for session in $(HANDOFF_SESSIONS) ; do \
	  $(HANDOFF_FIGURES) clocks $${session%_*} $(HANDOFF)/$$session.clocks.txt --corner $${session##*_} \
	    --max-port-skew-pct 5 || status=1 ; \
	done ; exit $$status

# Each figure must be seen to fail on a bad input: limits that the figures miss, a lane netlist with every cell
# swapped to SLVT, a clipped clock report and a lane SPEF cut short.
handoff-selftest: $(HANDOFF)/walker_lane_slow.done $(HANDOFF)/fiber_walker_slow.done
	! $(HANDOFF_FIGURES) layout walker_lane $(HANDOFF_LANE)/walker_lane.def $(HANDOFF_LANE)/walker_lane.v $(HANDOFF_LANE_LEFS) \
	  --max-utilization 40 --max-slvt 32
	sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(HANDOFF_LANE)/walker_lane.v > $(HANDOFF)/slvt_swapped.v
	! $(HANDOFF_FIGURES) layout walker_lane $(HANDOFF_LANE)/walker_lane.def $(HANDOFF)/slvt_swapped.v $(HANDOFF_LANE_LEFS) \
	  --max-utilization $(HANDOFF_LANE_UTILIZATION) --max-slvt 32
	! $(HANDOFF_FIGURES) clocks walker_lane $(HANDOFF)/walker_lane_slow.clocks.txt --corner slow --max-port-skew-pct 0.1
	head -n 100 $(HANDOFF)/walker_lane_slow.clocks.txt > $(HANDOFF)/clipped.clocks.txt
	! $(HANDOFF_FIGURES) clocks walker_lane $(HANDOFF)/clipped.clocks.txt --corner slow --max-port-skew-pct 5
	! $(HANDOFF_FIGURES) timing fiber_walker $(HANDOFF)/fiber_walker_slow --lanes 4 --min-slack 1000
	head -c 20000000 $(HANDOFF_LANE)/walker_lane.spef > $(HANDOFF)/cut_short.spef
	! ( $(HANDOFF_ENV) FLAT_LANE_SPEF=$(HANDOFF)/cut_short.spef FLAT_LEVEL=walker_lane FLAT_CORNER=slow \
	  FLAT_OUT=$(HANDOFF)/cut_short FLAT_SDC=$(HANDOFF_LANE_SDC) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(HANDOFF)/cut_short.log 2>&1 && \
	  $(HANDOFF_FIGURES) timing walker_lane $(HANDOFF)/cut_short )

handoff-figures: handoff-layout handoff-flat handoff-clocks
.PHONY: handoff-layout handoff-flat handoff-clocks handoff-selftest handoff-figures
