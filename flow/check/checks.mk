# the project's own checks of the routed tile and the top's netlist; the simulator's runs are in tools/checks.mk
CHECKS ?= build/checks
ROUTED_CASES := $(sort $(wildcard tests/cases/routed_targets/*.tcl))

.PHONY: tile-targets tile-targets-selftest check-cell-models

tile-targets tile-targets-selftest $(CHECKS)/top_stages.log: THREADS = 4

# the kit's cell models for simulation, with copies for the LVT and SLVT cells, which share the RVT functions
CELL_MODEL_SOURCE := $(PLATFORM)/verilog/stdcell

check-cell-models: $(CHECKS)/cells/models.f

$(CHECKS)/cells/models.f:
	@rm -rf $(CHECKS)/cells
	@mkdir -p $(CHECKS)/cells
	@for model in $(CELL_MODEL_SOURCE)/asap7sc7p5t_*.v $(CELL_MODEL_SOURCE)/empty.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CHECKS)/cells/$$name.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECKS)/cells/$${name}_$$vt.v; \
	  done; \
	done
	@ls $(CHECKS)/cells/*.v | sed 's/^/-v /' > $@.new && mv $@.new $@

# register stages of the top's load path, from the placed top; the tile's count adds them to its own
$(CHECKS)/top_stages.log: FORCE
	@mkdir -p $(CHECKS)
	@test -f build/cluster/place.odb || { echo "no placed top in build/cluster"; exit 1; }
	FLOW_BLOCK=cluster FLOW_STAGE=place FLOW_BUILD=build/cluster FLOW_THREADS=4 \
	  $(call pnr_run,$@,flow/check/routed_targets.tcl) > /dev/null || { grep '^target' $@; exit 1; }

top_load_edges = $(shell sed -n 's/^top load edges \([0-9]*\)$$/\1/p' $(CHECKS)/top_stages.log)

# slvt share, macro input slack, read and load stages and scan chains of the routed tile
tile-targets: $(CHECKS)/top_stages.log
	@test -f $(TILE)/route.odb || { echo "no routed tile in $(TILE)"; exit 1; }
	@FLOW_TOP_LOAD_EDGES=$(top_load_edges) FLOW_BLOCK=tile FLOW_STAGE=route FLOW_BUILD=$(TILE) FLOW_THREADS=4 \
	  $(call pnr_run,$(CHECKS)/tile_targets.log,flow/check/routed_targets.tcl) > /dev/null; \
	  status=$$?; grep '^target' $(CHECKS)/tile_targets.log; exit $$status

# each case must make the check miss the target that its first line names
tile-targets-selftest: $(CHECKS)/top_stages.log
	@for case in $(ROUTED_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n '1s/^# misses \([a-z_0-9]*\):.*/\1/p' $$case); \
	  variable=$$(case $$case in *.timing.tcl) echo FLOW_CHECK_TIMING_CASE;; *) echo FLOW_CHECK_CASE;; esac); \
	  if env $$variable=$$case FLOW_TOP_LOAD_EDGES=$(top_load_edges) FLOW_BLOCK=tile FLOW_STAGE=route \
	    FLOW_BUILD=$(TILE) FLOW_THREADS=4 $(call pnr_run,$(CHECKS)/case_$$name.log,flow/check/routed_targets.tcl) \
	    > /dev/null; then \
	    echo "$$name: the targets were all met"; exit 1; \
	  fi; \
	  missed=$$(grep "^target $$expected missed" $(CHECKS)/case_$$name.log) \
	    || { echo "$$name: $$expected was not missed"; tail -3 $(CHECKS)/case_$$name.log; exit 1; }; \
	  echo "$$missed" | sed "s|^|$$name: |"; \
	done

# flat timing cases, capture hold and the levels' IR drop; flat-timing itself and its run folders are in the
# Makefile
CHECKS_TIMING ?= build/checks_timing
FLAT_CASES := $(sort $(wildcard tests/cases/flat_timing/*))

.PHONY: flat-timing-selftest capture-views capture-hold capture-hold-selftest ir-sum ir-sum-selftest

flat-timing-selftest capture-hold capture-hold-selftest: THREADS = 4

# each case must make the flat timing of func at SS fail with the fault that its first line names: an SDC is
# read in place of the mode's, a script makes broken copies of the runs
flat-timing-selftest:
	@mkdir -p $(FLAT)/cases
	@for case in $(FLAT_CASES); do \
	  name=$$(basename $${case%.*}); \
	  expected=$$(sed -n '1s/^# fault \([^:]*\):.*/\1/p' $$case); \
	  [ -n "$$expected" ] || { echo "$$name: the first line names no fault"; exit 1; }; \
	  top=$(FLAT_TOP_RUN); tile=$(FLAT_TILE_RUN); sdc=; \
	  case $$case in \
	    *.sdc) sdc=$$case;; \
	    *.sh) rm -rf $(FLAT)/cases/$$name; \
	      bash $$case $(FLAT_TOP_RUN) $(FLAT_TILE_RUN) $(FLAT)/cases/$$name || { echo "$$name: no case built"; exit 1; }; \
	      top=$(FLAT)/cases/$$name/cluster; tile=$(FLAT)/cases/$$name/tile;; \
	  esac; \
	  rm -f $(FLAT)/cases/$$name.rpt; \
	  if FLAT_SDC=$$sdc FLAT_TOP_RUN=$$top FLAT_TILE_RUN=$$tile FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_REPORT=$(FLAT)/cases/$$name.rpt $(call pnr_run,$(FLAT)/cases/$$name.log,flow/check/flat_timing.tcl) \
	    > /dev/null; then \
	    echo "$$name: flat timing passed"; exit 1; \
	  fi; \
	  found=$$(grep -m1 "^fault .*$$expected" $(FLAT)/cases/$$name.rpt) \
	    || { echo "$$name: no fault '$$expected'"; tail -3 $(FLAT)/cases/$$name.log; exit 1; }; \
	  echo "$$name: $$found"; \
	done

# capture hold of the routed top at SS and FF, from the top's sign-off run and copies of the tile's timing views
CAPTURE_TOP_RUN ?= $(SIGNOFF_OUT)/cluster
CAPTURE_TILE_VIEWS ?= build/cluster/tile
CAPTURE := $(CHECKS_TIMING)/capture
CAPTURE_CORNERS := SS FF
CAPTURE_CASES := $(sort $(wildcard tests/cases/capture_hold/*.sdc))

capture-views:
	@mkdir -p $(CAPTURE)/views
	cp $(CAPTURE_TILE_VIEWS)/tct_tile_ss.lib $(CAPTURE_TILE_VIEWS)/tct_tile_ff.lib $(CAPTURE)/views/

capture-hold: capture-views
	@status=0; \
	for corner in $(CAPTURE_CORNERS); do \
	  rm -f $(CAPTURE)/$$corner.rpt; \
	  CAPTURE_TOP_RUN=$(CAPTURE_TOP_RUN) CAPTURE_TILE_VIEWS=$(CAPTURE)/views CAPTURE_CORNER=$$corner \
	    CAPTURE_REPORT=$(CAPTURE)/$$corner.rpt $(call pnr_run,$(CAPTURE)/$$corner.log,flow/check/capture_hold.tcl) \
	    > /dev/null || status=1; \
	  if [ -f $(CAPTURE)/$$corner.rpt ]; then \
	    grep '^apb side\|^crossing\|^mode\|^fault\|^result' $(CAPTURE)/$$corner.rpt | sed "s/^/$$corner: /"; \
	  else \
	    echo "$$corner: no report"; tail -3 $(CAPTURE)/$$corner.log; status=1; \
	  fi; \
	done; \
	exit $$status

# each case, read after the capture constraints, must make the check fail at SS with the fault that its first
# line names
capture-hold-selftest: capture-views
	@for case in $(CAPTURE_CASES); do \
	  name=$$(basename $$case .sdc); \
	  expected=$$(sed -n '1s/^# fault \([^:]*\):.*/\1/p' $$case); \
	  [ -n "$$expected" ] || { echo "$$name: the first line names no fault"; exit 1; }; \
	  rm -f $(CAPTURE)/case_$$name.rpt; \
	  if CAPTURE_CASE=$$case CAPTURE_TOP_RUN=$(CAPTURE_TOP_RUN) CAPTURE_TILE_VIEWS=$(CAPTURE)/views CAPTURE_CORNER=SS \
	    CAPTURE_REPORT=$(CAPTURE)/case_$$name.rpt \
	    $(call pnr_run,$(CAPTURE)/case_$$name.log,flow/check/capture_hold.tcl) > /dev/null; then \
	    echo "$$name: capture hold passed"; exit 1; \
	  fi; \
	  found=$$(grep -m1 "^fault .*$$expected" $(CAPTURE)/case_$$name.rpt) \
	    || { echo "$$name: no fault '$$expected'"; tail -3 $(CAPTURE)/case_$$name.log; exit 1; }; \
	  echo "$$name: $$found"; \
	done

# static IR drop of both levels against their shares and the rail's whole limit
IR_TILE_REPORT ?= $(SIGNOFF_OUT)/tile/report.json
IR_CLUSTER_REPORT ?= $(SIGNOFF_OUT)/cluster/report.json
IR_CASES := $(sort $(wildcard tests/cases/ir_sum/*.json))

ir-sum:
	@python3 flow/check/ir_sum.py $(IR_TILE_REPORT) $(IR_CLUSTER_REPORT)

# a case stands for the level its name starts with, beside the tile's real report or the passing cluster case;
# its "case" entry says whether it passes or which fault it must raise
ir-sum-selftest:
	@for case in $(IR_CASES); do \
	  name=$$(basename $$case .json); \
	  expected=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["case"].split(":")[0])' $$case); \
	  case "$$expected" in pass|fault\ ?*) ;; *) echo "$$name: its case entry names no result"; exit 1;; esac; \
	  case $$name in \
	    tile_*) reports="$$case tests/cases/ir_sum/cluster_within.json";; \
	    *) reports="$(IR_TILE_REPORT) $$case";; \
	  esac; \
	  python3 flow/check/ir_sum.py $$reports > $(CHECKS_TIMING)/ir_case_$$name.log; \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    [ $$status -eq 0 ] || { echo "$$name: failed"; grep '^fault' $(CHECKS_TIMING)/ir_case_$$name.log; exit 1; }; \
	    echo "$$name: $$(tail -1 $(CHECKS_TIMING)/ir_case_$$name.log)"; \
	  else \
	    [ $$status -ne 0 ] || { echo "$$name: passed"; exit 1; }; \
	    found=$$(grep -m1 "^fault .*$${expected#fault }" $(CHECKS_TIMING)/ir_case_$$name.log) \
	      || { echo "$$name: no $$expected"; exit 1; }; \
	    echo "$$name: $$found"; \
	  fi; \
	done

# clock insertion figures of the final layouts in the func mode: the top with the tile's timing views, and the
# tile alone, each corner in a session of its own
CLOCK_FIGURES ?= build/checks_clock
CLOCK_TOP_RUN ?= $(SIGNOFF_OUT)/cluster
CLOCK_TILE_RUN ?= $(SIGNOFF_OUT)/tile
CLOCK_TILE_VIEWS ?= build/cluster/tile
CLOCK_CORNERS := SS FF
CLOCK_CASES := $(sort $(wildcard tests/cases/clock_figures/*.sdc))

.PHONY: clock-figures clock-figures-selftest

clock-figures clock-figures-selftest: THREADS = 4

clock-figures:
	@mkdir -p $(CLOCK_FIGURES)
	@status=0; \
	for level in cluster tile; do \
	  run=$(CLOCK_TOP_RUN); [ $$level = tile ] && run=$(CLOCK_TILE_RUN); \
	  for corner in $(CLOCK_CORNERS); do \
	    rm -f $(CLOCK_FIGURES)/$$level.$$corner.rpt; \
	    CLOCK_LEVEL=$$level CLOCK_RUN=$$run CLOCK_TILE_VIEWS=$(CLOCK_TILE_VIEWS) CLOCK_CORNER=$$corner \
	      CLOCK_REPORT=$(CLOCK_FIGURES)/$$level.$$corner.rpt \
	      $(call pnr_run,$(CLOCK_FIGURES)/$$level.$$corner.log,flow/check/clock_figures.tcl) > /dev/null || status=1; \
	    if [ -f $(CLOCK_FIGURES)/$$level.$$corner.rpt ]; then \
	      grep '^arrival\|^p*clk \|^port registers\|^fault\|^result' $(CLOCK_FIGURES)/$$level.$$corner.rpt \
	        | sed "s/^/$$level $$corner: /"; \
	      grep -q '^result pass' $(CLOCK_FIGURES)/$$level.$$corner.rpt || status=1; \
	    else \
	      echo "$$level $$corner: no report"; tail -3 $(CLOCK_FIGURES)/$$level.$$corner.log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# each case is read in place of the top's func constraints at SS and must make the figures fail with the fault
# that its first line names
clock-figures-selftest:
	@mkdir -p $(CLOCK_FIGURES)/cases
	@for case in $(CLOCK_CASES); do \
	  name=$$(basename $$case .sdc); \
	  expected=$$(sed -n '1s/^# fault \([^:]*\):.*/\1/p' $$case); \
	  [ -n "$$expected" ] || { echo "$$name: the first line names no fault"; exit 1; }; \
	  rm -f $(CLOCK_FIGURES)/cases/$$name.rpt; \
	  if CLOCK_SDC=$$case CLOCK_LEVEL=cluster CLOCK_RUN=$(CLOCK_TOP_RUN) CLOCK_TILE_VIEWS=$(CLOCK_TILE_VIEWS) \
	    CLOCK_CORNER=SS CLOCK_REPORT=$(CLOCK_FIGURES)/cases/$$name.rpt \
	    $(call pnr_run,$(CLOCK_FIGURES)/cases/$$name.log,flow/check/clock_figures.tcl) > /dev/null; then \
	    echo "$$name: the figures were measured"; exit 1; \
	  fi; \
	  found=$$(grep -m1 "^fault .*$$expected" $(CLOCK_FIGURES)/cases/$$name.rpt) \
	    || { echo "$$name: no fault '$$expected'"; tail -3 $(CLOCK_FIGURES)/cases/$$name.log; exit 1; }; \
	  echo "$$name: $$found"; \
	done
