# Stowe-SCR implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
POINTS ?=
STUBS ?=
EXTRA_RTL ?=

ifeq ($(POINTS),)
BUILD_DIR := build/flow
else
BUILD_DIR := build/flow-$(POINTS)
endif

SDC_FILE := constraints/stowe_scr_func.sdc
EARLY_OUT ?= $(BUILD_DIR)/early
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# RTL from design.json, with stand-ins for missing units when STUBS is given
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(STUBS),)
RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard $(file)),$(file),$(STUBS)/$(notdir $(file))))
endif
RTL_FILES += $(EXTRA_RTL)
ifneq ($(POINTS),)
RTL_FILES := $(patsubst rtl/scr_pkg.sv,$(BUILD_DIR)/scr_pkg.sv,$(RTL_FILES))
endif

export BUILD_DIR THREADS SDC_FILE RTL_FILES

# Stage inputs, hashed by content
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/settings.tcl
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/settings.tcl
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/settings.tcl constraints/stowe_scr_flow.sdc \
  $(SDC_FILE)
REPORT_INPUTS := $(BUILD_DIR)/4_place.odb flow/place_report.tcl flow/settings.tcl $(SDC_FILE)

# Replace the hash file only when the inputs' content changed
define hash_inputs
@mkdir -p $(@D)
@{ echo "threads $(THREADS) points $(POINTS)"; sha256sum $(1); } > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# Run a stage, keep its log and time
define run_stage
@echo "== $(1): started $$(date +%T)"
@start=$$(date +%s); $(2) 2>&1 | tee $(BUILD_DIR)/$(1).log; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/stage_times.txt; exit $$status
@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(BUILD_DIR)/$(1).log; then \
  echo "== $(1): a constraint or query matched nothing"; exit 1; fi
@echo "== $(1): done $$(date +%T)"
endef

.PHONY: all synth floorplan pdn place cts route finish check-floorplan early images ci-flow clean FORCE \
  test model-test unit-test function

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/place_worst.txt

# Package copy at another transform length
$(BUILD_DIR)/scr_pkg.sv: rtl/scr_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int POINTS = )[0-9]+;/\1$(POINTS);/' $< > $@
	grep -q 'localparam int POINTS = $(POINTS);' $@

# Synthesis
$(BUILD_DIR)/1_synth.hash: $(SYNTH_INPUTS) FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

# Floorplan, macros, pins and scan flip-flops
$(BUILD_DIR)/2_floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
$(BUILD_DIR)/3_pdn.hash: $(PDN_INPUTS) FORCE
	$(call hash_inputs,$(PDN_INPUTS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.hash
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# Placement and timing at the slow corner
$(BUILD_DIR)/4_place.hash: $(PLACE_INPUTS) FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.hash
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/4_report.hash: $(REPORT_INPUTS) FORCE
	$(call hash_inputs,$(REPORT_INPUTS))

$(BUILD_DIR)/place_worst.txt: $(BUILD_DIR)/4_report.hash
	$(call run_stage,4_report,$(OPENROAD) flow/place_report.tcl)

# Later stages
cts route finish:
	@echo "$@: this stage is not written yet"
	@exit 1

# Checks
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

early: place
	@mkdir -p $(EARLY_OUT)
	signoff run signoff/stowe_scr.toml --early $(BUILD_DIR)/4_place.odb --out $(EARLY_OUT) 2>&1 | tee $(BUILD_DIR)/early.log
	tail -1 $(BUILD_DIR)/early.log | grep -q 'SIGNOFF PARTIAL'

images: place
	klayout -zz -r flow/layout_image.py -rd build=$(BUILD_DIR)

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

# Model, generated files and unit tests
model-test:
	python3 model/gen_twiddle.py --check
	python3 model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat tests/cases

unit-test:
	tests/unit/engine/run.sh $$(sed -nE 's/.*localparam int POINTS = ([0-9]+);.*/\1/p' rtl/scr_pkg.sv)
	tests/unit/datapath/run.sh
	tests/unit/control/run.sh
	scripts/check_crossbar_latency.sh

# Bench and mutants by the sign-off tool
FUNCTION_OUT ?= build/signoff/function
function:
	@mkdir -p build
	signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(FUNCTION_OUT) 2>&1 | tee build/function.log
	tail -1 build/function.log | grep -q 'SIGNOFF PARTIAL'
	! grep -qE '^(FAIL|ERROR)' build/function.log

# Everything that CI runs
test: model-test unit-test function ci-flow

clean:
	rm -rf $(BUILD_DIR)
