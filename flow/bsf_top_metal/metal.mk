# release 1.3: CLOCK_CTRL, made in metal with the spares of release 1.2's routed top
METAL_DIR := $(BUILD)/bsf_top_metal
METAL_CHECKS_DIR := $(BUILD)/metal_checks
METAL_RTL_PATCH := eco/bsf_top_rtl_capture.patch
METAL_TB_PATCH := eco/bsf_top_tb_capture.patch

bsf_top_metal_RTL := $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(bsf_top_RTL))
bsf_top_metal_SDC := $(bsf_top_eco_SDC)
bsf_top_metal_SDC_SHIFT := $(bsf_top_SDC_SHIFT)
bsf_top_metal_MACROS := $(bsf_top_MACROS)
bsf_top_metal_RTL_ALL := $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(SIM_RTL))

.PHONY: metal-sources metal-synth

# copies of the RTL and the testbench with release 1.1's patches and then release 1.3's
$(METAL_DIR)/sources.stamp: FORCE
	@$(stamp) $@ $(wildcard rtl/*.v tb/*.sv tb/*.svh) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(METAL_RTL_PATCH) $(wildcard $(METAL_TB_PATCH))

$(METAL_DIR)/rtl/bsf_top.v: $(METAL_DIR)/sources.stamp
	@echo "release 1.3's copies of the RTL and the testbench"
	@rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb && mkdir -p $(METAL_DIR) && cp -r rtl tb $(METAL_DIR)/
	@patch -s -p1 -d $(METAL_DIR) < $(ECO_RTL_PATCH)
	@patch -s -p1 -d $(METAL_DIR) < $(ECO_TB_PATCH)
	@patch -s -p1 -d $(METAL_DIR) < $(METAL_RTL_PATCH)
	@if [ -f $(METAL_TB_PATCH) ]; then patch -s -p1 -d $(METAL_DIR) < $(METAL_TB_PATCH); fi
	@touch $@

$(filter-out $(METAL_DIR)/rtl/bsf_top.v,$(bsf_top_metal_RTL_ALL)): $(METAL_DIR)/rtl/bsf_top.v ;

metal-sources: $(METAL_DIR)/rtl/bsf_top.v

$(BUILD)/bsf_top_metal/synth.stamp: | $(bsf_top_metal_MACROS) $(METAL_DIR)/rtl/bsf_top.v
metal-synth: $(METAL_DIR)/synth.v

# the spares wired by the patch, on release 1.2's routed top; the touched nets lose their wires
metal_scripts = $(addprefix flow/bsf_top_metal/,setup.tcl patch.txt) flow/bsf_top_spares/setup.tcl flow/bsf_top/setup.tcl \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl report.tcl) tools/flow.mk

$(METAL_DIR)/connect.stamp: FORCE | $(SPARES_TOP)/final.odb
	@mkdir -p $(@D)
	@$(stamp) $@ $(SPARES_TOP)/final.odb flow/bsf_top_metal/connect.tcl $(bsf_top_metal_SDC) $(metal_scripts)

$(METAL_DIR)/connect.odb: $(METAL_DIR)/connect.stamp
	@echo "spares of release 1.2's top wired for release 1.3"
	@$(call run_layout,bsf_top_metal,flow/bsf_top_metal/connect.tcl,$(SPARES_TOP)/final.odb,$@,$(bsf_top_metal_SDC),$(METAL_DIR)/connect.log)
	@grep -h '^metal:' $(METAL_DIR)/connect.log

# the touched nets routed among the held wires, and their wiring spliced into the layout
$(METAL_DIR)/route.stamp: FORCE | $(METAL_DIR)/connect.odb
	@$(stamp) $@ $(METAL_DIR)/connect.odb $(METAL_DIR)/connect.def flow/bsf_top_metal/route.tcl scripts/metal/splice.py $(metal_scripts)

$(METAL_DIR)/route.def: $(METAL_DIR)/route.stamp
	@echo "routing of release 1.3's touched nets"
	@$(call run_layout,bsf_top_metal,flow/bsf_top_metal/route.tcl,$(METAL_DIR)/connect.odb,$(METAL_DIR)/scratch.odb,$(bsf_top_metal_SDC),$(METAL_DIR)/route.log)
	@grep -h '^metal:' $(METAL_DIR)/route.log
	@python3 scripts/metal/splice.py --base $(METAL_DIR)/connect.def --routed $(METAL_DIR)/scratch.def \
	  --nets $(METAL_DIR)/reports/touched_nets.txt --out $@

$(METAL_DIR)/finish.stamp: FORCE | $(METAL_DIR)/route.def
	@$(stamp) $@ $(METAL_DIR)/route.def flow/bsf_top_metal/finish.tcl $(bsf_top_metal_SDC) $(metal_scripts)

# the chain that takes the register is one longer
$(METAL_DIR)/final.odb: $(METAL_DIR)/finish.stamp
	@echo "checks, netlist and parasitics of release 1.3's top"
	@$(call run_layout,bsf_top_metal,flow/bsf_top_metal/finish.tcl,$(METAL_DIR)/route.def,$@,$(bsf_top_metal_SDC),$(METAL_DIR)/finish.log)
	@grep -h '^metal:' $(METAL_DIR)/finish.log
	@echo "4 1" > $(METAL_DIR)/reports/metal_chain.txt
	@python3 scripts/eco/scan_chains.py --release $(SPARES_TOP)/reports/scan_chains.rpt \
	  --added $(METAL_DIR)/reports/metal_chain.txt --out $(METAL_DIR)/reports/scan_chains.rpt
	@cat $(METAL_DIR)/reports/final_figures.txt

$(METAL_DIR)/final.def $(METAL_DIR)/final.v $(METAL_DIR)/final_SS.spef $(METAL_DIR)/final_TT.spef $(METAL_DIR)/final_FF.spef: $(METAL_DIR)/final.odb ;

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/bsf_top/gds.py $(SPARES_LANE)/final.gds
	@echo "GDS of release 1.3's top"
	@klayout -zz -r flow/bsf_top/gds.py -rd def=$< -rd out=$@ -rd tech=$(call layout_views,bsf_top_metal,layer_map) \
	  -rd lefs="$(call layout_views,bsf_top_metal,lefs)" -rd gds="$(call layout_views,bsf_top_metal,gds)" > $(METAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/gds.log; exit 1; }
	@tail -1 $(METAL_DIR)/gds.log

.PHONY: metal metal-top metal-signoff
metal-top: $(METAL_DIR)/final.gds
metal: metal-top $(METAL_DIR)/synth.v

# Sign-off of release 1.3's top, whose levels check reads release 1.2's lane, then the DRC windows that the
# change's wires cross against those that the run's draw read.
METAL_DIE := 414.072 241.92
METAL_WINDOWS := 42 25
metal-signoff: metal $(BUILD)/signoff/bsf_lane_spares_full/report.json
	signoff run signoff/bsf_top_metal.toml --record -j $(FLOW_THREADS) --out $(BUILD)/signoff/bsf_top_metal_full
	@python3 scripts/metal/windows.py --def $(METAL_DIR)/final.def --start $(SPARES_TOP)/final.def --layers $(METAL_DIR)/reports/layers.txt \
	  --draw record=$(BUILD)/signoff/bsf_top_metal_full/drc --die $(METAL_DIE) --grid $(METAL_WINDOWS) \
	  --out $(METAL_DIR)/reports/windows.txt

$(BUILD)/signoff/bsf_lane_spares_full/report.json:
	@echo "release 1.2's lane has no sign-off report: run make spares-lane-signoff"; exit 1

# the nets and layers that the change drew anew, against release 1.2's top, and the masks whose drawing differs
$(METAL_DIR)/reports/layers.txt: $(METAL_DIR)/final.def scripts/metal/layers.py
	@python3 scripts/metal/layers.py --start $(SPARES_TOP)/final.def --final $< --out $@

$(METAL_DIR)/reports/masks.txt: $(METAL_DIR)/final.gds $(METAL_DIR)/reports/layers.txt $(SPARES_TOP)/final.gds scripts/metal/masks.py
	@python3 scripts/metal/masks.py --start-def $(SPARES_TOP)/final.def --final-def $(METAL_DIR)/final.def \
	  --start-gds $(SPARES_TOP)/final.gds --final-gds $(METAL_DIR)/final.gds --layers $(METAL_DIR)/reports/layers.txt \
	  --map $(call layout_views,bsf_top_metal,layer_map) --out $@
metal: $(METAL_DIR)/reports/layers.txt $(METAL_DIR)/reports/masks.txt

# own checks of release 1.3's top, on the lane of release 1.2
METAL_SETTINGS := $(SPARES_LANE_SETTINGS) CHECKS_DIR=$(METAL_CHECKS_DIR) CHECKS_TOP=$(METAL_DIR) \
  CHECKS_TOP_SDC=$(bsf_top_metal_SDC) CHECKS_SIGNOFF_TOP=$(BUILD)/signoff/bsf_top_metal_full/report.json
METAL_TOP_CHECKS := check-spares-metal check-floorplan-top-metal check-scan-top check-xcheck-rtl-metal check-xcheck-top \
  check-hold-top-metal check-power-top check-power-free check-slvt-top check-clocks-top check-flat-top \
  check-capture-top check-gate-metal check-capture-free check-capture-free-netlist
METAL_CHECKS_JOBS ?= 3

# Three checks at a time in one make, which runs their shared steps once; each check's output is kept together.
# The comparison of the idle power with release 1.2's reads the power check's result, so it runs last.
.PHONY: checks-top-metal check-floorplan-top-metal check-xcheck-rtl-metal check-hold-top-metal check-power-metal
checks-top-metal:
	@mkdir -p $(METAL_CHECKS_DIR)
	@$(MAKE) --no-print-directory -k -j $(METAL_CHECKS_JOBS) --output-sync=target $(METAL_SETTINGS) $(METAL_TOP_CHECKS) \
	  > $(METAL_CHECKS_DIR)/checks.log 2>&1; status=$$?; cat $(METAL_CHECKS_DIR)/checks.log; \
	$(MAKE) --no-print-directory $(METAL_SETTINGS) check-power-metal || status=1; \
	failed=$$(grep -c '^make\[[0-9]*\]: \*\*\* \[.*\] Error' $(METAL_CHECKS_DIR)/checks.log); \
	echo "$$(( $(words $(METAL_TOP_CHECKS)) + 1 )) checks, $$failed failed in the first $(words $(METAL_TOP_CHECKS)), make status $$status"; \
	test $$status -eq 0

check-floorplan-top-metal:
	@$(call checks_need,$(METAL_DIR)/final.def $(SPARES_LANE)/views/bsf_lane.lef)
	@mkdir -p $(METAL_CHECKS_DIR)/floorplan
	@python3 scripts/check_floorplan.py bsf_top $(METAL_DIR)/final.def --start $(BUILD)/bsf_top/floorplan.def \
	  --lef $(SPARES_LANE)/views/bsf_lane.lef $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef) \
	  > $(METAL_CHECKS_DIR)/floorplan/bsf_top.txt; status=$$?; tail -n 1 $(METAL_CHECKS_DIR)/floorplan/bsf_top.txt; exit $$status

# the four-state start on release 1.3's RTL
check-xcheck-rtl-metal: $(METAL_DIR)/rtl/bsf_top.v
	@mkdir -p $(METAL_CHECKS_DIR)/xcheck
	@{ $(call run_check_sim,bsf_tb,-I$(METAL_DIR)/tb $(SIM_CELLS) $(bsf_top_metal_RTL_ALL) $(CHECKS_SRAM_MODELS) $(METAL_DIR)/tb/bsf_phy_model.sv $(METAL_DIR)/tb/bsf_tb.sv,$(METAL_CHECKS_DIR)/xcheck/rtl.log,+test=xcheck +period_ns=$(SIM_PERIOD)); } ; \
	failed=$$(grep -c 'ProcAssertFail' $(METAL_CHECKS_DIR)/xcheck/rtl.log); last=$$(grep -v '^- \|^simulator exit' $(METAL_CHECKS_DIR)/xcheck/rtl.log | tail -n 1); \
	echo "four-state start, release 1.3's RTL: $$(grep '^simulator exit' $(METAL_CHECKS_DIR)/xcheck/rtl.log), $$failed failed assertions, last line: $$last"; \
	grep -q '^simulator exit 0$$' $(METAL_CHECKS_DIR)/xcheck/rtl.log && test $$failed -eq 0 && test "$$last" = "BENCH PASS"

# hold cells by their connections, the stages being the releases' own
check-hold-top-metal:
	@$(call checks_need,$(foreach stage,cts hold route eco_hold,$(BUILD)/bsf_top/$(stage).def) $(ECO_DIR)/eco_shift.def \
	  $(ECO_DIR)/eco_func.def $(METAL_DIR)/final.def $(SPARES_LANE)/views/bsf_lane.lef)
	@mkdir -p $(METAL_CHECKS_DIR)/hold
	@python3 scripts/checks/hold_fix.py --name bsf_top --def $(METAL_DIR)/final.def --spare-prefix spare_ \
	  --stage func=$(BUILD)/bsf_top/cts.def --stage shift=$(BUILD)/bsf_top/hold.def --stage func=$(BUILD)/bsf_top/route.def \
	  --stage shift=$(BUILD)/bsf_top/eco_hold.def --stage shift=$(ECO_DIR)/eco_shift.def --stage func=$(ECO_DIR)/eco_func.def \
	  $(METAL_HOLD_LEFS) --limit 10 --signoff $(BUILD)/signoff/bsf_top_metal_full/report.json \
	  --table $(METAL_CHECKS_DIR)/hold/bsf_top.rst > $(METAL_CHECKS_DIR)/hold/bsf_top.txt; \
	status=$$?; tail -n 1 $(METAL_CHECKS_DIR)/hold/bsf_top.txt; test $$status -eq 0

# idle ratios with CAPTURE_FREE at its reset value, against release 1.2's run of record
check-power-metal:
	@$(call checks_need,$(METAL_CHECKS_DIR)/power/bsf_top/ratio.txt $(SPARES_CHECKS_DIR)/power/bsf_lane/ratio.txt flow/bsf_top_metal/release_power.txt)
	@cat $(METAL_CHECKS_DIR)/power/bsf_top/ratio.txt $(SPARES_CHECKS_DIR)/power/bsf_lane/ratio.txt > $(METAL_CHECKS_DIR)/power/ratios.txt
	@python3 scripts/checks/power_ratio.py compare --changed $(METAL_CHECKS_DIR)/power/ratios.txt --before flow/bsf_top_metal/release_power.txt \
	  --names bsf_lane bsf_top "bsf_top own logic" --margin 0.1

# The idle and full-load runs with CAPTURE_FREE written to 1 after the reset, on release 1.3's RTL and
# testbench: what the way back costs. The 15% limit holds with the bit at its reset value, so these ratios are
# measured and stated, not judged, but a run that fails or a report that is not read still fails.
# $(1) folder, $(2) run
METAL_POWER_FREE := $(METAL_CHECKS_DIR)/power_free/bsf_top
define metal_power_free_run
mkdir -p $(1) && \
{ $(call run_check_sim,bsf_tb,-I$(METAL_DIR)/tb $(SIM_CELLS) $(bsf_top_metal_RTL_ALL) $(METAL_BENCH),$(1)/rtl_$(2).log,+test=$(2) +capture_free=1 +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD)); } && \
python3 scripts/checks/power_ratio.py window --log $(1)/rtl_$(2).log --run $(2) --margin 500 > $(1)/$(2).dump && \
set -- $$(cat $(1)/$(2).dump) && \
{ $(call run_check_sim,bsf_tb power_dump,-I$(METAL_DIR)/tb $(CHECKS_CELLS) $(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v $(METAL_BENCH) scripts/checks/power_dump.sv,$(1)/$(2).log,+test=$(2) +capture_free=1 +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD) +dump_from_ns=$$1 +dump_to_ns=$$2 +dump_file=$(1)/$(2).vcd); } && \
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

.PHONY: check-power-free
check-power-free: $(CHECKS_CELLS) $(METAL_DIR)/rtl/bsf_top.v
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(subst CORNER,TT,$(CHECKS_TOP_SPEF)) $(CHECKS_LANE)/final.v $(CHECKS_LANE)/final_TT.spef)
	@for run in idle workload; do \
	  $(call metal_power_free_run,$(METAL_POWER_FREE),$${run}) || exit 1; \
	done
	@$(call power_ratio,bsf_top_free,$(METAL_POWER_FREE),$(call power_units,$(METAL_POWER_FREE))) || true
	@test $$(grep -c '^idle power bsf_top_free\(\| own logic\): \(PASS\|FAIL\), idle [0-9.]* mW against full load' $(METAL_POWER_FREE)/ratio.txt) -eq 2 \
	  || { echo "the idle power with CAPTURE_FREE set was not read"; cat $(METAL_POWER_FREE)/ratio.txt; exit 1; }
	@grep -q 'not read\|without a row' $(METAL_POWER_FREE)/ratio.txt && { echo "the idle power with CAPTURE_FREE set left rows unread"; exit 1; } || true
	@echo "idle power with CAPTURE_FREE set, measured:"; grep '^idle power ' $(METAL_POWER_FREE)/ratio.txt

# the own checks' bad cases of release 1.2 and those of release 1.3
METAL_BAD_TARGETS := check-spares-bad check-spares-metal-bad check-hold-metal-bad check-capture-free-bad check-gate-metal-bad \
  check-metal-scripts-bad
.PHONY: checks-metal-bad
checks-metal-bad:
	@failed=0; \
	for target in $(METAL_BAD_TARGETS); do \
	  $(MAKE) --no-print-directory $(SPARES_TOP_SETTINGS) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(METAL_BAD_TARGETS)) bad cases, $$failed failed"; test $$failed -eq 0

# Hand-off of release 1.3: the top's files under the block's own name, each mode's constraints read alone at every
# corner, and the spare list with the used spares marked; the lane is release 1.2's, copied from its hand-off.
METAL_HANDOFF := $(HANDOFF)/release_1.3
METAL_HANDOFF_TOP := $(addprefix $(METAL_HANDOFF)/bsf_top/bsf_top,.gds .lef .v _spares.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
METAL_HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(METAL_HANDOFF)/check/bsf_top_$(mode)_$(corner).rpt))
.PHONY: views-metal

views-metal: $(METAL_HANDOFF)/bsf_top/MANIFEST.txt $(METAL_HANDOFF)/bsf_lane/MANIFEST.txt

$(METAL_HANDOFF)/bsf_lane/MANIFEST.txt: $(SPARES_HANDOFF)/bsf_lane/MANIFEST.txt
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(SPARES_HANDOFF)/bsf_lane/* $(@D)/
	@cd $(@D) && awk 'NR > 1 { print $$3 "  " $$1 }' MANIFEST.txt > sums.txt && sha256sum -c --quiet sums.txt && rm sums.txt \
	  || { echo "release 1.2's lane hand-off does not match its manifest"; exit 1; }
	@echo "release 1.3's lane: release 1.2's hand-off"

$(METAL_DIR)/views/view.sdc: $(METAL_DIR)/final.odb $(bsf_top_metal_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $(bsf_top_metal_SDC) > $@

$(METAL_DIR)/views/bsf_top_%.lib: $(METAL_DIR)/views/view.sdc
	@echo "timing view of release 1.3's top at $*"
	@$(call run_layout_corner,bsf_top_metal,flow/lib/views.tcl,$(METAL_DIR)/final.odb,$@,$<,$(basename $@).log,$*)

$(METAL_DIR)/views/bsf_top.lef: $(METAL_DIR)/views/view.sdc
	@echo "abstract of release 1.3's top"
	@$(call run_layout_corner,bsf_top_metal,flow/lib/views.tcl,$(METAL_DIR)/final.odb,$@,$<,$(basename $@).log,SS)

$(METAL_HANDOFF)/bsf_top/bsf_top.gds: $(METAL_DIR)/final.gds
$(METAL_HANDOFF)/bsf_top/bsf_top.v: $(METAL_DIR)/final.v
$(METAL_HANDOFF)/bsf_top/bsf_top.lef: $(METAL_DIR)/views/bsf_top.lef
$(METAL_HANDOFF)/bsf_top/bsf_top_spares.txt: $(METAL_CHECKS_DIR)/spares/bsf_top.txt
$(addprefix $(METAL_HANDOFF)/bsf_top/bsf_top,.gds .v .lef _spares.txt):
	@mkdir -p $(@D)
	@cp $< $@

$(METAL_HANDOFF)/bsf_top/bsf_top_%.lib: $(METAL_DIR)/views/bsf_top_%.lib
	@mkdir -p $(@D)
	@cp $< $@

$(METAL_HANDOFF)/bsf_top/bsf_top_%.spef: $(METAL_DIR)/final_%.spef
	@mkdir -p $(@D)
	@cp $< $@

$(METAL_HANDOFF)/bsf_top/bsf_top_func.sdc: $(bsf_top_metal_SDC)
$(METAL_HANDOFF)/bsf_top/bsf_top_shift.sdc: $(bsf_top_metal_SDC_SHIFT)
$(METAL_HANDOFF)/bsf_top/bsf_top_%.sdc: $(METAL_DIR)/final.odb $(bsf_top_spares_BELOW) flow/lib/handoff_sdc.tcl
	@echo "$* constraints of release 1.3's top for the hand-off"
	@mkdir -p $(@D) $(METAL_HANDOFF)/logs
	@$(call run_layout,bsf_top_metal,flow/lib/handoff_sdc.tcl,$(METAL_DIR)/final.odb,$@,$(filter %.sdc,$^),$(METAL_HANDOFF)/logs/bsf_top_$*.log)

define metal_handoff_check_of
$(METAL_HANDOFF)/check/bsf_top_$(1)_%.rpt: $(METAL_HANDOFF)/bsf_top/bsf_top_$(1).sdc $(METAL_HANDOFF)/bsf_top/bsf_top.v flow/lib/handoff_check.tcl $(METAL_HANDOFF)/bsf_lane/MANIFEST.txt
	@echo "$(1) constraints of release 1.3's top read alone at $$*"
	@mkdir -p $$(@D)
	@HANDOFF_LIBS="$$(subst $(SPARES_LANE)/views/,$(METAL_HANDOFF)/bsf_lane/,$$(call handoff_libs,bsf_top_metal,$$*))" \
	  $$(call run_layout_corner,bsf_top,flow/lib/handoff_check.tcl,$(METAL_HANDOFF)/bsf_top/bsf_top.v,$$@,$$<,$$(basename $$@).log,$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call metal_handoff_check_of,$(mode))))

$(METAL_HANDOFF)/bsf_top/MANIFEST.txt: $(METAL_HANDOFF_TOP) $(METAL_HANDOFF_CHECKS)
	@for pair in bsf_top.gds=$(METAL_DIR)/final.gds bsf_top.v=$(METAL_DIR)/final.v bsf_top.lef=$(METAL_DIR)/views/bsf_top.lef \
	    bsf_top_spares.txt=$(METAL_CHECKS_DIR)/spares/bsf_top.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),bsf_top_$(corner).lib=$(METAL_DIR)/views/bsf_top_$(corner).lib \
	    bsf_top_$(corner).spef=$(METAL_DIR)/final_$(corner).spef); do \
	  cmp -s $(METAL_HANDOFF)/bsf_top/$${pair%%=*} $${pair#*=} || { echo "$${pair#*=} changed while the hand-off was gathered"; exit 1; }; \
	done
	@cd $(@D) && { \
	  printf '%-24s %12s  %s\n' file bytes sha256; \
	  for file in $(notdir $(METAL_HANDOFF_TOP)); do \
	    printf '%-24s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	  done; } > MANIFEST.txt.tmp
	@mv $@.tmp $@
	@cat $@

# the slack of every new path in each mode at each corner
METAL_MODES := func=$(bsf_top_metal_SDC) shift=$(bsf_top_metal_SDC_SHIFT)
define metal_paths_of
$(METAL_DIR)/reports/metal_paths_$(1)_%.txt: $(METAL_DIR)/final.odb flow/bsf_top_metal/paths.tcl
	@$$(call run_layout_corner,bsf_top_metal,flow/bsf_top_metal/paths.tcl,$(METAL_DIR)/final.odb,$$@,$(2),$(METAL_DIR)/paths_$(1)_$$*.log,$$*)
endef
$(foreach mode,$(METAL_MODES),$(eval $(call metal_paths_of,$(firstword $(subst =, ,$(mode))),$(lastword $(subst =, ,$(mode))))))
metal: $(foreach mode,func shift,$(foreach corner,SS TT FF,$(METAL_DIR)/reports/metal_paths_$(mode)_$(corner).txt))

# clock arrival at the leaf that takes the new register, before the change and after it
define metal_leaf_of
$(METAL_DIR)/reports/leaf_$(1)_%.txt: $(2)/final.odb flow/bsf_top_metal/leaf.tcl
	@mkdir -p $$(@D)
	@$$(call run_layout_corner,bsf_top_metal,flow/bsf_top_metal/leaf.tcl,$(2)/final.odb,$$@,$(bsf_top_metal_SDC),$(METAL_DIR)/leaf_$(1)_$$*.log,$$*)
endef
$(eval $(call metal_leaf_of,before,$(SPARES_TOP)))
$(eval $(call metal_leaf_of,after,$(METAL_DIR)))
metal: $(foreach when,before after,$(foreach corner,SS FF,$(METAL_DIR)/reports/leaf_$(when)_$(corner).txt))

# The layer comparison must refuse a layout whose supply wires moved, and the splice a scratch layout that lacks
# a touched net; on a small DEF of three nets, whose good copy moves one wire and one via on M2.
METAL_SCRIPTS_BAD := tests/cases/metal_bad
.PHONY: check-metal-scripts-bad
check-metal-scripts-bad:
	@mkdir -p $(BUILD)/metal_scripts_bad
	@python3 scripts/metal/layers.py --start $(METAL_SCRIPTS_BAD)/start.def --final $(METAL_SCRIPTS_BAD)/final.def \
	  --out $(BUILD)/metal_scripts_bad/layers.txt | grep -qx 'layers: 1 nets differ (0 new), shapes changed on M2 VIA23' \
	  || { echo "the layer comparison misread the good change"; exit 1; }
	@if python3 scripts/metal/layers.py --start $(METAL_SCRIPTS_BAD)/start.def --final $(METAL_SCRIPTS_BAD)/final_supply.def \
	    --out $(BUILD)/metal_scripts_bad/supply.txt 2> $(BUILD)/metal_scripts_bad/supply.log; then \
	  echo "the layer comparison passed a layout whose supply wires moved"; exit 1; \
	fi
	@grep -q 'FAIL, the special nets differ' $(BUILD)/metal_scripts_bad/supply.log || { echo "the layer comparison failed for another cause"; exit 1; }
	@if python3 scripts/metal/splice.py --base $(METAL_SCRIPTS_BAD)/start.def --routed $(METAL_SCRIPTS_BAD)/routed_short.def \
	    --nets $(METAL_SCRIPTS_BAD)/touched.txt --out $(BUILD)/metal_scripts_bad/spliced.def 2> $(BUILD)/metal_scripts_bad/splice.log; then \
	  echo "the splice passed a scratch layout without a touched net"; exit 1; \
	fi
	@grep -q '1 touched nets are not in .*routed_short.def: b' $(BUILD)/metal_scripts_bad/splice.log || { echo "the splice failed for another cause"; exit 1; }
	@echo "the layer comparison refuses moved supply wires and the splice a missing net"

# map of the top's registers and spare clusters with the change's new wires, drawn from the spare check's list
doc/images/bsf_top_metal.png: $(METAL_CHECKS_DIR)/spares/bsf_top.txt $(METAL_DIR)/reports/layers.txt scripts/spares/picture.py
	@python3 scripts/spares/picture.py --def $(METAL_DIR)/final.def --registers $(SPARES_TOP)/survey/registers.txt \
	  --lef $(SPARES_LANE)/views/bsf_lane.lef $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef) \
	  --spares $< --start $(SPARES_TOP)/final.def --layers $(METAL_DIR)/reports/layers.txt --out $(METAL_CHECKS_DIR)/spares/bsf_top.svg
	@convert $(METAL_CHECKS_DIR)/spares/bsf_top.svg -colors 16 PNG8:$@

.PHONY: metal-image
metal-image: doc/images/bsf_top_metal.png
