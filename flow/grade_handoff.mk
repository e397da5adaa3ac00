# The 1.1 GHz grade's hand-off: both levels of flow/grade.mk, handed off by release 1.3's machinery (flow/handoff.mk
# with release 1.2's spare lists, flow/eco2_handoff.mk) into a folder of its own. It runs in a second make with the
# grade's files on its command line, as handoff-1.2 does, so nothing here changes the release's hand-off. The grade
# takes no spare, so release 1.3's part (flow/eco3_handoff.mk) stays off.
ifndef grade_handoff
grade_handoff := 1

GRADE_HANDOFF ?= build/handoff_$(GRADE)
GRADE_HANDOFF_SIGNOFF_TILE ?= $(SIGNOFF_OUT)/tile_$(GRADE)
GRADE_HANDOFF_SIGNOFF_CLUSTER ?= $(SIGNOFF_OUT)/cluster_$(GRADE)
GRADE_HANDOFF_CYCLE_PS := 909
GRADE_HANDOFF_VTS := R L SL
GRADE_HANDOFF_CELL_LEFS = $(foreach vt,$(GRADE_HANDOFF_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The sessions run under the grade's block names, whose settings hold the grade's constraints and its SLVT cells.
# The tile's abstract must be the one the grade's top was built on, byte for byte. The read-back takes the
# thresholds and the core cycle from the environment, which the command line sets for every recipe.
grade_handoff_settings = HANDOFF=$(GRADE_HANDOFF) HANDOFF_RELEASE=$(GRADE) THREADS=$(THREADS) \
  HANDOFF_TILE_BLOCK=tile_$(GRADE) HANDOFF_CLUSTER_BLOCK=cluster_$(GRADE) \
  HANDOFF_TILE_DB=$(GRADE_TILE)/eco2.odb HANDOFF_TILE_LAYOUT=$(GRADE_TILE)/final \
  HANDOFF_CLUSTER_DB=$(GRADE_CLUSTER)/slew.odb HANDOFF_CLUSTER_LAYOUT=$(GRADE_CLUSTER)/final \
  HANDOFF_CLUSTER_FIGURES=$(GRADE_CLUSTER)/floorplan.figures HANDOFF_CLUSTER_TILE_VIEWS=$(GRADE_TILE_VIEWS) \
  HANDOFF_RELEASED_ABSTRACT=$(GRADE_TILE_VIEWS)/tct_tile.lef \
  HANDOFF_SIGNOFF_TILE=$(GRADE_HANDOFF_SIGNOFF_TILE) HANDOFF_SIGNOFF_CLUSTER=$(GRADE_HANDOFF_SIGNOFF_CLUSTER) \
  HANDOFF_TILE_LEFS='$(GRADE_TILE_LEFS)' HANDOFF_CLUSTER_LEFS='$(GRADE_CLUSTER_LEFS)' \
  HANDOFF_CELL_LEFS='$(GRADE_HANDOFF_CELL_LEFS)' \
  HANDOFF_TILE_INPUTS='flow/tile/views.tcl $(GRADE_TILE_SETTINGS) $(GRADE_TILE_SDC)' \
  HANDOFF_CLUSTER_INPUTS='flow/cluster/views.tcl $(GRADE_CLUSTER_SETTINGS) flow/cluster/session.tcl $(GRADE_CLUSTER_SDC)' \
  HANDOFF_VTS='$(GRADE_HANDOFF_VTS)' HANDOFF_CYCLE_PS=$(GRADE_HANDOFF_CYCLE_PS) \
  HANDOFF_SELFTEST=build/selftest/handoff_$(GRADE) HANDOFF_ECO2_SELFTEST=build/selftest/handoff_$(GRADE)_eco2

# Without the block names the machinery would run the release's sessions, at 1,000 ps and without SLVT cells.
define grade_handoff_blocks
	@[ -n "$(HANDOFF_TILE_BLOCK)" ] && [ -n "$(HANDOFF_CLUSTER_BLOCK)" ] \
	  || { echo "fault: flow/handoff.mk names no block for the levels' sessions (HANDOFF_TILE_BLOCK)"; exit 1; }
endef

.PHONY: handoff-1100 handoff-1100-tile handoff-1100-selftest

handoff-1100 handoff-1100-tile handoff-1100-selftest: THREADS = 4

# every view of both levels, then the read-back; each level's manifest names the sign-off run that read its layout
handoff-1100:
	$(grade_handoff_blocks)
	@for run in $(GRADE_HANDOFF_SIGNOFF_TILE) $(GRADE_HANDOFF_SIGNOFF_CLUSTER); do \
	  [ -s $$run/report.json ] \
	    || { echo "fault: no sign-off run in $$run (report.json), which the manifest must name; run the level's sign-off first"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory handoff $(grade_handoff_settings)

# the tile's views alone, which need no sign-off run
handoff-1100-tile:
	$(grade_handoff_blocks)
	@$(MAKE) --no-print-directory $(addprefix $(GRADE_HANDOFF)/tile/,$(HANDOFF_TILE_FILES)) $(grade_handoff_settings)

# the read-back, the spare lister and the abstract's check on bad inputs, the cases built from the grade's views
handoff-1100-selftest:
	$(grade_handoff_blocks)
	@$(MAKE) --no-print-directory handoff-selftest $(grade_handoff_settings)

endif
