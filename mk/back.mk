# Clock tree, routing, ECO, final views and GDS

BACK := $(BUILD)/route
BACK_LOGS := $(BACK)/logs
BACK_STAMPS := $(BACK)/stamps
BACK_REPORTS := $(BACK)/reports
FLOW_SETTINGS_BACK ?= flow/settings_back.tcl
export FLOW_SETTINGS_BACK
BACK_SETTINGS := $(FLOW_SETTINGS_BACK) flow/settings_back.tcl flow/back.tcl
BACK_COMMON := $(FLOW_COMMON) $(BACK_SETTINGS) $(PNR_HOOKS_BACK)
ROUTED_PICTURE ?= doc/layout_routed.png
# Constraints of each mode are this name with the mode's
MODE_SDC ?= constraints/$(TOP)
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Sign-off reads the final layout at these paths
FINAL_DEF := $(FLOW)/6_final.def
FINAL_GDS := $(FLOW)/6_final.gds

.PHONY: cts route global-route eco final gds views check-views check-views-broken picture-routed hold-report

# Run one back-end stage in the back-end folder and keep its log
# run_back_stage(script, stage, step)
define run_back_stage
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	@echo "== $(2)"
	@start=$$(date +%s); \
	FLOW_RESULTS=$(BACK) FLOW_REPORTS=$(BACK_REPORTS) FLOW_HOOKS=$(PNR_HOOKS_BACK) FLOW_STEP=$(3) \
	  $(PNR) $(1) > $(BACK_LOGS)/$(2).log 2>&1 || { tail -40 $(BACK_LOGS)/$(2).log; echo "== $(2) failed"; exit 1; }; \
	python3 scripts/check_log.py $(BACK_LOGS)/$(2).log || exit 1; \
	echo "== $(2) done in $$(( $$(date +%s) - start )) s"
	@if [ -f $(BACK_REPORTS)/$(2).summary ]; then cat $(BACK_REPORTS)/$(2).summary; fi
endef

# Placed design, copied so that the front stages can be rebuilt meanwhile
$(BACK)/3_5_detail.odb: $(FLOW)/3_5_detail.odb
	@mkdir -p $(@D)
	cp $(FLOW)/3_5_detail.odb $(FLOW)/3_5_detail.def $(@D)/

# Clock tree, repair at both corners, detailed placement
cts: $(BACK)/4_1_cts.odb

$(BACK_STAMPS)/4_1_cts: $(BACK)/3_5_detail.odb flow/cts.tcl $(BACK_COMMON) FORCE
	$(write_stamp)

$(BACK)/4_1_cts.odb: $(BACK_STAMPS)/4_1_cts
	$(call run_back_stage,flow/cts.tcl,4_1_cts,cts)

# Global route and the repair of what it costs
global-route: $(BACK)/5_1_global.odb

$(BACK_STAMPS)/5_1_global: $(BACK)/4_1_cts.odb flow/route.tcl $(BACK_COMMON) FORCE
	$(write_stamp)

$(BACK)/5_1_global.odb: $(BACK_STAMPS)/5_1_global
	$(call run_back_stage,flow/route.tcl,5_1_global,global)

# Fill and detailed route
route: $(BACK)/5_2_route.odb

$(BACK_STAMPS)/5_2_route: $(BACK)/5_1_global.odb flow/route.tcl $(BACK_COMMON) FORCE
	$(write_stamp)

$(BACK)/5_2_route.odb: $(BACK_STAMPS)/5_2_route
	$(call run_back_stage,flow/route.tcl,5_2_route,detail)

# Last repairs on the routed design
eco: $(BACK)/5_3_eco.odb

$(BACK_STAMPS)/5_3_eco: $(BACK)/5_2_route.odb flow/eco.tcl $(BACK_COMMON) FORCE
	$(write_stamp)

$(BACK)/5_3_eco.odb: $(BACK_STAMPS)/5_3_eco
	$(call run_back_stage,flow/eco.tcl,5_3_eco,eco)

# Final database, netlist and parasitics, and the DEF where sign-off reads it
final: $(FINAL_DEF)

$(BACK_STAMPS)/6_final: $(BACK)/5_3_eco.odb flow/final.tcl $(BACK_COMMON) FORCE
	$(write_stamp)

$(BACK)/6_final.odb: $(BACK_STAMPS)/6_final
	$(call run_back_stage,flow/final.tcl,6_final,final)

$(FINAL_DEF): $(BACK)/6_final.odb
	cp $(BACK)/6_final.def $@

# The final stage writes the netlist beside the database, so a rule that
# reads the netlist first makes the database
$(BACK)/6_final.v: $(BACK)/6_final.odb ;

# Abstract and timing views, one session a corner
VIEW_CORNERS := SS TT FF
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BACK)/views/$(TOP)_$(corner).lib)
VIEW_LEF := $(BACK)/views/$(TOP).lef
TECH_LEF := $(firstword $(KIT_LEFS))
OBSTRUCTED_LAYERS := M1 M2 M3 M4 M5 M6 M7
views: $(VIEWS)

# Run a stage of the views in a release's final folder
# run_view_stage(folder, script, stage, step)
define run_view_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(3) in $(1)"
	@start=$$(date +%s); \
	FLOW_RESULTS=$(1) FLOW_REPORTS=$(1)/reports FLOW_HOOKS=$(PNR_HOOKS_BACK) FLOW_STEP=$(4) \
	  $(PNR) $(2) > $(1)/logs/$(3).log 2>&1 || { tail -40 $(1)/logs/$(3).log; echo "== $(3) failed"; exit 1; }; \
	python3 scripts/check_log.py $(1)/logs/$(3).log || exit 1; \
	echo "== $(3) done in $$(( $$(date +%s) - start )) s"
endef

# Views and hand-off constraints of the release whose final database is in a folder.
# The slow corner's session also writes the abstract LEF. Its obstructions on
# M1 to M7 are redrawn to cover the whole block except around the pins,
# because the writer's leave much of the core open and cover some pins.
# view_rules(folder)
define view_rules
$(1)/views/$(TOP)_%.lib: export FLOW_VIEW_CORNER = $$*
$(1)/views/$(TOP)_%.lib: $(1)/6_final.odb flow/final.tcl $(PNR_HOOKS_BACK) scripts/obstruct_lef.py
	$$(call run_view_stage,$(1),flow/final.tcl,6_views_$$*,views)
	@if [ $$* = SS ]; then \
	  $(KLAYOUT_PYTHON) scripts/obstruct_lef.py --tech $(TECH_LEF) $(1)/views/$(TOP).lef $(OBSTRUCTED_LAYERS); \
	fi

# Constraints of each mode behind the tree, every budget's reference resolved
$(1)/views/$(TOP)_%.sdc: export FLOW_MODE = $$*
$(1)/views/$(TOP)_%.sdc: export FLOW_SDC = $(MODE_SDC)_$$*.sdc
$(1)/views/$(TOP)_%.sdc: $(1)/6_final.odb flow/handoff.tcl $(BACK_COMMON)
	$$(call run_view_stage,$(1),flow/handoff.tcl,6_sdc_$$*,sdc)
endef
$(eval $(call view_rules,$(BACK)))

# GDS of the final DEF with the kit's cells, the banks as black boxes
gds: $(FINAL_GDS)

$(BACK_STAMPS)/6_gds: $(FINAL_DEF) scripts/gds_merge.py FORCE
	$(write_stamp)

$(FINAL_GDS): $(BACK_STAMPS)/6_gds
	@mkdir -p $(BACK_LOGS)
	@echo "== GDS"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --platform $(PLATFORM_DIR) --def $(FINAL_DEF) \
	  --top $(TOP) --black-box fakeregfile_128x64 --out $@ > $(BACK_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(BACK_LOGS)/6_gds.log; echo "== GDS failed"; exit 1; }
	@tail -3 $(BACK_LOGS)/6_gds.log

# Hand-off GDS and abstract LEF read back against the final DEF and the floorplan
CHECK_VIEWS = $(KLAYOUT_PYTHON) scripts/check_views.py --settings $(CHECK_FLOORPLAN_SETTINGS) --platform $(PLATFORM_DIR) \
  --def $(HANDOFF_DEF) --netlist $(HANDOFF_FROM)/6_final.v --gds $(HANDOFF_GDS) --top $(TOP) $(HANDOFF_SAME_AS) --lef

check-views: $(HANDOFF_GDS) $(HANDOFF_VIEWS)
	@echo "== view check of release $(HANDOFF_RELEASE)"
	@$(CHECK_VIEWS) $(HANDOFF_FROM)/views/$(TOP).lef

# The same check must fail on a LEF copy with a west pin moved to the east edge
check-views-broken: $(HANDOFF_GDS) $(HANDOFF_VIEWS)
	@echo "== view check on a broken LEF"
	@python3 scripts/move_pin.py $(HANDOFF_FROM)/views/$(TOP).lef $(HANDOFF_FROM)/broken_pin.lef luma_valid
	@if $(CHECK_VIEWS) $(HANDOFF_FROM)/broken_pin.lef > $(HANDOFF_FROM)/broken_pin.log; then \
	  cat $(HANDOFF_FROM)/broken_pin.log; echo "the view check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_FROM)/broken_pin.log
	@grep -q "^FAIL LEF pin sides" $(HANDOFF_FROM)/broken_pin.log
	@if [ -n "$(HANDOFF_SAME_AS)" ]; then grep -q "^FAIL LEF pins as the reference's" $(HANDOFF_FROM)/broken_pin.log; fi
	@echo "The view check failed the broken LEF, as it should"

# Picture of the signal wiring of the final layout, made smaller by palette reduction
picture-routed: $(FINAL_DEF)
	@mkdir -p $(BACK_LOGS)
	@echo "== routed layout picture"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_WIDTH=1000 PICTURE_ROUTING=1 \
	PICTURE_FILE=$(BACK)/layout_routed.png openroad -no_splash -exit scripts/layout_picture.tcl \
	  > $(BACK_LOGS)/picture.log 2>&1 || { tail $(BACK_LOGS)/picture.log; exit 1; }
	pngquant --quality 40-80 --speed 1 --force --output $(ROUTED_PICTURE) $(BACK)/layout_routed.png
	@ls -l $(ROUTED_PICTURE)

# Hold cells by the class of the endpoints they pad, and the banks' clock arrival
HOLD_STAGE ?= 6_final

hold-report: export HOLD_REPORT_STAGE = $(HOLD_STAGE)
hold-report: $(BACK)/$(HOLD_STAGE).odb
	$(call run_back_stage,scripts/hold_report.tcl,hold_$(HOLD_STAGE),report)
	@cat $(BACK_REPORTS)/$(HOLD_STAGE).hold_cells.rpt
