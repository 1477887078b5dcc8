# ----------------------------------------------------------------------
# bench.mk    Bench copy, design files, bench and mutant runs
# ----------------------------------------------------------------------

.PHONY: bench-src design-files bench bench-netlist mutants-change model-tests

# ======================================================================
# Bench copy
# ======================================================================

# tb/ccal_tb.sv is the locked bench of release 1.1. The bench of the
# release is that file with the cases of error_clear and irq_clear_only
# and then the reset and sts_busy rules of the interface applied, in a
# copy that every outline shares. The copy is made in a scratch folder
# and synchronized by content, so that an unchanged file keeps its date.
BENCH_SRC      = $(ROOT)/build/bench
BENCH_SRC_PATH = $(patsubst $(ROOT)/%,%,$(BENCH_SRC))
BENCH_PATCHES  = $(ROOT)/eco/clear_bench.patch $(ROOT)/tb/busy_reset.patch
BENCH_TB       = $(BENCH_SRC)/tb/ccal_tb.sv

bench-src:
	stage=$$(mktemp -d) && trap 'rm -rf $$stage' EXIT && \
	mkdir -p $$stage/tb && cp $(ROOT)/tb/ccal_tb.sv $$stage/tb/ && \
	for patch in $(BENCH_PATCHES); do patch -p1 -s -N -d $$stage < $$patch || exit 1; done && \
	! find $$stage -name '*.rej' -o -name '*.orig' | grep . && \
	mkdir -p $(BENCH_SRC) && rsync -r --checksum --delete $$stage/ $(BENCH_SRC)/

# ======================================================================
# Sign-off design files
# ======================================================================

# design.json and design_grade2.json name the tree's RTL and the locked
# bench; the outline's design files name its RTL copy, if it has one,
# the bench copy and its macros.
OUTLINE_DESIGN_FOLDER = $(ROOT)/build/$(OUTLINE_BUILD)

design-files: bench-src $(OUTLINE_SOURCES)
	cd $(ROOT) && for design in $(OUTLINE_DESIGNS); do \
	    python3 scripts/design_file.py $$design.json $(OUTLINE_DESIGN_FOLDER)/$$design.json \
	        --move tb/=$(BENCH_SRC_PATH)/tb/ $(if $(OUTLINE_SRC),--move rtl/=$(OUTLINE_SRC)/rtl/) \
	        --macros $(CCAL_SRAM_MACROS) || exit 1; \
	done

# ======================================================================
# Bench runs
# ======================================================================

# $(call bench_runs,BENCH,SOURCES,FOLDER,VERDICT,RUNS) plays each run with
# FOLDER/cells.v and the SRAM models, and each run's last line must be
# VERDICT. SOURCES is expanded by the shell.
bench_runs = cd $(ROOT) && status=0; for run in $(5); do \
                 start=$$(date +%s); \
                 $(call simulate,ccal_tb,$(3)/$$run.log,$(1) $(3)/cells.v $(2) $(ROOT)/rtl/models/*.v +test=$$run); \
                 printf '%-16s %-12s %5d s\n' $$run "$$(tail -n 1 $(3)/$$run.log)" $$(( $$(date +%s) - start )); \
                 tail -n 1 $(3)/$$run.log | grep -qx '$(4)' || status=1; \
             done; exit $$status

# $(call bench_cells,FOLDER,SOURCES)
bench_cells = mkdir -p $(1) && $(CELL_MODELS) $(1)/cells.v --liberty $(SYNTH_LIBS) --sources $(2) > /dev/null

# Every case of design.json once, and the solve pace of the workload run
# where BENCH_RUNS holds it
BENCH_RUNS         = $(shell python3 -c 'import json; print(" ".join(dict.fromkeys(arg.split()[0].split("=")[1] \
                     for arg in json.load(open("$(ROOT)/design.json"))["bench"]["plusargs"])))')
BENCH_SOLVE_CYCLES = 434
BENCH_DIR          = $(BUILD)/bench

# $(call outline_bench,SOURCES,FOLDER)
outline_bench = cd $(ROOT) && $(call bench_cells,$(2),$(1)) && \
                ( $(call bench_runs,$(BENCH_TB),$(1),$(2),BENCH PASS,$(BENCH_RUNS)) ) \
                $(if $(filter workload,$(BENCH_RUNS)),&& grep -x 'FIGURE solve_cycles $(BENCH_SOLVE_CYCLES)' $(2)/workload.log)

bench: bench-src $(OUTLINE_SOURCES)
	$(call outline_bench,$(RTL_FILES),$(BENCH_DIR))

# Gate-level runs, by default on the outline's final netlist
BENCH_NETLIST     ?= $(FINAL_RESULTS)/6_final.v
BENCH_NETLIST_DIR ?= $(BUILD)/bench_netlist

bench-netlist: bench-src
	test -f $(BENCH_NETLIST)
	$(call outline_bench,$(BENCH_NETLIST),$(BENCH_NETLIST_DIR))

# ======================================================================
# Mutants of the function changes
# ======================================================================

# Each mutant goes onto a copy of the outline's RTL, every run listed
# with it must fail, and a mutant that does not apply fails the target.
CHANGE_MUTANTS = clear_01_flag0_clear_wins clear_02_flag1_masked_kept clear_03_only_keeps_irq \
                 clear_04_only_gates_rise clear_05_clear_drops_irq clear_06_clear_early \
                 clear_07_clear_late clear_08_only_no_reset clear_09_clear_held \
                 busy_01_header_not_counted reset_01_ready_not_held reset_02_tvalid_not_held

clear_01_flag0_clear_wins_runs  = mask_ingest
clear_02_flag1_masked_kept_runs = mask_ingest
clear_03_only_keeps_irq_runs    = mask_ingest mask_result numerics
clear_04_only_gates_rise_runs   = mask_ingest mask_result
clear_05_clear_drops_irq_runs   = mask_result numerics
clear_06_clear_early_runs       = mask_ingest mask_result numerics
clear_07_clear_late_runs        = mask_ingest mask_result numerics
clear_08_only_no_reset_runs     = reset_solve
clear_09_clear_held_runs        = mask_result numerics
busy_01_header_not_counted_runs = backpressure
reset_01_ready_not_held_runs    = reset_packet
reset_02_tvalid_not_held_runs   = reset_solve

MUTANTS_CHANGE_DIR = $(BUILD)/mutants_change
RTL_ROOT           = $(if $(OUTLINE_SRC),$(ROOT)/$(OUTLINE_SRC),$(ROOT))
change_mutant      = $(MUTANTS_CHANGE_DIR)/$(1)

# $(call reset_mutant,MUTANT,PATTERN): the reset simulation on a copy
# with the mutant must fail and print PATTERN.
reset_mutant = rm -rf $(call change_mutant,$(1)) && mkdir -p $(call change_mutant,$(1))/src/tests && \
               cp -r $(RTL_ROOT)/rtl $(call change_mutant,$(1))/src/ && \
               cp -r $(ROOT)/tests/reset $(call change_mutant,$(1))/src/tests/ && \
               patch -p1 -s -d $(call change_mutant,$(1))/src < $(ROOT)/tests/mutants/$(1).patch && \
               ! $(MAKE) --no-print-directory reset-sim BUILD=$(call change_mutant,$(1)) RESET_SRC=$(call change_mutant,$(1))/src \
                   > $(call change_mutant,$(1))/reset.log 2>&1 && \
               grep -E 'RESET FAIL|$(2)' $(call change_mutant,$(1))/reset.log && \
               grep -q '$(2)' $(call change_mutant,$(1))/reset.log

mutants-change: bench-src $(OUTLINE_SOURCES)
	rm -rf $(MUTANTS_CHANGE_DIR)
	cd $(ROOT) && $(call bench_cells,$(MUTANTS_CHANGE_DIR),$(RTL_FILES))
	cd $(ROOT) && status=0; $(foreach mutant,$(CHANGE_MUTANTS), \
	    echo "mutant $(mutant)"; \
	    mkdir -p $(call change_mutant,$(mutant))/src && \
	    cp -r $(RTL_ROOT)/rtl $(call change_mutant,$(mutant))/src/ && \
	    cp $(MUTANTS_CHANGE_DIR)/cells.v $(call change_mutant,$(mutant))/cells.v && \
	    sed -e 's://.*::' -e '/^ *$$/d' -e 's:^.*rtl/:$(call change_mutant,$(mutant))/src/rtl/:' $(RTL_LIST) \
	        > $(call change_mutant,$(mutant))/src/files.f; \
	    if patch -p1 -s -d $(call change_mutant,$(mutant))/src < $(ROOT)/tests/mutants/$(mutant).patch; then \
	        ( $(call bench_runs,$(BENCH_TB),$$(cat $(call change_mutant,$(mutant))/src/files.f),$(call change_mutant,$(mutant)),BENCH FAIL,$($(mutant)_runs)) ) \
	            || status=1; \
	    else \
	        echo "mutant $(mutant) does not apply to the RTL"; status=1; \
	    fi;) \
	exit $$status
	$(call reset_mutant,reset_03_no_late_stage,releases not at the edges)

# ======================================================================
# Model
# ======================================================================

model-tests:
	cd $(ROOT) && /usr/bin/python3 -m pytest -q tests/test_model.py
