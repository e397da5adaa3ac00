# Release 1.1: the operand port refuses lines during memory test. The change is made on the routed top of
# release 1.0, which rtl/, tb/, model/ and the release's flow scripts still rebuild byte for byte. The patches
# in eco/ are applied to copies of rtl/, tb/ and model/ under $(ECO1)/src.
ifndef eco1_stages
eco1_stages := 1

ECO1 := build/cluster_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

build/cluster_eco1/%: override THREADS = $(CLUSTER_THREADS)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/applied

$(ECO1)/src.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.sh tb/models/*.v model/*.sv)) $(ECO1_PATCHES),)

$(ECO1_SRC)/applied: $(ECO1)/src.stamp
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# the changed top synthesized as the release top was, the tile a black box timed by its slow-corner view
.PHONY: eco1-synth eco1-layout eco1-final

eco1-synth: $(ECO1)/synth/tct_cluster.v

$(ECO1)/synth.stamp: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(ECO1_RTL_FILES) $(CLUSTER_SDC) tools/synth_cluster.tcl $(TILE_VIEWS)/tct_tile_ss.lib,tct_cluster)

$(ECO1)/synth/tct_cluster.v: $(ECO1)/synth.stamp
	@mkdir -p $(ECO1)/synth
	$(call synth_cluster_run,tct_cluster,constraints/cluster/func.sdc,$(ECO1)/synth,$(TILE_VIEWS)/tct_tile_ss.lib,$(ECO1_RTL_FILES)) \
	  > $(ECO1)/synth.log 2>&1 || { tail -20 $(ECO1)/synth.log; exit 1; }

# the cones brought into the routed top of release 1.0, placed, repaired and routed
eco1-layout: $(ECO1)/eco1.odb

# the ECO's stages take the release's hooks and their own
ECO1_HOOKS := tools/eco1_hooks.tcl
$(ECO1)/eco1.odb: PNR_HOOKS = $(ECO1_HOOKS)

$(ECO1)/eco1.stamp: $(ECO1)/synth/tct_cluster.v $(CLUSTER)/spacing.odb FORCE
	$(call content_stamp,$(CLUSTER)/spacing.odb $(ECO1)/synth/tct_cluster.v $(TILE_VIEWS)/tct_tile.lef \
	  $(TILE_VIEWS)/tct_tile_ss.lib $(TILE_VIEWS)/tct_tile_ff.lib $(FLOW_LIBRARY) $(CLUSTER_SETTINGS) flow/cluster/session.tcl \
	  flow/cluster/eco1.tcl flow/cluster/eco1_route.tcl flow/cluster/eco1_final.tcl flow/cluster/eco_cones.py \
	  flow/cluster/eco_splice.py $(ECO1_HOOKS) $(CLUSTER_SDC),)

# four steps: the cones placed and repaired (eco1), the changed nets routed with every other net held (eco1_route),
# their wiring spliced into the placed DEF, and the database with its timing (eco1_final)
$(ECO1)/eco1.odb: $(ECO1)/eco1.stamp
	@ln -sfn ../cluster/tile $(ECO1)/tile
	@for stage in eco1 eco1_route splice eco1_final; do \
	  if [ $$stage = splice ]; then \
	    python3 flow/cluster/eco_splice.py $(ECO1)/eco1_placed.def $(ECO1)/eco1_routed_nets.def $(ECO1)/eco1.routed_nets_final \
	      $(ECO1)/eco1_spliced.def || exit 1; \
	    continue; \
	  fi; \
	  FLOW_BLOCK=cluster FLOW_STAGE=$$stage FLOW_BUILD=$(ECO1) FLOW_THREADS=$(THREADS) FLOW_ECO_START=$(CLUSTER)/spacing.odb \
	    FLOW_ECO_NETLIST=$(ECO1)/synth/tct_cluster.v $(call pnr_run,$(ECO1)/$$stage.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -20 $(ECO1)/$$stage.log; exit 1; }; \
	done
	@cat $(ECO1)/eco1.timing.rpt

# a picture of the change: the changed top around the router, its new cells in red among the placed cells
.PHONY: eco1-picture
ECO1_PICTURE_AREA := 300 300 420 400

eco1-picture: $(ECO1)/final/tct_cluster.def flow/cluster/eco1_picture.py
	$(PYTHON_EXE) flow/cluster/eco1_picture.py $(ECO1)/final/tct_cluster.def $(ECO1)/eco1.new_cells \
	  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(TILE_VIEWS)/tct_tile.lef -- $(ECO1_PICTURE_AREA) $(ECO1)/change.png

# the changed top's final files: DEF and netlist as the stage wrote them, and the GDS merged as the release's
eco1-final: $(ECO1)/final/tct_cluster.gds

$(ECO1)/final/tct_cluster.def: $(ECO1)/eco1.odb
	@mkdir -p $(ECO1)/final
	cp $(ECO1)/eco1.def $@
	cp $(ECO1)/eco1.v $(ECO1)/final/tct_cluster.v

$(ECO1)/final/tct_cluster.gds: $(ECO1)/final/tct_cluster.def $(TILE_GDS) flow/cluster/gds.py
	klayout -zz -rd def_file=$(ECO1)/final/tct_cluster.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(CLUSTER_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd tile_gds=$(TILE_GDS) -rd top=tct_cluster \
	  -rd out=$@ -r flow/cluster/gds.py

# The changed top's own checks are the release's targets, run on its layout, its sign-off run and the patched
# sources, each into a folder of its own. The tile is unchanged: its netlist, chain list and sign-off run are the
# release's, and the top keeps the release's floorplan. The hand-off (flow/handoff.mk) takes the changed top's
# layout and sign-off run from the same variables.
ECO1_LAYOUT ?= $(ECO1)/final
ECO1_DB ?= $(ECO1)/eco1.odb
ECO1_DEF ?= $(ECO1)/eco1.def
ECO1_FIGURES ?= $(CLUSTER)/floorplan.figures
ECO1_SIGNOFF ?= $(SIGNOFF_OUT)/cluster_eco1
ECO1_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/tile
ECO1_SOURCES ?= $(ECO1_SRC)
ECO1_RELEASE_CHAINS ?= $(CLUSTER)/scan_chains.txt
ECO1_CHECKS ?= build/checks_eco1
ECO1_VIEWS ?= $(ECO1)/handoff

ECO1_SCAN = $(ECO1_CHECKS)/scan
ECO1_CHAINS = $(ECO1_SCAN)/top_chains.txt
ECO1_VIEWS_SOURCE = $(ECO1_VIEWS)_source

eco1_flat = FLAT_TOP_RUN=$(ECO1_SIGNOFF) FLAT_TILE_RUN=$(ECO1_TILE_SIGNOFF) FLAT=$(ECO1_CHECKS)/timing/flat
eco1_capture = CAPTURE_TOP_RUN=$(ECO1_SIGNOFF) CAPTURE_TILE_VIEWS=$(TILE_VIEWS) CHECKS_TIMING=$(ECO1_CHECKS)/timing
eco1_ir = IR_TILE_REPORT=$(ECO1_TILE_SIGNOFF)/report.json IR_CLUSTER_REPORT=$(ECO1_SIGNOFF)/report.json \
  CHECKS_TIMING=$(ECO1_CHECKS)/timing
eco1_clock = CLOCK_TOP_RUN=$(ECO1_SIGNOFF) CLOCK_TILE_RUN=$(ECO1_TILE_SIGNOFF) CLOCK_TILE_VIEWS=$(TILE_VIEWS) \
  CLOCK_FIGURES=$(ECO1_CHECKS)/clock
eco1_simulation = CHECKS=$(ECO1_CHECKS) SIM_SOURCE_DIR=$(ECO1_SOURCES) CLUSTER_NETLIST=$(ECO1_LAYOUT)/tct_cluster.v \
  CLUSTER_CHAINS=$(ECO1_CHAINS)
eco1_views = CLUSTER_HANDOFF_SOURCE=$(ECO1_VIEWS_SOURCE) CLUSTER_HANDOFF=$(ECO1_VIEWS)

.PHONY: eco1-flat-timing eco1-flat-timing-selftest eco1-capture-hold eco1-capture-hold-selftest eco1-scan-chains \
  eco1-scan eco1-scan-selftest eco1-march eco1-march-selftest eco1-reset-check eco1-reset-check-selftest eco1-ir-sum \
  eco1-ir-sum-selftest eco1-clock-figures eco1-clock-figures-selftest eco1-cluster-handoff eco1-cluster-handoff-selftest \
  eco1-handoff eco1-handoff-selftest

# timing
eco1-flat-timing eco1-flat-timing-selftest:
	@$(MAKE) --no-print-directory $(@:eco1-%=%) $(eco1_flat)

eco1-capture-hold eco1-capture-hold-selftest:
	@$(MAKE) --no-print-directory $(@:eco1-%=%) $(eco1_capture)

eco1-ir-sum eco1-ir-sum-selftest:
	@mkdir -p $(ECO1_CHECKS)/timing
	@$(MAKE) --no-print-directory $(@:eco1-%=%) $(eco1_ir)

eco1-clock-figures eco1-clock-figures-selftest:
	@$(MAKE) --no-print-directory $(@:eco1-%=%) $(eco1_clock)

# The top's chain list is traced from its own netlist, through the tile's chains. Its own four chains must be the
# release's: the change adds one register, u_router.frozen, outside them.
eco1_same_chains = sed 's/\\//g' $(1) | diff - $(2)

eco1-scan-chains:
	$(call need_file,$(ECO1_LAYOUT)/tct_cluster.v)
	$(call need_file,$(TILE_NETLIST))
	$(call need_file,$(ECO1_RELEASE_CHAINS))
	@mkdir -p $(ECO1_SCAN)
	@rm -f $(ECO1_SCAN)/tct_tile.chains $(ECO1_SCAN)/tct_cluster.chains $(ECO1_CHAINS)
	@python3 flow/handoff/scan_chains.py --netlist $(TILE_NETLIST) --top tct_tile --out $(ECO1_SCAN)/tct_tile.chains
	@python3 flow/handoff/scan_chains.py --netlist $(ECO1_LAYOUT)/tct_cluster.v --top tct_cluster \
	  --block tct_tile=$(ECO1_SCAN)/tct_tile.chains --out $(ECO1_SCAN)/tct_cluster.chains
	@awk '$$1 == "chain" && $$2 >= 48 { order[++count] = $$2; size[$$2] = $$8 } \
	  $$1 == "flop" && $$2 >= 48 { if ($$3 == 1) first[$$2] = $$5; last[$$2] = $$5 } \
	  END { for (i = 1; i <= count; i++) { c = order[i]; print "chain", c, "length", size[c], "first", first[c], "last", last[c] } }' \
	  $(ECO1_SCAN)/tct_cluster.chains > $(ECO1_CHAINS)
	@$(call eco1_same_chains,$(ECO1_RELEASE_CHAINS),$(ECO1_CHAINS)) \
	  || { echo "the top's chains differ from $(ECO1_RELEASE_CHAINS)"; exit 1; }
	@echo "chains 48 to 51: $$(grep -c '^chain' $(ECO1_CHAINS)) chains, lengths and end flops as in $(ECO1_RELEASE_CHAINS)"

# scan, march and reset
eco1-scan: eco1-sources eco1-scan-chains
	@$(MAKE) --no-print-directory cluster-scan $(eco1_simulation)

# the release's three bad netlists, then a release chain list with chain 49 one flop shorter
eco1-scan-selftest: eco1-sources eco1-scan-chains
	@$(MAKE) --no-print-directory cluster-scan-selftest $(eco1_simulation)
	@awk '$$1 == "chain" && $$2 == 49 { $$4 -= 1 } { print }' $(ECO1_RELEASE_CHAINS) > $(ECO1_SCAN)/short_chain.txt
	@if $(call eco1_same_chains,$(ECO1_SCAN)/short_chain.txt,$(ECO1_CHAINS)) > $(ECO1_SCAN)/short_chain.log; then \
	  echo "short chain: the chain lists were found the same"; exit 1; fi
	@grep -m1 '^< chain 49 length' $(ECO1_SCAN)/short_chain.log | sed 's/^/short chain: /' | grep . \
	  || { echo "short chain: the comparison failed for another reason"; cat $(ECO1_SCAN)/short_chain.log; exit 1; }

eco1-march eco1-march-selftest: eco1-sources
	@$(MAKE) --no-print-directory $(@:eco1-%=cluster-%) $(eco1_simulation)

# the reset check simulates the rtl of both levels, here the patched copy, and the routed tile
eco1-reset-check eco1-reset-check-selftest: eco1-sources
	@$(MAKE) --no-print-directory $(@:eco1-%=%) $(eco1_simulation)

# The views session opens the top's database, DEF, figures and tile views under the release's stage names, so a
# folder of links to the changed top's files stands in for the top's build folder.
define eco1_views_source
	$(call need_file,$(ECO1_DB))
	$(call need_file,$(ECO1_DEF))
	$(call need_file,$(ECO1_FIGURES))
	@mkdir -p $(ECO1_VIEWS_SOURCE)
	@ln -sfn $(abspath $(ECO1_DB)) $(ECO1_VIEWS_SOURCE)/spacing.odb
	@ln -sfn $(abspath $(ECO1_DEF)) $(ECO1_VIEWS_SOURCE)/spacing.def
	@ln -sfn $(abspath $(ECO1_FIGURES)) $(ECO1_VIEWS_SOURCE)/floorplan.figures
	@ln -sfn $(abspath $(TILE_VIEWS)) $(ECO1_VIEWS_SOURCE)/tile
endef

# the cluster's views for the die from the changed top's database, and the abstract's checks on a bad input
eco1-cluster-handoff:
	$(eco1_views_source)
	@$(MAKE) --no-print-directory cluster-handoff $(eco1_views)

eco1-cluster-handoff-selftest:
	$(eco1_views_source)
	@$(MAKE) --no-print-directory cluster-handoff-selftest $(eco1_views) HANDOFF_CASE=$(ECO1_VIEWS)_selftest

# the hand-off of release 1.1 is the hand-off itself
eco1-handoff: handoff

eco1-handoff-selftest: handoff-selftest

endif

ifndef eco1_checks
eco1_checks := 1

.PHONY: eco1-function eco1-bench-selftest

# the functional sign-off of the patched sources, as CI runs it
eco1-function: eco1-sources
	signoff run signoff/cluster_eco1.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/cluster_eco1.function

# The patched bench on the release's rtl/ must fail every run on the ID version, and the runs that raise mbist_mode
# must also fail on the port checks of the memory test.
ECO1_SELFTEST := $(ECO1)/bench_selftest
ECO1_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
ECO1_BENCH_RUNS := test=workload test=mbist test=mbist_fault test=hazards test=errors test=backpressure \
  test=reset_core test=reset_apb test=hazards,seed=2 test=backpressure,seed=3 test=mbist_fault,seed=4 test=test_mode
ECO1_VERSION_MESSAGE := ID.version reads 01, expected 02
ECO1_READY_MESSAGE := op_ready high in cycle R + [0-9]* of the memory test
ECO1_HOLD_MESSAGES := $(ECO1_READY_MESSAGE);line taken in cycle R + [0-9]* of the memory test;\
  ERROR reads [0-9a-f]* during the memory test;STATUS reads [0-9a-f]* during the memory test;\
  TILE_STATE [0-7] reads [0-9a-f]* during the memory test

eco1-bench-selftest: $(ECO1_SRC)/applied
	@rm -rf $(ECO1_SELFTEST) && mkdir -p $(ECO1_SELFTEST)
	@sed -e 's|^model/|$(ECO1_SRC)/model/|' -e 's|^tb/tct_|$(ECO1_SRC)/tb/tct_|' tb/cluster.f > $(ECO1_SELFTEST)/cluster.f
	@verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top-module tct_cluster_tb \
	  -f $(ECO1_SELFTEST)/cluster.f -v $(ECO1_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  -v $(ECO1_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(ECO1_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  -Mdir $(ECO1_SELFTEST) -o tct_cluster_tb > $(ECO1_SELFTEST)/build.log 2>&1 \
	  || { echo "the bench does not build on the release rtl/"; tail -20 $(ECO1_SELFTEST)/build.log; exit 1; }
	@failed=0; \
	for run in $(ECO1_BENCH_RUNS); do \
	  log=$(ECO1_SELFTEST)/$$(echo $$run | tr '=,' '__').log; \
	  timeout 300 $(ECO1_SELFTEST)/tct_cluster_tb $$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=1.0 \
	    > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH FAIL" ]; then \
	    echo "$$run: no BENCH FAIL on the release rtl/"; failed=1; continue; \
	  fi; \
	  case $$run in \
	    test=mbist|test=mbist_fault*) messages="$(ECO1_VERSION_MESSAGE);$(ECO1_HOLD_MESSAGES)" ;; \
	    test=reset_core) messages="$(ECO1_VERSION_MESSAGE);$(ECO1_READY_MESSAGE)" ;; \
	    *) messages="$(ECO1_VERSION_MESSAGE)" ;; \
	  esac; \
	  IFS=';'; for message in $$messages; do \
	    message=$${message# }; \
	    count=$$(grep -c "^ERROR [^:]*: $$message" $$log); \
	    if [ "$$count" -gt 0 ]; then \
	      echo "$$run: $$count x $$(grep -m1 "^ERROR [^:]*: $$message" $$log | sed 's/^ERROR [^:]*: //')"; \
	    else echo "$$run: no '$$message'"; failed=1; fi; \
	  done; unset IFS; \
	done; \
	[ $$failed -eq 0 ] || { echo "the bench's checks of release 1.1 do not all fail on the release rtl/"; exit 1; }

endif
