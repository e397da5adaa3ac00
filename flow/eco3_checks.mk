# Release 1.3's own checks are release 1.2's, run on the changed top's layout, its sign-off run and release 1.3's
# patched sources. The tile is release 1.2's, with its netlist, views and sign-off run. The spares that the change
# takes are named in its list and count as logic from then on, so the checks that count spares count the free ones
# (flow/eco3/free_spares.py), which must still be tied low with their outputs open. Each input can be set to check a
# copy.
ifndef eco3_checks
eco3_checks := 1

ECO3_LAYOUT ?= $(ECO3)/final
ECO3_DB ?= $(ECO3)/eco3.odb
ECO3_TAKEN ?= $(ECO3)/eco3.taken
ECO3_SIGNOFF ?= $(SIGNOFF_OUT)/cluster_eco3
ECO3_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/tile_eco2
ECO3_TILE_LAYOUT ?= $(TILE_ECO2)/final
ECO3_TILE_VIEWS ?= $(TILE_ECO2_VIEWS)
ECO3_SOURCES ?= $(ECO3_SRC)
ECO3_RELEASE_NETLIST ?= $(ECO2)/final/tct_cluster.v
ECO3_CHECKS ?= build/checks_eco3

ECO3_NETLIST = $(ECO3_LAYOUT)/tct_cluster.v
ECO3_TILE_NETLIST = $(ECO3_TILE_LAYOUT)/tct_tile.v
ECO3_SCAN = $(ECO3_CHECKS)/scan
ECO3_CHAINS = $(ECO3_SCAN)/top_chains.txt
ECO3_TARGETS = $(ECO3_CHECKS)/targets

eco3_flat = FLAT_TOP_RUN=$(ECO3_SIGNOFF) FLAT_TILE_RUN=$(ECO3_TILE_SIGNOFF) FLAT=$(ECO3_CHECKS)/timing/flat
eco3_capture = CAPTURE_TOP_RUN=$(ECO3_SIGNOFF) CAPTURE_TILE_VIEWS=$(ECO3_TILE_VIEWS) CHECKS_TIMING=$(ECO3_CHECKS)/timing
eco3_ir = IR_TILE_REPORT=$(ECO3_TILE_SIGNOFF)/report.json IR_CLUSTER_REPORT=$(ECO3_SIGNOFF)/report.json \
  CHECKS_TIMING=$(ECO3_CHECKS)/timing
eco3_clock = CLOCK_TOP_RUN=$(ECO3_SIGNOFF) CLOCK_TILE_RUN=$(ECO3_TILE_SIGNOFF) CLOCK_TILE_VIEWS=$(ECO3_TILE_VIEWS) \
  CLOCK_FIGURES=$(ECO3_CLOCK)
eco3_simulation = CHECKS=$(ECO3_CHECKS) SIM_SOURCE_DIR=$(ECO3_SOURCES) CLUSTER_NETLIST=$(ECO3_NETLIST) \
  CLUSTER_CHAINS=$(ECO3_CHAINS) TILE_NETLIST=$(ECO3_TILE_NETLIST)

# the make that runs this file, for the release's targets with release 1.3's inputs
eco3_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the patched sources that the benches are run from
define eco3_need_sources
	$(call need_file,$(ECO3_SOURCES)/rtl/tct_pkg.sv)
	$(call need_file,$(ECO3_SOURCES)/tb/tct_cluster_tb.sv)
endef

.PHONY: eco3-flat-timing eco3-flat-timing-selftest eco3-capture-hold eco3-capture-hold-selftest eco3-ir-sum \
  eco3-ir-sum-selftest eco3-clock-figures eco3-clock-figures-selftest eco3-scan-chains eco3-scan-chains-selftest \
  eco3-scan eco3-scan-selftest eco3-march eco3-march-selftest eco3-reset-check eco3-reset-check-selftest eco3-check \
  eco3-check-selftest eco3-reach eco3-reach-selftest eco3-scan-case eco3-reset-netlist eco3-reset-netlist-selftest

# a sign-off run's layout and parasitics, which the timing checks read
define eco3_need_run
	$(call need_file,$(1)/layout/final.v)
	$(call need_file,$(1)/parasitics/SS.spef)
	$(call need_file,$(1)/parasitics/FF.spef)
endef

# timing, from the changed top's sign-off run and release 1.2's tile run and views
eco3-flat-timing eco3-flat-timing-selftest:
	$(call eco3_need_run,$(ECO3_SIGNOFF))
	$(call eco3_need_run,$(ECO3_TILE_SIGNOFF))
	@$(eco3_make) $(@:eco3-%=%) $(eco3_flat)

eco3-capture-hold eco3-capture-hold-selftest:
	$(call eco3_need_run,$(ECO3_SIGNOFF))
	$(call need_file,$(ECO3_TILE_VIEWS)/tct_tile_ss.lib)
	$(call need_file,$(ECO3_TILE_VIEWS)/tct_tile_ff.lib)
	@$(eco3_make) $(@:eco3-%=%) $(eco3_capture)

eco3-ir-sum eco3-ir-sum-selftest:
	$(call need_file,$(ECO3_TILE_SIGNOFF)/report.json)
	$(call need_file,$(ECO3_SIGNOFF)/report.json)
	@mkdir -p $(ECO3_CHECKS)/timing
	@$(eco3_make) $(@:eco3-%=%) $(eco3_ir)

# The figures may fail on the spare flops alone, whose clock pins are tied low, as release 1.2's do; spare_misses.py
# holds that fault to their count, which at the top is the free spare flops'.
ECO3_CLOCK = $(ECO3_CHECKS)/clock

define eco3_clock_spares
	$(call eco3_need_run,$(ECO3_SIGNOFF))
	$(call eco3_need_run,$(ECO3_TILE_SIGNOFF))
	$(call need_file,$(ECO3_TILE_NETLIST))
	$(call need_file,$(ECO3_NETLIST))
	$(call need_file,$(ECO3_TAKEN))
	@mkdir -p $(ECO3_CLOCK)
	@python3 flow/check/spare_cells.py --netlist $(ECO3_TILE_NETLIST) --top tct_tile > $(ECO3_CLOCK)/tile.spares \
	  || { cat $(ECO3_CLOCK)/tile.spares; exit 1; }
	@python3 flow/eco3/free_spares.py --netlist $(ECO3_NETLIST) --top tct_cluster --taken $(ECO3_TAKEN) \
	  > $(ECO3_CLOCK)/cluster.spares || { cat $(ECO3_CLOCK)/cluster.spares; exit 1; }
endef

eco3-clock-figures:
	$(eco3_clock_spares)
	@rm -f $(ECO3_CLOCK)/*.rpt
	@$(eco3_make) clock-figures $(eco3_clock) 2>&1 | grep -v '^make\['; \
	  status=0; \
	  for level in cluster tile; do \
	    for corner in SS FF; do \
	      python3 flow/check/spare_misses.py clock $(ECO3_CLOCK)/$$level.$$corner.rpt $(ECO3_CLOCK)/$$level.spares \
	        || status=1; \
	    done; \
	  done; \
	  exit $$status

# the release's cases, then the clock cut at the top's port, whose unclocked registers are more than the free spare
# flops
eco3-clock-figures-selftest:
	$(eco3_clock_spares)
	@$(eco3_make) clock-figures-selftest $(eco3_clock)
	@if python3 flow/check/spare_misses.py clock $(ECO3_CLOCK)/cases/clock_cut.rpt $(ECO3_CLOCK)/cluster.spares \
	  > $(ECO3_CLOCK)/cases/clock_cut.spares; then echo "clock_cut: taken for the spare flops"; exit 1; fi
	@grep -m1 'no clock reaches' $(ECO3_CLOCK)/cases/clock_cut.spares \
	  || { echo "clock_cut: refused for another reason"; cat $(ECO3_CLOCK)/cases/clock_cut.spares; exit 1; }

# The chains are traced from the changed top through release 1.2's tile, from copies without the free spare flops.
# A metal-only change keeps every scan flop and link, so the top's chains must be release 1.2's flop for flop, and
# they keep release 1.2's design rules. The tile's must match the chain list that the scan bench reads.
eco3-scan-chains:
	$(call need_file,$(ECO3_TILE_NETLIST))
	$(call need_file,$(ECO3_NETLIST))
	$(call need_file,$(ECO3_TAKEN))
	$(call need_file,$(ECO3_RELEASE_NETLIST))
	$(call need_file,$(TILE_CHAINS))
	@mkdir -p $(ECO3_SCAN)
	@rm -f $(ECO3_SCAN)/*.chains $(ECO3_SCAN)/*_traced.v $(ECO3_CHAINS)
	@python3 flow/check/spare_cells.py --netlist $(ECO3_TILE_NETLIST) --top tct_tile \
	  --without-flops $(ECO3_SCAN)/tct_tile_traced.v
	@python3 flow/eco3/free_spares.py --netlist $(ECO3_NETLIST) --top tct_cluster --taken $(ECO3_TAKEN) \
	  --without-flops $(ECO3_SCAN)/tct_cluster_traced.v
	@python3 flow/check/spare_cells.py --netlist $(ECO3_RELEASE_NETLIST) --top tct_cluster \
	  --without-flops $(ECO3_SCAN)/release_traced.v
	@python3 flow/handoff/scan_chains.py --netlist $(ECO3_SCAN)/tct_tile_traced.v --top tct_tile \
	  --out $(ECO3_SCAN)/tct_tile.chains
	@$(call eco2_chain_summary,$(ECO3_SCAN)/tct_tile.chains,0) > $(ECO3_SCAN)/tile_chains.txt
	@sed 's/\\//g' $(TILE_CHAINS) | cmp -s - $(ECO3_SCAN)/tile_chains.txt \
	  || { echo "the tile's chains differ from $(TILE_CHAINS)"; exit 1; }
	@python3 flow/handoff/scan_chains.py --netlist $(ECO3_SCAN)/release_traced.v --top tct_cluster \
	  --block tct_tile=$(ECO3_SCAN)/tct_tile.chains --out $(ECO3_SCAN)/release.chains > /dev/null
	@python3 flow/handoff/scan_chains.py --netlist $(ECO3_SCAN)/tct_cluster_traced.v --top tct_cluster \
	  --block tct_tile=$(ECO3_SCAN)/tct_tile.chains --out $(ECO3_SCAN)/tct_cluster.chains
	@cmp -s $(ECO3_SCAN)/release.chains $(ECO3_SCAN)/tct_cluster.chains \
	  || { echo "the top's chains differ from those of $(ECO3_RELEASE_NETLIST)"; exit 1; }
	@echo "chains 0 to 51: flop for flop those of $(ECO3_RELEASE_NETLIST), the tile's those of $(TILE_CHAINS)"
	@$(call eco2_chain_rules,$(ECO3_SCAN)/tct_cluster.chains)
	@$(call eco2_chain_summary,$(ECO3_SCAN)/tct_cluster.chains,48) > $(ECO3_CHAINS)
	@echo "chains 48 to 51 written to $(ECO3_CHAINS)"

# A copy of the top with the scan inputs of the first flops of chains 48 and 50 exchanged must trace to other
# chains than release 1.2's or be refused by the tracer, the top's chain list with the first two flops of chain 48
# exchanged must differ from release 1.2's, and one with chain 48 too long must break the rules. The spare check
# must refuse the case netlist's list with a taken spare left off and with a free one added, and the changed top's
# own list with its first spare left off.
ECO3_SPARE_CASE := tests/cases/eco3_checks/spare_taken

# $(call eco3_spare_case,NAME,LIST,PATTERN): the spare check of the case netlist must fail with PATTERN
define eco3_spare_case
	@if python3 flow/eco3/free_spares.py --netlist $(ECO3_SPARE_CASE).v --top spare_taken_case --taken $(2) \
	  > $(ECO3_SCAN)/$(1).log; then echo "$(1): the spare check passed"; exit 1; fi
	@grep -m1 '^fault: $(3)' $(ECO3_SCAN)/$(1).log | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): the spare check failed for another reason"; cat $(ECO3_SCAN)/$(1).log; exit 1; }
endef

eco3-scan-chains-selftest: eco3-scan-chains
	@flops=$$(awk '$$1 == "chain" && ($$2 == 48 || $$2 == 50) { print $$6 }' $(ECO3_CHAINS)); \
	  python3 tests/cases/netlist/edit_netlist.py swap_pins $(ECO3_SCAN)/tct_cluster_traced.v \
	    $(ECO3_SCAN)/swapped_traced.v SI $$flops
	@rm -f $(ECO3_SCAN)/swapped.chains
	@if python3 flow/handoff/scan_chains.py --netlist $(ECO3_SCAN)/swapped_traced.v --top tct_cluster \
	  --block tct_tile=$(ECO3_SCAN)/tct_tile.chains --out $(ECO3_SCAN)/swapped.chains \
	  > $(ECO3_SCAN)/swapped.log 2>&1; then \
	  if cmp -s $(ECO3_SCAN)/release.chains $(ECO3_SCAN)/swapped.chains; then \
	    echo "chains 48 and 50 crossed: found the same as release 1.2's"; exit 1; fi; \
	  lines=$$(diff $(ECO3_SCAN)/release.chains $(ECO3_SCAN)/swapped.chains | grep -c '^>'); \
	  echo "chains 48 and 50 crossed: $$lines lines differ from release 1.2's"; \
	else \
	  grep '^fault: chain \(48\|50\) ' $(ECO3_SCAN)/swapped.log | sed 's/^/chains 48 and 50 crossed: /' | grep . \
	    || { echo "chains 48 and 50 crossed: the tracer failed for another reason"; cat $(ECO3_SCAN)/swapped.log; \
	    exit 1; }; \
	fi
	@python3 tests/cases/eco2_checks/edit_chains.py swap $(ECO3_SCAN)/tct_cluster.chains $(ECO3_SCAN)/reordered.chains 48 \
	  > /dev/null
	@if cmp -s $(ECO3_SCAN)/release.chains $(ECO3_SCAN)/reordered.chains; then \
	  echo "chain 48 reordered: found the same as release 1.2's"; exit 1; fi
	@lines=$$(diff $(ECO3_SCAN)/release.chains $(ECO3_SCAN)/reordered.chains | grep -c '^>'); \
	  echo "chain 48 reordered: $$lines lines differ from release 1.2's"
	@python3 tests/cases/eco2_checks/edit_chains.py long $(ECO3_SCAN)/tct_cluster.chains $(ECO3_SCAN)/long_chain.chains \
	  48 $(ECO2_CHAIN_LIMIT) > /dev/null
	@if $(call eco2_chain_rules,$(ECO3_SCAN)/long_chain.chains) > $(ECO3_SCAN)/long_chain.log; then \
	  echo "long chain: the rules passed"; exit 1; fi
	@grep -m1 '^fault: chain 48 holds' $(ECO3_SCAN)/long_chain.log | sed 's/^/long chain: /' | grep . \
	  || { echo "long chain: the rules failed for another reason"; cat $(ECO3_SCAN)/long_chain.log; exit 1; }
	@python3 flow/eco3/free_spares.py --netlist $(ECO3_SPARE_CASE).v --top spare_taken_case \
	  --taken $(ECO3_SPARE_CASE).taken > $(ECO3_SCAN)/case_list.log \
	  || { echo "case list: refused"; cat $(ECO3_SCAN)/case_list.log; exit 1; }
	@sed 's/^/case list: /' $(ECO3_SCAN)/case_list.log
	@sed 1d $(ECO3_SPARE_CASE).taken > $(ECO3_SCAN)/case_left_off.taken
	$(call eco3_spare_case,case_left_off,$(ECO3_SCAN)/case_left_off.taken,spare .* is on\|^fault: spare .* drives)
	@{ cat $(ECO3_SPARE_CASE).taken; echo spare_case_0_3; } > $(ECO3_SCAN)/case_free_added.taken
	$(call eco3_spare_case,case_free_added,$(ECO3_SCAN)/case_free_added.taken,taken .* drives nothing)
	@if [ -s $(ECO3_TAKEN) ]; then \
	  sed 1d $(ECO3_TAKEN) > $(ECO3_SCAN)/left_off.taken; \
	  if python3 flow/eco3/free_spares.py --netlist $(ECO3_NETLIST) --top tct_cluster --taken $(ECO3_SCAN)/left_off.taken \
	    > $(ECO3_SCAN)/left_off.log; then echo "left off the top's list: the spare check passed"; exit 1; fi; \
	  grep -m1 '^fault: spare .* is on\|^fault: spare .* drives' $(ECO3_SCAN)/left_off.log \
	    | sed "s/^/left off the top's list: /" | grep . \
	    || { echo "left off the top's list: failed for another reason"; cat $(ECO3_SCAN)/left_off.log; exit 1; }; \
	else \
	  echo "left off the top's list: not run, $(ECO3_TAKEN) names no spare"; \
	fi

# scan shift through the 52 chains, with the top's chain list and release 1.0's tile list, which release 1.2's tile
# keeps
eco3-scan: eco3-sources eco3-scan-chains
	$(eco3_need_sources)
	@$(eco3_make) cluster-scan $(eco3_simulation)

# the release's three bad copies of the top, then a copy with the scan inputs of u_router.frozen's scan flop and of
# the first flop of another of the top's chains exchanged
eco3-scan-selftest: eco3-sources eco3-scan-chains
	$(eco3_need_sources)
	@$(eco3_make) cluster-scan-selftest $(eco3_simulation)
	@chain=$$(awk '$$1 == "flop" && $$5 == "$(ECO2_FROZEN)" { print $$2 }' $(ECO3_SCAN)/tct_cluster.chains); \
	  other=$$([ "$$chain" = 48 ] && echo 49 || echo 48); \
	  first=$$(awk -v chain=$$other '$$1 == "chain" && $$2 == chain { print $$6 }' $(ECO3_CHAINS)); \
	  [ -n "$$chain" ] && [ -n "$$first" ] || { echo "$(ECO2_FROZEN) or chain $$other not found"; exit 1; }; \
	  python3 tests/cases/netlist/edit_netlist.py swap_pins $(ECO3_NETLIST) $(ECO3_SCAN)/frozen.v SI \
	    '$(ECO2_FROZEN)' "$$first" && \
	  $(eco3_make) eco3-scan-case $(eco3_simulation) ECO3_CASE=frozen \
	    ECO3_CASE_ERROR="^ERROR chain \($$chain\|$$other\)[ :]"

eco3-scan-case:
	@$(call sim_list,$(CHECKS)/scan/$(ECO3_CASE).f,$(call CLUSTER_SCAN_FILES,$(ECO3_SCAN)/$(ECO3_CASE).v))
	@$(call sim_fails,$(CHECKS)/scan/$(ECO3_CASE).f,tct_cluster_scan_tb,$(CHECKS)/scan/$(ECO3_CASE).log,\
	  +chain_list=$(CHECKS)/scan/cluster_chains.txt,$(ECO3_CASE_ERROR))

# march with injected faults on the changed top with release 1.2's tiles, from release 1.3's patched sources
eco3-march eco3-march-selftest: eco3-sources
	$(eco3_need_sources)
	@$(eco3_make) $(@:eco3-%=cluster-%) $(eco3_simulation)

# Four-state reset as the release runs it, on both levels' rtl and the routed tile, and then on the changed top's
# netlist with the routed tiles, whose logic the change rewired; its case drives the data pin of the router's
# op_ready register with an unknown value.
ECO3_RESET_REGISTER := u_router.op_ready$$_DFF_P_

eco3-reset-check eco3-reset-check-selftest: eco3-sources
	$(eco3_need_sources)
	@$(eco3_make) $(@:eco3-%=%) $(eco3_simulation)
	@$(eco3_make) $(@:eco3-reset-check%=eco3-reset-netlist%) $(eco3_simulation)

ECO3_RESET_FILES = $(call sim_source,rtl/tct_pkg.sv) $(MACRO_MODELS) $(TILE_NETLIST) $(1) \
  $(call sim_source,tb/tct_cluster_reset_tb.sv)

eco3-reset-netlist: $(CHECKS)/cells/models.f
	$(call need_file,$(CLUSTER_NETLIST))
	$(call need_file,$(TILE_NETLIST))
	@$(call sim_list,$(CHECKS)/reset/cluster_netlist.f,$(call ECO3_RESET_FILES,$(CLUSTER_NETLIST)))
	@if $(call sim_check,$(CHECKS)/reset/cluster_netlist.f,tct_cluster_reset_tb,$(CHECKS)/reset/cluster_netlist.log,); \
	  then echo "cluster_netlist: $$(grep 'unknown control output' $(CHECKS)/reset/cluster_netlist.log)"; \
	  else grep ERROR $(CHECKS)/reset/cluster_netlist.log | head -4; echo "cluster_netlist: failed"; exit 1; fi

eco3-reset-netlist-selftest: $(CHECKS)/cells/models.f
	$(call need_file,$(CLUSTER_NETLIST))
	$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(CHECKS)/reset
	@python3 tests/cases/eco3_checks/unknown_pin.py $(CLUSTER_NETLIST) $(CHECKS)/reset/case_netlist.v \
	  '$(ECO3_RESET_REGISTER)' D
	@$(call sim_list,$(CHECKS)/reset/case_netlist.f,$(call ECO3_RESET_FILES,$(CHECKS)/reset/case_netlist.v))
	@$(call sim_fails,$(CHECKS)/reset/case_netlist.f,tct_cluster_reset_tb,$(CHECKS)/reset/case_netlist.log,\
	  ,^ERROR.*op_ready x)

# The top's floorplan targets on the changed top's database, opened under the placed stage's name from a folder of
# links, with release 1.2's tile views. The change moves no cell, so they hold as on release 1.2's.
ECO3_TOP_SOURCE = $(ECO3_TARGETS)/top_source

define eco3_target_sources
	$(call need_file,$(ECO3_DB))
	$(call need_file,$(ECO3_TILE_VIEWS)/tct_tile.lef)
	@mkdir -p $(ECO3_TOP_SOURCE)
	@ln -sfn $(abspath $(ECO3_DB)) $(ECO3_TOP_SOURCE)/place.odb
	@ln -sfn $(abspath $(ECO3_TILE_VIEWS)) $(ECO3_TOP_SOURCE)/tile
endef

eco3-check eco3-check-selftest: THREADS = 4

eco3-check:
	$(eco3_target_sources)
	@FLOW_BLOCK=cluster FLOW_BUILD=$(ECO3_TOP_SOURCE) FLOW_THREADS=$(THREADS) \
	  $(call pnr_run,$(ECO3_TARGETS)/top_floorplan.log,flow/check/cluster_targets.tcl) > /dev/null \
	  || { grep '^target .* missed' $(ECO3_TARGETS)/top_floorplan.log; exit 1; }
	@grep -c '^target .* met' $(ECO3_TARGETS)/top_floorplan.log | sed 's/$$/ cluster targets met/'

# the tiles moved, which must miss
eco3-check-selftest:
	$(eco3_target_sources)
	@if FLOW_BLOCK=cluster FLOW_BUILD=$(ECO3_TOP_SOURCE) FLOW_THREADS=$(THREADS) \
	  FLOW_CHECK_CASE=tests/cases/cluster_targets/moved_tiles.tcl \
	  $(call pnr_run,$(ECO3_TARGETS)/top_floorplan_selftest.log,flow/check/cluster_targets.tcl) > /dev/null; then \
	  echo "cluster target check passed moved tiles"; exit 1; fi
	@grep '^target .* missed' $(ECO3_TARGETS)/top_floorplan_selftest.log

# Every placed cell of the changed top within release 1.2's distances of a free spare and of each kind of the kit.
# The list is first held to the netlist, so that no spare the change uses counts as free.
ECO3_DEF = $(ECO3_LAYOUT)/tct_cluster.def
ECO3_REACH = $(ECO3_CHECKS)/reach
ECO3_TOP_LEFS = $(ECO2_PICTURE_LEFS) $(ECO3_TILE_VIEWS)/tct_tile.lef

define eco3_reach_inputs
	$(call need_file,$(ECO3_DEF))
	$(call need_file,$(ECO3_NETLIST))
	$(call need_file,$(ECO3_TAKEN))
	$(call need_file,$(ECO3_TILE_VIEWS)/tct_tile.lef)
	@mkdir -p $(ECO3_REACH)
endef

eco3-reach:
	$(eco3_reach_inputs)
	@python3 flow/eco3/free_spares.py --netlist $(ECO3_NETLIST) --top tct_cluster --taken $(ECO3_TAKEN)
	@python3 flow/eco3/reach.py --taken $(ECO3_TAKEN) $(ECO3_DEF) $(SPARE_DISTANCE) $(SPARE_KIT_DISTANCE) $(ECO3_TOP_LEFS)

# The check at 5 and 10 um, with every XOR2 spare taken besides the change's own, and with a list that names a cell
# which is no spare, each of which must fail.
ECO3_REACH_KIND := XOR2x1_ASAP7_75t_L

# $(call eco3_reach_fails,NAME,LIST,DISTANCES,PATTERN): DISTANCES to a spare and to each kind, which must fail
ECO3_REACH_DISTANCES = $(SPARE_DISTANCE) $(SPARE_KIT_DISTANCE)

define eco3_reach_fails
	@if python3 flow/eco3/reach.py --taken $(2) $(ECO3_DEF) $(3) $(ECO3_TOP_LEFS) > $(ECO3_REACH)/$(1).log 2>&1; then \
	  echo "$(1): the reach check passed"; exit 1; fi
	@grep '$(4)' $(ECO3_REACH)/$(1).log | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): the reach check failed for another reason"; cat $(ECO3_REACH)/$(1).log; exit 1; }
endef

eco3-reach-selftest:
	$(eco3_reach_inputs)
	$(call eco3_reach_fails,at_5_um,$(ECO3_TAKEN),5 10,[1-9][0-9]* of [0-9]* cells beyond)
	@awk '$$1 == "-" && $$2 ~ /^spare_/ && $$3 == "$(ECO3_REACH_KIND)" { print $$2 }' $(ECO3_DEF) \
	  > $(ECO3_REACH)/kind.taken
	@grep -q . $(ECO3_REACH)/kind.taken || { echo "no spare $(ECO3_REACH_KIND) in $(ECO3_DEF)"; exit 1; }
	@sort -u $(ECO3_REACH)/kind.taken $(ECO3_TAKEN) > $(ECO3_REACH)/kind_taken.taken
	$(call eco3_reach_fails,kind_taken,$(ECO3_REACH)/kind_taken.taken,$(ECO3_REACH_DISTANCES),no spare $(ECO3_REACH_KIND))
	@{ cat $(ECO3_TAKEN); echo 'u_mbist.running$$_DFFE_PP_'; } > $(ECO3_REACH)/not_spare.taken
	$(call eco3_reach_fails,not_spare,$(ECO3_REACH)/not_spare.taken,$(ECO3_REACH_DISTANCES),no placed spare)

endif
