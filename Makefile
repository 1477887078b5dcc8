# ----------------------------------------------------------------------
# Makefile    Build stages of the ccal block
# ----------------------------------------------------------------------

ROOT      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DESIGN    := ccal
NUM_CORES ?= 8

# The outline selects the settings of every stage, check and view: full,
# the released block, compact, the derivative for the cost-reduced die,
# or narrow, the derivative on 256 x 32 SRAMs. Each builds in a folder
# of its own.
OUTLINE          ?= full
OUTLINE_SETTINGS  = $(ROOT)/flow/outline_$(OUTLINE).mk
include $(OUTLINE_SETTINGS)
export CCAL_OUTLINE := $(OUTLINE)

BUILD ?= $(ROOT)/build/$(OUTLINE_BUILD)

# Sign-off folders of the outline: its first configuration's, and grade
# 2's only for an outline that is signed off at grade 2
SIGNOFF_DIR        = $(ROOT)/build/signoff/$(firstword $(OUTLINE_SIGNOFF))
SIGNOFF_GRADE2_DIR = $(if $(filter 2,$(OUTLINE_GRADES)),$(ROOT)/build/signoff/$(lastword $(OUTLINE_SIGNOFF)))

# Folders that hold the outline's power and drop: those of its own
# configurations, or of OUTLINE_POWER_SIGNOFF where its settings name
# others, with the macro power table of POWER_LIMITS
POWER_SIGNOFF_DIR        = $(if $(OUTLINE_POWER_SIGNOFF),$(ROOT)/build/signoff/$(firstword $(OUTLINE_POWER_SIGNOFF)),$(SIGNOFF_DIR))
POWER_SIGNOFF_GRADE2_DIR = $(if $(OUTLINE_POWER_SIGNOFF),$(if $(filter 2,$(OUTLINE_GRADES)),$(ROOT)/build/signoff/$(lastword $(OUTLINE_POWER_SIGNOFF))),$(SIGNOFF_GRADE2_DIR))
POWER_LIMITS            ?= signoff/$(DESIGN).limits.toml
RTL_LIST  ?= $(ROOT)/$(OUTLINE_RTL_LIST)

FLOW_HOME   ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_CONFIG  = $(ROOT)/flow/config.mk
FLOW_WORK    = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base

FINAL_RESULTS = $(FLOW_RESULTS)

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
SRAM_MACROS   = $(CCAL_SRAM_MACROS)

# Cells barred from synthesis and from the flow's repairs: the Q-output
# flop, which has no scan twin, the scan flops and clock gates that only
# the scan step and the RTL place, and the weakest drives. The platform
# overwrites this variable, so it goes on the flow's command line.
DONT_USE = DFFHQx4_ASAP7_75t_* DFFL* DHLx* DLLx* SDF* ICG* \
           *x1p*_ASAP7* *xp*_ASAP7*

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/narrow_sources.mk
include $(ROOT)/scripts/bench.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)' $(FLOW_TOOL_ARGS)

# The layout flow leaves scan_en free, so that hold repair covers the
# shift paths too; sign-off holds it per mode.
export CCAL_SCAN_EN_FREE = 1

# The full-size layout is built at grade 2 (1,351.68 MHz, 739.82 ps),
# which binds setup, and grade 1 is signed off on the same layout. The
# derivative is built and signed off at grade 1. The period is in ps.
GRADE_1_PERIOD = 813.8
GRADE_2_PERIOD = 739.82
export CCAL_PERIOD ?= $(OUTLINE_PERIOD)

# A make of one outline started from a make of the other must not keep
# the period that the first exported, so such calls drop it
# (env -u CCAL_PERIOD): a release build once laid the compact outline out
# at grade 2.

.PHONY: all synth floorplan place cts grt route eco recover final gds views signoff recover-bad \
        run-synth run-floorplan run-place run-cts run-grt run-route run-eco run-recover run-final run-gds \
        ci-flow early-def placed-picture routed-picture \
        check-floorplan check-floorplan-bad check-outline-bad clean

all: place

# ======================================================================
# Stages
# ======================================================================

# Each stage starts from the database that the stage before it saved, and
# runs again only when the content of its inputs has changed: its stamp
# holds the checksum of its input files and of that database, and a
# matching stamp skips it.
STAMPS = $(BUILD)/stamps
RTL_FILES = $(addprefix $(ROOT)/,$(shell sed -e 's:#.*::' -e 's://.*::' $(RTL_LIST)))

inputs_synth     = $(RTL_LIST) $(RTL_FILES) $(ROOT)/constraints/ccal_func.sdc \
                   $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
inputs_floorplan = $(SYNTH_NETLIST) $(FLOW_CONFIG) $(OUTLINE_SETTINGS) $(ROOT)/constraints/ccal_func.sdc \
                   $(addprefix $(ROOT)/flow/,geometry.tcl spare_keep.tcl pins.tcl floorplan.tcl macros.tcl macros_narrow.tcl \
                   tapcell.tcl pdn.tcl layer_rc.tcl)
inputs_place     = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS) \
                   $(addprefix $(ROOT)/flow/,slices.tcl spares.tcl scan_chains.tcl repair.tcl port_buffers.tcl sram_trees.tcl)
inputs_cts       = $(FLOW_RESULTS)/3_place.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS) $(ROOT)/tools/tools.mk \
                   $(addprefix $(ROOT)/flow/,cts_prepare.tcl cts_repair.tcl cones.tcl tree_balance.tcl)
inputs_grt       = $(FLOW_RESULTS)/4_cts.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS) \
                   $(addprefix $(ROOT)/flow/,cones.tcl grt_cones.tcl grt_report.tcl)
inputs_route     = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS)
inputs_eco       = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS) $(ROOT)/eco/eco.tcl $(ROOT)/eco/parasitics.tcl $(ROOT)/flow/tree_balance.tcl \
                   $(ROOT)/flow/cones.tcl \
                   $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))
inputs_recover   = $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS) $(ROOT)/eco/recover_power.tcl $(ROOT)/eco/parasitics.tcl \
                   $(ROOT)/flow/cones.tcl
inputs_final     = $(FLOW_RESULTS)/5_route.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS)
inputs_gds       = $(FLOW_RESULTS)/6_final.odb $(FLOW_CONFIG) $(OUTLINE_SETTINGS)

checksum = { echo $(CCAL_PERIOD); cat $(inputs_$(1)) 2>/dev/null; } | sha1sum | cut -d' ' -f1

# A dry run (make -n) still runs a line that calls make, so there the
# stage is only named and no stamp is touched.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# An outline whose RTL is a patched copy writes it first.
synth: $(OUTLINE_SOURCES)

synth floorplan place cts grt route eco recover final gds:
ifneq ($(DRY_RUN),)
	@echo "$@: would run unless its inputs are unchanged"
else
	@mkdir -p $(STAMPS); \
	if [ "$$($(call checksum,$@))" = "$$(cat $(STAMPS)/$@ 2>/dev/null)" ]; then \
	    echo "$@: inputs unchanged, stage kept"; \
	else \
	    rm -f $(STAMPS)/$@ && $(MAKE) --no-print-directory run-$@ && $(call checksum,$@) > $(STAMPS)/$@; \
	fi
endif

run-synth:
	mkdir -p $(BUILD)/synth
	cd $(ROOT) && $(call synthesize,$(RTL_LIST),$(ROOT)/constraints/ccal_func.sdc,$(SYNTH_NETLIST),$(BUILD)/synth) \
	    > $(BUILD)/synth/synth.log 2>&1
	$(FLOW) do-yosys do-1_synth

run-floorplan:
	$(FLOW) do-floorplan

# The placed layout as DEF and netlist, for the early sign-off run and
# the own checks of every landing
run-place:
	$(FLOW) do-place
	DESIGN_DB=$(FLOW_RESULTS)/3_place.odb DEF_OUT=$(BUILD)/placed.def \
	    $(call pnr_run,$(ROOT)/scripts/write_def.tcl) > $(BUILD)/write_def.log 2>&1
	DESIGN_DB=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$(BUILD)/placed.v \
	    $(call pnr_run,$(ROOT)/scripts/write_netlist.tcl) > $(BUILD)/write_netlist.log 2>&1

run-cts:
	$(FLOW) do-cts

run-grt:
	$(FLOW) do-grt

run-route:
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A repair round on the routed layout; it passes the layout on unchanged
# when nothing is left. ECO_SPEF_DIR=build/signoff/ccal/parasitics has it
# repair by sign-off's own extraction. Ends under ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps, set in flow/config.mk) count as left.
run-eco:
	$(FLOW) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))) \
	    $(if $(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)) \
	    $(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) > /dev/null

# SLVT cells with setup slack to spare become LVT on the routed layout,
# whose wires stay as they are.
run-recover:
	$(FLOW) run RUN_SCRIPT=$(ROOT)/eco/recover_power.tcl RUN_LOG_NAME_STEM=5_5_recover > /dev/null
	cp $(FLOW_RESULTS)/5_5_recover.odb $(FLOW_RESULTS)/5_route.odb

# The recovery must stop when a control or status cone ends under its
# margin: with a margin above the cones' slack it fails and writes no
# database.
RECOVER_BAD_MARGIN ?= 200

recover-bad:
	! $(FLOW) run RUN_SCRIPT=$(ROOT)/eco/recover_power.tcl RUN_LOG_NAME_STEM=5_5_recover_bad \
	    CONE_MARGIN=$(RECOVER_BAD_MARGIN) > /dev/null 2>&1
	grep 'cones end at .* under their margin of $(RECOVER_BAD_MARGIN) ps' $(FLOW_WORK)/logs/asap7/$(DESIGN)/base/5_5_recover_bad.log

run-final:
	$(FLOW) do-finish

run-gds:
	$(FLOW) do-gds

# ======================================================================
# Views
# ======================================================================

VIEWS     = $(BUILD)/views
VIEW_WORK = $(BUILD)/views_work

view_libs_slow = $(SYNTH_LIBS)
view_libs_fast = $(subst _SS_,_FF_,$(SYNTH_LIBS))

# $(call write_view,CORNER,NAME,MODE,PERIOD[,SUFFIX]): one corner and
# mode a session; with a suffix only the constraints, under that name
write_view = CCAL_PERIOD=$(4) VIEW_SUFFIX=$(5) \
             VIEW_CORNER=$(1) VIEW_NAME=$(2) VIEW_MODE=$(3) VIEW_LIBS="$(strip $(view_libs_$(1)))" \
             VIEW_SDC=$(ROOT)/constraints/ccal_$(3).sdc VIEWS_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) \
             RESULTS_DIR=$(FINAL_RESULTS) $(call pnr_run,$(ROOT)/scripts/write_views.tcl) \
             > $(VIEW_WORK)/$(2)_$(3)$(5).log 2>&1 || { tail -20 $(VIEW_WORK)/$(2)_$(3)$(5).log; exit 1; }

# The views that are committed under views/ name their generator in
# place of the tool's own first line, so that they rebuild exactly.
VIEW_NOTE = Generated by make views (scripts/write_views.tcl) from the final layout, do not edit

views:
	mkdir -p $(VIEWS) $(VIEW_WORK)
	$(call write_view,slow,ss,func,$(GRADE_1_PERIOD))
	$(if $(filter 2,$(OUTLINE_GRADES)),$(call write_view,slow,ss,func,$(GRADE_2_PERIOD),_grade2))
	$(call write_view,slow,ss,shift,$(OUTLINE_PERIOD))
	$(call write_view,fast,ff,func,$(GRADE_1_PERIOD))
	$(call write_view,fast,ff,shift,$(OUTLINE_PERIOD))
	sed -i 's|^\# generated-by: .*|\# $(VIEW_NOTE)|' $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_*.sdc
	sed -i 's|^/\* generated-by: .* \*/$$|/* $(VIEW_NOTE) */|' $(VIEWS)/$(DESIGN)_*.lib
	! grep -l 'generated-by' $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_*.sdc $(VIEWS)/$(DESIGN)_*.lib
	cp $(FINAL_RESULTS)/6_final.v    $(VIEWS)/$(DESIGN).v
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(FINAL_RESULTS)/6_final.gds  $(VIEWS)/$(DESIGN).gds
	$(MAKE) --no-print-directory chains

.PHONY: check-lef check-lef-bad check-models check-models-bad pin-table

# The pin and supply strap tables of the integration notes, committed
# with their generator
pin-table:
	tclsh $(ROOT)/scripts/pin_table.tcl $(VIEWS)/$(DESIGN).lef $(ROOT)/doc/$(OUTLINE_PIN_TABLE).rst

# The abstract against the outline, pin plan, supply pins and keep-out
LEF_BAD = $(ROOT)/tests/cases/lef_bad

check-lef:
	CHECK_LEF=$(VIEWS)/$(DESIGN).lef \
	    CHECK_OUTLINE=$(OUTLINE_SETTINGS) CHECK_CONFIG=$(FLOW_CONFIG) \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_lef.tcl

# A generated abstract with a fault of every kind: the check must fail
# on it, by each of its rules.
check-lef-bad:
	mkdir -p $(VIEW_WORK)
	! CHECK_LEF=$(LEF_BAD)/ccal.lef CHECK_OUTLINE=$(OUTLINE_SETTINGS) CHECK_CONFIG=$(FLOW_CONFIG) \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_lef.tcl > $(VIEW_WORK)/check_lef_bad.log 2>&1
	grep -E '^(FAIL|LEF)' $(VIEW_WORK)/check_lef_bad.log
	for rule in outline edge layer supply keep-out cover; do \
	    grep -q "^FAIL  $$rule" $(VIEW_WORK)/check_lef_bad.log || { echo "no $$rule fault found"; exit 1; }; \
	done

# Each model against the flat block at its corner and mode. The flat
# side reads the flop libraries without the clock gates' condition, as
# sign-off does, since the timer passes no edge through a gate whose
# test enable is held.
MODEL_VIEWS  = ss_func ss_shift ff_func ff_shift
CHECK_MODELS = $(VIEW_WORK)/models

check_libs   = $(patsubst $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_%,$(CHECK_MODELS)/liberty/asap7sc7p5t_SEQ_%,$(view_libs_$(1)))
check_corner = $(if $(filter ss_%,$(1)),slow,fast)
check_mode   = $(lastword $(subst _, ,$(1)))

$(CHECK_MODELS)/liberty/%.lib: $(ASAP7_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! grep -q 'when : "(ENA) + (!ENA' $@

$(CHECK_MODELS)/%/flat.tsv: $(FINAL_RESULTS)/6_final.def $(FINAL_RESULTS)/6_final.spef \
                            $(call check_libs,slow) $(call check_libs,fast)
	mkdir -p $(@D)
	CHECK_STEP=flat CHECK_FIGURES=$@ CHECK_LIBS="$(strip $(call check_libs,$(call check_corner,$*)))" \
	    CHECK_DEF=$(FINAL_RESULTS)/6_final.def CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    CHECK_SDC=$(ROOT)/constraints/ccal_$(call check_mode,$*).sdc \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_models.tcl > $(@D)/flat.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/flat.log; exit 1; }

# $(call model_run,VIEW,MODE,MODEL,LOG)
model_run = CHECK_STEP=model CHECK_FIGURES=$(CHECK_MODELS)/$(1)/flat.tsv CHECK_MODEL=$(3) CHECK_WORK=$(dir $(4)) \
            CHECK_SDC=$(ROOT)/constraints/ccal_$(2).sdc CHECK_ABSTRACT=$(VIEWS)/$(DESIGN).lef \
            openroad -no_init -no_splash -exit $(ROOT)/scripts/check_models.tcl > $(4) 2>&1

check-models: $(foreach view,$(MODEL_VIEWS),$(CHECK_MODELS)/$(view)/flat.tsv)
	status=0; \
	for view in $(MODEL_VIEWS); do \
	    $(call model_run,$$view,$${view#*_},$(VIEWS)/$(DESIGN)_$$view.lib,$(CHECK_MODELS)/$$view/model.log) || status=1; \
	    sed -n '/^group/,$$p' $(CHECK_MODELS)/$$view/model.log; \
	    grep -m 20 '^FAIL' $(CHECK_MODELS)/$$view/model.log; \
	done; exit $$status

# The slow functional model with a setup moved, a clock-to-output moved,
# a scan input's checks dropped, a longer clock tree and a hold made
# optimistic: the check must fail on each.
check-models-bad: $(CHECK_MODELS)/ss_func/flat.tsv
	tclsh $(ROOT)/tests/cases/model_bad/perturb.tcl $(VIEWS)/$(DESIGN)_ss_func.lib $(CHECK_MODELS)/bad/ccal_bad.lib
	! $(call model_run,ss_func,func,$(CHECK_MODELS)/bad/ccal_bad.lib,$(CHECK_MODELS)/bad/model.log)
	grep -E '^(FAIL|MODEL)' $(CHECK_MODELS)/bad/model.log
	grep -q '^FAIL  s_axis_tdata\[5\] setup' $(CHECK_MODELS)/bad/model.log
	grep -q '^FAIL  m_axis_tvalid out_max' $(CHECK_MODELS)/bad/model.log
	grep -q '^FAIL  scan_in\[2\] setup: in the flat block only' $(CHECK_MODELS)/bad/model.log
	grep -q '^FAIL  clk tree_max' $(CHECK_MODELS)/bad/model.log
	grep -q '^FAIL  m_axis_tready hold: .* optimistic' $(CHECK_MODELS)/bad/model.log

# ======================================================================
# Sign-off
# ======================================================================

# Release 1.8. The three layouts are built side by side from clean build
# folders, each with its views and design files, and each is checked
# against its release digests. Then every sign-off configuration, at
# most SIGNOFF_JOBS at a time, each in its own folder under
# build/signoff; then each outline's own checks, with the bench on its
# final netlist; and once, on the full size's RTL, the model tests, the
# bench in the project's simulator and the mutants of the function
# changes. Everything runs, and any failure fails the target. Sign-off
# reads the constraints as committed, so scan_en is held in each mode
# there.
OWN_CHECKS_full    = check-floorplan check-floorplan-final scan-sim-final check-chains reset-sim reset-paths \
                     equiv-final check-lef check-models clock-tree cone-slack power-breakdown ir-estimate gating-sim \
                     bench-netlist
OWN_CHECKS_compact = check-floorplan check-floorplan-final scan-sim-final check-chains reset-paths \
                     equiv-final check-lef check-models clock-tree cone-slack power-breakdown ir-estimate \
                     bench-netlist
OWN_CHECKS_narrow  = check-floorplan check-floorplan-final scan-sim-final check-chains reset-sim reset-paths \
                     equiv-final check-lef check-abstract check-models clock-tree cone-slack power-breakdown \
                     ir-estimate gating-sim bench bench-netlist mutants-change
OWN_CHECKS        ?= $(OWN_CHECKS_$(OUTLINE))
FUNCTION_CHECKS    = model-tests bench mutants-change
SIGNOFF_ARGS      ?=
SIGNOFF_JOBS      ?= 2

# Threads of each sign-off run. Left to itself a run takes every core,
# and the faults of one configuration then ran eleven copies of the
# block side by side beside the other run, which the kernel ended for
# memory (run 30).
SIGNOFF_THREADS   ?= 7
OUTLINES           = full compact narrow
RELEASE_LOGS       = $(ROOT)/build
RELEASE_CORES      = 4

outline_setting = $(shell sed -n 's/^$(2) *= *//p' $(ROOT)/flow/outline_$(1).mk)
signoff_configs = $(foreach outline,$(OUTLINES),$(call outline_setting,$(outline),OUTLINE_SIGNOFF) \
                    $(call outline_setting,$(outline),OUTLINE_POWER_SIGNOFF))

# The configurations that stand in for sign-off's power and drop checks
# (signoff/pending) run those checks alone.
#
# Sign-off starts with none of the flow's settings in its environment,
# so that the make commands of its faults take each outline's own.
signoff_env = env -u CCAL_SCAN_EN_FREE -u CCAL_PERIOD -u CCAL_OUTLINE -u MAKEFLAGS -u MAKELEVEL -u MFLAGS

.PHONY: layout own-checks release-build release-check release-digests check-abstract

layout:
	$(MAKE) synth floorplan place cts grt route eco recover final gds views

own-checks:
	$(if $(strip $(OWN_CHECKS)),$(MAKE) -k $(OWN_CHECKS))

# The final DEF and netlist of a release build against the outline's
# digests
release-check:
	grep -v '^#' $(ROOT)/$(OUTLINE_DIGESTS) | grep -q . || { echo "no digests in $(OUTLINE_DIGESTS)"; exit 1; }
	grep -v '^#' $(ROOT)/$(OUTLINE_DIGESTS) | (cd $(FLOW_RESULTS) && sha256sum --strict -c -)

# The digests of the outline's current build, written as its release
# digests
release-digests:
	cd $(FLOW_RESULTS) && sha256sum 6_final.def 6_final.v > $(ROOT)/$(OUTLINE_DIGESTS).part
	commit=$$(git -C $(ROOT) describe --always --dirty --abbrev=7); { printf '%s\n' \
	    '# ----------------------------------------------------------------------' \
	    '# $(notdir $(OUTLINE_DIGESTS))    Digests of the released final layout' \
	    '# ----------------------------------------------------------------------' \
	    '# Generated by make release-digests, do not edit.' \
	    "# Taken in $(patsubst $(ROOT)/%,%,$(FLOW_RESULTS)) after the release build at commit $$commit."; \
	  cat $(ROOT)/$(OUTLINE_DIGESTS).part; } > $(ROOT)/$(OUTLINE_DIGESTS)
	rm $(ROOT)/$(OUTLINE_DIGESTS).part
	cat $(ROOT)/$(OUTLINE_DIGESTS)

# The outline's layout with its views, its digests and the design files
# of its sign-off
release-build:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory release-check design-files

# The derivative's abstract must equal the full size's committed one.
check-abstract:
	cmp $(VIEWS)/$(DESIGN).lef $(ROOT)/views/$(DESIGN).lef
	cmp $(ROOT)/$(OUTLINE_VIEWS)/$(DESIGN).lef $(ROOT)/views/$(DESIGN).lef
	@echo "abstract $(VIEWS)/$(DESIGN).lef equals views/$(DESIGN).lef"

# The distribution packages that the checks need (scripts/packages.sh)
.PHONY: packages

packages:
	$(ROOT)/scripts/packages.sh

# make -n would run the recipe's sign-off lines, since they name make,
# so a dry run only names the target. A missing package stops the run
# before any layout is built, not at the check that needs it.
signoff:
ifneq ($(DRY_RUN),)
	@echo "signoff: rebuilds every layout and runs $(signoff_configs)"
else
	$(ROOT)/scripts/packages.sh --check
	$(foreach outline,$(OUTLINES),$(MAKE) --no-print-directory OUTLINE=$(outline) clean &&) true
	rm -rf $(BENCH_SRC)
	$(MAKE) --no-print-directory bench-src
	mkdir -p $(RELEASE_LOGS)
	cd $(ROOT) && status=0; \
	    for outline in $(OUTLINES); do \
	        { env -u CCAL_PERIOD $(MAKE) --no-print-directory OUTLINE=$$outline NUM_CORES=$(RELEASE_CORES) release-build \
	              > $(RELEASE_LOGS)/release_$$outline.log 2>&1; \
	          echo $$? > $(RELEASE_LOGS)/release_$$outline.status; } & \
	    done; \
	    wait; \
	    for outline in $(OUTLINES); do \
	        grep -h ': OK$$' $(RELEASE_LOGS)/release_$$outline.log; \
	        tail -n 3 $(RELEASE_LOGS)/release_$$outline.log; \
	        [ "$$(cat $(RELEASE_LOGS)/release_$$outline.status)" = 0 ] || status=1; \
	    done; \
	    [ $$status = 0 ] || exit 1; \
	    printf '%s\n' $(signoff_configs) | xargs -P $(SIGNOFF_JOBS) -I {} sh -c \
	        'case {} in *_supply*) args="--only power,ir,goals";; *) args="$(SIGNOFF_ARGS)";; esac; \
	         $(signoff_env) signoff run signoff/{}.toml -j $(SIGNOFF_THREADS) $$args > $(RELEASE_LOGS)/signoff_{}.log 2>&1; \
	         echo $$? > $(RELEASE_LOGS)/signoff_{}.status'; \
	    for config in $(signoff_configs); do \
	        cat $(RELEASE_LOGS)/signoff_$$config.log; \
	        [ "$$(cat $(RELEASE_LOGS)/signoff_$$config.status)" = 0 ] || status=1; \
	    done; \
	    for outline in $(OUTLINES); do \
	        env -u CCAL_PERIOD $(MAKE) --no-print-directory OUTLINE=$$outline own-checks || status=1; \
	    done; \
	    env -u CCAL_PERIOD $(MAKE) --no-print-directory OUTLINE=full -k $(FUNCTION_CHECKS) || status=1; \
	    exit $$status
endif

# Sign-off's slack on the routed layout before the Vt recovery, at the
# grade that the layout is built for (the last of the outline's sign-off
# configurations), to set against the whole run's on the final layout
.PHONY: slack-before-recovery

BEFORE_RECOVERY        = $(BUILD)/before_recovery
BEFORE_RECOVERY_CONFIG = $(lastword $(OUTLINE_SIGNOFF))
BEFORE_RECOVERY_OUT    = build/signoff_before_recovery$(if $(filter-out full,$(OUTLINE)),_$(OUTLINE))

slack-before-recovery: $(FLOW_RESULTS)/5_4_eco.odb
	mkdir -p $(BEFORE_RECOVERY)
	DESIGN_DB=$< DEF_OUT=$(BEFORE_RECOVERY)/5_4_eco.def \
	    $(call pnr_run,$(ROOT)/scripts/write_def.tcl) > $(BEFORE_RECOVERY)/write_def.log 2>&1
	cd $(ROOT) && env -u CCAL_SCAN_EN_FREE -u CCAL_PERIOD signoff run signoff/$(BEFORE_RECOVERY_CONFIG).toml --only slack \
	    -D layout_def=$(BEFORE_RECOVERY)/5_4_eco.def --out $(BEFORE_RECOVERY_OUT)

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

# The placed design as DEF, which the place stage writes
early-def: place

# Registers lie within about 20 um of a spare island by plan; the check
# allows for the tiles that macros and sliced columns leave without one.
CHECK_SPARE_REACH ?= 25
check_spares = CHECK_SPARES=$(1) CHECK_SPARE_REACH=$(CHECK_SPARE_REACH)

check-floorplan:
	CHECK_DEF=$(BUILD)/placed.def CHECK_SLICES=$(FLOW_RESULTS)/slices.txt \
	    CHECK_OUTLINE=$(OUTLINE_SETTINGS) CHECK_CONFIG=$(FLOW_CONFIG) $(call check_spares,$(FLOW_RESULTS)/spares.txt) \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

# The same check on the final layout, fill and repair buffers included
check-floorplan-final: $(FINAL_RESULTS)/6_final.def
	CHECK_DEF=$< CHECK_SLICES=$(FLOW_RESULTS)/slices.txt \
	    CHECK_OUTLINE=$(OUTLINE_SETTINGS) CHECK_CONFIG=$(FLOW_CONFIG) $(call check_spares,$(FLOW_RESULTS)/spares.txt) \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

# A small layout with faults of every kind: the check must fail on it,
# by its own verdict. Its LVT fill and tap cells would bring the SLVT
# share under the limit if they were counted as logic.
FLOORPLAN_BAD_LOG = $(BUILD)/check_floorplan_bad.log

check-floorplan-bad:
	mkdir -p $(BUILD)
	! CHECK_DEF=$(ROOT)/tests/cases/floorplan_bad/placed.def \
	    CHECK_SLICES=$(ROOT)/tests/cases/floorplan_bad/slices.txt \
	    CHECK_OUTLINE=$(OUTLINE_SETTINGS) CHECK_CONFIG=$(FLOW_CONFIG) \
	    $(call check_spares,$(ROOT)/tests/cases/floorplan_bad/spares.txt) \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_LOG) 2>&1
	grep -E '^(FAIL|check_floorplan:)' $(FLOORPLAN_BAD_LOG)
	grep -q '^check_floorplan: [0-9]* faults' $(FLOORPLAN_BAD_LOG)
	grep -q '^FAIL  utilization less the keep-out' $(FLOORPLAN_BAD_LOG)
	grep -q '^FAIL  SLVT [0-9]* of [0-9]* logic cells' $(FLOORPLAN_BAD_LOG)
	grep -q '^FAIL  1 of 1 spare cells off their sites' $(FLOORPLAN_BAD_LOG)
	grep -q '^FAIL  1 spare cells without a scripted site' $(FLOORPLAN_BAD_LOG)
	grep -q '^FAIL  farthest register from a spare island .* over' $(FLOORPLAN_BAD_LOG)
	grep -q '^FAIL  1 flops without scan, such as plain_flop$$' $(FLOORPLAN_BAD_LOG)

# The outline's own figures must be the ones checked. The compact placed
# layout against the full size's settings must fail on the die and the
# utilization band. Settings that set a name twice, in one file or across
# the two, or leave one unset must be refused by both checks. A small
# compact layout must fail on the south arrangement's macro rules (u_cpl0
# 20 rows off the south edge, u_cpl1 in R0, u_ws in the keep-out), and its
# cell in row 115, inside the keep-out's 121 rows but outside the 110 of a
# quarter of the core height, must be in the keep-out while its cell in
# row 121 is not.
OUTLINE_BAD        = $(ROOT)/tests/cases/outline_bad
OUTLINE_BAD_WORK   = $(BUILD)/outline_bad
OUTLINE_BAD_LAYOUT ?= $(ROOT)/build/ccal_compact
outline_bad_results = $(OUTLINE_BAD_LAYOUT)/flow/results/asap7/$(DESIGN)/base

# $(call outline_case,NAME,DEF,CASE_RESULTS,SETTINGS)
outline_case = ! CHECK_DEF=$(2) CHECK_SLICES=$(3)/slices.txt $(call check_spares,$(3)/spares.txt) \
               CHECK_OUTLINE=$(4) CHECK_CONFIG=$(FLOW_CONFIG) \
               openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl > $(OUTLINE_BAD_WORK)/$(1).log 2>&1

# $(call outline_lef_case,NAME,SETTINGS)
outline_lef_case = ! CHECK_LEF=$(LEF_BAD)/ccal.lef CHECK_OUTLINE=$(2) CHECK_CONFIG=$(FLOW_CONFIG) \
                   openroad -no_init -no_splash -exit $(ROOT)/scripts/check_lef.tcl > $(OUTLINE_BAD_WORK)/$(1).log 2>&1

check-outline-bad: $(OUTLINE_BAD_LAYOUT)/placed.def
	rm -rf $(OUTLINE_BAD_WORK) && mkdir -p $(OUTLINE_BAD_WORK)
	{ cat $(ROOT)/flow/outline_compact.mk; echo 'CCAL_KEEPOUT_ROWS = 110'; } > $(OUTLINE_BAD_WORK)/twice.mk
	{ cat $(ROOT)/flow/outline_compact.mk; echo 'export MAX_ROUTING_LAYER = M7'; } > $(OUTLINE_BAD_WORK)/across.mk
	grep -v '^export CCAL_KEEPOUT_ROWS' $(ROOT)/flow/outline_compact.mk > $(OUTLINE_BAD_WORK)/unset.mk
	$(call outline_case,other,$<,$(outline_bad_results),$(ROOT)/flow/outline_full.mk)
	$(call outline_case,twice,$(OUTLINE_BAD)/placed.def,$(OUTLINE_BAD),$(OUTLINE_BAD_WORK)/twice.mk)
	$(call outline_case,across,$(OUTLINE_BAD)/placed.def,$(OUTLINE_BAD),$(OUTLINE_BAD_WORK)/across.mk)
	$(call outline_case,unset,$(OUTLINE_BAD)/placed.def,$(OUTLINE_BAD),$(OUTLINE_BAD_WORK)/unset.mk)
	$(call outline_case,south,$(OUTLINE_BAD)/placed.def,$(OUTLINE_BAD),$(ROOT)/flow/outline_compact.mk)
	$(call outline_lef_case,lef_twice,$(OUTLINE_BAD_WORK)/twice.mk)
	$(call outline_lef_case,lef_across,$(OUTLINE_BAD_WORK)/across.mk)
	$(call outline_lef_case,lef_unset,$(OUTLINE_BAD_WORK)/unset.mk)
	for case in other twice across unset south lef_twice lef_across lef_unset; do \
	    echo "$$case:"; grep -E '^(FAIL|check_floorplan:|LEF)' $(OUTLINE_BAD_WORK)/$$case.log; \
	done
	grep -q '^FAIL  die 0.0 0.0 193.59 129.06 differs from the outline.s DIE_AREA' $(OUTLINE_BAD_WORK)/other.log
	grep -q '^FAIL  utilization less the keep-out .* outside 54 +- 4 %' $(OUTLINE_BAD_WORK)/other.log
	grep -q '^FAIL  settings: CCAL_KEEPOUT_ROWS set twice, at twice.mk:[0-9]* and twice.mk:[0-9]*' $(OUTLINE_BAD_WORK)/twice.log
	grep -q '^FAIL  settings: MAX_ROUTING_LAYER set twice, at across.mk:[0-9]* and config.mk:[0-9]*' $(OUTLINE_BAD_WORK)/across.log
	grep -q '^FAIL  settings: CCAL_KEEPOUT_ROWS set in none of unset.mk, config.mk' $(OUTLINE_BAD_WORK)/unset.log
	grep -q '^FAIL  settings CCAL_KEEPOUT_ROWS set twice' $(OUTLINE_BAD_WORK)/lef_twice.log
	grep -q '^FAIL  settings MAX_ROUTING_LAYER set twice' $(OUTLINE_BAD_WORK)/lef_across.log
	grep -q '^FAIL  settings CCAL_KEEPOUT_ROWS set in none of unset.mk, config.mk' $(OUTLINE_BAD_WORK)/lef_unset.log
	grep -q '^FAIL  coupler store u_cpl0 is off the south edge' $(OUTLINE_BAD_WORK)/south.log
	grep -q '^FAIL  u_cpl1 is R0, not MX' $(OUTLINE_BAD_WORK)/south.log
	grep -q '^FAIL  u_ws lies in the keep-out' $(OUTLINE_BAD_WORK)/south.log
	grep -q '^FAIL  2 instances in the keep-out, such as u_ws.u_macro probe_inside$$' $(OUTLINE_BAD_WORK)/south.log

# ======================================================================
# Clock tree
# ======================================================================

.PHONY: clock-tree clock-tree-bad

# Insertion delay, skew and Vt mix of the final tree, one corner a
# session, on sign-off's extraction where there is one and on the flow's
# otherwise.
CLOCK_SPEF_DIR ?= $(if $(wildcard $(SIGNOFF_DIR)/parasitics/*.spef),$(SIGNOFF_DIR)/parasitics)

corner_libs = $(shell $(FLOW) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
clock_spef  = $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(1).spef,$(FINAL_RESULTS)/6_final.spef)

# The outline's settings give the figures. The full-size chip's tree is
# balanced to the registers' mean insertion delay of release 1.2 at each
# corner, which the block keeps within the window. The compact outline
# bounds the registers' mean insertion and spread at SS and reports FF.
CLOCK_POWER           ?= $(POWER_SIGNOFF_DIR)/power/instances.tsv

clock_window  = window $(1) $(CLOCK_INSERTION_WINDOW)
clock_ceiling = ceiling $(1) $(2)
clock_bounds_SS = $(if $(CLOCK_INSERTION_SS_MAX),$(call clock_ceiling,$(CLOCK_INSERTION_SS_MAX),$(CLOCK_SPREAD_SS_MAX)),$(call clock_window,$(CLOCK_INSERTION_SS)))
clock_bounds_FF = $(if $(CLOCK_INSERTION_SS_MAX),none,$(call clock_window,$(CLOCK_INSERTION_FF)))

# $(call clock_tree,NAME,CORNER,LIBERTY,SPEF,BOUNDS[,POWER])
clock_tree = mkdir -p $(BUILD) && rm -f $(BUILD)/clock_tree_$(1).rpt && \
             CLOCK_CORNER=$(2) CLOCK_LIBS="$(strip $(3))" CLOCK_SPEF=$(4) \
             CLOCK_BOUNDS="$(strip $(5))" CLOCK_POWER=$(if $(6),$(6),$(CLOCK_POWER)) \
             CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SDC=$(ROOT)/constraints/ccal_func.sdc \
             CLOCK_REPORT=$(BUILD)/clock_tree_$(1).rpt \
             $(call pnr_run,$(ROOT)/scripts/clock_tree.tcl) > $(BUILD)/clock_tree_$(1).log 2>&1

# Every figure of the report must be there and read as a number.
clock_figures = for group in registers srams all; do for side in late early; do \
                    grep -Eq "^$$group +$$side +[1-9][0-9]* +([0-9]+[.][0-9]+ +){3}[0-9]+[.][0-9]+\$$" $(1) \
                    || { echo "$(1): no figures for $$group $$side"; exit 1; }; done; done; \
                for kind in buffers inverters gates; do \
                    grep -Eq "^$$kind +([0-9]+ +){3}[0-9]+\$$" $(1) || { echo "$(1): no count of clock $$kind"; exit 1; }; done; \
                grep -Eq '^SLVT share of clock buffers and inverters [0-9]+[.][0-9] %$$' $(1) \
                || { echo "$(1): no SLVT share"; exit 1; }; \
                grep -Eq '^Register mean insertion [0-9]+[.][0-9]+ ps' $(1) || { echo "$(1): no insertion window"; exit 1; }; \
                if [ -n "$(CLOCK_POWER)" ]; then \
                for part in 'trunk above the gates' 'trees below the gates' 'SRAM clock buffers' 'clock gates' 'clock tree'; do \
                    grep -Eq "^$$part +[0-9]+ +[0-9]+[.][0-9]{3}\$$" $(1) || { echo "$(1): no power of $$part"; exit 1; }; done; fi

clock-tree: $(FINAL_RESULTS)/6_final.odb
	$(call clock_tree,ss,SS,$(call corner_libs,SLOW),$(call clock_spef,SS),$(clock_bounds_SS)) || { tail -5 $(BUILD)/clock_tree_ss.log; exit 1; }
	$(call clock_figures,$(BUILD)/clock_tree_ss.rpt)
	$(call clock_tree,ff,FF,$(call corner_libs,FAST),$(call clock_spef,FF),$(clock_bounds_FF)) || { tail -5 $(BUILD)/clock_tree_ff.log; exit 1; }
	$(call clock_figures,$(BUILD)/clock_tree_ff.rpt)
	sed -s -n -e 1p -e '/^group/,$$p' $(BUILD)/clock_tree_ss.rpt $(BUILD)/clock_tree_ff.rpt

# Launch and capture clock arrival and slack of the worst path of each
# critical path family: setup at SS, hold at FF, at each grade of the
# outline
.PHONY: path-families

# $(call path_families,NAME,CORNER,LIBERTY,SPEF,PERIOD)
path_families = CCAL_PERIOD=$(5) FAMILY_CORNER=$(2) FAMILY_LIBS="$(strip $(3))" FAMILY_SPEF=$(4) \
                FAMILY_DB=$(FINAL_RESULTS)/6_final.odb FAMILY_SDC=$(ROOT)/constraints/ccal_func.sdc \
                $(call pnr_run,$(ROOT)/scripts/path_families.tcl) > $(BUILD)/path_families_$(1).log 2>&1 \
                && sed -n '/^family/,$$p' $(BUILD)/path_families_$(1).log > $(BUILD)/path_families_$(1).rpt \
                && ! grep -q '^FAIL' $(BUILD)/path_families_$(1).rpt \
                && test $$(grep -c '^[a-z_0-9]* *\(setup\|hold\) ' $(BUILD)/path_families_$(1).rpt) -eq 6

path-families: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(BUILD)
	for grade in $(OUTLINE_GRADES); do \
	    period=$$([ $$grade = 1 ] && echo $(GRADE_1_PERIOD) || echo $(GRADE_2_PERIOD)); \
	    { $(call path_families,grade$${grade}_ss,SS,$(call corner_libs,SLOW),$(call clock_spef,SS),$$period); } \
	        || { tail -5 $(BUILD)/path_families_grade$${grade}_ss.log; exit 1; }; \
	    { $(call path_families,grade$${grade}_ff,FF,$(call corner_libs,FAST),$(call clock_spef,FF),$$period); } \
	        || { tail -5 $(BUILD)/path_families_grade$${grade}_ff.log; exit 1; }; \
	    echo "Grade $$grade, $$period ps"; \
	    cat $(BUILD)/path_families_grade$${grade}_ss.rpt $(BUILD)/path_families_grade$${grade}_ff.rpt; \
	done

# Setup slack of the control and status cones at SS on the final
# layout, at each grade of the outline; at CHECK_CONE_GRADE, the grade
# that the layout is built for, they must keep their margin.
# The shared address and control nets of each store on several macros
# at SS at the outline's fastest grade, on the flow's extraction
.PHONY: sram-nets

sram-nets: $(FINAL_RESULTS)/6_final.odb
	CCAL_PERIOD=$(OUTLINE_PERIOD) SRAM_NETS_LIBS="$(strip $(call corner_libs,SLOW))" SRAM_NETS_DB=$< \
	    SRAM_NETS_SDC=$(ROOT)/constraints/ccal_func.sdc SRAM_NETS_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    $(call pnr_run,$(ROOT)/scripts/sram_nets.tcl) > $(BUILD)/sram_nets.log 2>&1 \
	    || { tail -20 $(BUILD)/sram_nets.log; exit 1; }
	grep -E '^(u_|FAIL|sram_nets)' $(BUILD)/sram_nets.log

.PHONY: cone-slack

# The cones and their margin as the flow settings give them
cone_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIG))
CONE_MARGIN ?= $(call cone_setting,CONE_MARGIN)
CONE_EXTRA  ?=

# $(call cone_slack,PERIOD)
cone_slack = CONE_REGISTERS="$(call cone_setting,CONE_REGISTERS) $(CONE_EXTRA)" CONE_PORTS="$(call cone_setting,CONE_PORTS)" \
             CCAL_PERIOD=$(1) CONE_LIBS="$(strip $(call corner_libs,SLOW))" CONE_SPEF=$(call clock_spef,SS) \
             CONE_DB=$(FINAL_RESULTS)/6_final.odb CONE_SDC=$(ROOT)/constraints/ccal_func.sdc \
             $(call pnr_run,$(ROOT)/scripts/cone_slack.tcl) > $(BUILD)/cone_slack_$(1).log 2>&1 \
             || { tail -5 $(BUILD)/cone_slack_$(1).log; exit 1; }

cone_periods = $(foreach grade,$(OUTLINE_GRADES),$(GRADE_$(grade)_PERIOD))

cone-slack: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(BUILD)
	$(foreach period,$(cone_periods),$(call cone_slack,$(period));)
	grep -h '^worst path\|^cones:' $(foreach period,$(cone_periods),$(BUILD)/cone_slack_$(period).log)
	awk '/^cones: setup/ { found = 1; if ($$3 < $(CONE_MARGIN)) { print "FAIL  cones under $(CONE_MARGIN) ps at grade $(CHECK_CONE_GRADE)"; exit 1 } } \
	     END { if (!found) { print "FAIL  no cone figure"; exit 1 } }' $(BUILD)/cone_slack_$(GRADE_$(CHECK_CONE_GRADE)_PERIOD).log

# With a margin over the cones' slack the check must fail.
.PHONY: cone-slack-bad
cone-slack-bad:
	! $(MAKE) --no-print-directory cone-slack CONE_MARGIN=200 > $(BUILD)/cone_slack_bad.log 2>&1
	grep '^FAIL  cones under 200 ps at grade $(CHECK_CONE_GRADE)' $(BUILD)/cone_slack_bad.log

# A missing extraction, a corner whose Liberty lacks the registers and
# macros, so that it has no clock pins, and a missing power file must
# each fail. So must the full size's insertion target 20 ps away, and
# each of the compact outline's bounds alone set 1 ps under what a run
# without bounds measures, with the other 1 ps over it.
CLOCK_BAD_REFERENCE = $(BUILD)/clock_tree_bad_reference.rpt
clock_measured      = $$(sed -n 's/^Register mean insertion \([0-9.]*\) ps, spread \([0-9.]*\) ps .*/\$(1)/p' $(CLOCK_BAD_REFERENCE))
clock_moved         = $$(awk "BEGIN { print $(call clock_measured,$(1)) $(2) 1 }")

clock-tree-bad: $(FINAL_RESULTS)/6_final.odb
	! { $(call clock_tree,bad_spef,SS,$(call corner_libs,SLOW),$(BUILD)/no_parasitics/SS.spef,$(clock_bounds_SS)); }
	grep -q 'parasitics .* are missing' $(BUILD)/clock_tree_bad_spef.log
	! { $(call clock_tree,bad_pins,SS,$(foreach file,$(call corner_libs,SLOW),$(if $(findstring _SEQ_,$(file))$(findstring fakeram,$(file)),,$(file))),$(call clock_spef,SS),$(clock_bounds_SS)); }
	grep -E '^(FAIL|clock_tree:)' $(BUILD)/clock_tree_bad_pins.log
	grep -q '^FAIL  no register clock pins at SS' $(BUILD)/clock_tree_bad_pins.log
ifeq ($(CLOCK_INSERTION_SS_MAX),)
	! { $(call clock_tree,bad_window,SS,$(call corner_libs,SLOW),$(call clock_spef,SS),$(call clock_window,$(shell awk 'BEGIN { print $(CLOCK_INSERTION_SS) + 20 }'))); }
	grep -q '^FAIL  register mean insertion .* outside' $(BUILD)/clock_tree_bad_window.log
else
	$(call clock_tree,bad_reference,SS,$(call corner_libs,SLOW),$(call clock_spef,SS),none) \
	    || { tail -5 $(BUILD)/clock_tree_bad_reference.log; exit 1; }
	grep -E '^Register mean insertion [0-9.]+ ps, spread [0-9.]+ ps ' $(CLOCK_BAD_REFERENCE)
	! { $(call clock_tree,bad_insertion,SS,$(call corner_libs,SLOW),$(call clock_spef,SS),$(call clock_ceiling,$(call clock_moved,1,-),$(call clock_moved,2,+))); }
	grep -E '^FAIL' $(BUILD)/clock_tree_bad_insertion.log
	grep -q '^FAIL  register mean insertion .* over' $(BUILD)/clock_tree_bad_insertion.log
	! grep -q '^FAIL  register spread' $(BUILD)/clock_tree_bad_insertion.log
	! { $(call clock_tree,bad_spread,SS,$(call corner_libs,SLOW),$(call clock_spef,SS),$(call clock_ceiling,$(call clock_moved,1,+),$(call clock_moved,2,-))); }
	grep -E '^FAIL' $(BUILD)/clock_tree_bad_spread.log
	grep -q '^FAIL  register spread .* over' $(BUILD)/clock_tree_bad_spread.log
	! grep -q '^FAIL  register mean insertion' $(BUILD)/clock_tree_bad_spread.log
endif
	! { $(call clock_tree,bad_power,SS,$(call corner_libs,SLOW),$(call clock_spef,SS),$(clock_bounds_SS),$(BUILD)/no_power.tsv); }
	grep -q '^FAIL  instance power .* is missing' $(BUILD)/clock_tree_bad_power.log

# ======================================================================
# Hold buffers
# ======================================================================

.PHONY: hold-buffers hold-buffers-bad

# The hold repair's buffers of the final layout at FF, by the kind of
# path that they delay (scan link or functional, within one clock gate's
# subtree or across two) and so by the mode that needs them. The repair
# logs beside the layout give the count inserted.
HOLD_REPORT ?= $(BUILD)/hold_buffers.rpt
HOLD_LOGS   ?= $(subst /results/,/logs/,$(FINAL_RESULTS))

# $(call hold_buffers,DB,SPEF,LOGS,REPORT)
hold_buffers = mkdir -p $(dir $(4)) && \
               HOLD_DB=$(1) HOLD_SPEF=$(2) HOLD_LOGS=$(3) HOLD_REPORT=$(4) \
               HOLD_LIBS="$(strip $(call corner_libs,FAST))" HOLD_SDC=$(ROOT)/constraints/ccal_func.sdc \
               $(call pnr_run,$(ROOT)/scripts/hold_buffers.tcl) > $(basename $(4)).log 2>&1

hold-buffers: $(FINAL_RESULTS)/6_final.odb
	$(call hold_buffers,$<,$(FINAL_RESULTS)/6_final.spef,$(HOLD_LOGS),$(HOLD_REPORT)) \
	    || { tail -5 $(basename $(HOLD_REPORT)).log; exit 1; }
	cat $(HOLD_REPORT)

# A missing extraction and a folder without repair logs: each must fail.
HOLD_BAD = $(BUILD)/hold_buffers_bad

hold-buffers-bad: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(HOLD_BAD)/logs
	! { $(call hold_buffers,$<,$(HOLD_BAD)/no_parasitics.spef,$(HOLD_LOGS),$(HOLD_BAD)/spef.rpt); }
	grep -q 'spef file .* is missing' $(HOLD_BAD)/spef.log
	! { $(call hold_buffers,$<,$(FINAL_RESULTS)/6_final.spef,$(HOLD_BAD)/logs,$(HOLD_BAD)/logs.rpt); }
	grep -q '^FAIL  no logs in ' $(HOLD_BAD)/logs.rpt
	grep -q '^hold_buffers: [0-9]* faults' $(HOLD_BAD)/logs.rpt

# ======================================================================
# Power breakdown
# ======================================================================

.PHONY: ir-estimate ir-estimate-bad

# Static drop with the SRAMs' power 10 % over the locked figures, which
# are the specification's at grade 1. The bound scales sign-off's drop at
# the outline's fastest grade: grade 2 on the full size, grade 1 on the
# compact outline, which has no grade 2.
IR_REPORT_JSON ?= $(or $(POWER_SIGNOFF_GRADE2_DIR),$(POWER_SIGNOFF_DIR))/report.json
IR_REPORT      ?= $(BUILD)/ir_estimate.rpt
IR_SRAM_RAISE   = 10
ir_estimate     = python3 $(ROOT)/scripts/ir_estimate.py $(1) --sram-raise $(IR_SRAM_RAISE) --limit 2.0

ir-estimate:
	mkdir -p $(dir $(IR_REPORT))
	$(call ir_estimate,$(IR_REPORT_JSON)) > $(IR_REPORT) || { cat $(IR_REPORT); exit 1; }
	cat $(IR_REPORT)

# A drop of 1.9 % on VSS, whose bound is over the limit, and a report
# without the drop figures: the estimate must fail on each.
IR_BAD ?= $(BUILD)/ir_bad

ir-estimate-bad:
	mkdir -p $(IR_BAD)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    [i.update(text="1.9 % (at most 2)") for i in r["checks"]["ir"]["items"] if i["name"] == "drop/VSS"]; \
	    json.dump(r, open(sys.argv[2], "w"))' $(IR_REPORT_JSON) $(IR_BAD)/high.json
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["ir"]; \
	    json.dump(r, open(sys.argv[2], "w"))' $(IR_REPORT_JSON) $(IR_BAD)/none.json
	! $(call ir_estimate,$(IR_BAD)/high.json) > $(IR_BAD)/high.log 2>&1
	! $(call ir_estimate,$(IR_BAD)/none.json) > $(IR_BAD)/none.log 2>&1
	cat $(IR_BAD)/high.log $(IR_BAD)/none.log
	grep -q '^FAIL  VSS: bound 2.090 % over 2.0 %' $(IR_BAD)/high.log
	grep -q 'no drop figures' $(IR_BAD)/none.log

.PHONY: power-breakdown power-breakdown-bad

# Sign-off's workload power by kind of cell and by unit, from its power
# per instance and the final layout. POWER_ARGS=--units-by-kind adds the
# registers of each unit, gated and not.
POWER_DIR         ?= $(POWER_SIGNOFF_DIR)/power
POWER_REPORT_JSON ?= $(POWER_SIGNOFF_DIR)/report.json
POWER_DEF         ?= $(FINAL_RESULTS)/6_final.def
POWER_LEFS        ?= $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                     $(foreach ram,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(ram).lef)
POWER_ARGS        ?=

# $(call power_breakdown,INSTANCES,REPORT_JSON,REPORT)
power_breakdown = python3 $(ROOT)/scripts/power_breakdown.py --power $(1) --figures $(2) \
                  --def $(POWER_DEF) --lef $(POWER_LEFS) \
                  --limits $(ROOT)/$(POWER_LIMITS) --report $(3) $(POWER_ARGS)

# Grade 2's run of the full size, on the same layout, has a breakdown of
# its own; the compact outline has grade 1's alone.
POWER_GRADE2_DIR ?= $(POWER_SIGNOFF_GRADE2_DIR)

power-breakdown:
	mkdir -p $(BUILD)
	$(call power_breakdown,$(POWER_DIR)/instances.tsv,$(POWER_REPORT_JSON),$(BUILD)/power_breakdown.rpt)
	$(if $(POWER_GRADE2_DIR),$(call power_breakdown,$(POWER_GRADE2_DIR)/power/instances.tsv,$(POWER_GRADE2_DIR)/report.json,$(BUILD)/power_breakdown_grade2.rpt))

# Copies of sign-off's files with one register 0.05 mW higher, with one
# line cut short, and without the clock figure: the breakdown must exit
# 1 on each, by its own verdict.
POWER_BAD = $(BUILD)/power_bad

# $(call power_bad,NAME,INSTANCES,REPORT_JSON,PATTERN)
power_bad = status=0; \
            $(call power_breakdown,$(2),$(3),$(POWER_BAD)/$(1).rpt) > $(POWER_BAD)/$(1).log 2>&1 || status=$$?; \
            grep -E '^(FAIL|power_breakdown:)' $(POWER_BAD)/$(1).rpt; \
            test $$status -eq 1 && grep -q '$(4)' $(POWER_BAD)/$(1).rpt \
            || { echo "$(1): exit $$status, not the expected failure"; exit 1; }

power-breakdown-bad:
	mkdir -p $(POWER_BAD)
	awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g -v OFMT=%.17g \
	    '!raised && $$2 ~ /^SDFH/ { $$3 += 5e-5; $$6 += 5e-5; raised = 1 } 1' \
	    $(POWER_DIR)/instances.tsv > $(POWER_BAD)/raised.tsv
	sed '1000s/\t[^\t]*$$//' $(POWER_DIR)/instances.tsv > $(POWER_BAD)/cut.tsv
	sed '/"clock_power_mw": [0-9]/d' $(POWER_REPORT_JSON) > $(POWER_BAD)/report.json
	$(call power_bad,raised,$(POWER_BAD)/raised.tsv,$(POWER_REPORT_JSON),^FAIL  sequential )
	! grep -Eq '^FAIL  (clock|combinational|macro) ' $(POWER_BAD)/raised.rpt
	$(call power_bad,cut,$(POWER_BAD)/cut.tsv,$(POWER_REPORT_JSON),^FAIL  cut.tsv line 1000: 5 columns)
	$(call power_bad,figure,$(POWER_DIR)/instances.tsv,$(POWER_BAD)/report.json,^FAIL  report.json: figure clock_power_mw is missing)

# ======================================================================
# Whole-die DRC
# ======================================================================

.PHONY: drc-full drc-full-bad

# The flow's KLayout deck over the whole die, where sign-off draws a
# fifth of its windows. Any marker fails. The deck runs as copies side by
# side, one KLayout process each and at most DRC_JOBS at a time. Each
# section copy keeps the deck's header and layer set-up and only its own
# rule groups, and every output of the deck must be in exactly one copy.
# The latch-up rule runs alone and flat on the deck's input layers,
# growing the devices in 30 steps of 1 um (the same shapes as one step of
# 30 um, which had not ended after 50 minutes deep).
DRC_FULL    ?= $(BUILD)/drc_full
DRC_GDS     ?= $(FINAL_RESULTS)/6_final.gds
DRC_JOBS    ?= 5
DRC_TIMEOUT ?= 4h
DRC_DECK     = $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_CASES    = $(ROOT)/tests/cases/drc_bad
DRC_RULES    = python3 $(ROOT)/scripts/drc_rules.py

# section rule groups, longest first
DRC_SECTIONS     = m2 front local m1 m3 m4 top
drc_groups_m2    = M2 V1
drc_groups_front = WELL FIN GATE ACTIVE GCUT NSELECT/PSELECT SDT
drc_groups_local = LISD LIG V0
drc_groups_m1    = M1
drc_groups_m3    = M3 V2 V3
drc_groups_m4    = M4 M5 V4 V5
drc_groups_top   = M6 M7 V6 V7 M8 M9 V8 V9 GRID

# Modes as measured on the whole die. In tiles, a rule that reaches 1 mm
# (GATE.AUX.2 sizes the gates by 1 mm, ACTIVE.AUX.3 looks for notches of
# 1 mm) widens every tile to the whole die and never ends, so the front
# end runs deep. Below M4 the enclosure and spacing checks run faster in
# tiles of 20 um than deep, and from M4 up deep ends in minutes. No rule
# of a tiled section reaches past the deck's 1 um tile border.
drc_mode_m2      = tiles:20:1
drc_mode_front   = deep
drc_mode_local   = tiles:20:1
drc_mode_m1      = tiles:20:1
drc_mode_m3      = tiles:20:1
drc_mode_m4      = deep
drc_mode_top     = deep

# The M2 section takes two threads, so five copies at a time hold six.
drc_threads_m2   = 2

DRC_COPIES = $(DRC_SECTIONS) latchup
drc_script = $(or $(2),$(DRC_FULL))/$(1).$(if $(filter latchup,$(1)),lydrc,drc)

# KLayout ignores a plain kill while a rule runs, so a copy past its time
# limit is killed outright a minute later.
$(DRC_FULL)/%.lyrdb:
	/usr/bin/time -f '%e %M' -o $(DRC_FULL)/$*.time timeout -k 1m $(DRC_TIMEOUT) \
	    klayout -zz -rd in_gds=$(abspath $(DRC_GDS)) -rd report_file=$@.part -r $(call drc_script,$*) \
	    > $(DRC_FULL)/$*.log 2>&1 || { tail -20 $(DRC_FULL)/$*.log; exit 1; }
	mv $@.part $@

drc-full:
	mkdir -p $(DRC_FULL)
	rm -f $(foreach type,drc lydrc lyrdb part log txt time rpt,$(DRC_FULL)/*.$(type))
	$(foreach section,$(DRC_SECTIONS),$(DRC_RULES) section $(DRC_DECK) $(drc_mode_$(section)) \
	    $(or $(drc_threads_$(section)),1) $(drc_groups_$(section)) > $(DRC_FULL)/$(section).drc && ) true
	steps=$$(printf '.sized(1.um)%.0s' $$(seq 30)); \
	sed -n -e '1,/^# DRC section/p' -e '/ACTIVE\.LUP\.1/p' -e '/^<\/text>/,$$p' $(DRC_DECK) | \
	sed -e 's/^threads([0-9]*)/threads(1)/' -e 's/^deep\r*$$//' \
	    -e "s/\.sized(30\.um)/$$steps/g" > $(DRC_FULL)/latchup.lydrc
	[ $$(grep -c '\.output(' $(DRC_FULL)/latchup.lydrc) -eq 2 ] && ! grep -q '^deep' $(DRC_FULL)/latchup.lydrc
	[ $$(grep -o 'sized(1.um)' $(DRC_FULL)/latchup.lydrc | wc -l) -eq 60 ] && ! grep -q 'sized(30' $(DRC_FULL)/latchup.lydrc
	$(DRC_RULES) cover $(DRC_DECK) $(foreach copy,$(DRC_COPIES),$(call drc_script,$(copy)))

# copies side by side
	-$(MAKE) --no-print-directory -k -j$(DRC_JOBS) DRC_FULL=$(DRC_FULL) DRC_GDS=$(DRC_GDS) \
	    $(DRC_COPIES:%=$(DRC_FULL)/%.lyrdb)

# markers per rule, time and memory per copy
	status=0; \
	printf '%-8s %-12s %7s %8s %8s  %s\n' copy mode threads wall_s peak_MB result > $(DRC_FULL)/copies.rpt; \
	for entry in $(foreach copy,$(DRC_COPIES),$(copy):$(or $(drc_threads_$(copy)),1):$(or $(drc_mode_$(copy)),flat)); do \
	    copy=$${entry%%:*}; rest=$${entry#*:}; \
	    $(DRC_RULES) count $(DRC_FULL)/$$copy.*drc $(DRC_FULL)/$$copy.lyrdb $(DRC_FULL)/$$copy.txt \
	        > /dev/null || status=1; \
	    set -- $$(tail -1 $(DRC_FULL)/$$copy.time 2>/dev/null) - -; \
	    [ "$$2" = - ] && peak=- || peak=$$(($$2 / 1024)); \
	    result=$$(tail -1 $(DRC_FULL)/$$copy.txt 2>/dev/null || echo 'no report'); \
	    printf '%-8s %-12s %7s %8s %8s  %s\n' $$copy $${rest#*:} $${rest%%:*} $$1 $$peak "$$result" \
	        >> $(DRC_FULL)/copies.rpt; \
	done; \
	cat $(DRC_FULL)/copies.rpt; \
	cat $(DRC_FULL)/*.txt > $(DRC_FULL)/rules.rpt 2>/dev/null; \
	exit $$status

# A clean pair of M4 wires must pass, and the same pair 12 nm apart must
# fail on M4.S.1 alone, in the M4 section. The cover check must fail on a
# set of copies that lacks a section or holds one twice.
drc-full-bad:
	python3 $(DRC_CASES)/gen_drc_bad.py $(DRC_FULL)/cases
	$(MAKE) --no-print-directory drc-full DRC_GDS=$(DRC_FULL)/cases/clean.gds DRC_FULL=$(DRC_FULL)/clean
	! $(DRC_RULES) cover $(DRC_DECK) $(foreach copy,$(wordlist 2,99,$(DRC_COPIES)),$(call drc_script,$(copy),$(DRC_FULL)/clean))
	! $(DRC_RULES) cover $(DRC_DECK) $(foreach copy,$(DRC_COPIES) $(firstword $(DRC_COPIES)),$(call drc_script,$(copy),$(DRC_FULL)/clean))
	! $(MAKE) --no-print-directory drc-full DRC_GDS=$(DRC_FULL)/cases/bad.gds DRC_FULL=$(DRC_FULL)/bad
	[ "$$(grep -l '^DRC FAIL' $(DRC_FULL)/bad/*.txt)" = $(DRC_FULL)/bad/m4.txt ]
	[ $$(grep -l '^DRC PASS' $(DRC_FULL)/bad/*.txt | wc -l) -eq $$(($(words $(DRC_COPIES)) - 1)) ]
	grep -qx 'DRC FAIL: 2 markers in 1 rule' $(DRC_FULL)/bad/m4.txt
	grep -q '^M4.S.1 ' $(DRC_FULL)/bad/m4.txt

# Cells and row neighbours at the markers of the whole-die DRC, inside
# the spare islands and outside, with every pair of the masters that hold
# markers counted, marked or not
.PHONY: drc-pairs drc-pairs-bad

DRC_PAIRS_RULES  ?= LIG.LISD.S.7 V0.S.1
DRC_PAIRS_DEF    ?= $(FINAL_RESULTS)/6_final.def
DRC_PAIRS_SPARES ?= $(FLOW_RESULTS)/spares.txt
DRC_PAIRS_REPORT ?= $(DRC_FULL)/pairs.rpt
DRC_PAIRS_LEFS    = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(foreach ram,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(ram).lef)
DRC_PAIRS         = python3 $(ROOT)/scripts/drc_pairs.py --lef $(DRC_PAIRS_LEFS)

drc-pairs:
	mkdir -p $(dir $(DRC_PAIRS_REPORT))
	$(DRC_PAIRS) --def $(DRC_PAIRS_DEF) --spares $(DRC_PAIRS_SPARES) $(DRC_PAIRS_RULES:%=--rule %) \
	    $(wildcard $(DRC_FULL)/*.lyrdb) > $(DRC_PAIRS_REPORT).part
	mv $(DRC_PAIRS_REPORT).part $(DRC_PAIRS_REPORT)
	sed -n '1,/^Markers between/p' $(DRC_PAIRS_REPORT) | head -n -1

# A small layout with an island of three cells, two of them ties, and a
# row outside it: the script must count its markers right, and exit 2 on
# an unknown master, a marker of unreadable shape, a report cut short, a
# missing report and a rule that no report ran.
DRC_PAIRS_CASE = $(ROOT)/tests/cases/drc_pairs_bad
DRC_PAIRS_BAD  = $(BUILD)/drc_pairs_bad
drc_pairs_case = $(DRC_PAIRS) --spares $(DRC_PAIRS_CASE)/spares.txt --rule LIG.LISD.S.7 --rule V0.S.1

drc-pairs-bad:
	mkdir -p $(DRC_PAIRS_BAD)
	$(drc_pairs_case) --def $(DRC_PAIRS_CASE)/placed.def $(DRC_PAIRS_CASE)/markers.lyrdb > $(DRC_PAIRS_BAD)/good.rpt
	grep -Eq '^LIG\.LISD\.S\.7 +islands +3 +2 +0\.6667 +2 +1\.0000 +2 +0 +0$$' $(DRC_PAIRS_BAD)/good.rpt
	grep -Eq '^V0\.S\.1 +outside +3 +2 +0\.6667 +1 +1\.0000 +1 +1 +0$$' $(DRC_PAIRS_BAD)/good.rpt
	grep -Eq '^V0\.S\.1 +INVx1_L +SDFHx1_L +0 +FS/FS +0 +0 +1 +1$$' $(DRC_PAIRS_BAD)/good.rpt
	sed 's/SDFHx1_ASAP7_75t_L/SDFHx9_ASAP7_75t_L/' $(DRC_PAIRS_CASE)/placed.def > $(DRC_PAIRS_BAD)/master.def
	sed '0,/polygon: (/s//polygon: (x/' $(DRC_PAIRS_CASE)/markers.lyrdb > $(DRC_PAIRS_BAD)/shape.lyrdb
	head -n 30 $(DRC_PAIRS_CASE)/markers.lyrdb > $(DRC_PAIRS_BAD)/cut.lyrdb
	rm -f $(DRC_PAIRS_BAD)/*.log
	! $(drc_pairs_case) --def $(DRC_PAIRS_BAD)/master.def $(DRC_PAIRS_CASE)/markers.lyrdb 2> $(DRC_PAIRS_BAD)/master.log
	! $(drc_pairs_case) --def $(DRC_PAIRS_CASE)/placed.def $(DRC_PAIRS_BAD)/shape.lyrdb 2> $(DRC_PAIRS_BAD)/shape.log
	! $(drc_pairs_case) --def $(DRC_PAIRS_CASE)/placed.def $(DRC_PAIRS_BAD)/cut.lyrdb 2> $(DRC_PAIRS_BAD)/cut.log
	! $(drc_pairs_case) --def $(DRC_PAIRS_CASE)/placed.def $(DRC_PAIRS_BAD)/none.lyrdb 2> $(DRC_PAIRS_BAD)/missing.log
	! $(drc_pairs_case) --rule M1.S.1 --def $(DRC_PAIRS_CASE)/placed.def $(DRC_PAIRS_CASE)/markers.lyrdb \
	    2> $(DRC_PAIRS_BAD)/rule.log
	cat $(DRC_PAIRS_BAD)/*.log
	grep -q 'SDFHx9_ASAP7_75t_L of flop_0 is in no LEF' $(DRC_PAIRS_BAD)/master.log
	grep -q 'a marker of LIG.LISD.S.7 with an unreadable shape' $(DRC_PAIRS_BAD)/shape.log
	grep -q 'cannot parse the report' $(DRC_PAIRS_BAD)/cut.log
	grep -q 'cannot read the report' $(DRC_PAIRS_BAD)/missing.log
	grep -q 'no report ran the rule M1.S.1' $(DRC_PAIRS_BAD)/rule.log

# ======================================================================
# Scan, reset and equivalence
# ======================================================================

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad equiv

# The netlist of the shift test and the equivalence check; the final
# one is NETLIST=$(FINAL_RESULTS)/6_final.v.
NETLIST ?= $(BUILD)/placed.v

CELL_MODELS    = python3 $(ROOT)/tests/scan/cell_models.py
SCAN_PERIOD_PS = $(shell sed -n 's/^set period *//p' $(ROOT)/constraints/ccal_shift.sdc)

# $(call scan_prepare,NETLIST,FOLDER) and $(call scan_files,NETLIST,FOLDER)
scan_prepare = mkdir -p $(2) && \
               $(CELL_MODELS) $(2)/cells.v --liberty $(SYNTH_LIBS) --sources $(1) > /dev/null && \
               python3 $(ROOT)/tests/scan/trace_chains.py $(1) $(2)/chains.f
scan_files   = $(ROOT)/tests/scan/scan_tb.sv $(2)/cells.v $(1) $(ROOT)/rtl/models/*.v \
               -f $(2)/chains.f +period_ps=$(SCAN_PERIOD_PS)

scan-sim: $(NETLIST)
	$(call scan_prepare,$(NETLIST),$(BUILD)/scan)
	$(call simulate,scan_tb,$(BUILD)/scan/sim.log,$(call scan_files,$(NETLIST),$(BUILD)/scan)) \
	    || { tail -n 12 $(BUILD)/scan/sim.log; exit 1; }
	grep -E '^chain|SCAN' $(BUILD)/scan/sim.log

# A small netlist with crossed, short and cut chains: the test must fail
# on it, and by its own verdict.
SCAN_BAD = $(ROOT)/tests/cases/scan_bad/ccal.v

scan-sim-bad:
	$(call scan_prepare,$(SCAN_BAD),$(BUILD)/scan_bad)
	! $(call simulate,scan_tb,$(BUILD)/scan_bad/sim.log,$(call scan_files,$(SCAN_BAD),$(BUILD)/scan_bad))
	grep -E '^chain|flops are|SCAN' $(BUILD)/scan_bad/sim.log
	grep -q 'SCAN FAIL' $(BUILD)/scan_bad/sim.log

# Chain description of the final netlist for the chip's test team, held
# to the lengths and parities that the shift test saw
.PHONY: chains check-chains check-chains-bad

CHAINS_TXT   = $(VIEWS)/$(DESIGN)_chains.txt
SCAN_LOG    ?= $(BUILD)/scan/sim.log
WRITE_CHAINS = python3 $(ROOT)/scripts/write_chains.py

chains: $(CHAINS_TXT)

$(CHAINS_TXT): $(FINAL_RESULTS)/6_final.v $(ROOT)/scripts/write_chains.py $(ROOT)/constraints/ccal_shift.sdc
	mkdir -p $(@D)
	$(WRITE_CHAINS) $< $@

check-chains: $(CHAINS_TXT)
	$(WRITE_CHAINS) --compare $(CHAINS_TXT) $(SCAN_LOG)

# The description with chain 3 one flop longer
CHAINS_BAD = $(BUILD)/chains_bad

check-chains-bad: $(CHAINS_TXT)
	mkdir -p $(CHAINS_BAD)
	awk '/^chain /{chain = $$2} chain == 3 && $$1 == "length" {$$0 = "  length        " $$2 + 1} 1' \
	    $(CHAINS_TXT) > $(CHAINS_BAD)/$(DESIGN)_chains.txt
	! $(WRITE_CHAINS) --compare $(CHAINS_BAD)/$(DESIGN)_chains.txt $(SCAN_LOG) > $(CHAINS_BAD)/compare.log 2>&1
	cat $(CHAINS_BAD)/compare.log
	grep -q '^chain 3: length [0-9]* described' $(CHAINS_BAD)/compare.log
	test $$(grep -c '^chain' $(CHAINS_BAD)/compare.log) -eq 1

# RTL from an unknown state, idle and with one set of the bench cases.
# RESET_SRC names a copy of the project that holds a mutant's RTL; an
# outline whose RTL is a patched copy (OUTLINE_SRC) takes that copy.
RESET_SRC     ?= $(if $(OUTLINE_SRC),$(ROOT)/$(OUTLINE_SRC),$(ROOT))
RESET_SOURCES  = $(addprefix $(RESET_SRC)/,$(shell sed -e 's://.*::' $(RESET_SRC)/rtl/files.f))
reset_files    = $(RESET_SRC)/tests/reset/reset_tb.sv $(BUILD)/reset/cells.v $(RESET_SOURCES) $(ROOT)/rtl/models/*.v

# $(call reset_run,NAME,PLUSARGS)
reset_run = $(call simulate,reset_tb,$(BUILD)/reset/$(1).log,$(reset_files) $(2)) \
            || { tail -n 15 $(BUILD)/reset/$(1).log; exit 1; }; grep -E '^reset|RESET' $(BUILD)/reset/$(1).log

.PHONY: reset-cells

reset-cells:
	mkdir -p $(BUILD)/reset
	$(CELL_MODELS) $(BUILD)/reset/cells.v --liberty $(SYNTH_LIBS) --sources $(RESET_SOURCES) > /dev/null

# The same case offered from the first cycle and checked against its
# results, with the release sampled one edge late, and with a second
# reset while a result leaves, at three phases of the clock and with the
# fall sampled one edge late, or inside the coupler packet at each phase
# of its write pairs.
RESET_CASE  = $(ROOT)/tests/cases/reset_first
reset_early = +reset_cycles=8 +early +stream=$(RESET_CASE)/stream.hex \
              +expected=$(RESET_CASE)/expected.hex +plan=$(RESET_CASE)/plan.hex

reset-sim: reset-cells
	$(call reset_run,idle,+reset_cycles=8)
	$(call reset_run,stream,+reset_cycles=8 +stream=$(ROOT)/tests/cases/reset_first/stream.hex)
	$(call reset_run,early,$(reset_early))
	$(call reset_run,release_late,$(reset_early) +late=release)
	$(call reset_run,second,$(reset_early) +output_reset)
	$(call reset_run,second_after_edge,$(reset_early) +output_reset +fall_at=1)
	$(call reset_run,second_before_edge,$(reset_early) +output_reset +fall_at=999)
	$(call reset_run,second_fall_late,$(reset_early) +output_reset +late=fall)
	$(call reset_run,coupler_reset,$(reset_early) +input_reset=12)
	$(call reset_run,coupler_reset_odd,$(reset_early) +input_reset=13)

# A reset of one cycle, below the minimum: outputs must stay unknown.
# Then each port opened in reset, both ports closed as rst_n falls, the
# synchronizer released one edge early, sts_busy held high one edge too
# long in a reset, a port hold raised for two edges on a waiting result
# and a store written in reset: each must fail by its own count.
# $(call reset_bad,NAME,PLUSARGS,PATTERN)
reset_bad = ! $(call simulate,reset_tb,$(BUILD)/reset/$(1).log,$(reset_files) $(reset_early) $(2)) && \
            grep -E '^reset|RESET' $(BUILD)/reset/$(1).log && \
            grep -q 'RESET FAIL' $(BUILD)/reset/$(1).log && grep -Eq '$(3)' $(BUILD)/reset/$(1).log

reset-sim-bad: reset-cells
	! $(call simulate,reset_tb,$(BUILD)/reset/short.log,$(reset_files) +reset_cycles=1)
	grep -E '^reset|RESET' $(BUILD)/reset/short.log
	grep -q 'RESET FAIL' $(BUILD)/reset/short.log
	$(call reset_bad,bad_tready,+fault=tready,tready high at [1-9])
	$(call reset_bad,bad_tvalid,+fault=tvalid,tvalid high at [1-9])
	$(call reset_bad,bad_close_in,+input_reset=12 +fault=close,disagree at [1-9][0-9]* s_axis)
	$(call reset_bad,bad_close_out,+output_reset +fault=close,and [1-9][0-9]* m_axis edges)
	grep -q 'window: [0-9]* s_axis and 0 m_axis' $(BUILD)/reset/bad_close_out.log
	$(call reset_bad,bad_open_early,+fault=open_early,releases not at the edges)
	grep -q 'tready high at [1-9]' $(BUILD)/reset/bad_open_early.log
	$(call reset_bad,bad_status,+output_reset +fault=status,not 0 at [1-9][0-9]* edges)
	$(call reset_bad,bad_hold_beat,+fault=port_hold,[1-9][0-9]* mismatches)
	$(call reset_bad,bad_store,+fault=store,stores: [1-9][0-9]* writes)

# The layout's netlist is proved against the synthesized netlist that
# the layout started from, and that netlist against the RTL, because
# the derivative's layout netlists get no answer against the RTL. Each
# job takes under a minute, so one still undecided after 15 minutes is
# stopped and run once more.
equiv: EQUIV_BUDGET = 900
equiv: EQUIV_TRIES  = 2
equiv: $(NETLIST) $(SYNTH_NETLIST)
	$(call equivalence,$(NETLIST),$(BUILD)/equiv,,,$(SYNTH_NETLIST))

# The bench's workload run with a monitor bound into every clock gate:
# each gate must close at least once. GATING_SRC names a copy of the
# project that holds a mutant's RTL, or the outline's copy as above.
.PHONY: gating-sim gating-sim-bad

GATING_SRC    ?= $(if $(OUTLINE_SRC),$(ROOT)/$(OUTLINE_SRC),$(ROOT))
GATING_DIR    ?= $(BUILD)/gating
GATING_SOURCES = $(addprefix $(GATING_SRC)/,$(shell sed -e 's://.*::' $(GATING_SRC)/rtl/files.f))

# Kit cells of the RTL (clock gates, spare cells) run on models made
# from the Liberty views.
gating-sim: bench-src
	mkdir -p $(GATING_DIR)
	$(CELL_MODELS) $(GATING_DIR)/cells.v --liberty $(SYNTH_LIBS) --sources $(GATING_SOURCES) > /dev/null
	cd $(ROOT) && $(call simulate,ccal_tb,$(GATING_DIR)/workload.log,$(BENCH_TB) $(GATING_DIR)/cells.v \
	    $(GATING_SOURCES) $(ROOT)/rtl/models/*.v $(ROOT)/tests/gating/gate_monitor.sv +test=workload) \
	    || { tail -n 15 $(GATING_DIR)/workload.log; exit 1; }
	grep '^gate ' $(GATING_DIR)/workload.log | sort -t' ' -k4 -g
	test $$(grep -c '^gate .*: open ' $(GATING_DIR)/workload.log) -eq $$(grep -c '^gate ' $(GATING_DIR)/workload.log)
	test $$(grep -c '^gate ' $(GATING_DIR)/workload.log) -gt 0

# Mutant 5 holds the correlator's first-stage gate open, which the
# bench passes: the monitor must find that gate alone never closed.
gating-sim-bad:
	rm -rf $(BUILD)/gating_bad && mkdir -p $(BUILD)/gating_bad/src
	cp -r $(ROOT)/rtl $(BUILD)/gating_bad/src/
	patch -p1 -s -d $(BUILD)/gating_bad/src < $(ROOT)/tests/mutants/05_corr_s1_gate_open.patch
	! $(MAKE) --no-print-directory gating-sim GATING_SRC=$(BUILD)/gating_bad/src GATING_DIR=$(BUILD)/gating_bad \
	    > $(BUILD)/gating_bad/make.log 2>&1
	grep 'FAIL' $(BUILD)/gating_bad/workload.log
	test $$(grep -c 'FAIL' $(BUILD)/gating_bad/workload.log) -eq 1
	grep -q 'u_correlator.u_cg_s1.u_gate_monitor: FAIL never closed' $(BUILD)/gating_bad/workload.log

# Survivors of the sign-off mutant run that no test can tell apart, each
# proved equal to its module's RTL from a reset. Mutant 90, which the
# bench catches, is the input that must fail. Mutant 108 must fail the
# reset simulation, which follows the stores' write strobes.
include $(ROOT)/tools/mutants.mk

.PHONY: mutant-proofs

MUTANT_PATCHES = $(ROOT)/tests/mutants
MUTANT_OUT    ?= $(BUILD)/mutants
SOLVER_FILES   = rtl/ccal_clock_gate.v rtl/ccal_solver.v

mutant-proofs:
	mkdir -p $(MUTANT_OUT)
	$(call mutant_proof,$(MUTANT_PATCHES)/96_solver_row_reset.patch,ccal_solver,$(MUTANT_OUT)/96,$(SOLVER_FILES))
	status=0; $(call mutant_proof,$(MUTANT_PATCHES)/90_solver_wait_free.patch,ccal_solver,$(MUTANT_OUT)/90,$(SOLVER_FILES)) \
	    > $(MUTANT_OUT)/90.txt 2>&1 || status=$$?; cat $(MUTANT_OUT)/90.txt; \
	    test $$status -eq 1 && grep -q '^mutant proof: different' $(MUTANT_OUT)/90.txt \
	    || { echo "mutant 90: exit $$status, not a difference"; exit 1; }
	rm -rf $(MUTANT_OUT)/108 && mkdir -p $(MUTANT_OUT)/108/src/tests
	cp -r $(ROOT)/rtl $(MUTANT_OUT)/108/src/
	cp -r $(ROOT)/tests/reset $(MUTANT_OUT)/108/src/tests/
	patch -p1 -s -d $(MUTANT_OUT)/108/src < $(MUTANT_PATCHES)/108_ingest_write_reset.patch
	! $(MAKE) --no-print-directory reset-sim BUILD=$(MUTANT_OUT)/108 RESET_SRC=$(MUTANT_OUT)/108/src \
	    > $(MUTANT_OUT)/108/reset.log 2>&1
	grep -E '^reset stores|RESET FAIL' $(MUTANT_OUT)/108/reset.log
	grep -q 'stores: [1-9][0-9]* writes' $(MUTANT_OUT)/108/reset.log

placed-picture: $(BUILD)/placed.def
	PICTURE_DEF=$< PICTURE_IMAGE=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/picture.tcl

# A floorplan trial: the placed layout 800 pixels wide with the global
# router's congested cells in red and the sliced columns in yellow
.PHONY: trial-picture

TRIAL_PICTURE    ?= $(BUILD)/trial.png
TRIAL_CONGESTION  = $(subst /results/,/reports/,$(FLOW_RESULTS))/congestion.rpt
die_height        = $(word 4,$(DIE_AREA))

trial-picture: $(BUILD)/placed.def
	PICTURE_DEF=$< PICTURE_IMAGE=$(BUILD)/trial_plain.png PICTURE_RESOLUTION=0.265 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/picture.tcl > $(BUILD)/trial_picture.log 2>&1
	test -s $(TRIAL_CONGESTION)
	sed -n 's/^\tbbox = (\([0-9.]*\), \([0-9.]*\)) - (\([0-9.]*\), \([0-9.]*\)).*/\1 \2 \3 \4/p' $(TRIAL_CONGESTION) | \
	    awk -v px=0.265 -v height=$(die_height) '{ printf "rectangle %d,%d %d,%d\n", $$1 / px, (height - $$4) / px, $$3 / px + 1, (height - $$2) / px + 1 }' \
	    > $(BUILD)/trial_congestion.mvg
	awk -v px=0.265 -v height=$(die_height) '{ printf "point %d,%d\n", $$2 / px, (height - $$3) / px }' \
	    $(FLOW_RESULTS)/slices.txt > $(BUILD)/trial_slices.mvg
	convert $(BUILD)/trial_plain.png -fill yellow -draw "$$(cat $(BUILD)/trial_slices.mvg)" \
	    -fill red -stroke red -draw "$$(cat $(BUILD)/trial_congestion.mvg)" -colors 64 PNG8:$(TRIAL_PICTURE)

# The routed layout, and a copy 800 pixels wide for the documents with
# each spare island framed in yellow
routed-picture: $(FINAL_RESULTS)/6_final.def
	mkdir -p $(BUILD)
	PICTURE_DEF=$< PICTURE_IMAGE=$(BUILD)/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/picture.tcl > $(BUILD)/routed_picture.log 2>&1
	mkdir -p $(ROOT)/doc/figures
	PICTURE_DEF=$< PICTURE_IMAGE=$(BUILD)/routed_small.png PICTURE_RESOLUTION=0.265 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/picture.tcl >> $(BUILD)/routed_picture.log 2>&1
	awk -v px=0.265 -v height=$(die_height) '$$1 == "island" { x = $$5 / px; y = (height - $$6) / px; \
	    printf "rectangle %d,%d %d,%d\n", x - 5, y - 3, x + 5, y + 3 }' $(FLOW_RESULTS)/spares.txt \
	    > $(BUILD)/islands.mvg
	test -s $(BUILD)/islands.mvg
	convert $(BUILD)/routed_small.png -fill none -stroke yellow -strokewidth 2 -draw "$$(cat $(BUILD)/islands.mvg)" \
	    -colors 64 PNG8:$(ROOT)/doc/figures/$(OUTLINE_BUILD)_routed.png

clean:
	rm -rf $(BUILD)

# ======================================================================
# Final netlist checks
# ======================================================================

.PHONY: check-floorplan-final scan-sim-final equiv-final ci

scan-sim-final:
	$(MAKE) scan-sim NETLIST=$(FINAL_RESULTS)/6_final.v

equiv-final:
	$(MAKE) equiv NETLIST=$(FINAL_RESULTS)/6_final.v

# ======================================================================
# Derivative and reset path checks
# ======================================================================

include $(ROOT)/scripts/narrow_checks.mk
include $(ROOT)/scripts/reset_paths.mk

# ======================================================================
# Continuous integration
# ======================================================================

# The checks of every landing run in three groups side by side, each
# with its own log under build/ci, and each runs to its end or to its
# first failure:
#
#   full      the flow through global placement with its own checks, then
#             placement; the constraints and taps of the placed DEF at
#             both grades; the floorplan, scan and reset checks with their
#             failing inputs, and the abstract check's; the equivalence of
#             the placed, scan-inserted netlist to the RTL
#   outlines  the compact outline through placement, with its early
#             sign-off and its floorplan checks; then the 256 x 32
#             derivative through global placement with the flow's own
#             checks, then placement, its early sign-off at both grades
#             and its floorplan checks with their failing inputs
#   function  model tests; the bench, coverage and mutants at both grades;
#             the mutants of the function changes in the project's
#             simulator
#
# Every group has a fixed number of threads, 15 in all, so that a run
# repeats. The full size takes 8 because the equivalence checker needs 8.
CI_LOGS   = $(ROOT)/build/ci
CI_OUT    = $(BUILD)/ci
CI_GROUPS = full outlines function
CI_TAIL   = 20

CI_THREADS_full     = 8
CI_THREADS_outlines = 4
CI_THREADS_function = 3

# The outline's early sign-off runs share the group's threads.
CI_EARLY_THREADS = $(shell expr $(NUM_CORES) / $(words $(OUTLINE_SIGNOFF)))

.PHONY: ci ci-full ci-compact ci-narrow ci-outlines ci-function ci-early

# $(call ci_group,GROUP): the group in the background, leaving its exit
# code and seconds in GROUP.status
ci_group = { start=$$(date +%s); \
             $(MAKE) --no-print-directory NUM_CORES=$(CI_THREADS_$(1)) ci-$(1) > $(CI_LOGS)/$(1).log 2>&1; \
             echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$(1).status; } &

# A group that failed shows its whole log.
ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(foreach group,$(CI_GROUPS),$(call ci_group,$(group))) wait; \
	passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	    code=1; seconds=0; \
	    [ -f $(CI_LOGS)/$$group.status ] && read code seconds < $(CI_LOGS)/$$group.status; \
	    minutes=$$(awk -v seconds=$$seconds 'BEGIN { printf "%.1f", seconds / 60 }'); \
	    if [ "$$code" = 0 ]; then \
	        passed=$$((passed + 1)); \
	        echo "==== $$group passed in $$minutes minutes, last lines of $(CI_LOGS)/$$group.log"; \
	        tail -n $(CI_TAIL) $(CI_LOGS)/$$group.log; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "==== $$group failed after $$minutes minutes (exit $$code), $(CI_LOGS)/$$group.log"; \
	        cat $(CI_LOGS)/$$group.log; \
	        echo "==== $$group: the steps after the failed one did not run"; \
	    fi; \
	done; \
	echo "groups: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

ci-full:
	$(MAKE) ci-flow
	$(MAKE) place early-def design-files
	$(MAKE) ci-early
	$(MAKE) check-floorplan check-floorplan-bad check-lef-bad reset-paths-bad
	$(MAKE) scan-sim scan-sim-bad reset-sim reset-sim-bad gating-sim gating-sim-bad
	$(MAKE) equiv

ci-compact:
	env -u CCAL_PERIOD $(MAKE) OUTLINE=compact synth floorplan place design-files
	env -u CCAL_PERIOD $(MAKE) OUTLINE=compact ci-early
	env -u CCAL_PERIOD $(MAKE) OUTLINE=compact check-floorplan check-outline-bad

ci-narrow:
	env -u CCAL_PERIOD $(MAKE) OUTLINE=narrow ci-flow
	env -u CCAL_PERIOD $(MAKE) OUTLINE=narrow place design-files
	env -u CCAL_PERIOD $(MAKE) OUTLINE=narrow ci-early
	env -u CCAL_PERIOD $(MAKE) OUTLINE=narrow check-floorplan check-narrow-bad

ci-outlines:
	$(MAKE) ci-compact
	$(MAKE) ci-narrow

ci-function:
	cd $(ROOT) && /usr/bin/python3 -m pytest -q tests
	$(MAKE) design-files
	cd $(ROOT) && env -u CCAL_SCAN_EN_FREE -u CCAL_PERIOD signoff run signoff/ccal.toml -j $(NUM_CORES) \
	    --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	cd $(ROOT) && env -u CCAL_SCAN_EN_FREE -u CCAL_PERIOD signoff run signoff/ccal_grade2.toml -j $(NUM_CORES) \
	    --only lock,design,bench --out $(CI_OUT)/function_grade2
	$(MAKE) mutants-change

# Early sign-off of each configuration of the outline, side by side,
# each run's lines together
ci-early:
	$(MAKE) -j $(words $(OUTLINE_SIGNOFF)) --output-sync=target $(addprefix ci-early-,$(OUTLINE_SIGNOFF))

ci-early-%:
	cd $(ROOT) && $(signoff_env) signoff run signoff/$*.toml --early $(BUILD)/placed.def -j $(CI_EARLY_THREADS)
