# Release 1.2's own checks are the release's targets, run on the layouts with spare cells, on their sign-off runs and
# on release 1.2's patched sources, whose function is release 1.1's. Both levels change, so the tile's checks
# run again on the new tile. Each level's inputs can be set to check a copy.
ifndef eco2_checks
eco2_checks := 1

TILE_ECO2_LAYOUT ?= $(TILE_ECO2)/final
TILE_ECO2_DB ?= $(TILE_ECO2)/eco2.odb
ECO2_LAYOUT ?= $(ECO2)/final
ECO2_DB ?= $(ECO2)/eco2.odb
ECO2_TILE_VIEWS ?= $(TILE_ECO2_VIEWS)
ECO2_SIGNOFF ?= $(SIGNOFF_OUT)/cluster_eco2
TILE_ECO2_SIGNOFF ?= $(SIGNOFF_OUT)/tile_eco2
ECO2_SOURCES ?= $(ECO2_SRC)
ECO2_CHECKS ?= build/checks_eco2
ECO2_RELEASE_TILE_NETLIST ?= $(TILE)/final/tct_tile.v
ECO2_RELEASE_TILE_CHAINS ?= $(TILE)/scan_chains.txt

ECO2_SCAN = $(ECO2_CHECKS)/scan
ECO2_CHAINS = $(ECO2_SCAN)/top_chains.txt
ECO2_TARGETS = $(ECO2_CHECKS)/targets
TILE_ECO2_NETLIST = $(TILE_ECO2_LAYOUT)/tct_tile.v
ECO2_NETLIST = $(ECO2_LAYOUT)/tct_cluster.v

eco2_flat = FLAT_TOP_RUN=$(ECO2_SIGNOFF) FLAT_TILE_RUN=$(TILE_ECO2_SIGNOFF) FLAT=$(ECO2_CHECKS)/timing/flat
eco2_capture = CAPTURE_TOP_RUN=$(ECO2_SIGNOFF) CAPTURE_TILE_VIEWS=$(ECO2_TILE_VIEWS) CHECKS_TIMING=$(ECO2_CHECKS)/timing
eco2_ir = IR_TILE_REPORT=$(TILE_ECO2_SIGNOFF)/report.json IR_CLUSTER_REPORT=$(ECO2_SIGNOFF)/report.json \
  CHECKS_TIMING=$(ECO2_CHECKS)/timing
eco2_clock = CLOCK_TOP_RUN=$(ECO2_SIGNOFF) CLOCK_TILE_RUN=$(TILE_ECO2_SIGNOFF) CLOCK_TILE_VIEWS=$(ECO2_TILE_VIEWS) \
  CLOCK_FIGURES=$(ECO2_CLOCK)
eco2_simulation = CHECKS=$(ECO2_CHECKS) SIM_SOURCE_DIR=$(ECO2_SOURCES) CLUSTER_NETLIST=$(ECO2_NETLIST) \
  CLUSTER_CHAINS=$(ECO2_CHAINS) TILE_NETLIST=$(TILE_ECO2_NETLIST)
tile_eco2_simulation = CHECKS=$(ECO2_CHECKS)/tile TILE_NETLIST=$(TILE_ECO2_NETLIST)

.PHONY: eco2-flat-timing eco2-flat-timing-selftest eco2-capture-hold eco2-capture-hold-selftest eco2-ir-sum \
  eco2-ir-sum-selftest eco2-clock-figures eco2-clock-figures-selftest eco2-scan-chains eco2-scan-chains-selftest \
  eco2-scan eco2-scan-selftest eco2-march eco2-march-selftest eco2-reset-check eco2-reset-check-selftest \
  tile-eco2-scan tile-eco2-scan-selftest tile-eco2-march tile-eco2-march-selftest tile-eco2-targets \
  tile-eco2-targets-selftest tile-eco2-check tile-eco2-check-selftest eco2-check eco2-check-selftest eco2-scan-case

# timing, from both levels' sign-off runs and the new tile's views
eco2-flat-timing eco2-flat-timing-selftest:
	@$(MAKE) --no-print-directory $(@:eco2-%=%) $(eco2_flat)

eco2-capture-hold eco2-capture-hold-selftest:
	@$(MAKE) --no-print-directory $(@:eco2-%=%) $(eco2_capture)

eco2-ir-sum eco2-ir-sum-selftest:
	@mkdir -p $(ECO2_CHECKS)/timing
	@$(MAKE) --no-print-directory $(@:eco2-%=%) $(eco2_ir)

# The figures take every flop for a clocked one, so each report may fail on the level's spare flops alone, whose
# clock pins are tied low; spare_misses.py holds that fault to their count. The cluster's session sees the tile as
# its timing view, so only the top's own spares count there.
ECO2_CLOCK = $(ECO2_CHECKS)/clock

define eco2_clock_spares
	$(call need_file,$(TILE_ECO2_NETLIST))
	$(call need_file,$(ECO2_NETLIST))
	@mkdir -p $(ECO2_CLOCK)
	@python3 flow/check/spare_cells.py --netlist $(TILE_ECO2_NETLIST) --top tct_tile > $(ECO2_CLOCK)/tile.spares \
	  || { cat $(ECO2_CLOCK)/tile.spares; exit 1; }
	@python3 flow/check/spare_cells.py --netlist $(ECO2_NETLIST) --top tct_cluster > $(ECO2_CLOCK)/cluster.spares \
	  || { cat $(ECO2_CLOCK)/cluster.spares; exit 1; }
endef

eco2-clock-figures:
	$(eco2_clock_spares)
	@rm -f $(ECO2_CLOCK)/*.rpt
	@$(MAKE) --no-print-directory clock-figures $(eco2_clock) 2>&1 | grep -v '^make\['; \
	  status=0; \
	  for level in cluster tile; do \
	    for corner in SS FF; do \
	      python3 flow/check/spare_misses.py clock $(ECO2_CLOCK)/$$level.$$corner.rpt $(ECO2_CLOCK)/$$level.spares \
	        || status=1; \
	    done; \
	  done; \
	  exit $$status

# the release's cases, then the clock cut at the top's port, whose unclocked registers are more than the spares
eco2-clock-figures-selftest:
	$(eco2_clock_spares)
	@$(MAKE) --no-print-directory clock-figures-selftest $(eco2_clock)
	@if python3 flow/check/spare_misses.py clock $(ECO2_CLOCK)/cases/clock_cut.rpt $(ECO2_CLOCK)/cluster.spares \
	  > $(ECO2_CLOCK)/cases/clock_cut.spares; then echo "clock_cut: taken for the spare flops"; exit 1; fi
	@grep -m1 'no clock reaches' $(ECO2_CLOCK)/cases/clock_cut.spares \
	  || { echo "clock_cut: refused for another reason"; cat $(ECO2_CLOCK)/cases/clock_cut.spares; exit 1; }

# The chains are traced from both new netlists, the top's through the tile's. The tracer takes every scan flop for a
# chain member, so it reads copies without the spare flops, which spare_cells.py first finds tied low with their
# outputs open. The tile's chains must be release 1.0's flop for flop, and the top's keep the design rules with the
# three registers of release 1.1 on its own chains. The layout replaces each of the three with a scan flop named
# after it with _scan added.
ECO2_REGISTERS := u_router.u_mbist_sync.stage[0]$$_DFF_P_ u_router.u_mbist_sync.stage[1]$$_DFF_P_ \
  u_router.frozen$$_DFF_P_
ECO2_SCAN_REGISTERS := $(addsuffix _scan,$(ECO2_REGISTERS))
ECO2_CHAIN_LIMIT := 1600
ECO2_SYNC_FIRST := sync.*stage\[0\]
ECO2_END_AVOID := ^u_apb_slave\.

eco2_chain_rules = python3 flow/check/chain_rules.py $(1) --chains 52 --limit $(ECO2_CHAIN_LIMIT) --own-first 48 \
  $(foreach register,$(ECO2_SCAN_REGISTERS),--register '$(register)') --sync-first '$(ECO2_SYNC_FIRST)' \
  --end-avoid '$(ECO2_END_AVOID)'

# the release's form of a chain list: length, first and last flop of each chain from FIRST up
eco2_chain_summary = awk -v from=$(2) '$$1 == "chain" && $$2 >= from { order[++count] = $$2; size[$$2] = $$8 } \
  $$1 == "flop" && $$2 >= from { if ($$3 == 1) first[$$2] = $$5; last[$$2] = $$5 } \
  END { for (i = 1; i <= count; i++) { c = order[i]; print "chain", c, "length", size[c], "first", first[c], "last", last[c] } }' $(1)

eco2-scan-chains:
	$(call need_file,$(TILE_ECO2_NETLIST))
	$(call need_file,$(ECO2_NETLIST))
	$(call need_file,$(ECO2_RELEASE_TILE_NETLIST))
	$(call need_file,$(ECO2_RELEASE_TILE_CHAINS))
	@mkdir -p $(ECO2_SCAN)
	@rm -f $(ECO2_SCAN)/*.chains $(ECO2_SCAN)/*_traced.v $(ECO2_CHAINS)
	@python3 flow/check/spare_cells.py --netlist $(TILE_ECO2_NETLIST) --top tct_tile \
	  --without-flops $(ECO2_SCAN)/tct_tile_traced.v
	@python3 flow/check/spare_cells.py --netlist $(ECO2_NETLIST) --top tct_cluster \
	  --without-flops $(ECO2_SCAN)/tct_cluster_traced.v
	@python3 flow/handoff/scan_chains.py --netlist $(ECO2_RELEASE_TILE_NETLIST) --top tct_tile \
	  --out $(ECO2_SCAN)/release_tile.chains > /dev/null
	@python3 flow/handoff/scan_chains.py --netlist $(ECO2_SCAN)/tct_tile_traced.v --top tct_tile \
	  --out $(ECO2_SCAN)/tct_tile.chains
	@python3 flow/handoff/scan_chains.py --netlist $(ECO2_SCAN)/tct_cluster_traced.v --top tct_cluster \
	  --block tct_tile=$(ECO2_SCAN)/tct_tile.chains --out $(ECO2_SCAN)/tct_cluster.chains
	@cmp -s $(ECO2_SCAN)/release_tile.chains $(ECO2_SCAN)/tct_tile.chains \
	  || { echo "the tile's chains differ from those of $(ECO2_RELEASE_TILE_NETLIST)"; exit 1; }
	@$(call eco2_chain_summary,$(ECO2_SCAN)/tct_tile.chains,0) > $(ECO2_SCAN)/tile_chains.txt
	@sed 's/\\//g' $(ECO2_RELEASE_TILE_CHAINS) | cmp -s - $(ECO2_SCAN)/tile_chains.txt \
	  || { echo "the tile's chains differ from $(ECO2_RELEASE_TILE_CHAINS)"; exit 1; }
	@echo "tile chains 0 to 5: flop for flop those of $(ECO2_RELEASE_TILE_NETLIST) and $(ECO2_RELEASE_TILE_CHAINS)"
	@$(call eco2_chain_rules,$(ECO2_SCAN)/tct_cluster.chains)
	@$(call eco2_chain_summary,$(ECO2_SCAN)/tct_cluster.chains,48) > $(ECO2_CHAINS)
	@echo "chains 48 to 51 written to $(ECO2_CHAINS)"

# each rule on a bad copy of the traced lists, and the spare check on a netlist whose spares are used
eco2-scan-chains-selftest: eco2-scan-chains
	@python3 tests/cases/eco2_checks/edit_chains.py long $(ECO2_SCAN)/tct_cluster.chains $(ECO2_SCAN)/long_chain.chains \
	  48 $(ECO2_CHAIN_LIMIT) > /dev/null
	@if $(call eco2_chain_rules,$(ECO2_SCAN)/long_chain.chains) > $(ECO2_SCAN)/long_chain.log; then \
	  echo "long chain: the rules passed"; exit 1; fi
	@grep -m1 '^fault: chain 48 holds' $(ECO2_SCAN)/long_chain.log | sed 's/^/long chain: /' | grep . \
	  || { echo "long chain: the rules failed for another reason"; cat $(ECO2_SCAN)/long_chain.log; exit 1; }
	@python3 tests/cases/eco2_checks/edit_chains.py drop $(ECO2_SCAN)/tct_cluster.chains \
	  $(ECO2_SCAN)/no_registers.chains $(foreach register,$(ECO2_SCAN_REGISTERS),'$(register)') > /dev/null
	@if $(call eco2_chain_rules,$(ECO2_SCAN)/no_registers.chains) > $(ECO2_SCAN)/no_registers.log; then \
	  echo "registers off the chains: the rules passed"; exit 1; fi
	@[ $$(grep -c '^fault: .* is on no chain$$' $(ECO2_SCAN)/no_registers.log) -eq 3 ] \
	  || { echo "registers off the chains: not all three found"; cat $(ECO2_SCAN)/no_registers.log; exit 1; }
	@echo "registers off the chains: $$(grep '^fault' $(ECO2_SCAN)/no_registers.log | sed 's/^fault: //' | paste -sd ';')"
	@python3 tests/cases/eco2_checks/edit_chains.py swap $(ECO2_SCAN)/tct_tile.chains $(ECO2_SCAN)/tile_swapped.chains 0 \
	  > /dev/null
	@if cmp -s $(ECO2_SCAN)/release_tile.chains $(ECO2_SCAN)/tile_swapped.chains; then \
	  echo "tile chain 0 reordered: found the same as the release's"; exit 1; fi
	@echo "tile chain 0 reordered: $$(diff $(ECO2_SCAN)/release_tile.chains $(ECO2_SCAN)/tile_swapped.chains \
	  | grep -c '^>') lines differ from the release's"
	@if python3 flow/check/spare_cells.py --netlist tests/cases/eco2_checks/spare_used.v --top spare_case \
	  > $(ECO2_SCAN)/spare_used.log; then echo "used spares: the spare check passed"; exit 1; fi
	@grep -m1 '^fault: spare .* drives' $(ECO2_SCAN)/spare_used.log | sed 's/^/used spares: /' | grep . \
	  || { echo "used spares: the check failed for another reason"; cat $(ECO2_SCAN)/spare_used.log; exit 1; }

# scan shift through the 52 chains, with the top's new chain list and the release's tile list
eco2-scan: eco2-sources eco2-scan-chains
	@$(MAKE) --no-print-directory cluster-scan $(eco2_simulation)

# the release's three bad copies of the top, then a copy with the scan inputs of u_router.frozen's scan flop and of
# the first flop of another of the top's chains exchanged
ECO2_FROZEN = $(lastword $(ECO2_SCAN_REGISTERS))

eco2-scan-selftest: eco2-sources eco2-scan-chains
	@$(MAKE) --no-print-directory cluster-scan-selftest $(eco2_simulation)
	@chain=$$(awk '$$1 == "flop" && $$5 == "$(ECO2_FROZEN)" { print $$2 }' $(ECO2_SCAN)/tct_cluster.chains); \
	  other=$$([ "$$chain" = 48 ] && echo 49 || echo 48); \
	  first=$$(awk -v chain=$$other '$$1 == "chain" && $$2 == chain { print $$6 }' $(ECO2_CHAINS)); \
	  [ -n "$$chain" ] && [ -n "$$first" ] || { echo "$(ECO2_FROZEN) or chain $$other not found"; exit 1; }; \
	  python3 tests/cases/netlist/edit_netlist.py swap_pins $(ECO2_NETLIST) $(ECO2_SCAN)/frozen.v SI \
	    '$(ECO2_FROZEN)' "$$first" && \
	  $(MAKE) --no-print-directory eco2-scan-case $(eco2_simulation) ECO2_CASE=frozen \
	    ECO2_CASE_ERROR="^ERROR chain \($$chain\|$$other\)[ :]"

# one bad copy of the top in the scan bench, which must fail with ECO2_CASE_ERROR
eco2-scan-case:
	@$(call sim_list,$(CHECKS)/scan/$(ECO2_CASE).f,$(call CLUSTER_SCAN_FILES,$(ECO2_SCAN)/$(ECO2_CASE).v))
	@$(call sim_fails,$(CHECKS)/scan/$(ECO2_CASE).f,tct_cluster_scan_tb,$(CHECKS)/scan/$(ECO2_CASE).log,\
	  +chain_list=$(CHECKS)/scan/cluster_chains.txt,$(ECO2_CASE_ERROR))

# march and reset on the new netlists, from the patched sources
eco2-march eco2-march-selftest: eco2-sources
	@$(MAKE) --no-print-directory $(@:eco2-%=cluster-%) $(eco2_simulation)

eco2-reset-check eco2-reset-check-selftest: eco2-sources
	@$(MAKE) --no-print-directory $(@:eco2-%=%) $(eco2_simulation)

# the tile's scan shift and march, as the release runs them, on the new tile
tile-eco2-scan tile-eco2-scan-selftest tile-eco2-march tile-eco2-march-selftest:
	@$(MAKE) --no-print-directory $(@:tile-eco2-%=tile-%) $(tile_eco2_simulation)

# The target checks open a stage's database by name in their build folder, so folders of links to the new
# databases stand in: the tile's under the names of its routed and placed stages, with the release's figures and
# chain list, and the top's under its placed stage's, with the new tile's views.
ECO2_TILE_SOURCE = $(ECO2_TARGETS)/tile_source
ECO2_TOP_SOURCE = $(ECO2_TARGETS)/top_source

define eco2_target_sources
	$(call need_file,$(TILE_ECO2_DB))
	$(call need_file,$(ECO2_DB))
	$(call need_file,$(TILE_ECO2_NETLIST))
	$(call need_file,$(ECO2_TILE_VIEWS)/tct_tile.lef)
	@mkdir -p $(ECO2_TILE_SOURCE) $(ECO2_TOP_SOURCE)
	@ln -sfn $(abspath $(TILE_ECO2_DB)) $(ECO2_TILE_SOURCE)/route.odb
	@ln -sfn $(abspath $(TILE_ECO2_DB)) $(ECO2_TILE_SOURCE)/place.odb
	@ln -sfn $(abspath $(TILE)/floorplan.figures) $(ECO2_TILE_SOURCE)/floorplan.figures
	@ln -sfn $(abspath $(TILE)/scan_chains.txt) $(ECO2_TILE_SOURCE)/scan_chains.txt
	@ln -sfn $(abspath $(ECO2_DB)) $(ECO2_TOP_SOURCE)/place.odb
	@ln -sfn $(abspath $(ECO2_TILE_VIEWS)) $(ECO2_TOP_SOURCE)/tile
	@python3 flow/check/spare_cells.py --netlist $(TILE_ECO2_NETLIST) --top tct_tile > $(ECO2_TARGETS)/tile.spares \
	  || { cat $(ECO2_TARGETS)/tile.spares; exit 1; }
endef

eco2_top_edges = $$(sed -n 's/^top load edges \([0-9]*\)$$/\1/p' $(ECO2_TARGETS)/top_stages.log)

# $(call eco2_routed_targets,LOG,CASE): the routed tile's targets, with the top's load stages counted on the new top
define eco2_routed_targets
	env FLOW_TOP_LOAD_EDGES=$(eco2_top_edges) $(2) FLOW_BLOCK=tile FLOW_STAGE=route FLOW_BUILD=$(ECO2_TILE_SOURCE) \
	  FLOW_THREADS=$(THREADS) $(call pnr_run,$(1),flow/check/routed_targets.tcl) > /dev/null
endef

tile-eco2-targets tile-eco2-targets-selftest tile-eco2-check tile-eco2-check-selftest eco2-check \
  eco2-check-selftest: THREADS = 4

$(ECO2_TARGETS)/top_stages.log: FORCE
	$(eco2_target_sources)
	@FLOW_BLOCK=cluster FLOW_STAGE=place FLOW_BUILD=$(ECO2_TOP_SOURCE) FLOW_THREADS=$(THREADS) \
	  $(call pnr_run,$@,flow/check/routed_targets.tcl) > /dev/null || { grep '^target' $@; exit 1; }

# slvt share, macro input slack, read and load stages and scan chains of the new tile, as tile-targets; the scan
# counts may miss by the spare flops alone
tile-eco2-targets: $(ECO2_TARGETS)/top_stages.log
	@$(call eco2_routed_targets,$(ECO2_TARGETS)/tile_targets.log,); \
	  grep '^target' $(ECO2_TARGETS)/tile_targets.log | grep -v ' missed'
	@python3 flow/check/spare_misses.py targets $(ECO2_TARGETS)/tile_targets.log $(ECO2_TARGETS)/tile.spares

# the release's cases on the new tile, each of which must miss the target that its first line names, and a case
# with one more scan flop off the chains that no spare accounts for
ECO2_ROUTED_CASES = $(ROUTED_CASES) tests/cases/eco2_checks/unused_flop.tcl

tile-eco2-targets-selftest: $(ECO2_TARGETS)/top_stages.log
	@for case in $(ECO2_ROUTED_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n '1s/^# misses \([a-z_0-9]*\):.*/\1/p' $$case); \
	  variable=$$(case $$case in *.timing.tcl) echo FLOW_CHECK_TIMING_CASE;; *) echo FLOW_CHECK_CASE;; esac); \
	  log=$(ECO2_TARGETS)/case_$$name.log; \
	  $(call eco2_routed_targets,$$log,$$variable=$$case); \
	  if python3 flow/check/spare_misses.py targets $$log $(ECO2_TARGETS)/tile.spares > $$log.misses; then \
	    echo "$$name: the targets were all met"; exit 1; \
	  fi; \
	  missed=$$(grep "^$$expected missed\|^target $$expected missed" $$log.misses) \
	    || { echo "$$name: $$expected was not missed"; tail -3 $$log.misses; exit 1; }; \
	  echo "$$missed" | head -1 | sed "s|^|$$name: |"; \
	done

# Floorplan targets on the routed databases with spares. The top's hold as on its placement. On a routed tile the
# utilization counts the fill cells, as it does on release 1.0's, so that target is not held here; it stands on the
# release's placed tile (tile-check), whose floorplan release 1.2 keeps.
eco2_floorplan_targets = FLOW_BLOCK=tile FLOW_BUILD=$(ECO2_TILE_SOURCE) FLOW_THREADS=$(THREADS) $(2) \
  $(call pnr_run,$(1),flow/check/floorplan_targets.tcl) > /dev/null

tile-eco2-check:
	$(eco2_target_sources)
	@$(call eco2_floorplan_targets,$(ECO2_TARGETS)/tile_floorplan.log,); \
	  python3 flow/check/spare_misses.py targets $(ECO2_TARGETS)/tile_floorplan.log $(ECO2_TARGETS)/tile.spares --fill

# a result bank turned, as tile-check-selftest, and the scan flop that no spare accounts for
tile-eco2-check-selftest:
	$(eco2_target_sources)
	@for case in tests/cases/floorplan_targets/turned_macro.tcl tests/cases/eco2_checks/unused_flop.tcl; do \
	  name=$$(basename $$case .tcl); \
	  log=$(ECO2_TARGETS)/floorplan_$$name.log; \
	  $(call eco2_floorplan_targets,$$log,FLOW_CHECK_CASE=$$case); \
	  if python3 flow/check/spare_misses.py targets $$log $(ECO2_TARGETS)/tile.spares --fill > $$log.misses; then \
	    echo "$$name: the targets were all met"; exit 1; fi; \
	  grep -m1 '^target orientation/g_result.* missed\|^chain_cover missed' $$log.misses | sed "s|^|$$name: |" | grep . \
	    || { echo "$$name: stopped for another reason"; tail -3 $$log.misses; exit 1; }; \
	done

eco2-check:
	$(eco2_target_sources)
	@FLOW_BLOCK=cluster FLOW_BUILD=$(ECO2_TOP_SOURCE) FLOW_THREADS=$(THREADS) \
	  $(call pnr_run,$(ECO2_TARGETS)/top_floorplan.log,flow/check/cluster_targets.tcl) > /dev/null \
	  || { grep '^target .* missed' $(ECO2_TARGETS)/top_floorplan.log; exit 1; }
	@grep -c '^target .* met' $(ECO2_TARGETS)/top_floorplan.log | sed 's/$$/ cluster targets met/'

eco2-check-selftest:
	$(eco2_target_sources)
	@if FLOW_BLOCK=cluster FLOW_BUILD=$(ECO2_TOP_SOURCE) FLOW_THREADS=$(THREADS) \
	  FLOW_CHECK_CASE=tests/cases/cluster_targets/moved_tiles.tcl \
	  $(call pnr_run,$(ECO2_TARGETS)/top_floorplan_selftest.log,flow/check/cluster_targets.tcl) > /dev/null; then \
	  echo "cluster target check passed moved tiles"; exit 1; fi
	@grep '^target .* missed' $(ECO2_TARGETS)/top_floorplan_selftest.log

endif
