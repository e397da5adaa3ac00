THREADS ?= 8

# each level's layout keeps the thread count that its recorded runs were made at, since the placer's and the
# router's results follow it
TILE_THREADS := 4
CLUSTER_THREADS := 8
build/tile/%: override THREADS = $(TILE_THREADS)
build/cluster/%: override THREADS = $(CLUSTER_THREADS)

include tools/tools.mk

RTL_FILES := rtl/tct_pkg.sv $(filter-out rtl/tct_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))

TILE := build/tile
TILE_SDC := $(sort $(wildcard constraints/tile/*.sdc))
TILE_SETTINGS := flow/tile/setup.tcl

.PHONY: ci signoff flat-timing tile-function cluster-function tile-mutants cluster-mutants cluster-early all tile tile-synth tile-floorplan tile-place tile-clock tile-route tile-eco tile-final tile-picture tile-modes tile-check tile-check-selftest tile-stage-selftest \
  tile-early clean-tile FORCE

all: tile

tile: tile-place tile-modes tile-check tile-check-selftest tile-stage-selftest

# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so a stage reruns on
# new content, never on a newer date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

define flow_stage
	FLOW_BLOCK=$(1) FLOW_STAGE=$(2) FLOW_BUILD=build/$(1) FLOW_THREADS=$(THREADS) \
	  $(call pnr_run,build/$(1)/$(2).log,flow/lib/run.tcl) > /dev/null
endef

# the top's views of the tile come from the routed tile once it exists
TILE_VIEW_STAGE ?= $(if $(wildcard $(TILE)/route.odb),route,place)

# tile synthesis
tile-synth: $(TILE)/synth/tct_tile.v

$(TILE)/synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(TILE_SDC) tools/synth.tcl,tct_tile)

$(TILE)/synth/tct_tile.v: $(TILE)/synth.stamp
	@mkdir -p $(TILE)/synth
	$(call synth_run,tct_tile,constraints/tile/func.sdc,$(TILE)/synth,$(RTL_FILES)) > $(TILE)/synth.log 2>&1 \
	  || { tail -20 $(TILE)/synth.log; exit 1; }

# tile floorplan: core, macros, pins, rows and taps, power grid, scan flops
tile-floorplan: $(TILE)/floorplan.odb

$(TILE)/floorplan.stamp: $(TILE)/synth/tct_tile.v FORCE
	$(call content_stamp,$(TILE)/synth/tct_tile.v $(FLOW_LIBRARY) $(TILE_SETTINGS) flow/tile/floorplan.tcl $(TILE_SDC),)

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call flow_stage,tile,floorplan)

# tile placement: first placement, chain stitching, timing-driven placement, placed timing and stage checks
tile-place: $(TILE)/place.odb

$(TILE)/place.stamp: $(TILE)/floorplan.odb FORCE
	$(call content_stamp,$(TILE)/floorplan.odb $(FLOW_LIBRARY) $(TILE_SETTINGS) $(TILE_SDC),)

$(TILE)/place.odb: $(TILE)/place.stamp
	$(call flow_stage,tile,place)
	@cat $(TILE)/place.timing.rpt

# tile clock tree, with the constraints read again against it, and repair of setup and hold
tile-clock: $(TILE)/clock.odb

$(TILE)/clock.stamp: $(TILE)/place.odb FORCE
	$(call content_stamp,$(TILE)/place.odb $(FLOW_LIBRARY) $(TILE_SETTINGS) flow/tile/clock.tcl $(TILE_SDC),)

$(TILE)/clock.odb: $(TILE)/clock.stamp
	$(call flow_stage,tile,clock)
	@cat $(TILE)/clock.timing.rpt

# tile routing: global routes, repair on their wires, detailed routes, fill and extracted timing
tile-route: $(TILE)/route.odb

$(TILE)/route.stamp: $(TILE)/clock.odb FORCE
	$(call content_stamp,$(TILE)/clock.odb $(FLOW_LIBRARY) $(TILE_SETTINGS) $(TILE_SDC),)

$(TILE)/route.odb: $(TILE)/route.stamp
	$(call flow_stage,tile,route)
	@cat $(TILE)/route.timing.rpt

# one round of changes on the routed tile, with incremental routes (edits from FLOW_ECO_EDITS, else repair)
FLOW_ECO_EDITS ?=

tile-eco: $(TILE)/eco.odb

$(TILE)/eco.stamp: $(TILE)/route.odb FORCE
	$(call content_stamp,$(TILE)/route.odb $(FLOW_LIBRARY) $(TILE_SETTINGS) flow/tile/eco.tcl $(TILE_SDC) $(FLOW_ECO_EDITS),)

$(TILE)/eco.odb: $(TILE)/eco.stamp
	FLOW_ECO_EDITS=$(FLOW_ECO_EDITS) $(call flow_stage,tile,eco)
	@cat $(TILE)/eco.timing.rpt

# tile hand-off: final DEF and netlist from the routed database, and the GDS merged with the cells' layouts
tile-final: $(TILE)/final/tct_tile.gds

PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef
TILE_CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

$(TILE)/final/tct_tile.def: $(TILE)/route.odb
	$(call flow_stage,tile,final)

$(TILE)/final/tct_tile.gds: $(TILE)/final/tct_tile.def flow/lib/gds.py
	klayout -zz -rd def_file=$(TILE)/final/tct_tile.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd top=tct_tile -rd out=$@ -r flow/lib/gds.py

# a picture of the routed tile with its signal and clock wires, drawn by OpenROAD from the final DEF
.PHONY: tile-routed-picture

tile-routed-picture: $(TILE)/final.png

$(TILE)/final.png: $(TILE)/final/tct_tile.def flow/cluster/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_LEFS="$(TILE_LEFS)" FLOW_PICTURE_DEF=$(TILE)/final/tct_tile.def \
	  FLOW_PICTURE=$@ openroad -no_splash -exit -threads $(THREADS) flow/cluster/picture.tcl > $(TILE)/picture.log 2>&1

# a picture of the placed tile, drawn by OpenROAD from the DEF
tile-picture: $(TILE)/place.png

$(TILE)/place.png: $(TILE)/place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_LEFS="$(TILE_LEFS)" FLOW_PICTURE_DEF=$(TILE)/place.def FLOW_PICTURE=$@ \
	  openroad -no_splash -exit -threads $(THREADS) flow/lib/picture.tcl > $(TILE)/picture.log 2>&1

# sign-off's early checks of the constraints and taps on the placed tile
tile-early: $(TILE)/place.odb
	signoff run signoff/tile.toml --early $(TILE)/place.def

# floorplan and scan targets of the placed tile
tile-check: $(TILE)/place.odb
	FLOW_BLOCK=tile FLOW_BUILD=$(TILE) FLOW_THREADS=$(THREADS) \
	  $(call pnr_run,$(TILE)/targets.log,flow/check/floorplan_targets.tcl) > /dev/null \
	  || { grep '^target' $(TILE)/targets.log; exit 1; }
	@grep -c '^target .* met' $(TILE)/targets.log | sed 's/$$/ floorplan targets met/'

# the same check must fail, on the orientation target, for a placed tile with a result bank turned the wrong way
tile-check-selftest: $(TILE)/place.odb
	@if FLOW_BLOCK=tile FLOW_BUILD=$(TILE) FLOW_THREADS=$(THREADS) \
	  FLOW_CHECK_CASE=tests/cases/floorplan_targets/turned_macro.tcl \
	  $(call pnr_run,$(TILE)/targets_selftest.log,flow/check/floorplan_targets.tcl) > /dev/null; then \
	  echo "floorplan target check passed a turned macro"; exit 1; \
	else \
	  grep '^target orientation/g_result.* missed' $(TILE)/targets_selftest.log; \
	fi

# the placed tile under the constraints of the other modes passes the same checks
tile-modes: $(TILE)/place.odb
	@for mode in mbist shift; do \
	  FLOW_BLOCK=tile FLOW_BUILD=$(TILE) FLOW_THREADS=$(THREADS) FLOW_CHECK_CASE=constraints/tile/$$mode.sdc \
	    $(call pnr_run,$(TILE)/mode_$$mode.log,flow/check/stage_checks.tcl) > /dev/null \
	    || { grep '^fault' $(TILE)/mode_$$mode.log | head; exit 1; }; \
	  echo "$$mode: $$(tail -1 $(TILE)/mode_$$mode.log)"; \
	done

# the checks of the place stage must find a fault in each case
STAGE_CASES := $(sort $(wildcard tests/cases/stage_checks/*))

tile-stage-selftest: $(TILE)/place.odb
	@for case in $(STAGE_CASES); do \
	  name=$$(basename $$case); \
	  if FLOW_BLOCK=tile FLOW_BUILD=$(TILE) FLOW_THREADS=$(THREADS) FLOW_CHECK_CASE=$$case \
	    $(call pnr_run,$(TILE)/stage_case_$$name.log,flow/check/stage_checks.tcl) > /dev/null; then \
	    echo "$$name: the stage checks found no fault"; exit 1; \
	  fi; \
	  fault=$$(grep -m1 '^fault' $(TILE)/stage_case_$$name.log) \
	    || { echo "$$name: the checks stopped without a fault"; tail -3 $(TILE)/stage_case_$$name.log; exit 1; }; \
	  echo "$$name: $$fault"; \
	done

# landing checks, as CI runs them: the functional sign-off and the mutants of the tile and of the current top's
# patched sources, the reset cases' self-test, and beside them the flow of the tile through placement and of the
# top's first layout through synthesis and placement
SIGNOFF_OUT := build/signoff

LANDING := tile-function,grade-tile-early grade-cluster-function,bench4-selftest \
  tile-mutants grade-cluster-mutants \
  cluster-power-sources-selftest,tile,tile-equiv,tile-equiv-selftest,tile-early,cluster-synth,cluster-equiv-synth,cluster-early,cluster

ci:
	$(MAKE) --no-print-directory grade-sources
	tests/landing.sh $(LANDING)

tile-function:
	signoff run signoff/tile.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/tile.function

cluster-function:
	signoff run signoff/cluster.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/cluster.function

# the mutant check on one core: with more, the sign-off command can start a bench run's script while another of
# its threads still holds that file open for writing, and the run stops with "Text file busy" (CI on b9407f7);
# on one core it starts one program at a time
tile-mutants:
	signoff run signoff/tile.toml --only mutants -j 1 --out $(SIGNOFF_OUT)/tile.mutants

cluster-mutants:
	signoff run signoff/cluster.toml --only mutants -j 1 --out $(SIGNOFF_OUT)/cluster.mutants

cluster-early: build/cluster/synth/tct_cluster.v
	signoff run signoff/cluster.toml --early build/cluster/synth/tct_cluster.v


# The whole sign-off of release 1.3 (make signoff-1.3), outside CI: both levels of release 1.0 from RTL to GDS,
# release 1.1's change on the routed top, release 1.2's change on both routed levels, release 1.3's metal-only change
# on the routed top, the sign-off command on the tile (release 1.2's) and on release 1.3's top with the release bars,
# the project's own checks and the hand-off views. Each line runs its lanes side by side. The top's sign-off starts
# after the tile's, whose power and judged GDS it reads when it starts. The sign-off runs of releases 1.0 to 1.2's top
# are left out (tile-signoff, cluster-signoff, eco1-signoff, eco2-signoff).
SIGNOFF_BARS ?= --release
SIGNOFF_TILE_CORES ?= 4
SIGNOFF_CLUSTER_CORES ?= 10

# a lane of targets, written one target a word
comma := ,
space := $(subst x,,x) $(subst x,,x)
signoff_lane = $(subst $(space),$(comma),$(strip $(1)))

SIGNOFF_LAYOUTS := $(call signoff_lane,cluster-final eco1-final tile-eco2-final eco2-final eco3-final)
SIGNOFF_TILE_CHECKS := $(call signoff_lane,tile-eco2-equiv tile-eco2-equiv-selftest tile-eco2-scan tile-eco2-scan-selftest \
  tile-eco2-march tile-eco2-march-selftest tile-eco2-views-selftest)
SIGNOFF_ECO3_CHECKS := $(call signoff_lane,eco3-equiv eco3-equiv-selftest eco3-diff eco3-diff-selftest eco3-scan-chains \
  eco3-scan-chains-selftest eco3-scan eco3-scan-selftest eco3-march eco3-march-selftest eco3-reset-check \
  eco3-reset-check-selftest tile-eco2-targets tile-eco2-targets-selftest tile-eco2-check tile-eco2-check-selftest \
  eco3-check eco3-check-selftest eco3-reach eco3-reach-selftest)
SIGNOFF_BOTH_CHECKS := $(call signoff_lane,eco3-flat-timing eco3-flat-timing-selftest eco3-capture-hold \
  eco3-capture-hold-selftest) $(call signoff_lane,eco3-ir-sum eco3-ir-sum-selftest) \
  $(call signoff_lane,eco3-clock-figures eco3-clock-figures-selftest) \
  $(call signoff_lane,handoff-1.2-tile handoff handoff-selftest) $(call signoff_lane,eco3-drc-windows eco3-drc-windows-selftest)

.PHONY: tile-signoff cluster-signoff eco1-signoff tile-eco2-signoff eco2-signoff eco3-signoff signoff-1.3

tile-signoff:
	signoff run signoff/tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_BARS)

cluster-signoff:
	signoff run signoff/cluster.toml -j $(SIGNOFF_CLUSTER_CORES) $(SIGNOFF_BARS)

eco1-signoff:
	signoff run signoff/cluster_eco1.toml -j $(SIGNOFF_CLUSTER_CORES) $(SIGNOFF_BARS)

tile-eco2-signoff:
	signoff run signoff/tile_eco2.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_BARS)

eco2-signoff:
	signoff run signoff/cluster_eco2.toml -j $(SIGNOFF_CLUSTER_CORES) $(SIGNOFF_BARS)

eco3-signoff:
	signoff run signoff/cluster_eco3.toml -j $(SIGNOFF_CLUSTER_CORES) $(SIGNOFF_BARS)

signoff-1.3:
	@tests/landing.sh tile-final,cluster-tile-snapshot,check-cell-models || exit 1; \
	tests/landing.sh $(SIGNOFF_LAYOUTS) || exit 1; \
	status=0; \
	tests/landing.sh tile-eco2-signoff $(SIGNOFF_TILE_CHECKS) $(SIGNOFF_ECO3_CHECKS) || status=1; \
	tests/landing.sh eco3-signoff || status=1; \
	tests/landing.sh $(SIGNOFF_BOTH_CHECKS) || status=1; \
	exit $$status

# flat timing of both levels with every tile's parasitics, from the sign-off runs' layouts (or the runs that
# FLAT_TOP_RUN and FLAT_TILE_RUN name): every mode at SS and FF, setup and hold at each; every session runs and
# writes its report into FLAT before the target fails
FLAT_MODES := func mbist shift
FLAT_CORNERS := SS FF
FLAT_TOP_RUN ?= $(SIGNOFF_OUT)/cluster
FLAT_TILE_RUN ?= $(SIGNOFF_OUT)/tile
FLAT ?= build/checks_timing/flat

flat-timing: THREADS = 4

flat-timing:
	@mkdir -p $(FLAT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    rm -f $(FLAT)/$$mode.$$corner.rpt; \
	    FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_TILE_RUN=$(FLAT_TILE_RUN) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_REPORT=$(FLAT)/$$mode.$$corner.rpt \
	      $(call pnr_run,$(FLAT)/$$mode.$$corner.log,flow/check/flat_timing.tcl) > /dev/null || status=1; \
	    if [ -f $(FLAT)/$$mode.$$corner.rpt ]; then \
	      grep '^\(setup\|hold\) worst\|^fault\|^result' $(FLAT)/$$mode.$$corner.rpt | sed "s/^/$$mode $$corner: /"; \
	    else \
	      echo "$$mode $$corner: no report"; tail -3 $(FLAT)/$$mode.$$corner.log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

clean-tile:
	rm -rf $(TILE)

FORCE:

include flow/cluster.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco2_bench.mk
include flow/eco2_checks.mk
include flow/eco3_handoff.mk
include flow/eco2_handoff.mk
include flow/eco3.mk
include flow/eco3_bench.mk
include flow/eco3_checks.mk
include flow/grade.mk
include flow/grade_edge.mk
include flow/grade_handoff.mk
include flow/grade_checks.mk
include flow/bench4.mk

include flow/check/checks.mk
include tools/checks.mk
include flow/handoff.mk
