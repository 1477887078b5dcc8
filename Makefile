# ----------------------------------------------------------------------
# Makefile    Build stages of the ccal block
# ----------------------------------------------------------------------

ROOT      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DESIGN    := ccal
BUILD     ?= $(ROOT)/build/$(DESIGN)
NUM_CORES ?= 8
RTL_LIST  ?= $(ROOT)/rtl/files.f

FLOW_HOME   ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_CONFIG  = $(ROOT)/flow/config.mk
FLOW_WORK    = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
SRAM_MACROS   = fakeram_256x64 fakeram_256x128 fakeram7_128x64

# Cells barred from synthesis and from the flow's repairs: the Q-output
# flop, which has no scan twin, the scan flops and clock gates that only
# the scan step and the RTL place, and the weakest drives. The platform
# overwrites this variable, so it goes on the flow's command line.
DONT_USE = DFFHQx4_ASAP7_75t_* DFFL* DHLx* DLLx* SDF* ICG* \
           *x1p*_ASAP7* *xp*_ASAP7*

include $(ROOT)/tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)' $(FLOW_TOOL_ARGS)

# The layout flow leaves scan_en free, so that hold repair covers the
# shift paths too; sign-off holds it per mode.
export CCAL_SCAN_EN_FREE = 1

.PHONY: all synth floorplan place ci-flow early-def placed-picture \
        check-floorplan check-floorplan-bad clean

all: place

# ======================================================================
# Stages
# ======================================================================

# Each stage starts from the database that the stage before it saved.
synth:
	mkdir -p $(BUILD)/synth
	cd $(ROOT) && $(call synthesize,$(RTL_LIST),$(ROOT)/constraints/ccal_func.sdc,$(SYNTH_NETLIST),$(BUILD)/synth) \
	    > $(BUILD)/synth/synth.log 2>&1
	$(FLOW) do-yosys do-1_synth

floorplan:
	$(FLOW) do-floorplan

place:
	$(FLOW) do-place

# ======================================================================
# Checks
# ======================================================================

# Through global placement, as run on every landing.
ci-flow: synth floorplan
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DESIGN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb SDC=$(ROOT)/constraints/ccal_func.sdc \
	    $(call pnr_run,$(ROOT)/scripts/check_flow.tcl) > $(BUILD)/check_flow.log 2>&1 \
	    || { tail -30 $(BUILD)/check_flow.log; exit 1; }
	tail -12 $(BUILD)/check_flow.log

# The placed design as DEF, for the early sign-off run and own checks.
early-def: $(BUILD)/placed.def

$(BUILD)/placed.def: $(FLOW_RESULTS)/3_place.odb
	DESIGN_DB=$< DEF_OUT=$@ $(call pnr_run,$(ROOT)/scripts/write_def.tcl) > $(BUILD)/write_def.log 2>&1

check-floorplan: $(BUILD)/placed.def
	CHECK_DEF=$< CHECK_SLICES=$(FLOW_RESULTS)/slices.txt CHECK_CONFIG=$(FLOW_CONFIG) \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

# A small layout with faults of every kind: the check must fail on it.
check-floorplan-bad:
	! CHECK_DEF=$(ROOT)/tests/cases/floorplan_bad/placed.def \
	    CHECK_SLICES=$(ROOT)/tests/cases/floorplan_bad/slices.txt CHECK_CONFIG=$(FLOW_CONFIG) \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

placed-picture: $(BUILD)/placed.def
	PICTURE_DEF=$< PICTURE_IMAGE=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/picture.tcl

clean:
	rm -rf $(BUILD)
