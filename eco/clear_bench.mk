# ----------------------------------------------------------------------
# clear_bench.mk    Bench mutants, netlist runs and 1.5 runs
# ----------------------------------------------------------------------

.PHONY: metal-mutants-clear metal-bench-netlist metal-bench-1-5

# $(call bench_runs,BENCH,SOURCES,FOLDER,VERDICT[,RUNS]) plays each run,
# by default every run of METAL_RUNS, with FOLDER/cells.v and the SRAM
# models, and each run's last line must be VERDICT. SOURCES is expanded
# by the shell.
bench_runs = cd $(ROOT) && status=0; for run in $(or $(5),$(METAL_RUNS)); do \
                 start=$$(date +%s); \
                 $(call simulate,ccal_tb,$(3)/$$run.log,$(1) $(3)/cells.v $(2) $(ROOT)/rtl/models/*.v +test=$$run); \
                 printf '%-16s %-12s %5d s\n' $$run "$$(tail -n 1 $(3)/$$run.log)" $$(( $$(date +%s) - start )); \
                 tail -n 1 $(3)/$$run.log | grep -qx '$(4)' || status=1; \
             done; exit $$status

# $(call bench_cells,FOLDER,SOURCES)
bench_cells = mkdir -p $(1) && $(CELL_MODELS) $(1)/cells.v --liberty $(SYNTH_LIBS) --sources $(2) > /dev/null

# A netlist given on the command line replaces the RTL of the copy.
NETLIST_GIVEN = $(filter command line environment,$(origin NETLIST))

# ======================================================================
# Mutants of release 1.6
# ======================================================================

# Each mutant goes onto a copy of the patched RTL, and every run listed
# with it must fail.
CLEAR_MUTANT_DIR = $(METAL_DIR)/mutants
CLEAR_MUTANTS    = clear_01_flag0_clear_wins clear_02_flag1_masked_kept clear_03_only_keeps_irq \
                   clear_04_only_gates_rise clear_05_clear_drops_irq clear_06_clear_early \
                   clear_07_clear_late clear_08_only_no_reset clear_09_clear_held

clear_01_flag0_clear_wins_runs  = mask_ingest
clear_02_flag1_masked_kept_runs = mask_ingest
clear_03_only_keeps_irq_runs    = mask_ingest mask_result numerics
clear_04_only_gates_rise_runs   = mask_ingest mask_result
clear_05_clear_drops_irq_runs   = mask_result numerics
clear_06_clear_early_runs       = mask_ingest mask_result numerics
clear_07_clear_late_runs        = mask_ingest mask_result numerics
clear_08_only_no_reset_runs     = reset_solve
clear_09_clear_held_runs        = mask_result numerics

mutant_sources = $$(cat $(CLEAR_MUTANT_DIR)/$(1)/src/files.f)

metal-mutants-clear: metal-patch
	rm -rf $(CLEAR_MUTANT_DIR)
	$(foreach mutant,$(CLEAR_MUTANTS), \
	    mkdir -p $(CLEAR_MUTANT_DIR)/$(mutant)/src && \
	    cp -r $(METAL_SRC)/rtl $(CLEAR_MUTANT_DIR)/$(mutant)/src/ && \
	    patch -p1 -s -d $(CLEAR_MUTANT_DIR)/$(mutant)/src < $(ROOT)/tests/mutants/$(mutant).patch && \
	    sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(CLEAR_MUTANT_DIR)/$(mutant)/src/:' $(RTL_LIST) \
	        > $(CLEAR_MUTANT_DIR)/$(mutant)/src/files.f &&) true
	$(call bench_cells,$(CLEAR_MUTANT_DIR),$$(cat $(METAL_SRC)/files.f))
	status=0; $(foreach mutant,$(CLEAR_MUTANTS), \
	    echo "mutant $(mutant)"; \
	    cp $(CLEAR_MUTANT_DIR)/cells.v $(CLEAR_MUTANT_DIR)/$(mutant)/cells.v; \
	    ( $(call bench_runs,$(METAL_SRC)/tb/ccal_tb.sv,$(call mutant_sources,$(mutant)),$(CLEAR_MUTANT_DIR)/$(mutant),BENCH FAIL,$($(mutant)_runs)) ) \
	        || status=1;) \
	exit $$status

# ======================================================================
# Gate-level runs
# ======================================================================

# Every run of the change on a netlist in place of the RTL, by default
# the change's final netlist. The kit's cells take models made from
# Liberty, as in the shift test.
BENCH_NETLIST     = $(if $(NETLIST_GIVEN),$(NETLIST),$(METAL_RESULTS)/6_final.v)
BENCH_NETLIST_DIR = $(METAL_DIR)/bench_netlist

metal-bench-netlist: metal-patch
	test -f $(BENCH_NETLIST)
	$(call bench_cells,$(BENCH_NETLIST_DIR),$(BENCH_NETLIST))
	$(call bench_runs,$(METAL_SRC)/tb/ccal_tb.sv,$(BENCH_NETLIST),$(BENCH_NETLIST_DIR),BENCH PASS)

# ======================================================================
# Release 1.5 bench on the change
# ======================================================================

# The bench of the repository, without the change's bench patch, on the
# patched RTL or on NETLIST, so that every case of 1.5 is seen to pass
# on the changed block.
BENCH_1_5_DIR     = $(METAL_DIR)/bench_1_5
BENCH_1_5_SOURCES = $(if $(NETLIST_GIVEN),$(NETLIST),$$(cat $(METAL_SRC)/files.f))

metal-bench-1-5: metal-patch
	$(call bench_cells,$(BENCH_1_5_DIR),$(BENCH_1_5_SOURCES))
	$(call bench_runs,$(ROOT)/tb/ccal_tb.sv,$(BENCH_1_5_SOURCES),$(BENCH_1_5_DIR),BENCH PASS)
