# ----------------------------------------------------------------------
# reset_paths.mk    Timing of the paths from rst_n
# ----------------------------------------------------------------------

.PHONY: reset-paths reset-paths-bad

# Every path from rst_n, through the set and clear arcs of flops too, in
# each mode and grade that the outline is signed off in, at SS and FF.
# Sign-off leaves those arcs out of its search, so this check times them
# on its own. No path may end at s_axis_tready or m_axis_tvalid, and
# every other must be constrained and meet its bound.
RESET_PATHS   ?= $(BUILD)/reset_paths
RESET_NETLIST ?= $(FINAL_RESULTS)/6_final.v
RESET_SPEF    ?= $(FINAL_RESULTS)/6_final.spef
RESET_JOBS    ?= 3

reset_runs   = $(foreach grade,$(OUTLINE_GRADES),$(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_grade$(grade)_$(corner))))
reset_field  = $(word $(1),$(subst _, ,$(2)))
reset_period = $(GRADE_$(patsubst grade%,%,$(call reset_field,2,$(1)))_PERIOD)
reset_corner = $(if $(filter ss,$(call reset_field,3,$(1))),SS,FF)
reset_libs   = $(call corner_libs,$(if $(filter SS,$(call reset_corner,$(1))),SLOW,FAST))

# Sign-off holds scan_en in each mode, which the layout flow's setting
# would free.
$(RESET_PATHS)/%.log:
	env -u CCAL_SCAN_EN_FREE CCAL_PERIOD=$(call reset_period,$*) \
	    RESET_MODE=$(call reset_field,1,$*) RESET_CORNER=$(call reset_corner,$*) \
	    RESET_LIBS="$(strip $(call reset_libs,$*))" RESET_NETLIST=$(RESET_NETLIST) RESET_SPEF=$(RESET_SPEF) \
	    RESET_SDC=$(ROOT)/constraints/ccal_$(call reset_field,1,$*).sdc \
	    sta -no_init -no_splash -exit $(ROOT)/scripts/reset_paths.tcl > $@ 2>&1

# Runs side by side, then the verdict of each. A run without its own
# verdict line fails as well.
reset-paths: $(RESET_NETLIST) $(RESET_SPEF)
	mkdir -p $(RESET_PATHS)
	rm -f $(RESET_PATHS)/*.log
	-$(MAKE) --no-print-directory -k -j$(RESET_JOBS) RESET_PATHS=$(RESET_PATHS) \
	    RESET_NETLIST=$(RESET_NETLIST) RESET_SPEF=$(RESET_SPEF) $(reset_runs:%=$(RESET_PATHS)/%.log)
	status=0; \
	for run in $(reset_runs); do \
	    log=$(RESET_PATHS)/$$run.log; \
	    grep -h '^reset paths: ' $$log 2>/dev/null || { echo "reset paths: FAIL ($$run): no verdict"; tail -3 $$log; }; \
	    grep -h '^output \|^worst setup' $$log | sed 's/^/    /'; \
	    grep -q '^reset paths: PASS' $$log || status=1; \
	done; \
	exit $$status

# A small netlist whose port hold pair is set asynchronously from rst_n
# and gates both handshake outputs, under the project's constraints:
# every run must fail on the path from rst_n to each output. A missing
# extraction must fail too.
RESET_BAD      = $(ROOT)/tests/cases/reset_paths_bad
RESET_BAD_WORK = $(BUILD)/reset_paths_bad

reset-paths-bad:
	mkdir -p $(RESET_BAD_WORK)
	! $(MAKE) --no-print-directory reset-paths RESET_PATHS=$(RESET_BAD_WORK) \
	    RESET_NETLIST=$(RESET_BAD)/ccal.v RESET_SPEF=$(RESET_BAD)/ccal.spef > $(RESET_BAD_WORK)/summary.txt 2>&1
	cat $(RESET_BAD_WORK)/summary.txt
	for run in $(reset_runs); do \
	    log=$(RESET_BAD_WORK)/$$run.log; \
	    grep -q '^reset paths: FAIL' $$log && \
	    grep -q '^FAIL  rst_n reaches s_axis_tready: rst_n -> .* -> u_reset.port_sync/SETN -> u_reset.port_sync/QN' $$log && \
	    grep -q '^FAIL  rst_n reaches m_axis_tvalid: rst_n -> ' $$log && \
	    grep -q '^output s_axis_tready reached setup -\?[0-9]' $$log && \
	    grep -q '^output m_axis_tvalid reached setup -\?[0-9]' $$log \
	    || { echo "$$run: not the expected failure"; exit 1; }; \
	done
	grep -q '^FAIL  setup slack -[0-9.]* ps from rst_n to s_axis_tready' $(RESET_BAD_WORK)/func_grade1_ss.log
	rm -rf $(RESET_BAD_WORK)/missing && mkdir -p $(RESET_BAD_WORK)/missing
	! $(MAKE) --no-print-directory RESET_PATHS=$(RESET_BAD_WORK)/missing RESET_NETLIST=$(RESET_BAD)/ccal.v \
	    RESET_SPEF=$(RESET_BAD_WORK)/none.spef $(RESET_BAD_WORK)/missing/func_grade1_ss.log > /dev/null 2>&1
	! grep -q '^reset paths: PASS' $(RESET_BAD_WORK)/missing/func_grade1_ss.log
	grep -q 'none.spef cannot be read' $(RESET_BAD_WORK)/missing/func_grade1_ss.log
