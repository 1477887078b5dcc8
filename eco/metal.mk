# ----------------------------------------------------------------------
# metal.mk    Logic half of a metal-only change on spare cells
# ----------------------------------------------------------------------

# The patches go onto a copy of the RTL, the bench, the reset bench and
# the model. The base is the rebuilt release's final layout
# (METAL_RELEASE of eco/metal_route.mk); METAL_LAYOUT=FOLDER takes
# another one that holds 6_final.def, 6_final.v and spares.txt.
# The change's settings give the patches (eco/change_*.mk). The
# spare_used entries are the outline's, since each outline has its own
# spare grid, and the bench and model patches are shared.
METAL_DIR        = $(METAL_BUILD)/logic
METAL_PATCHES    = $(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES) $(METAL_MODEL_PATCHES)
METAL_SYNTH      = $(METAL_DIR)/synth/$(DESIGN).v
METAL_MAP        = $(METAL_DIR)
METAL_LAYOUT    ?= $(METAL_RELEASE)

# The rebuild of a release whose RTL is a patched copy (metal-release,
# whose make has BUILD=METAL_BASE) writes that copy in its own folder,
# not in the release build's, and synthesizes it from there.
ifneq ($(OUTLINE_SOURCES),)
ifeq ($(abspath $(BUILD)),$(abspath $(METAL_BASE)))
NARROW_BUILD := $(abspath $(BUILD))
RTL_LIST     := $(NARROW_BUILD)/src/files.f
endif
endif

# Own checks of the narrow derivative on its change: the full size's,
# and its abstract against the full size's
METAL_OWN_CHECKS_narrow = $(METAL_OWN_CHECKS_full) check-abstract

.PHONY: metal-patch metal-synth metal-cones metal-map metal-map-bad metal-bench

# The copy lists its sources in the repository's order, whatever list
# the outline's own build reads.
metal-patch metal-synth metal-equiv metal-mutants-clear: RTL_LIST = $(ROOT)/rtl/files.f

# An outline whose RTL is a patched copy first gets that copy, made as
# its own build makes it: the copy's patches, then its wrappers in place
# of rtl/'s and of their own folder (METAL_SOURCE_PATCHES and
# METAL_SOURCE_WRAPPERS of the change's settings).
metal-patch:
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/tests
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(METAL_SRC)/
	cp -r $(ROOT)/tests/reset $(ROOT)/tests/test_model.py $(METAL_SRC)/tests/
	$(if $(METAL_SOURCE_PATCHES),for patch in $(METAL_SOURCE_PATCHES); do patch -p1 -s -N -d $(METAL_SRC) < $$patch || exit 1; done)
	$(if $(METAL_SOURCE_WRAPPERS),rm -r $(patsubst $(ROOT)/%,$(METAL_SRC)/%,$(sort $(dir $(METAL_SOURCE_WRAPPERS)))) && \
	    cp $(METAL_SOURCE_WRAPPERS) $(METAL_SRC)/rtl/)
	for patch in $(METAL_PATCHES); do patch -p1 -s -N -d $(METAL_SRC) < $$patch || exit 1; done
	! find $(METAL_SRC) -name '*.rej' -o -name '*.orig' | grep .
	sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(METAL_SRC)/:' $(RTL_LIST) > $(METAL_SRC)/files.f

# The patched RTL, the reference of sign-off, and the same with every
# island whole. The cones come from the latter: synthesis draws its cells
# anew on any change of the text, so cones found with the spare_used
# entries would move with them and the choice of spares would not settle.
METAL_WHOLE = $(METAL_DIR)/whole

# $(call metal_synthesize,FILE_LIST,NETLIST)
metal_synthesize = mkdir -p $(dir $(2)) && cd $(ROOT) && \
                   $(call synthesize,$(1),$(ROOT)/constraints/ccal_func.sdc,$(2),$(dir $(2))) \
                   > $(dir $(2))synth.log 2>&1 || { tail -20 $(dir $(2))synth.log; exit 1; }

metal-synth: metal-patch
	$(call metal_synthesize,$(METAL_SRC)/files.f,$(METAL_SYNTH))
	rm -rf $(METAL_WHOLE) && mkdir -p $(METAL_WHOLE)
	cp -r $(METAL_SRC)/rtl $(METAL_WHOLE)/
	sed -i -e "/^ *[0-9][0-9]*: *spare_used = /d" $(METAL_WHOLE)/rtl/ccal.v
	sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(METAL_WHOLE)/:' $(RTL_LIST) > $(METAL_WHOLE)/files.f
	$(call metal_synthesize,$(METAL_WHOLE)/files.f,$(METAL_WHOLE)/synth/$(DESIGN).v)

# Changed and added registers with their fan-in cones, cut where the
# base already carries a net
metal-cones: metal-synth
	mkdir -p $(METAL_MAP)
	python3 $(ROOT)/eco/cones.py $(METAL_LAYOUT)/6_final.v $(METAL_WHOLE)/synth/$(DESIGN).v --liberty $(SYNTH_LIBS) \
	    --cones $(METAL_MAP)/cones.json --report $(METAL_MAP)/cones.txt $(METAL_KEEP_PATHS:%=--keep %)

# The cones on spare gates and flops: the layout's edit list, and the
# check of the RTL patch's spare_used entries
# $(call metal_map,MAPPED,RTL,FOLDER)
metal_map = python3 $(ROOT)/eco/spare_map.py map $(METAL_MAP)/cones.json $(1) \
            --def $(METAL_LAYOUT)/6_final.def --spares $(METAL_LAYOUT)/spares.txt --liberty $(SYNTH_LIBS) \
            --base $(METAL_LAYOUT)/6_final.v --new $(METAL_WHOLE)/synth/$(DESIGN).v --rtl $(2) \
            --edits $(3)/edits.tsv --report $(3)/map.txt

metal-map: metal-cones
	python3 $(ROOT)/eco/spare_map.py cone $(METAL_MAP)/cones.json --def $(METAL_LAYOUT)/6_final.def \
	    --spares $(METAL_LAYOUT)/spares.txt --module $(METAL_MAP)/cone.v --cells $(METAL_MAP)/cells.txt \
	    --late $(METAL_MAP)/late.txt
	$(call spare_synthesize,$(METAL_MAP)/cone.v,$$(cat $(METAL_MAP)/cells.txt),$(METAL_MAP)/mapped.v,$$(cat $(METAL_MAP)/late.txt)) \
	    > $(METAL_MAP)/synth.log 2>&1 || { tail -20 $(METAL_MAP)/synth.log; exit 1; }
	$(call metal_map,$(METAL_MAP)/mapped.v,$(METAL_SRC)/rtl/ccal.v,$(METAL_MAP))

# The map must stop on a synthesized cone with one NAND2 or NOR2 turned
# into the other, and on RTL without the spare_used entries.
METAL_BAD = $(METAL_DIR)/map_bad

metal-map-bad: metal-map
	rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)
	sed -e '0,/\(NAND2\|NOR2\)x/{s/NAND2x/NOR2x/;t;s/NOR2x/NAND2x/}' $(METAL_MAP)/mapped.v > $(METAL_BAD)/mapped.v
	! cmp -s $(METAL_MAP)/mapped.v $(METAL_BAD)/mapped.v
	sed -e "/: *spare_used = 20'b/d" $(METAL_SRC)/rtl/ccal.v > $(METAL_BAD)/ccal.v
	! $(call metal_map,$(METAL_BAD)/mapped.v,$(METAL_SRC)/rtl/ccal.v,$(METAL_BAD)) > $(METAL_BAD)/gate.log 2>&1
	grep -q 'differs from the cut cone' $(METAL_BAD)/gate.log
	! $(call metal_map,$(METAL_MAP)/mapped.v,$(METAL_BAD)/ccal.v,$(METAL_BAD)) > $(METAL_BAD)/entries.log 2>&1
	grep -q 'entries of .* differ from the spares chosen' $(METAL_BAD)/entries.log
	tail -n 2 $(METAL_BAD)/gate.log $(METAL_BAD)/entries.log

# The model's tests on the patched copy of the model
.PHONY: metal-model

metal-model: metal-patch
	cd $(METAL_SRC) && /usr/bin/python3 -m pytest -q tests/test_model.py

# A kept path whose port or register the base lacks must stop the cones.
.PHONY: metal-keep-bad

metal-keep-bad:
	mkdir -p $(METAL_BAD)
	! python3 $(ROOT)/eco/cones.py $(METAL_LAYOUT)/6_final.v $(METAL_WHOLE)/synth/$(DESIGN).v --liberty $(SYNTH_LIBS) \
	    --cones $(METAL_BAD)/keep.json --report $(METAL_BAD)/keep.txt --keep sts_irq_clears:u_status.irq_q \
	    > $(METAL_BAD)/keep_port.log 2>&1
	! python3 $(ROOT)/eco/cones.py $(METAL_LAYOUT)/6_final.v $(METAL_WHOLE)/synth/$(DESIGN).v --liberty $(SYNTH_LIBS) \
	    --cones $(METAL_BAD)/keep.json --report $(METAL_BAD)/keep.txt --keep sts_irq_clear:u_status.irq_flag \
	    > $(METAL_BAD)/keep_register.log 2>&1
	grep -q 'no input port sts_irq_clears' $(METAL_BAD)/keep_port.log
	grep -q 'no register u_status.irq_flag' $(METAL_BAD)/keep_register.log
	cat $(METAL_BAD)/keep_port.log $(METAL_BAD)/keep_register.log

# Every run of the change (METAL_RUNS of its settings) on the patched
# RTL and bench. The spare islands' kit cells take models made from
# Liberty.
METAL_BENCH = $(METAL_DIR)/bench

metal-bench: metal-patch
	mkdir -p $(METAL_BENCH)
	$(CELL_MODELS) $(METAL_BENCH)/cells.v --liberty $(SYNTH_LIBS) --sources $$(cat $(METAL_SRC)/files.f) > /dev/null
	cd $(ROOT) && status=0; sources=$$(cat $(METAL_SRC)/files.f); \
	for run in $(METAL_RUNS); do \
	    $(call simulate,ccal_tb,$(METAL_BENCH)/$$run.log,$(METAL_SRC)/tb/ccal_tb.sv $(METAL_BENCH)/cells.v \
	        $$sources $(ROOT)/rtl/models/*.v +test=$$run); \
	    printf '%-16s %s\n' $$run "$$(tail -n 1 $(METAL_BENCH)/$$run.log)"; \
	    tail -n 1 $(METAL_BENCH)/$$run.log | grep -qx 'BENCH PASS' || status=1; \
	done; exit $$status

# Mutants of the change, gate-level runs and the 1.5 bench on the change
include $(ROOT)/eco/clear_bench.mk
