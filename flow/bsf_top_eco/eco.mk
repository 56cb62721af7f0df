# the top's functional ECO on release 1.0: the RTL and testbench patched in copies, the patched RTL
# synthesized, and its changed cones brought into the released routed database
ECO_DIR := $(BUILD)/bsf_top_eco
ECO_RTL_PATCH := eco/bsf_top_rtl.patch
ECO_TB_PATCH := eco/bsf_top_tb.patch eco/bsf_top_tb_capture.patch eco/bsf_top_tb_enable.patch

bsf_top_eco_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(bsf_top_RTL))
bsf_top_eco_SDC := constraints/bsf_top_eco_func.sdc
bsf_top_eco_SDC_SHIFT := $(bsf_top_SDC_SHIFT)
bsf_top_eco_MACROS := $(bsf_top_MACROS)
bsf_top_eco_RTL_ALL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SIM_RTL))

.PHONY: eco-sources eco-synth

# patched copies of the RTL and the testbench
$(ECO_DIR)/sources.stamp: FORCE
	@$(stamp) $@ $(wildcard rtl/*.v tb/*.sv tb/*.svh) $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH))

$(ECO_DIR)/rtl/bsf_top.v: $(ECO_DIR)/sources.stamp
	@echo "patched copies of the RTL and the testbench"
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && mkdir -p $(ECO_DIR) && cp -r rtl tb $(ECO_DIR)/
	@patch -s -p1 -d $(ECO_DIR) < $(ECO_RTL_PATCH)
	@for tb_patch in $(ECO_TB_PATCH); do patch -s -p1 -d $(ECO_DIR) < $$tb_patch || exit 1; done
	@touch $@

$(filter-out $(ECO_DIR)/rtl/bsf_top.v,$(bsf_top_eco_RTL)): $(ECO_DIR)/rtl/bsf_top.v ;

eco-sources: $(ECO_DIR)/rtl/bsf_top.v

$(BUILD)/bsf_top_eco/synth.stamp: | $(bsf_top_eco_MACROS) $(ECO_DIR)/rtl/bsf_top.v
eco-synth: $(ECO_DIR)/synth.v

# the ECO's sessions on the released routed database
eco_scripts = $(addprefix flow/bsf_top_eco/,setup.tcl edit_lib.tcl) flow/bsf_top/setup.tcl flow/bsf_top/eco_lib.tcl \
  flow/bsf_top/hold_cells.tcl $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl report.tcl) tools/flow.mk

$(ECO_DIR)/cones.stamp: FORCE | $(ECO_DIR)/synth.v $(BUILD)/bsf_top/final.odb
	@$(stamp) $@ $(BUILD)/bsf_top/synth.v $(ECO_DIR)/synth.v $(BUILD)/bsf_top/final.odb \
	  $(foreach corner,SS FF,$(BUILD)/bsf_top/final_$(corner).spef) scripts/eco/cones.py flow/bsf_top_eco/cones.tcl \
	  $(bsf_top_eco_SDC) $(eco_scripts)

$(ECO_DIR)/eco_cones.odb: $(ECO_DIR)/cones.stamp
	@echo "cones of the patched RTL in the released top"
	@python3 scripts/eco/cones.py --release $(BUILD)/bsf_top/synth.v --patched $(ECO_DIR)/synth.v --out $(ECO_DIR)/cones.tcl
	@$(call run_layout,bsf_top_eco,flow/bsf_top_eco/cones.tcl,$(BUILD)/bsf_top/final.odb,$@,$(bsf_top_eco_SDC),$(ECO_DIR)/eco_cones.log)
	@grep -h '^eco:' $(ECO_DIR)/eco_cones.log
	@cat $(ECO_DIR)/reports/eco_cones_figures.txt

# the configuration side's start register and its gates, and the chain outputs' gates
$(ECO_DIR)/start.stamp: FORCE | $(ECO_DIR)/eco_cones.odb
	@$(stamp) $@ $(ECO_DIR)/eco_cones.odb flow/bsf_top_eco/start.tcl $(bsf_top_eco_SDC) $(eco_scripts)

$(ECO_DIR)/eco_start.odb: $(ECO_DIR)/start.stamp
	@echo "the configuration side's start and the chain outputs in the top's ECO"
	@$(call run_layout,bsf_top_eco,flow/bsf_top_eco/start.tcl,$(ECO_DIR)/eco_cones.odb,$@,$(bsf_top_eco_SDC),$(ECO_DIR)/eco_start.log)
	@grep -h '^eco:' $(ECO_DIR)/eco_start.log
	@cat $(ECO_DIR)/reports/eco_start_figures.txt

# the shift mode's hold, then the functional mode's setup and hold, each on the wires of the session before
$(ECO_DIR)/repair.stamp: FORCE | $(ECO_DIR)/eco_start.odb
	@$(stamp) $@ $(ECO_DIR)/eco_start.odb flow/bsf_top_eco/repair.tcl $(bsf_top_eco_SDC) $(bsf_top_SDC_SHIFT) $(eco_scripts)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/repair.stamp
	@echo "shift and functional timing of the top's ECO on its routed wires"
	@$(call run_layout,bsf_top_eco,flow/bsf_top_eco/repair.tcl,$(ECO_DIR)/eco_start.odb,$(ECO_DIR)/eco_shift.odb,$(bsf_top_SDC_SHIFT),$(ECO_DIR)/eco_shift.log)
	@$(call run_layout,bsf_top_eco,flow/bsf_top_eco/repair.tcl,$(ECO_DIR)/eco_shift.odb,$(ECO_DIR)/eco_func.odb,$(bsf_top_eco_SDC),$(ECO_DIR)/eco_func.log)
	@cp $(ECO_DIR)/eco_func.odb $@
	@grep -h '^eco:' $(ECO_DIR)/eco_shift.log $(ECO_DIR)/eco_func.log
	@grep -h 'wns\|hold_wns\|hold_share' $(ECO_DIR)/reports/eco_func_figures.txt

$(ECO_DIR)/finish.stamp: FORCE | $(ECO_DIR)/eco.odb
	@$(stamp) $@ $(ECO_DIR)/eco.odb $(bsf_top_eco_SDC) $(eco_scripts) flow/lib/finish.tcl

$(ECO_DIR)/final.odb: $(ECO_DIR)/finish.stamp
	@echo "fill, netlist and parasitics of the top's ECO"
	@$(call run_layout,bsf_top_eco,flow/lib/finish.tcl,$(ECO_DIR)/eco.odb,$@,$(bsf_top_eco_SDC),$(ECO_DIR)/finish.log)
	@python3 scripts/eco/scan_chains.py --release $(BUILD)/bsf_top/reports/scan_chains.rpt \
	  --added $(ECO_DIR)/reports/eco_chain.txt --out $(ECO_DIR)/reports/scan_chains.rpt
	@cat $(ECO_DIR)/reports/final_figures.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_SS.spef $(ECO_DIR)/final_TT.spef $(ECO_DIR)/final_FF.spef: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/bsf_top/gds.py $(BUILD)/bsf_lane/final.gds
	@echo "GDS of the top's ECO"
	@klayout -zz -r flow/bsf_top/gds.py -rd def=$< -rd out=$@ -rd tech=$(call layout_views,bsf_top_eco,layer_map) \
	  -rd lefs="$(call layout_views,bsf_top_eco,lefs)" -rd gds="$(call layout_views,bsf_top_eco,gds)" > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log

.PHONY: eco-gds
eco-gds: $(ECO_DIR)/final.gds

# the ECO's whole sign-off, once the lane and the released top have their own
.PHONY: eco eco-signoff checks-eco check-hold-eco check-power-release check-power-release-bad
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v

eco-signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
	signoff run signoff/bsf_top_eco.toml --record -j $(FLOW_THREADS) --out $(BUILD)/signoff/bsf_top_eco_full

# the top's own checks on the ECO's layout; the released stages' hold cells are the release's, the chain table
# the release's with the ECO's two start registers
ECO_CHECKS_DIR := $(BUILD)/checks_eco
ECO_CHECKS_TARGETS := check-gate-eco check-scan-top check-xcheck-rtl check-xcheck-top check-hold-eco check-power-top check-power-release \
  check-slvt-top check-clocks-top check-flat-top check-capture-top
ECO_CHECKS_SETTINGS := CHECKS_TOP=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_TOP_SDC=$(bsf_top_eco_SDC) \
  CHECKS_SIGNOFF_TOP=$(BUILD)/signoff/bsf_top_eco_full/report.json

checks-eco:
	@failed=0; \
	for target in $(ECO_CHECKS_TARGETS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECKS_SETTINGS) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(ECO_CHECKS_TARGETS)) checks, $$failed failed"; test $$failed -eq 0

check-hold-eco:
	@$(call checks_need,$(foreach stage,cts hold route eco_hold,$(BUILD)/bsf_top/$(stage).def) $(ECO_DIR)/eco_shift.def \
	  $(ECO_DIR)/eco_func.def $(CHECKS_TOP)/final.def $(CHECKS_LANE)/views/bsf_lane.lef)
	@mkdir -p $(CHECKS_DIR)/hold
	@python3 scripts/checks/hold_fix.py --name bsf_top_eco --def $(CHECKS_TOP)/final.def \
	  --stage func=$(BUILD)/bsf_top/cts.def --stage shift=$(BUILD)/bsf_top/hold.def --stage func=$(BUILD)/bsf_top/route.def \
	  --stage shift=$(BUILD)/bsf_top/eco_hold.def --stage shift=$(ECO_DIR)/eco_shift.def --stage func=$(ECO_DIR)/eco_func.def \
	  $(foreach lef,$(CHECKS_TOP_LEFS),--lef $(lef)) --limit 10 --signoff $(CHECKS_SIGNOFF_TOP) \
	  --table $(CHECKS_DIR)/hold/bsf_top_eco.rst > $(CHECKS_DIR)/hold/bsf_top_eco.txt; \
	status=$$?; tail -n 1 $(CHECKS_DIR)/hold/bsf_top_eco.txt; test $$status -eq 0

# clock arrival by group of sinks, and the SRAMs' lead on their units' registers, at SS and FF
$(ECO_DIR)/reports/clock_leads_%.rpt: $(ECO_DIR)/final.odb flow/bsf_top_eco/clock_leads.tcl flow/bsf_top/tree_report.tcl
	@$(call run_layout_corner,bsf_top_eco,flow/bsf_top_eco/clock_leads.tcl,$(ECO_DIR)/final.odb,$@,$(bsf_top_eco_SDC),$(ECO_DIR)/clock_leads_$*.log,$*)
	@grep '^lead' $@

eco: $(ECO_DIR)/reports/clock_leads_SS.rpt $(ECO_DIR)/reports/clock_leads_FF.rpt

# the ECO's idle ratios, block and own logic, and the lane's in the same run, against release 1.0's
check-power-release:
	@$(call checks_need,$(CHECKS_DIR)/power/bsf_top/ratio.txt $(BUILD)/checks/power/bsf_lane/ratio.txt eco/release_power.txt)
	@cat $(CHECKS_DIR)/power/bsf_top/ratio.txt $(BUILD)/checks/power/bsf_lane/ratio.txt > $(CHECKS_DIR)/power/ratios.txt
	@python3 scripts/checks/power_ratio.py compare --changed $(CHECKS_DIR)/power/ratios.txt --before eco/release_power.txt \
	  --names bsf_lane bsf_top "bsf_top own logic"

# a block whose idle power rose against release 1.0 must fail the comparison
check-power-release-bad:
	@mkdir -p $(CHECKS_DIR)/bad/power_release
	@if python3 scripts/checks/power_ratio.py compare --changed $(CHECKS_BAD_CASES)/power_worse.txt --before eco/release_power.txt \
	    --names bsf_lane bsf_top "bsf_top own logic" > $(CHECKS_DIR)/bad/power_release/compare.txt; then \
	  echo "the idle power comparison passed a block whose idle power rose"; exit 1; \
	fi
	@grep -q 'FAIL.*bsf_top is worse' $(CHECKS_DIR)/bad/power_release/compare.txt || { echo "the idle power comparison missed the block"; exit 1; }
	@echo "the idle power comparison fails the block whose idle power rose"

# four-state start on the final netlists: no control output unknown after reset; $(1) top netlist, $(2) log
ECO_BENCH := $(CHECKS_SRAM_MODELS) $(ECO_DIR)/tb/bsf_phy_model.sv $(ECO_DIR)/tb/bsf_tb.sv
define check_xcheck
{ $(call run_check_sim,bsf_tb,-I$(ECO_DIR)/tb $(CHECKS_CELLS) $(1) $(CHECKS_LANE)/final.v $(ECO_BENCH),$(2),+test=xcheck +period_ns=$(SIM_PERIOD)); } ; \
failed=$$(grep -c 'ProcAssertFail' $(2)); last=$$(grep -v '^- \|^simulator exit' $(2) | tail -n 1); \
echo "four-state start: $$(grep '^simulator exit' $(2)), $$failed failed assertions, last line: $$last"; \
grep -q '^simulator exit 0$$' $(2) && test $$failed -eq 0 && test "$$last" = "BENCH PASS"
endef

.PHONY: check-xcheck-top check-xcheck-bad check-xcheck-rtl
check-xcheck-top: $(CHECKS_CELLS) $(ECO_DIR)/rtl/bsf_top.v
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v)
	@mkdir -p $(CHECKS_DIR)/xcheck
	@$(call check_xcheck,$(CHECKS_TOP_NETLIST),$(CHECKS_DIR)/xcheck/bsf_top.log)

# the same start on the patched RTL
check-xcheck-rtl: $(ECO_DIR)/rtl/bsf_top.v
	@mkdir -p $(CHECKS_DIR)/xcheck
	@{ $(call run_check_sim,bsf_tb,-I$(ECO_DIR)/tb $(SIM_CELLS) $(bsf_top_eco_RTL_ALL) $(ECO_BENCH),$(CHECKS_DIR)/xcheck/rtl.log,+test=xcheck +period_ns=$(SIM_PERIOD)); } ; \
	failed=$$(grep -c 'ProcAssertFail' $(CHECKS_DIR)/xcheck/rtl.log); last=$$(grep -v '^- \|^simulator exit' $(CHECKS_DIR)/xcheck/rtl.log | tail -n 1); \
	echo "four-state start, patched RTL: $$(grep '^simulator exit' $(CHECKS_DIR)/xcheck/rtl.log), $$failed failed assertions, last line: $$last"; \
	grep -q '^simulator exit 0$$' $(CHECKS_DIR)/xcheck/rtl.log && test $$failed -eq 0 && test "$$last" = "BENCH PASS"

# the top's netlist with in_ready's flip-flop fed by an undriven net must fail
check-xcheck-bad: $(CHECKS_CELLS) $(ECO_DIR)/rtl/bsf_top.v
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v)
	@mkdir -p $(CHECKS_DIR)/bad/xcheck
	@awk '/in_ready\$$_DFF_P_/ { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(xcheck_undriven)"); found = 0 } { print }' \
	  $(CHECKS_TOP_NETLIST) > $(CHECKS_DIR)/bad/xcheck/final.v
	@grep -q 'D(xcheck_undriven)' $(CHECKS_DIR)/bad/xcheck/final.v || { echo "the bad netlist was not made"; exit 1; }
	@if $(call check_xcheck,$(CHECKS_DIR)/bad/xcheck/final.v,$(CHECKS_DIR)/bad/xcheck/bsf_top.log); then \
	  echo "the four-state start passed a netlist whose in_ready is never driven"; exit 1; \
	fi
	@grep -q 'in_ready is x\|control output unknown: in_ready x' $(CHECKS_DIR)/bad/xcheck/bsf_top.log || { echo "the four-state start missed in_ready"; exit 1; }
	@echo "the four-state start fails the netlist whose in_ready is never driven"

# The capture gate passes no clock edge while its enable is low: the idle and gaps runs on the patched RTL, each
# with a monitor that counts the gate's edges. Its clock stopping has no effect at the ports, so only this and the
# idle power check see a gate held open. $(1) RTL folder, $(2) folder of the logs
ECO_GATE_RUNS := idle gaps
define check_gate
mkdir -p $(2) && \
for run in $(ECO_GATE_RUNS); do \
  { $(call run_check_sim,bsf_tb capture_gate,-I$(ECO_DIR)/tb $(SIM_CELLS) $(patsubst rtl/%,$(1)/%,$(SIM_RTL)) $(ECO_BENCH) scripts/checks/capture_gate.sv,$(2)/$$run.log,+test=$$run +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD)); }; \
done; \
failed=0; \
for run in $(ECO_GATE_RUNS); do \
  edges=$$(sed -n 's/^FIGURE capture_edges //p' $(2)/$$run.log); stray=$$(sed -n 's/^FIGURE capture_stray_edges //p' $(2)/$$run.log); \
  last=$$(grep -v '^- \|^FIGURE\|^simulator exit' $(2)/$$run.log | tail -n 1); \
  echo "capture gate, $$run run: $${edges:-no} edges, $${stray:-no count of} edges with the enable low, last line: $$last"; \
  if [ -z "$$stray" ] || [ "$$stray" != 0 ] || [ "$$last" != "BENCH PASS" ] || ! grep -q '^simulator exit 0$$' $(2)/$$run.log; then \
    failed=$$((failed + 1)); fi; \
done; \
test $$failed -eq 0
endef

.PHONY: check-gate-eco check-gate-bad
check-gate-eco: $(ECO_DIR)/rtl/bsf_top.v
	@$(call check_gate,$(ECO_DIR)/rtl,$(CHECKS_DIR)/gate)

# the gate's test enable inverted, so that it stays open in the functional mode, must fail
check-gate-bad: $(ECO_DIR)/rtl/bsf_top.v
	@rm -rf $(CHECKS_DIR)/bad/gate && mkdir -p $(CHECKS_DIR)/bad/gate && cp -r $(ECO_DIR)/rtl $(CHECKS_DIR)/bad/gate/
	@patch -s -p1 -d $(CHECKS_DIR)/bad/gate < $(CHECKS_BAD_CASES)/capture_gate_open.patch
	@if $(call check_gate,$(CHECKS_DIR)/bad/gate/rtl,$(CHECKS_DIR)/bad/gate); then \
	  echo "the capture gate check passed a gate that stays open"; exit 1; \
	fi
	@echo "the capture gate check fails the gate that stays open"

# Hand-off views of release 1.1's top, from the ECO's layout under the top's own names, each mode's constraints
# read alone at every corner as for the release; the lane's are release 1.0's (make views-lane).
ECO_HANDOFF := $(HANDOFF)/bsf_top_eco
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/bsf_top,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
  _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
ECO_HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check/bsf_top_eco_$(mode)_$(corner).rpt))
.PHONY: views-eco

views-eco: $(ECO_HANDOFF)/MANIFEST.txt

$(ECO_DIR)/views/view.sdc: $(ECO_DIR)/final.odb $(bsf_top_eco_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $(bsf_top_eco_SDC) > $@

$(ECO_DIR)/views/bsf_top_%.lib: $(ECO_DIR)/views/view.sdc
	@echo "timing view of the ECO's top at $*"
	@$(call run_layout_corner,bsf_top_eco,flow/lib/views.tcl,$(ECO_DIR)/final.odb,$@,$<,$(basename $@).log,$*)

$(ECO_DIR)/views/bsf_top.lef: $(ECO_DIR)/views/view.sdc
	@echo "abstract of the ECO's top"
	@$(call run_layout_corner,bsf_top_eco,flow/lib/views.tcl,$(ECO_DIR)/final.odb,$@,$<,$(basename $@).log,SS)

$(ECO_HANDOFF)/bsf_top.gds: $(ECO_DIR)/final.gds
$(ECO_HANDOFF)/bsf_top.v: $(ECO_DIR)/final.v
$(ECO_HANDOFF)/bsf_top.lef: $(ECO_DIR)/views/bsf_top.lef
$(addprefix $(ECO_HANDOFF)/bsf_top,.gds .v .lef):
	@mkdir -p $(@D)
	@cp $< $@

$(ECO_HANDOFF)/bsf_top_%.lib: $(ECO_DIR)/views/bsf_top_%.lib
	@mkdir -p $(@D)
	@cp $< $@

$(ECO_HANDOFF)/bsf_top_%.spef: $(ECO_DIR)/final_%.spef
	@mkdir -p $(@D)
	@cp $< $@

$(ECO_HANDOFF)/bsf_top_func.sdc: $(bsf_top_eco_SDC)
$(ECO_HANDOFF)/bsf_top_shift.sdc: $(bsf_top_SDC_SHIFT)
$(ECO_HANDOFF)/bsf_top_%.sdc: $(ECO_DIR)/final.odb $(bsf_top_MACROS) flow/lib/handoff_sdc.tcl
	@echo "$* constraints of the ECO's top for the hand-off"
	@mkdir -p $(@D) $(HANDOFF)/logs
	@$(call run_layout,bsf_top_eco,flow/lib/handoff_sdc.tcl,$(ECO_DIR)/final.odb,$@,$(filter %.sdc,$^),$(HANDOFF)/logs/bsf_top_eco_$*.log)

define eco_handoff_check_of
$(HANDOFF)/check/bsf_top_eco_$(1)_%.rpt: $(ECO_HANDOFF)/bsf_top_$(1).sdc $(ECO_HANDOFF)/bsf_top.v flow/lib/handoff_check.tcl $(bsf_top_HANDOFF_NEEDS)
	@echo "$(1) constraints of the ECO's top read alone at $$*"
	@mkdir -p $$(@D)
	@HANDOFF_LIBS="$$(call handoff_libs,bsf_top,$$*)" \
	  $$(call run_layout_corner,bsf_top,flow/lib/handoff_check.tcl,$(ECO_HANDOFF)/bsf_top.v,$$@,$$<,$$(basename $$@).log,$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call eco_handoff_check_of,$(mode))))

$(ECO_HANDOFF)/MANIFEST.txt: $(ECO_HANDOFF_FILES) $(ECO_HANDOFF_CHECKS)
	@for pair in bsf_top.gds=$(ECO_DIR)/final.gds bsf_top.v=$(ECO_DIR)/final.v bsf_top.lef=$(ECO_DIR)/views/bsf_top.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),bsf_top_$(corner).lib=$(ECO_DIR)/views/bsf_top_$(corner).lib \
	    bsf_top_$(corner).spef=$(ECO_DIR)/final_$(corner).spef); do \
	  cmp -s $(ECO_HANDOFF)/$${pair%%=*} $${pair#*=} || { echo "$${pair#*=} changed while the hand-off was gathered"; exit 1; }; \
	done
	@cd $(@D) && { \
	  printf '%-24s %12s  %s\n' file bytes sha256; \
	  for file in $(notdir $(ECO_HANDOFF_FILES)); do \
	    printf '%-24s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	  done; } > MANIFEST.txt.tmp
	@mv $@.tmp $@
	@cat $@
