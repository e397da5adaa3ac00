# poppy runs of the project's checks: scan shift through every chain, four-state reset and the march on the
# routed netlists; each run passes only on poppy's exit 0 and a last line BENCH PASS

CHECKS ?= build/checks
SIM_CHECK_THREADS := 4

# $(call sim_check,LIST,TOP,LOG,PLUSARGS)
sim_check = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_CHECK_THREADS) $(4) > $(3) 2>&1 \
  && [ "$$(grep -v '^- ' $(3) | tail -n 1)" = "BENCH PASS" ]

# $(call sim_fails,LIST,TOP,LOG,PLUSARGS,PATTERN): a bad input must end in BENCH FAIL with PATTERN in the log
sim_fails = if $(call sim_check,$(1),$(2),$(3),$(4)); then echo "$(3): the bad input passed"; exit 1; fi; \
  grep -m 3 '$(5)' $(3) || { echo "$(3): failed without '$(5)'"; tail -5 $(3); exit 1; }

# $(call sim_list,OUT,FILES): a file list with the cell models after the given files
sim_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1) && cat $(CHECKS)/cells/models.f >> $(1)

# inputs, overridable to check a copy of a routed build
TILE_NETLIST ?= $(TILE)/final/tct_tile.v
TILE_CHAINS ?= $(TILE)/scan_chains.txt
CLUSTER_NETLIST ?= build/cluster/final/tct_cluster.v
CLUSTER_CHAINS ?= build/cluster/scan_chains.txt

# rtl, benches and models from the copies of rtl/, tb/ and model/ in SIM_SOURCE_DIR where it is set
SIM_SOURCE_DIR ?=
sim_source = $(if $(SIM_SOURCE_DIR),$(addprefix $(SIM_SOURCE_DIR)/,$(1)),$(1))

MACRO_MODELS := $(call sim_source,tb/tct_fault_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v)
RTL_BENCH_FILES = $(call sim_source,$(filter-out model/% tb/tct_%_tb.sv,$(shell cat $(call sim_source,tb/$(1).f))))

.PHONY: tile-scan tile-scan-selftest cluster-scan cluster-scan-selftest reset-check reset-check-selftest tile-march \
  tile-march-selftest cluster-march cluster-march-selftest

define need_file
	@test -f $(1) || { echo "no $(1)"; exit 1; }
endef

# scan shift through the six chains of the routed tile, lengths from its chain list
TILE_SCAN_FILES = $(call sim_source,tb/tct_scan_shift.sv tb/tct_tile_scan_tb.sv) $(MACRO_MODELS) $(1)

tile-scan: $(CHECKS)/cells/models.f
	$(call need_file,$(TILE_NETLIST))
	$(call need_file,$(TILE_CHAINS))
	@$(call sim_list,$(CHECKS)/scan/tile.f,$(call TILE_SCAN_FILES,$(TILE_NETLIST)))
	@$(call sim_check,$(CHECKS)/scan/tile.f,tct_tile_scan_tb,$(CHECKS)/scan/tile.log,+chain_list=$(TILE_CHAINS)) \
	  || { grep ERROR $(CHECKS)/scan/tile.log | head; exit 1; }
	@grep '^chain' $(CHECKS)/scan/tile.log

# one scan input tied off in a copy of the netlist
tile-scan-selftest: $(CHECKS)/cells/models.f
	$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(CHECKS)/scan
	@python3 tests/cases/netlist/edit_netlist.py cut_scan $(TILE_NETLIST) $(CHECKS)/scan/cut.v
	@$(call sim_list,$(CHECKS)/scan/cut.f,$(call TILE_SCAN_FILES,$(CHECKS)/scan/cut.v))
	@$(call sim_fails,$(CHECKS)/scan/cut.f,tct_tile_scan_tb,$(CHECKS)/scan/cut.log,+chain_list=$(TILE_CHAINS),flops measured)

# the 52 chains of the routed top: chain 6t + c is chain c of tile t, and the top's own chains take 48 to 51
CLUSTER_SCAN_FILES = $(call sim_source,rtl/tct_pkg.sv tb/tct_scan_shift.sv tb/tct_cluster_scan_tb.sv) $(MACRO_MODELS) \
  $(TILE_NETLIST) $(1)

define cluster_chain_list
	$(call need_file,$(TILE_CHAINS))
	$(call need_file,$(CLUSTER_CHAINS))
	@mkdir -p $(CHECKS)/scan
	@{ for tile in 0 1 2 3 4 5 6 7; do \
	    awk -v tile=$$tile '$$1 == "chain" { $$2 = 6 * tile + $$2; print }' $(TILE_CHAINS); \
	  done; \
	  awk '$$1 == "chain" { if ($$2 < 4) $$2 += 48; print }' $(CLUSTER_CHAINS); } > $(CHECKS)/scan/cluster_chains.txt
endef

cluster-scan: $(CHECKS)/cells/models.f
	$(call need_file,$(CLUSTER_NETLIST))
	$(call need_file,$(TILE_NETLIST))
	$(cluster_chain_list)
	@$(call sim_list,$(CHECKS)/scan/cluster.f,$(call CLUSTER_SCAN_FILES,$(CLUSTER_NETLIST)))
	@$(call sim_check,$(CHECKS)/scan/cluster.f,tct_cluster_scan_tb,$(CHECKS)/scan/cluster.log,\
	  +chain_list=$(CHECKS)/scan/cluster_chains.txt) || { grep ERROR $(CHECKS)/scan/cluster.log | head; exit 1; }
	@grep '^chain' $(CHECKS)/scan/cluster.log

# three bad copies of the top: the scan input of one of its flops cut, the scan inputs of the first flops of
# chains 48 and 50 exchanged, and the scan input buses of tiles 2 and 5 exchanged
cluster-scan-selftest: $(CHECKS)/cells/models.f
	$(call need_file,$(CLUSTER_NETLIST))
	$(call need_file,$(TILE_NETLIST))
	$(cluster_chain_list)
	@python3 tests/cases/netlist/edit_netlist.py cut_scan $(CLUSTER_NETLIST) $(CHECKS)/scan/cluster_cut.v 3000
	@$(call sim_list,$(CHECKS)/scan/cluster_cut.f,$(call CLUSTER_SCAN_FILES,$(CHECKS)/scan/cluster_cut.v))
	@$(call sim_fails,$(CHECKS)/scan/cluster_cut.f,tct_cluster_scan_tb,$(CHECKS)/scan/cluster_cut.log,\
	  +chain_list=$(CHECKS)/scan/cluster_chains.txt,flops measured)
	@flops=$$(awk '$$1 == "chain" && ($$2 == 48 || $$2 == 50) { print $$6 }' $(CHECKS)/scan/cluster_chains.txt); \
	  python3 tests/cases/netlist/edit_netlist.py swap_pins $(CLUSTER_NETLIST) $(CHECKS)/scan/cluster_flops.v SI $$flops
	@$(call sim_list,$(CHECKS)/scan/cluster_flops.f,$(call CLUSTER_SCAN_FILES,$(CHECKS)/scan/cluster_flops.v))
	@$(call sim_fails,$(CHECKS)/scan/cluster_flops.f,tct_cluster_scan_tb,$(CHECKS)/scan/cluster_flops.log,\
	  +chain_list=$(CHECKS)/scan/cluster_chains.txt,^ERROR chain \(48\|50\) shift)
	@python3 tests/cases/netlist/edit_netlist.py swap_pins $(CLUSTER_NETLIST) $(CHECKS)/scan/cluster_tiles.v scan_in \
	  'g_tile[2].u_tile' 'g_tile[5].u_tile'
	@$(call sim_list,$(CHECKS)/scan/cluster_tiles.f,$(call CLUSTER_SCAN_FILES,$(CHECKS)/scan/cluster_tiles.v))
	@$(call sim_fails,$(CHECKS)/scan/cluster_tiles.f,tct_cluster_scan_tb,$(CHECKS)/scan/cluster_tiles.log,\
	  +chain_list=$(CHECKS)/scan/cluster_chains.txt,^ERROR chain \(1[2-7]\|3[0-5]\) shift)

# control outputs known once reset has acted: rtl of both levels and the routed tile
reset-check: $(CHECKS)/cells/models.f
	$(call need_file,$(TILE_NETLIST))
	@$(call sim_list,$(CHECKS)/reset/tile_rtl.f,$(call RTL_BENCH_FILES,tile) $(call sim_source,tb/tct_tile_reset_tb.sv))
	@$(call sim_list,$(CHECKS)/reset/cluster_rtl.f,$(call RTL_BENCH_FILES,cluster) $(call sim_source,tb/tct_cluster_reset_tb.sv))
	@$(call sim_list,$(CHECKS)/reset/tile_netlist.f,$(MACRO_MODELS) $(TILE_NETLIST) $(call sim_source,tb/tct_tile_reset_tb.sv))
	@for run in tile_rtl:tct_tile_reset_tb cluster_rtl:tct_cluster_reset_tb tile_netlist:tct_tile_reset_tb; do \
	  name=$${run%%:*}; top=$${run##*:}; \
	  if $(call sim_check,$(CHECKS)/reset/$$name.f,$$top,$(CHECKS)/reset/$$name.log,); then \
	    echo "$$name: $$(grep 'unknown control output' $(CHECKS)/reset/$$name.log)"; \
	  else grep ERROR $(CHECKS)/reset/$$name.log | head -4; echo "$$name: failed"; exit 1; fi; \
	done

# one reset taken out of a copy of the rtl at each level
reset-check-selftest: $(CHECKS)/cells/models.f
	@$(call sim_list,$(CHECKS)/reset/tile_rtl.f,$(call RTL_BENCH_FILES,tile) $(call sim_source,tb/tct_tile_reset_tb.sv))
	@$(call sim_list,$(CHECKS)/reset/cluster_rtl.f,$(call RTL_BENCH_FILES,cluster) $(call sim_source,tb/tct_cluster_reset_tb.sv))
	@rm -rf $(CHECKS)/reset/case_tile $(CHECKS)/reset/case_cluster
	@python3 tests/cases/reset_check/drop_reset.py $(CHECKS)/reset/tile_rtl.f $(CHECKS)/reset/case_tile \
	  $(call sim_source,rtl/tct_controller.sv) count_q
	@$(call sim_fails,$(CHECKS)/reset/case_tile/rtl.f,tct_tile_reset_tb,$(CHECKS)/reset/case_tile.log,,^ERROR)
	@python3 tests/cases/reset_check/drop_reset.py $(CHECKS)/reset/cluster_rtl.f $(CHECKS)/reset/case_cluster \
	  $(call sim_source,rtl/tct_router.sv) op_ready
	@$(call sim_fails,$(CHECKS)/reset/case_cluster/rtl.f,tct_cluster_reset_tb,$(CHECKS)/reset/case_cluster.log,,^ERROR)

# the tile bench's march run on the routed tile, with a stuck cell in one operand and one result bank
TILE_MARCH_FILES = $(call sim_source,rtl/tct_pkg.sv model/tct_model_pkg.sv) $(MACRO_MODELS) $(1) \
  $(call sim_source,tb/tct_tile_tb.sv)

tile-march: $(CHECKS)/cells/models.f
	$(call need_file,$(TILE_NETLIST))
	@$(call sim_list,$(CHECKS)/march/tile.f,$(call TILE_MARCH_FILES,$(TILE_NETLIST)))
	@for seed in 1 2 3; do \
	  $(call sim_check,$(CHECKS)/march/tile.f,tct_tile_tb,$(CHECKS)/march/tile_$$seed.log,+test=bist +seed=$$seed +period_ns=1.0) \
	    || { grep ERROR $(CHECKS)/march/tile_$$seed.log | head; exit 1; }; \
	  grep '^test' $(CHECKS)/march/tile_$$seed.log; \
	done

# the fail outputs of banks 2 and 5 exchanged in a copy of the netlist
tile-march-selftest: $(CHECKS)/cells/models.f
	$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(CHECKS)/march
	@python3 tests/cases/netlist/edit_netlist.py swap_ports $(TILE_NETLIST) $(CHECKS)/march/swapped.v 'bist_fail[2]' 'bist_fail[5]'
	@$(call sim_list,$(CHECKS)/march/swapped.f,$(call TILE_MARCH_FILES,$(CHECKS)/march/swapped.v))
	@$(call sim_fails,$(CHECKS)/march/swapped.f,tct_tile_tb,$(CHECKS)/march/swapped.log,+test=bist +period_ns=1.0,macro [25] fail)

# the cluster bench's march runs on the routed top with the routed tiles; seed 1 sticks both of its cells at 1
# and seed 3 both at 0
CLUSTER_MARCH_FILES = $(call sim_source,rtl/tct_pkg.sv model/tct_model_pkg.sv) $(MACRO_MODELS) $(TILE_NETLIST) $(1) \
  $(call sim_source,tb/tct_cluster_tb.sv)

cluster-march: $(CHECKS)/cells/models.f
	$(call need_file,$(CLUSTER_NETLIST))
	$(call need_file,$(TILE_NETLIST))
	@$(call sim_list,$(CHECKS)/march/cluster.f,$(call CLUSTER_MARCH_FILES,$(CLUSTER_NETLIST)))
	@for run in "+test=mbist" "+test=mbist_fault" "+test=mbist_fault +seed=3"; do \
	  log=$(CHECKS)/march/cluster_$$(echo $$run | tr -d '+ ' | tr '=' '_').log; \
	  $(call sim_check,$(CHECKS)/march/cluster.f,tct_cluster_tb,$$log,$$run +period_ns=1.0) \
	    || { grep ERROR $$log | head; exit 1; }; \
	  grep '^test\|^march over\|^stuck cell' $$log; \
	done

# the fail buses of tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7 exchanged in a copy of the top, so that a stuck cell
# in any tile is reported against the macro of its neighbour
cluster-march-selftest: $(CHECKS)/cells/models.f
	$(call need_file,$(CLUSTER_NETLIST))
	$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(CHECKS)/march
	@python3 tests/cases/netlist/edit_netlist.py swap_pins $(CLUSTER_NETLIST) $(CHECKS)/march/cluster_swapped.v bist_fail \
	  'g_tile[0].u_tile' 'g_tile[1].u_tile' 'g_tile[2].u_tile' 'g_tile[3].u_tile' \
	  'g_tile[4].u_tile' 'g_tile[5].u_tile' 'g_tile[6].u_tile' 'g_tile[7].u_tile'
	@$(call sim_list,$(CHECKS)/march/cluster_swapped.f,$(call CLUSTER_MARCH_FILES,$(CHECKS)/march/cluster_swapped.v))
	@$(call sim_fails,$(CHECKS)/march/cluster_swapped.f,tct_cluster_tb,$(CHECKS)/march/cluster_swapped.log,\
	  +test=mbist_fault +period_ns=1.0,^ERROR.*fault in macro)
