# ----------------------------------------------------------------------
# change_clear.mk    Settings of release 1.6, flags cleared by name
# ----------------------------------------------------------------------

# The change is made on the outline's own release build, which make
# rebuilds and checks against the outline's digests first. Its folder
# holds the patched sources, the logic side and the edit rounds; the
# changed layout is the flow variant "clear" of the release build.
METAL_BUILD     ?= $(ROOT)/build/$(OUTLINE_BUILD)_clear
METAL_BASE      ?= $(ROOT)/build/$(OUTLINE_BUILD)
METAL_VARIANT    = clear

# Digests of the released changed layout of the outline (release 1.6)
METAL_CHANGE_DIGESTS = $(ROOT)/eco/clear_$(OUTLINE)_1_6.sha256

# One functional patch, then the spare_used entries of the outline's
# spare grid
METAL_RTL_PATCHES   = $(ROOT)/eco/clear_rtl.patch $(ROOT)/eco/clear_spares_$(OUTLINE).patch
METAL_BENCH_PATCHES = $(ROOT)/eco/clear_bench.patch
METAL_MODEL_PATCHES = $(ROOT)/eco/clear_model.patch

# The sts_irq_clear path to the interrupt register, the block's worst
# cone, takes no new cell.
METAL_KEEP_PATHS = sts_irq_clear:u_status.irq_q

# The new cases play inside the runs of 1.5, so no run is replaced, and
# the bench runs each case of design.json once (the second reset_first
# differs only in the simulator's start state).
METAL_RUN_SWAPS ?=
METAL_RUNS       = $(shell python3 -c 'import json; print(" ".join(dict.fromkeys(arg.split()[0].split("=")[1] \
                   for arg in json.load(open("$(ROOT)/design.json"))["bench"]["plusargs"])))')

# Sign-off configurations of the change: grade 1, and grade 2 where the
# outline has it
METAL_SIGNOFF = $(OUTLINE_BUILD)_clear $(if $(filter 2,$(OUTLINE_GRADES)),$(OUTLINE_BUILD)_clear_grade2)
