# Spare plan, spare output access and the masks that change

SPARE_CHECK_DIR ?= $(SPARE_ROOT)/checks/spares
SPARE_PLACED := $(SPARE_ROOT)/flow/3_5_detail
SPARE_ROUTED := $(SPARE_ROOT)/route/6_final
SPARE_BROKEN_ISLAND := spare_0_0
SPARE_COVERED_OUTPUT := spare_2_3_inv0/Y
SPARE_COVERED_FROM ?= $(SPARE_ROUTED).def
METAL_GDS ?= $(BUILD)/metal/6_final.gds
SPARE_GDS ?= $(SPARE_ROOT)/flow/6_final.gds
MASKS_TABLE ?= $(BUILD)/metal/masks.rst

.PHONY: spare-plan spare-plan-broken spare-access spare-access-broken masks masks-broken

# Spare islands of the placed and the routed base, each with its own netlist
spare-plan:
	@for stage in $(SPARE_PLACED) $(SPARE_ROUTED); do \
	  echo "== spare plan of $$stage.def"; \
	  python3 scripts/check_spares.py --def $$stage.def --netlist $$stage.v --settings $(SPARE_SETTINGS) \
	    --lef $(KIT_LEFS) || exit 1; \
	done

# The placed base alone, which continuous integration builds
.PHONY: spare-plan-placed
spare-plan-placed:
	@echo "== spare plan of $(SPARE_PLACED).def"
	@python3 scripts/check_spares.py --def $(SPARE_PLACED).def --netlist $(SPARE_PLACED).v --settings $(SPARE_SETTINGS) \
	  --lef $(KIT_LEFS)

# The same check must fail on a copy of the placed base without a corner
# island, whose sites no other island reaches within the plan's distance
spare-plan-broken:
	@echo "== spare plan of a copy without $(SPARE_BROKEN_ISLAND)"
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 scripts/spare_breaks.py $(SPARE_PLACED).def $(SPARE_CHECK_DIR)/no_island.def \
	  --drop-island $(SPARE_BROKEN_ISLAND)
	@if python3 scripts/check_spares.py --def $(SPARE_CHECK_DIR)/no_island.def --netlist $(SPARE_PLACED).v \
	    --settings $(SPARE_SETTINGS) --lef $(KIT_LEFS) > $(SPARE_CHECK_DIR)/no_island.log 2>&1; then \
	  echo "the spare check passed a base without $(SPARE_BROKEN_ISLAND)"; exit 1; \
	fi
	@grep "^FAIL" $(SPARE_CHECK_DIR)/no_island.log
	@grep -q "^FAIL island count: .*missing $(SPARE_BROKEN_ISLAND)" $(SPARE_CHECK_DIR)/no_island.log \
	  && grep -q "^FAIL site cover" $(SPARE_CHECK_DIR)/no_island.log \
	  || { echo "the spare check failed, but not on the island count and the site cover"; exit 1; }
	@echo "The spare check failed the copy without $(SPARE_BROKEN_ISLAND), as it should"

# A free M2 access point on every spare gate output of the routed base; the
# log has one line an output
spare-access:
	@echo "== spare output access of $(SPARE_ROUTED).def"
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 scripts/check_spare_access.py --def $(SPARE_ROUTED).def --lef $(KIT_LEFS) \
	  > $(SPARE_CHECK_DIR)/access.log 2>&1; status=$$?; \
	  grep -e "^rules" -e "^PASS" -e "^FAIL" -e "^Every" $(SPARE_CHECK_DIR)/access.log; \
	  echo "one line an output in $(SPARE_CHECK_DIR)/access.log"; exit $$status

# The same check must fail on a copy of the routed base with wires of another
# net drawn along every track that crosses one output's pin. The base routed
# without the blockages can leave every output a free point, so it cannot
# stand in for this copy.
spare-access-broken:
	@echo "== spare output access of a copy with $(SPARE_COVERED_OUTPUT) covered"
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 scripts/spare_breaks.py $(SPARE_COVERED_FROM) $(SPARE_CHECK_DIR)/covered.def \
	  --cover $(SPARE_COVERED_OUTPUT) --lef $(KIT_LEFS)
	@if python3 scripts/check_spare_access.py --def $(SPARE_CHECK_DIR)/covered.def --lef $(KIT_LEFS) \
	    > $(SPARE_CHECK_DIR)/covered.log 2>&1; then \
	  echo "the access check passed a base with $(SPARE_COVERED_OUTPUT) covered"; exit 1; \
	fi
	@grep -e "^FAIL" -e "^$(SPARE_COVERED_OUTPUT) " $(SPARE_CHECK_DIR)/covered.log
	@awk '$$1 == "$(SPARE_COVERED_OUTPUT)" && $$3 == 0 { found = 1 } END { exit !found }' \
	  $(SPARE_CHECK_DIR)/covered.log || { echo "$(SPARE_COVERED_OUTPUT) kept a free point"; exit 1; }
	@echo "The access check failed the copy with $(SPARE_COVERED_OUTPUT) covered, as it should"

# Layers whose shapes differ between release 1.5's GDS and release 1.6's
# The layers that change must be exactly the fix's (METAL_LAYERS): M1 and every
# layer above M5 must keep their shapes.
masks: $(METAL_GDS) $(SPARE_GDS)
	@echo "== masks that change from $(SPARE_GDS) to $(METAL_GDS)"
	@mkdir -p $(dir $(MASKS_TABLE))
	@$(KLAYOUT_PYTHON) scripts/mask_layers.py $(SPARE_GDS) $(METAL_GDS) --output $(MASKS_TABLE) \
	  --changes $(METAL_LAYERS)

# The comparison must fail on a file that is not GDS, find nothing between two
# copies of one GDS, and find exactly M2 where one box is added on M2; the
# check of the fix's layers must fail on release 1.6's GDS with one box added
# on M1, and on the copy that changes M2 alone
masks-broken: $(METAL_GDS) $(SPARE_GDS)
	@echo "== masks between broken and equal copies of $(SPARE_GDS)"
	@mkdir -p $(SPARE_CHECK_DIR)
	@echo "not a layout" > $(SPARE_CHECK_DIR)/not_gds.gds
	@if $(KLAYOUT_PYTHON) scripts/mask_layers.py $(SPARE_GDS) $(SPARE_CHECK_DIR)/not_gds.gds \
	    --output $(SPARE_CHECK_DIR)/not_gds.rst > $(SPARE_CHECK_DIR)/not_gds.log 2>&1; then \
	  echo "the mask comparison passed a file that is not GDS"; exit 1; \
	fi
	@grep "^MASKS FAIL" $(SPARE_CHECK_DIR)/not_gds.log
	@cp $(SPARE_GDS) $(SPARE_CHECK_DIR)/copy.gds
	@$(KLAYOUT_PYTHON) scripts/mask_layers.py $(SPARE_GDS) $(SPARE_CHECK_DIR)/copy.gds \
	  --output $(SPARE_CHECK_DIR)/copy.rst > $(SPARE_CHECK_DIR)/copy.log 2>&1 \
	  && grep "^MASKS: 0 of" $(SPARE_CHECK_DIR)/copy.log \
	  || { tail -5 $(SPARE_CHECK_DIR)/copy.log; echo "two copies of one GDS did not compare equal"; exit 1; }
	@$(KLAYOUT_PYTHON) scripts/spare_breaks.py $(SPARE_GDS) $(SPARE_CHECK_DIR)/one_box.gds --add-shape 20/0
	@$(KLAYOUT_PYTHON) scripts/mask_layers.py $(SPARE_GDS) $(SPARE_CHECK_DIR)/one_box.gds \
	  --output $(SPARE_CHECK_DIR)/one_box.rst > $(SPARE_CHECK_DIR)/one_box.log 2>&1 \
	  && grep -E "^MASKS: 1 of [0-9]+ layers change: 20/0 \(M2 drawing\)$$" $(SPARE_CHECK_DIR)/one_box.log \
	  || { tail -5 $(SPARE_CHECK_DIR)/one_box.log; echo "one box on M2 did not show as M2 alone"; exit 1; }
	@$(KLAYOUT_PYTHON) scripts/spare_breaks.py $(METAL_GDS) $(SPARE_CHECK_DIR)/fix_m1_box.gds --add-shape 19/0
	@if $(KLAYOUT_PYTHON) scripts/mask_layers.py $(SPARE_GDS) $(SPARE_CHECK_DIR)/fix_m1_box.gds \
	    --output $(SPARE_CHECK_DIR)/fix_m1_box.rst --changes $(METAL_LAYERS) > $(SPARE_CHECK_DIR)/fix_m1_box.log 2>&1; then \
	  tail -3 $(SPARE_CHECK_DIR)/fix_m1_box.log; echo "the check of the fix's layers passed an M1 change"; exit 1; \
	fi
	@grep -E "^MASKS FAIL: layers that change outside the fix's layers: 19/0 \(M1 drawing\)$$" $(SPARE_CHECK_DIR)/fix_m1_box.log \
	  || { tail -5 $(SPARE_CHECK_DIR)/fix_m1_box.log; echo "the M1 box did not fail as M1"; exit 1; }
	@if $(KLAYOUT_PYTHON) scripts/mask_layers.py $(SPARE_GDS) $(SPARE_CHECK_DIR)/one_box.gds \
	    --output $(SPARE_CHECK_DIR)/one_box_fix.rst --changes $(METAL_LAYERS) > $(SPARE_CHECK_DIR)/one_box_fix.log 2>&1; then \
	  tail -3 $(SPARE_CHECK_DIR)/one_box_fix.log; echo "the check of the fix's layers passed a change of M2 alone"; exit 1; \
	fi
	@grep -E "^MASKS FAIL: layers of the fix that do not change: V1 \(21/0\)" $(SPARE_CHECK_DIR)/one_box_fix.log \
	  || { tail -5 $(SPARE_CHECK_DIR)/one_box_fix.log; echo "the M2 box alone did not fail for the fix's other layers"; exit 1; }
	@echo "The mask comparison failed the file that is not GDS and found the one changed layer, and the check of the fix's layers failed the M1 box and the M2 box alone, as they should"
