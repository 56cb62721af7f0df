# release 1.3's testbench runs and the capture gate's checks with CLOCK_CTRL
METAL_TB_DIR := $(BUILD)/metal_tb
METAL_BENCH := $(CHECKS_SRAM_MODELS) $(METAL_DIR)/tb/bsf_phy_model.sv $(METAL_DIR)/tb/bsf_tb.sv
METAL_NETLIST ?= $(METAL_DIR)/final.v
METAL_LANE_NETLIST ?= $(BUILD)/bsf_lane_spares/final.v
METAL_BAD_CASES := tests/cases/metal_bad

.PHONY: check-capture-free check-capture-free-bad check-capture-free-netlist check-gate-metal check-gate-metal-bad

# the testbench built and run as sign-off runs it
$(METAL_TB_DIR)/verilator/bsf_tb: $(METAL_DIR)/rtl/bsf_top.v
	@echo "release 1.3's testbench for Verilator"
	@mkdir -p $(@D)
	@$(VERILATOR) $(VERILATOR_FLAGS) -I$(METAL_DIR)/tb --top-module bsf_tb -Mdir $(@D) -o bsf_tb \
	  $(SIM_CELLS) $(bsf_top_metal_RTL_ALL) $(METAL_BENCH) > $(METAL_TB_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(METAL_TB_DIR)/verilator.log; exit 1; }

# one run as sign-off makes it, judged by its last line: $(1) name, $(2) plusargs
define metal_bench_run
start=$$(date +%s); \
timeout 300 $(METAL_TB_DIR)/verilator/bsf_tb +verilator+quiet $(2) +period_ns=$(SIM_PERIOD) > $(METAL_TB_DIR)/bench/$(1).log 2>&1; \
last=$$(grep -v '^- ' $(METAL_TB_DIR)/bench/$(1).log | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|Assertion failed|%Error" $(METAL_TB_DIR)/bench/$(1).log; then \
  echo "testbench $(2): pass, $$(( $$(date +%s) - start )) s"; \
else \
  echo "testbench $(2): FAIL, last line: $$last"; failed=$$((failed + 1)); \
fi
endef

# The capture run and the idle run with the bit set, each with the monitor on every gate of the design.
# $(1) design files, $(2) --rtl or --netlist and the top's netlist, $(3) folder of the logs, $(4) more options
define capture_free_runs
mkdir -p $(3) && \
python3 scripts/checks/capture_probe.py $(2) --out $(3)/probe.sv > $(3)/gates.txt && tail -n 1 $(3)/gates.txt && \
{ $(call run_check_sim,bsf_tb capture_free_probe,-I$(METAL_DIR)/tb $(1) $(METAL_BENCH) scripts/checks/capture_free.sv $(3)/probe.sv,\
  $(3)/capture.log,+test=capture +period_ns=$(SIM_PERIOD) $(4)); } ; \
{ $(call run_check_sim,bsf_tb capture_free_probe,-I$(METAL_DIR)/tb $(1) $(METAL_BENCH) scripts/checks/capture_free.sv $(3)/probe.sv,\
  $(3)/idle_free.log,+test=idle +capture_free=1 +capture_states=free +period_ns=$(SIM_PERIOD) $(4)); } ; \
failed=0; \
for run in capture idle_free; do \
  log=$(3)/$$run.log; \
  last=$$(grep -v '^- \|^FIGURE\|^simulator exit\|^capture ' $$log | tail -n 1); \
  verdict=$$(grep '^capture free: ' $$log); \
  echo "$$run run: $${verdict:-no count of the gate's edges}, last line: $$last"; \
  grep -q '^simulator exit 0$$' $$log && test "$$last" = "BENCH PASS" && \
    grep -q '^capture free: PASS' $$log || failed=$$((failed + 1)); \
done; \
test $$failed -eq 0
endef

check-capture-free: $(METAL_TB_DIR)/verilator/bsf_tb
	@mkdir -p $(METAL_TB_DIR)/bench
	@failed=0; \
	$(call metal_bench_run,capture,+test=capture); \
	$(call metal_bench_run,idle_free,+test=idle +capture_free=1); \
	$(call metal_bench_run,workload_free,+test=workload +capture_free=1); \
	test $$failed -eq 0
	@$(call capture_free_runs,$(SIM_CELLS) $(bsf_top_metal_RTL_ALL),--rtl,$(METAL_TB_DIR)/gate_rtl,+capture_low_edges)

# the final netlist of release 1.3 with release 1.2's lane
check-capture-free-netlist: $(CHECKS_CELLS) $(METAL_DIR)/rtl/bsf_top.v
	@$(call checks_need,$(METAL_NETLIST) $(METAL_LANE_NETLIST))
	@$(call capture_free_runs,$(CHECKS_CELLS) $(METAL_NETLIST) $(METAL_LANE_NETLIST),--netlist $(METAL_NETLIST),$(METAL_TB_DIR)/gate_netlist,)

# a copy of release 1.3's RTL with a case of metal_bad: $(1) name
define capture_free_mutant
mkdir -p $(METAL_TB_DIR)/bad/$(1) && cp -r $(METAL_DIR)/rtl $(METAL_TB_DIR)/bad/$(1)/ && \
patch -s -p1 -d $(METAL_TB_DIR)/bad/$(1) < $(METAL_BAD_CASES)/capture_$(1).patch
endef

# Release 1.2's RTL, where 0x0018 answers DECERR, must fail the testbench. Release 1.3's RTL with the bit cut
# off the gate, and with the gate held open whatever the bit, must pass the testbench and fail the count of
# the gate's edges. The ECO's capture gate check passes the second, because the gate's test enable is high.
check-capture-free-bad: $(METAL_DIR)/rtl/bsf_top.v $(ECO_DIR)/rtl/bsf_top.v
	@rm -rf $(METAL_TB_DIR)/bad
	@if $(call capture_free_runs,$(SIM_CELLS) $(bsf_top_eco_RTL_ALL),--rtl,$(METAL_TB_DIR)/bad/release,+capture_low_edges); then \
	  echo "the capture gate check passed release 1.2's RTL"; exit 1; \
	fi
	@grep -q 'CLOCK_CTRL reset] read of 0018: response 3, expected 0' $(METAL_TB_DIR)/bad/release/capture.log \
	  || { echo "the testbench missed CLOCK_CTRL on release 1.2's RTL"; exit 1; }
	@for mutant in free_cut:set gate_held:clear; do \
	  name=$${mutant%%:*}; state=$${mutant#*:}; \
	  $(call capture_free_mutant,$$name) || exit 1; \
	  if $(call capture_free_runs,$(SIM_CELLS) $(patsubst rtl/%,$(METAL_TB_DIR)/bad/$$name/rtl/%,$(SIM_RTL)),--rtl,$(METAL_TB_DIR)/bad/$$name,+capture_low_edges); then \
	    echo "the capture gate check passed the $$name mutant"; exit 1; \
	  fi; \
	  grep -q '^BENCH PASS' $(METAL_TB_DIR)/bad/$$name/capture.log && \
	    grep -q "^capture gate 0: .*, bit $$state$$" $(METAL_TB_DIR)/bad/$$name/capture.log \
	    || { echo "the capture gate check failed the $$name mutant for another cause"; exit 1; }; \
	done
	@echo "the capture gate check fails release 1.2's RTL, the bit cut off the gate and the gate held open"

# The ECO's capture gate check on release 1.3 with the bit clear. Its macro names the testbench through
# ECO_DIR and ECO_BENCH, so both point at release 1.3's copies for these targets.
check-gate-metal check-gate-metal-bad: ECO_DIR := $(METAL_DIR)
check-gate-metal check-gate-metal-bad: ECO_BENCH := $(METAL_BENCH)

check-gate-metal: $(METAL_DIR)/rtl/bsf_top.v
	@$(call check_gate,$(METAL_DIR)/rtl,$(METAL_TB_DIR)/gate)

check-gate-metal-bad: $(METAL_DIR)/rtl/bsf_top.v
	@rm -rf $(METAL_TB_DIR)/gate_bad && mkdir -p $(METAL_TB_DIR)/gate_bad && cp -r $(METAL_DIR)/rtl $(METAL_TB_DIR)/gate_bad/
	@patch -s -p1 -d $(METAL_TB_DIR)/gate_bad < $(CHECKS_BAD_CASES)/capture_gate_open.patch
	@if $(call check_gate,$(METAL_TB_DIR)/gate_bad/rtl,$(METAL_TB_DIR)/gate_bad); then \
	  echo "the capture gate check passed a gate that stays open"; exit 1; \
	fi
	@echo "the capture gate check fails the gate that stays open"
