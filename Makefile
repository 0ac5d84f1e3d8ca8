# Stowe-SCR implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
POINTS ?=
STUBS ?=
EXTRA_RTL ?=

# ECO on a routed database
# ECO names a change under eco/ and builds it in build/eco/ECO; without it the
# block is built from its own sources. ECO_START is the folder of the final
# database that the change starts from: the block's own by default, or that of
# an earlier change (build/eco/NAME/flow). eco/ECO/eco.mk may set ECO_KIND to
# metal, for a change made in spare cells from a gate-level patch; any other
# change is functional and takes its patch from the netlist difference.
ECO ?=
ECO_NAME := $(ECO)
ECO_DIR := build/eco/$(ECO_NAME)
ECO_START ?= build/flow
ECO_BASE := $(ECO_START)
ECO_KIND := functional
ECO_FINGERPRINT :=
ECO_CHECKS :=
ifneq ($(ECO),)
-include eco/$(ECO)/eco.mk
endif

ifeq ($(ECO),)
ifeq ($(POINTS),)
BUILD_DIR := build/flow
else
BUILD_DIR := build/flow-$(POINTS)
endif
RESULT_DIR := build
SIGNOFF_CONFIG := signoff/stowe_scr.toml
CHECK_SOURCE :=
XBAR_WORK :=
else
ifneq ($(POINTS)$(STUBS)$(EXTRA_RTL),)
$(error ECO=$(ECO) starts from the release database and takes no POINTS, STUBS or EXTRA_RTL)
endif
BUILD_DIR := $(ECO_DIR)/flow
RESULT_DIR := $(ECO_DIR)
SIGNOFF_CONFIG := signoff/stowe_scr_$(ECO).toml
CHECK_SOURCE := SOURCE_DIR=$(ECO_DIR)/src
XBAR_WORK := WORK_DIR=$(abspath $(ECO_DIR)/xbar)
endif

SDC_FILE := constraints/stowe_scr_func.sdc
EARLY_OUT ?= $(BUILD_DIR)/early
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# RTL from design.json, with stand-ins for missing units when STUBS is given
ifeq ($(ECO),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(STUBS),)
RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard $(file)),$(file),$(STUBS)/$(notdir $(file))))
endif
RTL_FILES += $(EXTRA_RTL)
ifneq ($(POINTS),)
RTL_FILES := $(patsubst rtl/scr_pkg.sv,$(BUILD_DIR)/scr_pkg.sv,$(RTL_FILES))
endif
else
# The ECO's RTL list is made from the patched copy before the rest is read
include $(ECO_DIR)/rtl.mk
endif

export BUILD_DIR THREADS SDC_FILE RTL_FILES

# Stage inputs, hashed by content
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/settings.tcl constraints/stowe_scr_frame_1.2.def
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/settings.tcl
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/pass_through.tcl flow/place_bands.tcl flow/spares.tcl flow/settings.tcl constraints/stowe_scr_flow.sdc \
  $(SDC_FILE)
REPORT_INPUTS := $(BUILD_DIR)/4_place.odb flow/place_report.tcl flow/settings.tcl $(SDC_FILE)
CTS_INPUTS := $(BUILD_DIR)/4_place.odb flow/cts.tcl flow/spare_fix.tcl flow/scan.tcl flow/sram_pins.tcl flow/clock_network.tcl flow/settings.tcl constraints/stowe_scr_flow.sdc \
  $(SDC_FILE)
GRT_INPUTS := $(BUILD_DIR)/5_cts.odb flow/global_route.tcl flow/spare_fix.tcl flow/settings.tcl constraints/stowe_scr_flow.sdc $(SDC_FILE)
ROUTE_INPUTS := $(BUILD_DIR)/6_1_grt.odb flow/detail_route.tcl flow/settings.tcl
FINISH_INPUTS := $(BUILD_DIR)/6_5_eco.odb flow/finish.tcl flow/spare_list.tcl flow/settings.tcl
GDS_INPUTS := $(BUILD_DIR)/7_final.odb flow/settings.tcl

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

.PHONY: all synth floorplan pdn place cts grt route eco finish gds check-floorplan early images final-image spare-image views check-views ci-flow clean FORCE \
  check-revision-ties eco-test \
  test model-test unit-test function check-final check-gating scan-sim four-state power crossbar-latency clock-report clock-report-tree clock-image clock-power-tree signoff \
  eco-source function-eco signoff-run own-checks eco-image print-eco-checks

ifeq ($(ECO),)
all: place
else
all: gds
endif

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

# Patched copy of the sources for the ECO
# The patches apply in a fixed order, rtl.patch first, and the copy is made
# again when a patch or a copied source changes.
ECO_PATCHES := $(wildcard eco/$(ECO_NAME)/rtl.patch) \
  $(filter-out eco/$(ECO_NAME)/rtl.patch,$(sort $(wildcard eco/$(ECO_NAME)/*.patch)))
ECO_TOUCHED := $(shell sed -nE 's;^(\+\+\+|---) [ab]/([^[:space:]]+).*;\2;p' $(ECO_PATCHES) /dev/null)
ECO_SOURCES := $(sort $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*') design.json $(wildcard $(ECO_TOUCHED)))
ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_source.sh

$(ECO_DIR)/src.hash: $(ECO_SOURCE_INPUTS) FORCE
	@test -f eco/$(ECO_NAME)/rtl.patch || { echo "eco-source: eco/$(ECO_NAME)/rtl.patch is missing"; exit 1; }
	$(call hash_inputs,$(ECO_SOURCE_INPUTS))

$(ECO_DIR)/src/design.json: $(ECO_DIR)/src.hash
	scripts/eco_source.sh $(ECO_DIR)/src $(ECO_PATCHES)
	touch $@

# ECO design.json with its paths in the copy, for the sign-off tool
$(ECO_DIR)/design.json: $(ECO_DIR)/src/design.json scripts/eco_design_json.py
	python3 scripts/eco_design_json.py $(ECO_DIR)/src $@

$(ECO_DIR)/rtl.mk: $(ECO_DIR)/design.json
	python3 -c 'import json, sys; print("RTL_FILES :=", *json.load(open(sys.argv[1]))["files"])' $< > $@

eco-source: $(ECO_DIR)/design.json

ifeq ($(ECO),)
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

# Scan chains, clock tree and repair at both corners
$(BUILD_DIR)/5_cts.hash: $(CTS_INPUTS) FORCE
	$(call hash_inputs,$(CTS_INPUTS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.hash
	$(call run_stage,5_cts,$(OPENROAD) flow/cts.tcl)

# Global routing, repair, antennas and fill
$(BUILD_DIR)/6_1_grt.hash: $(GRT_INPUTS) FORCE
	$(call hash_inputs,$(GRT_INPUTS))

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/6_1_grt.hash
	$(call run_stage,6_1_grt,$(OPENROAD) flow/global_route.tcl)

# Detailed routing
$(BUILD_DIR)/6_route.hash: $(ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_route.hash
	$(call run_stage,6_route,$(OPENROAD) flow/detail_route.tcl)

# Routed ECO: the sign-off parasitics of the routed database at the slow and
# fast corners, from the sign-off command's extraction alone, then repair,
# diodes and a reroute of the touched nets. The run-time configuration differs
# from signoff/stowe_scr.toml only in the database that it reads.
ECO_INPUTS := $(BUILD_DIR)/6_route.odb flow/eco.tcl flow/spare_fix.tcl flow/settings.tcl signoff/stowe_scr.toml \
  constraints/stowe_scr_flow.sdc $(SDC_FILE)

$(BUILD_DIR)/6_3_eco.hash: $(ECO_INPUTS) FORCE
	$(call hash_inputs,$(ECO_INPUTS))

$(BUILD_DIR)/6_3_eco.odb: $(BUILD_DIR)/6_3_eco.hash
	sed -e 's#^odb = .*#odb = "$(BUILD_DIR)/6_route.odb"#' signoff/stowe_scr.toml > $(BUILD_DIR)/6_route.toml
	grep -q '^odb = "$(BUILD_DIR)/6_route.odb"' $(BUILD_DIR)/6_route.toml
	$(call run_stage,6_2_parasitics,signoff run $(BUILD_DIR)/6_route.toml --only parasitics -j $(THREADS) \
	  --out $(BUILD_DIR)/6_2_parasitics)
	grep -q '^PASS  parasitics' $(BUILD_DIR)/6_2_parasitics.log
	$(call run_stage,6_3_eco,$(OPENROAD) flow/eco.tcl)

# Second ECO round: the sign-off command's extraction of the first round's
# database, then repair again only where a figure is under the recheck margin
ECO_TIMING_INPUTS := $(BUILD_DIR)/6_3_eco.odb flow/eco_timing.tcl flow/spare_fix.tcl flow/settings.tcl signoff/stowe_scr.toml \
  constraints/stowe_scr_flow.sdc $(SDC_FILE)

$(BUILD_DIR)/6_5_eco.hash: $(ECO_TIMING_INPUTS) FORCE
	$(call hash_inputs,$(ECO_TIMING_INPUTS))

$(BUILD_DIR)/6_5_eco.odb: $(BUILD_DIR)/6_5_eco.hash
	sed -e 's#^odb = .*#odb = "$(BUILD_DIR)/6_3_eco.odb"#' signoff/stowe_scr.toml > $(BUILD_DIR)/6_3_eco.toml
	grep -q '^odb = "$(BUILD_DIR)/6_3_eco.odb"' $(BUILD_DIR)/6_3_eco.toml
	$(call run_stage,6_4_parasitics,signoff run $(BUILD_DIR)/6_3_eco.toml --only parasitics -j $(THREADS) \
	  --out $(BUILD_DIR)/6_4_parasitics)
	grep -q '^PASS  parasitics' $(BUILD_DIR)/6_4_parasitics.log
	$(call run_stage,6_5_eco,$(OPENROAD) flow/eco_timing.tcl)

eco: $(BUILD_DIR)/6_5_eco.odb

# Final database, netlist, abstract and parasitics
$(BUILD_DIR)/7_final.hash: $(FINISH_INPUTS) FORCE
	$(call hash_inputs,$(FINISH_INPUTS))

$(BUILD_DIR)/7_final.odb: $(BUILD_DIR)/7_final.hash
	$(call run_stage,7_final,$(OPENROAD) flow/finish.tcl)
else
# Functional ECO on the release database: the netlist difference against the
# release synthesis, then the physical change, with the outputs of finish
ECO_DIFF ?= flow/eco_diff.py
ECO_SCRIPT ?= flow/eco_$(ECO).tcl
ECO_GATES := eco/$(ECO_NAME)/gates.txt
ifeq ($(ECO_KIND),metal)
ECO_STAGE_INPUTS := $(ECO_BASE)/7_final.odb $(ECO_BASE)/spare_list.txt $(ECO_BASE)/scan_chains.txt $(ECO_GATES) \
  $(ECO_FINGERPRINT) $(ECO_SCRIPT) scripts/base_fingerprint.tcl flow/settings.tcl
ECO_OUTPUTS := eco_report.txt eco_cells.txt spare_list.txt 7_final.def 7_final.v 7_final_pg.v stowe_scr.lef stowe_scr.spef scan_chains.txt
else
ECO_STAGE_INPUTS := $(ECO_BASE)/7_final.odb $(ECO_BASE)/7_final.v $(ECO_BASE)/scan_chains.txt $(BUILD_DIR)/1_synth.v \
  design.json $(ECO_DIR)/rtl.mk $(ECO_SCRIPT) $(ECO_DIFF) flow/settings.tcl
ECO_OUTPUTS := eco_patch.txt eco_report.txt 7_final.def 7_final.v 7_final_pg.v stowe_scr.lef stowe_scr.spef scan_chains.txt
endif
ECO_LIBERTY = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)

# The start database, made by its own build
ECO_START_NAME := $(patsubst build/eco/%/flow,%,$(ECO_BASE))
ifeq ($(ECO_BASE),build/flow)
$(ECO_BASE)/7_final.odb $(ECO_BASE)/7_final.v $(ECO_BASE)/scan_chains.txt $(ECO_BASE)/spare_list.txt &:
	$(MAKE) --no-print-directory ECO= finish
else
$(ECO_BASE)/7_final.odb $(ECO_BASE)/7_final.v $(ECO_BASE)/scan_chains.txt $(ECO_BASE)/spare_list.txt &:
	$(MAKE) --no-print-directory ECO=$(ECO_START_NAME) finish
endif

$(BUILD_DIR)/7_final.hash: $(ECO_STAGE_INPUTS) FORCE
	$(call hash_inputs,$(ECO_STAGE_INPUTS))

ifeq ($(ECO_KIND),metal)
# Metal-only change: the start is compared with the fingerprint of the
# released database whose base layers are on the wafers, then the gate-level
# patch is made in spare cells.
$(BUILD_DIR)/7_final.odb: $(BUILD_DIR)/7_final.hash
	rm -f $@ $(BUILD_DIR)/start.fingerprint $(addprefix $(BUILD_DIR)/,$(ECO_OUTPUTS))
	@test -n "$(ECO_FINGERPRINT)" || { echo "== 7_final: eco/$(ECO_NAME)/eco.mk names no ECO_FINGERPRINT"; exit 1; }
	$(call run_stage,7_fingerprint,FINGERPRINT_ODB=$(ECO_BASE)/7_final.odb FINGERPRINT_OUT=$(BUILD_DIR)/start.fingerprint \
	  $(OPENROAD) scripts/base_fingerprint.tcl)
	@if diff $(ECO_FINGERPRINT) $(BUILD_DIR)/start.fingerprint; then echo "== 7_fingerprint: the start equals $(ECO_FINGERPRINT)"; \
	  else echo "== 7_fingerprint: $(ECO_BASE)/7_final.odb differs from $(ECO_FINGERPRINT)"; exit 1; fi
	$(call run_stage,7_final,ECO_BASE=$(ECO_BASE) ECO_GATES=$(ECO_GATES) $(OPENROAD) $(ECO_SCRIPT))
	@for file in $(notdir $@) $(ECO_OUTPUTS); do \
	  test -s $(BUILD_DIR)/$$file || { echo "== 7_final: $(BUILD_DIR)/$$file was not written"; exit 1; }; done
else
$(BUILD_DIR)/7_final.odb: $(BUILD_DIR)/7_final.hash
	rm -f $@ $(addprefix $(BUILD_DIR)/,$(ECO_OUTPUTS))
	$(call run_stage,7_diff,python3 $(ECO_DIFF) --base-design design.json --eco-design $(ECO_DIR)/design.json \
	  --routed-netlist $(ECO_BASE)/7_final.v --eco-netlist $(BUILD_DIR)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --out $(BUILD_DIR)/eco_patch.txt)
	$(call run_stage,7_final,ECO_BASE=$(ECO_BASE) ECO_PATCH=$(BUILD_DIR)/eco_patch.txt $(OPENROAD) $(ECO_SCRIPT))
	@for file in $(notdir $@) $(ECO_OUTPUTS); do \
	  test -s $(BUILD_DIR)/$$file || { echo "== 7_final: $(BUILD_DIR)/$$file was not written"; exit 1; }; done
endif
endif

# GDS from the final DEF with the kit's cell and SRAM layouts
# The layer technology is copied at run time with LEF paths that count from
# the DEF's folder, as KLayout expects. The SRAM LEFs name bit-cell kit
# cells that have no layout of their own, which the merge may leave empty.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(KIT_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
  $(KIT_SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(KIT_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(BUILD_DIR)/final.hash: $(GDS_INPUTS) FORCE
	$(call hash_inputs,$(GDS_INPUTS))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.hash $(BUILD_DIR)/7_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/sg13g2.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR) \
	  --map-files $(KIT_PLATFORM)/sg13g2.map
	$(call run_stage,8_gds,klayout -zz -rd design_name=stowe_scr -rd in_def=$(BUILD_DIR)/7_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/final.tmp.gds \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
	mv $(BUILD_DIR)/final.tmp.gds $@

# Timing views and hand-off constraints, one corner a session
# The views are timed on the sign-off command's parasitics of the final
# database, from a run-time configuration that differs from the build's own
# (signoff/stowe_scr.toml, or the ECO's) only in the files that it reads. The
# power table is taken from the last make power, which must be of the same
# database.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
POWER_DIR ?= $(RESULT_DIR)/power
VIEWS_PARASITICS_INPUTS := $(BUILD_DIR)/7_final.odb $(SIGNOFF_CONFIG)
VIEWS_INPUTS := $(BUILD_DIR)/7_final.odb flow/views.tcl flow/settings.tcl constraints/stowe_scr_func.sdc

$(BUILD_DIR)/views_parasitics.hash: $(VIEWS_PARASITICS_INPUTS) FORCE
	$(call hash_inputs,$(VIEWS_PARASITICS_INPUTS))

$(BUILD_DIR)/views_parasitics/report.json: $(BUILD_DIR)/views_parasitics.hash
	sed -e 's#^odb = .*#odb = "$(BUILD_DIR)/7_final.odb"#' -e 's#^gds = .*#gds = "$(BUILD_DIR)/final.gds"#' \
	  $(SIGNOFF_CONFIG) > $(BUILD_DIR)/7_final.toml
	grep -q '^odb = "$(BUILD_DIR)/7_final.odb"' $(BUILD_DIR)/7_final.toml
	$(call run_stage,9_parasitics,signoff run $(BUILD_DIR)/7_final.toml --only parasitics -j $(THREADS) \
	  --out $(BUILD_DIR)/views_parasitics)
	grep -q '^PASS  parasitics' $(BUILD_DIR)/9_parasitics.log

$(BUILD_DIR)/views.hash: $(VIEWS_INPUTS) FORCE
	$(call hash_inputs,$(VIEWS_INPUTS))

$(BUILD_DIR)/views/stowe_scr_%.lib: $(BUILD_DIR)/views.hash $(BUILD_DIR)/views_parasitics/report.json
	$(call run_stage,9_views_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# Hand-off SDC of each mode and corner, with the port budgets resolved
VIEWS_SDC_INPUTS := $(BUILD_DIR)/7_final.odb flow/views_sdc.tcl flow/settings.tcl constraints/stowe_scr_func.sdc \
  constraints/stowe_scr_shift.sdc
VIEWS_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/stowe_scr_$(mode)_$(corner).sdc))

$(BUILD_DIR)/views_sdc.hash: $(VIEWS_SDC_INPUTS) FORCE
	$(call hash_inputs,$(VIEWS_SDC_INPUTS))

$(VIEWS_SDC_FILES): $(BUILD_DIR)/views/stowe_scr_%.sdc: $(BUILD_DIR)/views_sdc.hash $(BUILD_DIR)/views_parasitics/report.json
	$(call run_stage,9_sdc_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/views_sdc.tcl)

views: gds $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/stowe_scr_$(corner).lib) $(VIEWS_SDC_FILES)
	rm -f $(BUILD_DIR)/views/stowe_scr_func.sdc $(BUILD_DIR)/views/stowe_scr_shift.sdc
	cp $(BUILD_DIR)/7_final.v $(BUILD_DIR)/views/stowe_scr.v
	cp $(BUILD_DIR)/stowe_scr.lef $(BUILD_DIR)/views/stowe_scr.lef
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/stowe_scr.gds
	cp $(BUILD_DIR)/spare_list.txt $(BUILD_DIR)/views/stowe_scr_spares.txt
	python3 flow/views_tables.py --odb $(BUILD_DIR)/7_final.odb --power $(POWER_DIR) $(BUILD_DIR)/views

check-views: views
	scripts/check_views.sh --work $(BUILD_DIR)/views_check --threads $(THREADS) $(BUILD_DIR)/views 2>&1 | \
	  tee $(BUILD_DIR)/check_views.log

cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_1_grt.odb
route: $(BUILD_DIR)/6_route.odb
finish: $(BUILD_DIR)/7_final.odb
gds: $(BUILD_DIR)/final.gds
ifneq ($(ECO),)
# The resynthesized RTL is the change's netlist for equivalence
gds: $(BUILD_DIR)/1_synth.v
endif

# Checks
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

early: place
	@mkdir -p $(EARLY_OUT)
	signoff run signoff/stowe_scr.toml --early $(BUILD_DIR)/4_place.odb --out $(EARLY_OUT) 2>&1 | tee $(BUILD_DIR)/early.log
	tail -1 $(BUILD_DIR)/early.log | grep -q 'SIGNOFF PARTIAL'

images: place
	klayout -zz -r flow/layout_image.py -rd build=$(BUILD_DIR)

final-image: gds
	klayout -zz -r flow/route_image.py -rd build=$(BUILD_DIR)

# Picture of the routed layout with the spare groups marked
spare-image: gds
	klayout -zz -r scripts/spare_image.py -rd build=$(BUILD_DIR)

# Picture of an ECO's routed layout with its added cells marked
eco-image: gds
	@test -n "$(ECO)" || { echo "eco-image: give ECO=NAME"; exit 1; }
	klayout -zz -r scripts/eco_image.py -rd build=$(BUILD_DIR)

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

# Own checks on the final layout
check-final: finish
	CHECK_ODB=$(BUILD_DIR)/7_final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_final.log

check-gating: finish
	CHECK_ODB=$(BUILD_DIR)/7_final.odb $(OPENROAD) scripts/check_gating.tcl 2>&1 | tee $(BUILD_DIR)/check_gating.log

scan-sim: finish
	scripts/scan_shift_sim.sh --work $(BUILD_DIR)/scan_sim $(BUILD_DIR)/7_final.v $(BUILD_DIR)/scan_chains.txt 2>&1 | \
	  tee $(BUILD_DIR)/scan_sim.log

four-state:
	@mkdir -p $(RESULT_DIR)
	$(CHECK_SOURCE) WORK_DIR=$(abspath $(RESULT_DIR)/four_state) scripts/sim_four_state.sh 2>&1 | tee $(RESULT_DIR)/four_state.log

power: gds
	scripts/power_workloads.sh --out $(RESULT_DIR)/power --jobs $(THREADS) $(SIGNOFF_CONFIG) 2>&1 | tee $(RESULT_DIR)/power.log

OWN_CHECKS := check-final check-gating scan-sim four-state power crossbar-latency check-views clock-report $(ECO_CHECKS)

crossbar-latency:
	$(CHECK_SOURCE) $(XBAR_WORK) scripts/check_crossbar_latency.sh

# Each tie move of the REVISION minor number, read back by gate-level simulation
check-revision-ties: finish $(ECO_DIR)/design.json
	scripts/check_revision_ties.sh --work $(BUILD_DIR)/revision_ties $(BUILD_DIR)/7_final.v $(BUILD_DIR)/spare_list.txt \
	  $(ECO_DIR)/design.json 2>&1 | tee $(BUILD_DIR)/revision_ties.log

# Clock arrival and slew by group, one session a corner, on the sign-off parasitics
clock-report: finish
	scripts/report_clock_groups.sh --out $(BUILD_DIR)/clock_groups $(BUILD_DIR)/7_final.odb $(SIGNOFF_OUT)/parasitics 2>&1 | \
	  tee $(BUILD_DIR)/clock_report.log

# Picture of the core_clk network over the floorplan, from the tree database
clock-image:
	@test -s $(BUILD_DIR)/5_cts.odb || { echo "clock-image: $(BUILD_DIR)/5_cts.odb is missing"; exit 1; }
	CLOCK_ODB=$(BUILD_DIR)/5_cts.odb CLOCK_SHAPES=$(BUILD_DIR)/clock_network.txt $(OPENROAD) scripts/clock_network_image.tcl
	python3 scripts/clock_network_image.py $(BUILD_DIR)/clock_network.txt $(BUILD_DIR)/clock_network.png

# Ungated core_clk network power at idle, and the whole network with the gates open, on the tree database
clock-power-tree:
	@test -s $(BUILD_DIR)/5_cts.odb || { echo "clock-power-tree: $(BUILD_DIR)/5_cts.odb is missing"; exit 1; }
	CLOCK_GATES=closed CLOCK_ODB=$(BUILD_DIR)/5_cts.odb $(OPENROAD) scripts/report_clock_power.tcl 2>&1 | tee $(BUILD_DIR)/clock_power_closed.log
	CLOCK_GATES=open CLOCK_ODB=$(BUILD_DIR)/5_cts.odb $(OPENROAD) scripts/report_clock_power.tcl 2>&1 | tee $(BUILD_DIR)/clock_power_open.log
	grep -q '^report_clock_power: ungated' $(BUILD_DIR)/clock_power_closed.log
	grep -q '^report_clock_power: whole' $(BUILD_DIR)/clock_power_open.log

# The same report on the tree database and placement parasitics, without rebuilding it
clock-report-tree:
	@mkdir -p $(BUILD_DIR)
	scripts/report_clock_groups.sh --out $(BUILD_DIR)/clock_groups_tree --placement $(BUILD_DIR)/5_1_tree.odb 2>&1 | \
	  tee $(BUILD_DIR)/clock_report_tree.log

# Whole sign-off run of the build's configuration
# SIGNOFF_FLAGS=--release runs the release bars instead, which compare the
# figures with the committed runs/signoff.csv and allow nothing open.
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_FLAGS ?= --record
SIGNOFF_THREADS ?= 7
signoff-run: gds
	@mkdir -p $(RESULT_DIR)
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(RESULT_DIR)/signoff.log
	tail -1 $(RESULT_DIR)/signoff.log | grep -q '^SIGNOFF PASS'

# Own checks of the build, each run to its end
CHECKS ?= $(OWN_CHECKS)
own-checks:
	@mkdir -p $(RESULT_DIR)
	@status=0; for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(RESULT_DIR)/$$check.out 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check ($(RESULT_DIR)/$$check.out)"; status=1; fi; done; exit $$status

# Block and its metal change from a clean checkout, with their sign-off runs and own checks
# The block is built first. Its sign-off run, without --record so that the
# record check compares it with the committed figures, and its own checks
# then run beside the build of SIGNOFF_ECO on its final database, whose
# sign-off run records its figures. Flow stages and own checks run at THREADS
# and the sign-off runs at SIGNOFF_THREADS. The clock report reads the
# sign-off run's parasitics, so it runs once that run has ended.
SIGNOFF_ECO ?= revision
SIGNOFF_ECO_DIR := build/eco/$(SIGNOFF_ECO)

define signoff_verdict
echo; echo "$(1)"; \
verdict=$$(tail -1 $(2)/signoff.log 2> /dev/null); \
echo "$${verdict:-no sign-off verdict}"; \
[[ $$verdict == "SIGNOFF PASS"* ]] || status=1; \
grep -E '^(PASS|FAIL) ' $(2)/own-checks.out 2> /dev/null | sed 's/^/  /' || echo "  no own checks"; \
for check in $(3); do \
  grep -qE "^PASS $$check$$" $(2)/own-checks.out 2> /dev/null || status=1; done
endef

signoff:
	@start=$$(date +%s); mkdir -p build $(SIGNOFF_ECO_DIR); \
	rm -f build/signoff.log build/signoff-run.out build/own-checks.out \
	  $(SIGNOFF_ECO_DIR)/signoff.log $(SIGNOFF_ECO_DIR)/signoff-run.out $(SIGNOFF_ECO_DIR)/own-checks.out; \
	echo "signoff: building stowe_scr $$(date +%T)"; \
	$(MAKE) --no-print-directory ECO= gds || exit 1; \
	echo "signoff: sign-off run and own checks of stowe_scr, build of $(SIGNOFF_ECO) $$(date +%T)"; \
	$(MAKE) --no-print-directory ECO= signoff-run SIGNOFF_FLAGS= > build/signoff-run.out 2>&1 & base_run=$$!; \
	$(MAKE) --no-print-directory ECO= own-checks CHECKS="$(filter-out clock-report,$(OWN_CHECKS))" > build/own-checks.out 2>&1 & base_checks=$$!; \
	if $(MAKE) --no-print-directory ECO=$(SIGNOFF_ECO) gds > $(SIGNOFF_ECO_DIR)/build.out 2>&1; then \
	  echo "signoff: sign-off run and own checks of $(SIGNOFF_ECO) $$(date +%T)"; \
	  $(MAKE) --no-print-directory ECO=$(SIGNOFF_ECO) signoff-run > $(SIGNOFF_ECO_DIR)/signoff-run.out 2>&1 & eco_run=$$!; \
	  wait $$base_checks; \
	  $(MAKE) --no-print-directory ECO=$(SIGNOFF_ECO) own-checks \
	    CHECKS="$(filter-out clock-report,$(OWN_CHECKS)) $$($(MAKE) --no-print-directory -s ECO=$(SIGNOFF_ECO) print-eco-checks)" \
	    > $(SIGNOFF_ECO_DIR)/own-checks.out 2>&1; \
	  wait $$eco_run; \
	  echo "signoff: clock report of $(SIGNOFF_ECO) $$(date +%T)"; \
	  $(MAKE) --no-print-directory ECO=$(SIGNOFF_ECO) own-checks CHECKS=clock-report >> $(SIGNOFF_ECO_DIR)/own-checks.out 2>&1; \
	else \
	  echo "signoff: the build of $(SIGNOFF_ECO) failed ($(SIGNOFF_ECO_DIR)/build.out)"; tail -5 $(SIGNOFF_ECO_DIR)/build.out; \
	fi; \
	wait $$base_run $$base_checks; \
	echo "signoff: clock report of stowe_scr $$(date +%T)"; \
	$(MAKE) --no-print-directory ECO= own-checks CHECKS=clock-report >> build/own-checks.out 2>&1; \
	status=0; \
	$(call signoff_verdict,stowe_scr,build,$(OWN_CHECKS)); \
	$(call signoff_verdict,$(SIGNOFF_ECO),$(SIGNOFF_ECO_DIR),$(OWN_CHECKS) $$($(MAKE) --no-print-directory -s ECO=$(SIGNOFF_ECO) print-eco-checks)); \
	seconds=$$(( $$(date +%s) - start )); \
	echo; echo "signoff: $$(( seconds / 3600 )) h $$(( seconds % 3600 / 60 )) min in all"; exit $$status

# Own checks that an ECO adds
print-eco-checks:
	@echo $(ECO_CHECKS)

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
	tests/unit/gating/run.sh
	scripts/check_crossbar_latency.sh

# Bench and mutants by the sign-off tool
FUNCTION_OUT ?= build/signoff/function
function:
	@mkdir -p build
	signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(FUNCTION_OUT) 2>&1 | tee build/function.log
	tail -1 build/function.log | grep -q 'SIGNOFF PARTIAL'
	! grep -qE '^(FAIL|ERROR)' build/function.log

# Model self-tests and bench of an ECO's patched sources
ECO_FUNCTION_OUT ?= build/signoff/eco_function
function-eco: $(ECO_DIR)/design.json
	@test -n "$(ECO)" || { echo "function-eco: give ECO=NAME"; exit 1; }
	cd $(ECO_DIR)/src && python3 model/gen_twiddle.py --check && python3 model/test_model.py
	signoff run signoff/stowe_scr_$(ECO_NAME).toml --only design,bench -j $(THREADS) --out $(ECO_FUNCTION_OUT) 2>&1 | \
	  tee $(ECO_DIR)/function.log
	tail -1 $(ECO_DIR)/function.log | grep -q 'SIGNOFF PARTIAL'
	! grep -qE '^(FAIL|ERROR)' $(ECO_DIR)/function.log

# Patches of every change under eco/ apply, and the patched model passes its self-tests
eco-test:
	@for dir in $(dir $(wildcard eco/*/eco.mk)); do \
	  change=$$(basename $$dir); echo "eco-test: $$change"; \
	  $(MAKE) --no-print-directory ECO=$$change eco-source || exit 1; \
	  ( cd build/eco/$$change/src && python3 model/test_model.py ) || exit 1; done

# Everything that CI runs
test: model-test unit-test four-state function eco-test ci-flow

clean:
	rm -rf $(BUILD_DIR)
