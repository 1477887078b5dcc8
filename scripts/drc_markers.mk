# ----------------------------------------------------------------------
# drc_markers.mk    DRC markers that a metal change adds
# ----------------------------------------------------------------------

.PHONY: drc-new-markers drc-new-markers-bad

# Markers of the whole-die DRC of the release and of its change, compared
# by location, with the nets at each new or vanished marker on the two
# final DEFs and whether the change routed them. Without the release's
# report (DRC_MARKERS_BEFORE=wiring) every marker of the change on a
# changed net is dated by the wiring of the release instead. An undated
# or unattributed marker fails the target.
DRC_MARKERS_RULES  ?= M4.S.5 M5.S.5
DRC_MARKERS_BEFORE ?= $(DRC_FULL)
DRC_MARKERS_AFTER  ?= $(METAL_BUILD)/drc_full
DRC_MARKERS_DIR    ?= $(METAL_BUILD)/drc_markers
DRC_MARKERS_LEFS    = $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_1x_*.lef) $(DRC_PAIRS_LEFS)
DRC_MARKERS         = python3 $(ROOT)/scripts/drc_new_markers.py --lef $(DRC_MARKERS_LEFS) \
                      $(DRC_MARKERS_RULES:%=--rule %) --touched $(METAL_WORK)/last/touched.txt \
                      --before-def $(METAL_RELEASE)/6_final.def --after-def $(METAL_RESULTS)/6_final.def

drc_markers_before = $(if $(filter wiring,$(DRC_MARKERS_BEFORE)),--by-wiring,--before $(DRC_MARKERS_BEFORE)/*.lyrdb)

drc-new-markers:
	mkdir -p $(DRC_MARKERS_DIR)
	$(DRC_MARKERS) $(drc_markers_before) --after $(DRC_MARKERS_AFTER)/*.lyrdb \
	    > $(DRC_MARKERS_DIR)/new_markers.rpt; status=$$?; \
	sed -n '/^rule/,/^$$/p' $(DRC_MARKERS_DIR)/new_markers.rpt; \
	grep '^FAIL' $(DRC_MARKERS_DIR)/new_markers.rpt; exit $$status

# The change's own reports twice over, once without the M4 section and
# once with a marker added in the die's corner, where no wire runs: the
# first must stop for the missing rule and the second for the marker
# that no net carries.
DRC_MARKERS_CASE = $(ROOT)/tests/cases/drc_markers_bad
DRC_MARKERS_BAD  = $(DRC_MARKERS_DIR)/bad

drc-new-markers-bad:
	rm -rf $(DRC_MARKERS_BAD) && mkdir -p $(DRC_MARKERS_BAD)
	sed '/<items>/r $(DRC_MARKERS_CASE)/corner_marker.xml' $(DRC_MARKERS_AFTER)/m4.lyrdb > $(DRC_MARKERS_BAD)/m4.lyrdb
	! $(DRC_MARKERS) --before $(DRC_MARKERS_AFTER)/*.lyrdb \
	    --after $(filter-out %/m4.lyrdb,$(wildcard $(DRC_MARKERS_AFTER)/*.lyrdb)) 2> $(DRC_MARKERS_BAD)/section.log
	! $(DRC_MARKERS) --before $(DRC_MARKERS_AFTER)/*.lyrdb \
	    --after $(filter-out %/m4.lyrdb,$(wildcard $(DRC_MARKERS_AFTER)/*.lyrdb)) $(DRC_MARKERS_BAD)/m4.lyrdb \
	    > $(DRC_MARKERS_BAD)/corner.rpt
	cat $(DRC_MARKERS_BAD)/section.log
	grep '^FAIL' $(DRC_MARKERS_BAD)/corner.rpt
	grep -q 'no report of the changed layout ran the rule M4.S.5' $(DRC_MARKERS_BAD)/section.log
	grep -q '^FAIL  new M4.S.5 marker at 1.000 1.000 1.040 1.000 cannot be attributed' $(DRC_MARKERS_BAD)/corner.rpt
	test $$(grep -c '^FAIL' $(DRC_MARKERS_BAD)/corner.rpt) -eq 1
