# Release 1.2: spare cells in both levels and release 1.1's three registers on the top's scan chains, as one
# base-layer change on the routed databases. The tile starts from release 1.0's routed tile, the top from release
# 1.1's changed top. rtl/, tb/, model/ and the patches of release 1.1 stay as they are.
ifndef eco2_stages
eco2_stages := 1

TILE_ECO2 := build/tile_eco2
ECO2 := build/cluster_eco2
TILE_ECO2_VIEWS := $(TILE_ECO2)/views

build/tile_eco2/%: override THREADS = $(TILE_THREADS)
build/cluster_eco2/%: override THREADS = $(CLUSTER_THREADS)

# The distance from every placed cell to its nearest spare and to the nearest spare of each kind of the whole kit,
# in um, and the spares that an island with the whole kit holds for the cells that it serves. Islands are planned
# inside those distances, because legalization moves spares off the island's point: planned at 30 um, 7 cells of
# the top ended up to 30.8 um from a spare (trial run S7).
SPARE_DISTANCE := 30
SPARE_KIT_DISTANCE := 60
SPARE_PLAN_DISTANCE := 26
SPARE_PLAN_KIT_DISTANCE := 52
SPARE_RATE := 0.01
ECO2_COMMON := flow/eco2/common.tcl flow/eco2/route.tcl flow/eco2/spares.py flow/cluster/eco_splice.py

# four steps at each level: the spares placed (eco2), their nets routed with every other net held (eco2_route),
# the routed nets spliced into the placed DEF, and the database with its timing (eco2_final)
define eco2_steps
	@for stage in eco2 eco2_route splice eco2_final; do \
	  if [ $$stage = splice ]; then \
	    python3 flow/cluster/eco_splice.py $(1)/eco2_placed.def $(1)/eco2_routed_nets.def $(1)/eco2.routed_nets_final \
	      $(1)/eco2_spliced.def || exit 1; \
	    continue; \
	  fi; \
	  FLOW_BLOCK=$(2) FLOW_STAGE=$$stage FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) FLOW_ECO_START=$(3) \
	    FLOW_ECO_START_DEF=$(4) FLOW_SPARE_DISTANCE=$(SPARE_PLAN_DISTANCE) FLOW_SPARE_KIT_DISTANCE=$(SPARE_PLAN_KIT_DISTANCE) FLOW_SPARE_RATE=$(SPARE_RATE) \
	    $(call pnr_run,$(1)/$$stage.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -20 $(1)/$$stage.log; exit 1; }; \
	done
	@cat $(1)/eco2.timing.rpt
endef

.PHONY: tile-eco2-layout tile-eco2-views tile-eco2-final eco2-layout eco2-final

# the tile
tile-eco2-layout: $(TILE_ECO2)/eco2.odb

$(TILE_ECO2)/eco2.stamp: $(TILE)/route.odb $(TILE)/final/tct_tile.def FORCE
	$(call content_stamp,$(TILE)/route.odb $(TILE)/final/tct_tile.def $(FLOW_LIBRARY) $(TILE_SETTINGS) $(TILE_SDC) \
	  $(ECO2_COMMON) flow/tile/eco2.tcl flow/tile/eco2_route.tcl flow/tile/eco2_final.tcl,$(SPARE_PLAN_DISTANCE) $(SPARE_PLAN_KIT_DISTANCE) $(SPARE_RATE))

$(TILE_ECO2)/eco2.odb: $(TILE_ECO2)/eco2.stamp
	$(call eco2_steps,$(TILE_ECO2),tile,$(TILE)/route.odb,$(TILE)/final/tct_tile.def)

# The views session opens route.odb of its build folder, so a folder with a link to the changed tile stands in. The
# abstract written from the changed tile must hold the release's pins, outline and obstructions exactly, so that the
# top's routing does not change for the tile; the pins come out in another order from a database read from DEF, so
# the comparison is pin by pin, and the release's file is the view.
tile-eco2-views: $(TILE_ECO2_VIEWS)/tct_tile.lef

$(TILE_ECO2_VIEWS)/tct_tile.lef: $(TILE_ECO2)/eco2.odb flow/tile/views.tcl flow/eco2/same_abstract.py $(TILE_VIEWS)/tct_tile.lef
	@mkdir -p $(TILE_ECO2)/views_source $(TILE_ECO2)/written
	@ln -sfn ../eco2.odb $(TILE_ECO2)/views_source/route.odb
	@for view in lef $(TILE_VIEW_CORNERS); do \
	  FLOW_BLOCK=tile FLOW_STAGE=views FLOW_BUILD=$(TILE_ECO2)/views_source FLOW_THREADS=$(THREADS) \
	    FLOW_VIEW_SOURCE=route FLOW_VIEW=$$view FLOW_VIEWS=$(TILE_ECO2)/written \
	    $(call pnr_run,$(TILE_ECO2)/written/views_$$view.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -5 $(TILE_ECO2)/written/views_$$view.log; exit 1; }; \
	done
	python3 flow/eco2/same_abstract.py $(TILE_ECO2)/written/tct_tile.lef $(TILE_VIEWS)/tct_tile.lef
	@mkdir -p $(TILE_ECO2_VIEWS)
	@cp $(TILE_ECO2)/written/tct_tile_*.lib $(TILE_ECO2_VIEWS)/
	@cp $(TILE_VIEWS)/tct_tile.lef $@

# the comparison on an abstract with one supply strap moved, which must fail
.PHONY: tile-eco2-views-selftest
tile-eco2-views-selftest: $(TILE_ECO2_VIEWS)/tct_tile.lef
	@awk '!done && /RECT/ { $$NF = "0.001 ;"; done = 1 } { print }' $(TILE_ECO2)/written/tct_tile.lef > $(TILE_ECO2)/moved_strap.lef
	@if python3 flow/eco2/same_abstract.py $(TILE_ECO2)/moved_strap.lef $(TILE_VIEWS)/tct_tile.lef > $(TILE_ECO2)/moved_strap.log; then \
	  echo "moved strap: the abstracts were found the same"; exit 1; fi
	@grep -m1 '^fault' $(TILE_ECO2)/moved_strap.log | sed 's/^/moved strap: /'

tile-eco2-final: $(TILE_ECO2)/final/tct_tile.gds $(TILE_ECO2_VIEWS)/tct_tile.lef

$(TILE_ECO2)/final/tct_tile.def: $(TILE_ECO2)/eco2.odb
	@mkdir -p $(TILE_ECO2)/final
	cp $(TILE_ECO2)/eco2.def $@
	cp $(TILE_ECO2)/eco2.v $(TILE_ECO2)/final/tct_tile.v

$(TILE_ECO2)/final/tct_tile.gds: $(TILE_ECO2)/final/tct_tile.def flow/lib/gds.py
	klayout -zz -rd def_file=$(TILE_ECO2)/final/tct_tile.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd top=tct_tile -rd out=$@ -r flow/lib/gds.py

# the top, on the changed tile's views
eco2-layout: $(ECO2)/eco2.odb

$(ECO2)/eco2.stamp: $(ECO1)/eco1.odb $(ECO1)/final/tct_cluster.def $(TILE_ECO2_VIEWS)/tct_tile.lef FORCE
	$(call content_stamp,$(ECO1)/eco1.odb $(ECO1)/final/tct_cluster.def $(TILE_ECO2_VIEWS)/tct_tile.lef \
	  $(TILE_ECO2_VIEWS)/tct_tile_ss.lib $(TILE_ECO2_VIEWS)/tct_tile_ff.lib $(FLOW_LIBRARY) $(CLUSTER_SETTINGS) \
	  flow/cluster/session.tcl $(CLUSTER_SDC) $(ECO2_COMMON) flow/cluster/eco2.tcl flow/cluster/eco2_route.tcl \
	  flow/cluster/eco2_final.tcl,$(SPARE_PLAN_DISTANCE) $(SPARE_PLAN_KIT_DISTANCE) $(SPARE_RATE))

$(ECO2)/eco2.odb: $(ECO2)/eco2.stamp
	@ln -sfn ../tile_eco2/views $(ECO2)/tile
	$(call eco2_steps,$(ECO2),cluster,$(ECO1)/eco1.odb,$(ECO1)/final/tct_cluster.def)

eco2-final: $(ECO2)/final/tct_cluster.gds

$(ECO2)/final/tct_cluster.def: $(ECO2)/eco2.odb
	@mkdir -p $(ECO2)/final
	cp $(ECO2)/eco2.def $@
	cp $(ECO2)/eco2.v $(ECO2)/final/tct_cluster.v

$(ECO2)/final/tct_cluster.gds: $(ECO2)/final/tct_cluster.def $(TILE_ECO2)/final/tct_tile.gds flow/cluster/gds.py
	klayout -zz -rd def_file=$(ECO2)/final/tct_cluster.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(CLUSTER_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd tile_gds=$(TILE_ECO2)/final/tct_tile.gds \
	  -rd top=tct_cluster -rd out=$@ -r flow/cluster/gds.py

# pictures of both levels with their islands, committed under doc/images
.PHONY: eco2-pictures

ECO2_PICTURE_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef

eco2-pictures: $(TILE_ECO2)/final/tct_tile.def $(ECO2)/final/tct_cluster.def flow/eco2/picture.py
	$(PYTHON_EXE) flow/eco2/picture.py $(TILE_ECO2)/final/tct_tile.def $(TILE_ECO2)/eco2.islands $(ECO2_PICTURE_LEFS) \
	  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef -- doc/images/tile_eco2_islands.png
	$(PYTHON_EXE) flow/eco2/picture.py $(ECO2)/final/tct_cluster.def $(ECO2)/eco2.islands $(ECO2_PICTURE_LEFS) \
	  $(TILE_ECO2_VIEWS)/tct_tile.lef -- doc/images/cluster_eco2_islands.png

# every placed cell within the distance of a spare, on the final placement of each level, and the check on a
# distance that the layouts can't meet
.PHONY: eco2-reach eco2-reach-selftest

ECO2_TILE_LEFS := $(ECO2_PICTURE_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef
ECO2_TOP_LEFS := $(ECO2_PICTURE_LEFS) $(TILE_VIEWS)/tct_tile.lef

eco2-reach: $(TILE_ECO2)/final/tct_tile.def $(ECO2)/final/tct_cluster.def
	python3 flow/eco2/reach.py $(TILE_ECO2)/final/tct_tile.def $(SPARE_DISTANCE) $(SPARE_KIT_DISTANCE) $(ECO2_TILE_LEFS)
	python3 flow/eco2/reach.py $(ECO2)/final/tct_cluster.def $(SPARE_DISTANCE) $(SPARE_KIT_DISTANCE) $(ECO2_TOP_LEFS)

eco2-reach-selftest: $(TILE_ECO2)/final/tct_tile.def
	@if python3 flow/eco2/reach.py $(TILE_ECO2)/final/tct_tile.def 5 10 $(ECO2_TILE_LEFS) > $(TILE_ECO2)/reach_selftest.log; then \
	  echo "reach at 5 um: passed"; exit 1; fi
	@sed 's/^/reach at 5 um: /' $(TILE_ECO2)/reach_selftest.log

endif
