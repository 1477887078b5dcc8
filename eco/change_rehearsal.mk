# ----------------------------------------------------------------------
# change_rehearsal.mk    Settings of the spare-cell rehearsal
# ----------------------------------------------------------------------

# The rehearsal of releases 1.3 and 1.5 (irq_sat_mask) rebuilds the
# release in a folder of its own. Its RTL patch holds the outline's
# spare_used entries, and its own run takes the place of numerics.
METAL_BUILD     ?= $(ROOT)/$(OUTLINE_METAL_BUILD)
METAL_BASE      ?= $(METAL_BUILD)/base
METAL_VARIANT    = metal

METAL_RTL_PATCHES   = $(ROOT)/$(OUTLINE_METAL_PATCH)
METAL_BENCH_PATCHES = $(ROOT)/eco/rehearsal_bench.patch
METAL_MODEL_PATCHES =
METAL_KEEP_PATHS    =

METAL_RUN_SWAPS ?= +test=numerics:+test=mask_saturation
METAL_RUNS       = workload backpressure malformed numerics control reset_packet reset_solve reset_first irq \
                   mask_ingest mask_result mask_saturation

METAL_SIGNOFF = $(if $(filter full,$(OUTLINE)),ccal_rehearsal ccal_rehearsal_grade2,ccal_compact_rehearsal)
