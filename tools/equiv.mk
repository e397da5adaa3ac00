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

# release 1.3: the changed top against the synthesis of its own rtl, register by register with scan held off as
# above, and the spare flops that the change left free counted as release 1.2's were. The layout keeps release 1.2's
# register names, so eqcheck pairs release 1.1's three registers with their scan flops, and eleven registers to
# which the new synthesis gave another flop kind by behaviour; both sets are held exactly.
.PHONY: eco3-equiv eco3-equiv-selftest eco3-diff eco3-diff-selftest eco3-diff-synth

ECO3_EQUIV_NETLIST ?= build/cluster_eco3/final/tct_cluster.v
ECO3_EQUIV_REFERENCE ?= build/cluster_eco3/synth/tct_cluster.v
ECO3_SYNTH_RENAMED ?= u_mbist.element_valid$$_DFF_P_=u_mbist.element_valid$$_SDFF_PP0_ \
  u_mbist.issue$$_DFF_P_=u_mbist.issue$$_SDFF_PP0_ \
  $(foreach t,0 1 2 3 4 5 6 7,u_mbist.tile_bist_valid[$(t)]$$_DFF_P_=u_mbist.tile_bist_valid[$(t)]$$_SDFF_PP0_) \
  u_router.busy[2]$$_SDFF_PP0_=u_router.busy[2]$$_DFF_P_
ECO3_EQUIV_RENAMED = $(ECO2_EQUIV_RENAMED) $(foreach pair,$(ECO3_SYNTH_RENAMED),--renamed '$(pair)')

eco3-equiv eco3-equiv-selftest eco3-diff eco3-diff-selftest eco3-diff-synth: THREADS = 4
eco3-equiv eco3-equiv-selftest: export EQUIV_REFERENCE = $(ECO3_EQUIV_REFERENCE)

# $(call eco3_spares,NAME,NETLIST): the free spares checked against the change's list, their flops counted into
# NAME.spares
define eco3_spares
	@test -f $(2) || { echo "no $(2)"; exit 1; }
	@test -f $$EQUIV_REFERENCE || { echo "no $$EQUIV_REFERENCE"; exit 1; }
	@test -f $(ECO3_TAKEN) || { echo "no $(ECO3_TAKEN)"; exit 1; }
	@mkdir -p $(EQUIV)
	@python3 flow/eco3/free_spares.py --netlist $(2) --top tct_cluster --taken $(ECO3_TAKEN) > $(EQUIV)/$(1).spares \
	  || { cat $(EQUIV)/$(1).spares; exit 1; }
	@cat $(EQUIV)/$(1).spares
endef

eco3-equiv: eco3-sources
	$(call eco3_spares,eco3_final,$(ECO3_EQUIV_NETLIST))
	@$(EQUIV_RUN) designs/cluster_eco3.json $(ECO3_EQUIV_NETLIST) $(EQUIV)/eco3_final none $(THREADS) tct_tile
	@python3 tools/equiv_pairs.py $(EQUIV)/eco3_final/report.json $(call eco2_spare_flops,eco3_final) $(ECO3_EQUIV_RENAMED)

# one gate changed, which must end unequal, then the first spare flop renamed out of the spares, which the pairing
# check must refuse; neither edit may touch a spare that the change took
eco3-equiv-selftest: eco3-sources
	$(call eco3_spares,eco3_final,$(ECO3_EQUIV_NETLIST))
	@python3 tests/cases/equiv/swap_gate.py $(ECO3_EQUIV_NETLIST) $(EQUIV)/eco3_final_changed.v \
	  | tee $(EQUIV)/eco3_final_changed.edit
	@if grep -q ' spare_' $(EQUIV)/eco3_final_changed.edit; then echo "eco3_final: the changed gate is a spare"; exit 1; fi
	@status=0; $(EQUIV_RUN) designs/cluster_eco3.json $(EQUIV)/eco3_final_changed.v $(EQUIV)/eco3_final_changed none \
	  $(THREADS) tct_tile || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco3_final: the changed netlist ended with exit $$status, not unequal"; exit 1; fi
	@python3 tools/equiv_pairs.py $(EQUIV)/eco3_final_changed/report.json $(call eco2_spare_flops,eco3_final) --changed
	@python3 tests/cases/eco2_checks/rename_spare.py $(ECO3_EQUIV_NETLIST) $(EQUIV)/eco3_final_renamed.v \
	  | tee $(EQUIV)/eco3_final_renamed.edit
	@spare=$$(sed -n 's/.*: \(spare_[^ ]*\) is now .*/\1/p' $(EQUIV)/eco3_final_renamed.edit); \
	  if [ -z "$$spare" ] || grep -qx "$$spare" $(ECO3_TAKEN); then echo "eco3_final: renamed '$$spare', a taken spare"; \
	  exit 1; fi
	@$(EQUIV_RUN) designs/cluster_eco3.json $(EQUIV)/eco3_final_renamed.v $(EQUIV)/eco3_final_renamed none $(THREADS) \
	  tct_tile
	@if python3 tools/equiv_pairs.py $(EQUIV)/eco3_final_renamed/report.json \
	  $$(($(call eco2_spare_flops,eco3_final) - 1)) $(ECO3_EQUIV_RENAMED) > $(EQUIV)/eco3_final_renamed.pairs; then \
	  echo "eco3_final: the pairing check passed a renamed spare"; exit 1; fi
	@grep -m1 '^fault: unpaired' $(EQUIV)/eco3_final_renamed.pairs \
	  || { echo "eco3_final: the pairing check failed for another reason"; cat $(EQUIV)/eco3_final_renamed.pairs; exit 1; }

# Release 1.2's final netlist against release 1.3's, register by register: the proof must end unequal at exactly the
# compare points of flow/eco3/changed_points.txt, which the rtl change names. eco3-diff-synth runs the same proof
# on the two releases' syntheses, whose only register of the list that synthesis named anew is issue.
ECO3_DIFF_GOLDEN ?= build/cluster_eco2/final/tct_cluster.v
ECO3_DIFF_NETLIST ?= $(ECO3_EQUIV_NETLIST)
ECO3_DIFF_RENAMED ?=
ECO3_CHANGED_POINTS := flow/eco3/changed_points.txt

eco3-diff eco3-diff-selftest: export EQUIV_REFERENCE = $(ECO3_DIFF_GOLDEN)
eco3-diff-synth: export EQUIV_REFERENCE = build/cluster_eco1/synth/tct_cluster.v

# $(call eco3_diff,NAME,NETLIST): the proof, which must end unequal (exit 1)
define eco3_diff
	@test -f $$EQUIV_REFERENCE || { echo "no $$EQUIV_REFERENCE"; exit 1; }
	@test -f $(2) || { echo "no $(2)"; exit 1; }
	@mkdir -p $(EQUIV)
	@status=0; $(EQUIV_RUN) designs/cluster_eco3.json $(2) $(EQUIV)/$(1) none $(THREADS) tct_tile || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$(1): the proof ended with exit $$status, not unequal"; exit 1; fi
endef

eco3-diff: eco3-sources
	$(call eco3_diff,eco3_diff,$(ECO3_DIFF_NETLIST))
	@python3 tools/equiv_points.py $(EQUIV)/eco3_diff/report.json $(ECO3_CHANGED_POINTS) \
	  $(foreach pair,$(ECO3_DIFF_RENAMED),--renamed '$(pair)')

eco3-diff-synth: eco3-sources
	$(call eco3_diff,eco3_diff_synth,build/cluster_eco3/synth/tct_cluster.v)
	@python3 tools/equiv_points.py $(EQUIV)/eco3_diff_synth/report.json $(ECO3_CHANGED_POINTS) \
	  --renamed 'u_mbist.issue$$_SDFF_PP0_=u_mbist.issue$$_DFF_P_'

# the proof's report against the list with its first point left out and with one more point, copies of the report
# edited to a proof without an answer, with points undecided and with a point left out of its list, no report, and
# the proof of release 1.2's netlist against itself, each of which must fail
ECO3_DIFF_CASES = $(EQUIV)/eco3_diff_cases
ECO3_DIFF_REPORT = $(EQUIV)/eco3_diff_selftest/report.json

# $(call eco3_points_fails,NAME,REPORT,LIST,PATTERN)
define eco3_points_fails
	@if python3 tools/equiv_points.py $(2) $(3) $(foreach pair,$(ECO3_DIFF_RENAMED),--renamed '$(pair)') \
	  > $(ECO3_DIFF_CASES)/$(1).log; then echo "$(1): the point check passed"; exit 1; fi
	@grep -m1 '^fault: .*$(4)' $(ECO3_DIFF_CASES)/$(1).log | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): failed for another reason"; cat $(ECO3_DIFF_CASES)/$(1).log; exit 1; }
endef

eco3-diff-selftest: eco3-sources
	$(call eco3_diff,eco3_diff_selftest,$(ECO3_DIFF_NETLIST))
	@mkdir -p $(ECO3_DIFF_CASES)
	@grep -v '^#' $(ECO3_CHANGED_POINTS) | sed 1d > $(ECO3_DIFF_CASES)/missing.txt
	@{ cat $(ECO3_CHANGED_POINTS); echo 'u_mbist.element_valid$$_SDFF_PP0_:data'; } > $(ECO3_DIFF_CASES)/extra.txt
	@python3 tests/cases/eco3_checks/edit_report.py $(ECO3_DIFF_REPORT) $(ECO3_DIFF_CASES)
	@rm -f $(ECO3_DIFF_CASES)/no_report.json
	$(call eco3_points_fails,missing,$(ECO3_DIFF_REPORT),$(ECO3_DIFF_CASES)/missing.txt,differs and is not in)
	$(call eco3_points_fails,extra,$(ECO3_DIFF_REPORT),$(ECO3_DIFF_CASES)/extra.txt,does not differ)
	$(call eco3_points_fails,no_answer,$(ECO3_DIFF_CASES)/no_answer.json,$(ECO3_CHANGED_POINTS),not unequal)
	$(call eco3_points_fails,undecided,$(ECO3_DIFF_CASES)/undecided.json,$(ECO3_CHANGED_POINTS),undecided)
	$(call eco3_points_fails,cut_list,$(ECO3_DIFF_CASES)/cut_list.json,$(ECO3_CHANGED_POINTS),of which the report lists)
	$(call eco3_points_fails,no_report,$(ECO3_DIFF_CASES)/no_report.json,$(ECO3_CHANGED_POINTS),report not read)
	@$(EQUIV_RUN) designs/cluster_eco3.json $(ECO3_DIFF_GOLDEN) $(EQUIV)/eco3_diff_same none $(THREADS) tct_tile \
	  || { echo "same: release 1.2's netlist did not prove equal to itself"; exit 1; }
	$(call eco3_points_fails,same,$(EQUIV)/eco3_diff_same/report.json,$(ECO3_CHANGED_POINTS),not unequal)

# The 1.1 GHz grade: each level's routed netlist with its spare cells against the grade's rtl, as tile-equiv-place
# proves release 1.0's placed tile, the tile's proof guided by the stages of its synthesis. A paired proof against the
# grade's synthesis ended without an answer on the tile: a register that feeds the next flop's scan input has a
# reader that the synthesis lacks, which eqcheck's control rule refuses, and equiv.tcl turns that rule off only for
# more than one clock. Registers are free against the rtl, so the spare flops, which nothing reads, are not compared:
# spare_cells.py first holds every spare tied low with its outputs open, since the grade takes none.
.PHONY: grade-tile-equiv grade-tile-equiv-selftest grade-cluster-equiv grade-cluster-equiv-selftest

GRADE_TILE_EQUIV_NETLIST ?= build/tile_1100mhz/final/tct_tile.v
GRADE_TILE_EQUIV_STAGES ?= build/tile_1100mhz/synth/stages
GRADE_CLUSTER_EQUIV_NETLIST ?= build/cluster_1100mhz/final/tct_cluster.v
GRADE_TILE_DESIGN := designs/tile_1100mhz.json
GRADE_CLUSTER_DESIGN := designs/cluster_1100mhz.json

grade-tile-equiv grade-tile-equiv-selftest grade-cluster-equiv grade-cluster-equiv-selftest: THREADS = 4

# $(call grade_equiv,NAME,NETLIST,DESIGN,TOP,STAGES,BOXES); another target's reference netlist must not stand in for
# the rtl
define grade_equiv
	@test -f $(2) || { echo "no $(2)"; exit 1; }
	@mkdir -p $(EQUIV)
	@python3 flow/check/spare_cells.py --netlist $(2) --top $(4) > $(EQUIV)/$(1).spares \
	  || { cat $(EQUIV)/$(1).spares; exit 1; }
	@cat $(EQUIV)/$(1).spares
	@env -u EQUIV_REFERENCE $(EQUIV_RUN) $(3) $(2) $(EQUIV)/$(1) $(5) $(THREADS) $(6)
endef

# Two output bits with their drivers exchanged, which must end unequal (exit 1). A gate changed in a register's next
# state leaves the free registers without a relation, and the proof ended without an answer (exit 2 after 556 s on
# the grade's tile), which fails the check but shows no difference found.
# $(call grade_equiv_selftest,NAME,NETLIST,DESIGN,STAGES,BOXES,PORT_A,PORT_B)
define grade_equiv_selftest
	@test -f $(2) || { echo "no $(2)"; exit 1; }
	@mkdir -p $(EQUIV)
	@python3 tests/cases/netlist/edit_netlist.py swap_ports $(2) $(EQUIV)/$(1)_swapped.v '$(strip $(6))' \
	  '$(strip $(7))'
	@status=0; env -u EQUIV_REFERENCE $(EQUIV_RUN) $(3) $(EQUIV)/$(1)_swapped.v $(EQUIV)/$(1)_swapped $(4) $(THREADS) \
	  $(5) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$(1): the swapped netlist ended with exit $$status, not unequal"; exit 1; fi
endef

grade-tile-equiv: grade-sources
	$(call grade_equiv,grade_tile_final,$(GRADE_TILE_EQUIV_NETLIST),$(GRADE_TILE_DESIGN),tct_tile,\
	  $(GRADE_TILE_EQUIV_STAGES),)

grade-tile-equiv-selftest: grade-sources
	$(call grade_equiv_selftest,grade_tile_final,$(GRADE_TILE_EQUIV_NETLIST),$(GRADE_TILE_DESIGN),\
	  $(GRADE_TILE_EQUIV_STAGES),,bist_fail[2],bist_fail[5])

grade-cluster-equiv: grade-sources
	$(call grade_equiv,grade_cluster_final,$(GRADE_CLUSTER_EQUIV_NETLIST),$(GRADE_CLUSTER_DESIGN),tct_cluster,none,\
	  tct_tile)

grade-cluster-equiv-selftest: grade-sources
	$(call grade_equiv_selftest,grade_cluster_final,$(GRADE_CLUSTER_EQUIV_NETLIST),$(GRADE_CLUSTER_DESIGN),none,tct_tile,\
	  res_data[0],res_data[1])

.DEFAULT_GOAL := $(equiv_goal)
