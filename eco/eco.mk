# Arete-DM B0 hold and transition ECO

# A0 inputs: the routed database, the final views and sign-off's parasitics
A0_ROUTED_DB ?= $(ROUTED).odb
A0_FINAL_DIR ?= $(FINAL)
A0_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
A0_SYNTH_DIR ?= $(BUILD)/synth

ECO_DIR := build/eco
ECO_NAME := $(DESIGN)_b0
ECO_FINAL := $(ECO_DIR)/final/$(ECO_NAME)
ECO_CONSTRAINTS := $(ECO_DIR)/constraints
ECO_SDC := $(addprefix $(ECO_CONSTRAINTS)/,$(notdir $(CONSTRAINTS)))
B0_SIGNOFF_OUT := build/signoff/b0
B0_SPEF_DIR ?= $(B0_SIGNOFF_OUT)/parasitics
B0_CHECKS := build/checks/b0

.PHONY: eco eco-constraints equivalence-b0 equivalence-b0-bad-input checks-b0 checks-b0-bad-input signoff-b0

# B0 constraints: A0's copies with the patch applied
eco-constraints: $(ECO_SDC)

$(ECO_SDC) &: $(CONSTRAINTS) eco/b0_constraints.patch
	@rm -rf $(ECO_CONSTRAINTS)
	@mkdir -p $(ECO_CONSTRAINTS)
	@cp $(CONSTRAINTS) $(ECO_CONSTRAINTS)/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_CONSTRAINTS) < eco/b0_constraints.patch
	@echo "eco-constraints: B0 constraints in $(ECO_CONSTRAINTS)"

# ECO stage on A0's routed database, then the GDS, the picture and the change count
A0_INPUTS = $(A0_ROUTED_DB) $(A0_FINAL_DIR)/$(DESIGN).def $(A0_SPEF_DIR)/SS.spef $(A0_SPEF_DIR)/FF.spef
eco: $(ECO_SDC)
	@for input in $(A0_INPUTS); do \
		test -f $$input || { echo "eco: FAIL, no A0 input $$input (A0's flow and sign-off make them)"; exit 1; }; \
	done
	@$(STAGE) --name eco --stamp $(ECO_DIR)/9_eco.stamp --log $(ECO_DIR)/logs/9_eco.log \
		--inputs $(A0_ROUTED_DB) $(A0_SPEF_DIR)/SS.spef $(A0_SPEF_DIR)/FF.spef $(LAYOUT_COMMON) $(ECO_SDC) \
		eco/eco.tcl eco/settings.tcl $(ECO_TOOL_HOOK) \
		--outputs $(ECO_DIR)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v --variables FLOW_SETTINGS -- \
		env FLOW_BUILD_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_CONSTRAINTS)/flow.sdc FLOW_TOP=$(DESIGN) FLOW_INPUT=$(A0_ROUTED_DB) \
		ECO_SPEF_DIR=$(A0_SPEF_DIR) ECO_OUTPUT=$(ECO_DIR)/9_eco ECO_FINAL=$(ECO_FINAL) ECO_TOOL_HOOK=$(ECO_TOOL_HOOK) \
		$(PNR) eco/eco.tcl
	@grep -E "^eco: (before|routed|added|changed|unrouted)" $(ECO_DIR)/logs/9_eco.log
	@$(STAGE) --name eco_views --stamp $(ECO_DIR)/10_eco_views.stamp --log $(ECO_DIR)/logs/10_eco_views.log \
		--inputs $(ECO_DIR)/9_eco.stamp flow/gds.py flow/image.tcl --outputs $(ECO_FINAL).gds $(ECO_FINAL).png -- sh -c '\
		GDS_TOP=$(DESIGN) GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
		GDS_BLACK_BOXES="^fakeram" GDS_DEF=$(ECO_FINAL).def GDS_OUT=$(ECO_FINAL).gds $$PYTHON_EXE flow/gds.py && \
		QT_QPA_PLATFORM=offscreen FLOW_IMAGE_ROUTES=1 FLOW_DEF=$(ECO_FINAL).def FLOW_IMAGE=$(ECO_FINAL).png \
		$(OPENROAD) -no_init -exit flow/image.tcl'
	@$(CHECK_RUN) b0_changes $(ECO_DIR)/logs/changes.log $(PYTHON) eco/count_changes.py \
		$(A0_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL).def --list $(ECO_DIR)/changed.txt
	@ls -l $(ECO_DIR)/final

# Equivalence of the B0 netlist with A0's final netlist, register by register, and with the RTL
B0_NETLIST := $(ECO_FINAL).v
equivalence-b0: eco
	@LIBERTY="$(SLOW_LIBERTY)" TOP=$(DESIGN) $(EQCHECK_NETLISTS) $(A0_FINAL_DIR)/$(DESIGN).v $(B0_NETLIST) \
		$(realpath build)/eco/equivalence_a0
	@$(EQUIV_ENV) $(EQCHECK) $(B0_NETLIST) $(A0_SYNTH_DIR)/stages $(realpath build)/eco/equivalence_rtl $(RTL_FILES)

# Both proofs must find the output driver of axil_rdata[0] inverted
B0_DAMAGED := $(ECO_DIR)/equivalence_damaged
equivalence-b0-bad-input: eco
	@mkdir -p $(B0_DAMAGED)
	@$(PYTHON) scripts/damage_netlist.py $(B0_NETLIST) $(B0_DAMAGED)/$(ECO_NAME).v 'axil_rdata[0]'
	@if LIBERTY="$(SLOW_LIBERTY)" TOP=$(DESIGN) $(EQCHECK_NETLISTS) $(A0_FINAL_DIR)/$(DESIGN).v $(B0_DAMAGED)/$(ECO_NAME).v \
		$(realpath build)/eco/equivalence_damaged_a0 > $(B0_DAMAGED)/a0.log 2>&1; then \
		echo "equivalence-b0-bad-input: FAIL, the damaged netlist passed against A0"; exit 1; fi
	@tail -3 $(B0_DAMAGED)/a0.log
	@grep -q "failed with exit 1 " $(B0_DAMAGED)/a0.log || { echo "equivalence-b0-bad-input: FAIL, no difference to A0 was proven"; exit 1; }
	@if $(EQUIV_ENV) $(EQCHECK) $(B0_DAMAGED)/$(ECO_NAME).v $(A0_SYNTH_DIR)/stages $(realpath build)/eco/equivalence_damaged_rtl \
		$(RTL_FILES) > $(B0_DAMAGED)/rtl.log 2>&1; then \
		echo "equivalence-b0-bad-input: FAIL, the damaged netlist passed against the RTL"; exit 1; fi
	@tail -3 $(B0_DAMAGED)/rtl.log
	@grep -q "failed with exit 1 " $(B0_DAMAGED)/rtl.log || { echo "equivalence-b0-bad-input: FAIL, no difference to the RTL was proven"; exit 1; }
	@echo "equivalence-b0-bad-input: PASS, the damaged netlist differs from A0 and from the RTL"

# Own checks on B0, with the parasitics of B0's sign-off, the change count and the frozen macros and power grid
checks-b0: eco
	@status=0; \
	$(MAKE) -k -j $(CHECK_JOBS) checks CHECK_LAYOUT=$(ECO_FINAL).def CHECK_SPEF_DIR=$(B0_SPEF_DIR) CHECKS=$(B0_CHECKS) \
		NETLIST=$(A0_SYNTH_DIR)/$(DESIGN).v || status=1; \
	$(CHECK_RUN) b0_changes $(B0_CHECKS)/b0_changes.log $(PYTHON) eco/count_changes.py \
		$(A0_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL).def --list $(B0_CHECKS)/changed.txt || status=1; \
	$(CHECK_RUN) b0_frozen $(B0_CHECKS)/b0_frozen.log $(PYTHON) eco/check_frozen.py \
		$(A0_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL).def || status=1; \
	echo "checks-b0: status $$status"; exit $$status

# The change count must fail on a copy of B0 in which 4% of the cells moved one site, and the frozen check on
# copies with a macro moved one site, an M5 or M6 strap cut to half and an M1 or M2 rail taken out
FROZEN_DAMAGE := macro strap rail
checks-b0-bad-input: eco
	@mkdir -p $(B0_CHECKS)/bad_inputs
	@$(PYTHON) eco/move_cells.py $(ECO_FINAL).def $(B0_CHECKS)/bad_inputs/moved.def 25
	@if $(PYTHON) eco/count_changes.py $(A0_FINAL_DIR)/$(DESIGN).def $(B0_CHECKS)/bad_inputs/moved.def \
		> $(B0_CHECKS)/bad_inputs/moved.log 2>&1; then \
		echo "checks-b0-bad-input: FAIL, the count passed the moved copy"; exit 1; fi
	@grep -E "^FAIL" $(B0_CHECKS)/bad_inputs/moved.log || { echo "checks-b0-bad-input: FAIL, the count stopped without a FAIL line"; exit 1; }
	@for damage in $(FROZEN_DAMAGE); do \
		copy=$(B0_CHECKS)/bad_inputs/frozen_$$damage; \
		$(PYTHON) eco/damage_frozen.py $(ECO_FINAL).def $$copy.def $$damage || exit 1; \
		if $(PYTHON) eco/check_frozen.py $(A0_FINAL_DIR)/$(DESIGN).def $$copy.def > $$copy.log 2>&1; then \
			echo "checks-b0-bad-input: FAIL, the frozen check passed the $$damage copy"; exit 1; fi; \
		case $$damage in macro) verdict="^FAIL macros:" ;; strap) verdict="^FAIL power grid:.*\(on M[56]\)" ;; \
			*) verdict="^FAIL power grid:.*\(on M[12]\)" ;; esac; \
		grep -E "$$verdict" $$copy.log || { echo "checks-b0-bad-input: FAIL, the frozen check missed the $$damage copy, see $$copy.log"; exit 1; }; \
		rm -f $$copy.def; \
	done
	@echo "checks-b0-bad-input: PASS, the count fails on the moved copy and the frozen check on the $(FROZEN_DAMAGE) copies"

# B0 sign-off: the ECO, the command under B0's limits, then the own checks
signoff-b0: eco
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B0_SIGNOFF_OUT) || status=$$?; \
	$(MAKE) -k checks-b0 || status=1; \
	echo "signoff-b0: sign-off exit and own checks give status $$status"; exit $$status
