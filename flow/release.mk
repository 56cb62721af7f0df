# release 1.4: the testbench runs and checks of the release's RTL and layouts beyond those of the earlier releases
RELEASE_TB_DIR := $(BUILD)/release_tb
RELEASE_CHECKS_DIR := $(BUILD)/release_checks
RELEASE_NETLIST ?= $(SPARES_TOP)/final.v
RELEASE_LANE_NETLIST ?= $(SPARES_LANE)/final.v
CAPTURE_BAD_CASES := tests/cases/capture_bad
FAULT_BAD_CASES := tests/cases/faults_bad

.PHONY: check-capture-free check-capture-free-netlist check-capture-free-bad check-power-free

# the testbench built and run as sign-off runs it
$(RELEASE_TB_DIR)/verilator/bsf_tb: $(ECO_DIR)/rtl/bsf_top.v
	@echo "release 1.4's testbench for Verilator"
	@mkdir -p $(@D)
	@$(VERILATOR) $(VERILATOR_FLAGS) -I$(ECO_DIR)/tb --top-module bsf_tb -Mdir $(@D) -o bsf_tb \
	  $(SIM_CELLS) $(bsf_top_eco_RTL_ALL) $(ECO_BENCH) > $(RELEASE_TB_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(RELEASE_TB_DIR)/verilator.log; exit 1; }

# one run as sign-off makes it, judged by its last line: $(1) name, $(2) plusargs
define release_bench_run
start=$$(date +%s); \
timeout 300 $(RELEASE_TB_DIR)/verilator/bsf_tb +verilator+quiet $(2) +period_ns=$(SIM_PERIOD) > $(RELEASE_TB_DIR)/bench/$(1).log 2>&1; \
last=$$(grep -v '^- ' $(RELEASE_TB_DIR)/bench/$(1).log | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|Assertion failed|%Error" $(RELEASE_TB_DIR)/bench/$(1).log; then \
  echo "testbench $(2): pass, $$(( $$(date +%s) - start )) s"; \
else \
  echo "testbench $(2): FAIL, last line: $$last"; failed=$$((failed + 1)); \
fi
endef

# The capture run and the idle run with CAPTURE_FREE set, each with the monitor on every gate of the design.
# $(1) design files, $(2) --rtl or --netlist and the top's netlist, $(3) folder of the logs, $(4) more options
define capture_free_runs
mkdir -p $(3) && \
python3 scripts/checks/capture_probe.py $(2) --out $(3)/probe.sv > $(3)/gates.txt && tail -n 1 $(3)/gates.txt && \
{ $(call run_check_sim,bsf_tb capture_free_probe,-I$(ECO_DIR)/tb $(1) $(ECO_BENCH) scripts/checks/capture_free.sv $(3)/probe.sv,\
  $(3)/capture.log,+test=capture +period_ns=$(SIM_PERIOD) $(4)); } ; \
{ $(call run_check_sim,bsf_tb capture_free_probe,-I$(ECO_DIR)/tb $(1) $(ECO_BENCH) scripts/checks/capture_free.sv $(3)/probe.sv,\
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

check-capture-free: $(RELEASE_TB_DIR)/verilator/bsf_tb
	@mkdir -p $(RELEASE_TB_DIR)/bench
	@failed=0; \
	$(call release_bench_run,capture,+test=capture); \
	$(call release_bench_run,idle_free,+test=idle +capture_free=1); \
	$(call release_bench_run,workload_free,+test=workload +capture_free=1); \
	test $$failed -eq 0
	@$(call capture_free_runs,$(SIM_CELLS) $(bsf_top_eco_RTL_ALL),--rtl,$(RELEASE_TB_DIR)/gate_rtl,+capture_low_edges)

check-capture-free-netlist: $(CHECKS_CELLS) $(ECO_DIR)/rtl/bsf_top.v
	@$(call checks_need,$(RELEASE_NETLIST) $(RELEASE_LANE_NETLIST))
	@$(call capture_free_runs,$(CHECKS_CELLS) $(RELEASE_NETLIST) $(RELEASE_LANE_NETLIST),--netlist $(RELEASE_NETLIST),$(RELEASE_TB_DIR)/gate_netlist,)

# a copy of the release's RTL with a bad case applied: $(1) folder, $(2) patch
define release_mutant
rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_DIR)/rtl $(1)/ && patch -s -p1 -d $(1) < $(2)
endef

# the RTL with the bit cut off the gate, and with the gate held open whatever the bit, must pass the testbench and
# fail the count of the gate's edges
check-capture-free-bad: $(ECO_DIR)/rtl/bsf_top.v
	@rm -rf $(RELEASE_TB_DIR)/bad
	@for mutant in free_cut:set gate_held:clear; do \
	  name=$${mutant%%:*}; state=$${mutant#*:}; \
	  $(call release_mutant,$(RELEASE_TB_DIR)/bad/$$name,$(CAPTURE_BAD_CASES)/capture_$$name.patch) || exit 1; \
	  if $(call capture_free_runs,$(SIM_CELLS) $(patsubst rtl/%,$(RELEASE_TB_DIR)/bad/$$name/rtl/%,$(SIM_RTL)),--rtl,$(RELEASE_TB_DIR)/bad/$$name,+capture_low_edges); then \
	    echo "the capture gate check passed the $$name mutant"; exit 1; \
	  fi; \
	  grep -q '^BENCH PASS' $(RELEASE_TB_DIR)/bad/$$name/capture.log && \
	    grep -q "^capture gate 0: .*, bit $$state$$" $(RELEASE_TB_DIR)/bad/$$name/capture.log \
	    || { echo "the capture gate check failed the $$name mutant for another cause"; exit 1; }; \
	done
	@echo "the capture gate check fails the bit cut off the gate and the gate held open"

# The idle and full-load runs with CAPTURE_FREE written to 1 after the reset: what the way back costs. The 15%
# limit holds with the bit at its reset value, so these ratios are stated, not judged, but a run that fails or a
# report that is not read still fails. $(1) folder, $(2) run
POWER_FREE_DIR := $(RELEASE_CHECKS_DIR)/power_free/bsf_top
define power_free_run
mkdir -p $(1) && \
{ $(call run_check_sim,bsf_tb,-I$(ECO_DIR)/tb $(SIM_CELLS) $(bsf_top_eco_RTL_ALL) $(ECO_BENCH),$(1)/rtl_$(2).log,+test=$(2) +capture_free=1 +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD)); } && \
python3 scripts/checks/power_ratio.py window --log $(1)/rtl_$(2).log --run $(2) --margin 500 > $(1)/$(2).dump && \
set -- $$(cat $(1)/$(2).dump) && \
{ $(call run_check_sim,bsf_tb power_dump,-I$(ECO_DIR)/tb $(CHECKS_CELLS) $(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v $(ECO_BENCH) scripts/checks/power_dump.sv,$(1)/$(2).log,+test=$(2) +capture_free=1 +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD) +dump_from_ns=$$1 +dump_to_ns=$$2 +dump_file=$(1)/$(2).vcd); } && \
python3 scripts/checks/power_ratio.py window --log $(1)/$(2).log --run $(2) > $(1)/$(2).window && \
set -- $$(cat $(1)/$(2).window) && \
python3 scripts/checks/vcd_window.py --vcd $(1)/$(2).vcd --from-ns $$1 --to-ns $$2 --out $(1)/$(2)_window.vcd && \
rm -f $(1)/$(2).vcd && \
CHECK_TOP=$(POWER_TOP_TOP) CHECK_NETLISTS="$(POWER_TOP_NETLISTS)" CHECK_SPEFS="$(POWER_TOP_SPEFS)" CHECK_LIBS="$(POWER_TOP_LIBS)" \
  CHECK_SCOPE=$(POWER_TOP_SCOPE) CHECK_VCD=$(1)/$(2)_window.vcd \
  CHECK_INSTANCES=$(1)/$(2)_instances.txt CHECK_CONNECTIONS=$(1)/$(2)_connections.txt \
  $(call run_layout_corner,$(POWER_TOP_TOP),scripts/checks/power.tcl,$(POWER_TOP_NETLIST),$(1)/$(2).txt,$(POWER_TOP_SDC),$(1)/$(2)_power.log,TT) && \
rm -f $(1)/$(2)_window.vcd
endef

check-power-free: $(CHECKS_CELLS) $(ECO_DIR)/rtl/bsf_top.v
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(subst CORNER,TT,$(CHECKS_TOP_SPEF)) $(CHECKS_LANE)/final.v $(CHECKS_LANE)/final_TT.spef)
	@for run in idle workload; do \
	  $(call power_free_run,$(POWER_FREE_DIR),$${run}) || exit 1; \
	done
	@$(call power_ratio,bsf_top_free,$(POWER_FREE_DIR),$(call power_units,$(POWER_FREE_DIR))) || true
	@test $$(grep -c '^idle power bsf_top_free\(\| own logic\): \(PASS\|FAIL\), idle [0-9.]* mW against full load' $(POWER_FREE_DIR)/ratio.txt) -eq 2 \
	  || { echo "the idle power with CAPTURE_FREE set was not read"; cat $(POWER_FREE_DIR)/ratio.txt; exit 1; }
	@grep -q 'not read\|without a row' $(POWER_FREE_DIR)/ratio.txt && { echo "the idle power with CAPTURE_FREE set left rows unread"; exit 1; } || true
	@echo "idle power with CAPTURE_FREE set, measured:"; grep '^idle power ' $(POWER_FREE_DIR)/ratio.txt

# own checks of release 1.4's top, three at a time in one make, which runs their shared steps once
RELEASE_TOP_SETTINGS := $(SPARES_TOP_SETTINGS)
RELEASE_TOP_CHECKS := check-spares-top check-floorplan-top-spares check-scan-top check-xcheck-rtl check-xcheck-top \
  check-hold-top-spares check-power-top check-power-free check-slvt-top check-clocks-top check-flat-top check-capture-top \
  check-gate-eco check-capture-free check-capture-free-netlist check-enable
RELEASE_CHECKS_JOBS ?= 3

.PHONY: checks-top-release checks-release-bad
checks-top-release:
	@mkdir -p $(RELEASE_CHECKS_DIR)
	@$(MAKE) --no-print-directory -k -j $(RELEASE_CHECKS_JOBS) --output-sync=target $(RELEASE_TOP_SETTINGS) $(RELEASE_TOP_CHECKS) \
	  > $(RELEASE_CHECKS_DIR)/checks.log 2>&1; status=$$?; cat $(RELEASE_CHECKS_DIR)/checks.log; \
	failed=$$(grep -c '^make\[[0-9]*\]: \*\*\* \[.*\] Error' $(RELEASE_CHECKS_DIR)/checks.log); \
	echo "$(words $(RELEASE_TOP_CHECKS)) checks, $$failed failed, make status $$status"; \
	test $$status -eq 0

# the bad cases of the own checks that run on release 1.4
RELEASE_BAD_TARGETS := check-spares-bad check-capture-free-bad check-gate-bad check-fifo-reset-bad check-enable-bad
checks-release-bad:
	@failed=0; \
	for target in $(RELEASE_BAD_TARGETS); do \
	  $(MAKE) --no-print-directory $(RELEASE_TOP_SETTINGS) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(RELEASE_BAD_TARGETS)) bad cases, $$failed failed"; test $$failed -eq 0

# The lane's FIFO and sender through a core reset alone, with the reset request's path into its synchronizer
# delayed against the write pointer's, and the opposite, over 80 phases of clk_tx: no stale word may follow.
# $(1) folder of the RTL, $(2) log
FIFO_RESET_RTL = $(addprefix $(1)/,bsf_sync.v bsf_tx_fifo.v bsf_tx_link.v)
define fifo_reset_run
mkdir -p $(dir $(2)) && \
{ $(call run_check_sim,fifo_reset,$(call FIFO_RESET_RTL,$(1)) scripts/checks/fifo_reset.sv,$(2),); } ; \
grep '^reset flag late\|^write pointer late' $(2); \
grep -q '^simulator exit 0$$' $(2) && test "$$(grep -v '^- \|^simulator exit' $(2) | tail -n 1)" = "FIFO RESET PASS"
endef

.PHONY: check-fifo-reset check-fifo-reset-bad checks-lane-release
check-fifo-reset:
	@$(call fifo_reset_run,rtl,$(RELEASE_CHECKS_DIR)/fifo_reset/mended.log)
	@echo "no stale word after a core reset"

# the FIFO of release 1.3 must send a stale word where the request's path is late, and only there
check-fifo-reset-bad:
	@$(call release_mutant,$(RELEASE_CHECKS_DIR)/fifo_reset_bad,$(FAULT_BAD_CASES)/bsf_tx_fifo_unmended.patch)
	@if $(call fifo_reset_run,$(RELEASE_CHECKS_DIR)/fifo_reset_bad/rtl,$(RELEASE_CHECKS_DIR)/fifo_reset_bad/unmended.log); then \
	  echo "the FIFO reset check passed release 1.3's FIFO"; exit 1; \
	fi
	@grep -q '^reset flag late by 0.3 ns: stale word at [1-9][0-9]* of 80 phases, other faults at 0$$' $(RELEASE_CHECKS_DIR)/fifo_reset_bad/unmended.log \
	  && ! grep -q '^write pointer late .*: stale word at [1-9]' $(RELEASE_CHECKS_DIR)/fifo_reset_bad/unmended.log \
	  || { echo "the FIFO reset check failed release 1.3's FIFO for another cause"; exit 1; }
	@echo "the FIFO reset check fails release 1.3's FIFO on stale words"

# every own check of the lane on its layout, and the FIFO's reset on the RTL
checks-lane-release:
	@failed=0; \
	$(MAKE) --no-print-directory checks-lane-spares || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-fifo-reset || failed=$$((failed + 1)); \
	echo "lane checks and the FIFO reset check: $$failed failed"; test $$failed -eq 0

# The lane enables taken with a tile's first beat at its transfer: the enable test alone, in four states, on the
# release's RTL. The starve run of the sign-off testbench goes on with it too. $(1) folder of the RTL, $(2) log
define enable_run
mkdir -p $(dir $(2)) && \
{ $(call run_check_sim,bsf_tb,-I$(ECO_DIR)/tb $(SIM_CELLS) $(patsubst rtl/%,$(1)/%,$(SIM_RTL)) $(ECO_BENCH),$(2),+test=enable +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD)); } ; \
grep -q '^simulator exit 0$$' $(2) && test "$$(grep -v '^- \|^simulator exit\|^FIGURE' $(2) | tail -n 1)" = "BENCH PASS"
endef

.PHONY: check-enable check-enable-bad
check-enable: $(ECO_DIR)/rtl/bsf_top.v
	@$(call enable_run,$(ECO_DIR)/rtl,$(RELEASE_CHECKS_DIR)/enable/mended.log)
	@echo "the enable test passes on the release's RTL"

# Release 1.3's ingress must fail each step of the enable test, and an ingress whose wait for the tile buffers
# counts lane 2 whatever its enable (a survivor of sign-off's mutant draw) must fail the step with lanes held.
check-enable-bad: $(ECO_DIR)/rtl/bsf_top.v
	@$(call release_mutant,$(RELEASE_CHECKS_DIR)/enable_bad,$(FAULT_BAD_CASES)/bsf_ingress_unmended.patch)
	@if $(call enable_run,$(RELEASE_CHECKS_DIR)/enable_bad/rtl,$(RELEASE_CHECKS_DIR)/enable_bad/unmended.log); then \
	  echo "the enable test passed release 1.3's ingress"; exit 1; \
	fi
	@for step in "held first beat" "every lane" "skid" "disable and enable"; do \
	  grep -q "^ERROR .* \[enable/$$step\] " $(RELEASE_CHECKS_DIR)/enable_bad/unmended.log \
	    || { echo "the enable test missed release 1.3's fault in the step $$step"; exit 1; }; \
	done
	@grep '^ERROR .* \[enable/' $(RELEASE_CHECKS_DIR)/enable_bad/unmended.log
	@echo "the enable test fails release 1.3's ingress in every step"
	@$(call release_mutant,$(RELEASE_CHECKS_DIR)/enable_held,$(FAULT_BAD_CASES)/lanes_ready_disabled.patch)
	@if $(call enable_run,$(RELEASE_CHECKS_DIR)/enable_held/rtl,$(RELEASE_CHECKS_DIR)/enable_held/mutant.log); then \
	  echo "the enable test passed an ingress that waits for a disabled lane's tile buffers"; exit 1; \
	fi
	@grep '^ERROR .* \[enable/' $(RELEASE_CHECKS_DIR)/enable_held/mutant.log
	@grep -q '^ERROR .* \[enable/disabled while held\] ingress stuck' $(RELEASE_CHECKS_DIR)/enable_held/mutant.log \
	  && ! grep '^ERROR .* \[enable/' $(RELEASE_CHECKS_DIR)/enable_held/mutant.log | grep -qv 'disabled while held' \
	  || { echo "the enable test failed that ingress for another cause"; exit 1; }
	@echo "the enable test fails an ingress that waits for a disabled lane's tile buffers"
