# ECO of release 1.1 (frame and line markers) on release 1.0's routed database

# The patches in eco/markers turn a copy of the release sources into release
# 1.1's sources. The copy is a project tree of its own, so its scripts run in it.
ECO_NAME := markers
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_ROOT := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_ROOT)/src
ECO_COPIED := design.json rtl model tb tests doc scripts constraints
ECO_DESIGN := $(ECO_ROOT)/design.json
ECO_STAMPS := $(ECO_ROOT)/stamps

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_STAMPS)/src: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null) scripts/eco_design.py FORCE | $(BUILD)
	$(write_stamp)

# Copy the committed release files and apply every patch in order
$(ECO_DESIGN): $(ECO_STAMPS)/src
	@echo "== release 1.1 sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@git ls-files $(ECO_COPIED) | tar -cf - -T - | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s -F0 < $$patch \
	    || { echo "== $$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	@python3 scripts/eco_design.py $(ECO_SRC) $@

# Synthesis of the patched RTL, with the release's script and constraints.
# This is the ECO configuration's synthesised netlist.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 scripts/design_files.py files 2>/dev/null))
ECO_SYNTH := $(ECO_ROOT)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_LOGS := $(ECO_ROOT)/logs

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The copy's RTL comes with its design description
$(ECO_RTL): $(ECO_DESIGN) ;

$(ECO_STAMPS)/synth: $(ECO_DESIGN) $(ECO_RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SETTINGS) tools/tools.mk FORCE
	$(write_stamp)

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_ROOT)/reports/synth
	@rm -rf $(ECO_SYNTH)/stages
	@echo "== synthesis of release 1.1"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_RESET=core_rst_n SYNTH_OUT=$@ \
	SYNTH_STAGES=$(ECO_SYNTH)/stages SYNTH_WORDS=$(ECO_SYNTH)/words.v \
	SYNTH_REPORTS=$(ECO_ROOT)/reports/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff $(SYNTH) > $(ECO_LOGS)/synth.log 2>&1 || { tail -40 $(ECO_LOGS)/synth.log; exit 1; }; \
	echo "== synthesis done in $$(( $$(date +%s) - start )) s"
	@python3 scripts/cell_report.py $@

# Layout of the ECO, on release 1.0's routed database
ECO_REPORTS := $(ECO_ROOT)/reports
ECO_PATCH := $(ECO_ROOT)/patch.tcl
# The ECO stages' hooks take in the back-end ones
PNR_HOOKS_ECO := tools/pnr_hooks_eco.tcl
ECO_COMMON := $(BACK_COMMON) flow/eco_patch.tcl $(PNR_HOOKS_ECO)
ECO_FINAL_DEF := $(ECO_ROOT)/6_final.def
ECO_FINAL_GDS := $(ECO_ROOT)/6_final.gds
ECO_FINAL_NETLIST := $(ECO_ROOT)/6_final.v

.PHONY: eco-patch eco-place eco-route eco-final eco-gds

# Run one ECO stage in the ECO's folder and keep its log
# run_eco_stage(script, stage, step)
define run_eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "== $(2)"
	@start=$$(date +%s); \
	FLOW_RESULTS=$(ECO_ROOT) FLOW_REPORTS=$(ECO_REPORTS) FLOW_HOOKS=$(PNR_HOOKS_ECO) FLOW_STEP=$(3) \
	ECO_RELEASE_DB=$(BACK)/6_final.odb ECO_PATCH=$(ECO_PATCH) \
	  $(PNR) $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_LOGS)/$(2).log; echo "== $(2) failed"; exit 1; }; \
	python3 scripts/check_log.py $(ECO_LOGS)/$(2).log || exit 1; \
	echo "== $(2) done in $$(( $$(date +%s) - start )) s"
	@if [ -f $(ECO_REPORTS)/$(2).summary ]; then cat $(ECO_REPORTS)/$(2).summary; fi
endef

# Cones of the changed registers and outputs, traced in the resynthesised netlist
eco-patch: $(ECO_PATCH)

$(ECO_STAMPS)/patch: $(ECO_NETLIST) $(BACK)/6_final.v scripts/eco_cones.py FORCE
	$(write_stamp)

$(ECO_PATCH): $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_cones.py --routed $(BACK)/6_final.v --synth $(ECO_NETLIST) \
	  --tcl $@ --report $(ECO_REPORTS)/patch.rpt

# New cells placed with every release cell locked, and the fill redone
eco-place: $(ECO_ROOT)/7_1_place.odb

$(ECO_STAMPS)/7_1_place: $(ECO_PATCH) $(BACK)/6_final.odb $(ECO_COMMON) FORCE
	$(write_stamp)

$(ECO_ROOT)/7_1_place.odb: $(ECO_STAMPS)/7_1_place
	$(call run_eco_stage,flow/eco_patch.tcl,7_1_place,place)

# Changed nets routed in a scratch session with every other net held
eco-route: $(ECO_ROOT)/7_3_spliced.def

$(ECO_STAMPS)/7_2_scratch: $(ECO_ROOT)/7_1_place.odb $(ECO_COMMON) FORCE
	$(write_stamp)

$(ECO_ROOT)/7_2_scratch.def: $(ECO_STAMPS)/7_2_scratch
	$(call run_eco_stage,flow/eco_patch.tcl,7_2_scratch,route)

$(ECO_ROOT)/7_3_spliced.def: $(ECO_ROOT)/7_2_scratch.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --patched $(ECO_ROOT)/7_1_place.def --scratch $< \
	  --nets $(ECO_ROOT)/eco_routed_nets.txt --out $@

# The spliced layout read afresh and extracted, then the release's final stage
eco-final: $(ECO_FINAL_DEF)

$(ECO_ROOT)/5_3_eco.odb: $(ECO_ROOT)/7_3_spliced.def
	$(call run_eco_stage,flow/eco_patch.tcl,7_3_spliced,final)

$(ECO_ROOT)/6_final.odb: $(ECO_ROOT)/5_3_eco.odb flow/final.tcl
	$(call run_eco_stage,flow/final.tcl,6_final,final)

$(ECO_FINAL_DEF): $(ECO_ROOT)/6_final.odb
	@test -f $@

# GDS of the ECO's final DEF, as the release's is made
eco-gds: $(ECO_FINAL_GDS)

$(ECO_STAMPS)/6_gds: $(ECO_FINAL_DEF) scripts/gds_merge.py FORCE
	$(write_stamp)

$(ECO_FINAL_GDS): $(ECO_STAMPS)/6_gds
	@mkdir -p $(ECO_LOGS)
	@echo "== GDS of release 1.1"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --platform $(PLATFORM_DIR) --def $(ECO_FINAL_DEF) \
	  --top $(TOP) --black-box fakeregfile_128x64 --out $@ > $(ECO_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_gds.log; echo "== GDS failed"; exit 1; }
	@tail -3 $(ECO_LOGS)/6_gds.log

# Views and hand-off constraints of release 1.1
$(eval $(call view_rules,$(ECO_ROOT)))

# Sign-off of the ECO by the sign-off command, and the project's own checks
# on the ECO's netlist and layout
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_CHECKS := $(ECO_ROOT)/checks
ECO_SCAN_REFERENCE := tests/scan/chains_release_1_0.txt

.PHONY: eco-signoff-quick eco-signoff-command eco-equiv-final eco-scan-shift eco-scan-polarity-broken eco-fourstate-netlist \
  eco-check-floorplan eco-slvt eco-latency-figures

eco-signoff-quick: $(ECO_DESIGN)
	@echo "== sign-off of release 1.1's lock, design and bench"
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO_ROOT)/signoff_quick

eco-signoff-command: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_NETLIST)
	@echo "== sign-off command on release 1.1, every check"
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(PNR_THREADS)

# Equivalence of the ECO's netlist with the patched RTL
eco-equiv-final: $(ECO_FINAL_DEF)
	@echo "== equivalence check of release 1.1's final netlist with its RTL"
	@rm -rf $(ECO_ROOT)/equiv_final
	@$(EQUIV_SETTINGS) EQUIV_SOURCES="$(ECO_RTL)" EQUIV_WORDS=$(ECO_SYNTH)/words.v EQUIV_HINTS=$(ECO_SYNTH)/stages \
	  EQUIV_REFERENCE=rtl EQUIV_BUDGET=3600 $(EQUIV) $(ECO_FINAL_NETLIST) $(ECO_ROOT)/equiv_final \
	  || { echo "== equivalence check of release 1.1's final netlist failed"; exit 1; }

# Scan shift, every chain keeping release 1.0's polarity and its length within 10%
eco-scan-shift: $(ECO_FINAL_DEF)
	@SCAN_REFERENCE=$(ECO_SCAN_REFERENCE) $(MAKE) --no-print-directory scan-shift \
	  SCAN_NETLIST=$(ECO_FINAL_NETLIST) CHECKS=$(ECO_CHECKS)

# The same trace must fail against a reference with one chain's polarity reversed
eco-scan-polarity-broken: $(ECO_FINAL_DEF)
	@echo "== chain trace against a reference with chain 4 reversed"
	@mkdir -p $(ECO_CHECKS)/scan_broken
	@sed 's/^chain 4 length \([0-9]*\) polarity inverting$$/chain 4 length \1 polarity non-inverting/' \
	  $(ECO_SCAN_REFERENCE) > $(ECO_CHECKS)/scan_broken/reference.txt
	@! cmp -s $(ECO_SCAN_REFERENCE) $(ECO_CHECKS)/scan_broken/reference.txt
	@if python3 tests/scan/trace_chains.py $(ECO_FINAL_NETLIST) --plain u_reset_sync.stage_n \
	    --reference $(ECO_CHECKS)/scan_broken/reference.txt > $(ECO_CHECKS)/scan_broken/polarity.log; then \
	  echo "the chain trace passed a reversed chain"; exit 1; \
	fi
	@grep "^FAIL chain 4 polarity" $(ECO_CHECKS)/scan_broken/polarity.log
	@echo "The chain trace failed the reversed reference, as it should"

eco-fourstate-netlist: $(ECO_FINAL_DEF)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(ECO_FINAL_NETLIST) \
	  FOURSTATE_CASE=$(ECO_SRC)/tests/cases/reset CHECKS=$(ECO_CHECKS)

eco-check-floorplan: $(ECO_FINAL_DEF)
	@echo "== floorplan check of release 1.1"
	@$(CHECK_FLOORPLAN) $(ECO_FINAL_DEF) --skip utilization \
	  "the target is release 1.0's starting placement, which the ECO keeps, and this DEF holds fill"

eco-slvt: $(ECO_FINAL_DEF)
	@python3 scripts/cell_report.py $(ECO_FINAL_NETLIST) --max-slvt-pct $(MAX_SLVT_PCT)

# Latency from release 1.1's own testbench, which must match release 1.0's
eco-latency-figures: $(ECO_DESIGN)
	@echo "== workload runs of release 1.1 for the latency figures"
	@cd $(ECO_SRC) && BENCH_BUILD=../checks/bench BENCH_RUNS="+test=workload;+test=workload +blanking=$(LATENCY_BLANKING)" \
	  tests/run_bench.sh
	@cd $(ECO_SRC) && python3 scripts/latency_figures.py "../checks/bench/logs/test=workload.log" \
	  "../checks/bench/logs/test=workload,blanking=$(LATENCY_BLANKING).log"

# Picture of the ECO for the README: the cells around it in grey, its new cells
# in red and its changed nets' wiring by layer (M2 blue, M3 green, M4 orange,
# M5 purple, M6 teal, M7 brown)
ECO_PICTURE := doc/layout_eco.png
ECO_PICTURE_AREA := 176 14 204.336 52

.PHONY: picture-eco
picture-eco: $(ECO_FINAL_DEF)
	@echo "== picture of the ECO"
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $(ECO_FINAL_DEF) --lef $(wordlist 2,99,$(KIT_LEFS)) \
	  --added $(ECO_ROOT)/eco_added_cells.txt --nets $(ECO_ROOT)/eco_routed_nets.txt \
	  --area $(ECO_PICTURE_AREA) --width 900 --out $(ECO_ROOT)/layout_eco.png
	pngquant --quality 40-80 --speed 1 --force --output $(ECO_PICTURE) $(ECO_ROOT)/layout_eco.png
	@ls -l $(ECO_PICTURE)
