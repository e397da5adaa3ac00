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
GRADE_TILE_SETTINGS := $(TILE_SETTINGS) flow/tile_$(GRADE)/setup.tcl
GRADE_CLUSTER_SETTINGS := $(CLUSTER_SETTINGS) flow/cluster_$(GRADE)/setup.tcl

# each level keeps the thread count of its recorded runs
build/tile_$(GRADE)/%: override THREADS = $(TILE_THREADS)
build/cluster_$(GRADE)/%: override THREADS = $(CLUSTER_THREADS)

# release 1.3's function and bench: rtl/, tb/ and model/ with the release's patches, applied to a copy
GRADE_PATCHES := eco/rtl.patch eco/rtl3.patch eco/bench.patch eco/bench2.patch eco/bench3.patch eco/rtl4.patch eco/bench4.patch
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))

.PHONY: grade-sources grade-tile-synth grade-tile-floorplan grade-tile-place grade-tile-clock grade-tile-route \
  grade-tile-final grade-tile-views

grade-sources: $(GRADE_SRC)/applied

$(GRADE_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.sh tb/models/*.v model/*.sv)) $(GRADE_PATCHES),)

$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs.stamp
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $@
	@cp -r rtl tb model $(GRADE_SRC)/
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

# the tile's spare cells by release 1.2's plan, placed on the routed tile with its nets held (release 1.2's stages)
.PHONY: grade-tile-spares grade-tile-views grade-tile-final

grade-tile-spares: $(GRADE_TILE)/eco2.odb

$(GRADE_TILE)/eco2.stamp: $(GRADE_TILE)/route.odb FORCE
	$(call content_stamp,$(GRADE_TILE)/route.odb $(GRADE_TILE)/route.def $(FLOW_LIBRARY) $(GRADE_TILE_SETTINGS) \
	  $(GRADE_TILE_SDC) $(ECO2_COMMON) flow/tile/eco2.tcl flow/tile/eco2_route.tcl flow/tile/eco2_final.tcl,$(SPARE_PLAN_DISTANCE) $(SPARE_PLAN_KIT_DISTANCE) $(SPARE_RATE))

$(GRADE_TILE)/eco2.odb: $(GRADE_TILE)/eco2.stamp
	$(call eco2_steps,$(GRADE_TILE),tile_$(GRADE),$(GRADE_TILE)/route.odb,$(GRADE_TILE)/route.def)

# the tile's layout: DEF, netlist and GDS (the cells' layouts of all three thresholds)
GRADE_CELL_GDS := $(TILE_CELL_GDS) $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GRADE_TILE_LEFS := $(TILE_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

grade-tile-final: $(GRADE_TILE)/final/tct_tile.gds

$(GRADE_TILE)/final/tct_tile.def: $(GRADE_TILE)/eco2.odb
	@mkdir -p $(GRADE_TILE)/final
	cp $(GRADE_TILE)/eco2.def $@
	cp $(GRADE_TILE)/eco2.v $(GRADE_TILE)/final/tct_tile.v

$(GRADE_TILE)/final/tct_tile.gds: $(GRADE_TILE)/final/tct_tile.def flow/lib/gds.py
	klayout -zz -rd def_file=$(GRADE_TILE)/final/tct_tile.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GRADE_TILE_LEFS)" -rd cells="$(GRADE_CELL_GDS)" -rd top=tct_tile -rd out=$@ -r flow/lib/gds.py

# the tile's views for the top, from the tile with its spares: the abstract, and one timing view a session for each
# corner; the views session opens route.odb of its build folder, so a folder with a link stands in
GRADE_TILE_VIEWS := $(GRADE_CLUSTER)/tile

grade-tile-views: $(GRADE_TILE_VIEWS)/tct_tile.lef

$(GRADE_TILE_VIEWS)/views.stamp: $(GRADE_TILE)/eco2.odb FORCE
	$(call content_stamp,$(GRADE_TILE)/eco2.odb flow/tile/views.tcl $(FLOW_LIBRARY) $(GRADE_TILE_SETTINGS) $(GRADE_TILE_SDC),$(TILE_VIEW_CORNERS))

$(GRADE_TILE_VIEWS)/tct_tile.lef: $(GRADE_TILE_VIEWS)/views.stamp
	@mkdir -p $(GRADE_TILE)/views_source
	@ln -sfn ../eco2.odb $(GRADE_TILE)/views_source/route.odb
	@for view in lef $(TILE_VIEW_CORNERS); do \
	  FLOW_BLOCK=tile_$(GRADE) FLOW_STAGE=views FLOW_BUILD=$(GRADE_TILE)/views_source FLOW_THREADS=$(THREADS) \
	    FLOW_VIEW_SOURCE=route FLOW_VIEW=$$view FLOW_VIEWS=$(GRADE_TILE_VIEWS) \
	    $(call pnr_run,$(GRADE_TILE_VIEWS)/views_$$view.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -5 $(GRADE_TILE_VIEWS)/views_$$view.log; exit 1; }; \
	done

# the top: synthesis at the grade's clock, the tile a black box timed by the grade tile's slow-corner view
.PHONY: grade-cluster-synth grade-cluster-floorplan grade-cluster-place grade-cluster-clock grade-cluster-route \
  grade-cluster-eco grade-cluster-spacing grade-cluster-spares grade-cluster-final

grade-cluster-synth: $(GRADE_CLUSTER)/synth/tct_cluster.v

$(GRADE_CLUSTER)/synth.stamp: $(GRADE_TILE_VIEWS)/tct_tile.lef FORCE
	$(call content_stamp,$(GRADE_RTL_FILES) $(GRADE_CLUSTER_SDC) tools/synth_cluster.tcl $(GRADE_TILE_VIEWS)/tct_tile_ss.lib,tct_cluster)

$(GRADE_CLUSTER)/synth/tct_cluster.v: $(GRADE_CLUSTER)/synth.stamp
	@mkdir -p $(GRADE_CLUSTER)/synth
	SYNTH_SDC_DIRS=constraints/cluster $(call synth_cluster_run,tct_cluster,constraints/cluster_$(GRADE)/func.sdc,$(GRADE_CLUSTER)/synth,$(GRADE_TILE_VIEWS)/tct_tile_ss.lib,$(GRADE_RTL_FILES)) \
	  > $(GRADE_CLUSTER)/synth.log 2>&1 || { tail -20 $(GRADE_CLUSTER)/synth.log; exit 1; }

grade-cluster-floorplan: $(GRADE_CLUSTER)/floorplan.odb
grade-cluster-place: $(GRADE_CLUSTER)/place.odb
grade-cluster-clock: $(GRADE_CLUSTER)/clock.odb
grade-cluster-route: $(GRADE_CLUSTER)/route.odb
grade-cluster-eco: $(GRADE_CLUSTER)/eco.odb
grade-cluster-spacing: $(GRADE_CLUSTER)/spacing.odb

GRADE_CLUSTER_VIEWS := $(GRADE_TILE_VIEWS)/tct_tile.lef $(GRADE_TILE_VIEWS)/tct_tile_ss.lib $(GRADE_TILE_VIEWS)/tct_tile_ff.lib

$(GRADE_CLUSTER)/floorplan.stamp: $(GRADE_CLUSTER)/synth/tct_cluster.v FORCE
	$(call content_stamp,$(GRADE_CLUSTER)/synth/tct_cluster.v $(GRADE_CLUSTER_VIEWS) $(FLOW_LIBRARY) \
	  $(GRADE_CLUSTER_SETTINGS) flow/cluster/floorplan.tcl flow/grade/pin_table.tcl flow/cluster_$(GRADE)/pins.txt $(GRADE_CLUSTER_SDC),)

$(GRADE_CLUSTER)/floorplan.odb: $(GRADE_CLUSTER)/floorplan.stamp
	$(call flow_stage,cluster_$(GRADE),floorplan)

# each later stage of the top from the one before: $(call grade_cluster_stage,STAGE,FROM,SCRIPTS)
define grade_cluster_stage
$(GRADE_CLUSTER)/$(1).stamp: $(GRADE_CLUSTER)/$(2).odb FORCE
	$$(call content_stamp,$(GRADE_CLUSTER)/$(2).odb $(GRADE_CLUSTER_VIEWS) $(FLOW_LIBRARY) $(GRADE_CLUSTER_SETTINGS) \
	  flow/cluster/session.tcl $(3) $(GRADE_CLUSTER_SDC),)

$(GRADE_CLUSTER)/$(1).odb: $(GRADE_CLUSTER)/$(1).stamp
	$$(call flow_stage,cluster_$(GRADE),$(1))
	@cat $(GRADE_CLUSTER)/$(1).timing.rpt
endef
$(eval $(call grade_cluster_stage,place,floorplan,flow/cluster/place.tcl))
$(eval $(call grade_cluster_stage,clock,place,flow/cluster/clock.tcl))
$(eval $(call grade_cluster_stage,route,clock,flow/cluster/route.tcl))
$(eval $(call grade_cluster_stage,eco,route,flow/cluster/eco.tcl))

# the routed top extracted as sign-off extracts it, and nets near the slew limit on it spaced on M7
GRADE_CLUSTER_LEFS := $(CLUSTER_LEFS:$(abspath $(TILE_VIEWS)/tct_tile.lef)=) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(abspath $(GRADE_TILE_VIEWS)/tct_tile.lef)

$(GRADE_CLUSTER)/coupled.stamp: $(GRADE_CLUSTER)/eco.odb FORCE
	$(call content_stamp,$(GRADE_CLUSTER)/eco.def $(GRADE_CLUSTER_LEFS) $(PLATFORM)/setRC.tcl flow/cluster/coupled.tcl,)

$(GRADE_CLUSTER)/eco.coupled.spef: $(GRADE_CLUSTER)/coupled.stamp
	FLOW_COUPLED_LEFS="$(GRADE_CLUSTER_LEFS)" FLOW_COUPLED_DEF=$(GRADE_CLUSTER)/eco.def FLOW_COUPLED_RC=$(PLATFORM)/setRC.tcl \
	  FLOW_COUPLED_RULES=$(PLATFORM)/rcx_patterns.rules FLOW_COUPLED_SPEF=$@.tmp \
	  openroad -no_splash -exit -threads $(THREADS) flow/cluster/coupled.tcl > $(GRADE_CLUSTER)/coupled.log 2>&1 \
	  || { tail -5 $(GRADE_CLUSTER)/coupled.log; exit 1; }
	mv $@.tmp $@

$(GRADE_CLUSTER)/spacing.stamp: $(GRADE_CLUSTER)/eco.coupled.spef FORCE
	$(call content_stamp,$(GRADE_CLUSTER)/eco.odb $(GRADE_CLUSTER)/eco.coupled.spef $(GRADE_CLUSTER_VIEWS) $(FLOW_LIBRARY) \
	  $(GRADE_CLUSTER_SETTINGS) flow/cluster/session.tcl flow/cluster/spacing.tcl $(GRADE_CLUSTER_SDC),)

$(GRADE_CLUSTER)/spacing.odb: $(GRADE_CLUSTER)/spacing.stamp
	$(call flow_stage,cluster_$(GRADE),spacing)
	@cat $(GRADE_CLUSTER)/spacing.timing.rpt

# the top's spare cells by release 1.2's plan, on the spaced top with its nets held. The islands of each kind are
# planned at 46 um, not 52: in G5 at 52 um, 89 cells of the top ended beyond 60 um of an XOR2 spare (63.6 um at
# the farthest), and 46 and 81 beyond an AO22 and a scan flop spare.
GRADE_SPARE_PLAN_KIT_DISTANCE := 46
$(GRADE_CLUSTER)/eco2.stamp $(GRADE_CLUSTER)/eco2.odb: private SPARE_PLAN_KIT_DISTANCE = $(GRADE_SPARE_PLAN_KIT_DISTANCE)

grade-cluster-spares: $(GRADE_CLUSTER)/eco2.odb

$(GRADE_CLUSTER)/eco2.stamp: $(GRADE_CLUSTER)/spacing.odb FORCE
	$(call content_stamp,$(GRADE_CLUSTER)/spacing.odb $(GRADE_CLUSTER)/spacing.def $(GRADE_CLUSTER_VIEWS) $(FLOW_LIBRARY) \
	  $(GRADE_CLUSTER_SETTINGS) flow/cluster/session.tcl $(GRADE_CLUSTER_SDC) $(ECO2_COMMON) flow/cluster_$(GRADE)/eco2.tcl \
	  flow/cluster/eco2_route.tcl flow/cluster/eco2_final.tcl,$(SPARE_PLAN_DISTANCE) $(SPARE_PLAN_KIT_DISTANCE) $(SPARE_RATE))

$(GRADE_CLUSTER)/eco2.odb: $(GRADE_CLUSTER)/eco2.stamp
	$(call eco2_steps,$(GRADE_CLUSTER),cluster_$(GRADE),$(GRADE_CLUSTER)/spacing.odb,$(GRADE_CLUSTER)/spacing.def)

# the last round on the top with its spares: nets near the slew limit on the coupled extraction, repaired alone
.PHONY: grade-cluster-slew
grade-cluster-slew: $(GRADE_CLUSTER)/slew.odb

$(GRADE_CLUSTER)/eco2_coupled.stamp: $(GRADE_CLUSTER)/eco2.odb FORCE
	$(call content_stamp,$(GRADE_CLUSTER)/eco2.def $(GRADE_CLUSTER_LEFS) $(PLATFORM)/setRC.tcl flow/cluster/coupled.tcl,)

$(GRADE_CLUSTER)/eco2.coupled.spef: $(GRADE_CLUSTER)/eco2_coupled.stamp
	FLOW_COUPLED_LEFS="$(GRADE_CLUSTER_LEFS)" FLOW_COUPLED_DEF=$(GRADE_CLUSTER)/eco2.def FLOW_COUPLED_RC=$(PLATFORM)/setRC.tcl \
	  FLOW_COUPLED_RULES=$(PLATFORM)/rcx_patterns.rules FLOW_COUPLED_SPEF=$@.tmp \
	  openroad -no_splash -exit -threads $(THREADS) flow/cluster/coupled.tcl > $(GRADE_CLUSTER)/eco2_coupled.log 2>&1 \
	  || { tail -5 $(GRADE_CLUSTER)/eco2_coupled.log; exit 1; }
	mv $@.tmp $@

$(GRADE_CLUSTER)/slew.stamp: $(GRADE_CLUSTER)/eco2.coupled.spef FORCE
	$(call content_stamp,$(GRADE_CLUSTER)/eco2.odb $(GRADE_CLUSTER)/eco2.coupled.spef $(GRADE_CLUSTER_VIEWS) \
	  $(FLOW_LIBRARY) $(GRADE_CLUSTER_SETTINGS) flow/cluster/session.tcl flow/cluster_$(GRADE)/slew.tcl $(GRADE_CLUSTER_SDC),)

$(GRADE_CLUSTER)/slew.odb: $(GRADE_CLUSTER)/slew.stamp
	$(call flow_stage,cluster_$(GRADE),slew)
	@cat $(GRADE_CLUSTER)/slew.timing.rpt

# the top's layout: DEF, netlist, and the GDS with the grade tile's GDS in every instance
grade-cluster-final: $(GRADE_CLUSTER)/final/tct_cluster.gds

$(GRADE_CLUSTER)/final/tct_cluster.def: $(GRADE_CLUSTER)/slew.odb
	@mkdir -p $(GRADE_CLUSTER)/final
	cp $(GRADE_CLUSTER)/slew.def $@
	cp $(GRADE_CLUSTER)/slew.v $(GRADE_CLUSTER)/final/tct_cluster.v

$(GRADE_CLUSTER)/final/tct_cluster.gds: $(GRADE_CLUSTER)/final/tct_cluster.def $(GRADE_TILE)/final/tct_tile.gds flow/cluster/gds.py
	klayout -zz -rd def_file=$(GRADE_CLUSTER)/final/tct_cluster.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GRADE_CLUSTER_LEFS)" -rd cells="$(GRADE_CELL_GDS)" -rd tile_gds=$(GRADE_TILE)/final/tct_tile.gds \
	  -rd top=tct_cluster -rd out=$@ -r flow/cluster/gds.py

# sign-off's supply sources at the grade's bump sites, as for the release (make cluster-power-sources)
.PHONY: grade-power-sources grade-pin-tables

grade-power-sources: $(GRADE_CLUSTER)/floorplan.odb
	python3 flow/cluster/power_sources.py $(GRADE_CLUSTER)/floorplan.bumps $(GRADE_CLUSTER)/floorplan.def $(BUMP_PAD_UM) \
	  signoff/cluster_$(GRADE).toml

# the pin tables that keep release 1.3's pins: the tile's from release 1.0's routed tile, whose pins releases 1.2 and
# 1.3 keep, and the top's from release 1.3's changed top
grade-pin-tables: $(TILE)/final/tct_tile.def $(ECO3)/final/tct_cluster.def
	python3 flow/grade/pin_table.py $(TILE)/final/tct_tile.def flow/tile_$(GRADE)/pins.txt
	python3 flow/grade/pin_table.py $(ECO3)/final/tct_cluster.def flow/cluster_$(GRADE)/pins.txt

# the specification's ceiling of 32% SLVT cells at each level, the kinds of cell kept out of SLVT, and the count of
# hold buffers; the self-tests hold the tile to 1%, and give a case with an SLVT spare, which both must fail
.PHONY: grade-vt-share grade-vt-share-selftest grade-tile-early

SLVT_CEILING := 32

# these read the final layouts as they stand, so that lanes beside them never start a stage
grade-vt-share:
	$(call need_file,$(GRADE_TILE)/final/tct_tile.def)
	$(call need_file,$(GRADE_CLUSTER)/final/tct_cluster.def)
	@python3 flow/grade/vt_share.py $(GRADE_TILE)/final/tct_tile.def $(SLVT_CEILING) > $(GRADE_TILE)/vt_share.txt; \
	  status=$$?; sed 's/^/tile: /' $(GRADE_TILE)/vt_share.txt; exit $$status
	@python3 flow/grade/vt_share.py $(GRADE_CLUSTER)/final/tct_cluster.def $(SLVT_CEILING) > $(GRADE_CLUSTER)/vt_share.txt; \
	  status=$$?; sed 's/^/top: /' $(GRADE_CLUSTER)/vt_share.txt; exit $$status

grade-vt-share-selftest:
	$(call need_file,$(GRADE_TILE)/final/tct_tile.def)
	@if python3 flow/grade/vt_share.py $(GRADE_TILE)/final/tct_tile.def 1 > $(GRADE_TILE)/vt_selftest.log; then \
	  echo "SLVT ceiling of 1%: passed"; exit 1; fi
	@grep '^fault' $(GRADE_TILE)/vt_selftest.log | sed 's/^/SLVT ceiling of 1%: /'
	@if python3 flow/grade/vt_share.py tests/cases/grade_vt/slvt_spare.def $(SLVT_CEILING) > $(GRADE_TILE)/vt_selftest.log; then \
	  echo "SLVT spare: passed"; exit 1; fi
	@grep '^fault' $(GRADE_TILE)/vt_selftest.log | sed 's/^/SLVT spare: /'

# sign-off's early checks of the grade tile's synthesized netlist, as CI runs them
grade-tile-early: $(GRADE_TILE)/synth/tct_tile.v
	signoff run signoff/tile_$(GRADE).toml --early $(GRADE_TILE)/synth/tct_tile.v --out $(SIGNOFF_OUT)/tile_$(GRADE).early

# the functional sign-off and the mutants of the current top's sources, as CI runs them; the mutants on one core, as
# tile-mutants explains
.PHONY: grade-cluster-function grade-cluster-mutants

grade-cluster-function: grade-sources
	signoff run signoff/cluster_$(GRADE).toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/cluster_$(GRADE).function

grade-cluster-mutants: grade-sources
	signoff run signoff/cluster_$(GRADE).toml --only mutants -j 1 --out $(SIGNOFF_OUT)/cluster_$(GRADE).mutants

# pictures of both routed levels, drawn by OpenROAD from the final DEFs, for the documents
.PHONY: grade-pictures

grade-pictures: $(GRADE_TILE)/final/tct_tile.def $(GRADE_CLUSTER)/final/tct_cluster.def flow/cluster/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_LEFS="$(GRADE_TILE_LEFS)" FLOW_PICTURE_DEF=$(GRADE_TILE)/final/tct_tile.def \
	  FLOW_PICTURE=doc/images/tile_$(GRADE).png openroad -no_splash -exit -threads 4 flow/cluster/picture.tcl \
	  > $(GRADE_TILE)/picture.log 2>&1 || { tail -5 $(GRADE_TILE)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_LEFS="$(GRADE_CLUSTER_LEFS)" FLOW_PICTURE_DEF=$(GRADE_CLUSTER)/final/tct_cluster.def \
	  FLOW_PICTURE=doc/images/cluster_$(GRADE).png openroad -no_splash -exit -threads 4 flow/cluster/picture.tcl \
	  > $(GRADE_CLUSTER)/picture.log 2>&1 || { tail -5 $(GRADE_CLUSTER)/picture.log; exit 1; }

# power by group of both grades at each level, from the sign-off runs of release 1.3 and of the grade
.PHONY: grade-power-groups
grade-power-groups:
	@python3 flow/grade/power_groups.py "Tile 1.3=$(SIGNOFF_OUT)/tile_eco2" "Tile 1.1 GHz=$(SIGNOFF_OUT)/tile_$(GRADE)" \
	  "Top 1.3=$(SIGNOFF_OUT)/cluster_eco3" "Top 1.1 GHz=$(SIGNOFF_OUT)/cluster_$(GRADE)"

# The grade's whole sign-off: both levels from RTL to GDS, the sign-off command on the tile and on the top with the
# release bars, and the project's own checks. Each line runs its lanes side by side; the top's sign-off starts after
# the tile's, whose power and judged GDS it reads when it starts.
.PHONY: grade-tile-signoff grade-cluster-signoff signoff-1100 tile-1000-signoff cluster-1000-signoff signoff

grade-tile-signoff:
	signoff run signoff/tile_$(GRADE).toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_BARS)

grade-cluster-signoff:
	signoff run signoff/cluster_$(GRADE).toml -j $(SIGNOFF_CLUSTER_CORES) $(SIGNOFF_BARS)

# the same layouts signed off at the 1.0 GHz core clock, with the release's constraints and limits
tile-1000-signoff:
	signoff run signoff/tile_1000mhz.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_BARS)

cluster-1000-signoff:
	signoff run signoff/cluster_1000mhz.toml -j $(SIGNOFF_CLUSTER_CORES) $(SIGNOFF_BARS)

# Release 1.5: the grade's layouts, signed off at 909 ps and at 1,000 ps, with the project's own checks, the bench's
# reset cases and their self-test, and the grade's views. The two top runs share the cores.
signoff:
	@tests/landing.sh grade-cluster-final,grade-tile-final,check-cell-models || exit 1; \
	status=0; \
	tests/landing.sh grade-tile-signoff tile-1000-signoff $(GRADE_LAYOUT_CHECKS) \
	  grade-vt-share,grade-vt-share-selftest,grade-tile-targets,grade-tile-targets-selftest,bench4-selftest || status=1; \
	SIGNOFF_CLUSTER_CORES=7 tests/landing.sh grade-cluster-signoff cluster-1000-signoff || status=1; \
	tests/landing.sh $(GRADE_RUN_CHECKS) grade-edge-skew,grade-edge-skew-selftest,flat-timing-1000 \
	  handoff-1100,handoff-1100-selftest || status=1; \
	exit $$status

signoff-1100:
	@tests/landing.sh grade-cluster-final,grade-tile-final,check-cell-models || exit 1; \
	status=0; \
	tests/landing.sh grade-tile-signoff $(GRADE_LAYOUT_CHECKS) grade-vt-share,grade-vt-share-selftest,grade-tile-targets,grade-tile-targets-selftest || status=1; \
	tests/landing.sh grade-cluster-signoff || status=1; \
	tests/landing.sh $(GRADE_RUN_CHECKS) grade-edge-skew,grade-edge-skew-selftest handoff-1100,handoff-1100-selftest || status=1; \
	exit $$status

# The routed targets that sign-off does not measure (SLVT share, macro input slack at SS with the collars, read and
# load register stages, scan chains) on the grade's tile with its spares, the top's load stages counted on the
# grade's top, as release 1.2's tile-eco2-targets. The check opens a stage's database by name, so folders of links
# stand in. The chain counts may miss by the spare flops alone (flow/check/spare_misses.py).
.PHONY: grade-tile-targets grade-tile-targets-selftest

GRADE_ROUTED = build/checks_$(GRADE)/routed
GRADE_ROUTED_CASES = $(ROUTED_CASES) tests/cases/eco2_checks/unused_flop.tcl

define grade_routed_sources
	$(call need_file,$(GRADE_TILE)/eco2.odb)
	$(call need_file,$(GRADE_CLUSTER)/slew.odb)
	$(call need_file,$(GRADE_TILE)/final/tct_tile.v)
	$(call need_file,$(GRADE_TILE_VIEWS)/tct_tile.lef)
	@mkdir -p $(GRADE_ROUTED)/tile_source $(GRADE_ROUTED)/top_source
	@ln -sfn $(abspath $(GRADE_TILE)/eco2.odb) $(GRADE_ROUTED)/tile_source/route.odb
	@ln -sfn $(abspath $(GRADE_TILE)/floorplan.figures) $(GRADE_ROUTED)/tile_source/floorplan.figures
	@ln -sfn $(abspath $(GRADE_TILE)/scan_chains.txt) $(GRADE_ROUTED)/tile_source/scan_chains.txt
	@ln -sfn $(abspath $(GRADE_CLUSTER)/slew.odb) $(GRADE_ROUTED)/top_source/place.odb
	@ln -sfn $(abspath $(GRADE_TILE_VIEWS)) $(GRADE_ROUTED)/top_source/tile
	@python3 flow/check/spare_cells.py --netlist $(GRADE_TILE)/final/tct_tile.v --top tct_tile > $(GRADE_ROUTED)/tile.spares \
	  || { cat $(GRADE_ROUTED)/tile.spares; exit 1; }
	@FLOW_BLOCK=cluster_$(GRADE) FLOW_STAGE=place FLOW_BUILD=$(GRADE_ROUTED)/top_source FLOW_THREADS=4 \
	  $(call pnr_run,$(GRADE_ROUTED)/top_stages.log,flow/check/routed_targets.tcl) > /dev/null \
	  || { grep '^target' $(GRADE_ROUTED)/top_stages.log; exit 1; }
endef

grade_top_edges = $$(sed -n 's/^top load edges \([0-9]*\)$$/\1/p' $(GRADE_ROUTED)/top_stages.log)

# $(call grade_routed_targets,LOG,CASE)
define grade_routed_targets
	env FLOW_TOP_LOAD_EDGES=$(grade_top_edges) $(2) FLOW_BLOCK=tile_$(GRADE) FLOW_STAGE=route \
	  FLOW_BUILD=$(GRADE_ROUTED)/tile_source FLOW_THREADS=4 $(call pnr_run,$(1),flow/check/routed_targets.tcl) > /dev/null
endef

grade-tile-targets:
	$(grade_routed_sources)
	@$(call grade_routed_targets,$(GRADE_ROUTED)/tile_targets.log,); \
	  grep '^target' $(GRADE_ROUTED)/tile_targets.log | grep -v ' missed'
	@python3 flow/check/spare_misses.py targets $(GRADE_ROUTED)/tile_targets.log $(GRADE_ROUTED)/tile.spares

# the release's cases on the grade's tile, each of which must miss the target that its first line names
grade-tile-targets-selftest:
	$(grade_routed_sources)
	@for case in $(GRADE_ROUTED_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n '1s/^# misses \([a-z_0-9]*\):.*/\1/p' $$case); \
	  variable=$$(case $$case in *.timing.tcl) echo FLOW_CHECK_TIMING_CASE;; *) echo FLOW_CHECK_CASE;; esac); \
	  log=$(GRADE_ROUTED)/case_$$name.log; \
	  $(call grade_routed_targets,$$log,$$variable=$$case); \
	  if python3 flow/check/spare_misses.py targets $$log $(GRADE_ROUTED)/tile.spares > $$log.misses; then \
	    echo "$$name: the targets were all met"; exit 1; \
	  fi; \
	  missed=$$(grep "^$$expected missed\|^target $$expected missed" $$log.misses) \
	    || { echo "$$name: $$expected was not missed"; tail -3 $$log.misses; exit 1; }; \
	  echo "$$missed" | head -1 | sed "s|^|$$name: |"; \
	done

endif
