# Release 1.4: the six-bank derivative at search half-range 2

# Its sources are release 1.3's copy with the level's patches (derivative/
# *.patch: the half-range in the package and the documents) applied on top,
# and the level's cases at half-range 2 in place of release 1.1's. The
# layout is made anew on an outline of its own by a second make with the
# level's names: make h2-place, h2-route, h2-signoff-command and so on.
H2 := h2
H2_ROOT := $(BUILD)/h2
H2_SRC := $(H2_ROOT)/src
H2_PATCHES := $(sort $(wildcard derivative/*.patch))
H2_CASES := derivative/cases
H2_DESIGN := $(H2_ROOT)/design.json
H2_STAMPS := $(H2_ROOT)/stamps
H2_SIGNOFF_CONFIG := signoff/$(TOP)_h2.toml
PNR_HOOKS_H2 := tools/pnr_hooks_lp.tcl
# Trials of other settings name files of their own here
H2_SETTINGS ?= flow/settings_h2.tcl
H2_SETTINGS_BACK ?= flow/settings_back_lp.tcl
H2_RTL = $(addprefix $(H2_SRC)/,$(shell python3 scripts/design_files.py files 2>/dev/null))

H2_VARS = FLOW=$(H2_ROOT)/flow BACK=$(H2_ROOT)/route CHECKS=$(H2_ROOT)/checks \
  RTL_FILES="$(H2_RTL)" FUNC_SDC=constraints/$(TOP)_func.sdc MODE_SDC=constraints/$(TOP) \
  SETTINGS=$(H2_SETTINGS) FLOW_SETTINGS_BACK=$(H2_SETTINGS_BACK) \
  FLOW_INPUTS="flow/settings.tcl flow/settings_lp.tcl flow/pins_release_1_1.txt $(PNR_HOOKS_GRADE) $(PNR_HOOKS) $(PNR_HOOKS_BACK)" \
  SIGNOFF_CONFIG=$(H2_SIGNOFF_CONFIG) \
  PICTURE=doc/layout_h2_placed.png ROUTED_PICTURE=doc/layout_h2_routed.png \
  PNR_HOOKS=$(PNR_HOOKS_H2) PNR_HOOKS_BACK=$(PNR_HOOKS_H2) \
  CHECK_FLOORPLAN_SETTINGS=$(H2_SETTINGS) \
  CHECK_FLOORPLAN_ARGS="--banks 6 --pin-order flow/pins_release_1_1.txt" \
  FOURSTATE_CASE=$(H2_SRC)/tests/cases/reset HANDOFF_RELEASE=1.4 H2_BUILD=1

.PHONY: h2-src h2-design

h2-src: $(H2_STAMPS)/copy
h2-design: $(H2_DESIGN)

# Release 1.3's description names paths alone, so the stamp takes the content
# of its copy as well
$(H2_STAMPS)/src: $(BUILD)/lp/design.json $(H2_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); \
	  (cd $(BUILD)/lp/src && find . -type f -not -path './build/*' -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(H2_STAMPS)/cases: $(H2_STAMPS)/copy $(shell find $(H2_CASES) -type f 2>/dev/null | sort) \
  scripts/eco_design.py scripts/lp_design.py scripts/h2_cases.py FORCE
	$(write_stamp)

# Release 1.3's copy with every level patch applied in name order, no fuzz
$(H2_STAMPS)/copy: $(H2_STAMPS)/src
	@echo "== release 1.4 sources in $(H2_SRC)"
	@rm -rf $(H2_SRC)
	@mkdir -p $(H2_SRC)
	@cp -a $(LP_SRC)/. $(H2_SRC)/
	@for patch in $(H2_PATCHES); do \
	  patch -p1 -d $(H2_SRC) --no-backup-if-mismatch -s -F0 < $$patch \
	    || { echo "== $$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	@cp $< $@

# The level's cases at half-range 2 in place of release 1.1's, and the
# level's design description, which differs from the project's design.json
# in its paths alone
$(H2_DESIGN): $(H2_STAMPS)/cases
	@python3 scripts/h2_cases.py --cases $(H2_CASES) --copy $(H2_SRC) --range 2
	@python3 scripts/eco_design.py $(H2_SRC) $@.tmp
	@python3 scripts/lp_design.py --project design.json --level $@.tmp --copy $(H2_SRC)
	@mv $@.tmp $@

# The copy's RTL comes with its patches
$(H2_RTL): $(H2_STAMPS)/copy ;

# Stages and checks of the level, each run in the second make
H2_STEPS := synth floorplan pdn scan place equiv equiv-rtl early check-floorplan check-floorplan-broken picture \
  cts global-route route eco final gds views hold-report picture-routed \
  signoff-command equiv-final final-scan-shift final-scan-shift-broken final-fourstate final-slvt \
  handoff-views check-views check-views-broken compare-liberty
.PHONY: $(addprefix h2-,$(H2_STEPS)) h2-signoff-quick h2-pins

$(addprefix h2-,$(H2_STEPS)): h2-%: $(H2_STAMPS)/copy
	@$(MAKE) --no-print-directory $(H2_VARS) $*

# The sign-off command and the four-state check read the level's cases
h2-signoff-command h2-final-fourstate: $(H2_DESIGN)

h2-signoff-quick: $(H2_DESIGN)
	@echo "== sign-off of the level's lock, design and benches"
	signoff run $(H2_SIGNOFF_CONFIG) --only lock,design,bench --out $(H2_ROOT)/signoff_quick


# The level's latency figures, from release 1.1's bench on the level's
# workload case, since the band window is 14 rows either side (V = 14)
h2-latency-figures: $(H2_DESIGN)
	@echo "== workload runs of release 1.4 for the latency figures"
	@cd $(H2_SRC) && BENCH_BUILD=../checks/bench BENCH_RUNS="+test=workload;+test=workload +blanking=$(LATENCY_BLANKING)" \
	  tests/run_bench.sh
	@cd $(H2_SRC) && python3 scripts/latency_figures.py "../checks/bench/logs/test=workload.log" \
	  "../checks/bench/logs/test=workload,blanking=$(LATENCY_BLANKING).log"

# Leakage of the level's routed netlist by threshold flavour at TT
.PHONY: h2-leakage h2-latency-figures
h2-leakage:
	@python3 scripts/leakage_share.py $(H2_ROOT)/route/6_final.v --corner TT --liberty $(call kit_libs,TT)

# The outline by the specification's rule from the netlist of the RTL freeze,
# which must be the core frozen in the level's settings
.PHONY: h2-outline
h2-outline: h2-synth
	@echo "== outline of release 1.4 from its synthesised netlist"
	@python3 scripts/derive_outline.py $(H2_ROOT)/flow/synth/$(TOP).v --lef $(wordlist 2,99,$(KIT_LEFS)) \
	  | tee $(H2_ROOT)/outline.txt
	@frozen=$$(echo 'source $(H2_SETTINGS); puts $$frozen_core' | tclsh); \
	grep -q "^chosen: core $$(echo $$frozen | awk '{ printf "%.3f x %.3f", $$1, $$2 }') um" $(H2_ROOT)/outline.txt \
	  && echo "The settings freeze the derived core ($$frozen)" \
	  || { echo "== the settings freeze a core of $$frozen, not the derived one"; exit 1; }

# Pin table of the integration notes, generated from the routed DEF. The
# check fails when the committed table differs from the DEF's, and must fail
# on release 1.3's DEF, whose outline and pins are release 1.1's. Both read
# the final DEFs as they stand, and fail when one is missing: make h2-final
# and lp-final build them.
H2_PIN_TABLE := doc/pins_h2.rst
H2_PIN_TITLE := Pins of release 1.4
.PHONY: h2-pin-table h2-pin-table-write h2-pin-table-broken
h2-pin-table:
	@python3 scripts/pin_table.py --def $(H2_ROOT)/route/6_final.def --title "$(H2_PIN_TITLE)" --check $(H2_PIN_TABLE)

h2-pin-table-write:
	@python3 scripts/pin_table.py --def $(H2_ROOT)/route/6_final.def --title "$(H2_PIN_TITLE)" --out $(H2_PIN_TABLE)
	@echo "wrote $(H2_PIN_TABLE)"

h2-pin-table-broken:
	@if python3 scripts/pin_table.py --def $(BUILD)/lp/route/6_final.def --title "$(H2_PIN_TITLE)" \
	    --check $(H2_PIN_TABLE); then \
	  echo "the pin table check passed release 1.3's DEF"; exit 1; \
	fi
	@echo "The pin table check failed release 1.3's DEF, as it should"

# Small picture of release 1.4's placed cells, banks and pins (no wiring)
# for the head of the README: drawn at 1000 pixels, where the cells show,
# scaled to 560 and made smaller by palette reduction
H2_SMALL_PICTURE := doc/layout_h2_small.png
.PHONY: h2-small-picture
h2-small-picture:
	@echo "== small layout picture of release 1.4"
	@mkdir -p $(H2_ROOT)/route/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(H2_ROOT)/flow/3_5_detail.def PICTURE_WIDTH=1000 \
	PICTURE_FILE=$(H2_ROOT)/route/layout_large.png openroad -no_splash -exit \
	  scripts/layout_picture.tcl > $(H2_ROOT)/route/logs/small_picture.log 2>&1 \
	  || { tail $(H2_ROOT)/route/logs/small_picture.log; exit 1; }
	convert $(H2_ROOT)/route/layout_large.png -resize 560x $(H2_ROOT)/route/layout_small.png
	pngquant --quality 40-80 --speed 1 --force --output $(H2_SMALL_PICTURE) $(H2_ROOT)/route/layout_small.png
	@ls -l $(H2_SMALL_PICTURE)
