# Tool commands for the Makefile

# Synthesis: a Tcl script, with its inputs in the environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# Layout: OpenROAD's Tcl, run to its end
PNR = laypnr -no_splash -exit
PNR_HOOKS = tools/pnr_hooks.tcl
# Hooks of the stages from the clock tree on, which take in the ones above
PNR_HOOKS_BACK = tools/pnr_hooks_back.tcl

# Equivalence of a layout's netlist with the RTL
EQUIV = bash tools/equiv.sh
EQUIV_SCRIPT = tools/equiv.sh tools/equiv_ports.py

# Four-state simulation: compiles and runs at once, exits non-zero on an error or a failed assertion.
# Call as $(call SIM4_RUN,FILE_LIST,TOP); cell timing is left out, since the
# netlists run from an all-X start at zero delay.
SIM4 = poppy sim
SIM4_RUN = $(SIM4) --threads 4 -nospecify -f $(1) --top $(2)

# Print the versions, and fail if a tool is missing
.PHONY: tool-versions
tool-versions:
	@gatesyn --version && laypnr --version && eqcheck --version && $(SIM4) --version
