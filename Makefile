# Coyote-TXS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

# Read a key of design.json, a list as words
design_key = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(" ".join(v) if isinstance(v, list) else v)')

DESIGN_TOP := $(call design_key,["top"])
RTL_FILES ?= $(call design_key,["files"])
BENCH_TOP := $(call design_key,["bench"]["top"])
BENCH_FILES := $(call design_key,["bench"]["files"])
BENCH_TIMESCALE := $(call design_key,["bench"]["timescale"])
BENCH_PERIOD_NS := $(call design_key,["clocks"][0]["period_ns"])
BUILD_DIR := build/$(DESIGN_TOP)
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
THREADS ?= 4

SDC_FILE := constraints/$(DESIGN_TOP)_func.sdc
SIM_MODELS = $(wildcard model/*.v)

# Cells that neither synthesis nor repair may choose
# DFFHQx4 has no scan twin, scan flops and clock gates come from the scan step or the RTL,
# and the platform bars the narrowest cells for pin access.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# Price of SLVT's leakage in synthesis, which holds its share of cells down
SLVT_PRICE := 0.04

export DESIGN_TOP RTL_FILES BUILD_DIR THREADS DONT_USE_CELLS SLVT_PRICE SDC_FILE
export SYNTH_SDC = $(SDC_FILE)
export SYNTH_DIR = $(BUILD_DIR)

SYNTH_INPUTS = design.json $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk
FLOOR_INPUTS = $(BUILD_DIR)/synth.v $(SDC_FILE) flow/setup.tcl flow/scan.tcl \
	flow/$(DESIGN_TOP)/config.tcl flow/$(DESIGN_TOP)/floorplan.tcl flow/$(DESIGN_TOP)/pdn.tcl \
	flow/$(DESIGN_TOP)/pins.tcl flow/$(DESIGN_TOP)/pin_order.txt
PLACE_INPUTS = $(BUILD_DIR)/floorplan.def $(SDC_FILE) flow/setup.tcl flow/scan.tcl \
	flow/$(DESIGN_TOP)/config.tcl flow/$(DESIGN_TOP)/place.tcl

.PHONY: synth floorplan place early check-floorplan check-netlists check-faults picture equiv model bench function ci clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb

# Stage signatures
# A signature holds a hash of the stage's inputs and settings, and is rewritten only when that
# hash changes, so a stage runs again when the content of its inputs changes, not their dates.
define signature
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(notdir $@) changed"; fi
endef

$(BUILD_DIR)/synth.sig: FORCE
	$(call signature,$(SYNTH_INPUTS),$(DONT_USE_CELLS) $(SLVT_PRICE))

$(BUILD_DIR)/floorplan.sig: $(BUILD_DIR)/synth.v FORCE
	$(call signature,$(FLOOR_INPUTS),$(DONT_USE_CELLS))

$(BUILD_DIR)/place.sig: $(BUILD_DIR)/floorplan.odb FORCE
	$(call signature,$(PLACE_INPUTS),$(DONT_USE_CELLS))

# Stages
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sig
	@echo "make: synthesis of $(DESIGN_TOP)"
	@rm -rf $(BUILD_DIR)/stages
	$(SYNTH_CMD) 2>&1 | tee $(BUILD_DIR)/synth.log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sig
	@echo "make: floorplan"
	$(PNR_CMD) flow/$(DESIGN_TOP)/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sig
	@echo "make: placement"
	$(PNR_CMD) flow/$(DESIGN_TOP)/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

# Checks
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def

# Hold the placed design and the flow's settings to the floorplan and scan targets
check-floorplan: place
	openroad -no_init -threads $(THREADS) -exit flow/checks/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

# Look for the withdrawn 256x128 SRAM in every netlist that the flow wrote
check-netlists: place
	flow/checks/check_netlists.sh $(BUILD_DIR)

# Show that each floorplan and netlist check fails on its planted fault
check-faults: place
	THREADS=$(THREADS) flow/checks/run_faults.sh $(BUILD_DIR)

# Draw the placed layout, supply wires hidden
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/place.def PICTURE_PNG=$(BUILD_DIR)/layout_full.png \
		openroad -no_init -exit flow/picture.tcl
	convert $(BUILD_DIR)/layout_full.png -resize 800x -colors 64 doc/images/layout.png

# Prove the placed netlist, scan held off, equal to the RTL
EQUIV_DIR = $(realpath build)/$(DESIGN_TOP)/equiv
EQUIV_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
equiv: place
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "make: equivalence of the placed netlist and the RTL"
	$(EQUIV_REF_CMD) $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/ref.log
	cp $(BUILD_DIR)/place_equiv.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD_DIR)/stages $(EQUIV_DIR)/in/stages
	echo "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	$(EQUIV_X_RULE) >> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_CMD) 2>&1 | tee $(EQUIV_DIR)/run.log

# Murphi models, with each deliberate fault's counterexample
model:
	model/run_models.sh

# Testbench, one run for each entry of design.json, each ending in BENCH PASS
bench:
	@mkdir -p $(BUILD_DIR)/bench
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-'); echo "make: bench $$name"; \
		$(SIM_CMD) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
			> $(BUILD_DIR)/bench/$$name.log 2>&1; status=$$?; \
		tail -1 $(BUILD_DIR)/bench/$$name.log | grep -qx 'BENCH PASS' && test $$status -eq 0 || \
			{ tail -20 $(BUILD_DIR)/bench/$$name.log; echo "make: bench $$name failed"; exit 1; }; \
	done

# Function checks of the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Continuous integration, every step run even after a failure
CI_STEPS := function place check-floorplan check-netlists check-faults equiv early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)

FORCE:
