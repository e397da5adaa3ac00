# The cluster's stages. The Makefile includes this file; on its own it is run as make -f flow/cluster.mk,
# and then takes the Makefile's settings and tile stages first.
ifndef cluster_stages
cluster_stages := 1

ifndef TILE
include Makefile
.DEFAULT_GOAL := cluster
endif

CLUSTER := build/cluster
CLUSTER_SDC := $(sort $(wildcard constraints/cluster/*.sdc))
CLUSTER_SETTINGS := flow/cluster/setup.tcl $(PNR_HOOKS)

# the tile database that the views are written from: a copy of the routed tile where one has been taken
# (make cluster-tile-snapshot), so that the top stays on one tile while the tile's own flow goes on, else the
# tile's own database of TILE_VIEW_STAGE
TILE_VIEW_STAGE ?= place
TILE_SOURCE := $(CLUSTER)/tile_source
TILE_VIEW_DB ?= $(if $(wildcard $(TILE_SOURCE)/route.odb),$(TILE_SOURCE)/route.odb,$(TILE)/$(TILE_VIEW_STAGE).odb)
TILE_GDS ?= $(if $(wildcard $(TILE_SOURCE)/tct_tile.gds),$(TILE_SOURCE)/tct_tile.gds,$(TILE)/final/tct_tile.gds)
TILE_VIEWS := $(CLUSTER)/tile
TILE_VIEW_CORNERS := ss ff tt

# $(call synth_cluster_run,TOP,SDC,OUT_DIR,TILE_LIB,RTL_FILES)
synth_cluster_run ?= $(SYNTH_TOOL) tools/synth_cluster.tcl $(1) $(2) $(3) $(THREADS) $(4) $(5)

.PHONY: cluster cluster-tile-snapshot cluster-views cluster-synth cluster-floorplan cluster-place cluster-clock cluster-route cluster-eco cluster-spacing cluster-final \
  cluster-handoff cluster-handoff-selftest cluster-picture cluster-power-sources cluster-power-sources-selftest cluster-check cluster-check-selftest clean-cluster

cluster: cluster-place cluster-check cluster-check-selftest

cluster-tile-snapshot: $(TILE)/route.odb $(TILE)/final/tct_tile.gds
	@mkdir -p $(TILE_SOURCE)
	cp $(TILE)/route.odb $(TILE_SOURCE)/route.odb
	cp $(TILE)/final/tct_tile.gds $(TILE_SOURCE)/tct_tile.gds

# tile views for the top: the abstract, and one timing view a session for each corner
cluster-views: $(TILE_VIEWS)/tct_tile.lef

$(TILE_VIEWS)/views.stamp: $(TILE_VIEW_DB) FORCE
	$(call content_stamp,$(TILE_VIEW_DB) flow/tile/views.tcl $(FLOW_LIBRARY) $(TILE_SETTINGS) $(TILE_SDC),$(TILE_VIEW_CORNERS))

$(TILE_VIEWS)/tct_tile.lef: $(TILE_VIEWS)/views.stamp
	@for view in lef $(TILE_VIEW_CORNERS); do \
	  FLOW_BLOCK=tile FLOW_STAGE=views FLOW_BUILD=$(patsubst %/,%,$(dir $(TILE_VIEW_DB))) FLOW_THREADS=$(THREADS) \
	    FLOW_VIEW_SOURCE=$(basename $(notdir $(TILE_VIEW_DB))) FLOW_VIEW=$$view FLOW_VIEWS=$(TILE_VIEWS) \
	    $(call pnr_run,$(TILE_VIEWS)/views_$$view.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -5 $(TILE_VIEWS)/views_$$view.log; exit 1; }; \
	done

# top synthesis, the tile a black box timed by its slow-corner view
cluster-synth: $(CLUSTER)/synth/tct_cluster.v

$(CLUSTER)/synth.stamp: $(TILE_VIEWS)/tct_tile.lef FORCE
	$(call content_stamp,$(RTL_FILES) $(CLUSTER_SDC) tools/synth_cluster.tcl $(TILE_VIEWS)/tct_tile_ss.lib,tct_cluster)

$(CLUSTER)/synth/tct_cluster.v: $(CLUSTER)/synth.stamp
	@mkdir -p $(CLUSTER)/synth
	$(call synth_cluster_run,tct_cluster,constraints/cluster/func.sdc,$(CLUSTER)/synth,$(TILE_VIEWS)/tct_tile_ss.lib,$(RTL_FILES)) \
	  > $(CLUSTER)/synth.log 2>&1 || { tail -20 $(CLUSTER)/synth.log; exit 1; }

# top floorplan: outline, tiles, pins, rows and taps, power grid
cluster-floorplan: $(CLUSTER)/floorplan.odb

$(CLUSTER)/floorplan.stamp: $(CLUSTER)/synth/tct_cluster.v FORCE
	$(call content_stamp,$(CLUSTER)/synth/tct_cluster.v $(TILE_VIEWS)/tct_tile.lef $(TILE_VIEWS)/tct_tile_ss.lib \
	  $(FLOW_LIBRARY) $(CLUSTER_SETTINGS) flow/cluster/floorplan.tcl $(CLUSTER_SDC),)

$(CLUSTER)/floorplan.odb: $(CLUSTER)/floorplan.stamp
	$(call flow_stage,cluster,floorplan)

# top placement and its placed timing at the slow corner
cluster-place: $(CLUSTER)/place.odb

$(CLUSTER)/place.stamp: $(CLUSTER)/floorplan.odb FORCE
	$(call content_stamp,$(CLUSTER)/floorplan.odb $(TILE_VIEWS)/tct_tile_ss.lib $(FLOW_LIBRARY) $(CLUSTER_SETTINGS) \
	  flow/cluster/place.tcl $(CLUSTER_SDC),)

$(CLUSTER)/place.odb: $(CLUSTER)/place.stamp
	$(call flow_stage,cluster,place)
	@cat $(CLUSTER)/place.timing.rpt

# top clock tree, balanced to the tiles' own trees, with repair of setup and hold
cluster-clock: $(CLUSTER)/clock.odb

$(CLUSTER)/clock.stamp: $(CLUSTER)/place.odb FORCE
	$(call content_stamp,$(CLUSTER)/place.odb $(TILE_VIEWS)/tct_tile_ss.lib $(TILE_VIEWS)/tct_tile_ff.lib $(FLOW_LIBRARY) \
	  $(CLUSTER_SETTINGS) flow/cluster/session.tcl flow/cluster/clock.tcl $(CLUSTER_SDC),)

$(CLUSTER)/clock.odb: $(CLUSTER)/clock.stamp
	$(call flow_stage,cluster,clock)
	@cat $(CLUSTER)/clock.timing.rpt

# top routing: global routes, repair on their wires, detailed routes, fill and extracted timing
cluster-route: $(CLUSTER)/route.odb

$(CLUSTER)/route.stamp: $(CLUSTER)/clock.odb FORCE
	$(call content_stamp,$(CLUSTER)/clock.odb $(TILE_VIEWS)/tct_tile_ss.lib $(TILE_VIEWS)/tct_tile_ff.lib $(FLOW_LIBRARY) \
	  $(CLUSTER_SETTINGS) flow/cluster/session.tcl flow/cluster/route.tcl $(CLUSTER_SDC),)

$(CLUSTER)/route.odb: $(CLUSTER)/route.stamp
	$(call flow_stage,cluster,route)
	@cat $(CLUSTER)/route.timing.rpt

# one round of repair on the routed top's extracted wires
cluster-eco: $(CLUSTER)/eco.odb

$(CLUSTER)/eco.stamp: $(CLUSTER)/route.odb FORCE
	$(call content_stamp,$(CLUSTER)/route.odb $(TILE_VIEWS)/tct_tile_ss.lib $(TILE_VIEWS)/tct_tile_ff.lib $(FLOW_LIBRARY) \
	  $(CLUSTER_SETTINGS) flow/cluster/session.tcl flow/cluster/eco.tcl $(CLUSTER_SDC),)

$(CLUSTER)/eco.odb: $(CLUSTER)/eco.stamp
	$(call flow_stage,cluster,eco)
	@cat $(CLUSTER)/eco.timing.rpt

# KLayout finds a relative LEF path from the DEF's folder, so the tile's abstract is named by its full path
CLUSTER_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(abspath $(TILE_VIEWS)/tct_tile.lef)

# the ECO round's layout extracted as sign-off extracts it, couplings kept and each straight piece of wire one
# resistor, by OpenROAD (flow/cluster/coupled.tcl says why)
$(CLUSTER)/coupled.stamp: $(CLUSTER)/eco.odb FORCE
	$(call content_stamp,$(CLUSTER)/eco.def $(CLUSTER_LEFS) $(PLATFORM)/setRC.tcl flow/cluster/coupled.tcl,)

$(CLUSTER)/eco.coupled.spef: $(CLUSTER)/coupled.stamp
	FLOW_COUPLED_LEFS="$(CLUSTER_LEFS)" FLOW_COUPLED_DEF=$(CLUSTER)/eco.def FLOW_COUPLED_RC=$(PLATFORM)/setRC.tcl \
	  FLOW_COUPLED_RULES=$(PLATFORM)/rcx_patterns.rules FLOW_COUPLED_SPEF=$@.tmp \
	  openroad -no_splash -exit -threads $(THREADS) flow/cluster/coupled.tcl > $(CLUSTER)/coupled.log 2>&1 \
	  || { tail -5 $(CLUSTER)/coupled.log; exit 1; }
	mv $@.tmp $@

# nets near the slew limit on that extraction get free tracks beside them on M7 and are routed again
cluster-spacing: $(CLUSTER)/spacing.odb

$(CLUSTER)/spacing.stamp: $(CLUSTER)/eco.coupled.spef FORCE
	$(call content_stamp,$(CLUSTER)/eco.odb $(CLUSTER)/eco.coupled.spef $(TILE_VIEWS)/tct_tile_ss.lib \
	  $(TILE_VIEWS)/tct_tile_ff.lib $(FLOW_LIBRARY) $(CLUSTER_SETTINGS) flow/cluster/session.tcl flow/cluster/spacing.tcl \
	  $(CLUSTER_SDC),)

$(CLUSTER)/spacing.odb: $(CLUSTER)/spacing.stamp
	$(call flow_stage,cluster,spacing)
	@cat $(CLUSTER)/spacing.timing.rpt

# top hand-off: final DEF and netlist, and the GDS merged with the cells' layouts and the tile's own GDS for
# every instance
cluster-final: $(CLUSTER)/final/tct_cluster.gds

$(CLUSTER)/final/tct_cluster.def: $(CLUSTER)/spacing.odb flow/cluster/final.tcl
	$(call flow_stage,cluster,final)

$(CLUSTER)/final/tct_cluster.gds: $(CLUSTER)/final/tct_cluster.def $(TILE_GDS) flow/cluster/gds.py
	klayout -zz -rd def_file=$(CLUSTER)/final/tct_cluster.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(CLUSTER_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd tile_gds=$(TILE_GDS) -rd top=tct_cluster \
	  -rd out=$@ -r flow/cluster/gds.py

# the cluster's views for the die: its abstract and a timing view for each corner, each written in a session of its
# own, the timing views on the final layout's extraction of sign-off's kind. They are made from the files in
# CLUSTER_HANDOFF_SOURCE under the top's stage names (spacing.odb, spacing.def, floorplan.figures, tile), where the
# extraction is written too; a folder of links to a changed top's files can stand in for the top's build folder.
CLUSTER_HANDOFF_SOURCE ?= $(CLUSTER)
CLUSTER_HANDOFF ?= $(CLUSTER)/handoff
CLUSTER_HANDOFF_CORNERS := ss ff tt

cluster-handoff: $(CLUSTER_HANDOFF)/tct_cluster.lef

$(CLUSTER_HANDOFF_SOURCE)/final.coupled.stamp: $(CLUSTER_HANDOFF_SOURCE)/spacing.odb FORCE
	$(call content_stamp,$(CLUSTER_HANDOFF_SOURCE)/spacing.def $(CLUSTER_LEFS) $(PLATFORM)/setRC.tcl flow/cluster/coupled.tcl,)

$(CLUSTER_HANDOFF_SOURCE)/spacing.coupled.spef: $(CLUSTER_HANDOFF_SOURCE)/final.coupled.stamp
	FLOW_COUPLED_LEFS="$(CLUSTER_LEFS)" FLOW_COUPLED_DEF=$(CLUSTER_HANDOFF_SOURCE)/spacing.def FLOW_COUPLED_RC=$(PLATFORM)/setRC.tcl \
	  FLOW_COUPLED_RULES=$(PLATFORM)/rcx_patterns.rules FLOW_COUPLED_SPEF=$@.tmp \
	  openroad -no_splash -exit -threads $(THREADS) flow/cluster/coupled.tcl > $(CLUSTER_HANDOFF_SOURCE)/final_coupled.log 2>&1 \
	  || { tail -5 $(CLUSTER_HANDOFF_SOURCE)/final_coupled.log; exit 1; }
	mv $@.tmp $@

$(CLUSTER_HANDOFF)/views.stamp: $(CLUSTER_HANDOFF_SOURCE)/spacing.coupled.spef FORCE
	$(call content_stamp,$(CLUSTER_HANDOFF_SOURCE)/spacing.odb $(CLUSTER_HANDOFF_SOURCE)/spacing.coupled.spef \
	  $(TILE_VIEWS)/tct_tile_ss.lib $(TILE_VIEWS)/tct_tile_ff.lib $(TILE_VIEWS)/tct_tile_tt.lib $(FLOW_LIBRARY) \
	  $(CLUSTER_SETTINGS) flow/cluster/session.tcl flow/cluster/views.tcl $(CLUSTER_SDC),$(CLUSTER_HANDOFF_CORNERS))

$(CLUSTER_HANDOFF)/tct_cluster.lef: $(CLUSTER_HANDOFF)/views.stamp
	@for view in lef $(CLUSTER_HANDOFF_CORNERS); do \
	  FLOW_BLOCK=cluster FLOW_STAGE=views FLOW_BUILD=$(CLUSTER_HANDOFF_SOURCE) FLOW_THREADS=$(THREADS) FLOW_VIEW=$$view \
	    FLOW_VIEWS=$(CLUSTER_HANDOFF) $(call pnr_run,$(CLUSTER_HANDOFF)/views_$$view.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -5 $(CLUSTER_HANDOFF)/views_$$view.log; exit 1; }; \
	done

# the abstract's checks on a bad input: floorplan figures whose notch starts 81 um lower, so that pins on the
# notch's south edge lie in it
HANDOFF_CASE ?= build/selftest/handoff

cluster-handoff-selftest: $(CLUSTER_HANDOFF_SOURCE)/spacing.odb
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@ln -s $(abspath $(CLUSTER_HANDOFF_SOURCE)/spacing.odb) $(HANDOFF_CASE)/spacing.odb
	@ln -s $(abspath $(TILE_VIEWS)) $(HANDOFF_CASE)/tile
	@sed 's/^notch_y_um .*/notch_y_um 300.0/' $(CLUSTER_HANDOFF_SOURCE)/floorplan.figures > $(HANDOFF_CASE)/floorplan.figures
	@if FLOW_BLOCK=cluster FLOW_STAGE=views FLOW_BUILD=$(HANDOFF_CASE) FLOW_THREADS=$(THREADS) FLOW_VIEW=lef \
	  FLOW_VIEWS=$(HANDOFF_CASE)/views $(call pnr_run,$(HANDOFF_CASE)/views_lef.log,flow/lib/run.tcl) > /dev/null; then \
	  echo "low notch: the abstract's checks found no fault"; exit 1; fi
	@grep -m1 '^fault: .*reaches into the notch' $(HANDOFF_CASE)/views_lef.log \
	  || { echo "low notch: the abstract stopped for another reason"; tail -3 $(HANDOFF_CASE)/views_lef.log; exit 1; }

# a picture of the routed top, drawn by OpenROAD from the final DEF
cluster-picture: $(CLUSTER)/final.png

$(CLUSTER)/final.png: $(CLUSTER)/final/tct_cluster.def flow/cluster/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_LEFS="$(CLUSTER_LEFS)" FLOW_PICTURE_DEF=$(CLUSTER)/final/tct_cluster.def \
	  FLOW_PICTURE=$@ openroad -no_splash -exit -threads $(THREADS) flow/cluster/picture.tcl > $(CLUSTER)/picture.log 2>&1

# sign-off's supply sources at the bump sites that the floorplan found: each bump's pad is taken as round and
# BUMP_PAD_UM across, and feeds the crossings of its supply's straps that it covers (doc/integration.rst)
BUMP_PAD_UM := 16

cluster-power-sources: $(CLUSTER)/floorplan.odb
	python3 flow/cluster/power_sources.py $(CLUSTER)/floorplan.bumps $(CLUSTER)/floorplan.def $(BUMP_PAD_UM) \
	  signoff/cluster.toml

# the generator on cases of its own: sites on crossings give the expected table, a site off its supply's row stops it
POWER_CASES := tests/cases/power_sources

cluster-power-sources-selftest:
	@mkdir -p build/selftest
	@cp $(POWER_CASES)/config.toml build/selftest/power_sources.toml
	@python3 flow/cluster/power_sources.py $(POWER_CASES)/good.bumps $(POWER_CASES)/straps.def 16 \
	  build/selftest/power_sources.toml > /dev/null
	@diff -u $(POWER_CASES)/expected.toml build/selftest/power_sources.toml
	@cp $(POWER_CASES)/config.toml build/selftest/power_sources.toml
	@if python3 flow/cluster/power_sources.py $(POWER_CASES)/off_strap.bumps $(POWER_CASES)/straps.def 16 \
	  build/selftest/power_sources.toml > /dev/null 2> build/selftest/power_sources.err; then \
	  echo "off_strap: the generator found no fault"; exit 1; fi
	@grep -q 'lies on 0 crossings' build/selftest/power_sources.err \
	  || { echo "off_strap: the generator stopped for another reason"; tail -3 build/selftest/power_sources.err; exit 1; }
	@echo "power sources: the good case gives the expected table, off_strap stops the generator"

# floorplan targets of the placed top
cluster-check: $(CLUSTER)/place.odb
	FLOW_BLOCK=cluster FLOW_BUILD=$(CLUSTER) FLOW_THREADS=$(THREADS) \
	  $(call pnr_run,$(CLUSTER)/targets.log,flow/check/cluster_targets.tcl) > /dev/null \
	  || { grep '^target' $(CLUSTER)/targets.log; exit 1; }
	@grep -c '^target .* met' $(CLUSTER)/targets.log | sed 's/$$/ cluster targets met/'

# the same check must fail on a placed top with a tile turned and a wide channel
cluster-check-selftest: $(CLUSTER)/place.odb
	@if FLOW_BLOCK=cluster FLOW_BUILD=$(CLUSTER) FLOW_THREADS=$(THREADS) \
	  FLOW_CHECK_CASE=tests/cases/cluster_targets/moved_tiles.tcl \
	  $(call pnr_run,$(CLUSTER)/targets_selftest.log,flow/check/cluster_targets.tcl) > /dev/null; then \
	  echo "cluster target check passed moved tiles"; exit 1; \
	else \
	  grep '^target .* missed' $(CLUSTER)/targets_selftest.log; \
	fi

clean-cluster:
	rm -rf $(CLUSTER)

endif
