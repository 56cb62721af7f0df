CHECKS_DIR := $(BUILD)/checks
CHECKS_BAD_CASES := tests/cases/checks_bad
CHECKS_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_LANE := $(BUILD)/bsf_lane
CHECKS_TOP := $(BUILD)/bsf_top
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP)/final.v
# functional constraints of the release checked, named by its settings
CHECKS_TOP_SDC := $(bsf_top_SDC)
# the testbench as the sign-off runs it, patched in the release's copies
CHECKS_TB = $(patsubst %/,%,$(dir $(lastword $(SIM_BENCH))))
CHECKS_SRAM_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v
CHECKS_LANES := 0 1 2 3 4 5 6 7
CHECKS_LANE_PORTS := 0,8,16,24,32,40,48,56

.PHONY: checks checks-lane checks-top checks-bad check-scan-lane check-scan-top check-scan-bad

# every check runs, and the last line counts those that failed
CHECKS_LANE_TARGETS := check-scan-lane check-hold-lane check-power-lane check-slvt-lane check-clocks-lane check-latency \
  check-capture-lane
CHECKS_TOP_TARGETS := check-scan-top check-hold-top check-power-top check-slvt-top check-clocks-top check-flat-top \
  check-capture-top
CHECKS_BAD_TARGETS := check-scan-bad check-hold-bad check-power-bad check-power-rows-bad check-slvt-bad check-clocks-bad \
  check-flat-bad check-latency-bad check-capture-bad check-exceptions-bad check-power-release-bad \
  check-xcheck-bad check-gate-bad

define checks_all
failed=0; \
for target in $(1); do \
  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
done; \
echo "$(words $(1)) checks, $$failed failed"; test $$failed -eq 0
endef

checks: checks-lane checks-top

checks-lane:
	@$(call checks_all,$(CHECKS_LANE_TARGETS))

checks-top:
	@$(call checks_all,$(CHECKS_TOP_TARGETS))

# check-power-bad reuses the workload of check-power-lane, and check-power-rows-bad the runs of check-power-top
checks-bad:
	@$(call checks_all,$(CHECKS_BAD_TARGETS))

# the checks read what the flow has built and never rebuild it, so a missing input fails the check
checks_need = for file in $(1); do test -f $$file || { echo "checks: $$file is missing"; exit 1; }; done

$(CHECKS_CELLS): scripts/checks/cell_models.py
	@python3 $< --out $@

# scan shift through every chain: $(1) name, $(2) netlist files, $(3) top, $(4) chain reports, $(5) clock ports
define check_scan
mkdir -p $(CHECKS_DIR)/scan/$(1) && \
python3 scripts/checks/scan_shift.py bench --netlist $(firstword $(2)) --top $(3) \
  $(foreach report,$(4),--chains $(report)) $(foreach clock,$(5),--clock $(clock)) \
  --out $(CHECKS_DIR)/scan/$(1)/scan_shift_tb.sv && \
{ $(call run_check_sim,scan_shift_tb,$(CHECKS_CELLS) $(2) $(CHECKS_DIR)/scan/$(1)/scan_shift_tb.sv,$(CHECKS_DIR)/scan/$(1)/shift.log); } && \
python3 scripts/checks/scan_shift.py judge --log $(CHECKS_DIR)/scan/$(1)/shift.log --name $(1) \
  > $(CHECKS_DIR)/scan/$(1)/result.txt; \
status=$$?; tail -n 1 $(CHECKS_DIR)/scan/$(1)/result.txt; test $$status -eq 0
endef

check-scan-lane: $(CHECKS_CELLS)
	@$(call checks_need,$(CHECKS_LANE)/final.v $(CHECKS_LANE)/reports/scan_chains.rpt)
	@$(call check_scan,bsf_lane,$(CHECKS_LANE)/final.v,bsf_lane,$(CHECKS_LANE)/reports/scan_chains.rpt,clk_core clk_tx)

# the lanes' chains stand on scan_in 0 to 63, eight to a lane, and the top's own on 64 to 71
check-scan-top: $(CHECKS_CELLS)
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v $(CHECKS_LANE)/reports/scan_chains.rpt $(CHECKS_TOP)/reports/scan_chains.rpt)
	@$(call check_scan,bsf_top,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v $(CHECKS_SRAM_MODELS),bsf_top,\
	  $(CHECKS_LANE)/reports/scan_chains.rpt@$(CHECKS_LANE_PORTS) $(CHECKS_TOP)/reports/scan_chains.rpt@64,clk_scan)

# a lane whose chain 3 skips 199 flops must fail
check-scan-bad: $(CHECKS_CELLS)
	@$(call checks_need,$(CHECKS_LANE)/final.odb $(CHECKS_LANE)/scan_chains.txt $(CHECKS_LANE)/reports/scan_chains.rpt)
	@mkdir -p $(CHECKS_DIR)/bad/scan
	@FLOW_EDIT=$(CHECKS_BAD_CASES)/scan_shortcut.tcl \
	  $(call run_layout,bsf_lane,flow/lib/edit.tcl,$(CHECKS_LANE)/final.odb,$(CHECKS_DIR)/bad/scan/final.odb,$(bsf_lane_SDC),$(CHECKS_DIR)/bad/scan/edit.log)
	@if $(call check_scan,bsf_lane_bad,$(CHECKS_DIR)/bad/scan/final.v,bsf_lane,$(CHECKS_LANE)/reports/scan_chains.rpt,clk_core clk_tx); then \
	  echo "the scan check passed a broken chain"; exit 1; \
	fi
	@grep -q '^chain   3 .* wrong  *[1-9]' $(CHECKS_DIR)/scan/bsf_lane_bad/result.txt || { echo "the scan check missed chain 3"; exit 1; }
	@echo "the scan check fails the lane whose chain 3 is cut short"

# timing sessions on the finished levels, one a mode and corner: $(1) name, $(2) top, $(3) top netlist,
# $(4) other netlists, $(5) parasitics, $(6) macro views, $(7) func and shift constraints, $(8) folder,
# $(9) port references of each mode and corner, if any
define timing_sessions
mkdir -p $(8) && rm -f $(8)/*.txt && \
for mode_sdc in $(7); do \
  mode=$${mode_sdc%%=*}; sdc=$${mode_sdc#*=}; \
  for corner in SS TT FF; do \
    CHECK_TOP=$(2) CHECK_NETLISTS="$(4)" CHECK_SPEFS="$(5)" CHECK_LIBS="$(6)" CHECK_MODE=$$mode CHECK_REFERENCES=$(9) \
      $(call run_layout_corner,$(1),scripts/checks/timing.tcl,$(3),$(8)/$${mode}_$$corner.txt,$$sdc,$(8)/$${mode}_$$corner.log,$$corner); \
  done; \
done
endef

CHECKS_SRAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib)
CHECKS_LANE_VIEWS := $(foreach corner,SS TT FF,$(CHECKS_LANE)/views/bsf_lane_$(corner).lib)
CHECKS_TOP_SPEF ?= $(CHECKS_TOP)/final_CORNER.spef
CHECKS_TOP_SPEFS := $(CHECKS_TOP_SPEF) $(foreach lane,$(CHECKS_LANES),u_lane$(lane)=$(CHECKS_LANE)/final_CORNER.spef)

# the lane's own exceptions on every lane instance of the flat design, written from the lane's constraints:
# $(1) lane constraints, $(2) lane clock=top clock, $(3) file
define lane_exceptions
python3 scripts/checks/lane_exceptions.py --sdc $(1) --instance 'u_lane{lane}' --lanes $(CHECKS_LANES) \
  $(foreach clock,$(2),--clock '$(clock)') --out $(3)
endef

CHECKS_FLAT_DIR := $(CHECKS_DIR)/timing/bsf_top
CHECKS_FLAT_FUNC_SDC := $(CHECKS_TOP_SDC),$(CHECKS_FLAT_DIR)/lane_func.sdc
CHECKS_FLAT_SHIFT_SDC := $(bsf_top_SDC_SHIFT),$(CHECKS_FLAT_DIR)/lane_shift.sdc
CHECKS_REFERENCES := $(CHECKS_DIR)/timing/references

# the register each port budget of the top counts from, as the top's constraints resolve it in the top's own
# session with the lane as its timing views, one a mode and corner
define reference_sessions
mkdir -p $(CHECKS_REFERENCES) && rm -f $(CHECKS_REFERENCES)/*.txt && \
for mode_sdc in func=$(CHECKS_TOP_SDC) shift=$(bsf_top_SDC_SHIFT); do \
  mode=$${mode_sdc%%=*}; sdc=$${mode_sdc#*=}; \
  for corner in SS TT FF; do \
    CHECK_TOP=bsf_top CHECK_NETLISTS= CHECK_SPEFS="$(CHECKS_TOP_SPEF)" \
      CHECK_LIBS="$(CHECKS_SRAM_LIBS) $(CHECKS_LANE)/views/bsf_lane_CORNER.lib" \
      $(call run_layout_corner,bsf_top,scripts/checks/reference.tcl,$(CHECKS_TOP_NETLIST),$(CHECKS_REFERENCES)/$${mode}_$$corner.txt,$$sdc,$(CHECKS_REFERENCES)/$${mode}_$$corner.log,$$corner); \
  done; \
done
endef

.PHONY: check-timing-lane check-timing-top check-flat-lane check-flat-top check-flat-bad \
  check-clocks-lane check-clocks-top check-clocks-bad check-exceptions-bad

check-timing-lane:
	@$(call checks_need,$(CHECKS_LANE)/final.v $(foreach corner,SS TT FF,$(CHECKS_LANE)/final_$(corner).spef))
	@$(call timing_sessions,bsf_lane,bsf_lane,$(CHECKS_LANE)/final.v,,$(CHECKS_LANE)/final_CORNER.spef,,\
	  func=$(bsf_lane_SDC) shift=$(bsf_lane_SDC_SHIFT),$(CHECKS_DIR)/timing/bsf_lane)

# the whole block flat: both netlists, each lane's parasitics under its instance
check-timing-top:
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v $(CHECKS_LANE_VIEWS) \
	  $(foreach corner,SS TT FF,$(CHECKS_LANE)/final_$(corner).spef $(subst CORNER,$(corner),$(CHECKS_TOP_SPEF))))
	@mkdir -p $(CHECKS_FLAT_DIR)
	@$(call lane_exceptions,$(bsf_lane_SDC),clk_core=clk_core clk_tx=clk_tx{lane},$(CHECKS_FLAT_DIR)/lane_func.sdc)
	@$(call lane_exceptions,$(bsf_lane_SDC_SHIFT),clk_scan=clk_scan,$(CHECKS_FLAT_DIR)/lane_shift.sdc)
	@$(call reference_sessions)
	@$(call timing_sessions,bsf_top,bsf_top,$(CHECKS_TOP_NETLIST),$(CHECKS_LANE)/final.v,$(CHECKS_TOP_SPEFS),$(CHECKS_SRAM_LIBS),\
	  func=$(CHECKS_FLAT_FUNC_SDC) shift=$(CHECKS_FLAT_SHIFT_SDC),$(CHECKS_FLAT_DIR),$(CHECKS_REFERENCES)/MODE_CORNER.txt)

check-flat-lane: check-timing-lane
	@python3 scripts/checks/timing_judge.py flat --dir $(CHECKS_DIR)/timing/bsf_lane --name bsf_lane \
	  > $(CHECKS_DIR)/timing/bsf_lane/flat.txt; status=$$?; tail -n 1 $(CHECKS_DIR)/timing/bsf_lane/flat.txt; exit $$status

check-flat-top: check-timing-top
	@python3 scripts/checks/timing_judge.py flat --dir $(CHECKS_DIR)/timing/bsf_top --name bsf_top --references \
	  > $(CHECKS_DIR)/timing/bsf_top/flat.txt; status=$$?; tail -n 1 $(CHECKS_DIR)/timing/bsf_top/flat.txt; exit $$status

check-clocks-lane: check-timing-lane
	@python3 scripts/checks/timing_judge.py clocks --dir $(CHECKS_DIR)/timing/bsf_lane --name bsf_lane \
	  > $(CHECKS_DIR)/timing/bsf_lane/clocks.txt; status=$$?; tail -n 1 $(CHECKS_DIR)/timing/bsf_lane/clocks.txt; exit $$status

check-clocks-top: check-timing-top
	@python3 scripts/checks/timing_judge.py clocks --dir $(CHECKS_DIR)/timing/bsf_top --name bsf_top \
	  > $(CHECKS_DIR)/timing/bsf_top/clocks.txt; status=$$?; tail -n 1 $(CHECKS_DIR)/timing/bsf_top/clocks.txt; exit $$status

# the lane with 500 ps more setup uncertainty on clk_core must fail flat timing
check-flat-bad:
	@$(call checks_need,$(CHECKS_LANE)/final.v $(foreach corner,SS TT FF,$(CHECKS_LANE)/final_$(corner).spef))
	@mkdir -p $(CHECKS_DIR)/bad/flat
	@cat $(bsf_lane_SDC) $(CHECKS_BAD_CASES)/setup_tight.sdc > $(CHECKS_DIR)/bad/flat/func.sdc
	@$(call timing_sessions,bsf_lane,bsf_lane,$(CHECKS_LANE)/final.v,,$(CHECKS_LANE)/final_CORNER.spef,,\
	  func=$(CHECKS_DIR)/bad/flat/func.sdc,$(CHECKS_DIR)/bad/flat)
	@if python3 scripts/checks/timing_judge.py flat --dir $(CHECKS_DIR)/bad/flat --name bsf_lane_bad --modes func \
	    > $(CHECKS_DIR)/bad/flat/flat.txt; then \
	  echo "flat timing passed a lane that misses setup"; exit 1; \
	fi
	@tail -n 1 $(CHECKS_DIR)/bad/flat/flat.txt
	@grep -q 'FAIL.*setup -' $(CHECKS_DIR)/bad/flat/flat.txt || { echo "flat timing missed the setup fault"; exit 1; }
	@echo "flat timing fails the lane that misses setup"

# the lane's exceptions must not reach the flat design without the clock groups that the generator has no rule for
check-exceptions-bad:
	@mkdir -p $(CHECKS_DIR)/bad/exceptions
	@cat $(bsf_lane_SDC) $(CHECKS_BAD_CASES)/lane_clock_groups.sdc > $(CHECKS_DIR)/bad/exceptions/func.sdc
	@rm -f $(CHECKS_DIR)/bad/exceptions/lane_func.sdc
	@if $(call lane_exceptions,$(CHECKS_DIR)/bad/exceptions/func.sdc,clk_core=clk_core clk_tx=clk_tx{lane},\
	    $(CHECKS_DIR)/bad/exceptions/lane_func.sdc) 2> $(CHECKS_DIR)/bad/exceptions/lane_func.log; then \
	  echo "the lane's exceptions were written without their clock groups"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/bad/exceptions/lane_func.log
	@grep -q 'no rule translates: set_clock_groups' $(CHECKS_DIR)/bad/exceptions/lane_func.log && \
	  test ! -e $(CHECKS_DIR)/bad/exceptions/lane_func.sdc || { echo "the generator missed the clock groups"; exit 1; }
	@echo "the lane's exceptions are refused with a constraint that has no rule"

# a clk_core that reaches the lane 500 ps late must fail the insertion target
check-clocks-bad:
	@$(call checks_need,$(CHECKS_LANE)/final.v $(foreach corner,SS TT FF,$(CHECKS_LANE)/final_$(corner).spef))
	@mkdir -p $(CHECKS_DIR)/bad/clocks
	@cat $(bsf_lane_SDC) $(CHECKS_BAD_CASES)/clock_late.sdc > $(CHECKS_DIR)/bad/clocks/func.sdc
	@$(call timing_sessions,bsf_lane,bsf_lane,$(CHECKS_LANE)/final.v,,$(CHECKS_LANE)/final_CORNER.spef,,\
	  func=$(CHECKS_DIR)/bad/clocks/func.sdc,$(CHECKS_DIR)/bad/clocks)
	@if python3 scripts/checks/timing_judge.py clocks --dir $(CHECKS_DIR)/bad/clocks --name bsf_lane_bad \
	    > $(CHECKS_DIR)/bad/clocks/clocks.txt; then \
	  echo "the clock check passed a late clk_core"; exit 1; \
	fi
	@tail -n 1 $(CHECKS_DIR)/bad/clocks/clocks.txt
	@grep -q 'FAIL.*clk_core insertion' $(CHECKS_DIR)/bad/clocks/clocks.txt || { echo "the clock check missed the late clk_core"; exit 1; }
	@echo "the clock check fails the late clk_core"

# the hold false path to the scan flops' D pins in the shift mode: $(1) name, $(2) top, $(3) netlist,
# $(4) other netlists, $(5) macro views, $(6) shift constraints
define check_capture
mkdir -p $(CHECKS_DIR)/capture && rm -f $(CHECKS_DIR)/capture/$(1).txt && \
CHECK_TOP=$(2) CHECK_NETLISTS="$(4)" CHECK_SPEFS= CHECK_LIBS="$(5)" CHECK_NAME=$(1) FLOW_CORNER=SS \
  $(call try_layout,$(2),scripts/checks/shift_capture.tcl,$(3),$(CHECKS_DIR)/capture/$(1).txt,$(6),$(CHECKS_DIR)/capture/$(1).log); \
status=$$?; \
if test -f $(CHECKS_DIR)/capture/$(1).txt; then tail -n 1 $(CHECKS_DIR)/capture/$(1).txt; else tail -n 5 $(CHECKS_DIR)/capture/$(1).log; fi; \
test $$status -eq 0
endef

.PHONY: check-capture-lane check-capture-top check-capture-bad

check-capture-lane:
	@$(call checks_need,$(CHECKS_LANE)/final.v)
	@$(call check_capture,bsf_lane,bsf_lane,$(CHECKS_LANE)/final.v,,,$(bsf_lane_SDC_SHIFT))

# flat, with the lane's own rule on each instance as the flat shift sessions apply it
CHECKS_CAPTURE_TOP_SDC := $(bsf_top_SDC_SHIFT),$(CHECKS_DIR)/capture/lane_shift.sdc

check-capture-top:
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v)
	@mkdir -p $(CHECKS_DIR)/capture
	@$(call lane_exceptions,$(bsf_lane_SDC_SHIFT),clk_scan=clk_scan,$(CHECKS_DIR)/capture/lane_shift.sdc)
	@$(call check_capture,bsf_top,bsf_top,$(CHECKS_TOP_NETLIST),$(CHECKS_LANE)/final.v,$(CHECKS_SRAM_LIBS),$(CHECKS_CAPTURE_TOP_SDC))

# a lane whose first scan flop by name takes SE from a tie-low cell must fail at that flop alone
check-capture-bad:
	@$(call checks_need,$(CHECKS_LANE)/final.odb)
	@mkdir -p $(CHECKS_DIR)/bad/capture
	@FLOW_EDIT=$(CHECKS_BAD_CASES)/scan_enable_low.tcl \
	  $(call run_layout,bsf_lane,flow/lib/edit.tcl,$(CHECKS_LANE)/final.odb,$(CHECKS_DIR)/bad/capture/final.odb,$(bsf_lane_SDC),$(CHECKS_DIR)/bad/capture/edit.log)
	@if $(call check_capture,bsf_lane_bad,bsf_lane,$(CHECKS_DIR)/bad/capture/final.v,,,$(bsf_lane_SDC_SHIFT)); then \
	  echo "the shift capture proof passed a flop whose SE is held low"; exit 1; \
	fi
	@flop=$$(sed -n 's/^scan enable of \(.*\) tied low$$/\1/p' $(CHECKS_DIR)/bad/capture/edit.log); \
	grep -qF "unproven $$flop/D (" $(CHECKS_DIR)/capture/bsf_lane_bad.txt && \
	grep -q 'FAIL, 1 of [0-9]* pins unproven$$' $(CHECKS_DIR)/capture/bsf_lane_bad.txt || \
	  { echo "the shift capture proof missed the flop whose SE is held low"; exit 1; }
	@echo "the shift capture proof fails the flop whose SE is held low"

# hold-fix share and the hold table; the slack is sign-off's own, read from its report of the same layout
CHECKS_SIGNOFF_LANE ?= $(BUILD)/signoff/bsf_lane_full/report.json
CHECKS_SIGNOFF_TOP ?= $(BUILD)/signoff/bsf_top_full/report.json
CHECKS_CELL_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CHECKS_TOP_LEFS := $(CHECKS_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef) \
  $(CHECKS_LANE)/views/bsf_lane.lef

# $(1) name, $(2) layouts, $(3) LEFs, $(4) limit in percent, $(5) sign-off report
define check_hold
mkdir -p $(CHECKS_DIR)/hold && \
python3 scripts/checks/hold_fix.py --name $(1) --def $(2)/final.def \
  --stage func=$(2)/cts.def --stage shift=$(2)/hold.def --stage func=$(2)/route.def $(6) \
  $(foreach lef,$(3),--lef $(lef)) --limit $(4) --signoff $(5) --table $(CHECKS_DIR)/hold/$(1).rst \
  > $(CHECKS_DIR)/hold/$(1).txt; \
status=$$?; tail -n 1 $(CHECKS_DIR)/hold/$(1).txt; test $$status -eq 0
endef

.PHONY: check-hold-lane check-hold-top check-hold-bad check-slvt-lane check-slvt-top check-slvt-bad

check-hold-lane:
	@$(call checks_need,$(foreach stage,cts hold route final,$(CHECKS_LANE)/$(stage).def))
	@$(call check_hold,bsf_lane,$(CHECKS_LANE),$(CHECKS_CELL_LEFS),8,$(CHECKS_SIGNOFF_LANE))

check-hold-top:
	@$(call checks_need,$(foreach stage,cts hold route eco_hold final,$(CHECKS_TOP)/$(stage).def) $(CHECKS_LANE)/views/bsf_lane.lef)
	@$(call check_hold,bsf_top,$(CHECKS_TOP),$(CHECKS_TOP_LEFS),10,$(CHECKS_SIGNOFF_TOP),--stage shift=$(CHECKS_TOP)/eco_hold.def)

# two hold buffers among four gates must fail the share
check-hold-bad:
	@mkdir -p $(CHECKS_DIR)/bad/hold
	@if python3 scripts/checks/hold_fix.py --name hold_heavy --def $(CHECKS_BAD_CASES)/hold_heavy.def \
	    $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)) --limit 8 > $(CHECKS_DIR)/bad/hold/hold.txt; then \
	  echo "the hold-fix check passed a layout that is one third hold buffers"; exit 1; \
	fi
	@tail -n 1 $(CHECKS_DIR)/bad/hold/hold.txt
	@grep -q 'FAIL.*share over' $(CHECKS_DIR)/bad/hold/hold.txt || { echo "the hold-fix check missed the share"; exit 1; }
	@echo "the hold-fix check fails the layout with too many hold buffers"

# SLVT share of each level's final netlist, and of the block with its eight lanes
check-slvt-lane:
	@$(call checks_need,$(CHECKS_LANE)/final.v)
	@python3 scripts/checks/slvt_share.py --netlist bsf_lane=$(CHECKS_LANE)/final.v --limit 25 | tail -n 1

check-slvt-top:
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v)
	@python3 scripts/checks/slvt_share.py --netlist bsf_top=$(CHECKS_TOP_NETLIST) \
	  --netlist "bsf_lane=$(CHECKS_LANE)/final.v*$(words $(CHECKS_LANES))" --limit 25 | tail -n 1

# a netlist with two SLVT cells in four must fail
check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/bad/slvt
	@if python3 scripts/checks/slvt_share.py --netlist slvt_heavy=$(CHECKS_BAD_CASES)/slvt_heavy.v --limit 25 \
	    > $(CHECKS_DIR)/bad/slvt/slvt.txt; then \
	  echo "the SLVT check passed a netlist that is half SLVT"; exit 1; \
	fi
	@tail -n 1 $(CHECKS_DIR)/bad/slvt/slvt.txt
	@echo "the SLVT check fails the netlist that is half SLVT"

# the 40-cycle bound: its assertions stand in the RTL, stay silent on it and fire on a copy with one more stage,
# in the lane and at the top: $(1) name, $(2) RTL folder
CHECKS_WORKLOAD := +test=workload +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD)

define check_latency
rm -rf $(CHECKS_DIR)/latency/$(1) && mkdir -p $(CHECKS_DIR)/latency/$(1) && \
for stage in lane top; do \
  mkdir -p $(CHECKS_DIR)/latency/$(1)/$$stage && cp -r $(2) $(CHECKS_DIR)/latency/$(1)/$$stage/rtl && \
  patch -s -p1 -d $(CHECKS_DIR)/latency/$(1)/$$stage < $(CHECKS_BAD_CASES)/$${stage}_extra_stage.patch || exit 1; \
  { $(call run_check_sim,bsf_tb,-I$(CHECKS_TB) $(SIM_CELLS) $(patsubst rtl/%,$(CHECKS_DIR)/latency/$(1)/$$stage/rtl/%,$(SIM_RTL)) $(SIM_BENCH),$(CHECKS_DIR)/latency/$(1)/$$stage.log,$(CHECKS_WORKLOAD)); }; \
done && \
{ $(call run_check_sim,bsf_tb,-I$(CHECKS_TB) $(SIM_CELLS) $(patsubst rtl/%,$(2)/%,$(SIM_RTL)) $(SIM_BENCH),$(CHECKS_DIR)/latency/$(1)/rtl.log,$(CHECKS_WORKLOAD)); } && \
python3 scripts/checks/latency_bound.py --rtl $(2) --good $(CHECKS_DIR)/latency/$(1)/rtl.log \
  --bad lane_latency=$(CHECKS_DIR)/latency/$(1)/lane.log:$(CHECKS_DIR)/latency/$(1)/lane/rtl \
  --bad macro_to_column=$(CHECKS_DIR)/latency/$(1)/top.log:$(CHECKS_DIR)/latency/$(1)/top/rtl \
  > $(CHECKS_DIR)/latency/$(1).txt; \
status=$$?; tail -n 1 $(CHECKS_DIR)/latency/$(1).txt; test $$status -eq 0
endef

.PHONY: check-latency check-latency-bad

check-latency:
	@$(call check_latency,rtl,rtl)

# RTL whose lane has lost its latency assertion must fail
check-latency-bad:
	@rm -rf $(CHECKS_DIR)/bad/latency && mkdir -p $(CHECKS_DIR)/bad/latency && cp -r rtl $(CHECKS_DIR)/bad/latency/
	@patch -s -p1 -d $(CHECKS_DIR)/bad/latency < $(CHECKS_BAD_CASES)/lane_no_assertion.patch
	@if $(call check_latency,bad,$(CHECKS_DIR)/bad/latency/rtl); then \
	  echo "the latency check passed RTL without the lane's assertion"; exit 1; \
	fi
	@grep -q 'no assertion lane_latency' $(CHECKS_DIR)/latency/bad.txt || { echo "the latency check missed the lost assertion"; exit 1; }
	@echo "the latency check fails the RTL without the lane's assertion"

# idle against full-load standard-cell power: the testbench's idle and workload runs on the final netlists, each
# dumped over its own window, and a power session at TT for each window
CHECKS_LANE_RTL := $(addprefix rtl/,bsf_dose_path.v bsf_dead_beam.v bsf_corner_turn.v bsf_bitplane.v bsf_tx_fifo.v \
  bsf_tx_link.v bsf_lane.v)
CHECKS_TOP_RTL := $(filter-out $(CHECKS_LANE_RTL),$(SIM_RTL))

# one run: $(1) folder, $(2) run, $(3) RTL of the first run, $(4) design files, $(5) dump define,
# $(6) prefix of the power session's variables (top, netlist, other netlists, parasitics, macro views, scope,
# and whether it reports each cell)
# the netlists start the window a few cycles later than the RTL, so the dump takes a margin around the RTL's
# window and is cut to the window that the netlist run itself prints.
define power_run
mkdir -p $(1) && \
{ $(call run_check_sim,bsf_tb,-I$(CHECKS_TB) $(SIM_CELLS) $(3) $(SIM_BENCH),$(1)/rtl_$(2).log,+test=$(2) +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD)); } && \
python3 scripts/checks/power_ratio.py window --log $(1)/rtl_$(2).log --run $(2) --margin 500 > $(1)/$(2).dump && \
set -- $$(cat $(1)/$(2).dump) && \
{ $(call run_check_sim,bsf_tb power_dump,$(5) -I$(CHECKS_TB) $(CHECKS_CELLS) $(4) $(SIM_BENCH) scripts/checks/power_dump.sv,$(1)/$(2).log,+test=$(2) +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD) +dump_from_ns=$$1 +dump_to_ns=$$2 +dump_file=$(1)/$(2).vcd); } && \
python3 scripts/checks/power_ratio.py window --log $(1)/$(2).log --run $(2) > $(1)/$(2).window && \
set -- $$(cat $(1)/$(2).window) && \
python3 scripts/checks/vcd_window.py --vcd $(1)/$(2).vcd --from-ns $$1 --to-ns $$2 --out $(1)/$(2)_window.vcd && \
rm -f $(1)/$(2).vcd && \
CHECK_TOP=$($(6)_TOP) CHECK_NETLISTS="$($(6)_NETLISTS)" CHECK_SPEFS="$($(6)_SPEFS)" CHECK_LIBS="$($(6)_LIBS)" \
  CHECK_SCOPE=$($(6)_SCOPE) CHECK_VCD=$(1)/$(2)_window.vcd \
  CHECK_INSTANCES=$(if $($(6)_CELLS),$(1)/$(2)_instances.txt) CHECK_CONNECTIONS=$(if $($(6)_CELLS),$(1)/$(2)_connections.txt) \
  $(call run_layout_corner,$($(6)_TOP),scripts/checks/power.tcl,$($(6)_NETLIST),$(1)/$(2).txt,$($(6)_SDC),$(1)/$(2)_power.log,TT) && \
rm -f $(1)/$(2)_window.vcd
endef

# $(1) name, $(2) folder of both runs, $(3) further options of the judge
define power_ratio
python3 scripts/checks/power_ratio.py ratio --name $(1) --idle $(2)/idle.txt --workload $(2)/workload.txt \
  --idle-log $(2)/idle.log --workload-log $(2)/workload.log $(3) > $(2)/ratio.txt; \
status=$$?; grep '^idle power ' $(2)/ratio.txt; test $$status -eq 0
endef

# the lane alone, by lane 0 in the top's RTL with every lane's final netlist
POWER_LANE_TOP := bsf_lane
POWER_LANE_NETLIST := $(CHECKS_LANE)/final.v
POWER_LANE_SPEFS := $(CHECKS_LANE)/final_CORNER.spef
POWER_LANE_SCOPE := bsf_tb/dut/u_lane0
POWER_LANE_SDC := $(bsf_lane_SDC)

# the whole block: both final netlists, macros left out of the sum
POWER_TOP_TOP := bsf_top
POWER_TOP_NETLIST := $(CHECKS_TOP_NETLIST)
POWER_TOP_NETLISTS := $(CHECKS_LANE)/final.v
POWER_TOP_SPEFS := $(CHECKS_TOP_SPEFS)
POWER_TOP_LIBS := $(CHECKS_SRAM_LIBS)
POWER_TOP_SCOPE := bsf_tb/dut
POWER_TOP_SDC := $(CHECKS_TOP_SDC)
POWER_TOP_CELLS := yes

# the top's own logic, every cell outside the lanes less the macros, judged on its own and split by unit:
# $(1) folder of both runs
CHECKS_POWER_TOP := $(CHECKS_DIR)/power/bsf_top
power_units = --connections $(1)/idle_connections.txt --idle-instances $(1)/idle_instances.txt \
  --workload-instances $(1)/workload_instances.txt --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_LANE)/final.v \
  --top bsf_top --breakdown $(1)/breakdown.txt

.PHONY: check-power-lane check-power-top check-power-bad check-power-rows-bad

check-power-lane: $(CHECKS_CELLS)
	@$(call checks_need,$(CHECKS_LANE)/final.v $(CHECKS_LANE)/final_TT.spef)
	@for run in idle workload; do \
	  $(call power_run,$(CHECKS_DIR)/power/bsf_lane,$${run},$(SIM_RTL),$(CHECKS_TOP_RTL) $(CHECKS_LANE)/final.v,-DPOWER_DUMP_LANE,POWER_LANE) \
	  || exit 1; \
	done
	@$(call power_ratio,bsf_lane,$(CHECKS_DIR)/power/bsf_lane)

check-power-top: $(CHECKS_CELLS)
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(subst CORNER,TT,$(CHECKS_TOP_SPEF)) $(CHECKS_LANE)/final.v $(CHECKS_LANE)/final_TT.spef)
	@for run in idle workload; do \
	  $(call power_run,$(CHECKS_POWER_TOP),$${run},$(SIM_RTL),$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v,,POWER_TOP) \
	  || exit 1; \
	done
	@$(call power_ratio,bsf_top,$(CHECKS_POWER_TOP),$(call power_units,$(CHECKS_POWER_TOP)))

# lane 0's clock gate held open must fail, against the workload of check-power-lane
CHECKS_POWER_BAD := $(CHECKS_DIR)/bad/power

check-power-bad: $(CHECKS_CELLS)
	@$(call checks_need,$(CHECKS_LANE)/final.v $(CHECKS_LANE)/final_TT.spef \
	  $(addprefix $(CHECKS_DIR)/power/bsf_lane/,workload.txt workload.log))
	@rm -rf $(CHECKS_POWER_BAD) && mkdir -p $(CHECKS_POWER_BAD) && cp -r rtl $(CHECKS_POWER_BAD)/
	@patch -s -p1 -d $(CHECKS_POWER_BAD) < $(CHECKS_BAD_CASES)/lane_gate_open.patch
	@cp $(addprefix $(CHECKS_DIR)/power/bsf_lane/,workload.txt workload.log) $(CHECKS_POWER_BAD)/
	@$(call power_run,$(CHECKS_POWER_BAD),idle,$(patsubst rtl/%,$(CHECKS_POWER_BAD)/rtl/%,$(SIM_RTL)),\
	  $(patsubst rtl/%,$(CHECKS_POWER_BAD)/rtl/%,$(CHECKS_TOP_RTL)) $(CHECKS_LANE)/final.v,-DPOWER_DUMP_LANE,POWER_LANE)
	@if $(call power_ratio,bsf_lane_bad,$(CHECKS_POWER_BAD)); then \
	  echo "the idle power check passed a lane whose clock gate stays open"; exit 1; \
	fi
	@grep -q 'FAIL.*idle power over' $(CHECKS_POWER_BAD)/ratio.txt || { echo "the idle power check missed the open gate"; exit 1; }
	@echo "the idle power check fails the lane whose clock gate stays open"

# the top's full-load report with its first ingress row lost and its first clock buffer's row cut short must
# fail, against the sessions of check-power-top; the two rows are too small to move the sums past their limit
CHECKS_POWER_ROWS_BAD := $(CHECKS_DIR)/bad/power_rows
CHECKS_POWER_ROWS_FILES := idle.txt workload.txt idle.log workload.log idle_connections.txt idle_instances.txt

check-power-rows-bad:
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE)/final.v \
	  $(addprefix $(CHECKS_POWER_TOP)/,$(CHECKS_POWER_ROWS_FILES) workload_instances.txt))
	@rm -rf $(CHECKS_POWER_ROWS_BAD) && mkdir -p $(CHECKS_POWER_ROWS_BAD)
	@cp $(addprefix $(CHECKS_POWER_TOP)/,$(CHECKS_POWER_ROWS_FILES)) $(CHECKS_POWER_ROWS_BAD)/
	@sed -e '0,/ u_ingress\./{/ u_ingress\./d}' -e '0,/ clkbuf_/{/ clkbuf_/s/ [^ ]*$$//}' \
	  $(CHECKS_POWER_TOP)/workload_instances.txt > $(CHECKS_POWER_ROWS_BAD)/workload_instances.txt
	@if $(call power_ratio,bsf_top_bad,$(CHECKS_POWER_ROWS_BAD),$(call power_units,$(CHECKS_POWER_ROWS_BAD))); then \
	  echo "the idle power check passed a report with rows missing"; exit 1; \
	fi
	@grep -q 'own logic: FAIL.*1 lines of .* not read' $(CHECKS_POWER_ROWS_BAD)/ratio.txt && \
	  grep -q 'own logic: FAIL.*without a row\|own logic: FAIL.*rows in u_lane' $(CHECKS_POWER_ROWS_BAD)/ratio.txt || \
	  { echo "the idle power check missed the lost rows"; exit 1; }
	@echo "the idle power check fails the top's report with rows missing"
