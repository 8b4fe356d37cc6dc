# Release 1.6: the range-end fix in metal only, on release 1.5's routed database

# The level's sources are release 1.5's copy with the fix's patches
# (mk/metal_src.mk). Its layout starts from release 1.5's final database:
# the fix is mapped onto spare cells, their ties are cut, and only the
# changed nets are routed, with every other net held, as release 1.1's
# changed nets were.
METAL_ROOT ?= $(BUILD)/metal
METAL_SRC ?= $(METAL_ROOT)/src
METAL_DESIGN ?= $(METAL_ROOT)/design.json
METAL_STAMPS ?= $(METAL_ROOT)/stamps
METAL_RTL ?= $(addprefix $(METAL_SRC)/,$(shell python3 scripts/design_files.py files 2>/dev/null))
METAL_SYNTH := $(METAL_ROOT)/synth
METAL_NETLIST := $(METAL_SYNTH)/$(TOP).v
METAL_LOGS := $(METAL_ROOT)/logs
METAL_REPORTS := $(METAL_ROOT)/reports
METAL_PATCH := $(METAL_ROOT)/patch.tcl
METAL_BASE := $(BUILD)/spare/route
METAL_SETTINGS := flow/settings_spare.tcl
METAL_SETTINGS_BACK := flow/settings_back_metal.tcl
PNR_HOOKS_METAL := tools/pnr_hooks_lp.tcl
METAL_COMMON := flow/setup.tcl flow/back.tcl flow/settings.tcl flow/settings_lp.tcl flow/settings_spare.tcl \
  flow/settings_back.tcl flow/settings_back_lp.tcl flow/settings_back_spare.tcl $(METAL_SETTINGS_BACK) \
  flow/metal_eco.tcl flow/eco_patch.tcl $(PNR_HOOKS_METAL) $(PNR_HOOKS_GRADE) $(PNR_HOOKS_BACK) $(PNR_HOOKS) \
  $(CONSTRAINTS) tools/tools.mk
METAL_FINAL_DEF := $(METAL_ROOT)/6_final.def
METAL_FINAL_GDS := $(METAL_ROOT)/6_final.gds
METAL_FINAL_NETLIST := $(METAL_ROOT)/6_final.v

.PHONY: metal-synth metal-patch metal-connect metal-route metal-final metal-gds metal-views

# Synthesis of the patched RTL, the netlist that the fix must equal
metal-synth: $(METAL_NETLIST)

$(METAL_STAMPS)/synth: $(METAL_DESIGN) $(METAL_RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(METAL_SETTINGS) tools/tools.mk FORCE
	$(write_stamp)

$(METAL_NETLIST): $(METAL_STAMPS)/synth
	@mkdir -p $(@D) $(METAL_LOGS) $(METAL_REPORTS)/synth
	@rm -rf $(METAL_SYNTH)/stages
	@echo "== synthesis of release 1.6"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(METAL_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_RESET=core_rst_n SYNTH_OUT=$@ \
	SYNTH_STAGES=$(METAL_SYNTH)/stages SYNTH_WORDS=$(METAL_SYNTH)/words.v \
	SYNTH_REPORTS=$(METAL_REPORTS)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff $(SYNTH) > $(METAL_LOGS)/synth.log 2>&1 || { tail -40 $(METAL_LOGS)/synth.log; exit 1; }; \
	echo "== synthesis done in $$(( $$(date +%s) - start )) s"
	@python3 scripts/cell_report.py $@

# Run one stage of the fix in its folder and keep its log
# run_metal_stage(script, stage, step)
define run_metal_stage
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@echo "== $(2)"
	@start=$$(date +%s); \
	FLOW_SETTINGS=$(METAL_SETTINGS) FLOW_SETTINGS_BACK=$(METAL_SETTINGS_BACK) \
	FLOW_RESULTS=$(METAL_ROOT) FLOW_REPORTS=$(METAL_REPORTS) FLOW_HOOKS=$(PNR_HOOKS_METAL) FLOW_STEP=$(3) \
	ECO_RELEASE_DB=$(METAL_BASE)/6_final.odb ECO_PATCH=$(METAL_PATCH) \
	  $(PNR) $(1) > $(METAL_LOGS)/$(2).log 2>&1 || { tail -40 $(METAL_LOGS)/$(2).log; echo "== $(2) failed"; exit 1; }; \
	python3 scripts/check_log.py $(METAL_LOGS)/$(2).log || exit 1; \
	echo "== $(2) done in $$(( $$(date +%s) - start )) s"
	@if [ -f $(METAL_REPORTS)/$(2).summary ]; then cat $(METAL_REPORTS)/$(2).summary; fi
endef

# The change mapped onto the spares of the island nearest the changed gates
metal-patch: $(METAL_PATCH)

$(METAL_STAMPS)/patch: $(METAL_BASE)/6_final.odb scripts/metal_patch.py scripts/eco_cones.py FORCE
	$(write_stamp)

$(METAL_PATCH): $(METAL_STAMPS)/patch
	@mkdir -p $(METAL_REPORTS)
	python3 scripts/metal_patch.py --routed $(METAL_BASE)/6_final.v --def $(METAL_BASE)/6_final.def \
	  --tcl $@ --report $(METAL_REPORTS)/patch.rpt

# Spares connected, their ties cut, the changed nets' wiring removed
metal-connect: $(METAL_ROOT)/7_1_place.odb

$(METAL_STAMPS)/7_1_place: $(METAL_PATCH) $(METAL_BASE)/6_final.odb $(METAL_COMMON) FORCE
	$(write_stamp)

$(METAL_ROOT)/7_1_place.odb: $(METAL_STAMPS)/7_1_place
	$(call run_metal_stage,flow/metal_eco.tcl,7_1_place,connect)

# Changed nets routed on the fix's layers in a scratch session, every other
# net held, then spliced into the connected DEF. No held net may be released.
metal-route: $(METAL_ROOT)/7_3_spliced.def

$(METAL_ROOT)/7_2_scratch.def: $(METAL_ROOT)/7_1_place.odb
	$(call run_metal_stage,flow/eco_patch.tcl,7_2_scratch,route)
	@if [ -s $(METAL_ROOT)/eco_released_nets.txt ]; then \
	  echo "== the route released held nets:"; cat $(METAL_ROOT)/eco_released_nets.txt; rm -f $@; exit 1; \
	fi

$(METAL_ROOT)/7_3_spliced.def: $(METAL_ROOT)/7_2_scratch.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --patched $(METAL_ROOT)/7_1_place.def --scratch $< \
	  --nets $(METAL_ROOT)/eco_routed_nets.txt --out $@

# The spliced layout read afresh and extracted, then the final stage
metal-final: $(METAL_FINAL_DEF)

$(METAL_ROOT)/5_3_eco.odb: $(METAL_ROOT)/7_3_spliced.def
	$(call run_metal_stage,flow/eco_patch.tcl,7_3_spliced,final)

$(METAL_ROOT)/6_final.odb: $(METAL_ROOT)/5_3_eco.odb flow/final.tcl
	$(call run_metal_stage,flow/final.tcl,6_final,final)

$(METAL_FINAL_DEF): $(METAL_ROOT)/6_final.odb
	@test -f $@

# GDS of the fix's final DEF, as the base's is made
metal-gds: $(METAL_FINAL_GDS)

$(METAL_STAMPS)/6_gds: $(METAL_FINAL_DEF) scripts/gds_merge.py FORCE
	$(write_stamp)

$(METAL_FINAL_GDS): $(METAL_STAMPS)/6_gds
	@mkdir -p $(METAL_LOGS)
	@echo "== GDS of release 1.6"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --platform $(PLATFORM_DIR) --def $(METAL_FINAL_DEF) \
	  --top $(TOP) --black-box fakeregfile_128x64 --out $@ > $(METAL_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_gds.log; echo "== GDS failed"; exit 1; }
	@tail -3 $(METAL_LOGS)/6_gds.log

# Views and hand-off constraints of release 1.6, with the level's settings and hooks
$(eval $(call view_rules,$(METAL_ROOT)))
$(METAL_ROOT)/views/%: export FLOW_SETTINGS = $(METAL_SETTINGS)
$(METAL_ROOT)/views/%: export FLOW_SETTINGS_BACK = $(METAL_SETTINGS_BACK)
$(METAL_ROOT)/views/%: PNR_HOOKS_BACK = $(PNR_HOOKS_METAL)
metal-views: $(foreach corner,$(VIEW_CORNERS),$(METAL_ROOT)/views/$(TOP)_$(corner).lib)

# Slack of the fix's paths and their distance to the spares, as for the base
.PHONY: metal-fix-paths
metal-fix-paths: export FIX_PATHS_STAGE = 6_final
metal-fix-paths: $(METAL_ROOT)/6_final.odb
	$(call run_metal_stage,scripts/fix_paths.tcl,fix_paths,report)

# Sign-off of the fix by the sign-off command, and the project's own checks
# on its netlist and layout
METAL_SIGNOFF_CONFIG ?= signoff/$(TOP)_metal.toml
METAL_CHECKS := $(METAL_ROOT)/checks

.PHONY: metal-signoff-command metal-equiv-final metal-equiv-final-broken metal-chains metal-chains-broken metal-scan-shift \
  metal-fourstate-netlist metal-check-floorplan metal-slvt

metal-signoff-command: $(METAL_FINAL_DEF) $(METAL_FINAL_GDS) $(METAL_NETLIST) $(METAL_DESIGN) $(BUILD)/spare/flow/6_final.def
	@echo "== sign-off command on release 1.6, every check"
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(PNR_THREADS)

# Equivalence of the fixed netlist with the patched RTL
metal-equiv-final: $(METAL_FINAL_DEF) $(METAL_NETLIST)
	@echo "== equivalence check of release 1.6's final netlist with its RTL"
	@rm -rf $(METAL_ROOT)/equiv_final
	@$(EQUIV_SETTINGS) EQUIV_SOURCES="$(METAL_RTL)" EQUIV_WORDS=$(METAL_SYNTH)/words.v EQUIV_HINTS=$(METAL_SYNTH)/stages \
	  EQUIV_REFERENCE=rtl EQUIV_BUDGET=3600 $(EQUIV) $(METAL_FINAL_NETLIST) $(METAL_ROOT)/equiv_final \
	  || { echo "== equivalence check of release 1.6's final netlist failed"; exit 1; }

# Every chain and every flop's clock as in release 1.5, and the shift through them
metal-chains: $(METAL_FINAL_DEF)
	@echo "== scan chains and clocks of release 1.6 against release 1.5"
	@python3 scripts/same_chains.py $(METAL_BASE)/6_final.v $(METAL_FINAL_NETLIST)

# The same comparison must fail against release 1.3's netlist
metal-chains-broken: $(METAL_FINAL_DEF)
	@if python3 scripts/same_chains.py $(BUILD)/lp/route/6_final.v $(METAL_FINAL_NETLIST) > $(METAL_ROOT)/chains_broken.log; then \
	  echo "the chain comparison passed release 1.3's netlist"; exit 1; \
	fi
	@tail -1 $(METAL_ROOT)/chains_broken.log
	@echo "The chain comparison failed release 1.3's netlist, as it should"

metal-scan-shift: $(METAL_FINAL_DEF)
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_FINAL_NETLIST) CHECKS=$(METAL_CHECKS)

metal-fourstate-netlist: $(METAL_FINAL_DEF) $(METAL_DESIGN)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(METAL_FINAL_NETLIST) \
	  FOURSTATE_CASE=$(METAL_SRC)/tests/cases/reset CHECKS=$(METAL_CHECKS)

metal-check-floorplan: $(METAL_FINAL_DEF)
	@echo "== floorplan check of release 1.6"
	@$(CHECK_FLOORPLAN) $(METAL_FINAL_DEF) --pin-order $(LP_PINS) --skip utilization \
	  "the fix keeps release 1.5's placement, whose starting utilization release 1.5's check judges, and this DEF holds fill"

metal-slvt: $(METAL_FINAL_DEF)
	@python3 scripts/cell_report.py $(METAL_FINAL_NETLIST) --max-slvt-pct $(MAX_SLVT_PCT)

# The same check must fail on release 1.5's netlist, which lacks the fix.
# With the spare flops free of partners the check finds no relation there and
# ends undecided, which counts as a failure; it takes the whole budget.
metal-equiv-final-broken: $(METAL_NETLIST)
	@echo "== equivalence check of release 1.5's final netlist with release 1.6's RTL"
	@rm -rf $(METAL_ROOT)/equiv_broken
	@if $(EQUIV_SETTINGS) EQUIV_SOURCES="$(METAL_RTL)" EQUIV_WORDS=$(METAL_SYNTH)/words.v EQUIV_HINTS=$(METAL_SYNTH)/stages \
	    EQUIV_REFERENCE=rtl EQUIV_BUDGET=300 $(EQUIV) $(METAL_BASE)/6_final.v $(METAL_ROOT)/equiv_broken \
	    > $(METAL_ROOT)/equiv_broken.log 2>&1; then \
	  tail -3 $(METAL_ROOT)/equiv_broken.log; echo "the equivalence check passed release 1.5's netlist"; exit 1; \
	fi
	@grep -i "verdict" $(METAL_ROOT)/equiv_broken.log | cut -c1-200
	@echo "The equivalence check failed release 1.5's netlist against the fixed RTL, as it should"

# The fix's layers against the base's wiring of the nets that it changes,
# which the route replaces: every layer of that wiring must be one of the
# fix's. The same check must fail with the fix held to M2 to M4.
METAL_LAYERS := M2 V1 M3 V2 M4 V3 M5 V4
.PHONY: metal-layers metal-layers-broken
metal-layers: $(METAL_ROOT)/7_1_place.odb
	@echo "== layers of the changed nets in release 1.5"
	@python3 scripts/net_layers.py --def $(METAL_BASE)/6_final.def --nets $(METAL_ROOT)/eco_changed_nets.txt \
	  --layers $(METAL_LAYERS)

metal-layers-broken: $(METAL_ROOT)/7_1_place.odb
	@if python3 scripts/net_layers.py --def $(METAL_BASE)/6_final.def --nets $(METAL_ROOT)/eco_changed_nets.txt \
	    --layers M2 V1 M3 V2 M4 V3 > $(METAL_ROOT)/layers_broken.log; then \
	  echo "the layer check passed a fix held to M2 to M4"; exit 1; \
	fi
	@tail -1 $(METAL_ROOT)/layers_broken.log
	@echo "The layer check failed a fix held to M2 to M4, as it should"

# Picture of the fix for the README: the cells around it in grey, the spares
# it uses in red and its rerouted nets' wiring by layer (M2 blue, M3 green,
# M4 orange, M5 purple)
METAL_PICTURE := doc/layout_metal.png
METAL_PICTURE_AREA := 128 10 152 34

.PHONY: metal-picture
metal-picture: $(METAL_FINAL_DEF)
	@echo "== picture of the fix"
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $(METAL_FINAL_DEF) --lef $(wordlist 2,99,$(KIT_LEFS)) \
	  --added $(METAL_ROOT)/eco_used_spares.txt --nets $(METAL_ROOT)/eco_routed_nets.txt \
	  --area $(METAL_PICTURE_AREA) --width 900 --out $(METAL_ROOT)/layout_metal.png
	pngquant --quality 40-80 --speed 1 --force --output $(METAL_PICTURE) $(METAL_ROOT)/layout_metal.png
	@ls -l $(METAL_PICTURE)
