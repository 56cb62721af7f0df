CI_OUT := $(BUILD)/constraints/ci
CI_JOBS ?= 4

.PHONY: ci ci-signoff-lane ci-signoff-top ci-signoff-eco ci-signoff-spares ci-early-lane ci-early-top check-floorplan check-floorplan-bad

# five groups side by side: the testbench and mutants of each level, the release's testbench with its random
# start, the flow with the checks of what it made, and the tests of CLOCK_CTRL, the lane enables and the FIFO's
# reset with their bad cases; the patched copies are made first, since every group reads them. Every step runs,
# and the last line counts them
CI_GROUPS := ci-signoff-lane ci-signoff-top ci-signoff-eco,check-random-start,check-random-start-bad ci-lane,ci-early-lane,check-floorplan,ci-early-top,check-floorplan-bad,check-floorplan-gate-bad,check-gate-eco,check-gate-bad,ci-signoff-spares,check-spares-tiny \
  check-capture-free,check-capture-free-bad,check-enable,check-enable-bad,check-fifo-reset,check-fifo-reset-bad
comma := ,
CI_STEPS := $(subst $(comma), ,$(CI_GROUPS))

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.result
	@$(MAKE) --no-print-directory eco-sources > $(CI_OUT)/eco-sources.log 2>&1 || { cat $(CI_OUT)/eco-sources.log; exit 1; }
	@start=$$(date +%s); \
	for group in $(CI_GROUPS); do \
	  ( for step in $$(echo $$group | tr , ' '); do \
	      begin=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	      echo "$$result $$step $$(( $$(date +%s) - begin )) s" > $(CI_OUT)/$$step.result; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  cat $(CI_OUT)/$$step.result; \
	  if grep -q '^PASS' $(CI_OUT)/$$step.result; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); tail -25 $(CI_OUT)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "total $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-lane: $(ECO_DIR)/rtl/bsf_top.v
	signoff run signoff/bsf_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/bsf_lane

ci-signoff-top: $(ECO_DIR)/rtl/bsf_top.v
	signoff run signoff/bsf_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/bsf_top

# the release's top: the patched RTL and testbench, in copies
ci-signoff-eco: $(ECO_DIR)/rtl/bsf_top.v
	signoff run signoff/bsf_top_eco.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/bsf_top_eco

# release 1.2's configurations hold the design and testbench of the lane's and the ECO's, which the steps above
# judge, so only their own keys and the lock are checked here
ci-signoff-spares:
	signoff validate signoff/bsf_lane_spares.toml
	signoff validate signoff/bsf_top_spares.toml
	signoff run signoff/bsf_lane_spares.toml --only lock --out $(CI_OUT)/bsf_lane_spares
	signoff run signoff/bsf_top_spares.toml --only lock --out $(CI_OUT)/bsf_top_spares

ci-early-lane: $(BUILD)/bsf_lane/globalplace.def
	signoff run signoff/bsf_lane.toml --early $< -j $(CI_JOBS) --out $(CI_OUT)/bsf_lane.early

ci-early-top: $(BUILD)/bsf_top/synth.v
	signoff run signoff/bsf_top.toml --early $< -j $(CI_JOBS) --out $(CI_OUT)/bsf_top.early

check-floorplan: $(BUILD)/bsf_lane/globalplace.def
	python3 scripts/check_floorplan.py bsf_lane $< --start $(BUILD)/bsf_lane/floorplan.def

# the check must fail on a layout that breaks each rule it holds the lane to
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(CI_OUT)
	@if python3 scripts/check_floorplan.py bsf_lane $(FLOORPLAN_BAD)/bsf_lane.def --start $(FLOORPLAN_BAD)/bsf_lane.def \
	    --settings $(FLOORPLAN_BAD)/setup.tcl > $(CI_OUT)/floorplan_bad.txt; then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	fi
	@for rule in utilization keepouts pin_sides layers chains balance; do \
	  grep -q "^FAIL  $$rule " $(CI_OUT)/floorplan_bad.txt || { echo "the floorplan check missed $$rule"; exit 1; }; \
	done
	@echo "the floorplan check fails the bad layout on every rule"

$(BUILD)/bsf_lane/globalplace.def: $(BUILD)/bsf_lane/globalplace.odb ;
