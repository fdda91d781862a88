# Tool command lines

# Synthesis reads its settings from the environment that the Makefile exports.
SYNTH_TOOL := gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route runs the OpenROAD scripts under flow/. The layout settings source the tool's own
# commands and their settings from PNR_SETUP.
PNR_TOOL := laypnr
PNR_SETUP := tools/layout.tcl
PNR = env FLOW_TOOL_SETUP=$(PNR_SETUP) $(PNR_TOOL) -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; poppy --version; eqcheck --version

# Equivalence of a layout netlist with the RTL
EQCHECK := tools/eqcheck.sh

# B0 ECO: the layout tool's own settings for the ECO stage
ECO_TOOL_HOOK := tools/eco_hook.tcl

# Equivalence of a layout netlist with an earlier one, register by register
EQCHECK_NETLISTS := tools/eqcheck_netlists.sh
