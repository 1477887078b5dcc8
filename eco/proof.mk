# ----------------------------------------------------------------------
# proof.mk    Proof of the spare map and its first compact mapping
# ----------------------------------------------------------------------

# The map proves the next state of every register and port that its
# edits reach equal to the new netlist's before it writes the edit list
# (eco/spare_map.py). The compact outline's first mapping of release 1.6
# is kept as the fault that the proof must stop: the mapper without the
# joint fix's second pass, with that mapping's spare_used entries, from
# tests/faults/dr79_first_mapping.patch on a copy of eco/. The change's
# bench fails run mask_ingest on its netlist (run 28).
FIRST_PATCH   = $(ROOT)/tests/faults/dr79_first_mapping.patch
FIRST_RELEASE = $(ROOT)/build/ccal_compact/flow/results/asap7/$(DESIGN)/base

# $(call first_mapper,FOLDER) writes the patched copy of the mapper
first_mapper = rm -rf $(1) && mkdir -p $(1)/eco && \
               cp $(ROOT)/eco/cones.py $(ROOT)/eco/spare_map.py $(ROOT)/eco/clear_spares_compact.patch $(1)/eco/ && \
               patch -p1 -s -d $(1) < $(FIRST_PATCH)

# $(call proof_cones,MAPPER,BASE,WHOLE,FOLDER) finds the cones with
# MAPPER's cones.py on the whole netlist WHOLE, and synthesizes them on
# the spare gates of the layout BASE.
proof_cones = python3 $(1)/eco/cones.py $(2)/6_final.v $(3) --liberty $(SYNTH_LIBS) \
                  --cones $(4)/cones.json --report $(4)/cones.txt $(METAL_KEEP_PATHS:%=--keep %) > $(4)/cones.log && \
              python3 $(1)/eco/spare_map.py cone $(4)/cones.json --def $(2)/6_final.def --spares $(2)/spares.txt \
                  --module $(4)/cone.v --cells $(4)/cells.txt --late $(4)/late.txt > /dev/null && \
              { $(call spare_synthesize,$(4)/cone.v,$$(cat $(4)/cells.txt),$(4)/mapped.v,$$(cat $(4)/late.txt)) \
                  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }; }

# $(call proof_map,MAPPER,BASE,LOGIC,WHOLE,RTL,FOLDER[,ARGUMENTS])
proof_map = python3 $(1)/eco/spare_map.py map $(3)/cones.json $(3)/mapped.v --def $(2)/6_final.def \
                --spares $(2)/spares.txt --liberty $(SYNTH_LIBS) --base $(2)/6_final.v --new $(4) \
                --rtl $(5) --edits $(6)/edits.tsv --report $(6)/map.txt $(7) > $(6)/map.log 2>&1

PROOF_WHOLE = $(METAL_WHOLE)/synth/$(DESIGN).v
PROOF_RTL   = $(METAL_SRC)/rtl/$(DESIGN).v

.PHONY: metal-map-proof metal-map-proof-bad

# The change's own cones and synthesized module mapped again into a
# folder of their own: the proof must hold and the edit list must equal
# the change's.
PROOF_DIR ?= $(METAL_DIR)/proof

metal-map-proof:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	$(call proof_map,$(ROOT),$(METAL_LAYOUT),$(METAL_MAP),$(PROOF_WHOLE),$(PROOF_RTL),$(PROOF_DIR)) \
	    || { tail -n 5 $(PROOF_DIR)/map.log; exit 1; }
	sed -n '/^next state proved/,/^spare_used entries/p' $(PROOF_DIR)/map.log | sed '$$d'
	cmp $(PROOF_DIR)/edits.tsv $(METAL_MAP)/edits.tsv

# The first compact mapping, found again on the change's whole netlist:
# the map must stop at the proof of u_status.irq_q and write no list.
PROOF_BAD = $(METAL_DIR)/proof_bad

metal-map-proof-bad:
	test "$(OUTLINE)" = compact || { echo "the first mapping is the compact outline's: OUTLINE=compact"; exit 1; }
	test -f $(PROOF_WHOLE)
	$(call first_mapper,$(PROOF_BAD)/mapper)
	$(call proof_cones,$(PROOF_BAD)/mapper,$(FIRST_RELEASE),$(PROOF_WHOLE),$(PROOF_BAD))
	! $(call proof_map,$(PROOF_BAD)/mapper,$(FIRST_RELEASE),$(PROOF_BAD),$(PROOF_WHOLE),$(PROOF_RTL),$(PROOF_BAD))
	test ! -e $(PROOF_BAD)/edits.tsv
	grep -q 'proof: the next state of u_status.irq_q[^ ]*/D is 0 in the edited netlist and 1 in the new' $(PROOF_BAD)/map.log
	grep '^spare_map.py' $(PROOF_BAD)/map.log

# ======================================================================
# The first mapping as a layout
# ======================================================================

# The first mapping's patched copy, both syntheses, cones and map in a
# folder of its own (never the change's, whose edit rounds it would
# replace). The map fails its proof and leaves the list in edits.tsv by
# --rejected. The edit on the release database gives the netlist and
# DEF, with the new nets unrouted, since routing changes no connection.
FIRST_BUILD    ?= $(ROOT)/build/dr79
FIRST_MAPPER    = $(FIRST_BUILD)/mapper
FIRST_LOGIC     = $(FIRST_BUILD)/logic
FIRST_PROVED    = $(FIRST_LOGIC)/proved
FIRST_REJECTED  = --rejected $(FIRST_LOGIC)/edits.tsv
FIRST_LAYOUT    = $(FIRST_BUILD)/layout
FIRST_WHOLE     = $(FIRST_LOGIC)/whole/synth/$(DESIGN).v
FIRST_RTL       = $(FIRST_BUILD)/src/rtl/$(DESIGN).v

first_vars = OUTLINE=compact METAL_BUILD=$(FIRST_BUILD) \
             METAL_RTL_PATCHES="$(ROOT)/eco/clear_rtl.patch $(FIRST_MAPPER)/eco/clear_spares_compact.patch"

.PHONY: metal-first-mapping metal-first-bench metal-first-equiv

metal-first-mapping:
	$(call first_mapper,$(FIRST_MAPPER))
	$(MAKE) --no-print-directory $(first_vars) metal-synth
	rm -rf $(FIRST_LOGIC)/edits.tsv $(FIRST_PROVED) && mkdir -p $(FIRST_PROVED)
	$(call proof_cones,$(FIRST_MAPPER),$(FIRST_RELEASE),$(FIRST_WHOLE),$(FIRST_LOGIC))
	! $(call proof_map,$(FIRST_MAPPER),$(FIRST_RELEASE),$(FIRST_LOGIC),$(FIRST_WHOLE),$(FIRST_RTL),$(FIRST_PROVED),$(FIRST_REJECTED))
	test ! -e $(FIRST_PROVED)/edits.tsv && test -s $(FIRST_LOGIC)/edits.tsv
	cp $(FIRST_PROVED)/map.txt $(FIRST_LOGIC)/map.txt
	grep '^spares used\|^spare_map.py' $(FIRST_PROVED)/map.log
	$(MAKE) --no-print-directory $(first_vars) METAL_EDITS=$(FIRST_LOGIC)/edits.tsv metal-edit
	rm -rf $(FIRST_LAYOUT) && mkdir -p $(FIRST_LAYOUT)
	cp $(FIRST_BUILD)/work/round1/edited.def $(FIRST_LAYOUT)/6_final.def
	DESIGN_DB=$(FIRST_BUILD)/work/round1/edited.odb NETLIST_OUT=$(FIRST_LAYOUT)/6_final.v \
	    $(call pnr_run,$(ROOT)/tests/faults/dr79_write_netlist.tcl) > $(FIRST_LAYOUT)/netlist.log 2>&1 \
	    || { tail -20 $(FIRST_LAYOUT)/netlist.log; exit 1; }
	$(MAKE) --no-print-directory $(first_vars) metal-design
	cd $(FIRST_LAYOUT) && sha256sum 6_final.def 6_final.v

# The change's bench and own equivalence on the first mapping's netlist
metal-first-bench:
	$(MAKE) --no-print-directory $(first_vars) NETLIST=$(FIRST_LAYOUT)/6_final.v metal-bench-netlist

metal-first-equiv:
	$(MAKE) --no-print-directory $(first_vars) METAL_RESULTS=$(FIRST_LAYOUT) NUM_CORES=8 metal-equiv
