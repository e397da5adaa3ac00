# Clock skew across the tile edges of the 1.1 GHz grade. The top's tree reaches each tile's clk pin ahead of the
# top's registers by the tile's insertion delay, and the registers on both sides of a tile edge must see the clock
# within 30 ps. Each corner is timed in a session of its own from the top's sign-off run and the tile's timing view,
# with the tile's mean register arrival taken from the tile's sign-off run.
ifndef grade_edge
grade_edge := 1

GRADE_EDGE_TOP_RUN ?= $(SIGNOFF_OUT)/cluster_$(GRADE)
GRADE_EDGE_TILE_RUN ?= $(SIGNOFF_OUT)/tile_$(GRADE)
GRADE_EDGE_VIEWS ?= $(GRADE_TILE_VIEWS)
GRADE_EDGE_SDC ?= constraints/cluster_$(GRADE)/func.sdc
GRADE_EDGE_LIMIT_PS ?= 30
GRADE_EDGE_OFFSET_PS ?= 0
GRADE_EDGE_CORNERS ?= SS FF
GRADE_EDGE ?= build/checks_$(GRADE)/edge

.PHONY: grade-edge-skew grade-edge-skew-selftest

grade-edge-skew grade-edge-skew-selftest: THREADS = 2

# $(call grade_edge_run,CORNER,NAME,TOP_RUN,TILE_REPORT,LIMIT_PS,OFFSET_PS): one session, NAME.rpt and NAME.log
grade_edge_run = rm -f $(GRADE_EDGE)/$(2).rpt; \
  EDGE_TOP_RUN=$(3) EDGE_TILE_REPORT=$(4) EDGE_TILE_VIEWS=$(GRADE_EDGE_VIEWS) EDGE_CORNER=$(1) EDGE_SDC=$(GRADE_EDGE_SDC) \
  EDGE_LIMIT_PS=$(5) EDGE_OFFSET_PS=$(6) EDGE_REPORT=$(GRADE_EDGE)/$(2).rpt \
  $(call pnr_run,$(GRADE_EDGE)/$(2).log,flow/grade/edge_skew.tcl) > /dev/null

# a corner passes only where its session ends cleanly and its report says so
grade-edge-skew:
	@mkdir -p $(GRADE_EDGE)
	@status=0; \
	for corner in $(GRADE_EDGE_CORNERS); do \
	  $(call grade_edge_run,$$corner,$$corner,$(GRADE_EDGE_TOP_RUN),$(GRADE_EDGE_TILE_RUN)/report.json,$(GRADE_EDGE_LIMIT_PS),$(GRADE_EDGE_OFFSET_PS)) \
	    || status=1; \
	  if [ -f $(GRADE_EDGE)/$$corner.rpt ]; then \
	    grep '^tile view as\|^tile insertion\|^limit\|^top registers\|^arrival\|^g_tile\|^fault\|^result' $(GRADE_EDGE)/$$corner.rpt \
	      | sed "s/^/$$corner: /"; \
	    grep -q '^result pass' $(GRADE_EDGE)/$$corner.rpt || status=1; \
	  else \
	    echo "$$corner: no report"; tail -3 $(GRADE_EDGE)/$$corner.log; status=1; \
	  fi; \
	done; \
	exit $$status

# $(call grade_edge_case,NAME,TOP_RUN,TILE_REPORT,LIMIT_PS,OFFSET_PS,FAULT): the case must fail at SS with FAULT
define grade_edge_case
	@if $(call grade_edge_run,SS,cases/$(1),$(2),$(3),$(4),$(5)); then \
	  echo "$(1): passed"; exit 1; fi
	@grep -m1 '^fault $(6)' $(GRADE_EDGE)/cases/$(1).rpt | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): failed for another reason"; tail -3 $(GRADE_EDGE)/cases/$(1).log; exit 1; }
endef

# A limit of 1 ps, then the tile's insertion 40 ps off in the direction of the mean difference, which must move
# every tile's difference by exactly 40 ps and push at least one over a limit below 40 ps. Then a tile report
# without the figure, a top run without parasitics, and a top run whose report lists another SS view of the tile.
GRADE_EDGE_CASES = $(GRADE_EDGE)/cases
grade_edge_direction = $$(awk '/^g_tile/ { sum += $$6 } END { offset = 40; if (sum < 0) offset = -40; print offset }' \
  $(GRADE_EDGE_CASES)/limit_1ps.rpt)

grade-edge-skew-selftest:
	$(call need_file,$(GRADE_EDGE_TILE_RUN)/report.json)
	$(call need_file,$(GRADE_EDGE_TOP_RUN)/report.json)
	@rm -rf $(GRADE_EDGE_CASES) && mkdir -p $(GRADE_EDGE_CASES)/no_parasitics $(GRADE_EDGE_CASES)/other_view
	$(call grade_edge_case,limit_1ps,$(GRADE_EDGE_TOP_RUN),$(GRADE_EDGE_TILE_RUN)/report.json,1,0,g_tile.* over the limit of 1.0 ps)
	$(call grade_edge_case,insertion_40ps,$(GRADE_EDGE_TOP_RUN),$(GRADE_EDGE_TILE_RUN)/report.json,$(GRADE_EDGE_LIMIT_PS),$(grade_edge_direction),g_tile.* over the limit)
	@awk 'FNR == 1 { file++ } /^g_tile/ { if (file == 1) { difference[$$1] = $$6; insertion[$$1] = $$3 } \
	    else if ($$1 in difference) { compared++; offset = $$3 - insertion[$$1]; shift = $$6 - difference[$$1]; \
	      if (offset * offset < 39.9 * 39.9 || offset * offset > 40.1 * 40.1 || (shift - offset) ^ 2 > 0.15 ^ 2) \
	        wrong = wrong " " $$1 } } \
	  END { if (compared != 8 || wrong != "") { print "insertion_40ps: " compared " tiles compared; not moved by 40 ps:" wrong; exit 1 } \
	    printf "insertion_40ps: every tile'\''s difference moved by %+d ps\n", offset }' \
	  $(GRADE_EDGE_CASES)/limit_1ps.rpt $(GRADE_EDGE_CASES)/insertion_40ps.rpt
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"][sys.argv[2]]; \
	  json.dump(report, open(sys.argv[3], "w"))' $(GRADE_EDGE_TILE_RUN)/report.json clock_arrival_clk_func_SS_ns \
	  $(GRADE_EDGE_CASES)/no_figure.json
	$(call grade_edge_case,no_figure,$(GRADE_EDGE_TOP_RUN),$(GRADE_EDGE_CASES)/no_figure.json,$(GRADE_EDGE_LIMIT_PS),0,the tile report gives no clock_arrival_clk_func_SS_ns)
	@ln -sfn $(abspath $(GRADE_EDGE_TOP_RUN)/layout) $(GRADE_EDGE_CASES)/no_parasitics/layout
	@ln -sfn $(abspath $(GRADE_EDGE_TOP_RUN)/report.json) $(GRADE_EDGE_CASES)/no_parasitics/report.json
	$(call grade_edge_case,no_parasitics,$(GRADE_EDGE_CASES)/no_parasitics,$(GRADE_EDGE_TILE_RUN)/report.json,$(GRADE_EDGE_LIMIT_PS),0,input missing: .*parasitics/SS.spef)
	@ln -sfn $(abspath $(GRADE_EDGE_TOP_RUN)/layout) $(GRADE_EDGE_CASES)/other_view/layout
	@ln -sfn $(abspath $(GRADE_EDGE_TOP_RUN)/parasitics) $(GRADE_EDGE_CASES)/other_view/parasitics
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); inputs = report["inputs"]; \
	  names = [path for path in inputs if path.endswith("/tct_tile_ss.lib")]; \
	  inputs.update({path: "0" * 64 for path in names}); names or sys.exit("no SS view listed in " + sys.argv[1]); \
	  json.dump(report, open(sys.argv[2], "w"))' $(GRADE_EDGE_TOP_RUN)/report.json $(GRADE_EDGE_CASES)/other_view/report.json
	$(call grade_edge_case,other_view,$(GRADE_EDGE_CASES)/other_view,$(GRADE_EDGE_TILE_RUN)/report.json,$(GRADE_EDGE_LIMIT_PS),0,the top run read another tct_tile_ss.lib)

endif
