# Release 1.5: the spare-cell base, release 1.3 laid out anew with spare islands

# Its sources are release 1.3's copy with the level's document patch
# (spare/*.patch: the spare plan in the specification) applied on top. The
# RTL is release 1.3's. The layout is made anew by a second make with the
# level's names: make spare-place, spare-route, spare-signoff-command and so on.
SPARE_ROOT := $(BUILD)/spare
SPARE_SRC := $(SPARE_ROOT)/src
SPARE_PATCHES := $(sort $(wildcard spare/*.patch))
SPARE_DESIGN := $(SPARE_ROOT)/design.json
SPARE_STAMPS := $(SPARE_ROOT)/stamps
SPARE_SIGNOFF_CONFIG := signoff/$(TOP)_spare.toml
PNR_HOOKS_SPARE := tools/pnr_hooks_spare.tcl
# Trials of other settings name files of their own here
SPARE_SETTINGS ?= flow/settings_spare.tcl
SPARE_SETTINGS_BACK ?= flow/settings_back_spare.tcl
SPARE_RTL = $(addprefix $(SPARE_SRC)/,$(shell python3 scripts/design_files.py files 2>/dev/null))

SPARE_VARS = FLOW=$(SPARE_ROOT)/flow BACK=$(SPARE_ROOT)/route CHECKS=$(SPARE_ROOT)/checks \
  RTL_FILES="$(SPARE_RTL)" FUNC_SDC=constraints/$(TOP)_func.sdc MODE_SDC=constraints/$(TOP) \
  SETTINGS=$(SPARE_SETTINGS) FLOW_SETTINGS_BACK=$(SPARE_SETTINGS_BACK) \
  FLOW_INPUTS="flow/settings.tcl flow/settings_lp.tcl flow/settings_back_lp.tcl flow/settings_back_spare.tcl \
    flow/spares.tcl $(LP_PINS) $(PNR_HOOKS_GRADE) $(PNR_HOOKS_LP) $(PNR_HOOKS) $(PNR_HOOKS_BACK)" \
  SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) \
  PICTURE=doc/layout_spare_placed.png ROUTED_PICTURE=doc/layout_spare_routed.png \
  PNR_HOOKS=$(PNR_HOOKS_SPARE) PNR_HOOKS_BACK=$(PNR_HOOKS_SPARE) \
  CHECK_FLOORPLAN_ARGS="--pin-order $(LP_PINS)" \
  FOURSTATE_CASE=$(SPARE_SRC)/tests/cases/reset HANDOFF_RELEASE=1.5 SPARE_BUILD=1

.PHONY: spare-src spare-design

spare-src: $(SPARE_DESIGN)
spare-design: $(SPARE_DESIGN)

# Release 1.3's description names paths alone, so the stamp takes the content
# of its copy as well
$(SPARE_STAMPS)/src: $(LP_DESIGN) $(SPARE_PATCHES) scripts/eco_design.py scripts/lp_design.py FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); \
	  (cd $(LP_SRC) && find . -type f -not -path './build/*' -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Release 1.3's copy with the level's patches applied in name order, no fuzz,
# and the level's design description, which differs from the project's
# design.json in its paths alone
$(SPARE_DESIGN): $(SPARE_STAMPS)/src
	@echo "== release 1.5 sources in $(SPARE_SRC)"
	@rm -rf $(SPARE_SRC)
	@mkdir -p $(SPARE_SRC)
	@cp -a $(LP_SRC)/. $(SPARE_SRC)/
	@for patch in $(SPARE_PATCHES); do \
	  patch -p1 -d $(SPARE_SRC) --no-backup-if-mismatch -s -F0 < $$patch \
	    || { echo "== $$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	@python3 scripts/eco_design.py $(SPARE_SRC) $@.tmp
	@python3 scripts/lp_design.py --project design.json --level $@.tmp --copy $(SPARE_SRC)
	@mv $@.tmp $@

$(SPARE_RTL): $(SPARE_DESIGN) ;

# Stages and checks of the level, each run in the second make
SPARE_STEPS := synth floorplan pdn scan place equiv equiv-rtl early check-floorplan check-floorplan-broken picture \
  cts global-route route eco final gds views hold-report picture-routed \
  signoff-command equiv-final final-scan-shift final-scan-shift-broken final-fourstate final-slvt \
  handoff-views check-views check-views-broken compare-liberty fix-paths
.PHONY: $(addprefix spare-,$(SPARE_STEPS)) spare-signoff-quick

$(addprefix spare-,$(SPARE_STEPS)): spare-%: $(SPARE_DESIGN)
	@$(MAKE) --no-print-directory $(SPARE_VARS) $*

# The frozen items are judged against release 1.1's final layout
spare-signoff-command: $(ECO_FINAL_DEF)

# Release 1.6 starts from the base's final database and is compared with its
# GDS: where nothing has built them yet, as in a fresh clone whose first
# command is release 1.6's hand-off, the level's own make builds them
ifndef SPARE_BUILD
$(SPARE_ROOT)/route/6_final.odb: $(SPARE_DESIGN)
	@$(MAKE) --no-print-directory $(SPARE_VARS) final

$(SPARE_ROOT)/flow/6_final.gds: $(SPARE_DESIGN)
	@$(MAKE) --no-print-directory $(SPARE_VARS) gds
endif

spare-signoff-quick: $(SPARE_DESIGN)
	@echo "== sign-off of the level's lock, design and benches"
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design,bench --out $(SPARE_ROOT)/signoff_quick

# The base routed without the blockages over the spare outputs, which the
# access check must fail
SPARE_OPEN_ROOT := $(BUILD)/spare_open
.PHONY: spare-open-route
spare-open-route: $(SPARE_DESIGN)
	@$(MAKE) --no-print-directory $(SPARE_VARS) FLOW=$(SPARE_ROOT)/flow BACK=$(SPARE_OPEN_ROOT)/route \
	  FLOW_SETTINGS_BACK=flow/settings_back_spare_open.tcl $(SPARE_OPEN_ROOT)/route/6_final.odb

# Slack of the range-end fix's paths in the final layout, and their distance
# to the nearest spare islands
.PHONY: fix-paths
fix-paths: export FIX_PATHS_STAGE = 6_final
fix-paths: $(BACK)/6_final.odb
	$(call run_back_stage,scripts/fix_paths.tcl,fix_paths,report)

# Table of the spare islands for the integration notes, generated from the
# final DEF. The check fails when the committed table differs from the DEF's,
# and must fail on release 1.3's DEF, which has no islands. Both read the
# final DEFs as they stand, and fail when one is missing.
SPARE_TABLE := doc/spares_1_5.rst
SPARE_TABLE_TITLE := Spare islands of release 1.5
SPARE_TABLE_ARGS = --lef $(word 2,$(KIT_LEFS)) --title "$(SPARE_TABLE_TITLE)"
.PHONY: spare-island-table spare-island-table-write spare-island-table-broken
spare-island-table:
	@python3 scripts/spare_islands.py --def $(SPARE_ROOT)/route/6_final.def $(SPARE_TABLE_ARGS) --check $(SPARE_TABLE)

spare-island-table-write:
	@python3 scripts/spare_islands.py --def $(SPARE_ROOT)/route/6_final.def $(SPARE_TABLE_ARGS) --out $(SPARE_TABLE)
	@echo "wrote $(SPARE_TABLE)"

spare-island-table-broken:
	@if python3 scripts/spare_islands.py --def $(BUILD)/lp/route/6_final.def $(SPARE_TABLE_ARGS) \
	    --check $(SPARE_TABLE); then \
	  echo "the island table check passed release 1.3's DEF"; exit 1; \
	fi
	@echo "The island table check failed release 1.3's DEF, as it should"
