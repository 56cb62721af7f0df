# views of both levels for the chip team
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_BAD := tests/cases/handoff_sdc_bad

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_pairs = $(HANDOFF)/$(1)/$(1).gds=$(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).v=$(BUILD)/$(1)/final.v \
  $(HANDOFF)/$(1)/$(1).lef=$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/views/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef=$(BUILD)/$(1)/final_$(corner).spef)
handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check/$(1)_$(mode)_$(corner).rpt))

.PHONY: views views-lane views-top views-check views-check-bad

views: views-lane views-top
views-lane: $(HANDOFF)/bsf_lane/MANIFEST.txt
views-top: $(HANDOFF)/bsf_top/MANIFEST.txt
views-check: $(call handoff_checks,bsf_lane) $(call handoff_checks,bsf_top)

# Liberty of a level's cells and macros at one corner, the lane's as handed off: $(1) block, $(2) corner
handoff_libs = $(subst build/bsf_lane/views/,$(HANDOFF)/bsf_lane/,$(shell printf '%s\n' \
  'source flow/lib/platform.tcl' 'source flow/$(1)/setup.tcl' 'set libs [lib_files $(2) $$vts]' \
  'if {[info exists macro_libs]} { lappend libs {*}[string map {CORNER $(2)} $$macro_libs] }' 'puts $$libs' | tclsh))

bsf_top_HANDOFF_NEEDS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bsf_lane/bsf_lane_$(corner).lib)
bsf_top_HANDOFF_BELOW := $(BUILD)/bsf_lane/final.gds $(BUILD)/bsf_lane/views/bsf_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/bsf_lane/views/bsf_lane_$(corner).lib)

# the finished level, copied under the block's name
define handoff_of
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final_%.spef
	@mkdir -p $$(@D)
	@cp $$< $$@

# each mode's constraints as the timer holds them on the routed level, every figure and name written out
$(HANDOFF)/$(1)/$(1)_func.sdc: $($(1)_SDC)
$(HANDOFF)/$(1)/$(1)_shift.sdc: $($(1)_SDC_SHIFT)
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/final_$(corner).spef) \
  $($(1)_MACROS) flow/lib/handoff_sdc.tcl flow/lib/platform.tcl flow/lib/setup.tcl flow/$(1)/setup.tcl
	@echo "$$* constraints of $(1) for the hand-off"
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@$$(call run_layout,$(1),flow/lib/handoff_sdc.tcl,$(BUILD)/$(1)/final.odb,$$@,$$(filter %.sdc,$$^),$(HANDOFF)/logs/$(1)_$$*.log)

# Written once every file is in place and the constraints have passed. A level can be rebuilt
# while its hand-off is gathered, so every copy is compared with its source again, the views and
# constraints must be newer than the database they were written from, and the lane inside the
# top must be older than the top.
$(HANDOFF)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) $(call handoff_checks,$(1))
	@for pair in $(call handoff_pairs,$(1)); do \
	  cmp -s $$$${pair%%=*} $$$${pair#*=} || { echo "$$$${pair#*=} changed while the hand-off was gathered"; exit 1; }; \
	done
	@for file in $(filter $(BUILD)/$(1)/views/%,$(subst =, ,$(call handoff_pairs,$(1)))) $(filter %.sdc,$(call handoff_files,$(1))); do \
	  test $$$$file -nt $(BUILD)/$(1)/final.odb || { echo "$$$$file is older than $(BUILD)/$(1)/final.odb"; exit 1; }; \
	done
	@for file in $($(1)_HANDOFF_BELOW); do \
	  test $$$$file -ot $(BUILD)/$(1)/final.odb || { echo "$$$$file is newer than the $(1) that holds it"; exit 1; }; \
	done
	@cd $$(@D) && { \
	  printf '%-24s %12s  %s\n' file bytes sha256; \
	  for file in $(notdir $(call handoff_files,$(1))); do \
	    printf '%-24s %12s  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -c1-64); \
	  done; } > MANIFEST.txt.tmp
	@mv $$@.tmp $$@
	@cat $$@
endef
$(eval $(call handoff_of,bsf_lane))
$(eval $(call handoff_of,bsf_top))

# each mode at each corner on the netlist and Liberty alone: $(1) block, $(2) mode
define handoff_check_of
$(HANDOFF)/check/$(1)_$(2)_%.rpt: $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1).v flow/lib/handoff_check.tcl $($(1)_HANDOFF_NEEDS)
	@echo "$(2) constraints of $(1) read alone at $$*"
	@mkdir -p $$(@D)
	@HANDOFF_LIBS="$$(call handoff_libs,$(1),$$*)" \
	  $$(call run_layout_corner,$(1),flow/lib/handoff_check.tcl,$(HANDOFF)/$(1)/$(1).v,$$@,$$<,$$(basename $$@).log,$$*)
endef
$(foreach level,bsf_lane bsf_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_of,$(level),$(mode)))))

# the check must refuse a name the lane lacks, a sign-off procedure and a path under /opt
views-check-bad: $(HANDOFF)/bsf_lane/bsf_lane_func.sdc $(HANDOFF)/bsf_lane/bsf_lane.v
	@mkdir -p $(HANDOFF)/check_bad
	@cat $< $(HANDOFF_BAD)/unresolved.sdc > $(HANDOFF)/check_bad/bsf_lane_func.sdc
	@rm -f $(HANDOFF)/check_bad/check.rpt $(HANDOFF)/check_bad/check.rpt.failed
	@if HANDOFF_LIBS="$(call handoff_libs,bsf_lane,SS)" FLOW_CORNER=SS \
	  $(call try_layout,bsf_lane,flow/lib/handoff_check.tcl,$(HANDOFF)/bsf_lane/bsf_lane.v,$(HANDOFF)/check_bad/check.rpt,$(HANDOFF)/check_bad/bsf_lane_func.sdc,$(HANDOFF)/check_bad/check.log); then \
	  echo "the check passed constraints that do not stand alone"; exit 1; \
	fi
	@for kind in name command path; do \
	  grep -q "^$$kind: " $(HANDOFF)/check_bad/check.rpt.failed || { echo "the check missed the $$kind fault"; exit 1; }; \
	done
	@echo "the check refuses the bad constraints on an unmatched name, an unknown command and a path"
