# Tool commands for the Makefile

# Synthesis: a Tcl script, with its inputs in the environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# Layout: OpenROAD's Tcl, run to its end
PNR = laypnr -no_splash -exit
PNR_HOOKS = tools/pnr_hooks.tcl

# Equivalence of a layout's netlist with the RTL
EQUIV = bash tools/equiv.sh
EQUIV_SCRIPT = tools/equiv.sh

# Print the versions, and fail if a tool is missing
.PHONY: tool-versions
tool-versions:
	@gatesyn --version && laypnr --version && eqcheck --version
