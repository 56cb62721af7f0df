# the top from the clock trees to GDS, views and sign-off, on the common stage scripts
.PHONY: top-cts top-hold top-route top-finish top-gds top-views top-signoff

top-cts: $(BUILD)/bsf_top/cts.odb
top-hold: $(BUILD)/bsf_top/hold.odb
top-route: $(BUILD)/bsf_top/route.odb
top-finish: $(BUILD)/bsf_top/final.odb
top-gds: $(BUILD)/bsf_top/final.gds
top-views: $(foreach corner,SS TT FF,$(BUILD)/bsf_top/views/bsf_top_$(corner).lib) $(BUILD)/bsf_top/views/bsf_top.lef

# the tree and shift mode stages run the top's own scripts
top_scripts = $(addprefix flow/bsf_top/,clock.tcl gates.tcl scan_order.tcl tree_report.tcl hold_cells.tcl)

$(BUILD)/bsf_top/cts.stamp: FORCE | $(BUILD)/bsf_top/place.odb
	@$(stamp) $@ $(call cts_inputs,bsf_top) flow/bsf_top/cts.tcl $(top_scripts)

$(BUILD)/bsf_top/cts.odb: $(BUILD)/bsf_top/cts.stamp
	@echo "clock trees of bsf_top"
	@$(call run_layout,bsf_top,flow/bsf_top/cts.tcl,$(BUILD)/bsf_top/place.odb,$@,$(bsf_top_SDC),$(BUILD)/bsf_top/cts.log)
	@cat $(BUILD)/bsf_top/reports/cts_figures.txt

# shift mode: clk_scan buffered at SS and FF, its muxes balanced at FF, then hold at SS and FF
top_shift_inputs = $(bsf_top_SDC_SHIFT) tools/flow.mk $(addprefix flow/lib/,platform.tcl setup.tcl stage.tcl report.tcl) \
  flow/bsf_top/setup.tcl $(top_scripts)

$(BUILD)/bsf_top/scan_clock.stamp: FORCE | $(BUILD)/bsf_top/cts.odb
	@$(stamp) $@ $(BUILD)/bsf_top/cts.odb flow/bsf_top/scan_clock.tcl $(top_shift_inputs)

$(BUILD)/bsf_top/scan_clock.odb: $(BUILD)/bsf_top/scan_clock.stamp
	@echo "clk_scan distribution of bsf_top"
	@$(call run_layout,bsf_top,flow/bsf_top/scan_clock.tcl,$(BUILD)/bsf_top/cts.odb,$@,$(bsf_top_SDC_SHIFT),$(BUILD)/bsf_top/scan_clock.log)

$(BUILD)/bsf_top/balance.stamp: FORCE | $(BUILD)/bsf_top/scan_clock.odb
	@$(stamp) $@ $(BUILD)/bsf_top/scan_clock.odb flow/bsf_top/balance.tcl $(top_shift_inputs)

$(BUILD)/bsf_top/balance.odb: $(BUILD)/bsf_top/balance.stamp
	@echo "clk_scan muxes of bsf_top balanced at FF"
	@$(call run_layout_corner,bsf_top,flow/bsf_top/balance.tcl,$(BUILD)/bsf_top/scan_clock.odb,$@,$(bsf_top_SDC_SHIFT),$(BUILD)/bsf_top/balance.log,FF)
	@grep '^balance:' $(BUILD)/bsf_top/balance.log

$(BUILD)/bsf_top/hold.stamp: FORCE | $(BUILD)/bsf_top/balance.odb
	@$(stamp) $@ $(BUILD)/bsf_top/balance.odb flow/bsf_top/hold.tcl $(top_shift_inputs)

$(BUILD)/bsf_top/hold.odb: $(BUILD)/bsf_top/hold.stamp
	@echo "shift mode hold of bsf_top"
	@$(call run_layout,bsf_top,flow/bsf_top/hold.tcl,$(BUILD)/bsf_top/balance.odb,$@,$(bsf_top_SDC_SHIFT),$(BUILD)/bsf_top/hold.log)
	@cat $(BUILD)/bsf_top/reports/hold_figures.txt

$(BUILD)/bsf_top/route.stamp: FORCE | $(BUILD)/bsf_top/hold.odb
	@$(stamp) $@ $(call route_inputs,bsf_top) flow/bsf_top/route.tcl $(top_scripts)

$(BUILD)/bsf_top/route.odb: $(BUILD)/bsf_top/route.stamp
	@echo "routing of bsf_top"
	@$(call run_layout,bsf_top,flow/bsf_top/route.tcl,$(BUILD)/bsf_top/hold.odb,$@,$(bsf_top_SDC),$(BUILD)/bsf_top/route.log)
	@cat $(BUILD)/bsf_top/reports/route_figures.txt

# ECO on the routed wires: hold cells that cost setup and that neither mode's hold
# needs are taken out, the shift mode's last hold misses repaired, and the nets
# touched routed again; the finish reads its result
$(BUILD)/bsf_top/eco.stamp: FORCE | $(BUILD)/bsf_top/route.odb
	@$(stamp) $@ $(BUILD)/bsf_top/route.odb $(bsf_top_SDC) $(addprefix flow/bsf_top/,eco_clock.tcl eco_find.tcl eco.tcl eco_setup.tcl eco_lib.tcl) $(top_shift_inputs)

$(BUILD)/bsf_top/eco.odb: $(BUILD)/bsf_top/eco.stamp
	@echo "ECO of bsf_top on its routed wires"
	@$(call run_layout,bsf_top,flow/bsf_top/eco_clock.tcl,$(BUILD)/bsf_top/route.odb,$(BUILD)/bsf_top/eco_clock.odb,$(bsf_top_SDC),$(BUILD)/bsf_top/eco_clock.log)
	@$(call run_layout,bsf_top,flow/bsf_top/eco_find.tcl,$(BUILD)/bsf_top/eco_clock.odb,$(BUILD)/bsf_top/eco_candidates.txt,$(bsf_top_SDC),$(BUILD)/bsf_top/eco_find.log)
	@$(call run_layout,bsf_top,flow/bsf_top/eco.tcl,$(BUILD)/bsf_top/eco_clock.odb,$(BUILD)/bsf_top/eco_hold.odb,$(bsf_top_SDC_SHIFT),$(BUILD)/bsf_top/eco.log)
	@$(call run_layout,bsf_top,flow/bsf_top/eco_setup.tcl,$(BUILD)/bsf_top/eco_hold.odb,$@,$(bsf_top_SDC),$(BUILD)/bsf_top/eco_setup.log)
	@grep -h '^eco:\|^gates:' $(BUILD)/bsf_top/eco_clock.log $(BUILD)/bsf_top/eco_find.log $(BUILD)/bsf_top/eco.log $(BUILD)/bsf_top/eco_setup.log

$(BUILD)/bsf_top/finish.stamp: FORCE | $(BUILD)/bsf_top/eco.odb
	@$(stamp) $@ $(call finish_inputs,bsf_top) $(BUILD)/bsf_top/eco.odb

$(BUILD)/bsf_top/final.odb: $(BUILD)/bsf_top/finish.stamp
	@echo "fill, netlist and parasitics of bsf_top"
	@$(call run_layout,bsf_top,flow/lib/finish.tcl,$(BUILD)/bsf_top/eco.odb,$@,$(bsf_top_SDC),$(BUILD)/bsf_top/finish.log)
	@cat $(BUILD)/bsf_top/reports/final_figures.txt

# the lane's routed layout placed under the top's DEF, the SRAMs kept as empty cells
$(BUILD)/bsf_top/final.gds: $(BUILD)/bsf_top/final.def flow/bsf_top/gds.py $(BUILD)/bsf_lane/final.gds
	@echo "GDS of bsf_top"
	@klayout -zz -r flow/bsf_top/gds.py -rd def=$< -rd out=$@ -rd tech=$(call layout_views,bsf_top,layer_map) \
	  -rd lefs="$(call layout_views,bsf_top,lefs)" -rd gds="$(call layout_views,bsf_top,gds)" > $(BUILD)/bsf_top/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/bsf_top/gds.log; exit 1; }
	@tail -1 $(BUILD)/bsf_top/gds.log

$(eval $(call views_of,bsf_top))

# the release's top, with its ECO stage and spares
doc/images/bsf_top.png: $(SPARES_TOP)/final.def flow/bsf_top/image.tcl
	@$(call draw_layout,bsf_top,$<,$@)

# the whole sign-off of the routed top, once the lane has its own
top-signoff: $(BUILD)/bsf_top/final.gds $(BUILD)/bsf_top/synth.v $(ECO_DIR)/rtl/bsf_top.v
	signoff run signoff/bsf_top.toml --record -j $(FLOW_THREADS) --out $(BUILD)/signoff/bsf_top_full
