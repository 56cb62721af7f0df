# the randstart test from a random start, on copies of the RTL and testbench with the ECO's patches and its own
RANDOM_START_DIR := $(BUILD)/random_start
RANDOM_START_PATCH := eco/bsf_top_tb_random.patch
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8
RANDOM_START_ARGS = +test=randstart +random_start +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD)

# $(1) folder, $(2) anything to apply the RTL patch
define random_start_copy
rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
$(if $(2),patch -s -p1 -d $(1) < $(ECO_RTL_PATCH) && ) \
for tb_patch in $(firstword $(ECO_TB_PATCH)) $(RANDOM_START_PATCH); do patch -s -p1 -d $(1) < $$tb_patch || exit 1; done
endef

# every seed in the background; $(1) folder
define random_start_launch
for seed in $(RANDOM_START_SEEDS); do \
  rm -f $(1)/seed_$$seed.log; \
  { $(call run_random_start_sim,$$seed,-I$(1)/tb $(SIM_CELLS) $(patsubst rtl/%,$(1)/rtl/%,$(SIM_RTL)) \
    $(CHECKS_SRAM_MODELS) $(1)/tb/bsf_phy_model.sv $(1)/tb/bsf_tb.sv,$(1)/seed_$$seed.log,$(RANDOM_START_ARGS)); } & \
done
endef

# One line a seed, naming the test's phases that failed, and the count of failed seeds in failed.
# $(1) folder, $(2) name
define random_start_judge
failed=0; \
for seed in $(RANDOM_START_SEEDS); do \
  log=$(1)/seed_$$seed.log; \
  code=$$(sed -n 's/^simulator exit //p' $$log 2>/dev/null); \
  asserts=$$(sed -n 's/^failed assertions //p' $$log 2>/dev/null); \
  last=$$(grep -v '^- \|^simulator exit\|^failed assertions' $$log 2>/dev/null | tail -n 1); \
  if [ "$$code" = 0 ] && [ "$$asserts" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    echo "$(2), seed $$seed: pass, start rdata $$(sed -n 's/^start: rdata //p' $$log)"; \
  else \
    failed=$$((failed + 1)); \
    phases=$$(sed -n 's/^ERROR [0-9.]* ns \[randstart\/\([^]]*\)\].*/\1/p' $$log 2>/dev/null | \
      awk '{ count[$$0]++; if (count[$$0] == 1) order[++n] = $$0 } \
        END { for (i = 1; i <= n; i++) printf "%s%s %d", (i > 1 ? ", " : ""), order[i], count[order[i]] }'); \
    echo "$(2), seed $$seed: FAIL, exit $${code:-none}, $${asserts:-no count of} failed assertions, last line: $$last"; \
    echo "  errors by phase: $${phases:-none}, link errors: $$(grep -c '^ERROR link' $$log 2>/dev/null)"; \
  fi; \
done
endef

.PHONY: check-random-start check-random-start-bad

# every seed must pass, and no two seeds may draw the same start
check-random-start:
	@start=$$(date +%s); \
	$(call random_start_copy,$(RANDOM_START_DIR)/good,rtl) || { echo "the patches did not apply"; exit 1; }; \
	$(call random_start_launch,$(RANDOM_START_DIR)/good); \
	wait; \
	$(call random_start_judge,$(RANDOM_START_DIR)/good,release 1.4); \
	starts=$$(cat $(addprefix $(RANDOM_START_DIR)/good/seed_,$(addsuffix .log,$(RANDOM_START_SEEDS))) | \
	  sed -n 's/^start: rdata //p' | sort -u | wc -l); \
	seconds=$$(( $$(date +%s) - start )); \
	echo "random start, release 1.4: $$failed of $(words $(RANDOM_START_SEEDS)) seeds failed, $$starts different starts drawn, $$seconds s"; \
	test $$failed -eq 0 && test $$starts -eq $(words $(RANDOM_START_SEEDS))

# The cfg_started mutant must fail on at least one seed: without the configuration reset at the clock start,
# the divider restart phase fails on every seed. The mutant that passes the slave's request before cfg_started is
# run and reported but not judged, because only a drawn request that writes CTRL or FORMAT shows it, which seeds
# 1 to 8 do not draw.
RANDOM_START_REQUEST_PATCH := $(CHECKS_BAD_CASES)/request_gate_open.patch

check-random-start-bad:
	@start=$$(date +%s); \
	$(call random_start_copy,$(RANDOM_START_DIR)/mutant,rtl) || { echo "the patches did not apply"; exit 1; }; \
	sed -i "s/assign cfg_started = cfg_start\[1\];/assign cfg_started = 1'b1;/" $(RANDOM_START_DIR)/mutant/rtl/bsf_clock_reset.v; \
	grep -q "assign cfg_started = 1'b1;" $(RANDOM_START_DIR)/mutant/rtl/bsf_clock_reset.v || { echo "the mutant was not planted"; exit 1; }; \
	$(call random_start_copy,$(RANDOM_START_DIR)/request,rtl) || { echo "the patches did not apply"; exit 1; }; \
	patch -s -p1 -d $(RANDOM_START_DIR)/request < $(RANDOM_START_REQUEST_PATCH) || { echo "the request mutant was not planted"; exit 1; }; \
	$(call random_start_launch,$(RANDOM_START_DIR)/mutant); \
	$(call random_start_launch,$(RANDOM_START_DIR)/request); \
	wait; \
	$(call random_start_judge,$(RANDOM_START_DIR)/mutant,cfg_started mutant); \
	mutant_failed=$$failed; \
	$(call random_start_judge,$(RANDOM_START_DIR)/request,request mutant); \
	request_failed=$$failed; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "random start, cfg_started mutant: $$mutant_failed of $(words $(RANDOM_START_SEEDS)) seeds failed"; \
	echo "random start, request mutant: $$request_failed of $(words $(RANDOM_START_SEEDS)) seeds failed, not judged, both in $$seconds s"; \
	test $$mutant_failed -gt 0
