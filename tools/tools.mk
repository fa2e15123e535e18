# synthesis, layout and equivalence commands; the Makefile names only these variables and rules

THREADS ?= 8
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_LOG_CHECK = python3 tools/check_logs.py

# slow corner libraries of the netlist's cells, for the reference and the proof
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122, \
  $(NLDM)/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)_SS_nldm_$(word 2,$(subst _, ,$(group))).lib.gz) \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Equivalence of the lane's placed netlist with its RTL. The checker refuses links and inputs in its working
# folder, so it runs in the real folder with its inputs one level below. Scan outputs are taken off both
# sides and scan_en is held at 0, as the chains are not part of the function.
EQUIV_DIR = $(realpath $(BUILD))/walker_lane/equiv
EQUIV_LIBS = $(NLDM)/fakeram7_128x64.lib $(NLDM)/fakeram7_64x256.lib $(SLOW_LIBS)
comma = ,
quoted_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

$(BUILD)/walker_lane/equiv/report.json: $(BUILD)/walker_lane/place/8_repair.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top walker_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(walker_lane_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/drop_ports.py $(BUILD)/walker_lane/place/8_repair.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(BUILD)/walker_lane/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'walker_lane'" "verilog_design2_top: 'walker_lane'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk_core']" "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" "report_json: 'report.new.json'" "log_file: 'eqcheck.log'" \
	  "budget_wall_s: 900" "threads: $(THREADS)" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.txt 2>&1
	mv $(EQUIV_DIR)/report.new.json $@

# Gate-level simulation of a netlist in four states from X, with the cell models' specify blocks off.
# $(call simulate,FILE LISTS,TESTBENCH,PLUSARGS)
SIMULATION_SEED ?= 1
SIMULATION_THREADS ?= 2
simulate = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --seed $(SIMULATION_SEED) --top $(2) $(addprefix -f ,$(1)) $(3)
