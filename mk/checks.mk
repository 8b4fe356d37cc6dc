# Scan shift and four-state reset checks

CHECKS := $(BUILD)/checks

# Netlists under test; give the routed netlist on the command line once it exists
SCAN_NETLIST ?= $(FLOW)/3_5_detail.v
FOURSTATE_NETLIST ?= $(NETLIST)
FOURSTATE_CASE := tests/cases/reset
FOURSTATE_BENCH := tests/fourstate/fourstate_tb.sv

.PHONY: checks scan-shift scan-shift-broken fourstate fourstate-rtl fourstate-netlist fourstate-broken \
  latency-figures

checks: scan-shift scan-shift-broken fourstate-rtl fourstate-netlist fourstate-broken

# The placed netlist is written with the placement database
$(FLOW)/3_5_detail.v: $(FLOW)/3_5_detail.odb

# Scan shift through every chain
scan-shift: $(SCAN_NETLIST)
	@echo "== scan shift simulation of $(SCAN_NETLIST)"
	@tests/scan/run_shift.sh $(SCAN_NETLIST) $(CHECKS)/scan

# The same check must fail on two broken copies: one whose chain is cut by a
# swapped wire, found by the trace, and one whose flop has its scan enable tied
# low, which only the shift simulation can find
scan-shift-broken: $(SCAN_NETLIST)
	@echo "== scan shift simulation of broken copies"
	@mkdir -p $(CHECKS)/scan_broken
	@python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(CHECKS)/scan_broken/swap.v --mode swap --chain 4
	@if tests/scan/run_shift.sh $(CHECKS)/scan_broken/swap.v $(CHECKS)/scan_broken/swap \
	    > $(CHECKS)/scan_broken/swap.log 2>&1; then \
	  echo "the scan check passed a netlist with a swapped wire"; exit 1; \
	fi
	@grep -E "FAIL chain 4 (breaks|forks)" $(CHECKS)/scan_broken/swap.log
	@python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(CHECKS)/scan_broken/enable.v --mode enable --chain 4
	@if tests/scan/run_shift.sh $(CHECKS)/scan_broken/enable.v $(CHECKS)/scan_broken/enable \
	    > $(CHECKS)/scan_broken/enable.log 2>&1; then \
	  echo "the scan check passed a netlist with a flop out of shift"; exit 1; \
	fi
	@grep "^trace passed" $(CHECKS)/scan_broken/enable.log
	@grep "^chain 4: .* bits wrong" $(CHECKS)/scan_broken/enable.log
	@echo "The scan check failed both broken copies, as it should"

# Four-state reset check
# run_fourstate(name, file list arguments, plusargs)
# A netlist with scan flops is taken as stitched, so its scan_out is not held to a known value
define run_fourstate
	@mkdir -p $(CHECKS)/fourstate_$(1)
	@python3 tests/fourstate/file_list.py $(2) $(CHECKS)/fourstate_$(1) --bench $(FOURSTATE_BENCH)
	@echo "== four-state simulation: $(1)"
	@$(call SIM4_RUN,$(CHECKS)/fourstate_$(1)/files.f,fourstate_tb) +case=$(FOURSTATE_CASE) +phase=1 $(3) \
	  > $(CHECKS)/fourstate_$(1)/sim.log 2>&1; \
	  echo "exit $$?" >> $(CHECKS)/fourstate_$(1)/sim.log
endef

# Judge a four-state run by its exit status and the bench's own last word
# fourstate_passed(name)
define fourstate_passed
grep -q '^exit 0$$' $(CHECKS)/fourstate_$(1)/sim.log && grep -q '^FOURSTATE PASS$$' $(CHECKS)/fourstate_$(1)/sim.log \
  && ! grep -q '^FOURSTATE FAIL' $(CHECKS)/fourstate_$(1)/sim.log
endef

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	$(call run_fourstate,rtl,rtl)
	@grep -v '^edge [0-9]*: [0-9]* luma' $(CHECKS)/fourstate_rtl/sim.log | grep -e '^edge' -e '^  ' -e 'results compared' -e '^FOURSTATE' || true
	@$(call fourstate_passed,rtl) || { echo "== four-state check of the RTL failed"; exit 1; }

fourstate-netlist: $(FOURSTATE_NETLIST)
	$(call run_fourstate,netlist,$(FOURSTATE_NETLIST),$(if $(shell grep -l -m1 SDFH $(FOURSTATE_NETLIST) 2>/dev/null),+stitched))
	@grep -v '^edge [0-9]*: [0-9]* luma' $(CHECKS)/fourstate_netlist/sim.log | grep -e '^edge' -e '^  ' -e 'results compared' -e '^FOURSTATE' || true
	@$(call fourstate_passed,netlist) || { echo "== four-state check of $(FOURSTATE_NETLIST) failed"; exit 1; }

# The same check must fail on a copy of the RTL whose prev_ready flop has no reset
fourstate-broken:
	@mkdir -p $(CHECKS)/fourstate_broken/rtl
	@cp rtl/*.sv $(CHECKS)/fourstate_broken/rtl/
	@python3 tests/fourstate/drop_reset.py rtl/rhe_band.sv prev_ready $(CHECKS)/fourstate_broken/rtl/rhe_band.sv
	$(call run_fourstate,broken,rtl --rtl-dir $(CHECKS)/fourstate_broken/rtl)
	@if $(call fourstate_passed,broken); then \
	  echo "the four-state check passed an RTL copy without the prev_ready reset"; exit 1; \
	fi
	@grep -e '^FOURSTATE FAIL' -e '^  prev_ready unknown' $(CHECKS)/fourstate_broken/sim.log
	@grep -q '^  prev_ready unknown' $(CHECKS)/fourstate_broken/sim.log
	@echo "The four-state check failed the broken copy, as it should"

# Latency from the completing beat, from fresh workload runs of the testbench,
# without and with a blanking gap between frames
LATENCY_BLANKING := 300

latency-figures:
	@echo "== workload runs for the latency figures"
	@BENCH_BUILD=$(CHECKS)/bench BENCH_RUNS="+test=workload;+test=workload +blanking=$(LATENCY_BLANKING)" \
	  tests/run_bench.sh
	@python3 scripts/latency_figures.py "$(CHECKS)/bench/logs/test=workload.log" \
	  "$(CHECKS)/bench/logs/test=workload,blanking=$(LATENCY_BLANKING).log"
