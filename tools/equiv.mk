# equivalence of the netlists with the rtl, by eqcheck, with scan held off; run in the real path of build/

# the Makefile's first target stays the default goal
equiv_goal := $(.DEFAULT_GOAL)

EQUIV_RUN = tclsh tools/equiv.tcl
EQUIV := build/equiv

.PHONY: tile-equiv tile-equiv-synth tile-equiv-place tile-equiv-selftest cluster-equiv-synth cluster-equiv-selftest

tile-equiv: tile-equiv-synth tile-equiv-place

# the synthesized tile, guided by the inner stages of its synthesis
tile-equiv-synth: build/tile/synth/tct_tile.v
	$(EQUIV_RUN) designs/tile.json $< $(EQUIV)/tile_synth build/tile/synth/stages $(THREADS)

# the placed tile with its scan chains stitched, the last netlist of the flow
tile-equiv-place: build/tile/place.odb
	$(EQUIV_RUN) designs/tile.json build/tile/place.v $(EQUIV)/tile_place build/tile/synth/stages $(THREADS)

# the synthesized top with the tile as a box; the stages of its synthesis can't guide the proof, because
# they leave the tile undefined
cluster-equiv-synth: build/cluster/synth/tct_cluster.v
	$(EQUIV_RUN) designs/cluster.json $< $(EQUIV)/cluster_synth none $(THREADS) tct_tile

# a netlist with one gate changed must end unequal (exit 1); a pass or no answer fails the test
# $(call equiv_selftest,NAME,NETLIST,DESIGN,STAGES,BOXES)
define equiv_selftest
	@mkdir -p $(EQUIV)
	python3 tests/cases/equiv/swap_gate.py $(2) $(EQUIV)/$(1)_changed.v
	@status=0; $(EQUIV_RUN) $(3) $(EQUIV)/$(1)_changed.v $(EQUIV)/$(1)_changed $(4) $(THREADS) $(5) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$(1): the changed netlist ended with exit $$status, not unequal"; exit 1; fi
endef

tile-equiv-selftest: build/tile/synth/tct_tile.v build/tile/place.odb
	$(call equiv_selftest,tile_synth,build/tile/synth/tct_tile.v,designs/tile.json,build/tile/synth/stages,)
	$(call equiv_selftest,tile_place,build/tile/place.v,designs/tile.json,build/tile/synth/stages,)

cluster-equiv-selftest: build/cluster/synth/tct_cluster.v
	$(call equiv_selftest,cluster_synth,$<,designs/cluster.json,none,tct_tile)

# release 1.1: the changed top's final netlist against the synthesis of the patched rtl, register by register, and
# the same proof on a copy with one gate changed, which must end unequal
.PHONY: eco1-equiv eco1-equiv-selftest

eco1-equiv eco1-equiv-selftest: export EQUIV_REFERENCE = build/cluster_eco1/synth/tct_cluster.v

eco1-equiv: build/cluster_eco1/final/tct_cluster.def
	$(EQUIV_RUN) designs/cluster_eco1.json build/cluster_eco1/final/tct_cluster.v $(EQUIV)/eco1_final none $(THREADS) \
	  tct_tile

eco1-equiv-selftest: build/cluster_eco1/final/tct_cluster.def
	$(call equiv_selftest,eco1_final,build/cluster_eco1/final/tct_cluster.v,designs/cluster_eco1.json,none,tct_tile)

# release 1.2: each level with its spare cells against the level it started from, register by register, with
# scan held off as above. eqcheck passes over a register of either design that has no partner and that nothing
# it compares reads, and counts such registers only in its report. The spare flops are of that kind, but so
# would be a register of the start lost in the change, so equiv_pairs.py holds the count to the spare flops
# that spare_cells.py finds tied low in the netlist, and allows none in the start.
.PHONY: tile-eco2-equiv tile-eco2-equiv-selftest eco2-equiv eco2-equiv-selftest

TILE_ECO2_EQUIV_NETLIST ?= build/tile_eco2/final/tct_tile.v
ECO2_EQUIV_NETLIST ?= build/cluster_eco2/final/tct_cluster.v

tile-eco2-equiv tile-eco2-equiv-selftest eco2-equiv eco2-equiv-selftest: THREADS = 4
tile-eco2-equiv tile-eco2-equiv-selftest: export EQUIV_REFERENCE = build/tile/final/tct_tile.v
eco2-equiv eco2-equiv-selftest: export EQUIV_REFERENCE = build/cluster_eco1/final/tct_cluster.v

# $(call eco2_spares,NAME,NETLIST,TOP): the spare cells checked, their flops counted into NAME.spares
define eco2_spares
	@test -f $(2) || { echo "no $(2)"; exit 1; }
	@test -f $$EQUIV_REFERENCE || { echo "no $$EQUIV_REFERENCE"; exit 1; }
	@mkdir -p $(EQUIV)
	@python3 flow/check/spare_cells.py --netlist $(2) --top $(3) > $(EQUIV)/$(1).spares \
	  || { cat $(EQUIV)/$(1).spares; exit 1; }
	@cat $(EQUIV)/$(1).spares
endef

eco2_spare_flops = $$(sed -n 's/.* spare cells (\([0-9]*\) flops,.*/\1/p' $(EQUIV)/$(1).spares)

# the top's three registers of release 1.1 are paired with their scan flops, which the layout names after them with
# _scan added
ECO2_EQUIV_RENAMED = $(foreach register,$(ECO2_REGISTERS),--renamed '$(register)=$(register)_scan')

# $(call eco2_equiv,NAME,NETLIST,DESIGN,TOP,BOXES,RENAMED)
define eco2_equiv
	$(call eco2_spares,$(1),$(2),$(4))
	@$(EQUIV_RUN) $(3) $(2) $(EQUIV)/$(1) none $(THREADS) $(5)
	@python3 tools/equiv_pairs.py $(EQUIV)/$(1)/report.json $(call eco2_spare_flops,$(1)) $(6)
endef

# one gate changed, which must end unequal (exit 1); then the first spare flop renamed out of the spares, which
# eqcheck passes and the pairing check must not
# $(call eco2_equiv_selftest,NAME,NETLIST,DESIGN,TOP,BOXES,RENAMED)
define eco2_equiv_selftest
	$(call eco2_spares,$(1),$(2),$(4))
	@python3 tests/cases/equiv/swap_gate.py $(2) $(EQUIV)/$(1)_changed.v | tee $(EQUIV)/$(1)_changed.edit
	@if grep -q ' spare_' $(EQUIV)/$(1)_changed.edit; then echo "$(1): the changed gate is a spare"; exit 1; fi
	@status=0; $(EQUIV_RUN) $(3) $(EQUIV)/$(1)_changed.v $(EQUIV)/$(1)_changed none $(THREADS) $(5) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$(1): the changed netlist ended with exit $$status, not unequal"; exit 1; fi
	@python3 tools/equiv_pairs.py $(EQUIV)/$(1)_changed/report.json $(call eco2_spare_flops,$(1)) --changed
	@python3 tests/cases/eco2_checks/rename_spare.py $(2) $(EQUIV)/$(1)_renamed.v
	@$(EQUIV_RUN) $(3) $(EQUIV)/$(1)_renamed.v $(EQUIV)/$(1)_renamed none $(THREADS) $(5)
	@if python3 tools/equiv_pairs.py $(EQUIV)/$(1)_renamed/report.json $$(($(call eco2_spare_flops,$(1)) - 1)) $(6) \
	  > $(EQUIV)/$(1)_renamed.pairs; then echo "$(1): the pairing check passed a renamed spare"; exit 1; fi
	@grep -m1 '^fault: unpaired' $(EQUIV)/$(1)_renamed.pairs \
	  || { echo "$(1): the pairing check failed for another reason"; cat $(EQUIV)/$(1)_renamed.pairs; exit 1; }
endef

tile-eco2-equiv:
	$(call eco2_equiv,tile_eco2_final,$(TILE_ECO2_EQUIV_NETLIST),designs/tile.json,tct_tile,)

tile-eco2-equiv-selftest:
	$(call eco2_equiv_selftest,tile_eco2_final,$(TILE_ECO2_EQUIV_NETLIST),designs/tile.json,tct_tile,)

eco2-equiv: eco2-sources
	$(call eco2_equiv,eco2_final,$(ECO2_EQUIV_NETLIST),designs/cluster_eco2.json,tct_cluster,tct_tile,$(ECO2_EQUIV_RENAMED))

eco2-equiv-selftest: eco2-sources
	$(call eco2_equiv_selftest,eco2_final,$(ECO2_EQUIV_NETLIST),designs/cluster_eco2.json,tct_cluster,tct_tile,\
	  $(ECO2_EQUIV_RENAMED))

.DEFAULT_GOAL := $(equiv_goal)
