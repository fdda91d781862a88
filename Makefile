# Arete-DM build

include tools/tools.mk

DESIGN := arete_dm
BUILD := build/flow
PYTHON ?= python3
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

# Sources, from the design description
design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))')
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
SYNTH_PARAMETERS ?=

STAGE = $(PYTHON) flow/stage.py
SETTINGS := flow/settings.tcl $(FLOW_SETTINGS)
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_SDC_FILES ?= $(CONSTRAINTS)
FLOW_SDC ?= constraints/flow.sdc
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_TOML ?= signoff/$(SIGNOFF_NAME).toml
NETLIST := $(BUILD)/synth/$(DESIGN).v
PLACED := $(BUILD)/5_place
LAYOUT_COMMON := flow/common.tcl flow/load.tcl flow/save.tcl flow/tiles.tcl $(SETTINGS) $(LAYOUT_SDC_FILES) tools/tools.mk $(PNR_SETUP)
LAYOUT_ENV = env FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_TOP=$(DESIGN)

.PHONY: ci model formal unit bench function synth floorplan global_place scan_stitch place cts groute route final flow-route-ci views equivalence equivalence-bad-input image check-design check-floorplan check-selftest \
	flow-ci early tool-versions clean-flow

# Synthesis
synth:
	@mkdir -p $(BUILD)/synth
	@$(STAGE) --name synth --stamp $(BUILD)/1_synth.stamp --log $(BUILD)/logs/1_synth.log \
		--inputs design.json $(RTL_FILES) $(SETTINGS) $(LAYOUT_SDC_FILES) tools/synth.tcl tools/tools.mk \
		--outputs $(NETLIST) --variables SYNTH_PARAMETERS FLOW_SETTINGS -- \
		env SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
		SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_SDC=$(FLOW_SDC) \
		SYNTH_OUT_DIR=$(BUILD)/synth SYNTH_STAGES=$(BUILD)/synth/stages SYNTH_NETLIST=$(NETLIST) $(SYNTH)
	@cat $(BUILD)/synth/reports/summary.txt

# Floorplan: outline, macros, pins, taps, power grid and scan flops
floorplan: synth
	@$(STAGE) --name floorplan --stamp $(BUILD)/2_floorplan.stamp --log $(BUILD)/logs/2_floorplan.log \
		--inputs $(BUILD)/1_synth.stamp $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		flow/taps.tcl flow/power.tcl flow/scan_swap.tcl \
		--outputs $(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_NETLIST=$(NETLIST) FLOW_OUTPUT=$(BUILD)/2_floorplan $(PNR) flow/floorplan.tcl

# Placement: global placement, scan stitching by location, repair
global_place: floorplan
	@$(STAGE) --name global_place --stamp $(BUILD)/3_global_place.stamp --log $(BUILD)/logs/3_global_place.log \
		--inputs $(BUILD)/2_floorplan.stamp $(LAYOUT_COMMON) flow/global_place.tcl \
		--outputs $(BUILD)/3_global_place.odb $(BUILD)/3_global_place.def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/2_floorplan.odb FLOW_OUTPUT=$(BUILD)/3_global_place \
		$(PNR) flow/global_place.tcl

scan_stitch: global_place
	@$(STAGE) --name scan_stitch --stamp $(BUILD)/4_scan.stamp --log $(BUILD)/logs/4_scan.log \
		--inputs $(BUILD)/3_global_place.stamp $(LAYOUT_COMMON) flow/scan_stitch.tcl flow/spares.tcl \
		--outputs $(BUILD)/4_scan.odb $(BUILD)/4_scan.def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/3_global_place.odb FLOW_OUTPUT=$(BUILD)/4_scan $(PNR) flow/scan_stitch.tcl

place: scan_stitch
	@$(STAGE) --name place --stamp $(BUILD)/5_place.stamp --log $(BUILD)/logs/5_place.log \
		--inputs $(BUILD)/4_scan.stamp $(LAYOUT_COMMON) flow/repair.tcl \
		--outputs $(PLACED).odb $(PLACED).def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/4_scan.odb FLOW_OUTPUT=$(PLACED) $(PNR) flow/repair.tcl
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/logs/5_place.log

# Clock tree and post-tree repair
CTS := $(BUILD)/6_cts
cts: place
	@$(STAGE) --name cts --stamp $(CTS).stamp --log $(BUILD)/logs/6_cts.log \
		--inputs $(PLACED).stamp $(LAYOUT_COMMON) flow/cts.tcl flow/clock_report.tcl \
		--outputs $(CTS).odb $(CTS).def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(PLACED).odb FLOW_OUTPUT=$(CTS) $(PNR) flow/cts.tcl
	@grep -E "^(worst slack|tns|Design area|core_clk|axil_clk|tree cells)" $(BUILD)/logs/6_cts.log

# Global route, judged before the detailed route
GROUTE := $(BUILD)/7_global_route
groute: cts
	@$(STAGE) --name groute --stamp $(GROUTE).stamp --log $(BUILD)/logs/7_global_route.log \
		--inputs $(CTS).stamp $(LAYOUT_COMMON) flow/global_route.tcl \
		--outputs $(GROUTE).odb $(GROUTE).def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(CTS).odb FLOW_OUTPUT=$(GROUTE) $(PNR) flow/global_route.tcl
	@grep -E "^(worst slack|tns|Design area)|GRT-0(096|101|103|115)|overflow" $(BUILD)/logs/7_global_route.log | tail -12

# Detailed route and fill
ROUTED := $(BUILD)/8_route
route: groute
	@$(STAGE) --name route --stamp $(ROUTED).stamp --log $(BUILD)/logs/8_route.log \
		--inputs $(GROUTE).stamp $(LAYOUT_COMMON) flow/detail_route.tcl flow/clock_report.tcl \
		--outputs $(ROUTED).odb $(ROUTED).def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(GROUTE).odb FLOW_OUTPUT=$(ROUTED) $(PNR) flow/detail_route.tcl
	@grep -E "^(worst slack|tns|Design area|core_clk|axil_clk|tree cells)|DRT-0199|violations" $(BUILD)/logs/8_route.log | tail -14

# Final views: DEF, netlist, GDS and a picture of the routes
FINAL := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
final: route
	@$(STAGE) --name final --stamp $(BUILD)/9_final.stamp --log $(BUILD)/logs/9_final.log \
		--inputs $(ROUTED).stamp $(LAYOUT_COMMON) flow/final.tcl flow/gds.py flow/image.tcl flow/floorplan_picture.py \
		--outputs $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png \
		$(FINAL)/$(DESIGN)_floorplan.png \
		--variables FLOW_SETTINGS -- sh -c '\
		$(LAYOUT_ENV) FLOW_INPUT=$(ROUTED).odb FLOW_OUTPUT=$(FINAL)/$(DESIGN) FLOW_FINAL_DIR=$(FINAL) $(PNR) flow/final.tcl && \
		GDS_TOP=$(DESIGN) GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
		GDS_BLACK_BOXES="^fakeram" GDS_DEF=$(FINAL)/$(DESIGN).def GDS_OUT=$(FINAL)/$(DESIGN).gds $$PYTHON_EXE flow/gds.py && \
		QT_QPA_PLATFORM=offscreen FLOW_IMAGE_ROUTES=1 FLOW_DEF=$(FINAL)/$(DESIGN).def FLOW_IMAGE=$(FINAL)/$(DESIGN).png \
		$(OPENROAD) -no_init -exit flow/image.tcl && \
		$(PYTHON) flow/floorplan_picture.py $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN)_floorplan.png \
		$(addprefix --lef ,$(GDS_LEFS))'
	@ls -l $(FINAL)

# Worst setup endpoints of the final layout at SS, on sign-off's parasitics
PATHS_SPEF ?= build/signoff/full/parasitics/SS.spef
# Paths from these registers alone, if given
PATHS_FROM ?=
.PHONY: paths
paths:
	@mkdir -p $(BUILD)/reports
	@CHECK_DEF=$(FINAL)/$(DESIGN).def CHECK_SPEF=$(PATHS_SPEF) CHECK_REPORT=$(BUILD)/reports/worst_paths.txt CHECK_FROM='$(PATHS_FROM)' \
		$(OPENROAD) -no_init -exit scripts/worst_paths.tcl > $(BUILD)/logs/worst_paths.log 2>&1 || \
		{ tail -5 $(BUILD)/logs/worst_paths.log; exit 1; }
	@grep -E "^worst" $(BUILD)/logs/worst_paths.log
	@grep -E "^(Startpoint|Endpoint)|slack \(" $(BUILD)/reports/worst_paths.txt | paste - - - | awk '{print $$(NF-2), $$2, $$4}' | head -20

# Hand-off views of each revision: GDS, DEF, netlist, abstract, a timing model and sign-off's parasitics per
# corner, and the constraints of each mode, in one folder per revision with a list of the files
HANDOFF := build/handoff
HANDOFF_ENV = HANDOFF_PNR="$(PNR)" HANDOFF_TOP=$(DESIGN)
.PHONY: views views-a0 views-b0 views-compact
views: views-a0 views-b0 views-compact

views-a0: final
	@$(HANDOFF_ENV) flow/handoff.sh A0 $(ROUTED).odb $(FINAL) $(SIGNOFF_OUT)/parasitics $(HANDOFF)/A0 \
		constraints/func.sdc constraints/shift.sdc

views-b0: eco
	@$(HANDOFF_ENV) HANDOFF_NAME=$(ECO_NAME) flow/handoff.sh B0 $(ECO_DIR)/9_eco.odb $(ECO_DIR)/final \
		$(B0_SIGNOFF_OUT)/parasitics $(HANDOFF)/B0 $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/shift.sdc

views-compact: $(ECO_SDC)
	@$(MAKE) --no-print-directory compact-final
	@$(HANDOFF_ENV) flow/handoff.sh compact $(COMPACT_BUILD)/8_route.odb $(COMPACT_BUILD)/final \
		$(COMPACT_SIGNOFF_OUT)/parasitics $(HANDOFF)/compact $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/shift.sdc

# Continuous integration through the detailed route
flow-route-ci: route
	FLOW_DEF=$(ROUTED).def FLOW_SDC=$(FLOW_SDC) $(OPENROAD) -no_init -exit flow/check_design.tcl \
		> $(BUILD)/logs/check_route_design.log 2>&1 || (tail -30 $(BUILD)/logs/check_route_design.log; exit 1)
	@$(PYTHON) flow/check_log.py $(BUILD)/logs/check_route_design.log
	@$(PYTHON) flow/check_route.py $(BUILD)/logs/8_route.log signoff/pending $(SIGNOFF_NAME)

# Equivalence of the final netlist with the RTL, in the build folder's real path
SLOW_LIBERTY = $(shell echo 'source flow/settings.tcl; puts $$liberty(slow)' | tclsh)
EQUIV_ENV = LIBERTY="$(SLOW_LIBERTY)" TOP=$(DESIGN) SCAN_OUT=scan_out PYTHON=$(PYTHON)
equivalence: final
	@$(EQUIV_ENV) $(EQCHECK) $(FINAL)/$(DESIGN).v $(BUILD)/synth/stages $(realpath $(BUILD))/equivalence $(RTL_FILES)

# The proof must find the output driver of axil_rdata[0] inverted
DAMAGED := $(BUILD)/equivalence_damaged
equivalence-bad-input: final
	@mkdir -p $(DAMAGED)
	@$(PYTHON) scripts/damage_netlist.py $(FINAL)/$(DESIGN).v $(DAMAGED)/$(DESIGN).v 'axil_rdata[0]'
	@if $(EQUIV_ENV) $(EQCHECK) $(DAMAGED)/$(DESIGN).v $(BUILD)/synth/stages $(realpath $(BUILD))/equivalence_damaged \
		$(RTL_FILES) > $(DAMAGED)/run.log 2>&1; then \
		echo "equivalence-bad-input: FAIL, the damaged netlist passed"; exit 1; fi
	@tail -3 $(DAMAGED)/run.log
	@grep -q "failed with exit 1 " $(DAMAGED)/run.log || { echo "equivalence-bad-input: FAIL, no difference was proven"; exit 1; }
	@echo "equivalence-bad-input: PASS, the damaged netlist differs"

# Picture of the placed layout
image: place
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PLACED).def FLOW_IMAGE=$(PLACED).png \
		$(OPENROAD) -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	@echo "Wrote $(PLACED).png"

# Checks on the placed design
check-design: place
	FLOW_DEF=$(PLACED).def FLOW_SDC=$(FLOW_SDC) $(OPENROAD) -no_init -exit flow/check_design.tcl \
		> $(BUILD)/logs/check_design.log 2>&1 || (tail -30 $(BUILD)/logs/check_design.log; exit 1)
	@$(PYTHON) flow/check_log.py $(BUILD)/logs/check_design.log

check-floorplan: place
	CHECK_DEF=$(PLACED).def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Each check must fail on its damaged cases
check-selftest: place
	OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) scripts/check_selftest.sh $(PLACED).def $(FLOW_SDC) $(BUILD)/logs/selftest.log

# Continuous integration: the flow as far as it goes, then its checks
flow-ci: place check-design check-floorplan check-selftest

# Continuous integration
ci: model formal unit function flow-ci early flow-route-ci equivalence compact-ci
	@echo "ci: every step passed"

# Reference model tests and the generated cases
model:
	$(PYTHON) -m pytest -q -s model/tests
	$(PYTHON) -m model.gen_cases --check tests/cases

# Formal proofs and the gated-flop cone check
formal:
	tests/formal/run.sh
	tests/formal/gated_cone.sh

# Unit testbenches
unit:
	tests/unit/run_fwd.sh
	tests/unit/run_inv.sh
	tests/unit/run_control.sh
	tests/unit/run_gearbox.sh
	tests/unit/run_top_smoke.sh

# Top-level testbench alone, every run
bench:
	tests/run_bench.sh

# Sign-off's function checks on the RTL
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

early: place
	signoff run $(SIGNOFF_TOML) --early $(PLACED).def

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)

# Own checks of what sign-off does not measure, on the final layout once it exists
CHECKS := build/checks
CHECK_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def) $(PLACED).def)
# Parasitics from a sign-off run's folder (SS.spef, FF.spef), else the layout's own extraction
CHECK_SPEF_DIR ?=
check_spef = $(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$(1).spef)
CHECK_OUT = $(CHECKS)/$(basename $(notdir $(CHECK_LAYOUT)))
CHECK_RUN := scripts/run_check.sh
CHECK_ENV = env CHECK_DEF=$(CHECK_LAYOUT)

.PHONY: checks check-clock check-vt check-utilization check-regions check-scan check-xcheck check-b0 check-bad-inputs

OWN_CHECKS ?= check-clock check-vt check-utilization check-regions check-scan check-xcheck check-b0
checks: $(OWN_CHECKS)

check-clock:
	@$(CHECK_RUN) clock $(CHECK_OUT)/clock.log $(CHECK_ENV) CHECK_SPEF=$(call check_spef,SS) $(OPENROAD) -no_init -exit scripts/clock_check.tcl

check-vt:
	@$(CHECK_RUN) vt_share $(CHECK_OUT)/vt_share.log $(PYTHON) scripts/vt_share.py $(CHECK_LAYOUT) --synthesized $(NETLIST)

# Utilization by the specification's definition, as the floorplan check computes it
check-utilization:
	@$(CHECK_RUN) utilization $(CHECK_OUT)/utilization.log sh -c '$(CHECK_ENV) $(OPENROAD) -no_init -exit \
		scripts/check_floorplan.tcl > $(CHECK_OUT)/floorplan.log 2>&1; line=$$(grep -E "^(PASS|FAIL) utilization:" \
		$(CHECK_OUT)/floorplan.log) || { echo "utilization: FAIL, no utilization line in $(CHECK_OUT)/floorplan.log"; exit 1; }; \
		echo "$$line"; echo "FIGURE utilization_percent $$(echo "$$line" | sed -n "s/^[A-Z]* utilization: \([0-9.]*\)%.*/\1/p")"; \
		case "$$line" in PASS*) ;; *) exit 1 ;; esac'

# Utilization of every lane tile and band, with the cells that lie outside their own region
check-regions:
	@$(CHECK_RUN) regions $(CHECK_OUT)/regions.log $(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/region_utilization.tcl

check-scan:
	@$(CHECK_RUN) scan_shift $(CHECK_OUT)/scan_shift.log scripts/scan_shift.sh $(CHECK_LAYOUT)

check-xcheck:
	@$(CHECK_RUN) xcheck $(CHECKS)/xcheck.log tools/xcheck.sh

# The trial reads sign-off's constraints of each mode. The layout constraints take scan_en's input delay off,
# which OpenROAD refuses under the port-budget helper.
B0_TRIAL_MODES := func shift
check-b0: $(foreach mode,$(B0_TRIAL_MODES),check-b0-slow-$(mode) check-b0-fast-$(mode))

# One trial run a corner and mode: slow on the SS parasitics, fast on the FF parasitics
b0_trial_run = $(CHECK_RUN) b0_trial_$(1)_$(2) $(CHECK_OUT)/b0_trial_$(1)_$(2).log $(CHECK_ENV) \
	CHECK_SDC=constraints/$(2).sdc CHECK_SPEF=$(call check_spef,$(3)) CHECK_CORNER=$(1) \
	CHECK_LIST=$(CHECK_OUT)/b0_hold_$(1)_$(2).txt $(OPENROAD) -no_init -exit scripts/b0_trial.tcl
check-b0-slow-%:
	@$(call b0_trial_run,slow,$*,SS)
check-b0-fast-%:
	@$(call b0_trial_run,fast,$*,FF)

# Parasitics of the final layout by OpenROAD's extractor into RCX_DIR/SS.spef, for pair-skew on a trial
RCX_DIR ?= $(CHECK_OUT)/rcx
.PHONY: rcx-spef
rcx-spef:
	@mkdir -p $(CHECK_OUT)
	@CHECK_DEF=$(CHECK_LAYOUT) SPEF_OUT=$(RCX_DIR)/SS.spef $(OPENROAD) -no_init -exit scripts/extract_spef.tcl \
		> $(CHECK_OUT)/extract_spef.log 2>&1 || { tail -5 $(CHECK_OUT)/extract_spef.log; exit 1; }
	@tail -1 $(CHECK_OUT)/extract_spef.log

# Clock arrival gap between the inverse engines' field registers and their position registers, the pair of
# run 13's worst setup path, per lane (a report, not a check)
.PHONY: pair-skew
pair-skew:
	@$(CHECK_RUN) pair_skew $(CHECK_OUT)/pair_skew.log $(CHECK_ENV) CHECK_SPEF=$(call check_spef,SS) \
		$(OPENROAD) -no_init -exit scripts/pair_skew.tcl

# Each check must fail on its bad input
check-bad-inputs:
	CHECKS=$(CHECKS) PLACED_DEF=$(PLACED).def CHECK_LAYOUT=$(CHECK_LAYOUT) NETLIST=$(NETLIST) \
		OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) scripts/check_bad_inputs.sh

# Whole sign-off of every configuration: A0's flow to the GDS as far as it changed, A0's sign-off and own checks,
# the B0 ECO on A0's routed database with its sign-off and own checks, then the compact derivative's flow,
# sign-off and own checks. --record renews runs/signoff.csv.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?= --record
# Cores for each sign-off run (its -j); at 4, the machine held 23 GB at most during A0's run
SIGNOFF_JOBS ?= 4
# Own checks that make signoff runs side by side on each configuration
CHECK_JOBS ?= 4
.PHONY: signoff signoff-a0
signoff:
	@status=0; \
	$(MAKE) signoff-a0 || status=1; \
	$(MAKE) signoff-b0 || status=1; \
	$(MAKE) signoff-compact || status=1; \
	echo "signoff: A0, B0 and compact sign-off and own checks give status $$status"; exit $$status

signoff-a0: final
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	$(MAKE) -k -j $(CHECK_JOBS) checks CHECK_LAYOUT=$(FINAL)/$(DESIGN).def CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	echo "signoff-a0: sign-off exit and own checks give status $$status"; exit $$status

# B0 ECO and its sign-off
include eco/eco.mk

# Compact derivative: the same flow in a folder of its own, with its settings and B0's constraints
COMPACT := $(DESIGN)_compact
COMPACT_BUILD ?= build/compact
COMPACT_SETTINGS ?= flow/compact.tcl
COMPACT_CHECKS_DIR ?= build/checks/compact
COMPACT_SIGNOFF_OUT := build/signoff/compact
COMPACT_CHECKS := check-clock check-vt check-utilization check-regions check-scan check-xcheck check-floorplan-layout
COMPACT_VARS = BUILD=$(COMPACT_BUILD) FLOW_SETTINGS=$(COMPACT_SETTINGS) LAYOUT_SDC_FILES="$(ECO_SDC)" \
	FLOW_SDC=$(ECO_CONSTRAINTS)/flow.sdc SIGNOFF_NAME=$(COMPACT) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) \
	CHECKS=$(COMPACT_CHECKS_DIR) OWN_CHECKS="$(COMPACT_CHECKS)"
.PHONY: signoff-compact compact-ci

# Any target of the flow for the derivative, such as compact-place or compact-final
compact-%: $(ECO_SDC)
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# The whole floorplan and scan check on a final layout
check-floorplan-layout:
	@$(CHECK_RUN) floorplan $(CHECK_OUT)/floorplan_layout.log sh -c '$(CHECK_ENV) $(OPENROAD) -no_init -exit \
		scripts/check_floorplan.tcl > $(CHECK_OUT)/floorplan_full.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL) " $(CHECK_OUT)/floorplan_full.log; \
		summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $(CHECK_OUT)/floorplan_full.log) || \
		{ echo "floorplan: FAIL, no summary in $(CHECK_OUT)/floorplan_full.log"; exit 1; }; \
		echo "FIGURE floorplan_failed $$(echo "$$summary" | sed "s/.* \([0-9]*\) failed/\1/")"; \
		case "$$summary" in *" 0 failed") exit $$status ;; *) exit 1 ;; esac'

# Continuous integration of the derivative through the detailed route, with its early check and proof
compact-ci: compact-flow-route-ci compact-early compact-equivalence

# Derivative sign-off: its flow to the GDS, the command under its limits, then its own checks and the
# equivalence proof of its final netlist
signoff-compact: compact-final
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/$(COMPACT).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_OUT) || status=$$?; \
	$(MAKE) -k -j $(CHECK_JOBS) compact-checks CHECK_LAYOUT=$(COMPACT_BUILD)/final/$(DESIGN).def \
		CHECK_SPEF_DIR=$(COMPACT_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) compact-equivalence || status=1; \
	echo "signoff-compact: sign-off exit and own checks give status $$status"; exit $$status
