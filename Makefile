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
SETTINGS := flow/settings.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/flow.sdc
NETLIST := $(BUILD)/synth/$(DESIGN).v
PLACED := $(BUILD)/5_place
LAYOUT_COMMON := flow/common.tcl flow/load.tcl flow/save.tcl flow/tiles.tcl $(SETTINGS) $(CONSTRAINTS) tools/tools.mk
LAYOUT_ENV = env FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_TOP=$(DESIGN)

.PHONY: ci model formal unit bench function synth floorplan global_place scan_stitch place image check-design check-floorplan check-selftest \
	flow-ci early tool-versions clean-flow

# Synthesis
synth:
	@mkdir -p $(BUILD)/synth
	@$(STAGE) --name synth --stamp $(BUILD)/1_synth.stamp --log $(BUILD)/logs/1_synth.log \
		--inputs design.json $(RTL_FILES) $(SETTINGS) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
		--outputs $(NETLIST) --variables SYNTH_PARAMETERS FLOW_SETTINGS -- \
		env SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
		SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_SDC=$(FLOW_SDC) \
		SYNTH_OUT_DIR=$(BUILD)/synth SYNTH_NETLIST=$(NETLIST) $(SYNTH)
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
		--inputs $(BUILD)/3_global_place.stamp $(LAYOUT_COMMON) flow/scan_stitch.tcl \
		--outputs $(BUILD)/4_scan.odb $(BUILD)/4_scan.def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/3_global_place.odb FLOW_OUTPUT=$(BUILD)/4_scan $(PNR) flow/scan_stitch.tcl

place: scan_stitch
	@$(STAGE) --name place --stamp $(BUILD)/5_place.stamp --log $(BUILD)/logs/5_place.log \
		--inputs $(BUILD)/4_scan.stamp $(LAYOUT_COMMON) flow/repair.tcl \
		--outputs $(PLACED).odb $(PLACED).def --variables FLOW_SETTINGS -- \
		$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/4_scan.odb FLOW_OUTPUT=$(PLACED) $(PNR) flow/repair.tcl
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/logs/5_place.log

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
ci: model formal unit function flow-ci early
	@echo "ci: every step passed"

# Reference model tests and the generated cases
model:
	$(PYTHON) -m pytest -q -s model/tests
	$(PYTHON) -m model.gen_cases --check tests/cases

# Counter saturation proofs
formal:
	tests/formal/run.sh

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
	signoff run signoff/$(DESIGN).toml --early $(PLACED).def

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)
