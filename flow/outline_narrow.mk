# ----------------------------------------------------------------------
# outline_narrow.mk    Outline settings of the 256 x 32 derivative
# ----------------------------------------------------------------------

# ======================================================================
# Build
# ======================================================================

# The full size's outline, pins and grades on other memories; the RTL is
# a copy of rtl/ with the narrow wrappers (flow/narrow_sources.mk).
OUTLINE_BUILD     = ccal_narrow
OUTLINE_PERIOD    = 739.82
OUTLINE_GRADES    = 1 2
OUTLINE_SIGNOFF   = ccal_narrow ccal_narrow_grade2
OUTLINE_VIEWS     = views/narrow
OUTLINE_RTL_LIST  = build/ccal_narrow/src/files.f
OUTLINE_SOURCES   = narrow-src
OUTLINE_SRC       = build/ccal_narrow/src
OUTLINE_PIN_TABLE = pin_table

# Sign-off's power and drop checks cannot take the locked macro power
# table on these memories, so configurations of their own measure them
# (signoff/pending).
OUTLINE_POWER_SIGNOFF = ccal_narrow_supply ccal_narrow_supply_grade2
POWER_LIMITS          = signoff/ccal_narrow_supply.toml

# ======================================================================
# Memories
# ======================================================================

# Two 32-bit macros for each 256 x 64 store and four for each 256 x 128
# store, and the workspace as before
export CCAL_SRAM_MACROS = fakeram7_256x32 fakeram7_128x64
export CCAL_SRAM_COUNT  = 15

# ======================================================================
# Floorplan
# ======================================================================

export DIE_AREA          = 0 0 212.22 141.48
export CORE_AREA         = 5.4 5.4 206.82 136.08
export CCAL_KEEPOUT_ROWS = 121
export CCAL_ARRANGEMENT  = rows
export CCAL_BAND_EAST_MARGIN = 24
export CCAL_SPARE_PITCH  = 24.0 20.0
export CCAL_SPARE_AIM    = registers
export CCAL_WEST_PIN_MARGIN = 1.0

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PRE_RESIZE_TCL       = $(FLOW_DIR)/sram_trees.tcl

# ======================================================================
# Clock tree
# ======================================================================

export CCAL_CTS_CLUSTER  = 24
export CCAL_CTS_DIAMETER = 40
export CCAL_SHARED_GATES = 1
export CCAL_TREE_BALANCE = 10 5

# ======================================================================
# Own checks
# ======================================================================

CHECK_UTILIZATION      = 54
CHECK_UTILIZATION_BAND = 4
CHECK_CONE_GRADE       = 2
CLOCK_INSERTION_SS     = 166.2
CLOCK_INSERTION_FF     = 107.9
CLOCK_INSERTION_WINDOW = 10

# ======================================================================
# Release
# ======================================================================

# Sign-off design files, and the digests of the final DEF and netlist of
# the release build, which make release-check holds every rebuild to
OUTLINE_DESIGNS = design design_grade2
OUTLINE_DIGESTS = eco/narrow_1_8.sha256
