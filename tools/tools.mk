# ----------------------------------------------------------------------
# tools.mk    Tool commands and options of the ccal flow
# ----------------------------------------------------------------------

# ======================================================================
# Synthesis (gatesyn)
# ======================================================================

SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT  = $(ROOT)/tools/synth.tcl
SYNTH_EFFORT ?= medium

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS     = LVT SLVT
SYNTH_LIBS    = $(foreach vt,$(SYNTH_VTS), \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach ram,$(SRAM_MACROS),$(ASAP7_LIB_DIR)/$(ram).lib)

# $(call synthesize,FILE_LIST,SDC,NETLIST,REPORTS)
synthesize = DESIGN_NAME=$(DESIGN) NUM_CORES=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
             SYNTH_FILE_LIST=$(1) SYNTH_SDC=$(2) \
             SYNTH_LIBS="$(strip $(SYNTH_LIBS))" DONT_USE_CELLS="$(DONT_USE)" \
             $(SYNTH_EXE) $(SYNTH_SCRIPT) $(3) $(4)

# A cut cone of a metal-only change on the spare gates alone:
# $(call spare_synthesize,CONE,CELLS,NETLIST[,LATE_INPUTS])
spare_synthesize = SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SPARE_CELLS="$(2)" SPARE_LATE="$(4)" \
                   $(SYNTH_EXE) $(ROOT)/tools/spare_synth.tcl $(1) $(3)

# ======================================================================
# Place and route (laypnr under the stock flow)
# ======================================================================

PNR_EXE ?= /usr/local/bin/laypnr

# The stock flow takes the netlist of the synthesis step in place of its
# own, and runs the router's executable for every OpenROAD step.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) \
                 SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
                 CTS_TREE_LIMITS='$(CTS_TREE_LIMITS)'

# Without a bound the tree builder trades skew for slack, which the port
# budgets and the SRAM hold margins cannot take. The slew aim keeps the
# register clock pins under sign-off's limit.
CTS_TREE_LIMITS = -max_skew 30 -max_slew 50

# A script for the router alone: $(call pnr_run,SCRIPT)
pnr_run = $(PNR_EXE) -no_init -no_splash -exit $(1)

# ======================================================================
# Simulation (poppy)
# ======================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 4

# Four-state, 1 ps where a file sets no unit: $(call simulate,TOP,LOG,ARGUMENTS)
simulate = $(SIM_EXE) sim --top $(1) --threads $(SIM_THREADS) --timescale 1ps/1ps $(3) > $(2) 2>&1

# ======================================================================
# Equivalence (eqcheck)
# ======================================================================

EQUIV_SCRIPT  = $(ROOT)/tools/equiv.sh
EQUIV_BUDGET ?= 3600
EQUIV_TRIES  ?= 1

# The checker proves the 1.3 final netlist on 8 threads and gives no
# answer on 4, so the check runs with NUM_CORES of 8 or more. VIA names
# the synthesized netlist that a layout's netlist is proved through.
# $(call equivalence,NETLIST,FOLDER[,FILE_LIST[,RENAME[,VIA]]])
equivalence = DESIGN_NAME=$(DESIGN) NUM_CORES=$(NUM_CORES) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_TRIES=$(EQUIV_TRIES) \
              RTL_LIST=$(or $(3),$(RTL_LIST)) EQUIV_RENAME=$(4) EQUIV_VIA=$(5) \
              EQUIV_LIBS="$(strip $(SYNTH_LIBS))" $(EQUIV_SCRIPT) $(1) $(2)
