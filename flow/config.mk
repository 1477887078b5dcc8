# ----------------------------------------------------------------------
# config.mk    Layout flow settings of the ccal block
# ----------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ======================================================================
# Design
# ======================================================================

export DESIGN_NAME     = ccal
export DESIGN_NICKNAME = ccal
export PLATFORM        = asap7

export VERILOG_FILES   = $(sort $(wildcard $(ROOT_DIR)/rtl/*.v))
export SDC_FILE        = $(ROOT_DIR)/constraints/ccal_func.sdc

# ======================================================================
# Libraries and corners
# ======================================================================

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# SRAM masters of the outline (CCAL_SRAM_MACROS in its settings)
export SRAM_LEFS = $(foreach sram,$(CCAL_SRAM_MACROS),$(PLATFORM_DIR)/lef/$(sram).lef)
export SRAM_LIBS = $(foreach sram,$(CCAL_SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# M8 and M9 carry the supply only and need a resistance for the drop
# analysis.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ======================================================================
# Floorplan
# ======================================================================

# Outline, keep-out, arrangement, spare grid and placement density of
# the outline that CCAL_OUTLINE names, the full size by default
include $(FLOW_DIR)/outline_$(or $(CCAL_OUTLINE),full).mk

# The pins are placed with the floorplan, so the stock flow's pin step
# after the first placement copies the layout as it is.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/spare_keep.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ======================================================================
# Placement
# ======================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl

export POST_RESIZE_TCL               = $(FLOW_DIR)/repair.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# ======================================================================
# Repair margins (ps)
# ======================================================================

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ======================================================================
# Clock tree
# ======================================================================

export PRE_CTS_TCL  = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# A strong SLVT root at the clk pin and SLVT buffers, which keep the
# insertion delay and with it the derated share of the skew short. The
# bounds on skew and slew that only some tree builders take come from
# the tool settings in CTS_TREE_LIMITS.
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -sink_clustering_size $(CCAL_CTS_CLUSTER) \
                  -sink_clustering_max_diameter $(CCAL_CTS_DIAMETER) \
                  $(CTS_TREE_LIMITS)

# Repair waits for the constraints to be read again on the built tree,
# and the flow drops SDC_FILE before this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export CCAL_TIMING_SDC        = $(SDC_FILE)

# ======================================================================
# Global route
# ======================================================================

# The repair after global routing keeps the control and status cones'
# margin too.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_cones.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# ======================================================================
# Repair round on the routed layout (ps)
# ======================================================================

# Routing takes 1 to 8 ps of hold at FF from the margin that repair
# aimed at before it, and a block's registers lose 4 to 6 ps more in the
# flat timing of a top. Ends under the same 10 ps are therefore
# repaired once more on the routed layout.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 10

# ======================================================================
# Vt recovery on the routed layout (ps)
# ======================================================================

# SLVT cells with this much setup slack through them become LVT, and
# the cells on any path that then ends under the kept margin go back.
# At 10 ps the recovery took the lanes' operand-to-multiplier paths from
# 13 to 11 ps and the products and correlator stages from 48 to 70 ps
# down to 24 to 26 ps. At 20 ps the flow's worst path keeps what it had
# before the stage, for about 340 fewer swaps.
export RECOVER_CELL_MARGIN  = 40
export RECOVER_SETUP_MARGIN = 20

# ======================================================================
# Control and status cones (ps)
# ======================================================================

# Paths to and from the status registers, the control registers and the
# status ports keep this much setup at grade 2, because a metal-only
# change on them cannot resize a cell. The repair after the clock tree
# and the routed repair round aim at it, and the Vt recovery fails when
# a cone ends under it.
export CONE_MARGIN    = 40
export CONE_REGISTERS = u_status.* u_ingest.ctrl_*
export CONE_PORTS     = sts_*

# ======================================================================
# Finishing
# ======================================================================

# The fakerams have no layout, so they stay empty cells in the GDS and
# black boxes at sign-off.
export GDS_ALLOW_EMPTY = fakeram.*
