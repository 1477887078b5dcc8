# ----------------------------------------------------------------------
# outline_full.mk    Outline settings of the full-size block
# ----------------------------------------------------------------------

# ======================================================================
# Build
# ======================================================================

OUTLINE_BUILD     = ccal
OUTLINE_PERIOD    = 739.82
OUTLINE_GRADES    = 1 2
OUTLINE_SIGNOFF   = ccal ccal_grade2
OUTLINE_VIEWS     = views
OUTLINE_RTL_LIST  = rtl/files.f
OUTLINE_PIN_TABLE = pin_table

# ======================================================================
# Memories
# ======================================================================

export CCAL_SRAM_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
export CCAL_SRAM_COUNT  = 6

# ======================================================================
# Floorplan
# ======================================================================

# 3:2, sized at the first synthesis for 54 % utilization of the core
# less the keep-out (specification, outline)
export DIE_AREA          = 0 0 212.22 141.48
export CORE_AREA         = 5.4 5.4 206.82 136.08
export CCAL_KEEPOUT_ROWS = 121
export CCAL_ARRANGEMENT  = band
export CCAL_BAND_EAST_MARGIN = 0
export CCAL_SPARE_PITCH  = 24.0 20.0
export CCAL_SPARE_AIM    = sites
export CCAL_WEST_PIN_MARGIN = 1.0

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY = 0.62

# ======================================================================
# Clock tree
# ======================================================================

export CCAL_CTS_CLUSTER  = 24
export CCAL_CTS_DIAMETER = 40
export CCAL_SHARED_GATES = 0
export CCAL_TREE_BALANCE = 0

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
OUTLINE_DIGESTS = eco/full_1_8.sha256
