BUILD = build
REVISION_FINAL = $(BUILD)/revision_final
STAGES = 1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan 7_place 8_repair

# sources and macros of each level
walker_lane_DIR = lane
walker_lane_MODULE = walker_lane
walker_lane_SOURCES = rtl/common/fw_pkg.sv $(sort $(wildcard rtl/lane/*.sv)) \
  rtl/common/seg_buffer_ram.sv rtl/common/pos_stack_ram.sv rtl/common/clock_gate.sv
walker_lane_MACROS = fakeram7_128x64 fakeram7_64x256

# The final revision's lane is its own configuration of the same module, from the patched sources.
walker_lane_final_DIR = lane
walker_lane_final_MODULE = walker_lane
walker_lane_final_SOURCES = $(addprefix $(REVISION_FINAL)/,$(walker_lane_SOURCES))
walker_lane_final_MACROS = $(walker_lane_MACROS)

# The 1 GHz grade's lane is the final revision's function with the grade's patches of eco/grade_1g, under its own
# constraints.
REVISION_1G = $(BUILD)/revision_1g
walker_lane_1g_DIR = lane
walker_lane_1g_MODULE = walker_lane
walker_lane_1g_SOURCES = $(addprefix $(REVISION_1G)/,$(walker_lane_SOURCES))
walker_lane_1g_MACROS = $(walker_lane_MACROS)
walker_lane_1g_SDC = constraints/walker_lane_1g.func.sdc

fiber_walker_DIR = top
fiber_walker_SOURCES = rtl/common/fw_pkg.sv $(sort $(wildcard rtl/top/*.sv)) rtl/lane/walker_lane.sv \
  rtl/common/cache_bank_ram.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv
fiber_walker_MACROS = fakeram_256x64
fiber_walker_MODULE = fiber_walker
fiber_walker_BLOCK = walker_lane
LANE_VIEWS = $(BUILD)/walker_lane/views
fiber_walker_BLOCK_FILES = $(LANE_VIEWS)/walker_lane.lef $(LANE_VIEWS)/walker_lane_ss.lib $(LANE_VIEWS)/walker_lane_ff.lib
# the released pins, shape for shape, so that a change of the top's netlist moves none of them
fiber_walker_PIN_FILE = flow/top/pin_placement.tcl

# The 1 GHz grade's top is its own database in the base top's floorplan, on the routed views of walker_lane_1g
# from synthesis on, under its own constraints.
fiber_walker_1g_DIR = top
fiber_walker_1g_SOURCES = $(addprefix $(REVISION_1G)/,$(fiber_walker_SOURCES))
fiber_walker_1g_MACROS = $(fiber_walker_MACROS)
fiber_walker_1g_MODULE = fiber_walker
fiber_walker_1g_BLOCK = walker_lane
fiber_walker_1g_BLOCK_VIEWS = $(BUILD)/walker_lane_1g/final
fiber_walker_1g_SDC = constraints/fiber_walker_1g.func.sdc
fiber_walker_1g_PIN_FILE = flow/top/pin_placement.tcl

include tools/tools.mk
-include model/murphi/model.mk

# functional constraints of each level: its own where it names them, else its module's
level_sdc = $(or $($(1)_SDC),constraints/$($(1)_MODULE).func.sdc)
# a top's lane views: its own where it names them, else the placed base lane's
block_views = $(or $($(1)_BLOCK_VIEWS),$(LANE_VIEWS))
block_files = $(addprefix $(call block_views,$(1))/,walker_lane.lef walker_lane_ss.lib walker_lane_ff.lib)

# layout script of each stage: the level's own where it has one
stage_script = $(firstword $(wildcard flow/$($(1)_DIR)/$(2).tcl) flow/$(2).tcl)
stage_name = $(word 2,$(subst _, ,$(1)))

# A stage is redone when the content of its inputs changes: its .hash file is rewritten only then.
define update_hash
	@mkdir -p $(@D)
	@( sha256sum $(filter-out FORCE,$^) ; echo '$(strip $(1))' ) > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; fi
endef

.PHONY: all lane top FORCE
all: top
lane: $(BUILD)/walker_lane/place/8_repair.odb views
top: $(BUILD)/fiber_walker/place/8_repair.odb
FORCE:
.SECONDARY:

define level_rules
# synthesis
$(BUILD)/$(1)/synth/$($(1)_MODULE).hash: $($(1)_SOURCES) $(call level_sdc,$(1)) tools/synth.tcl $(if $($(1)_BLOCK),$(call block_views,$(1))/walker_lane_ss.lib) FORCE
	$$(call update_hash,$($(1)_MODULE) $($(1)_MACROS))
$(BUILD)/$(1)/synth/$($(1)_MODULE).v: $(BUILD)/$(1)/synth/$($(1)_MODULE).hash
	rm -rf $$(@D)/stages
	TOP=$($(1)_MODULE) OUT=$$(@D) SOURCES="$($(1)_SOURCES)" SDC=$(call level_sdc,$(1)) THREADS=$(THREADS) \
	  MACROS="$($(1)_MACROS)" BLOCK=$($(1)_BLOCK) BLOCK_LIB=$(if $($(1)_BLOCK),$(call block_views,$(1))/walker_lane_ss.lib) \
	  $$(SYNTHESIZE) > $$(@D)/synth.log 2>&1
	mv $$(@D)/synth.v $$@

# layout stages, each from the database of the one before
$(1)_LAYOUT_ENV = FLOW_LEVEL=$($(1)_MODULE) FLOW_LEVEL_DIR=$($(1)_DIR) FLOW_SCRIPTS=flow FLOW_SDC=$(call level_sdc,$(1)) \
  FLOW_MACROS="$($(1)_MACROS)" $(if $($(1)_BLOCK),FLOW_BLOCK_LEF=$(call block_views,$(1))/walker_lane.lef \
  FLOW_BLOCK_LIB_SLOW=$(call block_views,$(1))/walker_lane_ss.lib FLOW_BLOCK_LIB_FAST=$(call block_views,$(1))/walker_lane_ff.lib) \
  $(if $($(1)_PIN_FILE),FLOW_PIN_FILE=$($(1)_PIN_FILE))
$(BUILD)/$(1)/place/1_floorplan.input = $(BUILD)/$(1)/synth/$($(1)_MODULE).v
$(BUILD)/$(1)/place/2_macros.input = $(BUILD)/$(1)/place/1_floorplan.odb
$(BUILD)/$(1)/place/3_pins.input = $(BUILD)/$(1)/place/2_macros.odb
$(BUILD)/$(1)/place/4_taps.input = $(BUILD)/$(1)/place/3_pins.odb
$(BUILD)/$(1)/place/5_pdn.input = $(BUILD)/$(1)/place/4_taps.odb
$(BUILD)/$(1)/place/6_scan.input = $(BUILD)/$(1)/place/5_pdn.odb
$(BUILD)/$(1)/place/7_place.input = $(BUILD)/$(1)/place/6_scan.odb
$(BUILD)/$(1)/place/8_repair.input = $(BUILD)/$(1)/place/7_place.odb
endef
LEVELS = walker_lane walker_lane_final walker_lane_1g fiber_walker fiber_walker_1g
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

stage_inputs = $($(1).input) flow/load.tcl $(LAYOUT_HOOKS) flow/$($(2)_DIR)/settings.tcl $(call level_sdc,$(2)) \
  $(call stage_script,$(2),$(call stage_name,$(notdir $(1)))) $(if $($(2)_BLOCK),$(call block_files,$(2))) \
  $(if $(filter lane,$($(2)_DIR)),$(wildcard flow/lane/pin_placement.tcl)) $($(2)_PIN_FILE)

define stage_rules
$(BUILD)/$(1)/place/$(2).hash: $(call stage_inputs,$(BUILD)/$(1)/place/$(2),$(1)) FORCE
	$$(call update_hash,$$($(1)_LAYOUT_ENV))
$(BUILD)/$(1)/place/$(2).odb: $(BUILD)/$(1)/place/$(2).hash
	$$($(1)_LAYOUT_ENV) FLOW_IN=$$($$(basename $$@).input) FLOW_OUT=$$@ \
	  $$(LAYOUT) -log $(BUILD)/$(1)/place/$(2).log $(call stage_script,$(1),$(call stage_name,$(2))) > /dev/null
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# lane views for the top, one corner a session, from constraints without the port drivers
$(LANE_VIEWS)/views.sdc: constraints/walker_lane.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
view_corner = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
$(LANE_VIEWS)/walker_lane_%.hash: $(BUILD)/walker_lane/place/8_repair.odb $(LANE_VIEWS)/views.sdc flow/views.tcl \
  flow/load.tcl flow/lane/settings.tcl FORCE
	$(call update_hash,$*)
$(LANE_VIEWS)/walker_lane_%.lib: $(LANE_VIEWS)/walker_lane_%.hash
	$(walker_lane_LAYOUT_ENV) FLOW_SDC=$(LANE_VIEWS)/views.sdc FLOW_CORNERS=$(call view_corner,$*) \
	  FLOW_IN=$(BUILD)/walker_lane/place/8_repair.odb FLOW_OUT=$@ $(if $(filter ss,$*),FLOW_LEF=$(LANE_VIEWS)/walker_lane.lef) \
	  $(LAYOUT) -log $(LANE_VIEWS)/walker_lane_$*.log flow/views.tcl > /dev/null
$(LANE_VIEWS)/walker_lane.lef: $(LANE_VIEWS)/walker_lane_ss.lib ;
views: $(LANE_VIEWS)/walker_lane.lef $(LANE_VIEWS)/walker_lane_ss.lib $(LANE_VIEWS)/walker_lane_tt.lib $(LANE_VIEWS)/walker_lane_ff.lib
.PHONY: views

# The lane's pin positions hold for both revisions: this copies the pins that place_pins chose into the
# committed pin file, which the pin stage reads from then on.
LANE_PIN_FILE = flow/lane/pin_placement.tcl
.PHONY: lane-pin-file
lane-pin-file: $(BUILD)/walker_lane/place/3_pins.odb
	( echo '# lane pin positions, generated by make lane-pin-file from the pin stage of the base revision' ; \
	  grep '^place_pin ' $(BUILD)/walker_lane/place/3_pins.pins.tcl ) > $(LANE_PIN_FILE)

# Every top keeps the released pins: this copies the pins of the base top's pin stage into the committed pin
# file, which the pin stage of every top reads. With the file in place it writes the same file again.
TOP_PIN_FILE = flow/top/pin_placement.tcl
.PHONY: top-pin-file
top-pin-file: $(BUILD)/fiber_walker/place/3_pins.odb
	( echo '# top pin positions, generated by make top-pin-file from the pin stage of the base revision' ; \
	  grep '^pin_box ' $(BUILD)/fiber_walker/place/3_pins.pins.tcl ) > $(TOP_PIN_FILE)

# checks of the lane's flow through placement, for CI
LANE_PLACED = $(BUILD)/walker_lane/place/8_repair
.PHONY: ci-flow ci-equivalence ci-floorplan ci-place
ci-flow: $(LANE_PLACED).odb
	$(LAYOUT_LOG_CHECK) $(BUILD)/walker_lane/synth/synth.log $(foreach stage,$(STAGES),$(BUILD)/walker_lane/place/$(stage).log)
ci-equivalence: $(BUILD)/walker_lane/equiv/report.json
ci-floorplan: $(LANE_PLACED).odb
	python3 scripts/check_floorplan.py walker_lane $(LANE_PLACED).def flow/lane/settings.tcl
	! python3 scripts/check_floorplan.py walker_lane $(LANE_PLACED).def tests/cases/floorplan_wrong_settings/settings.tcl
ci-place: ci-flow ci-equivalence ci-floorplan

# the floorplan check of the top
check-top: $(BUILD)/fiber_walker/place/8_repair.odb
	python3 scripts/check_floorplan.py fiber_walker $(BUILD)/fiber_walker/place/8_repair.def flow/top/settings.tcl \
	  --lef $(LANE_VIEWS)/walker_lane.lef

# The placed DEF holds no chains yet, so the self-test reads the top's final DEF. It must pass intact and fail
# with chain 5's own flops moved ahead of lane 1 chain 1, the order before the RTL's.
CHECK_TOP_DEF ?= $(BUILD)/fiber_walker/final/fiber_walker.def
CHECK_TOP_LEF ?= $(BUILD)/walker_lane/final/walker_lane.lef
CHECK_TOP_WRONG = $(BUILD)/fiber_walker/check/segment_first
check-top-selftest:
	python3 scripts/check_floorplan.py fiber_walker $(CHECK_TOP_DEF) flow/top/settings.tcl --lef $(CHECK_TOP_LEF)
	@mkdir -p $(dir $(CHECK_TOP_WRONG))
	python3 scripts/break_def.py $(CHECK_TOP_DEF) $(CHECK_TOP_WRONG).def --segment-first 5
	python3 scripts/check_floorplan.py fiber_walker $(CHECK_TOP_WRONG).def flow/top/settings.tcl --lef $(CHECK_TOP_LEF) \
	  > $(CHECK_TOP_WRONG).txt ; status=$$? ; cat $(CHECK_TOP_WRONG).txt ; \
	  [ $$status -ne 0 ] && grep -q '^FAIL  scan:lane_inputs: .*u_lane1/scan_in\[1\]' $(CHECK_TOP_WRONG).txt
.PHONY: check-top check-top-selftest

# pictures of the placed levels, for runs/ (the top's, with its clock tree, is drawn by flow/backend_top.mk)
runs/walker_lane_placed.png: $(BUILD)/walker_lane/place/8_repair.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_MACROS="$(walker_lane_MACROS)" FLOW_IN=$(BUILD)/walker_lane/place/8_repair.def \
	  FLOW_OUT=$@ openroad -no_splash -exit flow/picture.tcl > $(BUILD)/walker_lane/place/picture.log 2>&1
pictures: runs/walker_lane_placed.png runs/fiber_walker_placed.png
.PHONY: pictures

# sign-off groups that CI runs on every landing, each with its own output folder
SIGNOFF_JOBS ?= 4
SIGNOFF_CI = build/signoff/ci
.PHONY: ci-signoff-lane ci-signoff-lane-final ci-signoff-lane-1g ci-signoff-top ci-early-lane ci-early-top
ci-signoff-lane-final: final-sources
	signoff run signoff/walker_lane_final.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/walker_lane_final
ci-signoff-lane-1g: grade-1g-sources
	signoff run signoff/walker_lane_1g.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/walker_lane_1g
ci-signoff-lane:
	signoff run signoff/walker_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/walker_lane
ci-signoff-top:
	signoff run signoff/fiber_walker.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/fiber_walker
ci-early-lane: $(LANE_PLACED).odb
	signoff run signoff/walker_lane.toml --early $(LANE_PLACED).def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/walker_lane.early
ci-early-top: $(BUILD)/fiber_walker/synth/fiber_walker.v views
	signoff run signoff/fiber_walker.toml -D lane_views=$(LANE_VIEWS) --early $(BUILD)/fiber_walker/synth/fiber_walker.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/fiber_walker.early

# the test command that CI calls
.PHONY: test
test:
	bash scripts/run_tests.sh

# The final revision's sources: the base RTL and testbenches with the union patches of eco/union applied,
# in a copy under build/, so that the base revision stays as it is signed off.
UNION_PATCHES = $(sort $(wildcard eco/union/*.patch))
$(REVISION_FINAL)/applied: $(UNION_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(REVISION_FINAL) && mkdir -p $(REVISION_FINAL)
	cp -r rtl tb $(REVISION_FINAL)/
	for patch in $(UNION_PATCHES) ; do patch -p1 --no-backup-if-mismatch -d $(REVISION_FINAL) < $$patch || exit 1 ; done
	touch $@
$(walker_lane_final_SOURCES): $(REVISION_FINAL)/applied ;
final-sources: $(REVISION_FINAL)/applied
.PHONY: final-sources

# The 1 GHz grade's sources: the final revision's, with the grade's patches of eco/grade_1g applied after the
# union patches, in a copy under build/.
GRADE_1G_PATCHES = $(sort $(wildcard eco/grade_1g/*.patch))
$(REVISION_1G)/applied: $(UNION_PATCHES) $(GRADE_1G_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(REVISION_1G) && mkdir -p $(REVISION_1G)
	cp -r rtl tb $(REVISION_1G)/
	for patch in $(UNION_PATCHES) $(GRADE_1G_PATCHES) ; do \
	  patch -p1 --no-backup-if-mismatch -d $(REVISION_1G) < $$patch || exit 1 ; done
	touch $@
$(sort $(walker_lane_1g_SOURCES) $(fiber_walker_1g_SOURCES)): $(REVISION_1G)/applied ;
grade-1g-sources: $(REVISION_1G)/applied
.PHONY: grade-1g-sources

# clock tree, routing, GDS and hand-off views of both levels
include flow/backend.mk
-include flow/backend_top.mk

# the project's own figures of both levels: flat timing, utilization, SLVT share, port skew and insertion delay
include flow/handoff.mk

# hand-off views of both revisions at both levels
include flow/handoff_views.mk

# hold buffers by group, scan flops and their shift slack, in each configuration's routed database
include flow/hold_count.mk

# scan shift through every chain and the reset X check, on the final netlists of both levels
include flow/scan_sim.mk

# Every configuration from its sources to GDS, its whole sign-off with the figures recorded in runs/signoff.csv,
# and the project's own checks, each level after the lanes that it holds. The thread counts are pinned, because
# the layout repeats exactly only at a fixed count.
SIGNOFF_THREADS ?= 8
SIGNOFF_RUN = signoff run --record -j $(SIGNOFF_THREADS)
FINAL_REVISION_FIGURES = HANDOFF=$(BUILD)/handoff_final HANDOFF_LANE=$(BUILD)/walker_lane_final/final \
  HANDOFF_TOP=$(BUILD)/fiber_walker_final/final HANDOFF_LANE_UTILIZATION=54
FINAL_REVISION_SCAN = SCAN_SIM=$(BUILD)/scan_sim_final SCAN_SIM_LANE=$(BUILD)/walker_lane_final/final/walker_lane.v \
  SCAN_SIM_TOP=$(BUILD)/fiber_walker_final/final/fiber_walker.v
GRADE_1G_FIGURES = HANDOFF=$(BUILD)/handoff_1g HANDOFF_LANE=$(BUILD)/walker_lane_1g/final \
  HANDOFF_TOP=$(BUILD)/fiber_walker_1g/final HANDOFF_LANE_UTILIZATION=54 \
  HANDOFF_LANE_SDC=constraints/walker_lane_1g.func.sdc HANDOFF_TOP_SDC=constraints/fiber_walker_1g.func.sdc
GRADE_1G_SCAN = SCAN_SIM=$(BUILD)/scan_sim_1g SCAN_SIM_LANE=$(BUILD)/walker_lane_1g/final/walker_lane.v \
  SCAN_SIM_TOP=$(BUILD)/fiber_walker_1g/final/fiber_walker.v
.PHONY: signoff signoff-base signoff-final-revision signoff-layouts signoff-released signoff-grade-1g
# make signoff first builds every layout, one configuration at a time, and then runs two streams side by side:
# the released configurations' sign-offs, and the grade's sign-offs followed by the project's own checks of all
# three. The grade's frozen checks read the base lane's and base top's final DEFs, which the first phase built.
# The second stream takes the released layouts as the first phase left them (make -o), so that it never walks
# the stage rules that the first stream walks at the same time.
RELEASED_AS_BUILT = $(foreach file,walker_lane/final/walker_lane.def fiber_walker/final/fiber_walker.def \
  walker_lane_final/final/walker_lane.def fiber_walker_final/final/fiber_walker.def,-o $(BUILD)/$(file))
signoff:
	$(MAKE) signoff-layouts
	$(MAKE) -j 2 signoff-released signoff-grade-1g
	$(MAKE) handoff-check
signoff-layouts:
	$(MAKE) lane-final top-final
	$(MAKE) lane-final-revision top-final-revision
	$(MAKE) top-1g
signoff-released:
	$(MAKE) signoff-lane
	$(MAKE) signoff-top
	$(MAKE) signoff-lane-final-revision
	$(MAKE) signoff-top-final-revision
signoff-grade-1g:
	$(MAKE) signoff-lane-1g
	$(MAKE) signoff-top-1g
	$(MAKE) handoff-figures $(GRADE_1G_FIGURES)
	$(MAKE) scan-shift xcheck $(GRADE_1G_SCAN)
	$(MAKE) handoff-figures handoff-selftest $(RELEASED_AS_BUILT)
	$(MAKE) scan-shift xcheck scan-selftest xcheck-selftest check-top-selftest
	$(MAKE) hold-count hold-count-cts hold-count-selftest $(RELEASED_AS_BUILT)
	$(MAKE) handoff-figures $(FINAL_REVISION_FIGURES) $(RELEASED_AS_BUILT)
	$(MAKE) scan-shift xcheck $(FINAL_REVISION_SCAN)
signoff-base:
	$(MAKE) signoff-lane
	$(MAKE) signoff-top
	$(MAKE) handoff-figures handoff-selftest
	$(MAKE) scan-shift xcheck scan-selftest xcheck-selftest check-top-selftest
signoff-final-revision:
	$(MAKE) signoff-lane-final-revision
	$(MAKE) signoff-top-final-revision
	$(MAKE) handoff-figures $(FINAL_REVISION_FIGURES)
	$(MAKE) scan-shift xcheck $(FINAL_REVISION_SCAN)
