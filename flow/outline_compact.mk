# ----------------------------------------------------------------------
# outline_compact.mk    Outline settings of the compact derivative
# ----------------------------------------------------------------------

# ======================================================================
# Build
# ======================================================================

# Grade 1 only, so the layout is built at 813.8 ps.
OUTLINE_BUILD     = ccal_compact
OUTLINE_PERIOD    = 813.8
OUTLINE_GRADES    = 1
OUTLINE_SIGNOFF   = ccal_compact
OUTLINE_VIEWS     = views/compact
OUTLINE_RTL_LIST  = rtl/files.f
OUTLINE_PIN_TABLE = pin_table_compact

# ======================================================================
# Memories
# ======================================================================

export CCAL_SRAM_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
export CCAL_SRAM_COUNT  = 6

# ======================================================================
# Floorplan
# ======================================================================

# 3:2 within the chip's slot of 25,000 um2; the keep-out keeps the
# monitor's 121 rows, no longer a quarter of the core height
# (specification, compact outline).
export DIE_AREA          = 0 0 193.59 129.06
export CORE_AREA         = 5.4 5.4 188.19 123.66
export CCAL_KEEPOUT_ROWS = 121
export CCAL_ARRANGEMENT  = south
export CCAL_BAND_EAST_MARGIN = 10
export CCAL_SPARE_PITCH  = 21.6 18.0
export CCAL_SPARE_AIM    = registers
export CCAL_WEST_PIN_MARGIN = 2.0

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY = 0.72

# ======================================================================
# Clock tree
# ======================================================================

export CCAL_CTS_CLUSTER  = 16
export CCAL_CTS_DIAMETER = 30
export CCAL_SHARED_GATES = 1

# The balance speeds up every cell whose registers take the clock more
# than 2 ps after the mean, which holds the register mean insertion under
# its ceiling where the tree builder puts a quarter of the gates at the
# fifth level.
export CCAL_TREE_BALANCE = 10 2

# ======================================================================
# Own checks
# ======================================================================

CHECK_UTILIZATION      = 66
CHECK_UTILIZATION_BAND = 4
CHECK_CONE_GRADE       = 1
CLOCK_INSERTION_SS_MAX = 170.5
CLOCK_SPREAD_SS_MAX    = 29.6

# ======================================================================
# Release
# ======================================================================

# Sign-off design files, and the digests of the final DEF and netlist of
# the release build, which make release-check holds every rebuild to
OUTLINE_DESIGNS = design
OUTLINE_DIGESTS = eco/compact_1_8.sha256
