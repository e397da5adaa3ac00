# Release 1.3: the memory test controller on the router's synchronized mbist_mode, a refused start clears done, and
# ID version 0x03, as a metal-only change of release 1.2's routed top on its spare cells. The tile is release 1.2's.
ifndef eco3_stages
eco3_stages := 1

ECO3 := build/cluster_eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := eco/rtl.patch eco/rtl3.patch eco/bench.patch eco/bench2.patch $(wildcard eco/bench3.patch)
ECO3_RTL_FILES := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

build/cluster_eco3/%: override THREADS = $(CLUSTER_THREADS)

.PHONY: eco3-sources eco3-synth

eco3-sources: $(ECO3_SRC)/applied

$(ECO3_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.sh tb/models/*.v model/*.sv)) $(ECO3_PATCHES),)

$(ECO3_SRC)/applied: $(ECO3_SRC)/inputs.stamp
	@rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $@
	@cp -r rtl tb model $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
	  patch -p1 -s -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# the release's rtl synthesized as the release top was, the tile a black box timed by its slow-corner view; the
# layout is not made from it, but the changed top must prove equal to it
eco3-synth: $(ECO3)/synth/tct_cluster.v

$(ECO3)/synth.stamp: $(ECO3_SRC)/applied FORCE
	$(call content_stamp,$(ECO3_RTL_FILES) $(CLUSTER_SDC) tools/synth_cluster.tcl $(TILE_ECO2_VIEWS)/tct_tile_ss.lib,tct_cluster)

$(ECO3)/synth/tct_cluster.v: $(ECO3)/synth.stamp
	@mkdir -p $(ECO3)/synth
	$(call synth_cluster_run,tct_cluster,constraints/cluster/func.sdc,$(ECO3)/synth,$(TILE_ECO2_VIEWS)/tct_tile_ss.lib,$(ECO3_RTL_FILES)) \
	  > $(ECO3)/synth.log 2>&1 || { tail -20 $(ECO3)/synth.log; exit 1; }

# three steps and a splice: the patch mapped onto spares (eco3), its nets routed with every other net held
# (eco3_route), their wiring spliced into the start's DEF, and the database with its timing (eco3_final)
.PHONY: eco3-layout eco3-final

eco3-layout: $(ECO3)/eco3.odb

$(ECO3)/eco3.stamp: $(ECO2)/eco2.odb $(ECO3)/synth/tct_cluster.v $(TILE_ECO2_VIEWS)/tct_tile.lef FORCE
	$(call content_stamp,$(ECO2)/eco2.odb $(ECO3)/synth/tct_cluster.v $(TILE_ECO2_VIEWS)/tct_tile.lef \
	  $(TILE_ECO2_VIEWS)/tct_tile_ss.lib $(TILE_ECO2_VIEWS)/tct_tile_ff.lib $(FLOW_LIBRARY) $(CLUSTER_SETTINGS) \
	  flow/cluster/session.tcl $(CLUSTER_SDC) flow/eco3/patch.py flow/cluster/eco_cones.py flow/cluster/eco_splice.py \
	  flow/cluster/eco3.tcl flow/cluster/eco3_route.tcl flow/cluster/eco3_final.tcl,)

$(ECO3)/eco3.odb: $(ECO3)/eco3.stamp
	@ln -sfn ../tile_eco2/views $(ECO3)/tile
	@for stage in eco3 eco3_route splice eco3_final; do \
	  if [ $$stage = splice ]; then \
	    python3 flow/cluster/eco_splice.py $(ECO3)/eco3_placed.def $(ECO3)/eco3_routed_nets.def \
	      $(ECO3)/eco3.routed_nets_final $(ECO3)/eco3_spliced.def || exit 1; \
	    continue; \
	  fi; \
	  FLOW_BLOCK=cluster FLOW_STAGE=$$stage FLOW_BUILD=$(ECO3) FLOW_THREADS=$(THREADS) FLOW_ECO_START=$(ECO2)/eco2.odb \
	    FLOW_ECO_NETLIST=$(ECO3)/synth/tct_cluster.v $(call pnr_run,$(ECO3)/$$stage.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -20 $(ECO3)/$$stage.log; exit 1; }; \
	done
	@cat $(ECO3)/eco3.timing.rpt

eco3-final: $(ECO3)/final/tct_cluster.gds

$(ECO3)/final/tct_cluster.def: $(ECO3)/eco3.odb
	@mkdir -p $(ECO3)/final
	cp $(ECO3)/eco3.def $@
	cp $(ECO3)/eco3.v $(ECO3)/final/tct_cluster.v

$(ECO3)/final/tct_cluster.gds: $(ECO3)/final/tct_cluster.def $(TILE_ECO2)/final/tct_tile.gds flow/cluster/gds.py
	klayout -zz -rd def_file=$(ECO3)/final/tct_cluster.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(CLUSTER_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd tile_gds=$(TILE_ECO2)/final/tct_tile.gds \
	  -rd top=tct_cluster -rd out=$@ -r flow/cluster/gds.py

# The squares of the DRC grid that the change's wires and taken spares stand in, against the windows that the
# sign-off run's DRC drew (read from its run folder by flow/check/drc_windows.py, about ten minutes), and the same
# count on a net list with a net that the layout lacks, which must fail
.PHONY: eco3-drc-windows eco3-drc-windows-selftest
ECO3_DRC := build/checks_eco3/drc

$(ECO3_DRC)/windows.txt: $(SIGNOFF_OUT)/cluster_eco3/report.json $(ECO3)/final/tct_cluster.gds flow/check/drc_windows.py
	@mkdir -p $(ECO3_DRC)
	$(PYTHON_EXE) flow/check/drc_windows.py --gds $(ECO3)/final/tct_cluster.gds $(SIGNOFF_OUT)/cluster_eco3 > $@.tmp \
	  && mv $@.tmp $@

eco3-drc-windows: $(ECO3_DRC)/windows.txt
	python3 flow/eco3/wire_windows.py $< $(ECO3)/final/tct_cluster.def $(ECO3)/eco3.routed_nets_final $(ECO3)/eco3.taken

eco3-drc-windows-selftest: $(ECO3_DRC)/windows.txt
	@{ cat $(ECO3)/eco3.routed_nets_final; echo eco3_no_such_net; } > $(ECO3_DRC)/unknown_net.txt
	@if python3 flow/eco3/wire_windows.py $< $(ECO3)/final/tct_cluster.def $(ECO3_DRC)/unknown_net.txt $(ECO3)/eco3.taken \
	  > $(ECO3_DRC)/unknown_net.log 2>&1; then echo "unknown net: counted"; exit 1; fi
	@sed 's/^/unknown net: /' $(ECO3_DRC)/unknown_net.log

# the sign-off configuration's [frozen] except list, from the change's edits
.PHONY: eco3-frozen-list
eco3-frozen-list: $(ECO3)/eco3.odb
	python3 flow/eco3/frozen.py $(ECO3)/eco3.edits.tcl $(ECO3)/eco3.taken signoff/cluster_eco3.toml

endif
