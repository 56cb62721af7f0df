# own checks of release 1.3, on the spares that the metal change used and on those it left
METAL_CHECKS_DIR := $(BUILD)/metal_checks
METAL_BAD := tests/cases/metal_bad
METAL_BAD_DIR := $(METAL_CHECKS_DIR)/bad
METAL_MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef) \
  $(SPARES_LANE)/views/bsf_lane.lef
METAL_SPARES_LEFS := $(foreach lef,$(SPARES_CELL_LEFS) $(METAL_MACRO_LEFS),--lef $(lef))
METAL_HOLD_LEFS := $(foreach lef,$(CHECKS_CELL_LEFS) $(METAL_MACRO_LEFS),--lef $(lef))

# the spare check with the change's list against release 1.2's reach and share: $(1) name, $(2) DEF, $(3) list,
# $(4) folder
define metal_spares
python3 scripts/spares/spares.py --name $(1) --def $(2) $(METAL_SPARES_LEFS) --reach-um $$(cat $(SPARES_TOP)/reach_um.txt) \
  --share-min 1.5 --share-max 3 --used $(3) --list $(4)/$(1).txt > $(4)/$(1).result
endef

.PHONY: check-spares-metal check-spares-metal-bad check-hold-metal-bad
check-spares-metal:
	@$(call checks_need,$(METAL_DIR)/final.def $(METAL_DIR)/reports/used_spares.txt $(SPARES_TOP)/reach_um.txt \
	  $(SPARES_LANE)/views/bsf_lane.lef)
	@mkdir -p $(METAL_CHECKS_DIR)/spares
	@$(call metal_spares,bsf_top,$(METAL_DIR)/final.def,$(METAL_DIR)/reports/used_spares.txt,$(METAL_CHECKS_DIR)/spares); \
	status=$$?; tail -n 1 $(METAL_CHECKS_DIR)/spares/bsf_top.result; test $$status -eq 0

# release 1.2's top with a delay cell and a flip-flop of c12 wired in must pass, and must fail with the flip-flop's
# D left on its tie net and with an unlisted NAND input on the data net
check-spares-metal-bad:
	@$(call checks_need,$(SPARES_TOP)/final.def $(SPARES_TOP)/reach_um.txt $(SPARES_LANE)/views/bsf_lane.lef)
	@mkdir -p $(METAL_BAD_DIR)/spares
	@python3 $(METAL_BAD)/wire.py $(SPARES_TOP)/final.def $(METAL_BAD_DIR)/spares $(METAL_SPARES_LEFS) \
	  --case good --case tied --case stray | tee $(METAL_BAD_DIR)/spares/wire.txt
	@$(call metal_spares,good,$(METAL_BAD_DIR)/spares/good.def,$(METAL_BAD_DIR)/spares/used_spares.txt,$(METAL_BAD_DIR)/spares) \
	  || { grep '^FAIL' $(METAL_BAD_DIR)/spares/good.result; echo "the spare check failed the good metal change"; exit 1; }
	@tail -n 1 $(METAL_BAD_DIR)/spares/good.result
	@test $$(grep -c ' used$$' $(METAL_BAD_DIR)/spares/good.txt) -eq 2 || { echo "the spare list does not mark the two used spares"; exit 1; }
	@if $(call metal_spares,tied,$(METAL_BAD_DIR)/spares/tied.def,$(METAL_BAD_DIR)/spares/used_spares.txt,$(METAL_BAD_DIR)/spares); then \
	  echo "the spare check passed a used spare left on its tie net"; exit 1; \
	fi
	@grep '^FAIL' $(METAL_BAD_DIR)/spares/tied.result
	@grep -q '^FAIL used: spare_c12_flop0/D is on spare_c12_tie[0-9]*_net, listed on ' $(METAL_BAD_DIR)/spares/tied.result \
	  && ! grep '^FAIL' $(METAL_BAD_DIR)/spares/tied.result | grep -qv 'spare_c12_flop0/D ' \
	  || { echo "the spare check missed the used spare left tied, or failed for another reason"; exit 1; }
	@if $(call metal_spares,stray,$(METAL_BAD_DIR)/spares/stray.def,$(METAL_BAD_DIR)/spares/used_spares.txt,$(METAL_BAD_DIR)/spares); then \
	  echo "the spare check passed an unlisted spare wired into the function"; exit 1; \
	fi
	@grep '^FAIL' $(METAL_BAD_DIR)/spares/stray.result
	@grep -q '^FAIL tie: spare_c12_nand0/A on net .* is driven by 0 tie cells of c12$$' $(METAL_BAD_DIR)/spares/stray.result \
	  && ! grep '^FAIL' $(METAL_BAD_DIR)/spares/stray.result | grep -qv 'spare_c12_nand0/A ' \
	  || { echo "the spare check missed the unlisted spare, or failed for another reason"; exit 1; }
	@echo "the spare check passes the good metal change and fails the used spare left tied and the unlisted spare wired"

# A spare delay cell spliced before a register's D must count as one more hold-fix cell, and a hold cell renamed
# like a spare must still count. The copies have no sign-off report, so each run fails on the slack alone.
check-hold-metal-bad:
	@$(call checks_need,$(SPARES_TOP)/final.def $(SPARES_LANE)/views/bsf_lane.lef)
	@mkdir -p $(METAL_BAD_DIR)/hold
	@python3 $(METAL_BAD)/wire.py $(SPARES_TOP)/final.def $(METAL_BAD_DIR)/hold $(METAL_SPARES_LEFS) \
	  --case spliced --case renamed | tee $(METAL_BAD_DIR)/hold/wire.txt
	@ln -sf $(abspath $(SPARES_TOP)/final.def) $(METAL_BAD_DIR)/hold/release.def
	@for case in release spliced renamed; do \
	  rm -f $(METAL_BAD_DIR)/hold/$$case.cells; \
	  python3 scripts/checks/hold_fix.py --name $$case --def $(METAL_BAD_DIR)/hold/$$case.def --spare-prefix spare_ \
	    $(METAL_HOLD_LEFS) --limit 10 --cells $(METAL_BAD_DIR)/hold/$$case.cells > $(METAL_BAD_DIR)/hold/$$case.txt; \
	  tail -n 1 $(METAL_BAD_DIR)/hold/$$case.txt; \
	  grep -q "^hold fix $$case: FAIL, .*; hold slack not read (no sign-off report named)$$" $(METAL_BAD_DIR)/hold/$$case.txt \
	    && test -f $(METAL_BAD_DIR)/hold/$$case.cells || { echo "the hold-fix check did not run through on $$case"; exit 1; }; \
	done
	@cd $(METAL_BAD_DIR)/hold && diff release.cells spliced.cells | grep '^[<>]' > spliced.diff; \
	cat spliced.diff; \
	test $$(wc -l < spliced.diff) -eq 1 && grep -q '^> spare_c12_delay0 HB2xp67_ASAP7_75t_R ' spliced.diff \
	  || { echo "the hold-fix check did not count the spliced spare delay cell"; exit 1; }
	@cd $(METAL_BAD_DIR)/hold && diff release.cells renamed.cells | grep '^[<>]' > renamed.diff; \
	cat renamed.diff; \
	test $$(wc -l < renamed.diff) -eq 2 && grep -q '^< hold[0-9]* HB' renamed.diff && grep -q '^> spare_c12_delay9 HB' renamed.diff \
	  || { echo "the hold-fix check did not count the hold cell renamed like a spare"; exit 1; }
	@echo "the hold-fix check counts the spliced spare delay cell and the renamed hold cell"
