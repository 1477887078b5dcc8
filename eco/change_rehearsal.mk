# ----------------------------------------------------------------------
# change_rehearsal.mk    Settings of the spare-cell rehearsal
# ----------------------------------------------------------------------

# The rehearsal of releases 1.3 and 1.5 (irq_sat_mask) rebuilds the
# release in a folder of its own. Its RTL patch holds the outline's
# spare_used entries, and its own run takes the place of numerics.
METAL_BUILD     ?= $(ROOT)/$(OUTLINE_METAL_BUILD)
METAL_BASE      ?= $(METAL_BUILD)/base
METAL_VARIANT    = metal

# An outline whose RTL is a patched copy (the narrow derivative) names
# the patches and files of that copy, which go on first, and its own
# patches, run swap and macros. Its change is then written against the
# copy, and its spare_used entries come in a patch of their own.
METAL_SOURCE_PATCHES  = $(OUTLINE_METAL_SOURCE_PATCHES)
METAL_SOURCE_WRAPPERS = $(OUTLINE_METAL_WRAPPERS)

METAL_RTL_PATCHES   = $(addprefix $(ROOT)/,$(OUTLINE_METAL_PATCH))
METAL_BENCH_PATCHES = $(addprefix $(ROOT)/,$(or $(OUTLINE_METAL_BENCH_PATCH),eco/rehearsal_bench.patch))
METAL_MODEL_PATCHES =
METAL_KEEP_PATHS    = $(OUTLINE_METAL_KEEP_PATHS)

# The swap is given as OLD:NEW to eco/metal_design.py, which also takes
# the outline's macros where they differ from design.json's.
METAL_RUN_SWAPS ?= $(or $(OUTLINE_METAL_SWAPS),+test=numerics:+test=mask_saturation)$(if $(OUTLINE_METAL_MACROS), \
                   --macros $(OUTLINE_METAL_MACROS))
METAL_RUNS       = workload backpressure malformed numerics control reset_packet reset_solve reset_first irq \
                   mask_ingest mask_result mask_saturation

METAL_SIGNOFF = $(if $(filter full,$(OUTLINE)),ccal_rehearsal ccal_rehearsal_grade2,ccal_$(OUTLINE)_rehearsal)
