# Release 1.2: the 1.25 GHz grade of release 1.1

# The grade is laid out anew from release 1.1's RTL copy, with its own
# constraints and settings, in a folder of its own. Its stages are the
# release's, run by a second make with the grade's names in place of the
# release's: make grade-place, grade-route, grade-signoff-command and so on.
GRADE := 1250
GRADE_ROOT := $(BUILD)/g$(GRADE)
GRADE_DESIGN := $(GRADE_ROOT)/design.json
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_PERIOD_NS := 0.8
GRADE_PINS := flow/pins_release_1_1.txt
PNR_HOOKS_GRADE := tools/pnr_hooks_1250.tcl

GRADE_VARS = FLOW=$(GRADE_ROOT)/flow BACK=$(GRADE_ROOT)/route CHECKS=$(GRADE_ROOT)/checks \
  RTL_FILES="$(ECO_RTL)" FUNC_SDC=constraints/$(TOP)_$(GRADE)_func.sdc MODE_SDC=constraints/$(TOP)_$(GRADE) \
  SETTINGS=flow/settings_$(GRADE).tcl FLOW_SETTINGS_BACK=flow/settings_back_$(GRADE).tcl \
  FLOW_INPUTS="flow/settings.tcl $(GRADE_PINS) $(PNR_HOOKS) $(PNR_HOOKS_BACK)" SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
  PICTURE=doc/layout_$(GRADE)_placed.png ROUTED_PICTURE=doc/layout_$(GRADE)_routed.png \
  PNR_HOOKS=$(PNR_HOOKS_GRADE) PNR_HOOKS_BACK=$(PNR_HOOKS_GRADE) \
  FOURSTATE_CASE=$(ECO_SRC)/tests/cases/reset HANDOFF_RELEASE=1.2 GRADE_BUILD=1

# The grade's design description: release 1.1's, at the grade's clock
$(GRADE_DESIGN): $(ECO_DESIGN) design.json scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --project design.json --release $(ECO_DESIGN) \
	  --period-ns $(GRADE_PERIOD_NS) --sdc constraints/$(TOP)_$(GRADE)_func.sdc \
	  --config flow/settings_$(GRADE).tcl $@

# Stages and checks of the grade, each run in the second make
GRADE_STEPS := synth floorplan pdn scan place equiv equiv-rtl early check-floorplan check-floorplan-broken picture \
  cts global-route route eco final gds views hold-report picture-routed \
  signoff-command equiv-final final-scan-shift final-scan-shift-broken final-fourstate final-slvt \
  handoff-views check-views check-views-broken compare-liberty
.PHONY: $(addprefix grade-,$(GRADE_STEPS)) grade-design grade-signoff-quick grade-latency-figures grade-pins

grade-design: $(GRADE_DESIGN)

$(addprefix grade-,$(GRADE_STEPS)): grade-%: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The frozen items are judged against release 1.1's final layout
grade-signoff-command: $(ECO_FINAL_DEF)

grade-signoff-quick: $(GRADE_DESIGN)
	@echo "== sign-off of the grade's lock and design"
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design --out $(GRADE_ROOT)/signoff_quick

# The grade runs release 1.1's RTL and bench unchanged, so its latency
# figures are release 1.1's
grade-latency-figures: eco-latency-figures

# The grade's pins must be release 1.1's final ones
grade-pins: $(ECO_FINAL_DEF)
	@echo "== release 1.1's pins against the grade's pin table"
	@python3 scripts/pin_places.py --def $(ECO_FINAL_DEF) --title "Signal pins of release 1.1" $(GRADE_ROOT)/pins.txt
	@diff $(GRADE_PINS) $(GRADE_ROOT)/pins.txt && echo "The pin table holds release 1.1's pins"

# Setup endpoints of release 1.1's routed layout by class at the grade's clock
# This reads the ECO's final database without depending on it, since the
# ECO's stamps would rebuild release 1.1 whenever the constraints change.
GRADE_CLASSES := $(GRADE_ROOT)/classes
GRADE_CLASSES_RUN = FLOW_RESULTS=$(ECO_ROOT) FLOW_SETTINGS=flow/settings.tcl FLOW_HOOKS=$(PNR_HOOKS_BACK) \
  FLOW_STEP=classes FLOW_THREADS=4 GRADE_STAGE=6_final

.PHONY: grade-classes
grade-classes:
	@test -f $(ECO_ROOT)/6_final.odb -a -f $(ECO_ROOT)/6_final.spef \
	  || { echo "== no final database in $(ECO_ROOT): run make eco-final first"; exit 1; }
	@mkdir -p $(GRADE_CLASSES)/logs $(GRADE_CLASSES)/at941
	@echo "== endpoint classes at the grade's clock"
	$(GRADE_CLASSES_RUN) FLOW_REPORTS=$(GRADE_CLASSES) FLOW_SDC=constraints/$(TOP)_$(GRADE)_func.sdc \
	  $(PNR) scripts/grade_classes.tcl > $(GRADE_CLASSES)/logs/grade_classes.log 2>&1 \
	  || { tail -40 $(GRADE_CLASSES)/logs/grade_classes.log; exit 1; }
	python3 scripts/check_log.py $(GRADE_CLASSES)/logs/grade_classes.log
	@echo "== the same endpoints at release 1.1's clock"
	$(GRADE_CLASSES_RUN) FLOW_REPORTS=$(GRADE_CLASSES)/at941 FLOW_SDC=constraints/$(TOP)_func.sdc \
	GRADE_REACH=$$(awk '/^reach_ps/ { print $$2 + 141 }' $(GRADE_CLASSES)/grade_classes.rpt) \
	  $(PNR) scripts/grade_classes.tcl > $(GRADE_CLASSES)/logs/grade_classes_941.log 2>&1 \
	  || { tail -40 $(GRADE_CLASSES)/logs/grade_classes_941.log; exit 1; }
	python3 scripts/check_log.py $(GRADE_CLASSES)/logs/grade_classes_941.log
	python3 scripts/grade_classes.py $(GRADE_CLASSES)/grade_classes.rpt \
	  --reference $(GRADE_CLASSES)/at941/grade_classes.rpt | tee $(GRADE_CLASSES)/grade_classes.tables

# Leakage of the grade's routed netlist by threshold flavour at TT
.PHONY: grade-leakage
grade-leakage:
	@python3 scripts/leakage_share.py $(GRADE_ROOT)/route/6_final.v --corner TT --liberty $(call kit_libs,TT)
