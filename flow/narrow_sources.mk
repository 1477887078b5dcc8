# ----------------------------------------------------------------------
# narrow_sources.mk    Sources, design files and benches of narrow
# ----------------------------------------------------------------------

# The narrow derivative is release 1.6 of the full size with every SRAM
# taken from the 256x32 and 128x64 macros of the kit. Its RTL is a copy
# of rtl/ with the function patches of 1.6 and without spare_used
# entries, so every spare is free, and with the two wrappers of
# rtl/narrow in place of the 256x64 and 256x128 ones.
NARROW_BUILD     = $(ROOT)/build/ccal_narrow
NARROW_SRC       = $(NARROW_BUILD)/src
NARROW_SRC_PATH  = $(patsubst $(ROOT)/%,%,$(NARROW_SRC))
NARROW_PATCHES   = $(ROOT)/eco/clear_rtl.patch $(ROOT)/eco/clear_bench.patch $(ROOT)/eco/clear_model.patch
NARROW_WRAPPERS  = $(ROOT)/rtl/narrow/ccal_sram_256x64.v $(ROOT)/rtl/narrow/ccal_sram_256x128.v
NARROW_MACROS    = fakeram7_256x32 fakeram7_128x64
NARROW_DESIGNS   = design design_grade2

# The list keeps the order of the full size's, whatever RTL_LIST the
# outline gives.
NARROW_RTL_ORDER = $(ROOT)/rtl/files.f

.PHONY: narrow-src narrow-design narrow-bench narrow-bench-netlist narrow-rtl-check narrow-mutants

# ======================================================================
# Sources
# ======================================================================

# The copy is made in a scratch folder and synchronized by content, so
# that a file whose text is unchanged keeps its date.
narrow-src:
	stage=$$(mktemp -d) && trap 'rm -rf $$stage' EXIT && \
	mkdir -p $$stage/tests && \
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $$stage/ && \
	cp -r $(ROOT)/tests/reset $(ROOT)/tests/test_model.py $$stage/tests/ && \
	for patch in $(NARROW_PATCHES); do patch -p1 -s -N -d $$stage < $$patch || exit 1; done && \
	! find $$stage -name '*.rej' -o -name '*.orig' | grep . && \
	rm -r $$stage/rtl/narrow && cp $(NARROW_WRAPPERS) $$stage/rtl/ && \
	sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(NARROW_SRC_PATH)/:' $(NARROW_RTL_ORDER) > $$stage/files.f && \
	mkdir -p $(NARROW_SRC) && rsync -r --checksum --delete $$stage/ $(NARROW_SRC)/

# ======================================================================
# Sign-off design files
# ======================================================================

narrow-design: narrow-src
	cd $(ROOT) && for design in $(NARROW_DESIGNS); do \
	    python3 eco/metal_design.py $$design.json $(NARROW_SRC_PATH) $(NARROW_BUILD)/$$design.json \
	        --macros $(NARROW_MACROS) || exit 1; \
	done

# ======================================================================
# Benches
# ======================================================================

# Every case of design.json once, as for release 1.6, and the solve pace
# of the workload run
NARROW_RUNS         = $(shell python3 -c 'import json; print(" ".join(dict.fromkeys(arg.split()[0].split("=")[1] \
                      for arg in json.load(open("$(ROOT)/design.json"))["bench"]["plusargs"])))')
NARROW_SOLVE_CYCLES = 434
NARROW_BENCH        = $(NARROW_BUILD)/bench

# $(call narrow_bench,SOURCES,FOLDER) plays the runs with the patched
# bench and checks the pace. SOURCES is expanded by the shell.
narrow_bench = cd $(ROOT) && $(call bench_cells,$(2),$(1)) && \
               ( $(call bench_runs,$(NARROW_SRC)/tb/ccal_tb.sv,$(1),$(2),BENCH PASS,$(NARROW_RUNS)) ) && \
               grep -x 'FIGURE solve_cycles $(NARROW_SOLVE_CYCLES)' $(2)/workload.log

narrow-bench: narrow-src
	$(call narrow_bench,$$(cat $(NARROW_SRC)/files.f),$(NARROW_BENCH))

# Gate-level runs, by default on the narrow layout's final netlist
NARROW_NETLIST           ?= $(NARROW_BUILD)/flow/results/asap7/$(DESIGN)/base/6_final.v
NARROW_BENCH_NETLIST_DIR ?= $(NARROW_BUILD)/bench_netlist

narrow-bench-netlist: narrow-src
	cd $(ROOT) && test -f $(NARROW_NETLIST)
	$(call narrow_bench,$(NARROW_NETLIST),$(NARROW_BENCH_NETLIST_DIR))

# ======================================================================
# Synthesis check
# ======================================================================

# The copy synthesized alone, with the macros' instance names checked
# against the wrappers
NARROW_CHECK     = $(NARROW_BUILD)/rtl_check
NARROW_INSTANCES = $(foreach store,u_cap0 u_cap1 u_corr,$(addprefix $(store).u_macro_,0 1)) \
                   $(foreach store,u_cpl0 u_cpl1,$(addprefix $(store).u_macro_,0 1 2 3))

narrow-rtl-check: SRAM_MACROS = $(NARROW_MACROS)
narrow-rtl-check: narrow-src
	mkdir -p $(NARROW_CHECK)
	cd $(ROOT) && $(call synthesize,$(NARROW_SRC)/files.f,$(ROOT)/constraints/ccal_func.sdc,$(NARROW_CHECK)/$(DESIGN).v,$(NARROW_CHECK)) \
	    > $(NARROW_CHECK)/synth.log 2>&1 || { tail -20 $(NARROW_CHECK)/synth.log; exit 1; }
	sed -n 's/^ *\(fakeram[0-9a-z_]*\) \\\?\([^ ]*\) .*/\1 \2/p' $(NARROW_CHECK)/$(DESIGN).v | sort > $(NARROW_CHECK)/macros.txt
	{ printf 'fakeram7_256x32 %s\n' $(NARROW_INSTANCES); echo 'fakeram7_128x64 u_ws.u_macro'; } | sort \
	    | diff - $(NARROW_CHECK)/macros.txt
	cat $(NARROW_CHECK)/synth_results.txt

# ======================================================================
# Mutants of release 1.6
# ======================================================================

# The mutants and runs of release 1.6 (eco/clear_bench.mk) on the narrow
# copy. Every listed run must fail, and a mutant that does not apply
# fails the target.
NARROW_MUTANTS = $(NARROW_BUILD)/mutants
narrow_mutant  = $(NARROW_MUTANTS)/$(1)

narrow-mutants: narrow-src
	rm -rf $(NARROW_MUTANTS)
	cd $(ROOT) && $(call bench_cells,$(NARROW_MUTANTS),$$(cat $(NARROW_SRC)/files.f))
	cd $(ROOT) && status=0; $(foreach mutant,$(CLEAR_MUTANTS), \
	    echo "mutant $(mutant)"; \
	    mkdir -p $(call narrow_mutant,$(mutant))/src && \
	    cp -r $(NARROW_SRC)/rtl $(call narrow_mutant,$(mutant))/src/ && \
	    cp $(NARROW_MUTANTS)/cells.v $(call narrow_mutant,$(mutant))/cells.v && \
	    sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(call narrow_mutant,$(mutant))/src/:' $(NARROW_RTL_ORDER) \
	        > $(call narrow_mutant,$(mutant))/src/files.f; \
	    if patch -p1 -s -d $(call narrow_mutant,$(mutant))/src < $(ROOT)/tests/mutants/$(mutant).patch; then \
	        ( $(call bench_runs,$(NARROW_SRC)/tb/ccal_tb.sv,$$(cat $(call narrow_mutant,$(mutant))/src/files.f),$(call narrow_mutant,$(mutant)),BENCH FAIL,$($(mutant)_runs)) ) \
	            || status=1; \
	    else \
	        echo "mutant $(mutant) does not apply to the narrow copy"; status=1; \
	    fi;) \
	exit $$status
