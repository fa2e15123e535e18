SCAN_SIM = $(BUILD)/scan_sim
SCAN_SIM_LANE ?= $(BUILD)/walker_lane/final/walker_lane.v
SCAN_SIM_TOP ?= $(BUILD)/fiber_walker/final/fiber_walker.v
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_SIM = python3 scripts/netlist_sim.py

# The kit models its cells at the RVT threshold only, so the LVT and SLVT cells become shells around those
# models. The platform's rewrite of the plain flops (dff.v) is left out, because the models already hold them.
SCAN_SIM_CELLS = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODELS)/empty.v $(SCAN_SIM)/cell_flavours.v
SCAN_SIM_LANE_FILES = $(SCAN_SIM_CELLS) $(foreach macro,$(walker_lane_MACROS),tb/macros/$(macro).sv)
SCAN_SIM_TOP_FILES = $(SCAN_SIM_LANE_FILES) $(foreach macro,$(fiber_walker_MACROS),tb/macros/$(macro).sv)
SCAN_BENCH = tb/scan/scan_chain_check.sv tb/scan/scan_summary.sv
X_BENCH = tb/scan/x_monitor.sv

$(SCAN_SIM)/cell_flavours.v: scripts/netlist_sim.py
	@mkdir -p $(@D)
	$(NETLIST_SIM) flavours $(CELL_MODELS) $@

# The final netlists are read where the flow left them and are not prerequisites, so that no rule of the
# layout can run from here. A missing netlist fails the check.
netlists_present = for netlist in $(1) ; do [ -f $$netlist ] || { echo "FAIL  no netlist $$netlist" ; exit 1 ; } ; done

# $(call file_list,NAME,FILES)
file_list = printf '%s\n' $(2) > $(SCAN_SIM)/$(1).f

# A run passes only with exit 0 and the testbench's own closing line in its log.
# $(call run_bench,NAME,LISTS,TESTBENCH,PLUSARGS,CLOSING LINE)
run_bench = ( $(call simulate,$(2),$(3),$(4)) > $(SCAN_SIM)/$(1).log 2>&1 ; status=$$? ; cat $(SCAN_SIM)/$(1).log ; \
  [ $$status -eq 0 ] && grep -q '^$(5)' $(SCAN_SIM)/$(1).log )

# chain lengths and polarities traced in the netlists, for the testbenches
LANE_CHAINS = $(SCAN_SIM)/walker_lane.chains.f
TOP_CHAINS = $(SCAN_SIM)/fiber_walker.chains.f
trace_lane = $(NETLIST_SIM) chains $(1) --plusargs $(2) --report $(basename $(2)).txt
trace_top = $(NETLIST_SIM) chains $(1) --block $(2) --plusargs $(3) --report $(basename $(3)).txt

# scan shift
scan-shift-lane: $(SCAN_SIM)/cell_flavours.v
	$(call netlists_present,$(SCAN_SIM_LANE))
	$(call trace_lane,$(SCAN_SIM_LANE),$(LANE_CHAINS))
	$(call file_list,walker_lane_scan,$(SCAN_SIM_LANE_FILES) $(SCAN_SIM_LANE) $(SCAN_BENCH) tb/scan/walker_lane_scan_tb.sv)
	$(call run_bench,walker_lane_scan,$(SCAN_SIM)/walker_lane_scan.f $(LANE_CHAINS),walker_lane_scan_tb,,walker_lane: scan shift passed)
scan-shift-top: $(SCAN_SIM)/cell_flavours.v
	$(call netlists_present,$(SCAN_SIM_LANE) $(SCAN_SIM_TOP))
	$(call trace_top,$(SCAN_SIM_TOP),$(SCAN_SIM_LANE),$(TOP_CHAINS))
	$(call file_list,fiber_walker_scan,$(SCAN_SIM_TOP_FILES) $(SCAN_SIM_LANE) $(SCAN_SIM_TOP) $(SCAN_BENCH) \
	  tb/scan/fiber_walker_scan_tb.sv)
	$(call run_bench,fiber_walker_scan,$(SCAN_SIM)/fiber_walker_scan.f $(TOP_CHAINS),fiber_walker_scan_tb,,fiber_walker: scan shift passed)
scan-shift: scan-shift-lane scan-shift-top

# Each must fail: a lane copy with chain 2 tied to 0 halfway along, traced and shifted at both levels, the
# intact lane against one chain's polarity flipped and another's length one flop too long, and a top copy whose
# chain 5 passes its own flops before lane 1 chain 1, traced. That copy keeps every length and polarity, so only
# the trace can tell it apart, and it must fail for its order.
CUT_LANE = $(SCAN_SIM)/walker_lane_cut.v
SEGMENT_FIRST_TOP = $(SCAN_SIM)/fiber_walker_segment_first.v
scan-selftest: $(SCAN_SIM)/cell_flavours.v
	$(call netlists_present,$(SCAN_SIM_LANE) $(SCAN_SIM_TOP))
	$(call trace_lane,$(SCAN_SIM_LANE),$(LANE_CHAINS))
	$(NETLIST_SIM) break $(SCAN_SIM_LANE) $(CUT_LANE) --chain 2
	! $(call trace_lane,$(CUT_LANE),$(SCAN_SIM)/walker_lane_cut.chains.f)
	$(call file_list,walker_lane_cut_scan,$(SCAN_SIM_LANE_FILES) $(CUT_LANE) $(SCAN_BENCH) tb/scan/walker_lane_scan_tb.sv)
	! $(call run_bench,walker_lane_cut_scan,$(SCAN_SIM)/walker_lane_cut_scan.f $(LANE_CHAINS),walker_lane_scan_tb,,walker_lane: scan shift passed)
	sed 's/^+chain1_inverts=1$$/+chain1_inverts=0/' $(LANE_CHAINS) > $(SCAN_SIM)/walker_lane_flipped.chains.f
	$(call file_list,walker_lane_scan,$(SCAN_SIM_LANE_FILES) $(SCAN_SIM_LANE) $(SCAN_BENCH) tb/scan/walker_lane_scan_tb.sv)
	! $(call run_bench,walker_lane_flipped_scan,$(SCAN_SIM)/walker_lane_scan.f $(SCAN_SIM)/walker_lane_flipped.chains.f,walker_lane_scan_tb,,walker_lane: scan shift passed)
	awk -F= '/^\+chain3_length=/ { print $$1 "=" $$2 + 1 ; next } { print }' $(LANE_CHAINS) > $(SCAN_SIM)/walker_lane_long.chains.f
	! $(call run_bench,walker_lane_long_scan,$(SCAN_SIM)/walker_lane_scan.f $(SCAN_SIM)/walker_lane_long.chains.f,walker_lane_scan_tb,,walker_lane: scan shift passed)
	$(call trace_top,$(SCAN_SIM_TOP),$(SCAN_SIM_LANE),$(TOP_CHAINS))
	! $(call trace_top,$(SCAN_SIM_TOP),$(CUT_LANE),$(SCAN_SIM)/fiber_walker_cut.chains.f)
	$(NETLIST_SIM) break $(SCAN_SIM_TOP) $(SEGMENT_FIRST_TOP) --segment-first 5
	! $(call trace_top,$(SEGMENT_FIRST_TOP),$(SCAN_SIM_LANE),$(SCAN_SIM)/fiber_walker_segment_first.chains.f)
	grep -q '^FAIL  chain 5 holds [0-9]* own flops ahead of u_lane1 chain 1,' $(SCAN_SIM)/fiber_walker_segment_first.chains.txt
	$(call file_list,fiber_walker_cut_scan,$(SCAN_SIM_TOP_FILES) $(CUT_LANE) $(SCAN_SIM_TOP) $(SCAN_BENCH) \
	  tb/scan/fiber_walker_scan_tb.sv)
	! $(call run_bench,fiber_walker_cut_scan,$(SCAN_SIM)/fiber_walker_cut_scan.f $(TOP_CHAINS),fiber_walker_scan_tb,,fiber_walker: scan shift passed)

# reset X check
xcheck-lane: $(SCAN_SIM)/cell_flavours.v
	$(call netlists_present,$(SCAN_SIM_LANE))
	$(call file_list,walker_lane_xcheck,$(SCAN_SIM_LANE_FILES) $(SCAN_SIM_LANE) $(X_BENCH) tb/scan/walker_lane_xcheck_tb.sv)
	$(call run_bench,walker_lane_xcheck,$(SCAN_SIM)/walker_lane_xcheck.f,walker_lane_xcheck_tb,,walker_lane: reset X check passed)
xcheck-top: $(SCAN_SIM)/cell_flavours.v
	$(call netlists_present,$(SCAN_SIM_LANE) $(SCAN_SIM_TOP))
	$(call file_list,fiber_walker_xcheck,$(SCAN_SIM_TOP_FILES) $(SCAN_SIM_LANE) $(SCAN_SIM_TOP) $(X_BENCH) \
	  tb/scan/fiber_walker_xcheck_tb.sv)
	$(call run_bench,fiber_walker_xcheck,$(SCAN_SIM)/fiber_walker_xcheck.f,fiber_walker_xcheck_tb,,fiber_walker: reset X check passed)
xcheck: xcheck-lane xcheck-top

# Each must fail: both levels with their resets never asserted, and a lane copy whose task_ready buffer
# reads an undriven net.
X_LANE = $(SCAN_SIM)/walker_lane_x_ready.v
xcheck-selftest: $(SCAN_SIM)/cell_flavours.v
	$(call netlists_present,$(SCAN_SIM_LANE) $(SCAN_SIM_TOP))
	$(call file_list,walker_lane_xcheck,$(SCAN_SIM_LANE_FILES) $(SCAN_SIM_LANE) $(X_BENCH) tb/scan/walker_lane_xcheck_tb.sv)
	! $(call run_bench,walker_lane_no_reset,$(SCAN_SIM)/walker_lane_xcheck.f,walker_lane_xcheck_tb,+reset_cycles=0,walker_lane: reset X check passed)
	$(NETLIST_SIM) break $(SCAN_SIM_LANE) $(X_LANE) --output task_ready
	$(call file_list,walker_lane_x_ready,$(SCAN_SIM_LANE_FILES) $(X_LANE) $(X_BENCH) tb/scan/walker_lane_xcheck_tb.sv)
	! $(call run_bench,walker_lane_x_ready,$(SCAN_SIM)/walker_lane_x_ready.f,walker_lane_xcheck_tb,,walker_lane: reset X check passed)
	$(call file_list,fiber_walker_xcheck,$(SCAN_SIM_TOP_FILES) $(SCAN_SIM_LANE) $(SCAN_SIM_TOP) $(X_BENCH) \
	  tb/scan/fiber_walker_xcheck_tb.sv)
	! $(call run_bench,fiber_walker_no_reset,$(SCAN_SIM)/fiber_walker_xcheck.f,fiber_walker_xcheck_tb,+reset_cycles=0,fiber_walker: reset X check passed)

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-selftest xcheck xcheck-lane xcheck-top xcheck-selftest
