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

.DEFAULT_GOAL := $(equiv_goal)
