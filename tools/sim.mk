SIM_DIR ?= build/tb
SIM_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_TB_DEPS := $(wildcard tb/*.sv tb/*.svh)
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CASES ?= tests/cases
SIM_PERIOD ?= 0.941
SIM_TESTS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
PYTHON ?= python3

VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
POPPY ?= poppy

.PHONY: sim sim-build sim-xcheck sim-poppy sim-clean

sim-build: $(SIM_DIR)/obj/bsf_tb

$(SIM_DIR)/obj/bsf_tb: $(SIM_RTL) $(SIM_TB_DEPS) design.json
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Itb --top-module bsf_tb -Mdir $(SIM_DIR)/obj -o bsf_tb \
	  $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

# one run per test, each judged by its last line; the simulator's own report lines start with '- '
sim: $(SIM_DIR)/obj/bsf_tb
	@mkdir -p $(SIM_DIR)/logs
	@status=0; total_start=$$(date +%s.%N); \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  timeout 120 $(SIM_DIR)/obj/bsf_tb +verilator+quiet +test=$$test +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/logs/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/logs/$$test.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|Assertion failed|%Error" $(SIM_DIR)/logs/$$test.log; then \
	    printf "%-10s pass %6.2f s\n" $$test $$seconds; \
	  else \
	    printf "%-10s FAIL %6.2f s  (%s)\n" $$test $$seconds "$$last"; status=1; \
	  fi; \
	  grep "^FIGURE" $(SIM_DIR)/logs/$$test.log || true; \
	done; \
	printf "all runs %6.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status

# four-state start: no control output unknown after reset
sim-xcheck:
	@mkdir -p $(SIM_DIR)/logs
	@$(POPPY) sim --timescale 1ns/1ps --threads 4 --top bsf_tb -Itb $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) \
	  +test=xcheck +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/xcheck.log 2>&1; status=$$?; \
	  grep -v '^- ' $(SIM_DIR)/logs/xcheck.log | tail -n 2; \
	  failed=$$(grep -c 'ProcAssertFail' $(SIM_DIR)/logs/xcheck.log); \
	  echo "xcheck: exit $$status, $$failed failed assertions"; \
	  test $$status -eq 0 && test $$failed -eq 0 && \
	  test "$$(grep -v '^- ' $(SIM_DIR)/logs/xcheck.log | tail -n 1)" = "BENCH PASS"

# every run in four states too; the simulator exits 1 on a failed assertion
sim-poppy:
	@mkdir -p $(SIM_DIR)/logs
	@status=0; \
	for test in $(SIM_TESTS); do \
	  $(POPPY) sim --timescale 1ns/1ps --threads 4 --top bsf_tb -Itb $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) \
	    +test=$$test +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/$$test.poppy.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/logs/$$test.poppy.log | tail -n 1); \
	  failed=$$(grep -c 'ProcAssertFail' $(SIM_DIR)/logs/$$test.poppy.log); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then printf "%-10s pass\n" $$test; \
	  else printf "%-10s FAIL  exit %s, %s failed assertions, last line: %s\n" $$test $$code $$failed "$$last"; status=1; fi; \
	done; exit $$status

sim-clean:
	rm -rf $(SIM_DIR)/obj $(SIM_DIR)/logs $(SIM_DIR)/build.log

# runs of the project's own checks in four states, the exit code kept in the log for the check to judge
# $(1) bench tops, $(2) files, $(3) log, $(4) more options
define run_check_sim
$(POPPY) sim --timescale 1ns/1ps --threads 4 $(foreach top,$(1),--top $(top)) $(4) $(2) > $(3) 2>&1; \
  echo "simulator exit $$?" >> $(3)
endef

# A run from a random start: every variable under the top's instance, the SRAM models' words and the clock gate
# cells' latches among them, is drawn from the seed, while the testbench keeps four states and the top's inputs
# are taken as 0 where they are unknown. One thread a run, so that the seeds can run side by side.
# $(1) seed, $(2) files, $(3) log, $(4) more options
define run_random_start_sim
$(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top bsf_tb --two-state=random:$(1) --two-state-module bsf_top \
  $(4) $(2) > $(3) 2>&1; \
  echo "simulator exit $$?" >> $(3); \
  echo "failed assertions $$(grep -c 'ProcAssertFail' $(3))" >> $(3)
endef
