# The 1.1 GHz grade's own checks are release 1.3's, run on the grade's layouts, their sign-off runs and release 1.3's
# patched sources, with the grade's mode files wherever a check reads constraints. Both levels are laid out anew, so
# the chains and floorplans are held to release 1.2's rules, not to an earlier layout flop for flop. The grade takes
# no spare, and the checks that read a list of taken spares get an empty one. Each input can be set to check a copy.
# The equivalence targets are in tools/equiv.mk.
ifndef grade_checks
grade_checks := 1

GRADE_TILE_LAYOUT ?= $(GRADE_TILE)/final
GRADE_CLUSTER_LAYOUT ?= $(GRADE_CLUSTER)/final
GRADE_TILE_DB ?= $(GRADE_TILE)/eco2.odb
GRADE_CLUSTER_DB ?= $(GRADE_CLUSTER)/slew.odb
GRADE_VIEWS ?= $(GRADE_TILE_VIEWS)
GRADE_TILE_START ?= $(GRADE_TILE)/route.v
GRADE_TILE_CHAINS ?= $(GRADE_TILE)/scan_chains.txt
GRADE_CLUSTER_CHAINS ?= $(GRADE_CLUSTER)/scan_chains.txt
GRADE_TILE_FIGURES ?= $(GRADE_TILE)/floorplan.figures
GRADE_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/tile_$(GRADE)
GRADE_CLUSTER_SIGNOFF ?= $(SIGNOFF_OUT)/cluster_$(GRADE)
GRADE_SOURCES ?= $(GRADE_SRC)
GRADE_CHECKS_DIR ?= build/checks_$(GRADE)

GRADE_TILE_NETLIST = $(GRADE_TILE_LAYOUT)/tct_tile.v
GRADE_NETLIST = $(GRADE_CLUSTER_LAYOUT)/tct_cluster.v
GRADE_TILE_DEF = $(GRADE_TILE_LAYOUT)/tct_tile.def
GRADE_DEF = $(GRADE_CLUSTER_LAYOUT)/tct_cluster.def
GRADE_SCAN = $(GRADE_CHECKS_DIR)/scan
GRADE_TAKEN = $(GRADE_CHECKS_DIR)/taken.txt

grade_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: grade-flat-timing grade-flat-timing-selftest grade-capture-hold grade-capture-hold-selftest grade-ir-sum \
  grade-ir-sum-selftest grade-clock-figures grade-clock-figures-selftest grade-scan-chains grade-scan-chains-selftest \
  grade-scan grade-scan-selftest grade-tile-scan grade-tile-scan-selftest grade-march grade-march-selftest \
  grade-tile-march grade-tile-march-selftest grade-reset-check grade-reset-check-selftest grade-tile-check \
  grade-tile-check-selftest grade-check grade-check-selftest grade-reach grade-reach-selftest grade-pins \
  grade-pins-selftest grade-pins-case grade-bounds grade-bounds-selftest grade-bounds-case grade-drc-windows \
  grade-drc-windows-selftest

grade-flat-timing grade-flat-timing-selftest grade-capture-hold grade-capture-hold-selftest grade-clock-figures \
  grade-clock-figures-selftest grade-tile-check grade-tile-check-selftest grade-check grade-check-selftest \
  grade-bounds grade-bounds-selftest grade-bounds-case: THREADS = 4

# no spare taken
$(GRADE_TAKEN): FORCE
	@mkdir -p $(dir $@)
	@: > $@

# sign-off run inputs
define grade_need_run
	$(call need_file,$(1)/layout/final.v)
	$(call need_file,$(1)/parasitics/SS.spef)
	$(call need_file,$(1)/parasitics/FF.spef)
endef

# Flat timing, one mode a run with the grade's mode file. The self-test's cases bring their own constraints or read
# the release's func mode, since each must fail on its own fault.
grade_flat = FLAT_TOP_RUN=$(GRADE_CLUSTER_SIGNOFF) FLAT_TILE_RUN=$(GRADE_TILE_SIGNOFF) \
  FLAT=$(GRADE_CHECKS_DIR)/timing/flat

grade-flat-timing:
	$(call grade_need_run,$(GRADE_CLUSTER_SIGNOFF))
	$(call grade_need_run,$(GRADE_TILE_SIGNOFF))
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  echo "$$mode: constraints/cluster_$(GRADE)/$$mode.sdc"; \
	  $(grade_make) flat-timing $(grade_flat) FLAT_MODES=$$mode FLAT_SDC=constraints/cluster_$(GRADE)/$$mode.sdc \
	    || status=1; \
	done; \
	exit $$status

# flat timing of the same layouts at 1,000 ps, with the release's mode files, from the 1.0 GHz sign-off runs; the
# script's self-test is grade-flat-timing-selftest
FLAT_1000_TOP_RUN ?= $(SIGNOFF_OUT)/cluster_1000mhz
FLAT_1000_TILE_RUN ?= $(SIGNOFF_OUT)/tile_1000mhz

.PHONY: flat-timing-1000
flat-timing-1000: THREADS = 4

flat-timing-1000:
	$(call grade_need_run,$(FLAT_1000_TOP_RUN))
	$(call grade_need_run,$(FLAT_1000_TILE_RUN))
	@$(grade_make) flat-timing FLAT_TOP_RUN=$(FLAT_1000_TOP_RUN) FLAT_TILE_RUN=$(FLAT_1000_TILE_RUN) \
	  FLAT=build/checks_1000mhz/timing/flat

grade-flat-timing-selftest:
	$(call grade_need_run,$(GRADE_CLUSTER_SIGNOFF))
	$(call grade_need_run,$(GRADE_TILE_SIGNOFF))
	@$(grade_make) flat-timing-selftest $(grade_flat)

# capture runs at the shift mode's figures, which the grade keeps, so the release's capture constraints stand
grade_capture = CAPTURE_TOP_RUN=$(GRADE_CLUSTER_SIGNOFF) CAPTURE_TILE_VIEWS=$(GRADE_VIEWS) \
  CHECKS_TIMING=$(GRADE_CHECKS_DIR)/timing

grade-capture-hold grade-capture-hold-selftest:
	$(call grade_need_run,$(GRADE_CLUSTER_SIGNOFF))
	$(call need_file,$(GRADE_VIEWS)/tct_tile_ss.lib)
	$(call need_file,$(GRADE_VIEWS)/tct_tile_ff.lib)
	@$(grade_make) $(@:grade-%=%) $(grade_capture)

# IR sum; the cases need the tile's run alone
grade_ir = IR_TILE_REPORT=$(GRADE_TILE_SIGNOFF)/report.json IR_CLUSTER_REPORT=$(GRADE_CLUSTER_SIGNOFF)/report.json \
  CHECKS_TIMING=$(GRADE_CHECKS_DIR)/timing

grade-ir-sum:
	$(call need_file,$(GRADE_TILE_SIGNOFF)/report.json)
	$(call need_file,$(GRADE_CLUSTER_SIGNOFF)/report.json)
	@$(grade_make) ir-sum $(grade_ir)

grade-ir-sum-selftest:
	$(call need_file,$(GRADE_TILE_SIGNOFF)/report.json)
	@mkdir -p $(GRADE_CHECKS_DIR)/timing
	@$(grade_make) ir-sum-selftest $(grade_ir)

# Clock figures of each level's func mode, each corner a session as clock-figures runs them, but with the grade's
# mode file of the level, which clock-figures can't take for both levels at once. The figures may fail on the spare
# flops alone, whose clock pins are tied low; spare_misses.py holds that fault to their count.
GRADE_CLOCK = $(GRADE_CHECKS_DIR)/clock

# the spares are counted in each run's own netlist, so that the count is that of the layout measured
define grade_clock_spares
	$(call grade_need_run,$(GRADE_CLUSTER_SIGNOFF))
	$(call grade_need_run,$(GRADE_TILE_SIGNOFF))
	@mkdir -p $(GRADE_CLOCK)
	@python3 flow/check/spare_cells.py --netlist $(GRADE_TILE_SIGNOFF)/layout/final.v --top tct_tile \
	  > $(GRADE_CLOCK)/tile.spares || { cat $(GRADE_CLOCK)/tile.spares; exit 1; }
	@python3 flow/eco3/free_spares.py --netlist $(GRADE_CLUSTER_SIGNOFF)/layout/final.v --top tct_cluster \
	  --taken $(GRADE_TAKEN) > $(GRADE_CLOCK)/cluster.spares || { cat $(GRADE_CLOCK)/cluster.spares; exit 1; }
endef

grade-clock-figures: $(GRADE_TAKEN)
	$(grade_clock_spares)
	@status=0; \
	for level in cluster tile; do \
	  run=$(GRADE_CLUSTER_SIGNOFF); [ $$level = tile ] && run=$(GRADE_TILE_SIGNOFF); \
	  for corner in $(CLOCK_CORNERS); do \
	    report=$(GRADE_CLOCK)/$$level.$$corner.rpt; \
	    rm -f $$report; \
	    CLOCK_SDC=constraints/$${level}_$(GRADE)/func.sdc CLOCK_LEVEL=$$level CLOCK_RUN=$$run \
	      CLOCK_TILE_VIEWS=$(GRADE_VIEWS) CLOCK_CORNER=$$corner CLOCK_REPORT=$$report \
	      $(call pnr_run,$(GRADE_CLOCK)/$$level.$$corner.log,flow/check/clock_figures.tcl) > /dev/null; \
	    if [ -f $$report ]; then \
	      grep '^constraints\|^arrival\|^p*clk \|^port registers\|^fault\|^result' $$report \
	        | sed "s/^/$$level $$corner: /"; \
	    fi; \
	    python3 flow/check/spare_misses.py clock $$report $(GRADE_CLOCK)/$$level.spares || status=1; \
	  done; \
	done; \
	exit $$status

# the release's cases, then the clock cut at the top's port, whose unclocked registers outnumber the spare flops
grade-clock-figures-selftest: $(GRADE_TAKEN)
	$(grade_clock_spares)
	@$(grade_make) clock-figures-selftest CLOCK_TOP_RUN=$(GRADE_CLUSTER_SIGNOFF) CLOCK_TILE_RUN=$(GRADE_TILE_SIGNOFF) \
	  CLOCK_TILE_VIEWS=$(GRADE_VIEWS) CLOCK_FIGURES=$(GRADE_CLOCK)
	@if python3 flow/check/spare_misses.py clock $(GRADE_CLOCK)/cases/clock_cut.rpt $(GRADE_CLOCK)/cluster.spares \
	  > $(GRADE_CLOCK)/cases/clock_cut.spares; then echo "clock_cut: taken for the spare flops"; exit 1; fi
	@grep -m1 'no clock reaches' $(GRADE_CLOCK)/cases/clock_cut.spares \
	  || { echo "clock_cut: refused for another reason"; cat $(GRADE_CLOCK)/cases/clock_cut.spares; exit 1; }

# Chains traced as release 1.2's: the tile's must be those of the grade's routed tile before its spares and of its
# chain list, and the top's keep the design rules and match the top's chain list. Release 1.1's three registers keep
# their synthesized names here, since no change swapped them in.
GRADE_REGISTERS := $(subst $$,$$$$,$(ECO2_REGISTERS))
grade_chains = ECO2_CHECKS=$(GRADE_CHECKS_DIR) TILE_ECO2_LAYOUT=$(GRADE_TILE_LAYOUT) \
  ECO2_LAYOUT=$(GRADE_CLUSTER_LAYOUT) ECO2_RELEASE_TILE_NETLIST=$(GRADE_TILE_START) \
  ECO2_RELEASE_TILE_CHAINS=$(GRADE_TILE_CHAINS) ECO2_SCAN_REGISTERS='$(GRADE_REGISTERS)'

# $(call grade_top_chains,LIST): the traced chains 48 to 51 must be those of LIST
define grade_top_chains
	sed 's/\\//g' $(1) | cmp -s - $(GRADE_SCAN)/top_chains.txt \
	  || { echo "the top's chains differ from $(1)"; exit 1; }
endef

grade-scan-chains:
	$(call need_file,$(GRADE_CLUSTER_CHAINS))
	@$(grade_make) eco2-scan-chains $(grade_chains)
	@$(call grade_top_chains,$(GRADE_CLUSTER_CHAINS))
	@echo "chains 48 to 51: those of $(GRADE_CLUSTER_CHAINS)"

# release 1.2's cases, then the flow's list of the top's chains with its first two chains exchanged
grade-scan-chains-selftest:
	$(call need_file,$(GRADE_CLUSTER_CHAINS))
	@$(grade_make) eco2-scan-chains-selftest $(grade_chains)
	@awk 'NR == 1 { first = $$0; next } NR == 2 { print; print first; next } { print }' $(GRADE_CLUSTER_CHAINS) \
	  > $(GRADE_SCAN)/exchanged_list.txt
	@if ( $(call grade_top_chains,$(GRADE_SCAN)/exchanged_list.txt) ) > $(GRADE_SCAN)/exchanged_list.log; then \
	  echo "chains 48 and 49 exchanged in the list: found the same"; exit 1; fi
	@sed 's/^/chains 48 and 49 exchanged in the list: /' $(GRADE_SCAN)/exchanged_list.log

# scan shift through the 52 chains, march and reset
grade_simulation = CHECKS=$(GRADE_CHECKS_DIR) SIM_SOURCE_DIR=$(GRADE_SOURCES) CLUSTER_NETLIST=$(GRADE_NETLIST) \
  CLUSTER_CHAINS=$(GRADE_SCAN)/top_chains.txt TILE_NETLIST=$(GRADE_TILE_NETLIST) TILE_CHAINS=$(GRADE_TILE_CHAINS)
grade_tile_simulation = CHECKS=$(GRADE_CHECKS_DIR)/tile SIM_SOURCE_DIR=$(GRADE_SOURCES) \
  TILE_NETLIST=$(GRADE_TILE_NETLIST) TILE_CHAINS=$(GRADE_TILE_CHAINS)

grade-scan: grade-sources grade-scan-chains
	@$(grade_make) cluster-scan $(grade_simulation)

# the release's three bad copies of the top, then a copy with the scan inputs of u_router.frozen's flop and of the
# first flop of another of the top's chains exchanged
GRADE_FROZEN := $(lastword $(ECO2_REGISTERS))

grade-scan-selftest: grade-sources grade-scan-chains
	@$(grade_make) cluster-scan-selftest $(grade_simulation)
	@chain=$$(awk '$$1 == "flop" && $$5 == "$(GRADE_FROZEN)" { print $$2 }' $(GRADE_SCAN)/tct_cluster.chains); \
	  other=$$([ "$$chain" = 48 ] && echo 49 || echo 48); \
	  first=$$(awk -v chain=$$other '$$1 == "chain" && $$2 == chain { print $$6 }' $(GRADE_SCAN)/top_chains.txt); \
	  [ -n "$$chain" ] && [ -n "$$first" ] || { echo "$(GRADE_FROZEN) or chain $$other not found"; exit 1; }; \
	  python3 tests/cases/netlist/edit_netlist.py swap_pins $(GRADE_NETLIST) $(GRADE_SCAN)/frozen.v SI \
	    '$(GRADE_FROZEN)' "$$first" && \
	  $(grade_make) eco2-scan-case $(grade_simulation) ECO2_CHECKS=$(GRADE_CHECKS_DIR) ECO2_CASE=frozen \
	    ECO2_CASE_ERROR="^ERROR chain \($$chain\|$$other\)[ :]"

grade-march grade-march-selftest: grade-sources
	@$(grade_make) $(@:grade-%=cluster-%) $(grade_simulation)

grade-tile-scan grade-tile-scan-selftest grade-tile-march grade-tile-march-selftest: grade-sources
	@$(grade_make) $(@:grade-%=%) $(grade_tile_simulation)

# both levels' rtl and the routed tile, then the top's netlist with the routed tiles
grade-reset-check grade-reset-check-selftest: grade-sources
	@$(grade_make) $(@:grade-%=%) $(grade_simulation)
	@$(grade_make) $(@:grade-reset-check%=eco3-reset-netlist%) $(grade_simulation)

# The tile's floorplan targets on its final database, with the grade's settings and floorplan figures and the spare
# flops counted as release 1.2's. tile-eco2-check can't take the grade's figures. The checks open a stage's database
# by name, so a folder of links stands in. A routed database counts its fill cells, so utilization is not held.
GRADE_TARGETS = $(GRADE_CHECKS_DIR)/targets
GRADE_TILE_SOURCE = $(GRADE_TARGETS)/tile_source

define grade_tile_sources
	$(call need_file,$(GRADE_TILE_DB))
	$(call need_file,$(GRADE_TILE_FIGURES))
	$(call need_file,$(GRADE_TILE_NETLIST))
	@mkdir -p $(GRADE_TILE_SOURCE)
	@ln -sfn $(abspath $(GRADE_TILE_DB)) $(GRADE_TILE_SOURCE)/place.odb
	@ln -sfn $(abspath $(GRADE_TILE_FIGURES)) $(GRADE_TILE_SOURCE)/floorplan.figures
	@python3 flow/check/spare_cells.py --netlist $(GRADE_TILE_NETLIST) --top tct_tile > $(GRADE_TARGETS)/tile.spares \
	  || { cat $(GRADE_TARGETS)/tile.spares; exit 1; }
endef

grade_tile_targets = FLOW_BLOCK=tile_$(GRADE) FLOW_BUILD=$(GRADE_TILE_SOURCE) FLOW_THREADS=$(THREADS) $(2) \
  $(call pnr_run,$(1),flow/check/floorplan_targets.tcl) > /dev/null

grade-tile-check:
	$(grade_tile_sources)
	@$(call grade_tile_targets,$(GRADE_TARGETS)/tile_floorplan.log,); \
	  python3 flow/check/spare_misses.py targets $(GRADE_TARGETS)/tile_floorplan.log $(GRADE_TARGETS)/tile.spares --fill

# a result bank turned, and a scan flop that no spare accounts for
grade-tile-check-selftest:
	$(grade_tile_sources)
	@for case in tests/cases/floorplan_targets/turned_macro.tcl tests/cases/eco2_checks/unused_flop.tcl; do \
	  name=$$(basename $$case .tcl); \
	  log=$(GRADE_TARGETS)/floorplan_$$name.log; \
	  $(call grade_tile_targets,$$log,FLOW_CHECK_CASE=$$case); \
	  if python3 flow/check/spare_misses.py targets $$log $(GRADE_TARGETS)/tile.spares --fill > $$log.misses; then \
	    echo "$$name: the targets were all met"; exit 1; fi; \
	  grep -m1 '^target orientation/g_result.* missed\|^chain_cover missed' $$log.misses | sed "s|^|$$name: |" | grep . \
	    || { echo "$$name: stopped for another reason"; tail -3 $$log.misses; exit 1; }; \
	done

# the top's floorplan targets, under the release's settings, which the grade's keep for every one that they read
grade_top = ECO3_DB=$(GRADE_CLUSTER_DB) ECO3_TILE_VIEWS=$(GRADE_VIEWS) ECO3_CHECKS=$(GRADE_CHECKS_DIR)

grade-check grade-check-selftest:
	@$(grade_make) $(@:grade-%=eco3-%) $(grade_top)

# Release 1.2's reach on both levels, with the empty list of taken spares. The self-test is release 1.3's on each
# level: 5 and 10 um, every XOR2 spare taken, and a taken name that is no spare.
GRADE_SLVT_LEF := $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_TILE_REACH_LEFS = $(ECO2_TILE_LEFS) $(GRADE_SLVT_LEF)
GRADE_TOP_REACH_LEFS = $(ECO2_PICTURE_LEFS) $(GRADE_SLVT_LEF) $(GRADE_VIEWS)/tct_tile.lef
grade_reach = ECO3_LAYOUT=$(GRADE_CLUSTER_LAYOUT) ECO3_TAKEN=$(GRADE_TAKEN) ECO3_TILE_VIEWS=$(GRADE_VIEWS) \
  ECO3_CHECKS=$(GRADE_CHECKS_DIR) ECO3_TOP_LEFS='$(GRADE_TOP_REACH_LEFS)'
grade_tile_reach = ECO3_DEF=$(GRADE_TILE_DEF) ECO3_NETLIST=$(GRADE_TILE_NETLIST) ECO3_TAKEN=$(GRADE_TAKEN) \
  ECO3_TILE_VIEWS=$(GRADE_VIEWS) ECO3_REACH=$(GRADE_CHECKS_DIR)/reach/tile ECO3_TOP_LEFS='$(GRADE_TILE_REACH_LEFS)'

grade-reach: $(GRADE_TAKEN)
	$(call need_file,$(GRADE_TILE_DEF))
	$(call need_file,$(GRADE_TILE_NETLIST))
	@echo "tile:"
	@python3 flow/eco3/free_spares.py --netlist $(GRADE_TILE_NETLIST) --top tct_tile --taken $(GRADE_TAKEN)
	@python3 flow/eco3/reach.py --taken $(GRADE_TAKEN) $(GRADE_TILE_DEF) $(SPARE_DISTANCE) $(SPARE_KIT_DISTANCE) \
	  $(GRADE_TILE_REACH_LEFS)
	@echo "top:"
	@$(grade_make) eco3-reach $(grade_reach)

grade-reach-selftest: $(GRADE_TAKEN)
	@echo "tile:"
	@$(grade_make) eco3-reach-selftest $(grade_tile_reach)
	@echo "top:"
	@$(grade_make) eco3-reach-selftest $(grade_reach)

# each level's final pins against its committed table, without the title line; the self-test moves one pin 1 um
GRADE_PINS = $(GRADE_CHECKS_DIR)/pins

# $(call grade_pin_rows,NAME,DEF,TABLE): the rows of a table generated from DEF must be TABLE's
define grade_pin_rows
	$(call need_file,$(2))
	$(call need_file,$(3))
	@mkdir -p $(GRADE_PINS)
	@python3 flow/grade/pin_table.py $(2) $(GRADE_PINS)/$(1).txt > /dev/null
	@sed 1d $(GRADE_PINS)/$(1).txt > $(GRADE_PINS)/$(1).rows
	@sed 1d $(3) > $(GRADE_PINS)/$(1).table_rows
	@if diff $(GRADE_PINS)/$(1).table_rows $(GRADE_PINS)/$(1).rows > $(GRADE_PINS)/$(1).diff; then \
	  echo "$(1): $$(wc -l < $(GRADE_PINS)/$(1).rows) pins of $(2) as in $(3)"; \
	else \
	  echo "$(1): $$(grep -c '^>' $(GRADE_PINS)/$(1).diff) rows of $(2) differ from $(3):"; \
	  grep '^[<>]' $(GRADE_PINS)/$(1).diff | head -4; exit 1; \
	fi
endef

grade-pins:
	$(call grade_pin_rows,tile,$(GRADE_TILE_DEF),flow/tile_$(GRADE)/pins.txt)
	$(call grade_pin_rows,cluster,$(GRADE_DEF),flow/cluster_$(GRADE)/pins.txt)

# $(call grade_pin_moved,NAME,DEF,TABLE): TABLE with its first pin 1 um east must fail on that pin
define grade_pin_moved
	@mkdir -p $(GRADE_PINS)
	@awk 'NR == 2 { $$3 += 1000; $$5 += 1000 } { print }' $(3) > $(GRADE_PINS)/$(1)_moved.table
	@pin=$$(awk 'NR == 2 { print $$1 }' $(3)); \
	  if $(grade_make) grade-pins-case GRADE_PIN_CASE=$(1)_moved GRADE_PIN_DEF=$(2) \
	    GRADE_PIN_TABLE=$(GRADE_PINS)/$(1)_moved.table > $(GRADE_PINS)/$(1)_moved.log 2>&1; then \
	    echo "$(1) with $$pin moved: the pins were found the same"; exit 1; fi; \
	  grep -F -- "$$pin " $(GRADE_PINS)/$(1)_moved.log | head -2 | sed "s/^/$(1) with $$pin moved: /" | grep . \
	    || { echo "$(1) with $$pin moved: failed for another reason"; cat $(GRADE_PINS)/$(1)_moved.log; exit 1; }
endef

grade-pins-case:
	$(call grade_pin_rows,$(GRADE_PIN_CASE),$(GRADE_PIN_DEF),$(GRADE_PIN_TABLE))

grade-pins-selftest:
	$(call grade_pin_moved,tile,$(GRADE_TILE_DEF),flow/tile_$(GRADE)/pins.txt)
	$(call grade_pin_moved,cluster,$(GRADE_DEF),flow/cluster_$(GRADE)/pins.txt)

# The grade's mode files bound the reset wires and the clock crossings again at its core cycle, after the release's
# files have bounded them to 1,000 ps. Every path from rst_n and presetn to a clear pin, and in func and mbist every
# path between pclk and clk, must be required by a set_max_delay of 909 ps; in shift mode no crossing may be timed.
# The self-test reads the release's mode files, which must fail at 1,000 ps in every mode.
GRADE_BOUND_PS := 909
GRADE_CROSSING_MODES := func mbist
GRADE_BOUNDS_DB ?= $(GRADE_CLUSTER_DB)
GRADE_BOUNDS_TREE ?= 1
GRADE_BOUNDS = $(GRADE_CHECKS_DIR)/bounds

# $(call grade_bounds,SDC_DIR,NAME): one session a mode
define grade_bounds
	$(call need_file,$(GRADE_BOUNDS_DB))
	$(call need_file,$(GRADE_VIEWS)/tct_tile_ss.lib)
	@mkdir -p $(GRADE_BOUNDS)/source
	@ln -sfn $(abspath $(GRADE_VIEWS)) $(GRADE_BOUNDS)/source/tile
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  case " $(GRADE_CROSSING_MODES) " in *" $$mode "*) crossings=1;; *) crossings=0;; esac; \
	  BOUNDS_MODE=$$mode BOUNDS_SDC=$(1)/$$mode.sdc BOUNDS_DB=$(GRADE_BOUNDS_DB) BOUNDS_PS=$(GRADE_BOUND_PS) \
	    BOUNDS_CROSSINGS=$$crossings BOUNDS_TREE=$(GRADE_BOUNDS_TREE) FLOW_BLOCK=cluster_$(GRADE) \
	    FLOW_BUILD=$(GRADE_BOUNDS)/source FLOW_THREADS=$(THREADS) \
	    $(call pnr_run,$(GRADE_BOUNDS)/$(2)_$$mode.log,flow/grade/bounds.tcl) > /dev/null || status=1; \
	  grep '^mode\|^bound\|^fault' $(GRADE_BOUNDS)/$(2)_$$mode.log; \
	  grep -q "^mode $$mode: every path bounded" $(GRADE_BOUNDS)/$(2)_$$mode.log \
	    || { tail -2 $(GRADE_BOUNDS)/$(2)_$$mode.log | sed "s/^/$$mode: /"; status=1; }; \
	done; \
	exit $$status
endef

grade-bounds:
	$(call grade_bounds,constraints/cluster_$(GRADE),grade)

grade-bounds-selftest:
	@mkdir -p $(GRADE_BOUNDS)
	@if $(grade_make) grade-bounds-case > $(GRADE_BOUNDS)/release.out 2>&1; then \
	  echo "the release's mode files passed"; exit 1; fi
	@for mode in $(FLAT_MODES); do \
	  grep -m1 "^fault $$mode: rst_n .* bounded at 1000" $(GRADE_BOUNDS)/release_$$mode.log \
	    || { echo "$$mode: the release's file failed for another reason"; tail -3 $(GRADE_BOUNDS)/release_$$mode.log; \
	    exit 1; }; \
	done

grade-bounds-case:
	$(call grade_bounds,constraints/cluster,release)

# The share of each level's die that its sign-off run's DRC draw took, from the release's window list: the squares
# in no window are unchecked. The self-test reads a run without window layouts and a list without its closing
# count.
GRADE_DRC = $(GRADE_CHECKS_DIR)/drc

$(GRADE_DRC)/tile.windows: $(GRADE_TILE_SIGNOFF)/report.json flow/check/drc_windows.py
	$(call need_file,$(GRADE_TILE_LAYOUT)/tct_tile.gds)
	@mkdir -p $(GRADE_DRC)
	$(PYTHON_EXE) flow/check/drc_windows.py --gds $(GRADE_TILE_LAYOUT)/tct_tile.gds $(GRADE_TILE_SIGNOFF) > $@.tmp \
	  && mv $@.tmp $@

$(GRADE_DRC)/cluster.windows: $(GRADE_CLUSTER_SIGNOFF)/report.json flow/check/drc_windows.py
	$(call need_file,$(GRADE_CLUSTER_LAYOUT)/tct_cluster.gds)
	@mkdir -p $(GRADE_DRC)
	$(PYTHON_EXE) flow/check/drc_windows.py --gds $(GRADE_CLUSTER_LAYOUT)/tct_cluster.gds $(GRADE_CLUSTER_SIGNOFF) \
	  > $@.tmp && mv $@.tmp $@

grade-drc-windows: $(GRADE_DRC)/tile.windows $(GRADE_DRC)/cluster.windows
	@python3 flow/grade/drc_share.py tile $(GRADE_DRC)/tile.windows $(GRADE_TILE_DEF)
	@python3 flow/grade/drc_share.py cluster $(GRADE_DRC)/cluster.windows $(GRADE_DEF)

grade-drc-windows-selftest: $(GRADE_DRC)/tile.windows
	@rm -rf $(GRADE_DRC)/cases && mkdir -p $(GRADE_DRC)/cases/no_windows/drc
	@if $(PYTHON_EXE) flow/check/drc_windows.py --gds $(GRADE_TILE_LAYOUT)/tct_tile.gds $(GRADE_DRC)/cases/no_windows \
	  > $(GRADE_DRC)/cases/no_windows.log 2>&1; then echo "no windows: listed"; exit 1; fi
	@grep -m1 '^fault: no window layouts' $(GRADE_DRC)/cases/no_windows.log | sed 's/^/no windows: /' | grep . \
	  || { echo "no windows: failed for another reason"; cat $(GRADE_DRC)/cases/no_windows.log; exit 1; }
	@grep -v '^together: ' $(GRADE_DRC)/tile.windows > $(GRADE_DRC)/cases/no_count.windows
	@if python3 flow/grade/drc_share.py tile $(GRADE_DRC)/cases/no_count.windows $(GRADE_TILE_DEF) \
	  > $(GRADE_DRC)/cases/no_count.log 2>&1; then echo "no count: the share was given"; exit 1; fi
	@grep -m1 '^fault: .* closing count' $(GRADE_DRC)/cases/no_count.log | sed 's/^/no count: /' | grep . \
	  || { echo "no count: failed for another reason"; cat $(GRADE_DRC)/cases/no_count.log; exit 1; }

# Lanes of the grade's sign-off: the layouts' checks, which can run beside the sign-off runs, and the runs' checks,
# once both runs have finished. Every target that reads the patched sources is in one lane, so that no two lanes
# write them at once.
GRADE_LAYOUT_CHECKS := $(call signoff_lane,grade-tile-equiv grade-tile-equiv-selftest grade-cluster-equiv \
  grade-cluster-equiv-selftest grade-scan-chains grade-scan-chains-selftest grade-scan grade-scan-selftest \
  grade-tile-scan grade-tile-scan-selftest grade-march grade-march-selftest grade-tile-march grade-tile-march-selftest \
  grade-reset-check grade-reset-check-selftest) \
  $(call signoff_lane,grade-pins grade-pins-selftest grade-bounds grade-bounds-selftest grade-tile-check \
  grade-tile-check-selftest grade-check grade-check-selftest grade-reach grade-reach-selftest)
GRADE_RUN_CHECKS := $(call signoff_lane,grade-flat-timing grade-flat-timing-selftest) \
  $(call signoff_lane,grade-capture-hold grade-capture-hold-selftest grade-ir-sum grade-ir-sum-selftest \
  grade-clock-figures grade-clock-figures-selftest) \
  $(call signoff_lane,grade-drc-windows grade-drc-windows-selftest)
GRADE_CHECKS := $(GRADE_LAYOUT_CHECKS) $(GRADE_RUN_CHECKS)

endif
