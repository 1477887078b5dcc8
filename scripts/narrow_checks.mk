# ----------------------------------------------------------------------
# narrow_checks.mk    Failing cases of the narrow macro rules
# ----------------------------------------------------------------------

.PHONY: check-narrow-bad

# Copies of the narrow placed layout with one coupler slice 74 sites
# (4 um) east, off its VSS strap, one slice in R0 where MX is expected,
# and one slice taken out, which leaves 14 macros. The floorplan check
# must fail on each by the rule broken. The copy read and written with
# no fault must show none of these faults, so that they are the cases'
# own and not the layout's, and it must pass the check.
NARROW_BAD         = $(ROOT)/tests/cases/narrow_bad
NARROW_BAD_WORK    = $(BUILD)/narrow_bad
NARROW_BAD_LAYOUT ?= $(ROOT)/build/ccal_narrow
NARROW_SETTINGS    = $(ROOT)/flow/outline_narrow.mk
narrow_bad_results = $(NARROW_BAD_LAYOUT)/flow/results/asap7/$(DESIGN)/base

# $(call narrow_copy,FAULT)
narrow_copy = PERTURB_FAULT=$(1) PERTURB_DEF=$(NARROW_BAD_LAYOUT)/placed.def PERTURB_OUT=$(NARROW_BAD_WORK)/$(1).def \
              PERTURB_SRAMS="$(call outline_setting,narrow,export CCAL_SRAM_MACROS)" \
              openroad -no_init -no_splash -exit $(NARROW_BAD)/perturb.tcl > $(NARROW_BAD_WORK)/$(1)_copy.log 2>&1 \
              || { tail -5 $(NARROW_BAD_WORK)/$(1)_copy.log; exit 1; }

# $(call narrow_check,FAULT)
narrow_check = CHECK_DEF=$(NARROW_BAD_WORK)/$(1).def CHECK_SLICES=$(narrow_bad_results)/slices.txt \
               $(call check_spares,$(narrow_bad_results)/spares.txt) \
               CHECK_OUTLINE=$(NARROW_SETTINGS) CHECK_CONFIG=$(FLOW_CONFIG) \
               openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl > $(NARROW_BAD_WORK)/$(1).log 2>&1

check-narrow-bad: $(NARROW_BAD_LAYOUT)/placed.def
	rm -rf $(NARROW_BAD_WORK) && mkdir -p $(NARROW_BAD_WORK)
	for fault in none shifted turned removed; do $(call narrow_copy,$${fault}); done
	$(call narrow_check,none)
	for fault in shifted turned removed; do ! { $(call narrow_check,$${fault}); } || exit 1; done
	for fault in none shifted turned removed; do \
	    echo "$$fault:"; grep -E '^(FAIL|check_floorplan:)|SRAM macros' $(NARROW_BAD_WORK)/$$fault.log; \
	done
	test $$(grep -c '^\(ok  \|FAIL\)  u_[a-z0-9]*[./]u_macro' $(NARROW_BAD_WORK)/none.log) -eq 15
	! grep -E '^FAIL  (expected [0-9]+ SRAM|u_cpl[01](\.|/| ))' $(NARROW_BAD_WORK)/none.log
	grep -q '^FAIL  u_cpl0[./]u_macro_1 crossed by no M9 VSS strap$$' $(NARROW_BAD_WORK)/shifted.log
	grep -q '^FAIL  u_cpl1[./]u_macro_2 is R0, not MX$$' $(NARROW_BAD_WORK)/turned.log
	grep -q '^FAIL  expected 15 SRAM macros, found 14$$' $(NARROW_BAD_WORK)/removed.log
	grep -q '^FAIL  u_cpl1 holds slices 0 1 2, not one for each lane of 0 1 2 3$$' $(NARROW_BAD_WORK)/removed.log
	grep -q '^FAIL  u_cpl0[./]u_macro_3 faces no slice 3 of the other coupler store$$' $(NARROW_BAD_WORK)/removed.log
	grep -q '^ok    14 SRAM macros judged' $(NARROW_BAD_WORK)/removed.log
	for fault in shifted turned removed; do grep -q '^check_floorplan: [0-9]* faults' $(NARROW_BAD_WORK)/$$fault.log || exit 1; done
