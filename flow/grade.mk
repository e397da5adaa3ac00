# The 1.1 GHz speed grade of release 1.3: both levels laid out anew from release 1.3's RTL, in the same outlines and
# ports, with the core clock at 909 ps. The grade runs the project's stages under block names of its own
# (tile_1100mhz, cluster_1100mhz), whose setup.tcl sources the release's settings and sets the grade's, in build
# folders of its own. The release's targets and folders are untouched.
ifndef grade_stages
grade_stages := 1

GRADE := 1100mhz
GRADE_SRC := build/src_$(GRADE)
GRADE_TILE := build/tile_$(GRADE)
GRADE_CLUSTER := build/cluster_$(GRADE)
GRADE_TILE_SDC := $(sort $(wildcard constraints/tile_$(GRADE)/*.sdc)) $(TILE_SDC)
GRADE_CLUSTER_SDC := $(sort $(wildcard constraints/cluster_$(GRADE)/*.sdc)) $(CLUSTER_SDC)
GRADE_TILE_SETTINGS := $(TILE_SETTINGS) $(sort $(wildcard flow/tile_$(GRADE)/*.tcl))
GRADE_CLUSTER_SETTINGS := $(CLUSTER_SETTINGS) $(sort $(wildcard flow/cluster_$(GRADE)/*.tcl))

# each level keeps the thread count of its recorded runs
build/tile_$(GRADE)/%: override THREADS = $(TILE_THREADS)
build/cluster_$(GRADE)/%: override THREADS = $(CLUSTER_THREADS)

# release 1.3's function: rtl/ with eco/rtl.patch and eco/rtl3.patch, applied to a copy
GRADE_PATCHES := eco/rtl.patch eco/rtl3.patch
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))

.PHONY: grade-sources grade-tile-synth grade-tile-floorplan grade-tile-place grade-tile-clock grade-tile-route \
  grade-tile-final grade-tile-views

grade-sources: $(GRADE_SRC)/applied

$(GRADE_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv)) $(GRADE_PATCHES),)

$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs.stamp
	@rm -rf $(GRADE_SRC)/rtl $@
	@cp -r rtl $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# the tile: synthesis at the grade's clock
grade-tile-synth: $(GRADE_TILE)/synth/tct_tile.v

$(GRADE_TILE)/synth.stamp: $(GRADE_SRC)/applied FORCE
	$(call content_stamp,$(GRADE_RTL_FILES) $(GRADE_TILE_SDC) tools/synth.tcl,tct_tile)

$(GRADE_TILE)/synth/tct_tile.v: $(GRADE_TILE)/synth.stamp
	@mkdir -p $(GRADE_TILE)/synth
	SYNTH_SDC_DIRS=constraints/tile $(call synth_run,tct_tile,constraints/tile_$(GRADE)/func.sdc,$(GRADE_TILE)/synth,$(GRADE_RTL_FILES)) \
	  > $(GRADE_TILE)/synth.log 2>&1 || { tail -20 $(GRADE_TILE)/synth.log; exit 1; }

# the tile's stages, each from the one before, as the release's
grade-tile-floorplan: $(GRADE_TILE)/floorplan.odb
grade-tile-place: $(GRADE_TILE)/place.odb
grade-tile-clock: $(GRADE_TILE)/clock.odb
grade-tile-route: $(GRADE_TILE)/route.odb

$(GRADE_TILE)/floorplan.stamp: $(GRADE_TILE)/synth/tct_tile.v FORCE
	$(call content_stamp,$(GRADE_TILE)/synth/tct_tile.v $(FLOW_LIBRARY) $(GRADE_TILE_SETTINGS) flow/tile/floorplan.tcl flow/grade/pin_table.tcl flow/tile_$(GRADE)/pins.txt \
	  $(GRADE_TILE_SDC),)

$(GRADE_TILE)/floorplan.odb: $(GRADE_TILE)/floorplan.stamp
	$(call flow_stage,tile_$(GRADE),floorplan)

$(GRADE_TILE)/place.stamp: $(GRADE_TILE)/floorplan.odb FORCE
	$(call content_stamp,$(GRADE_TILE)/floorplan.odb $(FLOW_LIBRARY) $(GRADE_TILE_SETTINGS) $(GRADE_TILE_SDC),)

$(GRADE_TILE)/place.odb: $(GRADE_TILE)/place.stamp
	$(call flow_stage,tile_$(GRADE),place)
	@cat $(GRADE_TILE)/place.timing.rpt

$(GRADE_TILE)/clock.stamp: $(GRADE_TILE)/place.odb FORCE
	$(call content_stamp,$(GRADE_TILE)/place.odb $(FLOW_LIBRARY) $(GRADE_TILE_SETTINGS) flow/tile/clock.tcl \
	  $(GRADE_TILE_SDC),)

$(GRADE_TILE)/clock.odb: $(GRADE_TILE)/clock.stamp
	$(call flow_stage,tile_$(GRADE),clock)
	@cat $(GRADE_TILE)/clock.timing.rpt

$(GRADE_TILE)/route.stamp: $(GRADE_TILE)/clock.odb FORCE
	$(call content_stamp,$(GRADE_TILE)/clock.odb $(FLOW_LIBRARY) $(GRADE_TILE_SETTINGS) $(GRADE_TILE_SDC),)

$(GRADE_TILE)/route.odb: $(GRADE_TILE)/route.stamp
	$(call flow_stage,tile_$(GRADE),route)
	@cat $(GRADE_TILE)/route.timing.rpt

endif
