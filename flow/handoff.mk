# views of both levels for the die, written from the final databases, each read back once by the open tools. The
# final files are named by content stamps alone, so a missing one stops the hand-off and is never rebuilt here. The
# defaults below hand off release 1.1, release 1.0's tile with the change on the routed top of release 1.0
# (flow/eco1.mk); a later release sets its own files before them (flow/eco2_handoff.mk). Release 1.0's top is
# handed off by handoff-1.0.
HANDOFF ?= build/handoff
HANDOFF_TILE ?= $(HANDOFF)/tile
HANDOFF_CLUSTER ?= $(HANDOFF)/cluster
HANDOFF_LOGS ?= $(HANDOFF)/logs
HANDOFF_MODES := func mbist shift
HANDOFF_CORNERS := ss ff tt
HANDOFF_PYTHON ?= $(PYTHON_EXE)

.PHONY: handoff handoff-views handoff-readback handoff-selftest

# the hand-off runs beside other checks in the sign-off's last phase; its views were seen to be the same at 4 and 8
handoff handoff-selftest: THREADS = 4

# A second top on the same tile is handed off with HANDOFF_TILE_READ_ONLY set: the tile then has no rules here, and
# the top's read-back takes the tile's views from HANDOFF_TILE as they stand.
HANDOFF_TILE_READ_ONLY ?=
handoff_tile_written = $(if $(HANDOFF_TILE_READ_ONLY),,$(1))

# final files of each level; the tile's are release 1.0's and the top's the changed top's unless set. The tile's
# sessions open HANDOFF_TILE_BUILD, which holds the final database as route.odb and the final files under final/,
# and the top's sessions take the tile's views from HANDOFF_CLUSTER_TILE_VIEWS.
HANDOFF_TILE_DB ?= $(TILE)/route.odb
HANDOFF_TILE_LAYOUT ?= $(TILE)/final
HANDOFF_TILE_BUILD ?= $(TILE)
HANDOFF_CLUSTER_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_TILE_FINAL := $(HANDOFF_TILE_DB) $(HANDOFF_TILE_LAYOUT)/tct_tile.gds $(HANDOFF_TILE_LAYOUT)/tct_tile.v \
  $(HANDOFF_TILE_LAYOUT)/tct_tile.def
HANDOFF_CLUSTER_DB ?= $(ECO1_DB)
HANDOFF_CLUSTER_LAYOUT ?= $(ECO1_LAYOUT)
HANDOFF_CLUSTER_FIGURES ?= $(ECO1_FIGURES)
HANDOFF_CLUSTER_FINAL := $(HANDOFF_CLUSTER_DB) $(HANDOFF_CLUSTER_FIGURES) $(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.gds \
  $(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.v $(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.def \
  $(HANDOFF_CLUSTER_TILE_VIEWS)/tct_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CLUSTER_TILE_VIEWS)/tct_tile_$(corner).lib)

# the stage runner's block of each level, whose settings its sessions take, the abstracts that its parasitics are
# extracted on, and the inputs of its views besides the final files; a grade of the release sets its own
HANDOFF_TILE_BLOCK ?= tile
HANDOFF_CLUSTER_BLOCK ?= cluster
HANDOFF_TILE_LEFS ?= $(TILE_LEFS)
HANDOFF_CLUSTER_LEFS ?= $(CLUSTER_LEFS)
HANDOFF_TILE_INPUTS ?= flow/tile/views.tcl $(TILE_SETTINGS) $(TILE_SDC)
HANDOFF_CLUSTER_INPUTS ?= flow/cluster/views.tcl $(CLUSTER_SETTINGS) flow/cluster/session.tcl $(CLUSTER_SDC)

define handoff_need
	@for file in $(1); do \
	  [ -s $$file ] || { echo "fault: $$file is missing or empty"; exit 1; }; \
	done
endef

HANDOFF_SCRIPTS := flow/handoff.mk flow/handoff/layout.tcl flow/handoff/sdc.tcl flow/handoff/scan_chains.py \
  flow/cluster/coupled.tcl $(FLOW_LIBRARY)

ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF)/stamps/tile.stamp: FORCE
	$(call handoff_need,$(HANDOFF_TILE_FINAL))
	$(call content_stamp,$(HANDOFF_TILE_FINAL) $(HANDOFF_SCRIPTS) $(HANDOFF_TILE_INPUTS),)
endif

$(HANDOFF)/stamps/cluster.stamp: FORCE
	$(call handoff_need,$(HANDOFF_CLUSTER_FINAL))
	$(call content_stamp,$(HANDOFF_CLUSTER_FINAL) $(HANDOFF_SCRIPTS) $(HANDOFF_CLUSTER_INPUTS),)

# parasitics of sign-off's kind, couplings kept (flow/cluster/coupled.tcl), from each level's final DEF; the
# platform's rules hold a single process corner, so the fast file is the slow one. The top's DEF holds the tiles
# as abstracts, so its file stops at their pins and leaves their wires to the tile's own.
# $(call handoff_spef,LOG,LEFS,DEF,SPEF)
handoff_spef = FLOW_COUPLED_LEFS="$(2)" FLOW_COUPLED_DEF=$(3) FLOW_COUPLED_RC=$(PLATFORM)/setRC.tcl \
  FLOW_COUPLED_RULES=$(PLATFORM)/rcx_patterns.rules FLOW_COUPLED_SPEF=$(4).tmp \
  openroad -no_splash -exit -threads $(THREADS) flow/cluster/coupled.tcl > $(1) 2>&1 \
  || { tail -5 $(1); rm -f $(4).tmp; exit 1; }; \
  mv $(4).tmp $(4)

HANDOFF_TILE_SPEF := $(HANDOFF_TILE)/tct_tile_ss.spef $(HANDOFF_TILE)/tct_tile_ff.spef
HANDOFF_CLUSTER_SPEF := $(HANDOFF_CLUSTER)/tct_cluster_ss.spef $(HANDOFF_CLUSTER)/tct_cluster_ff.spef

ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF_TILE_SPEF) &: $(HANDOFF)/stamps/tile.stamp
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_TILE)
	@rm -f $(HANDOFF_TILE_SPEF)
	@$(call handoff_spef,$(HANDOFF_LOGS)/tile_spef.log,$(HANDOFF_TILE_LEFS),$(HANDOFF_TILE_LAYOUT)/tct_tile.def,$(HANDOFF_TILE)/tct_tile_ss.spef)
	cp $(HANDOFF_TILE)/tct_tile_ss.spef $(HANDOFF_TILE)/tct_tile_ff.spef
endif

$(HANDOFF_CLUSTER_SPEF) &: $(HANDOFF)/stamps/cluster.stamp
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CLUSTER)
	@rm -f $(HANDOFF_CLUSTER_SPEF)
	@$(call handoff_spef,$(HANDOFF_LOGS)/cluster_spef.log,$(HANDOFF_CLUSTER_LEFS),$(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.def,$(HANDOFF_CLUSTER)/tct_cluster_ss.spef)
	cp $(HANDOFF_CLUSTER)/tct_cluster_ss.spef $(HANDOFF_CLUSTER)/tct_cluster_ff.spef

# the top's sessions open its final files from a folder of links, which gives them the parasitics above in place of
# the flow's own extraction, so that the timing views and the constraints' budgets count on the wires handed off
HANDOFF_CLUSTER_SOURCE := $(HANDOFF)/cluster_source

$(HANDOFF_CLUSTER_SOURCE)/spacing.coupled.spef: $(HANDOFF)/stamps/cluster.stamp $(HANDOFF_CLUSTER)/tct_cluster_ss.spef
	@rm -rf $(HANDOFF_CLUSTER_SOURCE) && mkdir -p $(HANDOFF_CLUSTER_SOURCE)
	ln -s $(abspath $(HANDOFF_CLUSTER_DB)) $(HANDOFF_CLUSTER_SOURCE)/spacing.odb
	ln -s $(abspath $(HANDOFF_CLUSTER_FIGURES)) $(HANDOFF_CLUSTER_SOURCE)/floorplan.figures
	ln -s $(abspath $(HANDOFF_CLUSTER_LAYOUT)) $(HANDOFF_CLUSTER_SOURCE)/final
	ln -s $(abspath $(HANDOFF_CLUSTER_TILE_VIEWS)) $(HANDOFF_CLUSTER_SOURCE)/tile
	ln -s $(abspath $(HANDOFF_CLUSTER)/tct_cluster_ss.spef) $@

# abstracts and timing views, one corner a session; a later release may check or replace the tile's views as they
# are written (HANDOFF_TILE_VIEWS_AFTER, a recipe line)
HANDOFF_TILE_VIEWS_AFTER ?=

HANDOFF_TILE_VIEWS := $(HANDOFF_TILE)/tct_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/tct_tile_$(corner).lib)
HANDOFF_CLUSTER_VIEWS := $(HANDOFF_CLUSTER)/tct_cluster.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CLUSTER)/tct_cluster_$(corner).lib)

ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF_TILE_VIEWS) &: $(HANDOFF)/stamps/tile.stamp
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_TILE_VIEWS)
	@for view in lef $(HANDOFF_CORNERS); do \
	  FLOW_BLOCK=$(HANDOFF_TILE_BLOCK) FLOW_STAGE=views FLOW_BUILD=$(HANDOFF_TILE_BUILD) FLOW_THREADS=$(THREADS) \
	    FLOW_VIEW_SOURCE=route FLOW_VIEW=$$view FLOW_VIEWS=$(HANDOFF_TILE) \
	    $(call pnr_run,$(HANDOFF_LOGS)/tile_views_$$view.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -5 $(HANDOFF_LOGS)/tile_views_$$view.log; rm -f $(HANDOFF_TILE_VIEWS); exit 1; }; \
	  grep -h '^\(abstract\|timing view\)' $(HANDOFF_LOGS)/tile_views_$$view.log | sed 's/^/tile: /'; \
	done
	$(HANDOFF_TILE_VIEWS_AFTER)
endif

$(HANDOFF_CLUSTER_VIEWS) &: $(HANDOFF)/stamps/cluster.stamp $(HANDOFF_CLUSTER_SOURCE)/spacing.coupled.spef
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_CLUSTER_VIEWS)
	@for view in lef $(HANDOFF_CORNERS); do \
	  FLOW_BLOCK=$(HANDOFF_CLUSTER_BLOCK) FLOW_STAGE=views FLOW_BUILD=$(HANDOFF_CLUSTER_SOURCE) FLOW_THREADS=$(THREADS) FLOW_VIEW=$$view \
	    FLOW_VIEWS=$(HANDOFF_CLUSTER) $(call pnr_run,$(HANDOFF_LOGS)/cluster_views_$$view.log,flow/lib/run.tcl) > /dev/null \
	    || { tail -5 $(HANDOFF_LOGS)/cluster_views_$$view.log; rm -f $(HANDOFF_CLUSTER_VIEWS); exit 1; }; \
	  grep -h '^\(abstract\|timing view\)' $(HANDOFF_LOGS)/cluster_views_$$view.log | sed 's/^/cluster: /'; \
	done

# layouts and final netlists, as the levels' final stages wrote them
ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF_TILE)/tct_tile.gds $(HANDOFF_TILE)/tct_tile.v: $(HANDOFF)/stamps/tile.stamp
	@mkdir -p $(HANDOFF_TILE)
	cp $(HANDOFF_TILE_LAYOUT)/$(notdir $@) $@
endif

$(HANDOFF_CLUSTER)/tct_cluster.gds $(HANDOFF_CLUSTER)/tct_cluster.v: $(HANDOFF)/stamps/cluster.stamp
	@mkdir -p $(HANDOFF_CLUSTER)
	cp $(HANDOFF_CLUSTER_LAYOUT)/$(notdir $@) $@

# netlists with supply connections
ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF_TILE)/tct_tile.pg.v: $(HANDOFF)/stamps/tile.stamp
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_TILE)
	@FLOW_BLOCK=tile FLOW_BUILD=$(TILE) FLOW_THREADS=$(THREADS) HANDOFF_DB=$(HANDOFF_TILE_DB) HANDOFF_NETLIST=$@ \
	  $(call pnr_run,$(HANDOFF_LOGS)/tile_layout.log,flow/handoff/layout.tcl) > /dev/null \
	  || { tail -5 $(HANDOFF_LOGS)/tile_layout.log; rm -f $@; exit 1; }
endif

$(HANDOFF_CLUSTER)/tct_cluster.pg.v: $(HANDOFF)/stamps/cluster.stamp
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CLUSTER)
	@FLOW_BLOCK=cluster FLOW_BUILD=$(CLUSTER) FLOW_THREADS=$(THREADS) HANDOFF_DB=$(HANDOFF_CLUSTER_DB) HANDOFF_NETLIST=$@ \
	  $(call pnr_run,$(HANDOFF_LOGS)/cluster_layout.log,flow/handoff/layout.tcl) > /dev/null \
	  || { tail -5 $(HANDOFF_LOGS)/cluster_layout.log; rm -f $@; exit 1; }

# constraints of each mode, and the tile's budget at its ports
HANDOFF_TILE_SDC := $(foreach mode,$(HANDOFF_MODES) budget,$(HANDOFF_TILE)/tct_tile.$(mode).sdc)
HANDOFF_CLUSTER_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CLUSTER)/tct_cluster.$(mode).sdc)

# $(call handoff_sdc,BLOCK,BUILD,MODE,SDC)
handoff_sdc = FLOW_BLOCK=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) HANDOFF_MODE=$(3) HANDOFF_SDC=$(4) \
  HANDOFF_WORK=$(HANDOFF_LOGS) $(call pnr_run,$(HANDOFF_LOGS)/$(1)_sdc_$(3).log,flow/handoff/sdc.tcl) > /dev/null \
  || { grep -m3 '^fault' $(HANDOFF_LOGS)/$(1)_sdc_$(3).log || tail -3 $(HANDOFF_LOGS)/$(1)_sdc_$(3).log; exit 1; }; \
  grep -h '^handoff:' $(HANDOFF_LOGS)/$(1)_sdc_$(3).log

ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF_TILE_SDC) &: $(HANDOFF)/stamps/tile.stamp
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_TILE)
	@rm -f $(HANDOFF_TILE_SDC)
	@for mode in $(HANDOFF_MODES) budget; do \
	  $(call handoff_sdc,$(HANDOFF_TILE_BLOCK),$(HANDOFF_TILE_BUILD),$$mode,$(HANDOFF_TILE)/tct_tile.$$mode.sdc) || { rm -f $(HANDOFF_TILE_SDC); exit 1; }; \
	done
endif

$(HANDOFF_CLUSTER_SDC) &: $(HANDOFF)/stamps/cluster.stamp $(HANDOFF_CLUSTER_SOURCE)/spacing.coupled.spef
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CLUSTER)
	@rm -f $(HANDOFF_CLUSTER_SDC)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_sdc,$(HANDOFF_CLUSTER_BLOCK),$(HANDOFF_CLUSTER_SOURCE),$$mode,$(HANDOFF_CLUSTER)/tct_cluster.$$mode.sdc) \
	    || { rm -f $(HANDOFF_CLUSTER_SDC); exit 1; }; \
	done

# scan chains, traced through the final netlists, or copies of them that a later release gives; the top's cross
# each tile through the tile's own list
HANDOFF_TILE_TRACED ?= $(HANDOFF_TILE_LAYOUT)/tct_tile.v
HANDOFF_CLUSTER_TRACED ?= $(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.v

ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF_TILE)/tct_tile.scan_chains.txt: $(HANDOFF)/stamps/tile.stamp
	@mkdir -p $(HANDOFF_TILE)
	@python3 flow/handoff/scan_chains.py --netlist $(HANDOFF_TILE_TRACED) --top tct_tile --out $@ \
	  || { rm -f $@; exit 1; }
endif

$(HANDOFF_CLUSTER)/tct_cluster.scan_chains.txt: $(HANDOFF)/stamps/cluster.stamp $(HANDOFF_TILE)/tct_tile.scan_chains.txt
	@mkdir -p $(HANDOFF_CLUSTER)
	@python3 flow/handoff/scan_chains.py --netlist $(HANDOFF_CLUSTER_TRACED) --top tct_cluster --out $@ \
	  --block tct_tile=$(HANDOFF_TILE)/tct_tile.scan_chains.txt || { rm -f $@; exit 1; }

# views that a later release adds
HANDOFF_TILE_EXTRA_FILES ?=
HANDOFF_CLUSTER_EXTRA_FILES ?=

HANDOFF_TILE_FILES := tct_tile.gds tct_tile.lef $(foreach corner,$(HANDOFF_CORNERS),tct_tile_$(corner).lib) \
  tct_tile.v tct_tile.pg.v tct_tile_ss.spef tct_tile_ff.spef $(foreach mode,$(HANDOFF_MODES) budget,tct_tile.$(mode).sdc) \
  tct_tile.scan_chains.txt $(HANDOFF_TILE_EXTRA_FILES)
HANDOFF_CLUSTER_FILES := tct_cluster.gds tct_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),tct_cluster_$(corner).lib) \
  tct_cluster.v tct_cluster.pg.v tct_cluster_ss.spef tct_cluster_ff.spef \
  $(foreach mode,$(HANDOFF_MODES),tct_cluster.$(mode).sdc) tct_cluster.scan_chains.txt $(HANDOFF_CLUSTER_EXTRA_FILES)

handoff-views: $(call handoff_tile_written,$(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_FILES))) \
  $(addprefix $(HANDOFF_CLUSTER)/,$(HANDOFF_CLUSTER_FILES))

# every view is written that can be, then each is read back; a view that is missing or can't be read fails
handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k handoff-views THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory handoff-readback THREADS=$(THREADS) || status=1; \
	exit $$status

# $(call handoff_readback,LOG,CHECK,TOP,DIR,CORNER,LEFS,LIBS,ABOVE,MODE)
handoff_readback = HANDOFF_CHECK=$(2) HANDOFF_TOP=$(3) HANDOFF_DIR=$(4) HANDOFF_CORNER=$(5) HANDOFF_LEFS="$(6)" \
  HANDOFF_LIBS="$(7)" HANDOFF_ABOVE=$(8) HANDOFF_MODE=$(9) HANDOFF_WRAPPER=$(HANDOFF_LOGS)/$(3)_wrapper.v \
  openroad -no_splash -exit -threads $(THREADS) flow/handoff/readback.tcl > $(1) 2>&1; \
  result=$$?; grep -E '^(fault:|view |netlist |supplies )' $(1); \
  if [ $$result -ne 0 ]; then grep -q '^fault' $(1) || { echo "fault: $(2) read-back of $(3) stopped"; tail -3 $(1); }; \
  status=1; fi

HANDOFF_MACRO_LEFS := $(foreach macro,fakeram_256x64 fakeram_256x128,$(PLATFORM)/lef/$(macro).lef)
HANDOFF_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128,$(PLATFORM)/lib/NLDM/$(macro).lib)
HANDOFF_SIGNOFF_TILE ?= $(SIGNOFF_OUT)/tile
HANDOFF_SIGNOFF_CLUSTER ?= $(ECO1_SIGNOFF)

# each mode at the slow corner and functional mode at the fast one, on the parasitics of that corner
HANDOFF_TIMED := func:ss mbist:ss shift:ss func:ff

handoff-readback:
	@mkdir -p $(HANDOFF_LOGS) $(call handoff_tile_written,$(HANDOFF_TILE)) $(HANDOFF_CLUSTER)
	@[ -n "$(HANDOFF_PYTHON)" ] || { echo "fault: no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_readback,$(HANDOFF_LOGS)/read_tile_$$corner.log,view,tct_tile,$(HANDOFF_TILE),$$corner,,,$(HANDOFF_CLUSTER)/tct_cluster.v,); \
	  $(call handoff_readback,$(HANDOFF_LOGS)/read_cluster_$$corner.log,view,tct_cluster,$(HANDOFF_CLUSTER),$$corner,,,,); \
	done; \
	for timed in $(HANDOFF_TIMED); do \
	  mode=$${timed%:*}; corner=$${timed#*:}; \
	  $(call handoff_tile_written,$(call handoff_readback,$(HANDOFF_LOGS)/read_tile_$$mode.$$corner.log,netlist,tct_tile,$(HANDOFF_TILE),$$corner,$(HANDOFF_MACRO_LEFS),$(HANDOFF_MACRO_LIBS),,$$mode);) \
	  $(call handoff_readback,$(HANDOFF_LOGS)/read_cluster_$$mode.$$corner.log,netlist,tct_cluster,$(HANDOFF_CLUSTER),$$corner,$(HANDOFF_TILE)/tct_tile.lef,$(HANDOFF_TILE)/tct_tile_$$corner.lib,,$$mode); \
	done; \
	$(call handoff_tile_written,$(call handoff_readback,$(HANDOFF_LOGS)/read_tile_budget.ss.log,netlist,tct_tile,$(HANDOFF_TILE),ss,$(HANDOFF_MACRO_LEFS),$(HANDOFF_MACRO_LIBS),,budget);) \
	$(call handoff_tile_written,$(call handoff_readback,$(HANDOFF_LOGS)/read_tile_supplies.log,supplies,tct_tile,$(HANDOFF_TILE),ss,$(HANDOFF_MACRO_LEFS),,,);) \
	$(call handoff_readback,$(HANDOFF_LOGS)/read_cluster_supplies.log,supplies,tct_cluster,$(HANDOFF_CLUSTER),ss,$(HANDOFF_TILE)/tct_tile.lef,,,); \
	$(call handoff_tile_written,$(HANDOFF_PYTHON) flow/handoff/gds_check.py --gds $(HANDOFF_TILE)/tct_tile.gds --top tct_tile || status=1;) \
	tiles=$$(grep -c '^ *tct_tile ' $(HANDOFF_CLUSTER)/tct_cluster.v 2> /dev/null); \
	$(HANDOFF_PYTHON) flow/handoff/gds_check.py --gds $(HANDOFF_CLUSTER)/tct_cluster.gds --top tct_cluster \
	  --block tct_tile --block-gds $(HANDOFF_TILE)/tct_tile.gds --count $${tiles:-0} || status=1; \
	for level in $(call handoff_tile_written,tile) cluster; do \
	  chains=$(HANDOFF)/$$level/tct_$$level.scan_chains.txt; \
	  head -1 $$chains 2> /dev/null | grep "^design tct_$$level chains" \
	    || { echo "fault: $$chains has no chain list"; status=1; }; \
	done; \
	$(call handoff_tile_written,python3 flow/handoff/manifest.py --dir $(HANDOFF_TILE) --expect $(HANDOFF_TILE_FILES) --database $(HANDOFF_TILE_DB) \
	  --layout $(HANDOFF_TILE_LAYOUT)/tct_tile.def --gds $(HANDOFF_TILE)/tct_tile.gds --signoff $(HANDOFF_SIGNOFF_TILE) \
	  || status=1;) \
	python3 flow/handoff/manifest.py --dir $(HANDOFF_CLUSTER) --expect $(HANDOFF_CLUSTER_FILES) \
	  --database $(HANDOFF_CLUSTER_DB) --layout $(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.def --gds $(HANDOFF_CLUSTER)/tct_cluster.gds \
	  --signoff $(HANDOFF_SIGNOFF_CLUSTER) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff: read-back failed"; else echo "handoff: every view read back"; fi; \
	exit $$status

# release 1.0's top on release 1.0's tile, into a folder of its own, with the tile's views as the hand-off of
# release 1.1 wrote them (HANDOFF_RELEASE_1_0_TILE, the hand-off above unless set)
HANDOFF_RELEASE_1_0 ?= build/handoff_1.0
HANDOFF_RELEASE_1_0_TILE ?= $(HANDOFF_TILE)
handoff_release_1_0 = HANDOFF=$(HANDOFF_RELEASE_1_0) HANDOFF_TILE=$(HANDOFF_RELEASE_1_0_TILE) HANDOFF_TILE_READ_ONLY=1 \
  HANDOFF_CLUSTER_DB=$(CLUSTER)/spacing.odb HANDOFF_CLUSTER_LAYOUT=$(CLUSTER)/final \
  HANDOFF_CLUSTER_FIGURES=$(CLUSTER)/floorplan.figures HANDOFF_SIGNOFF_CLUSTER=$(SIGNOFF_OUT)/cluster \
  HANDOFF_CLUSTER_TILE_VIEWS=$(TILE_VIEWS) HANDOFF_CLUSTER_TRACED=$(CLUSTER)/final/tct_cluster.v \
  HANDOFF_TILE_EXTRA_FILES= HANDOFF_CLUSTER_EXTRA_FILES=

.PHONY: handoff-1.0

handoff-1.0:
	@for file in $(filter-out $(HANDOFF_TILE_EXTRA_FILES),$(HANDOFF_TILE_FILES)); do \
	  [ -s $(HANDOFF_RELEASE_1_0_TILE)/$$file ] \
	    || { echo "fault: the tile's hand-off view $(HANDOFF_RELEASE_1_0_TILE)/$$file is missing"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory handoff $(handoff_release_1_0)

# the read-back on bad inputs: a timing view cut off inside its cell, a missing one, the tile's parasitics without
# their first net, its supply netlist with one cell off VDD, a cluster layout without the tile's cell, an exception
# without a reason and a written file that sources one; then the chain tracer on its own cases, of which the good
# one must give the committed lists
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST ?= build/selftest/handoff_readback
SCAN_CASES := tests/cases/scan_chains

handoff-selftest: $(HANDOFF_TILE)/tct_tile.lef $(HANDOFF_TILE)/tct_tile_ss.spef $(HANDOFF_TILE)/tct_tile.pg.v \
  $(HANDOFF_TILE)/tct_tile.v $(HANDOFF_TILE)/tct_tile.func.sdc $(HANDOFF_CLUSTER)/tct_cluster.v
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/tile
	@ln -s $(abspath $(HANDOFF_TILE)/tct_tile.lef) $(HANDOFF_SELFTEST)/tile/tct_tile.lef
	@cp $(HANDOFF_CASES)/truncated.lib $(HANDOFF_SELFTEST)/tile/tct_tile_ss.lib
	@if HANDOFF_CHECK=view HANDOFF_TOP=tct_tile HANDOFF_DIR=$(HANDOFF_SELFTEST)/tile HANDOFF_CORNER=ss HANDOFF_LEFS= \
	  HANDOFF_LIBS= HANDOFF_ABOVE=$(HANDOFF_CLUSTER)/tct_cluster.v openroad -no_splash -exit -threads $(THREADS) \
	  flow/handoff/readback.tcl > $(HANDOFF_SELFTEST)/truncated.log 2>&1; then \
	  echo "truncated Liberty: the read-back found no fault"; exit 1; fi
	@grep -m1 '^fault: .*tct_tile_ss.lib can.t be read' $(HANDOFF_SELFTEST)/truncated.log \
	  | sed 's/^/truncated Liberty: /' | grep . \
	  || { echo "truncated Liberty: the read-back stopped for another reason"; tail -3 $(HANDOFF_SELFTEST)/truncated.log; exit 1; }
	@if HANDOFF_CHECK=view HANDOFF_TOP=tct_tile HANDOFF_DIR=$(HANDOFF_SELFTEST)/tile HANDOFF_CORNER=ff HANDOFF_LEFS= \
	  HANDOFF_LIBS= HANDOFF_ABOVE=$(HANDOFF_CLUSTER)/tct_cluster.v openroad -no_splash -exit -threads $(THREADS) \
	  flow/handoff/readback.tcl > $(HANDOFF_SELFTEST)/missing.log 2>&1; then \
	  echo "missing Liberty: the read-back found no fault"; exit 1; fi
	@grep -m1 '^fault: .*tct_tile_ff.lib is missing or empty' $(HANDOFF_SELFTEST)/missing.log \
	  | sed 's/^/missing Liberty: /' | grep . \
	  || { echo "missing Liberty: the read-back stopped for another reason"; tail -3 $(HANDOFF_SELFTEST)/missing.log; exit 1; }
	@mkdir -p $(HANDOFF_SELFTEST)/cut
	@ln -s $(abspath $(HANDOFF_TILE)/tct_tile.v) $(abspath $(HANDOFF_TILE)/tct_tile.func.sdc) $(HANDOFF_SELFTEST)/cut
	@awk '/^\*D_NET/ { nets++ } nets != 1 { print } /^\*END/ { nets += nets == 1 }' $(HANDOFF_TILE)/tct_tile_ss.spef \
	  > $(HANDOFF_SELFTEST)/cut/tct_tile_ss.spef
	@sed '0,/\.VDD(VDD)/s//.VDD()/' $(HANDOFF_TILE)/tct_tile.pg.v > $(HANDOFF_SELFTEST)/cut/tct_tile.pg.v
	@for check in netlist:'drivers with loads have no parasitics' supplies:'supply pins are not on their supply'; do \
	  name=$${check%%:*}; expected=$${check#*:}; \
	  if HANDOFF_CHECK=$$name HANDOFF_MODE=func HANDOFF_TOP=tct_tile HANDOFF_DIR=$(HANDOFF_SELFTEST)/cut HANDOFF_CORNER=ss \
	    HANDOFF_LEFS="$(HANDOFF_MACRO_LEFS)" HANDOFF_LIBS="$(HANDOFF_MACRO_LIBS)" \
	    openroad -no_splash -exit -threads $(THREADS) flow/handoff/readback.tcl > $(HANDOFF_SELFTEST)/cut_$$name.log 2>&1; then \
	    echo "cut $$name: the read-back found no fault"; exit 1; fi; \
	  grep -m1 "^fault: .*$$expected" $(HANDOFF_SELFTEST)/cut_$$name.log | sed "s/^/cut $$name: /" | grep . \
	    || { echo "cut $$name: the read-back stopped for another reason"; tail -3 $(HANDOFF_SELFTEST)/cut_$$name.log; exit 1; }; \
	done
	@$(HANDOFF_PYTHON) $(HANDOFF_CASES)/no_tile_cell.py $(HANDOFF_SELFTEST)/tct_cluster.gds
	@if $(HANDOFF_PYTHON) flow/handoff/gds_check.py --gds $(HANDOFF_SELFTEST)/tct_cluster.gds --top tct_cluster \
	  --block tct_tile --count 8 > $(HANDOFF_SELFTEST)/no_tile_cell.log 2>&1; then \
	  echo "no tile cell: the read-back found no fault"; exit 1; fi
	@grep -m1 '^fault: .* has no cell tct_tile' $(HANDOFF_SELFTEST)/no_tile_cell.log | sed 's/^/no tile cell: /' | grep . \
	  || { echo "no tile cell: the read-back stopped for another reason"; tail -3 $(HANDOFF_SELFTEST)/no_tile_cell.log; exit 1; }
	@if FLOW_BLOCK=$(HANDOFF_TILE_BLOCK) FLOW_BUILD=$(HANDOFF_TILE_BUILD) FLOW_THREADS=$(THREADS) HANDOFF_MODE=func \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_CASES)/no_reason.sdc HANDOFF_SDC=$(HANDOFF_SELFTEST)/no_reason.sdc \
	  HANDOFF_WORK=$(HANDOFF_SELFTEST) $(call pnr_run,$(HANDOFF_SELFTEST)/no_reason.log,flow/handoff/sdc.tcl) > /dev/null; then \
	  echo "no reason: the constraints' writer found no fault"; exit 1; fi
	@grep -m1 '^fault: set_false_path -from \[get_ports rst_n\] has no reason' $(HANDOFF_SELFTEST)/no_reason.log \
	  | sed 's/^/no reason: /' | grep . \
	  || { echo "no reason: the writer stopped for another reason"; grep -m3 '^fault' $(HANDOFF_SELFTEST)/no_reason.log; exit 1; }
	@if FLOW_BLOCK=$(HANDOFF_TILE_BLOCK) FLOW_BUILD=$(HANDOFF_TILE_BUILD) FLOW_THREADS=$(THREADS) HANDOFF_READBACK=1 \
	  HANDOFF_SDC=$(HANDOFF_CASES)/sources.sdc $(call pnr_run,$(HANDOFF_SELFTEST)/sources.log,flow/handoff/sdc.tcl) > /dev/null; then \
	  echo "sourcing: the constraints' read-back found no fault"; exit 1; fi
	@grep -m1 '^fault: line 4 runs source' $(HANDOFF_SELFTEST)/sources.log | sed 's/^/sourcing: /' | grep . \
	  || { echo "sourcing: the read-back stopped for another reason"; grep -m3 '^fault' $(HANDOFF_SELFTEST)/sources.log; exit 1; }
	@python3 flow/handoff/scan_chains.py --netlist $(SCAN_CASES)/good.v --top scan_leaf \
	  --out $(HANDOFF_SELFTEST)/scan_leaf.chains > /dev/null
	@python3 flow/handoff/scan_chains.py --netlist $(SCAN_CASES)/good.v --top scan_pair \
	  --block scan_leaf=$(HANDOFF_SELFTEST)/scan_leaf.chains --out $(HANDOFF_SELFTEST)/scan_pair.chains > /dev/null
	@diff -u $(SCAN_CASES)/scan_leaf.chains $(HANDOFF_SELFTEST)/scan_leaf.chains
	@diff -u $(SCAN_CASES)/scan_pair.chains $(HANDOFF_SELFTEST)/scan_pair.chains
	@echo "good scan chains: both lists as committed"
	@for case in cut:'is on no chain (scan input tied)' forked:'chain forks at flop' gated:'unknown cell in the scan path'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if python3 flow/handoff/scan_chains.py --netlist $(SCAN_CASES)/$$name.v --top scan_leaf \
	    --out $(HANDOFF_SELFTEST)/$$name.chains 2> $(HANDOFF_SELFTEST)/$$name.log; then \
	    echo "$$name scan chains: the tracer found no fault"; exit 1; fi; \
	  grep -m1 -F "$$expected" $(HANDOFF_SELFTEST)/$$name.log | sed "s/^/$$name scan chains: /" | grep . \
	    || { echo "$$name scan chains: the tracer stopped for another reason"; head -3 $(HANDOFF_SELFTEST)/$$name.log; exit 1; }; \
	done
