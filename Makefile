BUILD := build
FLOW_THREADS ?= 8
EQUIVALENCE_WALL_S ?= 900
export FLOW_HOME

bsf_lane_RTL := $(addprefix rtl/,bsf_sync.v bsf_dose_path.v bsf_dead_beam.v bsf_corner_turn.v \
  bsf_bitplane.v bsf_tx_fifo.v bsf_tx_link.v bsf_lane.v)
bsf_lane_SDC := constraints/bsf_lane_func.sdc
bsf_lane_SDC_SHIFT := constraints/bsf_lane_shift.sdc
bsf_lane_CLOCKS := clk_core clk_tx

# the top sees the lane through its views
bsf_top_RTL := $(addprefix rtl/,bsf_sync.v bsf_clock_gate.v bsf_clock_mux.v bsf_sram_256x64.v \
  bsf_regfile_128x64.v bsf_clock_reset.v bsf_ingress.v bsf_tile_buffer.v bsf_cal_store.v bsf_axi_slave.v \
  bsf_regs.v bsf_top.v)
bsf_top_SDC := constraints/bsf_top_func.sdc
bsf_top_SDC_SHIFT := constraints/bsf_top_shift.sdc
bsf_top_CLOCKS := clk_core clk_scan $(foreach lane,0 1 2 3 4 5 6 7,clk_tx$(lane))
bsf_top_MACROS := $(BUILD)/bsf_lane/views/bsf_lane.lef $(foreach corner,SS TT FF,$(BUILD)/bsf_lane/views/bsf_lane_$(corner).lib)

.PHONY: all lane-synth lane-floorplan lane-globalplace lane-place lane-cts lane-hold lane-route lane-finish \
  lane-gds lane-ir lane-image lane-views lane-signoff lane-checks lane-checks-bad lane-equivalence lane-equivalence-bad ci-lane clean-lane \
  top-synth top-floorplan top-globalplace top-place top-image FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: lane-place

include tools/flow.mk
include flow/handoff.mk
-include tools/sim.mk
include scripts/checks/checks.mk
include flow/bsf_top_eco/eco.mk
include flow/bsf_top_eco/random_start.mk
include flow/spares/spares.mk
include flow/release.mk
-include ci.mk

lane-synth: $(BUILD)/bsf_lane/synth.v
lane-floorplan: $(BUILD)/bsf_lane/floorplan.odb
lane-globalplace: $(BUILD)/bsf_lane/globalplace.odb
lane-place: $(BUILD)/bsf_lane/place.odb
lane-cts: $(BUILD)/bsf_lane/cts.odb
lane-hold: $(BUILD)/bsf_lane/hold.odb
lane-route: $(BUILD)/bsf_lane/route.odb
lane-finish: $(BUILD)/bsf_lane/final.odb
lane-gds: $(BUILD)/bsf_lane/final.gds
lane-ir: $(BUILD)/bsf_lane/reports/ir.rpt
lane-image: doc/images/bsf_lane_placed.png doc/images/bsf_lane.png
lane-views: $(foreach corner,SS TT FF,$(BUILD)/bsf_lane/views/bsf_lane_$(corner).lib) $(BUILD)/bsf_lane/views/bsf_lane.lef
lane-checks: $(BUILD)/bsf_lane/reports/checks_func.rpt $(BUILD)/bsf_lane/reports/checks_shift.rpt
lane-equivalence: $(BUILD)/bsf_lane/equivalence.ok

top-synth: $(BUILD)/bsf_top/synth.v
top-floorplan: $(BUILD)/bsf_top/floorplan.odb
top-globalplace: $(BUILD)/bsf_top/globalplace.odb
top-place: $(BUILD)/bsf_top/place.odb
top-image: doc/images/bsf_top_placed.png

# the checks must fail on a constraint that matches nothing and on a flop without supplies
CHECKS_BAD := tests/cases/lane_checks_bad
lane-checks-bad: $(BUILD)/bsf_lane/globalplace.odb
	@mkdir -p $(BUILD)/bsf_lane/checks_bad
	@cat $(bsf_lane_SDC) $(CHECKS_BAD)/unmatched.sdc > $(BUILD)/bsf_lane/checks_bad/func.sdc
	@FLOW_EDIT=$(CHECKS_BAD)/unconnect.tcl \
	  $(call run_layout,bsf_lane,flow/lib/edit.tcl,$<,$(BUILD)/bsf_lane/checks_bad/globalplace.odb,$(bsf_lane_SDC),$(BUILD)/bsf_lane/checks_bad/edit.log)
	@rm -f $(BUILD)/bsf_lane/checks_bad/checks.rpt.failed
	@if $(call try_layout,bsf_lane,flow/lib/check.tcl,$(BUILD)/bsf_lane/checks_bad/globalplace.odb,$(BUILD)/bsf_lane/checks_bad/checks.rpt,$(BUILD)/bsf_lane/checks_bad/func.sdc,$(BUILD)/bsf_lane/checks_bad/checks.log); then \
	  echo "the checks passed a bad layout"; exit 1; \
	fi
	@for kind in constraint supply; do \
	  grep -q "^$$kind: " $(BUILD)/bsf_lane/checks_bad/checks.rpt.failed || { echo "the checks missed the $$kind fault"; exit 1; }; \
	done
	@echo "the checks fail the bad layout on its constraints and its supplies"

# the proof must refuse a netlist in which two flops trade their data
EQUIVALENCE_BAD := tests/cases/lane_equivalence_bad
lane-equivalence-bad: $(BUILD)/bsf_lane/globalplace.odb
	@mkdir -p $(BUILD)/bsf_lane/equivalence_bad
	@FLOW_EDIT=$(EQUIVALENCE_BAD)/swap_data.tcl \
	  $(call run_layout,bsf_lane,flow/lib/edit.tcl,$<,$(BUILD)/bsf_lane/equivalence_bad/globalplace.odb,$(bsf_lane_SDC),$(BUILD)/bsf_lane/equivalence_bad/edit.log)
	@if $(call try_equivalence,bsf_lane,$(BUILD)/bsf_lane/equivalence_bad/globalplace.v,$(bsf_lane_RTL),$(BUILD)/bsf_lane/equivalence_bad/proof); then \
	  echo "the proof passed a wrong netlist"; exit 1; \
	fi
	@grep -q '^equivalence: exit 1 ' $(BUILD)/bsf_lane/equivalence_bad/proof.log || { tail -5 $(BUILD)/bsf_lane/equivalence_bad/proof.log; exit 1; }
	@echo "the proof refuses the wrong netlist"

# the flow of every landing: the lane through global placement, its checks and its proof
ci-lane:
	@mkdir -p $(BUILD)/bsf_lane/reports
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lane-checks lane-checks-bad || exit 1; \
	middle=$$(date +%s); \
	$(MAKE) --no-print-directory lane-equivalence lane-equivalence-bad || exit 1; \
	end=$$(date +%s); \
	printf 'flow through global placement and checks %d s\nequivalence %d s\n' \
	  $$((middle - start)) $$((end - middle)) | tee $(BUILD)/bsf_lane/reports/ci_times.txt

# views of the kit and the macros that the GDS merge reads: $(1) block, $(2) layer_map, lefs or gds
layout_views = $(shell printf '%s\n' 'source flow/lib/platform.tcl' 'source flow/$(1)/setup.tcl' \
  'set lefs [concat [list $$tech_lef] [lmap vt $$vts {cell_lef $$vt}] [expr {[info exists macro_lefs] ? $$macro_lefs : {}}]]' \
  'set gds [concat [lmap vt $$vts {cell_gds $$vt}] [expr {[info exists macro_gds] ? $$macro_gds : {}}]]' \
  'puts [set $(2)]' | tclsh)

# stage inputs, hashed by content
stamp = flow/lib/stamp.sh
synth_inputs = $($(1)_RTL) $($(1)_SDC) $($(1)_MACROS) tools/synth.tcl tools/flow.mk flow/lib/platform.tcl flow/$(1)/setup.tcl
floorplan_inputs = $(BUILD)/$(1)/synth.v $($(1)_SDC) $($(1)_MACROS) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl floorplan.tcl) \
  $(addprefix flow/$(1)/,setup.tcl floorplan.tcl pins.tcl pdn.tcl) scripts/scan/swap.tcl
globalplace_inputs = $(BUILD)/$(1)/floorplan.odb $($(1)_SDC) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl globalplace.tcl) flow/$(1)/setup.tcl scripts/scan/stitch.tcl
place_inputs = $(BUILD)/$(1)/globalplace.odb $($(1)_SDC) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl place.tcl report.tcl) flow/$(1)/setup.tcl
cts_inputs = $(BUILD)/$(1)/place.odb $($(1)_SDC) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl cts.tcl report.tcl) $(addprefix flow/$(1)/,setup.tcl clock.tcl)
checks_inputs = $(BUILD)/$(1)/globalplace.odb $($(1)_SDC) $($(1)_SDC_SHIFT) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl check.tcl) flow/$(1)/setup.tcl
equivalence_inputs = $(BUILD)/$(1)/globalplace.v $($(1)_RTL) tools/flow.mk tools/equivalence.py
hold_inputs = $(BUILD)/$(1)/cts.odb $($(1)_SDC_SHIFT) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl hold.tcl report.tcl) flow/$(1)/setup.tcl
route_inputs = $(BUILD)/$(1)/hold.odb $($(1)_SDC) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl route.tcl report.tcl) flow/$(1)/setup.tcl
finish_inputs = $(BUILD)/$(1)/route.odb $($(1)_SDC) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl finish.tcl report.tcl) flow/$(1)/setup.tcl
views_inputs = $(BUILD)/$(1)/final.odb $(foreach corner,SS TT FF,$(BUILD)/$(1)/final_$(corner).spef) $($(1)_SDC) tools/flow.mk \
  $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl views.tcl) flow/$(1)/setup.tcl

$(BUILD)/%/synth.stamp: FORCE
	@$(stamp) $@ $(call synth_inputs,$*)
$(BUILD)/bsf_top/synth.stamp: | $(bsf_top_MACROS)
$(BUILD)/%/floorplan.stamp: FORCE | $(BUILD)/%/synth.v
	@$(stamp) $@ $(call floorplan_inputs,$*)
$(BUILD)/%/globalplace.stamp: FORCE | $(BUILD)/%/floorplan.odb
	@$(stamp) $@ $(call globalplace_inputs,$*)
$(BUILD)/%/place.stamp: FORCE | $(BUILD)/%/globalplace.odb
	@$(stamp) $@ $(call place_inputs,$*)
$(BUILD)/%/cts.stamp: FORCE | $(BUILD)/%/place.odb
	@$(stamp) $@ $(call cts_inputs,$*)
$(BUILD)/%/checks.stamp: FORCE | $(BUILD)/%/globalplace.odb
	@$(stamp) $@ $(call checks_inputs,$*)
$(BUILD)/%/equivalence.stamp: FORCE | $(BUILD)/%/globalplace.odb
	@$(stamp) $@ $(call equivalence_inputs,$*)
$(BUILD)/%/hold.stamp: FORCE | $(BUILD)/%/cts.odb
	@$(stamp) $@ $(call hold_inputs,$*)
$(BUILD)/%/route.stamp: FORCE | $(BUILD)/%/hold.odb
	@$(stamp) $@ $(call route_inputs,$*)
$(BUILD)/%/finish.stamp: FORCE | $(BUILD)/%/route.odb
	@$(stamp) $@ $(call finish_inputs,$*)
$(BUILD)/%/views.stamp: FORCE | $(BUILD)/%/final.odb
	@$(stamp) $@ $(call views_inputs,$*)

# stages
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis of $*"
	@$(call run_synthesis,$*,$@,$($*_RTL),$($*_SDC))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	@echo "floorplan of $*"
	@$(call run_layout,$*,flow/lib/floorplan.tcl,$(BUILD)/$*/synth.v,$@,$($*_SDC),$(BUILD)/$*/floorplan.log)

$(BUILD)/%/globalplace.odb: $(BUILD)/%/globalplace.stamp
	@echo "global placement and scan stitching of $*"
	@$(call run_layout,$*,flow/lib/globalplace.tcl,$(BUILD)/$*/floorplan.odb,$@,$($*_SDC),$(BUILD)/$*/globalplace.log)
	@cat $(BUILD)/$*/reports/scan_chains.rpt

$(BUILD)/%/globalplace.v: $(BUILD)/%/globalplace.odb ;

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	@echo "timing repair and detailed placement of $*"
	@$(call run_layout,$*,flow/lib/place.tcl,$(BUILD)/$*/globalplace.odb,$@,$($*_SDC),$(BUILD)/$*/place.log)
	@cat $(BUILD)/$*/reports/place_figures.txt

$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	@echo "clock trees of $*"
	@$(call run_layout,$*,flow/lib/cts.tcl,$(BUILD)/$*/place.odb,$@,$($*_SDC),$(BUILD)/$*/cts.log)
	@cat $(BUILD)/$*/reports/cts_figures.txt

# hold of the shift mode, whose scan_en and clk_scan the functional constraints leave out
$(BUILD)/%/hold.odb: $(BUILD)/%/hold.stamp
	@echo "shift mode hold of $*"
	@$(call run_layout,$*,flow/lib/hold.tcl,$(BUILD)/$*/cts.odb,$@,$($*_SDC_SHIFT),$(BUILD)/$*/hold.log)
	@cat $(BUILD)/$*/reports/hold_figures.txt

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	@echo "routing of $*"
	@$(call run_layout,$*,flow/lib/route.tcl,$(BUILD)/$*/hold.odb,$@,$($*_SDC),$(BUILD)/$*/route.log)
	@cat $(BUILD)/$*/reports/route_figures.txt

$(BUILD)/%/final.odb: $(BUILD)/%/finish.stamp
	@echo "fill, netlist and parasitics of $*"
	@$(call run_layout,$*,flow/lib/finish.tcl,$(BUILD)/$*/route.odb,$@,$($*_SDC),$(BUILD)/$*/finish.log)
	@cat $(BUILD)/$*/reports/final_figures.txt

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final_SS.spef $(BUILD)/%/final_TT.spef $(BUILD)/%/final_FF.spef: $(BUILD)/%/final.odb ;

# the kit's cell layouts merged under the routed DEF
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/lib/gds.py
	@echo "GDS of $*"
	@klayout -zz -r flow/lib/gds.py -rd def=$< -rd out=$@ -rd tech=$(call layout_views,$*,layer_map) \
	  -rd lefs="$(call layout_views,$*,lefs)" -rd gds="$(call layout_views,$*,gds)" > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/gds.log; exit 1; }
	@tail -1 $(BUILD)/$*/gds.log

$(BUILD)/%/reports/checks_func.rpt: $(BUILD)/%/checks.stamp
	@echo "checks of $* after global placement, functional mode"
	@mkdir -p $(dir $@)
	@$(call run_layout,$*,flow/lib/check.tcl,$(BUILD)/$*/globalplace.odb,$@,$($*_SDC),$(BUILD)/$*/checks_func.log)
	@cat $@

$(BUILD)/%/reports/checks_shift.rpt: $(BUILD)/%/checks.stamp
	@echo "checks of $* after global placement, shift mode"
	@mkdir -p $(dir $@)
	@$(call run_layout,$*,flow/lib/check.tcl,$(BUILD)/$*/globalplace.odb,$@,$($*_SDC_SHIFT),$(BUILD)/$*/checks_shift.log)
	@cat $@

$(BUILD)/%/equivalence.ok: $(BUILD)/%/equivalence.stamp
	@echo "equivalence of $* after global placement"
	@$(call run_equivalence,$*,$(BUILD)/$*/globalplace.v,$($*_RTL),$(BUILD)/$*/equivalence)
	@tail -1 $(BUILD)/$*/equivalence.log | tee $@

# views for the level above, one corner a session
$(BUILD)/%/views/view.sdc: $(BUILD)/%/views.stamp
	@mkdir -p $(dir $@)
	@grep -v '^ *set_driving_cell' $($*_SDC) > $@

define views_of
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/view.sdc
	@echo "timing view of $(1) at $$*"
	@$$(call run_layout_corner,$(1),flow/lib/views.tcl,$(BUILD)/$(1)/final.odb,$$@,$$<,$$(basename $$@).log,$$*)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/view.sdc
	@echo "abstract of $(1)"
	@$$(call run_layout_corner,$(1),flow/lib/views.tcl,$(BUILD)/$(1)/final.odb,$$@,$$<,$$(basename $$@).log,SS)
endef
$(eval $(call views_of,bsf_lane))

# static drop on the placed grid at TT, fed at the supply pins
$(BUILD)/%/reports/ir.rpt: $(BUILD)/%/place.odb flow/lib/ir.tcl
	@echo "supply drop of $*"
	@$(call run_layout_corner,$*,flow/lib/ir.tcl,$<,$@,$($*_SDC),$(BUILD)/$*/ir.log,TT)
	@grep -E 'Net|Worstcase IR|Percentage' $@

# picture, drawn by OpenROAD from the DEF by the level's own script or the common one, in 16 colors to keep it small
doc/images/%_placed.png: $(BUILD)/%/place.def flow/lib/image.tcl
	$(call draw_layout,$*,$<,$@)

doc/images/bsf_lane.png: $(BUILD)/bsf_lane/final.def flow/lib/image.tcl
	$(call draw_layout,bsf_lane,$<,$@)

# the whole sign-off of the routed lane
lane-signoff: $(BUILD)/bsf_lane/final.gds $(BUILD)/bsf_lane/synth.v $(ECO_DIR)/rtl/bsf_top.v
	signoff run signoff/bsf_lane.toml --record -j $(FLOW_THREADS) --out $(BUILD)/signoff/bsf_lane_full

# Release 1.4: the lane and the top from their sources to GDS, the top's ECO stage and the spares of both, the
# sign-off of both levels and every own check of both levels on their layouts with the bad cases. The patched
# copies of the RTL and testbench come first, since both chains read them. Once the lane is built, two chains run side by side: the lane's sign-off and checks, and the top's layout, whose sign-off
# waits for the lane's report, which its levels check reads. Every step runs, each into its own log, and the
# last line names the steps that failed.
SIGNOFF_LANE_STEPS := spares-lane-signoff checks-lane-release
SIGNOFF_TOP_STEPS := spares-top spares-top-signoff checks-top-release
SIGNOFF_STEPS := eco-sources spares-lane $(SIGNOFF_LANE_STEPS) $(SIGNOFF_TOP_STEPS) checks-release-bad
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# $(1) steps, one after the other
define signoff_chain
for step in $(1); do \
  $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$step.status; \
  echo "$$(date +%H:%M:%S) $$step: exit $$(cat $(SIGNOFF_LOGS)/$$step.status)"; \
done
endef

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_chain,eco-sources spares-lane)
	@( $(call signoff_chain,$(SIGNOFF_LANE_STEPS)) ) & \
	( $(call signoff_chain,spares-top); \
	  while [ ! -f $(SIGNOFF_LOGS)/spares-lane-signoff.status ]; do sleep 20; done; \
	  $(call signoff_chain,spares-top-signoff checks-top-release) ) & \
	wait
	@$(call signoff_chain,checks-release-bad)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; cat $(SIGNOFF_LOGS)/$$step.log; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: $(words $(SIGNOFF_STEPS)) steps passed"

# checksums of each level's layout, netlist and GDS
RELEASE_LEVELS := bsf_lane bsf_top bsf_top_eco bsf_lane_spares bsf_top_spares
.PHONY: release-sums
release-sums: $(foreach level,$(RELEASE_LEVELS),$(BUILD)/$(level)/final.gds)
	@cd $(BUILD) && md5sum $(foreach level,$(RELEASE_LEVELS),$(addprefix $(level)/final.,def v gds)) | tee release_sums.txt

define draw_layout
@mkdir -p $(dir $(3))
@echo "picture of $(1)"
@FLOW_BLOCK=$(1) FLOW_IN=$(2) FLOW_OUT=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(firstword $(wildcard flow/$(1)/image.tcl) flow/lib/image.tcl) > $(BUILD)/$(1)/image.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/image.log; exit 1; }
@convert $(3) -colors 16 PNG8:$(3)
endef

clean-lane:
	rm -rf $(BUILD)/bsf_lane $(BUILD)/synth/bsf_lane

include flow/bsf_top/stages.mk
