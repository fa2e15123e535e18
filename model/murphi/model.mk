MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16 -std=c11
RUMUR ?= rumur

MODEL_NAMES := fc_protocol fc_pipeline

# the pipeline model clocks in every state, so an idle cycle is no deadlock there
MODEL_FLAGS_fc_protocol := --deadlock-detection stuttering
MODEL_FLAGS_fc_pipeline := --deadlock-detection off

# each mutant puts one known fault back and must be reported with its message
MODEL_MUTANTS := protocol_nofresh protocol_victim protocol_lookup pipeline_lookup

mutant_protocol_nofresh_model := fc_protocol
mutant_protocol_nofresh_edit := /!stream\[s\]\.fresh endforall/d
mutant_protocol_nofresh_error := stream lost two lines to invalidation without a read

mutant_protocol_victim_model := fc_protocol
mutant_protocol_victim_edit := s/if !pending\[candidate\] & !pinned(candidate) then/if !pending[candidate] then/
mutant_protocol_victim_error := pinned line changed tag

mutant_protocol_lookup_model := fc_protocol
mutant_protocol_lookup_edit := s/^      if holds(l) then$$/      if valid[l] then/
mutant_protocol_lookup_error := one line per tag

mutant_pipeline_lookup_model := fc_pipeline
mutant_pipeline_lookup_edit := s/if (o\.valid\[m\] | o\.pending\[m\]) then/if o.valid[m] then/
mutant_pipeline_lookup_error := one line per tag

.PHONY: model model-check model-mutants model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/mutant_%.m

model: model-check model-mutants

model-check: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model-mutants: $(MODEL_MUTANTS:%=$(MODEL_BUILD)/mutant_%.pass)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found" >&2; exit 1; }

# verifiers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a model passes only on a complete run that reports no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -m1 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(MODEL_TIMEOUT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$*.log >&2; \
	  exit 1; \
	fi; \
	echo "model $*: pass, $$states, $$seconds s wall" | tee $@

# mutants
$(MODEL_BUILD)/mutant_%.m: $(MODEL_NAMES:%=$(MODEL_DIR)/%.m) | model-tools
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(mutant_$*_edit)' $(MODEL_DIR)/$(mutant_$*_model).m > $@
	@if cmp -s $(MODEL_DIR)/$(mutant_$*_model).m $@; then echo "model mutant $*: the edit matched nothing" >&2; rm -f $@; exit 1; fi

$(MODEL_BUILD)/mutant_%.c: $(MODEL_BUILD)/mutant_%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$(mutant_$*_model)) --output $@ $<

$(MODEL_BUILD)/mutant_%.pass: $(MODEL_BUILD)/mutant_%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_BUILD)/mutant_$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "model mutant $*: FAIL, the fault went unreported (exit $$status)" >&2; exit 1; \
	fi; \
	if ! grep -q '$(mutant_$*_error)' $(MODEL_BUILD)/mutant_$*.log; then \
	  echo "model mutant $*: FAIL, reported something else, see $(MODEL_BUILD)/mutant_$*.log" >&2; exit 1; \
	fi; \
	echo "model mutant $*: reported as expected ($(mutant_$*_error))" | tee $@
