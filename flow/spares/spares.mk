# spare clusters in the routed lane and in the routed top after its ECO stage
SPARES_LANE := $(BUILD)/bsf_lane_spares
SPARES_TOP := $(BUILD)/bsf_top_spares
SPARES_CHECKS_DIR := $(BUILD)/checks_spares
SPARES_BAD := tests/cases/spares_bad

bsf_lane_spares_SDC := $(bsf_lane_SDC)
bsf_lane_spares_SDC_SHIFT := $(bsf_lane_SDC_SHIFT)
bsf_top_spares_SDC := $(bsf_top_eco_SDC)
bsf_top_spares_SDC_SHIFT := $(bsf_top_SDC_SHIFT)

# each level's start, and the lane's views that its sessions read
bsf_lane_spares_START := $(BUILD)/bsf_lane
bsf_top_spares_START := $(BUILD)/bsf_top_eco
bsf_lane_spares_BELOW :=
bsf_top_spares_BELOW := $(SPARES_LANE)/views/bsf_lane.lef $(foreach corner,SS TT FF,$(SPARES_LANE)/views/bsf_lane_$(corner).lib)

# reach targets in um, from the registers' own spread at each level
bsf_lane_spares_TARGET_UM := 25
bsf_top_spares_TARGET_UM := 50

SPARES_CELL_LEFS := $(foreach tag,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SPARES_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)

spares_scripts = flow/spares/survey.tcl flow/spares/spares.tcl flow/$(1)/setup.tcl flow/$(1)/mix.txt \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl report.tcl finish.tcl) flow/bsf_top/eco_lib.tcl \
  flow/bsf_top_eco/edit_lib.tcl flow/bsf_top/hold_cells.tcl tools/flow.mk scripts/spares/plan.py scripts/spares/reach.py \
  scripts/spares/rerouted.py

.PHONY: spares spares-lane spares-top

# $(1) level
define spares_of
$(BUILD)/$(1)/plan.stamp: FORCE | $($(1)_START)/final.odb $($(1)_BELOW)
	@mkdir -p $$(@D)
	@$$(stamp) $$@ $($(1)_START)/final.odb $($(1)_START)/final_SS.spef $($(1)_BELOW) $($(1)_SDC) \
	  $$(call spares_scripts,$(1))

# registers and fill of the start, the usual slack, the reach and the clusters
$(BUILD)/$(1)/clusters.txt: $(BUILD)/$(1)/plan.stamp
	@echo "spare clusters of $(1)"
	@$$(call run_layout,$(1),flow/spares/survey.tcl,$($(1)_START)/final.odb,$(BUILD)/$(1)/survey,$($(1)_SDC),$(BUILD)/$(1)/survey.log)
	@python3 scripts/spares/plan.py --name $(1) --registers $(BUILD)/$(1)/survey/registers.txt --fill $(BUILD)/$(1)/survey/fill.txt \
	  --core $(BUILD)/$(1)/survey/core.txt --mix flow/$(1)/mix.txt $(foreach lef,$(SPARES_CELL_LEFS),--lef $(lef)) \
	  --slack > $(BUILD)/$(1)/slack.txt
	@python3 scripts/spares/reach.py --name $(1) $(foreach lib,$(SPARES_LIBERTY),--liberty $(lib)) \
	  --source AO32x1_ASAP7_75t_R --gate NAND2x1_ASAP7_75t_R --load SDFHx1_ASAP7_75t_R/D \
	  --slack-ps $$$$(cat $(BUILD)/$(1)/slack.txt) --target-um $($(1)_TARGET_UM) \
	  --out $(BUILD)/$(1)/reach.txt --value $(BUILD)/$(1)/reach_um.txt > /dev/null
	@tail -n 1 $(BUILD)/$(1)/reach.txt
	@python3 scripts/spares/plan.py --name $(1) --registers $(BUILD)/$(1)/survey/registers.txt --fill $(BUILD)/$(1)/survey/fill.txt \
	  --core $(BUILD)/$(1)/survey/core.txt --mix flow/$(1)/mix.txt $(foreach lef,$(SPARES_CELL_LEFS),--lef $(lef)) \
	  --reach-um $$$$(cat $(BUILD)/$(1)/reach_um.txt) --cell-area $$$$(cat $(BUILD)/$(1)/survey/cell_area.txt) \
	  --out $$@.tmp --units $(BUILD)/$(1)/units.txt | tee $(BUILD)/$(1)/plan.txt
	@mv $$@.tmp $$@

$(BUILD)/$(1)/spares.stamp: FORCE | $(BUILD)/$(1)/clusters.txt
	@$$(stamp) $$@ $(BUILD)/$(1)/clusters.txt $($(1)_START)/final.odb $(foreach corner,SS FF,$($(1)_START)/final_$(corner).spef) \
	  $($(1)_BELOW) $($(1)_SDC) $$(call spares_scripts,$(1))

$(BUILD)/$(1)/spares.odb: $(BUILD)/$(1)/spares.stamp
	@echo "spares in $(1)"
	@$$(call run_layout,$(1),flow/spares/spares.tcl,$($(1)_START)/final.odb,$$@,$($(1)_SDC),$(BUILD)/$(1)/spares.log)
	@grep -h '^spares:\|^eco:' $(BUILD)/$(1)/spares.log

$(BUILD)/$(1)/finish.stamp: FORCE | $(BUILD)/$(1)/spares.odb
	@$$(stamp) $$@ $(BUILD)/$(1)/spares.odb $($(1)_SDC) $$(call spares_scripts,$(1))

# the start's chains are kept, so its chain table serves
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.stamp
	@echo "fill, netlist and parasitics of $(1)"
	@$$(call run_layout,$(1),flow/lib/finish.tcl,$(BUILD)/$(1)/spares.odb,$$@,$($(1)_SDC),$(BUILD)/$(1)/finish.log)
	@cp $($(1)_START)/reports/scan_chains.rpt $(BUILD)/$(1)/reports/scan_chains.rpt
	@cat $(BUILD)/$(1)/reports/final_figures.txt
	@python3 scripts/spares/rerouted.py --start $($(1)_START)/final.def --final $(BUILD)/$(1)/final.def \
	  --out $(BUILD)/$(1)/reports/rerouted.txt
endef
$(eval $(call spares_of,bsf_lane_spares))
$(eval $(call spares_of,bsf_top_spares))

# the lane's views for the top, one corner a session, under the lane's own names
$(SPARES_LANE)/views/view.sdc: $(SPARES_LANE)/final.odb $(bsf_lane_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $(bsf_lane_SDC) > $@

$(SPARES_LANE)/views/bsf_lane_%.lib: $(SPARES_LANE)/views/view.sdc
	@echo "timing view of the lane with its spares at $*"
	@$(call run_layout_corner,bsf_lane_spares,flow/lib/views.tcl,$(SPARES_LANE)/final.odb,$@,$<,$(basename $@).log,$*)

$(SPARES_LANE)/views/bsf_lane.lef: $(SPARES_LANE)/views/view.sdc
	@echo "abstract of the lane with its spares"
	@$(call run_layout_corner,bsf_lane_spares,flow/lib/views.tcl,$(SPARES_LANE)/final.odb,$@,$<,$(basename $@).log,SS)

$(SPARES_TOP)/final.gds: $(SPARES_TOP)/final.def flow/bsf_top/gds.py $(SPARES_LANE)/final.gds
	@echo "GDS of the top with its spares"
	@klayout -zz -r flow/bsf_top/gds.py -rd def=$< -rd out=$@ -rd tech=$(call layout_views,bsf_top_spares,layer_map) \
	  -rd lefs="$(call layout_views,bsf_top_spares,lefs)" -rd gds="$(call layout_views,bsf_top_spares,gds)" > $(SPARES_TOP)/gds.log 2>&1 \
	  || { tail -20 $(SPARES_TOP)/gds.log; exit 1; }
	@tail -1 $(SPARES_TOP)/gds.log

spares-lane: $(SPARES_LANE)/final.gds $(SPARES_LANE)/views/bsf_lane.lef $(foreach corner,SS TT FF,$(SPARES_LANE)/views/bsf_lane_$(corner).lib)
spares-top: $(SPARES_TOP)/final.gds
spares: spares-lane spares-top

# sign-off of release 1.4, whose layouts are those with the spares
.PHONY: spares-lane-signoff spares-top-signoff
spares-lane-signoff: spares-lane $(BUILD)/bsf_lane/synth.v $(ECO_DIR)/rtl/bsf_top.v
	signoff run signoff/bsf_lane_spares.toml --record -j $(FLOW_THREADS) --out $(BUILD)/signoff/bsf_lane_spares_full

spares-top-signoff: spares-top $(ECO_DIR)/synth.v
	signoff run signoff/bsf_top_spares.toml --record -j $(FLOW_THREADS) --out $(BUILD)/signoff/bsf_top_spares_full

# the spares of a level: each input tied, each output open, the reach and the area share; $(1) level, $(2) DEF,
# $(3) LEFs, $(4) reach in um, $(5) folder
define check_spares
mkdir -p $(5) && \
python3 scripts/spares/spares.py --name $(1) --def $(2) $(foreach lef,$(3),--lef $(lef)) --reach-um $(4) \
  --share-min 1.5 --share-max 3 --list $(5)/$(1).txt > $(5)/$(1).result; \
status=$$?; tail -n 1 $(5)/$(1).result; test $$status -eq 0
endef

.PHONY: check-spares-lane check-spares-top check-spares-bad check-abstract-lane
check-spares-lane:
	@$(call checks_need,$(SPARES_LANE)/final.def $(SPARES_LANE)/reach_um.txt)
	@$(call check_spares,bsf_lane,$(SPARES_LANE)/final.def,$(SPARES_CELL_LEFS),$$(cat $(SPARES_LANE)/reach_um.txt),$(SPARES_CHECKS_DIR)/spares)

check-spares-top:
	@$(call checks_need,$(SPARES_TOP)/final.def $(SPARES_TOP)/reach_um.txt $(SPARES_LANE)/views/bsf_lane.lef)
	@$(call check_spares,bsf_top,$(SPARES_TOP)/final.def,$(SPARES_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef \
	  fakeregfile_128x64.lef) $(SPARES_LANE)/views/bsf_lane.lef,$$(cat $(SPARES_TOP)/reach_um.txt),$(SPARES_CHECKS_DIR)/spares)

# the top's database holds the lane's abstract from before its spares, so the abstract with the spares must equal it
check-abstract-lane: $(BUILD)/bsf_lane/views/bsf_lane.lef
	@$(call checks_need,$(SPARES_LANE)/views/bsf_lane.lef $(BUILD)/bsf_lane/views/bsf_lane.lef)
	@if cmp -s $(SPARES_LANE)/views/bsf_lane.lef $(BUILD)/bsf_lane/views/bsf_lane.lef; then \
	  echo "abstract of the lane with its spares: PASS, the same as without"; \
	else \
	  echo "abstract of the lane with its spares: FAIL, it differs from the one without"; exit 1; \
	fi

# the floorplan check on each level's finished layout
.PHONY: check-floorplan-lane-spares check-floorplan-top-spares
check-floorplan-lane-spares:
	@$(call checks_need,$(SPARES_LANE)/final.def $(BUILD)/bsf_lane/floorplan.def)
	@mkdir -p $(SPARES_CHECKS_DIR)/floorplan
	@python3 scripts/check_floorplan.py bsf_lane $(SPARES_LANE)/final.def --start $(BUILD)/bsf_lane/floorplan.def \
	  > $(SPARES_CHECKS_DIR)/floorplan/bsf_lane.txt; status=$$?; tail -n 1 $(SPARES_CHECKS_DIR)/floorplan/bsf_lane.txt; exit $$status

check-floorplan-top-spares:
	@$(call checks_need,$(SPARES_TOP)/final.def $(SPARES_LANE)/views/bsf_lane.lef)
	@mkdir -p $(SPARES_CHECKS_DIR)/floorplan
	@python3 scripts/check_floorplan.py bsf_top $(SPARES_TOP)/final.def --start $(BUILD)/bsf_top/floorplan.def \
	  --lef $(SPARES_LANE)/views/bsf_lane.lef $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef) \
	  > $(SPARES_CHECKS_DIR)/floorplan/bsf_top.txt; status=$$?; tail -n 1 $(SPARES_CHECKS_DIR)/floorplan/bsf_top.txt; exit $$status

# Eight chains end in AND gates as at the top's chain outputs. Two of the gates take their other input from
# scan_mode and from scan_en inverted, and must stop their chains, while the six held by scan_en pass theirs.
FLOORPLAN_GATES_CASE := tests/cases/floorplan_bad/chain_gates
.PHONY: check-floorplan-gate-bad
check-floorplan-gate-bad:
	@mkdir -p $(SPARES_CHECKS_DIR)/bad/floorplan
	@if python3 scripts/check_floorplan.py bsf_lane $(FLOORPLAN_GATES_CASE).def --start $(FLOORPLAN_GATES_CASE).def \
	    --settings $(FLOORPLAN_GATES_CASE)_setup.tcl > $(SPARES_CHECKS_DIR)/bad/floorplan/chain_gates.txt; then \
	  echo "the floorplan check passed chains through gates that scan_en does not hold"; exit 1; \
	fi
	@grep -v '^PASS' $(SPARES_CHECKS_DIR)/bad/floorplan/chain_gates.txt
	@grep -qx 'FAIL  chains       6 chains: scan_in\[3\] ends after 1 flops, scan_in\[6\] ends after 1 flops, 6 complete chains' \
	  $(SPARES_CHECKS_DIR)/bad/floorplan/chain_gates.txt && grep -qx '7 passed, 1 failed' $(SPARES_CHECKS_DIR)/bad/floorplan/chain_gates.txt || \
	  { echo "the floorplan check missed the gates that scan_en does not hold"; exit 1; }
	@echo "the floorplan check stops the chains at the gates that scan_en does not hold"

# hold-fix share with the spares' delay cells told apart by their connections; the stages are the start's
.PHONY: check-hold-lane-spares check-hold-top-spares
check-hold-lane-spares:
	@$(call checks_need,$(foreach stage,cts hold route,$(BUILD)/bsf_lane/$(stage).def) $(SPARES_LANE)/final.def)
	@mkdir -p $(SPARES_CHECKS_DIR)/hold
	@python3 scripts/checks/hold_fix.py --name bsf_lane --def $(SPARES_LANE)/final.def --spare-prefix spare_ \
	  --stage func=$(BUILD)/bsf_lane/cts.def --stage shift=$(BUILD)/bsf_lane/hold.def --stage func=$(BUILD)/bsf_lane/route.def \
	  $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)) --limit 8 --signoff $(BUILD)/signoff/bsf_lane_spares_full/report.json \
	  --table $(SPARES_CHECKS_DIR)/hold/bsf_lane.rst > $(SPARES_CHECKS_DIR)/hold/bsf_lane.txt; \
	status=$$?; tail -n 1 $(SPARES_CHECKS_DIR)/hold/bsf_lane.txt; test $$status -eq 0

check-hold-top-spares:
	@$(call checks_need,$(foreach stage,cts hold route eco_hold,$(BUILD)/bsf_top/$(stage).def) $(ECO_DIR)/eco_shift.def \
	  $(ECO_DIR)/eco_func.def $(SPARES_TOP)/final.def $(SPARES_LANE)/views/bsf_lane.lef)
	@mkdir -p $(SPARES_CHECKS_DIR)/hold
	@python3 scripts/checks/hold_fix.py --name bsf_top --def $(SPARES_TOP)/final.def --spare-prefix spare_ \
	  --stage func=$(BUILD)/bsf_top/cts.def --stage shift=$(BUILD)/bsf_top/hold.def --stage func=$(BUILD)/bsf_top/route.def \
	  --stage shift=$(BUILD)/bsf_top/eco_hold.def --stage shift=$(ECO_DIR)/eco_shift.def --stage func=$(ECO_DIR)/eco_func.def \
	  $(foreach lef,$(CHECKS_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef) \
	  $(SPARES_LANE)/views/bsf_lane.lef,--lef $(lef)) --limit 10 --signoff $(BUILD)/signoff/bsf_top_spares_full/report.json \
	  --table $(SPARES_CHECKS_DIR)/hold/bsf_top.rst > $(SPARES_CHECKS_DIR)/hold/bsf_top.txt; \
	status=$$?; tail -n 1 $(SPARES_CHECKS_DIR)/hold/bsf_top.txt; test $$status -eq 0

# idle ratios of release 1.2 against release 1.1's run of record
.PHONY: check-power-spares
check-power-spares:
	@$(call checks_need,$(SPARES_CHECKS_DIR)/power/bsf_top/ratio.txt $(SPARES_CHECKS_DIR)/power/bsf_lane/ratio.txt flow/spares/release_power.txt)
	@cat $(SPARES_CHECKS_DIR)/power/bsf_top/ratio.txt $(SPARES_CHECKS_DIR)/power/bsf_lane/ratio.txt > $(SPARES_CHECKS_DIR)/power/ratios.txt
	@python3 scripts/checks/power_ratio.py compare --changed $(SPARES_CHECKS_DIR)/power/ratios.txt --before flow/spares/release_power.txt \
	  --names bsf_lane bsf_top "bsf_top own logic" --margin 0.1

# every own check of both levels with their spares; the top's run on the lane with its spares
SPARES_LANE_SETTINGS := CHECKS_LANE=$(SPARES_LANE) CHECKS_DIR=$(SPARES_CHECKS_DIR) \
  CHECKS_SIGNOFF_LANE=$(BUILD)/signoff/bsf_lane_spares_full/report.json
SPARES_TOP_SETTINGS := $(SPARES_LANE_SETTINGS) CHECKS_TOP=$(SPARES_TOP) CHECKS_TOP_SDC=$(bsf_top_spares_SDC) \
  CHECKS_SIGNOFF_TOP=$(BUILD)/signoff/bsf_top_spares_full/report.json
SPARES_LANE_CHECKS := check-spares-lane check-abstract-lane check-floorplan-lane-spares check-scan-lane check-hold-lane-spares \
  check-power-lane check-slvt-lane check-clocks-lane check-flat-lane check-latency check-capture-lane
SPARES_TOP_CHECKS := check-spares-top check-floorplan-top-spares check-scan-top check-xcheck-rtl check-xcheck-top \
  check-hold-top-spares check-power-top check-power-spares check-slvt-top check-clocks-top check-flat-top check-capture-top \
  check-gate-eco

.PHONY: checks-lane-spares checks-top-spares
checks-lane-spares:
	@failed=0; \
	for target in $(SPARES_LANE_CHECKS); do \
	  $(MAKE) --no-print-directory $(SPARES_LANE_SETTINGS) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(SPARES_LANE_CHECKS)) checks, $$failed failed"; test $$failed -eq 0

checks-top-spares:
	@failed=0; \
	for target in $(SPARES_TOP_CHECKS); do \
	  $(MAKE) --no-print-directory $(SPARES_TOP_SETTINGS) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(SPARES_TOP_CHECKS)) checks, $$failed failed"; test $$failed -eq 0

# the spare check must fail on a spare input left open and on clusters moved out of reach: on a small layout
# of its own, and on each level's layout, where every cluster that reaches the worst register is moved
SPARES_BAD_LEFS = $(foreach lef,$(SPARES_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef \
  fakeregfile_128x64.lef) $(SPARES_LANE)/views/bsf_lane.lef,--lef $(lef))
.PHONY: check-spares-tiny
check-spares-tiny:
	@python3 $(SPARES_BAD)/run.py --out $(BUILD)/spares_bad/tiny

check-spares-bad: check-spares-tiny check-capture-spares-bad check-floorplan-gate-bad
	@$(call checks_need,$(SPARES_LANE)/final.def $(SPARES_TOP)/final.def $(SPARES_LANE)/reach_um.txt $(SPARES_TOP)/reach_um.txt)
	@python3 $(SPARES_BAD)/run.py --out $(SPARES_CHECKS_DIR)/bad/bsf_lane --def $(SPARES_LANE)/final.def --name bsf_lane \
	  $(SPARES_BAD_LEFS) --reach-um $$(cat $(SPARES_LANE)/reach_um.txt) --share-min 1.5 --share-max 3 --move auto
	@python3 $(SPARES_BAD)/run.py --out $(SPARES_CHECKS_DIR)/bad/bsf_top --def $(SPARES_TOP)/final.def --name bsf_top \
	  $(SPARES_BAD_LEFS) --reach-um $$(cat $(SPARES_TOP)/reach_um.txt) --share-min 1.5 --share-max 3 --move auto

# Hand-off of the release: each level's files under the block's own name, each mode's constraints read alone at
# every corner, and the spare list, all in the manifest. The top's checks read the lane with its spares.
SPARES_HANDOFF := $(HANDOFF)/release_1.4
spares_handoff_files = $(addprefix $(SPARES_HANDOFF)/$(1)/$(1),.gds .lef .v _spares.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
spares_handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SPARES_HANDOFF)/check/$(1)_$(mode)_$(corner).rpt))
spares_handoff_libs = $(subst $(SPARES_LANE)/views/,$(SPARES_HANDOFF)/bsf_lane/,$(call handoff_libs,$(1),$(2)))
bsf_lane_spares_LEVEL := bsf_lane
bsf_top_spares_LEVEL := bsf_top
bsf_lane_spares_HANDOFF_NEEDS :=
bsf_top_spares_HANDOFF_NEEDS := $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_HANDOFF)/bsf_lane/bsf_lane_$(corner).lib)

.PHONY: views-spares
views-spares: $(SPARES_HANDOFF)/bsf_lane/MANIFEST.txt $(SPARES_HANDOFF)/bsf_top/MANIFEST.txt

$(SPARES_TOP)/views/view.sdc: $(SPARES_TOP)/final.odb $(bsf_top_spares_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $(bsf_top_spares_SDC) > $@

$(SPARES_TOP)/views/bsf_top_%.lib: $(SPARES_TOP)/views/view.sdc
	@echo "timing view of the top with its spares at $*"
	@$(call run_layout_corner,bsf_top_spares,flow/lib/views.tcl,$(SPARES_TOP)/final.odb,$@,$<,$(basename $@).log,$*)

$(SPARES_TOP)/views/bsf_top.lef: $(SPARES_TOP)/views/view.sdc
	@echo "abstract of the top with its spares"
	@$(call run_layout_corner,bsf_top_spares,flow/lib/views.tcl,$(SPARES_TOP)/final.odb,$@,$<,$(basename $@).log,SS)

# $(1) level with the spares, $(2) block
define spares_handoff_of
$(SPARES_HANDOFF)/$(2)/$(2).gds: $(BUILD)/$(1)/final.gds
$(SPARES_HANDOFF)/$(2)/$(2).v: $(BUILD)/$(1)/final.v
$(SPARES_HANDOFF)/$(2)/$(2).lef: $(BUILD)/$(1)/views/$(2).lef
$(SPARES_HANDOFF)/$(2)/$(2)_spares.txt: $(SPARES_CHECKS_DIR)/spares/$(2).txt
$(addprefix $(SPARES_HANDOFF)/$(2)/$(2),.gds .v .lef _spares.txt):
	@mkdir -p $$(@D)
	@cp $$< $$@

$(SPARES_HANDOFF)/$(2)/$(2)_%.lib: $(BUILD)/$(1)/views/$(2)_%.lib
	@mkdir -p $$(@D)
	@cp $$< $$@

$(SPARES_HANDOFF)/$(2)/$(2)_%.spef: $(BUILD)/$(1)/final_%.spef
	@mkdir -p $$(@D)
	@cp $$< $$@

$(SPARES_HANDOFF)/$(2)/$(2)_func.sdc: $($(1)_SDC)
$(SPARES_HANDOFF)/$(2)/$(2)_shift.sdc: $($(1)_SDC_SHIFT)
$(SPARES_HANDOFF)/$(2)/$(2)_%.sdc: $(BUILD)/$(1)/final.odb $($(1)_BELOW) flow/lib/handoff_sdc.tcl
	@echo "$$* constraints of the release's $(2) for the hand-off"
	@mkdir -p $$(@D) $(SPARES_HANDOFF)/logs
	@$$(call run_layout,$(1),flow/lib/handoff_sdc.tcl,$(BUILD)/$(1)/final.odb,$$@,$$(filter %.sdc,$$^),$(SPARES_HANDOFF)/logs/$(2)_$$*.log)

$(SPARES_HANDOFF)/$(2)/MANIFEST.txt: $(call spares_handoff_files,$(2)) $(call spares_handoff_checks,$(2))
	@for pair in $(2).gds=$(BUILD)/$(1)/final.gds $(2).v=$(BUILD)/$(1)/final.v $(2).lef=$(BUILD)/$(1)/views/$(2).lef \
	    $(2)_spares.txt=$(SPARES_CHECKS_DIR)/spares/$(2).txt \
	    $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib=$(BUILD)/$(1)/views/$(2)_$(corner).lib \
	    $(2)_$(corner).spef=$(BUILD)/$(1)/final_$(corner).spef); do \
	  cmp -s $(SPARES_HANDOFF)/$(2)/$$$${pair%%=*} $$$${pair#*=} || { echo "$$$${pair#*=} changed while the hand-off was gathered"; exit 1; }; \
	done
	@cd $$(@D) && { \
	  printf '%-24s %12s  %s\n' file bytes sha256; \
	  for file in $$(notdir $$(call spares_handoff_files,$(2))); do \
	    printf '%-24s %12s  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -c1-64); \
	  done; } > MANIFEST.txt.tmp
	@mv $$@.tmp $$@
	@cat $$@
endef
$(eval $(call spares_handoff_of,bsf_lane_spares,bsf_lane))
$(eval $(call spares_handoff_of,bsf_top_spares,bsf_top))

# $(1) level with the spares, $(2) block, $(3) mode
define spares_handoff_check_of
$(SPARES_HANDOFF)/check/$(2)_$(3)_%.rpt: $(SPARES_HANDOFF)/$(2)/$(2)_$(3).sdc $(SPARES_HANDOFF)/$(2)/$(2).v flow/lib/handoff_check.tcl $($(1)_HANDOFF_NEEDS)
	@echo "$(3) constraints of the release's $(2) read alone at $$*"
	@mkdir -p $$(@D)
	@HANDOFF_LIBS="$$(call spares_handoff_libs,$(1),$$*)" \
	  $$(call run_layout_corner,$(2),flow/lib/handoff_check.tcl,$(SPARES_HANDOFF)/$(2)/$(2).v,$$@,$$<,$$(basename $$@).log,$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call spares_handoff_check_of,bsf_lane_spares,bsf_lane,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call spares_handoff_check_of,bsf_top_spares,bsf_top,$(mode))))

# maps of each level's registers and spare clusters, drawn from the spare check's list
doc/images/bsf_lane_spares.png: $(SPARES_CHECKS_DIR)/spares/bsf_lane.txt scripts/spares/picture.py
	@python3 scripts/spares/picture.py --def $(SPARES_LANE)/final.def --registers $(SPARES_LANE)/survey/registers.txt \
	  --spares $< --out $(SPARES_CHECKS_DIR)/spares/bsf_lane.svg
	@convert $(SPARES_CHECKS_DIR)/spares/bsf_lane.svg -colors 16 PNG8:$@

doc/images/bsf_top_spares.png: $(SPARES_CHECKS_DIR)/spares/bsf_top.txt scripts/spares/picture.py
	@python3 scripts/spares/picture.py --def $(SPARES_TOP)/final.def --registers $(SPARES_TOP)/survey/registers.txt \
	  --lef $(SPARES_LANE)/views/bsf_lane.lef $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef) \
	  --spares $< --out $(SPARES_CHECKS_DIR)/spares/bsf_top.svg
	@convert $(SPARES_CHECKS_DIR)/spares/bsf_top.svg -colors 16 PNG8:$@

.PHONY: spares-images
spares-images: doc/images/bsf_lane_spares.png doc/images/bsf_top_spares.png

# a spare flip-flop clocked from a leaf while its SE stays tied low must fail the shift capture proof at its D pin
.PHONY: check-capture-spares-bad
check-capture-spares-bad:
	@$(call checks_need,$(SPARES_LANE)/final.odb)
	@mkdir -p $(SPARES_CHECKS_DIR)/bad/capture
	@FLOW_EDIT=$(CHECKS_BAD_CASES)/spare_clocked.tcl \
	  $(call run_layout,bsf_lane_spares,flow/lib/edit.tcl,$(SPARES_LANE)/final.odb,$(SPARES_CHECKS_DIR)/bad/capture/final.odb,$(bsf_lane_SDC),$(SPARES_CHECKS_DIR)/bad/capture/edit.log)
	@if $(call check_capture,bsf_lane_spare_clocked,bsf_lane,$(SPARES_CHECKS_DIR)/bad/capture/final.v,,,$(bsf_lane_SDC_SHIFT)); then \
	  echo "the shift capture proof passed a spare flip-flop that is clocked with SE low"; exit 1; \
	fi
	@spare=$$(sed -n 's/^clock of \(.*\) taken from .*$$/\1/p' $(SPARES_CHECKS_DIR)/bad/capture/edit.log); \
	grep -qF "unproven $$spare/D (" $(CHECKS_DIR)/capture/bsf_lane_spare_clocked.txt && \
	grep -q 'FAIL, 1 of [0-9]* pins unproven$$' $(CHECKS_DIR)/capture/bsf_lane_spare_clocked.txt || \
	  { echo "the shift capture proof missed the clocked spare"; exit 1; }
	@echo "the shift capture proof fails the spare flip-flop that is clocked with SE low"
