# burrow-rhe build

SHELL := bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := burrow_rhe
BUILD := build
FLOW := $(BUILD)/flow
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
REPORTS := $(FLOW)/reports
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(shell python3 scripts/design_files.py files 2>/dev/null)
FUNC_SDC ?= $(shell python3 scripts/design_files.py sdc 2>/dev/null)
SIGNOFF_CONFIG := signoff/$(TOP).toml
PICTURE := doc/layout_placed.png

SYNTH_THREADS := 4
PNR_THREADS := 8
MAX_SLVT_PCT := 28

include tools/tools.mk

NETLIST := $(FLOW)/synth/$(TOP).v
SETTINGS := flow/settings.tcl
CONSTRAINTS := $(FUNC_SDC) $(filter-out $(FUNC_SDC),$(wildcard constraints/*.sdc))
# A grade's settings file takes in the release's, named here with its other inputs
FLOW_INPUTS ?=
FLOW_COMMON := flow/setup.tcl $(SETTINGS) $(FLOW_INPUTS) $(CONSTRAINTS) $(PNR_HOOKS) tools/tools.mk

export PLATFORM_DIR
export FLOW_SETTINGS := $(SETTINGS)
export FLOW_RESULTS := $(FLOW)
export FLOW_REPORTS := $(REPORTS)
export FLOW_THREADS := $(PNR_THREADS)
export FLOW_TOP := $(TOP)
export FLOW_SDC = $(FUNC_SDC)
export FLOW_NETLIST := $(NETLIST)
export FLOW_HOOKS := $(PNR_HOOKS)

.PHONY: all synth floorplan pdn scan place equiv equiv-rtl early check-floorplan \
  check-floorplan-broken picture ci signoff-quick clean-flow FORCE
all: place

# The build folder is a link on the development machines and a plain folder elsewhere
$(BUILD):
	mkdir -p $@

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the checksums of the inputs and is rewritten only when they differ.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Run one layout stage and keep its log
# run_stage(script, stage, step)
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(2)"
	@start=$$(date +%s); \
	FLOW_STEP=$(3) $(PNR) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; echo "== $(2) failed"; exit 1; }; \
	python3 scripts/check_log.py $(LOGS)/$(2).log || exit 1; \
	echo "== $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth: $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SETTINGS) $(FLOW_INPUTS) tools/tools.mk FORCE | $(BUILD)
	$(write_stamp)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS) $(REPORTS)/synth
	@rm -rf $(FLOW)/synth/stages
	@echo "== synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_RESET=core_rst_n SYNTH_OUT=$@ \
	SYNTH_STAGES=$(FLOW)/synth/stages SYNTH_WORDS=$(FLOW)/synth/words.v \
	SYNTH_REPORTS=$(REPORTS)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff $(SYNTH) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }; \
	echo "== synthesis done in $$(( $$(date +%s) - start )) s"
	@python3 scripts/cell_report.py $@

# Floorplan, taps and keep-outs
floorplan: $(FLOW)/2_1_floorplan.odb

$(STAMPS)/2_1_floorplan: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan,floorplan)

# Power grid
pdn: $(FLOW)/2_2_pdn.odb

$(STAMPS)/2_2_pdn: $(FLOW)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/2_2_pdn.odb: $(STAMPS)/2_2_pdn
	$(call run_stage,flow/pdn.tcl,2_2_pdn,pdn)

# Scan flops in place of the plain ones
scan: $(FLOW)/2_3_scan.odb

$(STAMPS)/2_3_scan: $(FLOW)/2_2_pdn.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/2_3_scan.odb: $(STAMPS)/2_3_scan
	$(call run_stage,flow/scan.tcl,2_3_scan,swap)

# First global placement
$(STAMPS)/3_1_global: $(FLOW)/2_3_scan.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/3_1_global.odb: $(STAMPS)/3_1_global
	$(call run_stage,flow/place.tcl,3_1_global,global)

# Scan chains stitched by location
$(STAMPS)/3_2_stitch: $(FLOW)/3_1_global.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/3_2_stitch.odb: $(STAMPS)/3_2_stitch
	$(call run_stage,flow/scan.tcl,3_2_stitch,stitch)

# Port buffers and electrical repair
$(STAMPS)/3_3_repair: $(FLOW)/3_2_stitch.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/3_3_repair.odb: $(STAMPS)/3_3_repair
	$(call run_stage,flow/place.tcl,3_3_repair,repair)

# Timing-driven global placement
$(STAMPS)/3_4_timing: $(FLOW)/3_3_repair.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/3_4_timing.odb: $(STAMPS)/3_4_timing
	$(call run_stage,flow/place.tcl,3_4_timing,timing)

# Detailed placement and the placement reports
place: $(FLOW)/3_5_detail.odb

$(STAMPS)/3_5_detail: $(FLOW)/3_4_timing.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(FLOW)/3_5_detail.odb: $(STAMPS)/3_5_detail
	$(call run_stage,flow/place.tcl,3_5_detail,detail)
	@python3 scripts/cell_report.py $(FLOW)/3_5_detail.v --max-slvt-pct $(MAX_SLVT_PCT)

# Equivalence of the placed netlist with the RTL
SLOW_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
BANK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Two references: the RTL as synthesis reads it, in word-level cells with the
# flops named as in the netlist, which proves register by register; and the RTL
# read on its own, which leaves the pairing of registers to the checker.
EQUIV_SETTINGS = EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(RTL_FILES)" EQUIV_LIBS="$(SLOW_LIBS) $(BANK_LIB)" \
  EQUIV_MACRO=fakeregfile_128x64 EQUIV_REMOVE_PORT=scan_out EQUIV_IGNORED=TAPCELL_ASAP7_75t_L \
  EQUIV_CLOCK=core_clk EQUIV_RESET=core_rst_n=0 EQUIV_RESET_CYCLES=4 EQUIV_CONSTANTS=scan_en=0 \
  EQUIV_WORDS=$(FLOW)/synth/words.v EQUIV_HINTS=$(FLOW)/synth/stages EQUIV_THREADS=$(PNR_THREADS)

equiv: $(FLOW)/equiv/passed
equiv-rtl: $(FLOW)/equiv_rtl/passed

$(STAMPS)/equiv: $(FLOW)/3_5_detail.odb $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(write_stamp)

$(FLOW)/equiv/passed $(FLOW)/equiv_rtl/passed: $(FLOW)/%/passed: $(STAMPS)/equiv
	@echo "== equivalence check ($*)"
	@rm -f $@
	@start=$$(date +%s); \
	$(EQUIV_SETTINGS) EQUIV_REFERENCE=$(if $(filter equiv,$*),words,rtl) EQUIV_BUDGET=$(if $(filter equiv,$*),900,3600) \
	$(EQUIV) $(FLOW)/3_5_detail.v $(FLOW)/$* || { echo "== equivalence check ($*) failed"; exit 1; }; \
	echo "== equivalence check ($*) done in $$(( $$(date +%s) - start )) s"
	@touch $@

# Floorplan and scan targets of the placed design
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
# Every grade keeps release 1.0's floorplan, so its settings judge every layout
# but the derivative's, which names its own
CHECK_FLOORPLAN_SETTINGS ?= flow/settings.tcl
CHECK_FLOORPLAN_ARGS ?=
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(CHECK_FLOORPLAN_SETTINGS) $(CHECK_FLOORPLAN_ARGS) \
  --lef $(KIT_LEFS) --def

check-floorplan: $(FLOW)/3_5_detail.odb
	@echo "== floorplan check"
	@$(CHECK_FLOORPLAN) $(FLOW)/3_5_detail.def

# The same check must fail on a copy with a west pin moved to the east edge
check-floorplan-broken: $(FLOW)/3_5_detail.odb
	@echo "== floorplan check on a broken copy"
	@python3 scripts/move_pin.py $(FLOW)/3_5_detail.def $(FLOW)/broken_pin.def luma_valid
	@if $(CHECK_FLOORPLAN) $(FLOW)/broken_pin.def > $(FLOW)/broken_pin.log; then \
	  cat $(FLOW)/broken_pin.log; echo "the floorplan check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW)/broken_pin.log
	@grep -q "^FAIL pin sides" $(FLOW)/broken_pin.log
	@if [[ "$(CHECK_FLOORPLAN_ARGS)" == *--pin-order* ]]; then grep -q "^FAIL pin order" $(FLOW)/broken_pin.log; fi
	@echo "The floorplan check failed the broken copy, as it should"

# Constraints and taps of the placed design, by the sign-off command
early: $(FLOW)/3_5_detail.odb
	@echo "== early sign-off"
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_5_detail.def --out $(FLOW)/signoff_early

signoff-quick:
	@echo "== sign-off of lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Picture of the placed design for the README, made smaller by palette reduction
picture: $(FLOW)/3_5_detail.odb
	@echo "== layout picture"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/3_5_detail.def PICTURE_WIDTH=1000 \
	PICTURE_FILE=$(FLOW)/layout_placed.png openroad -no_splash -exit scripts/layout_picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }
	pngquant --quality 40-80 --speed 1 --force --output $(PICTURE) $(FLOW)/layout_placed.png
	@ls -l $(PICTURE)

# Continuous integration: every step runs, and steps that need a placement
# are skipped once it has failed.
CI_STEPS := tool-versions model-tests unit-tests sizes bench-faults fourstate-rtl fourstate-broken signoff-quick \
  eco-signoff-quick eco-model-tests eco-sizes eco-bench-faults eco-fourstate-rtl eco-marker-mutants \
  grade-signoff-quick place equiv-rtl early check-floorplan check-floorplan-broken grade-place grade-early \
  lp-signoff-quick lp-model-tests lp-own-bench h2-signoff-quick h2-model-tests h2-own-bench \
  spare-place spare-plan-placed spare-plan-broken metal-model-tests metal-range-end-gates metal-directed
ci:
	@passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	  if [ $$placed = 0 ]; then \
	    echo "== $$step not run: no placement"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "== $$step FAILED"; failed=$$((failed + 1)); [ $$step = place ] && placed=0; fi; \
	  echo "== ci step $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

FORCE:

clean-flow:
	rm -rf $(FLOW)

# Stages and checks kept in their own files
include $(sort $(wildcard mk/*.mk))
