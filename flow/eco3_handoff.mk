# Release 1.3's hand-off: release 1.2's tile and the changed top of flow/eco3.mk, whose wires take some of release
# 1.2's spares. Its files are set here, before release 1.2's (flow/eco2_handoff.mk), and release 1.2 is handed off by
# handoff-1.2 into a folder of its own.
ifndef eco3_handoff
eco3_handoff := 1

HANDOFF ?= build/handoff
HANDOFF_TILE ?= $(HANDOFF)/tile
HANDOFF_CLUSTER ?= $(HANDOFF)/cluster

# the changed top's final files, the spares it takes and the nets it routes
HANDOFF_ECO3_DB ?= build/cluster_eco3/eco3.odb
HANDOFF_ECO3_LAYOUT ?= build/cluster_eco3/final
HANDOFF_ECO3_SIGNOFF ?= $(SIGNOFF_OUT)/cluster_eco3
HANDOFF_ECO3_TAKEN ?= build/cluster_eco3/eco3.taken
HANDOFF_ECO3_ROUTED ?= build/cluster_eco3/eco3.routed_nets_final

# release 1.2's hand-off, whose tile views are release 1.3's
HANDOFF_RELEASE_1_2 ?= build/handoff_1.2
HANDOFF_RELEASE_1_2_TILE ?= $(HANDOFF_RELEASE_1_2)/tile

# The hand-off of an earlier release runs in a second make with HANDOFF_RELEASE set on its command line or in its
# environment, and then nothing below the switch applies to it.
HANDOFF_RELEASE ?= 1.3

.PHONY: handoff-1.2 handoff-eco3-tile handoff-eco3-spares handoff-eco3-selftest eco3-picture

handoff_release_1_2 = HANDOFF=$(HANDOFF_RELEASE_1_2) HANDOFF_RELEASE=1.2

handoff-1.2:
	@$(MAKE) --no-print-directory handoff $(handoff_release_1_2)

# release 1.2's tile views alone, which release 1.3 hands off as they are; the release run needs no sign-off run of
# release 1.2's top for them
.PHONY: handoff-1.2-tile
handoff-1.2-tile:
	@$(MAKE) --no-print-directory $(addprefix $(HANDOFF_RELEASE_1_2_TILE)/,$(HANDOFF_TILE_FILES)) $(handoff_release_1_2)

handoff-1.1: export HANDOFF_RELEASE = 1.1
handoff-1.0: export HANDOFF_RELEASE = 1.0

ifeq ($(HANDOFF_RELEASE),1.3)

# the top's files; the figures, the tile's views that its sessions read and the views added by release 1.2 stay
# release 1.2's
HANDOFF_CLUSTER_DB ?= $(HANDOFF_ECO3_DB)
HANDOFF_CLUSTER_LAYOUT ?= $(HANDOFF_ECO3_LAYOUT)
HANDOFF_SIGNOFF_CLUSTER ?= $(HANDOFF_ECO3_SIGNOFF)

# The tile's views are not written again, since their parasitics carry the date of writing: they are copied from
# release 1.2's hand-off, each when it is newer there, and every one must then be that file byte for byte.
HANDOFF_TILE_READ_ONLY ?= 1

$(HANDOFF_TILE)/tct_tile%: $(HANDOFF_RELEASE_1_2_TILE)/tct_tile%
	@mkdir -p $(HANDOFF_TILE)
	@cp $< $@ && echo "tile: $(notdir $@) copied from $(HANDOFF_RELEASE_1_2_TILE)"

# release 1.2's files are never made here, and never removed as a step of the copy
.PRECIOUS: $(HANDOFF_RELEASE_1_2_TILE)/tct_tile%

$(HANDOFF_RELEASE_1_2_TILE)/tct_tile%:
	@echo "fault: $@ is missing; release 1.2's hand-off (make handoff-1.2) writes it"; exit 1

# $(call handoff_same_tile,DIR,RELEASED)
handoff_same_tile = status=0; \
  for file in $(HANDOFF_TILE_FILES); do \
    cmp -s $(1)/$$file $(2)/$$file || { echo "fault: $(1)/$$file differs from $(2)/$$file"; status=1; }; \
  done; \
  [ $$status -eq 0 ]

handoff-views: handoff-eco3-tile handoff-eco3-spares

handoff-eco3-tile:
	@$(MAKE) --no-print-directory -s $(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_FILES))
	@$(call handoff_same_tile,$(HANDOFF_TILE),$(HANDOFF_RELEASE_1_2_TILE))
	@echo "tile: $(words $(HANDOFF_TILE_FILES)) views as $(HANDOFF_RELEASE_1_2_TILE) byte for byte"
	@for lef in $(HANDOFF_RELEASED_ABSTRACT) $(HANDOFF_SAME_ABSTRACTS); do \
	  cmp -s $$lef $(HANDOFF_TILE)/tct_tile.lef || { echo "fault: $$lef differs from $(HANDOFF_TILE)/tct_tile.lef"; exit 1; }; \
	done
	@echo "tile: abstract as $(HANDOFF_RELEASED_ABSTRACT) byte for byte, and so is $(HANDOFF_SAME_ABSTRACTS)"
	@python3 flow/handoff/manifest.py --dir $(HANDOFF_TILE) --expect $(HANDOFF_TILE_FILES) --database $(HANDOFF_TILE_DB) \
	  --layout $(HANDOFF_TILE_LAYOUT)/tct_tile.def --gds $(HANDOFF_TILE)/tct_tile.gds --signoff $(HANDOFF_SIGNOFF_TILE)

# The top's spare list marks the spares that the change took. The lister of release 1.2 refuses them, since their
# pins are on the logic, so the recipe of flow/eco2_handoff.mk is given another lister for this one file.
# $(call handoff_taken,DEF,TOP,TAKEN,ACTION)
handoff_taken = python3 flow/eco3/spares_taken.py --def $(1) --top $(2) $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
  --taken $(3) $(4)

$(HANDOFF)/stamps/taken.stamp: FORCE
	$(call handoff_need,$(HANDOFF_ECO3_TAKEN))
	$(call content_stamp,$(HANDOFF_ECO3_TAKEN) flow/eco3/spares_taken.py,)

$(HANDOFF_CLUSTER)/tct_cluster.spares.txt: $(HANDOFF)/stamps/taken.stamp
$(HANDOFF_CLUSTER)/tct_cluster.spares.txt: handoff_spares = $(call handoff_taken,$(1),$(2),$(HANDOFF_ECO3_TAKEN),--out $(3))

handoff-eco3-spares: $(HANDOFF_CLUSTER)/tct_cluster.spares.txt
	@$(call handoff_taken,$(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.def,tct_cluster,$(HANDOFF_ECO3_TAKEN),--check $<)

# the chains are traced without the free spare flops; a taken spare stays in the netlist
HANDOFF_CLUSTER_TRACED ?= $(HANDOFF)/traced_eco3/tct_cluster.v

$(HANDOFF_CLUSTER)/tct_cluster.scan_chains.txt: $(HANDOFF_CLUSTER_TRACED)

$(HANDOFF_CLUSTER_TRACED): $(HANDOFF)/stamps/cluster.stamp $(HANDOFF)/stamps/taken.stamp flow/check/spare_cells.py \
  flow/eco3/traced_netlist.py
	@mkdir -p $(dir $@) && rm -f $@
	@python3 flow/eco3/traced_netlist.py --netlist $(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.v --top tct_cluster \
	  --taken $(HANDOFF_ECO3_TAKEN) --out $@ | sed 's/^/cluster: /' && [ -s $@ ] || { rm -f $@; exit 1; }

# The lister and the tracer on their cases: the good layout must give the committed list and the good netlist lose
# its free spare flop alone; a taken list without one taken spare, one with a free spare and an unknown name, and a
# layout with a taken spare's input open and another's output open must be refused, each fault named. Then the
# list's check on the top's list with its first taken spare listed as free, and the tile's comparison on a copy of
# the tile's views with one coordinate changed in its spare list.
HANDOFF_ECO3_CASES := tests/cases/eco3_handoff
HANDOFF_ECO3_SELFTEST ?= build/selftest/handoff_eco3
HANDOFF_ECO3_FAULTS := missing:layout:spare spare_0_2: output Y drives net eco_next;\
  wrong:layout:spare_2_5 is listed as taken but is no spare cell;\
  wrong:layout:spare spare_0_0 is listed as taken, but no output of it drives a load;\
  taken:faults:spare spare_0_1 is listed as taken, but its input A is open;\
  taken:faults:spare spare_0_2 is listed as taken, but no output of it drives a load

handoff-selftest: handoff-eco3-selftest

handoff-eco3-selftest: $(HANDOFF_CLUSTER)/tct_cluster.spares.txt
	@rm -rf $(HANDOFF_ECO3_SELFTEST) && mkdir -p $(HANDOFF_ECO3_SELFTEST)
	@$(call handoff_taken,$(HANDOFF_ECO3_CASES)/layout.def,spare_case,$(HANDOFF_ECO3_CASES)/taken.txt,--out $(HANDOFF_ECO3_SELFTEST)/good.txt) > /dev/null
	@diff -u $(HANDOFF_ECO3_CASES)/layout.spares.txt $(HANDOFF_ECO3_SELFTEST)/good.txt
	@echo "good spares: the list as committed"
	@faults="$(HANDOFF_ECO3_FAULTS)"; IFS=';'; for case in $$faults; do \
	  case="$${case# }"; taken=$${case%%:*}; rest=$${case#*:}; layout=$${rest%%:*}; fault=$${rest#*:}; \
	  log=$(HANDOFF_ECO3_SELFTEST)/$$taken.$$layout.log; \
	  if $(call handoff_taken,$(HANDOFF_ECO3_CASES)/$$layout.def,spare_case,$(HANDOFF_ECO3_CASES)/$$taken.txt,--out $(HANDOFF_ECO3_SELFTEST)/$$taken.$$layout.txt) \
	    2> $$log; then echo "taken list $$taken.txt on $$layout.def: the lister found no fault"; exit 1; fi; \
	  [ ! -e $(HANDOFF_ECO3_SELFTEST)/$$taken.$$layout.txt ] || { echo "taken list $$taken.txt on $$layout.def: a list was written"; exit 1; }; \
	  grep -m1 -F "$$fault" $$log | sed "s/^/taken list $$taken.txt on $$layout.def: /" | grep . \
	    || { echo "taken list $$taken.txt on $$layout.def: no fault '$$fault'"; head -3 $$log; exit 1; }; \
	done
	@python3 flow/eco3/traced_netlist.py --netlist $(HANDOFF_ECO3_CASES)/layout.v --top spare_case \
	  --taken $(HANDOFF_ECO3_CASES)/taken.txt --out $(HANDOFF_ECO3_SELFTEST)/traced.v > /dev/null
	@! grep -q 'spare_0_10 ' $(HANDOFF_ECO3_SELFTEST)/traced.v && grep -q 'spare_0_1 ' $(HANDOFF_ECO3_SELFTEST)/traced.v \
	  && grep -q 'spare_0_2 ' $(HANDOFF_ECO3_SELFTEST)/traced.v \
	  || { echo "traced netlist: not the free spare flop alone left out"; exit 1; }
	@echo "traced netlist: the free spare flop left out, the taken spares kept"
	@if python3 flow/eco3/traced_netlist.py --netlist $(HANDOFF_ECO3_CASES)/layout.v --top spare_case \
	  --taken $(HANDOFF_ECO3_CASES)/missing.txt --out $(HANDOFF_ECO3_SELFTEST)/missing.v > $(HANDOFF_ECO3_SELFTEST)/missing.v.log; then \
	  echo "traced netlist, missing taken spare: the tracer's copy found no fault"; exit 1; fi
	@grep -m1 -F 'spare spare_0_2 (OA22x2_ASAP7_75t_L) output Y drives u_logic.gate/B' $(HANDOFF_ECO3_SELFTEST)/missing.v.log \
	  | sed 's/^/traced netlist, missing taken spare: /' | grep . \
	  || { echo "traced netlist, missing taken spare: stopped for another reason"; head -3 $(HANDOFF_ECO3_SELFTEST)/missing.v.log; exit 1; }
	@awk 'NR > 2 && !done && $$9 == "taken" { name = $$1; $$9 = "free"; $$10 = $$11 = "-"; done = 1 } { print } \
	  END { if (!done) exit 1; print name > "$(HANDOFF_ECO3_SELFTEST)/flipped.name" }' $< > $(HANDOFF_ECO3_SELFTEST)/flipped.txt \
	  || { echo "taken listed as free: $< lists no taken spare"; exit 1; }
	@if $(call handoff_taken,$(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.def,tct_cluster,$(HANDOFF_ECO3_TAKEN),--check $(HANDOFF_ECO3_SELFTEST)/flipped.txt) \
	  2> $(HANDOFF_ECO3_SELFTEST)/flipped.log; then echo "taken listed as free: the check found no fault"; exit 1; fi
	@grep -m1 "^fault: $$(cat $(HANDOFF_ECO3_SELFTEST)/flipped.name) is listed as free, but the change took it" \
	  $(HANDOFF_ECO3_SELFTEST)/flipped.log | sed 's/^/taken listed as free: /' | grep . \
	  || { echo "taken listed as free: the check stopped for another reason"; head -3 $(HANDOFF_ECO3_SELFTEST)/flipped.log; exit 1; }
	@$(MAKE) --no-print-directory -s $(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_FILES))
	@mkdir -p $(HANDOFF_ECO3_SELFTEST)/tile
	@for file in $(HANDOFF_TILE_FILES); do ln -s $(abspath $(HANDOFF_TILE))/$$file $(HANDOFF_ECO3_SELFTEST)/tile/$$file; done
	@rm $(HANDOFF_ECO3_SELFTEST)/tile/tct_tile.spares.txt
	@sed '3s/ [0-9]*\.\([0-9]*\) / 0.\1 /' $(HANDOFF_TILE)/tct_tile.spares.txt > $(HANDOFF_ECO3_SELFTEST)/tile/tct_tile.spares.txt
	@if ($(call handoff_same_tile,$(HANDOFF_ECO3_SELFTEST)/tile,$(HANDOFF_RELEASE_1_2_TILE))) > $(HANDOFF_ECO3_SELFTEST)/tile.log; then \
	  echo "changed tile: the comparison found no difference"; exit 1; fi
	@grep -m1 '^fault: .*/tile/tct_tile.spares.txt differs from ' $(HANDOFF_ECO3_SELFTEST)/tile.log | sed 's/^/changed tile: /' | grep . \
	  || { echo "changed tile: the comparison stopped for another reason"; head -3 $(HANDOFF_ECO3_SELFTEST)/tile.log; exit 1; }
	@[ $$(grep -c '^fault' $(HANDOFF_ECO3_SELFTEST)/tile.log) -eq 1 ] \
	  || { echo "changed tile: more than the changed file was found to differ"; head -5 $(HANDOFF_ECO3_SELFTEST)/tile.log; exit 1; }

endif

# a picture of the change on the changed top, committed under doc/images
ECO3_PICTURE ?= doc/images/cluster_eco3_change.png
ECO3_PICTURE_MARGIN ?= 15
ECO3_PICTURE_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TILE_ECO2_VIEWS)/tct_tile.lef

eco3-picture: flow/eco3/picture.py
	$(call handoff_need,$(HANDOFF_ECO3_LAYOUT)/tct_cluster.def $(HANDOFF_ECO3_TAKEN) $(HANDOFF_ECO3_ROUTED) $(ECO3_PICTURE_LEFS))
	$(PYTHON_EXE) flow/eco3/picture.py $(HANDOFF_ECO3_LAYOUT)/tct_cluster.def $(HANDOFF_ECO3_TAKEN) $(HANDOFF_ECO3_ROUTED) \
	  $(ECO3_PICTURE_LEFS) -- $(ECO3_PICTURE_MARGIN) $(ECO3_PICTURE)

endif
