# ----------------------------------------------------------------------
# narrow_sources.mk    RTL copy of the 256 x 32 derivative
# ----------------------------------------------------------------------

# The narrow derivative is the full size with every SRAM taken from the
# 256x32 and 128x64 macros of the kit. Its RTL is a copy of rtl/ with
# the two wrappers of rtl/narrow in place of the 256x64 and 256x128
# ones, and the reset simulation's bench beside it.
NARROW_BUILD     = $(ROOT)/build/ccal_narrow
NARROW_SRC       = $(NARROW_BUILD)/src
NARROW_SRC_PATH  = $(patsubst $(ROOT)/%,%,$(NARROW_SRC))
NARROW_WRAPPERS  = $(ROOT)/rtl/narrow/ccal_sram_256x64.v $(ROOT)/rtl/narrow/ccal_sram_256x128.v
NARROW_MACROS    = fakeram7_256x32 fakeram7_128x64

# The list keeps the order of the full size's, whatever RTL_LIST the
# outline gives.
NARROW_RTL_ORDER = $(ROOT)/rtl/files.f

.PHONY: narrow-src narrow-rtl-check

# ======================================================================
# Sources
# ======================================================================

# The copy is made in a scratch folder and synchronized by content, so
# that a file whose text is unchanged keeps its date.
narrow-src:
	stage=$$(mktemp -d) && trap 'rm -rf $$stage' EXIT && \
	mkdir -p $$stage/tests && \
	cp -r $(ROOT)/rtl $$stage/ && cp -r $(ROOT)/tests/reset $$stage/tests/ && \
	rm -r $$stage/rtl/narrow && cp $(NARROW_WRAPPERS) $$stage/rtl/ && \
	sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(NARROW_SRC_PATH)/:' $(NARROW_RTL_ORDER) > $$stage/files.f && \
	mkdir -p $(NARROW_SRC) && rsync -r --checksum --delete $$stage/ $(NARROW_SRC)/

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
