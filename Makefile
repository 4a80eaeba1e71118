# Coyote-TXS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := gds

include tools/tools.mk

# Level: coyote_txs is the 800 MHz grade of release 1.1 and coyote_txs_1ghz the 1 GHz grade of
# release 1.2, both built from the frozen RTL. coyote_txs_eco and coyote_txs_1ghz_eco are the same
# grades laid out afresh from the changed copy of the RTL, with their grade's settings, outline and
# pins, and coyote_txs_compact the compact derivative of the 800 MHz grade, laid out from the
# changed copy in a smaller outline, with spare cells. Each level has its design description, flow
# settings, sign-off configuration and build folder; all share the stage scripts in flow/stages.
GRADES := coyote_txs coyote_txs_1ghz coyote_txs_eco coyote_txs_1ghz_eco coyote_txs_compact
GRADE ?= coyote_txs
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
FLOW_DIR := flow/$(GRADE)
STAGES := flow/stages
include $(FLOW_DIR)/grade.mk
BASE_GRADE := $(GRADE)

# Read a key of the grade's design description, a list as words
design_key = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(v) if isinstance(v, list) else v)')

DESIGN_TOP := $(call design_key,["top"])
RTL_FILES := $(call design_key,["files"])
BENCH_TOP := $(call design_key,["bench"]["top"])
BENCH_FILES := $(call design_key,["bench"]["files"])
BENCH_TIMESCALE := $(call design_key,["bench"]["timescale"])
BENCH_PERIOD_NS := $(call design_key,["clocks"][0]["period_ns"])
# A trial (FLOOR_TRIAL=name) adds the settings of $(FLOW_DIR)/trials/name.tcl and builds in a folder
# of its own; a floorplan trial stops after global routing, a power trial goes on to the final stage
FLOOR_TRIAL ?=
BUILD_DIR := build/$(GRADE)$(if $(FLOOR_TRIAL),_trial_$(FLOOR_TRIAL))
SIGNOFF_CONFIG := signoff/$(GRADE).toml
THREADS ?= 4

# A grade reads the constraints named after it, or those of its SDC_GRADE where it keeps another's
PIN_ORDER := flow/$(BASE_GRADE)/pin_order.txt
SDC_FILE := constraints/$(or $(SDC_GRADE),$(BASE_GRADE))_func.sdc
SDC_SHIFT := constraints/$(or $(SDC_GRADE),$(BASE_GRADE))_shift.sdc
SIM_MODELS = $(wildcard model/*.v)
MACROS := $(call design_key,["macros"])
PLATFORM = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Cells that neither synthesis nor repair may choose
# DFFHQx4 has no scan twin, scan flops and clock gates come from the scan step or the RTL,
# and the platform bars the narrowest cells for pin access.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

export GRADE FLOOR_TRIAL BASE_GRADE FLOW_DIR SIGNOFF_CONFIG DESIGN_TOP RTL_FILES BUILD_DIR THREADS DONT_USE_CELLS SLVT_PRICE SDC_FILE SDC_SHIFT \
	GATESIM_CMD SIM_RUN
export SYNTH_SDC = $(SDC_FILE)
export SYNTH_SDC_EXTRA
export SYNTH_DIR = $(BUILD_DIR)

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) $(SYNTH_SDC_EXTRA) tools/synth.tcl tools/tools.mk $(FLOW_DIR)/grade.mk
GRADE_SETTINGS = $(FLOW_DIR)/config.tcl flow/setup.tcl $(if $(FLOOR_TRIAL),$(FLOW_DIR)/trials/$(FLOOR_TRIAL).tcl)
FLOOR_INPUTS = $(BUILD_DIR)/synth.v $(SDC_FILE) $(GRADE_SETTINGS) flow/scan.tcl \
	$(STAGES)/floorplan.tcl $(STAGES)/pdn.tcl $(STAGES)/pins.tcl $(FLOW_DIR)/pin_order.txt
PLACE_INPUTS = $(BUILD_DIR)/floorplan.def $(SDC_FILE) $(GRADE_SETTINGS) flow/scan.tcl flow/spares.tcl $(STAGES)/place.tcl
ROUTED_SCRIPTS = $(SDC_FILE) $(SDC_SHIFT) $(GRADE_SETTINGS) $(STAGES)/modes.tcl $(STAGES)/report.tcl
CTS_INPUTS = $(BUILD_DIR)/place.def $(ROUTED_SCRIPTS) $(STAGES)/clock.tcl flow/reset_tree.tcl
ROUTE_INPUTS = $(BUILD_DIR)/cts.def $(ROUTED_SCRIPTS) $(STAGES)/route.tcl
ECO_INPUTS = $(BUILD_DIR)/route.def $(ROUTED_SCRIPTS) $(STAGES)/eco.tcl
FINAL_INPUTS = $(BUILD_DIR)/eco.def $(ROUTED_SCRIPTS) $(STAGES)/finish.tcl $(SIGNOFF_CONFIG)

# Layouts of the LVT and SLVT cells for the GDS, the macros' left empty
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL,$(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef)) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS = $(foreach flavour,L SL,$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_*.gds))
GDS_INPUTS = $(BUILD_DIR)/final.def flow/merge_gds.py $(PLATFORM)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS)

# Results depend on the thread count, so each stage's signature holds it
STAGE_SETTINGS = $(DONT_USE_CELLS) threads $(THREADS)

# Time each stage and note its peak memory in its log, where GNU time is installed
STAGE_TIME_FORMAT := make: stage took %e s, peak memory %M kB
STAGE_TIME = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "$(STAGE_TIME_FORMAT)")

.PHONY: synth floorplan place cts route eco final gds views early check-floorplan check-final check-netlists \
	check-faults scan-shift reset-xcheck sim-faults picture design ir-map hold-classes power-split liberty-compare release-proofs change-proofs bench-faults mutant-proofs mutant-proofs-changed equiv model bench function signoff-run signoff ci clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Changed copy of the RTL, model and bench
# The frozen design's sources stay as they are, and eco/*.patch changes a copy of them. A file of
# the copy is rewritten only where its content changes, so that no stage runs again for nothing.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-src
eco-src:
	@copy=$(ECO_SRC).new.$$$$; rm -rf $$copy && mkdir -p $$copy $(ECO_SRC) && cp -r rtl model tb $$copy/ && \
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $$copy < $$patch || { echo "make: $$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done && \
	rsync -rc --delete $$copy/ $(ECO_SRC)/ && rm -rf $$copy
	@echo "make: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Stage signatures
# A signature holds a hash of the stage's inputs and settings, and is rewritten only when that
# hash changes, so a stage runs again when the content of its inputs changes, not their dates.
# Each make writes its own temporary file, because CI runs several makes on one build at once.
define signature
	@mkdir -p $(BUILD_DIR)
	@new=$@.new.$$$$; \
	{ sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@ && echo "make: $(notdir $@) changed"; fi
endef

$(BUILD_DIR)/synth.sig: FORCE
	$(call signature,$(SYNTH_INPUTS),$(STAGE_SETTINGS) $(SLVT_PRICE))

# A grade built from the changed copy of the sources makes that copy first
ifneq ($(SOURCE_COPY),)
$(BUILD_DIR)/synth.sig: | $(SOURCE_COPY)
endif

$(BUILD_DIR)/floorplan.sig: $(BUILD_DIR)/synth.v FORCE
	$(call signature,$(FLOOR_INPUTS),$(STAGE_SETTINGS))

$(BUILD_DIR)/place.sig: $(BUILD_DIR)/floorplan.odb FORCE
	$(call signature,$(PLACE_INPUTS),$(STAGE_SETTINGS))

$(BUILD_DIR)/cts.sig: $(BUILD_DIR)/place.odb FORCE
	$(call signature,$(CTS_INPUTS),$(STAGE_SETTINGS))

$(BUILD_DIR)/route.sig: $(BUILD_DIR)/cts.odb FORCE
	$(call signature,$(ROUTE_INPUTS),$(STAGE_SETTINGS))

$(BUILD_DIR)/final.sig: $(BUILD_DIR)/eco.odb FORCE
	$(call signature,$(FINAL_INPUTS),$(STAGE_SETTINGS))

$(BUILD_DIR)/gds.sig: $(BUILD_DIR)/final.odb FORCE
	$(call signature,$(GDS_INPUTS),$(MACROS))

$(BUILD_DIR)/eco.sig: $(BUILD_DIR)/route.odb FORCE
	$(call signature,$(ECO_INPUTS),$(STAGE_SETTINGS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sig
	@echo "make: ECO on the routed design"
	$(STAGE_TIME) $(PNR_CMD) $(STAGES)/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log

# Stages
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sig
	@echo "make: synthesis of $(DESIGN_TOP)"
	@rm -rf $(BUILD_DIR)/stages
	$(STAGE_TIME) $(SYNTH_CMD) 2>&1 | tee $(BUILD_DIR)/synth.log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sig
	@echo "make: floorplan"
	$(STAGE_TIME) $(PNR_CMD) $(STAGES)/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sig
	@echo "make: placement"
	$(STAGE_TIME) $(PNR_CMD) $(STAGES)/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sig
	@echo "make: clock tree"
	$(STAGE_TIME) $(PNR_CMD) $(STAGES)/clock.tcl 2>&1 | tee $(BUILD_DIR)/cts.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sig
	@echo "make: routing"
	$(STAGE_TIME) $(PNR_CMD) $(STAGES)/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sig
	@echo "make: final checks, extraction and reports"
	$(STAGE_TIME) $(PNR_CMD) $(STAGES)/finish.tcl 2>&1 | tee $(BUILD_DIR)/final.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sig
	@echo "make: GDS"
	$(STAGE_TIME) $(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --def $(BUILD_DIR)/final.def \
		--top $(DESIGN_TOP) $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty '$(subst $(eval) ,|,$(strip $(MACROS)))' --out $@ 2>&1 | tee $(BUILD_DIR)/gds.log

# Hand-off views
# Each timing view is written in a session of its own with one corner loaded, since with several
# corners loaded a view takes the slow corner's clock-to-output times. The views are written
# without the SDC's input drivers, which would count into every arc; the integrating level sets
# its own. The kit has one set of extraction rules, which the sign-off also uses at every corner,
# so the maximum and minimum RC SPEF are both the final layout's one extraction, unscaled.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_TIMING := func:slow func:typical func:fast shift:slow shift:fast
VIEW_CONSTRAINTS := func:slow func:fast shift:slow shift:fast
VIEWS_CHECK = VIEWS_DIR=$(VIEWS_DIR) VIEW_TIMING='$(VIEW_TIMING)' tclsh flow/checks/check_views.tcl
.PHONY: view-faults floorplan-picture congestion-map unit-regions
views: $(BUILD_DIR)/final.gds
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	@echo "make: abstract, netlist and pins"
	VIEWS_DIR=$(VIEWS_DIR) VIEW_PART=layout $(PNR_CMD) $(STAGES)/views.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1 || \
		{ tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/logs/layout.log
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN_TOP)_rcmax.spef
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN_TOP)_rcmin.spef
	cp $(SDC_FILE) $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc
	cp $(SDC_SHIFT) $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc
	cp $(PIN_ORDER) $(VIEWS_DIR)/$(DESIGN_TOP)_pin_order.txt
	@for view in $(VIEW_CONSTRAINTS); do \
		echo "make: resolved constraints, $${view%:*} mode at the $${view#*:} corner"; \
		log=$(VIEWS_DIR)/logs/$${view/:/_}_constraints.log; \
		VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$${view%:*} FLOW_CORNER=$${view#*:} \
			openroad -no_init -no_splash -threads $(THREADS) -exit flow/write_constraints.tcl > $$log 2>&1 || \
			{ tail -20 $$log; exit 1; }; \
		grep '^views:' $$log; \
	done
	@for view in $(VIEW_TIMING); do \
		echo "make: timing view, $${view%:*} mode at the $${view#*:} corner"; \
		log=$(VIEWS_DIR)/logs/$${view/:/_}.log; \
		VIEWS_DIR=$(VIEWS_DIR) VIEW_PART=timing VIEW_MODE=$${view%:*} FLOW_CORNER=$${view#*:} SDC_DRIVERS=0 \
			$(PNR_CMD) $(STAGES)/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^views:' $$log; \
	done
	@echo "make: reading the views back"
	$(VIEWS_CHECK)
	@echo "make: abstract against release 1.0's$(if $(OWN_OUTLINE), pin order on the level's own outline)"
	$(PYTHON_EXE) flow/checks/compare_abstract.py $(if $(OWN_OUTLINE),compare-order,compare) \
		$(VIEWS_DIR)/$(DESIGN_TOP).lef tests/cases/abstract_release_1_0.txt \
		$(if $(OWN_OUTLINE),--def $(BUILD_DIR)/final.def)
	@ls -l $(VIEWS_DIR)

# Show that the read-back fails on a truncated, renamed, empty or missing view, on pins under
# an obstruction and on cut constraints, and the abstract comparison on a moved pin
view-faults:
	VIEW_TIMING='$(VIEW_TIMING)' $(if $(OWN_OUTLINE),OUTLINE_DEF=$(BUILD_DIR)/final.def) \
		flow/checks/run_view_faults.sh $(VIEWS_DIR)

# Checks
# A level that CI does not place (EARLY_FROM_SYNTHESIS) has its early run on its synthesized netlist.
EARLY_INPUT = $(if $(EARLY_FROM_SYNTHESIS),$(BUILD_DIR)/synth.v,$(BUILD_DIR)/place.def)
early: $(if $(EARLY_FROM_SYNTHESIS),$(BUILD_DIR)/synth.v,place)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(THREADS) --out build/signoff/$(GRADE)_early

# Hold the placed design and the flow's settings to the floorplan and scan targets
check-floorplan: place
	openroad -no_init -threads $(THREADS) -exit flow/checks/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

# Hold the final layout to the same targets
check-final: $(BUILD_DIR)/final.odb
	CHECK_DEF=$(BUILD_DIR)/final.def CHECK_PIN_ORDER=$(PIN_ORDER) CHECK_FLOW_DIR=$(FLOW_DIR) \
		openroad -no_init -threads $(THREADS) -exit flow/checks/check_floorplan.tcl 2>&1 | \
		tee $(BUILD_DIR)/check_final.log

# Look for the withdrawn 256x128 SRAM in every netlist that the flow wrote up to NETLIST_STAGE,
# which is placement in CI and the views in the sign-off
NETLIST_STAGE ?= place
check-netlists: place
	flow/checks/check_netlists.sh $(BUILD_DIR) $(NETLIST_STAGE)

# Show that each floorplan and netlist check fails on its planted fault
check-faults: place
	THREADS=$(THREADS) flow/checks/run_faults.sh $(BUILD_DIR)

# Draw the routed layout, supply wires hidden
picture: $(BUILD_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$(BUILD_DIR)/layout_full.png \
		openroad -no_init -exit flow/picture.tcl
	convert $(BUILD_DIR)/layout_full.png -resize 800x -colors 64 doc/images/layout$(IMAGE_SUFFIX).png

# Draw the floorplan, with the macro row, taps, pins and grid
floorplan-picture: $(BUILD_DIR)/floorplan.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/floorplan.def PICTURE_PNG=$(BUILD_DIR)/floorplan_full.png \
		PICTURE_SUPPLY=1 openroad -no_init -exit flow/picture.tcl
	convert $(BUILD_DIR)/floorplan_full.png -resize 800x -colors 64 doc/images/floorplan$(IMAGE_SUFFIX).png

# Draw the layout and the congestion map after global routing, of a floorplan trial or of the
# level itself
ROUTED_GLOBALLY = $(BUILD_DIR)/$(if $(FLOOR_TRIAL),global_route,route).def
TRIAL_IMAGE = doc/images/$(if $(FLOOR_TRIAL),trial_$(FLOOR_TRIAL)$(IMAGE_SUFFIX),global_route$(IMAGE_SUFFIX))
congestion-map: $(if $(FLOOR_TRIAL),,$(BUILD_DIR)/route.odb)
	$(PYTHON_EXE) flow/congestion_map.py --def $(ROUTED_GLOBALLY) --report $(BUILD_DIR)/congestion_repair.rpt \
		--macro-lef $(PLATFORM)/lef/$(firstword $(MACROS)).lef --width 800 \
		--title "$(GRADE)$(if $(FLOOR_TRIAL), trial $(FLOOR_TRIAL)): gcells over the adjusted capacity after global routing" \
		--out $(TRIAL_IMAGE)_congestion.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_GLOBALLY) PICTURE_PNG=$(BUILD_DIR)/global_route_full.png \
		openroad -no_init -exit flow/picture.tcl
	convert $(BUILD_DIR)/global_route_full.png -resize 600x -colors 64 $(TRIAL_IMAGE).png

# Where each unit's registers stand on the final layout, and the cell area over a grid of tiles
unit-regions: $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) flow/unit_regions.py --def $(BUILD_DIR)/final.def --tiles 4x2 \
		$(addprefix --lef ,$(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef)) | tee $(BUILD_DIR)/unit_regions.txt

# Draw each rail's static drop from the sign-off run's analysis, at the typical corner's supply
IR_DIR ?= build/signoff/$(GRADE)/ir
IR_SUPPLY := 0.7
config_value = $(shell sed -n 's/^set $(1) //p' $(FLOW_DIR)/config.tcl)
ir-map:
	@for net in VDD VSS; do \
		level=$$( [ $$net = VDD ] && echo $(IR_SUPPLY) || echo 0 ); \
		$(PYTHON_EXE) flow/ir_map.py --voltages $(IR_DIR)/$$net.voltage.csv --supply $$level --reference $(IR_SUPPLY) \
			--width $(call config_value,die_width) --height $(call config_value,die_height) --title $$net \
			--out doc/images/ir_drop_$$(echo $$net | tr A-Z a-z)$(IMAGE_SUFFIX).png || exit 1; \
	done

# Sort the sign-off run's hold endpoints at FF into path classes
hold-classes:
	$(PYTHON_EXE) flow/hold_classes.py --timing build/signoff/$(GRADE)/timing

# Compare the port timing of the Liberty views with another build's, such as release 1.0's
liberty-compare:
	@test -n "$(OLD_VIEWS)" || { echo "make: give OLD_VIEWS, the views folder of the build to compare with"; exit 1; }
	$(PYTHON_EXE) flow/liberty_ports.py compare $(OLD_VIEWS) $(VIEWS_DIR)

# Split the sign-off run's power by unit and by group
power-split:
	$(PYTHON_EXE) flow/power_split.py build/signoff/$(GRADE) \
		--limits signoff/$(GRADE).limits.toml --lef-dir $(PLATFORM)/lef

# Prove the placed netlist, scan held off, equal to the RTL
EQUIV_DIR = $(realpath build)/$(GRADE)/equiv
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

# Shift every scan chain and reset from unknown state in the final netlist, and show that both
# simulations fail on their planted faults
scan-shift: $(BUILD_DIR)/final.odb
	tests/run_scan_shift.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/scan_checks/scan_shift

reset-xcheck: $(BUILD_DIR)/final.odb
	tests/run_reset_xcheck.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_checks/reset_xcheck

sim-faults: $(BUILD_DIR)/final.odb
	tests/run_sim_faults.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/scan_checks/faults

# Prove the mutants that the sign-off's mutant check leaves alive equal to the RTL, and show the
# proofs failing on their fault patches (about 20 minutes, outside CI)
# Prove the arbiter and the eligibility array equal to release 1.0's at their ports, clock gates
# taken as enables, and show the proof failing on a fault patch
# The array's proof took about 29 minutes, so each proof gets an hour.
RELEASE_PROOF_UNITS := txs_arbiter txs_eligibility
release-proofs:
	PROOF_SECONDS=3600 tests/proofs/run_release_proofs.sh $(BUILD_DIR)/release_proofs $(RELEASE_PROOF_UNITS)
	@for fault in tests/proofs/faults/*.patch; do \
		if tests/proofs/run_release_proofs.sh $(BUILD_DIR)/release_faults txs_arbiter faults/$$(basename $$fault); then \
			echo "make: the proof passed on $$fault, which changes outputs"; exit 1; \
		fi; \
	done

# Prove the units that the release 1.3 patch changes equal to the frozen design's, the new output
# left out and the new input held at 0, and show each proof failing on its fault patch. A fault
# patch names its unit by its first word, and counts only if the proof finds a difference.
CHANGE_PROOF_UNITS := txs_eligibility txs_config
change-proofs: eco-src
	PROOF_SECONDS=3600 tests/proofs/run_change_proofs.sh $(BUILD_DIR)/change_proofs $(ECO_SRC) $(CHANGE_PROOF_UNITS)
	@mkdir -p $(BUILD_DIR)/change_faults
	@for fault in tests/proofs/change_faults/*.patch; do \
		name=$$(basename $$fault); \
		tests/proofs/run_change_proofs.sh $(BUILD_DIR)/change_faults $(ECO_SRC) txs_$${name%%_*} change_faults/$$name \
			| tee $(BUILD_DIR)/change_faults/run.log; \
		grep -q "^FAIL .*: outputs differ" $(BUILD_DIR)/change_faults/run.log || \
			{ echo "make: the proof found no difference on $$fault"; exit 1; }; \
	done

# Prove control survivor 105 on the changed copy too, whose txs_eligibility the late change
# touched, and show the proof failing on its fault patch there
mutant-proofs-changed: eco-src
	SOURCE_DIR=$(ECO_SRC) tests/mutants/run_proofs.sh $(BUILD_DIR)/mutant_proofs_changed eligibility_tail_beside_disable.patch
	@if SOURCE_DIR=$(ECO_SRC) tests/mutants/run_proofs.sh $(BUILD_DIR)/mutant_faults_changed faults/tail_kept_on_enable.patch; then \
		echo "make: the proof passed on tests/mutants/faults/tail_kept_on_enable.patch, which changes outputs"; exit 1; \
	fi

mutant-proofs:
	tests/mutants/run_proofs.sh $(BUILD_DIR)/mutant_proofs
	@for fault in tests/mutants/faults/*.patch; do \
		if tests/mutants/run_proofs.sh $(BUILD_DIR)/mutant_faults faults/$$(basename $$fault); then \
			echo "make: the proof passed on $$fault, which changes outputs"; exit 1; \
		fi; \
	done

# Murphi models, with each deliberate fault's counterexample
model:
	model/run_models.sh

# Testbench, one run for each entry of the design description, each ending in BENCH PASS
bench: $(SOURCE_COPY)
	@mkdir -p $(BUILD_DIR)/bench
	@python3 -c 'import json; [print(a) for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-'); echo "make: bench $$name"; \
		$(SIM_CMD) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
			> $(BUILD_DIR)/bench/$$name.log 2>&1; status=$$?; \
		tail -1 $(BUILD_DIR)/bench/$$name.log | grep -qx 'BENCH PASS' && test $$status -eq 0 || \
			{ tail -20 $(BUILD_DIR)/bench/$$name.log; echo "make: bench $$name failed"; exit 1; }; \
	done

# Show each directed queue-state run of the bench failing on its planted RTL fault
bench-faults: $(SOURCE_COPY)
	$(if $(SOURCE_COPY),DESIGN_JSON=$(DESIGN_JSON)) tests/run_bench_faults.sh $(BUILD_DIR)/bench_faults

# Lock and design checks of the sign-off command, for a level whose function checks run under
# another
design: $(SOURCE_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/$(GRADE)_design

# Function checks of the sign-off command
function: $(SOURCE_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Every check of the sign-off command, both modes and every corner
# SIGNOFF_FLAGS takes --record, which rewrites runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=
signoff-run: $(BUILD_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE)

# A grade whose ports and pin order the sign-off holds to another grade's final layout builds that
# layout first
ifneq ($(PIN_REFERENCE_GRADE),)
.PHONY: pin-reference
pin-reference:
	env -u THREADS $(MAKE) --no-print-directory GRADE=$(PIN_REFERENCE_GRADE) final
signoff-run: pin-reference
endif

# Rebuild each level to GDS and judge it, one level after the other, every step run even after a
# failure; SIGNOFF_GRADES=coyote_txs_eco takes one level alone
# Each step runs at its level's own thread count: the THREADS that this make exports is taken out
# of the step's environment, and only a THREADS given on the command line reaches it.
SIGNOFF_STEPS := gds signoff-run views check-final check-netlists scan-shift reset-xcheck sim-faults
SIGNOFF_GRADES ?= $(GRADES)
signoff:
	@passed=0; failed=0; \
	for grade in $(SIGNOFF_GRADES); do \
		for step in $(SIGNOFF_STEPS); do \
			echo "signoff: $$grade $$step"; \
			if env -u THREADS $(MAKE) --no-print-directory GRADE=$$grade $$step NETLIST_STAGE=views; then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); echo "signoff: $$grade $$step failed"; fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration
# The function checks run once, on the changed copy of the RTL, model and bench (the frozen ones
# with the patches applied) as coyote_txs_eco reads it; the frozen grades have only their lock and
# design checks. Both frozen grades' flows run to placement, and the checks of each placed design
# then run side by side. The two grades laid out from the changed copy share their grade's
# settings and have their early sign-off run on their synthesized netlist. The compact
# derivative's flow runs to placement, with its floorplan check, its faults and its early run. Each
# step writes its own log, and every step runs even after another fails. A step whose placement
# failed is counted as failed, not run.
CI_DIR = build/ci
CI_CHAINS := "check-floorplan check-netlists check-faults" "equiv" "early"
CI_GRADE := coyote_txs_1ghz
CI_GRADE_CHAIN := check-floorplan early
CI_COMPACT := coyote_txs_compact
CI_COMPACT_CHAINS := "check-floorplan check-faults" "early"
CI_STEP_COUNT := 20
SIGNOFF_JOBS ?= 6
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory eco-src
	@begin=$$(date +%s); \
	run_step() { \
		label=$$1; shift; \
		echo "ci: $$label started"; start=$$(date +%s); \
		if env -u THREADS $(MAKE) --no-print-directory "$$@" > $(CI_DIR)/$$label.log 2>&1; then \
			echo "ci: $$label passed in $$(( $$(date +%s) - start )) s"; touch $(CI_DIR)/$$label.passed; \
		else \
			tail -30 $(CI_DIR)/$$label.log | sed "s/^/ci: $$label: /"; \
			echo "ci: $$label failed in $$(( $$(date +%s) - start )) s"; touch $(CI_DIR)/$$label.failed; \
		fi; \
	}; \
	run_after() { \
		placed=$$1; grade=$$2; prefix=$$3; shift 3; \
		for step in "$$@"; do \
			if [ -e $(CI_DIR)/$$placed.failed ]; then \
				echo "ci: $$prefix$$step not run, placement failed"; touch $(CI_DIR)/$$prefix$$step.failed; \
			else run_step $$prefix$$step GRADE=$$grade $$step; fi; \
		done; \
	}; \
	run_step function GRADE=coyote_txs_eco function & \
	( run_step design design; run_step 1ghz-design GRADE=$(CI_GRADE) design; \
		run_step change-proofs GRADE=coyote_txs_eco change-proofs; \
		run_step eco-bench-faults GRADE=coyote_txs_eco bench-faults; \
		run_step eco-early GRADE=coyote_txs_eco early; \
		run_step 1ghz-eco-early GRADE=coyote_txs_1ghz_eco early ) & \
	( run_step place place; \
		for chain in $(CI_CHAINS); do \
			run_after place coyote_txs "" $$chain & \
		done; \
		wait ) & \
	( run_step 1ghz-place GRADE=$(CI_GRADE) place; \
		run_after 1ghz-place $(CI_GRADE) 1ghz- $(CI_GRADE_CHAIN) & \
		wait ) & \
	( run_step compact-place GRADE=$(CI_COMPACT) place; \
		for chain in $(CI_COMPACT_CHAINS); do \
			run_after compact-place $(CI_COMPACT) compact- $$chain & \
		done; \
		wait ) & \
	wait; \
	passed=$$(find $(CI_DIR) -name '*.passed' | wc -l); \
	echo "ci: took $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$(( $(CI_STEP_COUNT) - passed )) failed"; \
	test $$passed -eq $(CI_STEP_COUNT)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
