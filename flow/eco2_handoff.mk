# Release 1.2's hand-off: both levels with their spare cells, from the layouts of flow/eco2.mk. Its files are set
# here, before the defaults of flow/handoff.mk (release 1.1's), and release 1.1 is handed off by handoff-1.1 into a
# folder of its own, on the command line of a second make.
ifndef eco2_handoff
eco2_handoff := 1

HANDOFF ?= build/handoff
HANDOFF_TILE ?= $(HANDOFF)/tile
HANDOFF_CLUSTER ?= $(HANDOFF)/cluster

# final files of both levels; the top keeps release 1.0's floorplan and takes the new tile's views
HANDOFF_TILE_DB ?= $(TILE_ECO2)/eco2.odb
HANDOFF_TILE_LAYOUT ?= $(TILE_ECO2)/final
HANDOFF_CLUSTER_DB ?= $(ECO2)/eco2.odb
HANDOFF_CLUSTER_LAYOUT ?= $(ECO2)/final
HANDOFF_CLUSTER_FIGURES ?= $(CLUSTER)/floorplan.figures
HANDOFF_CLUSTER_TILE_VIEWS ?= $(TILE_ECO2_VIEWS)
HANDOFF_SIGNOFF_TILE ?= $(SIGNOFF_OUT)/tile_eco2
HANDOFF_SIGNOFF_CLUSTER ?= $(SIGNOFF_OUT)/cluster_eco2
HANDOFF_TILE_EXTRA_FILES ?= tct_tile.spares.txt
HANDOFF_CLUSTER_EXTRA_FILES ?= tct_cluster.spares.txt

# The tile's sessions open the routed tile as route.odb, the name that gives its views extracted wires, so a
# folder of links to the changed tile's files stands in for the tile's build folder.
HANDOFF_TILE_SOURCE := $(HANDOFF)/tile_source
HANDOFF_TILE_BUILD ?= $(HANDOFF_TILE_SOURCE)

ifeq ($(HANDOFF_TILE_READ_ONLY)$(filter-out $(HANDOFF_TILE_SOURCE),$(HANDOFF_TILE_BUILD)),)
$(HANDOFF)/stamps/tile.stamp: $(HANDOFF_TILE_SOURCE)/route.odb

$(HANDOFF_TILE_SOURCE)/route.odb: FORCE
	@mkdir -p $(HANDOFF_TILE_SOURCE)
	@ln -sfn $(abspath $(HANDOFF_TILE_DB)) $@
	@ln -sfn $(abspath $(HANDOFF_TILE_LAYOUT)) $(HANDOFF_TILE_SOURCE)/final
endif

# The chain tracer takes every scan flop for a chain member, so the chains are traced in copies of the final
# netlists without the spare flops, which spare_cells.py first finds tied low with their outputs open.
HANDOFF_TRACED := $(HANDOFF)/traced
HANDOFF_TILE_TRACED ?= $(HANDOFF_TRACED)/tct_tile.v
HANDOFF_CLUSTER_TRACED ?= $(HANDOFF_TRACED)/tct_cluster.v

ifeq ($(HANDOFF_TILE_READ_ONLY)$(filter-out $(HANDOFF_TRACED)/tct_tile.v,$(HANDOFF_TILE_TRACED)),)
$(HANDOFF_TILE)/tct_tile.scan_chains.txt: $(HANDOFF_TRACED)/tct_tile.v

$(HANDOFF_TRACED)/tct_tile.v: $(HANDOFF)/stamps/tile.stamp flow/check/spare_cells.py
	@mkdir -p $(HANDOFF_TRACED) && rm -f $@
	@python3 flow/check/spare_cells.py --netlist $(HANDOFF_TILE_LAYOUT)/tct_tile.v --top tct_tile --without-flops $@ \
	  | sed 's/^/tile: /' && [ -s $@ ] || { rm -f $@; exit 1; }
endif

ifeq ($(filter-out $(HANDOFF_TRACED)/tct_cluster.v,$(HANDOFF_CLUSTER_TRACED)),)
$(HANDOFF_CLUSTER)/tct_cluster.scan_chains.txt: $(HANDOFF_TRACED)/tct_cluster.v

$(HANDOFF_TRACED)/tct_cluster.v: $(HANDOFF)/stamps/cluster.stamp flow/check/spare_cells.py
	@mkdir -p $(HANDOFF_TRACED) && rm -f $@
	@python3 flow/check/spare_cells.py --netlist $(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.v --top tct_cluster \
	  --without-flops $@ | sed 's/^/cluster: /' && [ -s $@ ] || { rm -f $@; exit 1; }
endif

# The tile's abstract must be release 1.0's byte for byte, since the die and the top of every release are built
# on it. The one written from the changed tile holds the release's pins in another order (a database read from
# DEF gives them so), so it is compared with the release's pin by pin and then replaced by the release's file. The
# abstract that the top's sessions read must be that file too. This runs as the tile's views are written, and a
# fault removes them, so that the next hand-off writes and checks them again.
HANDOFF_RELEASED_ABSTRACT ?= $(TILE_VIEWS)/tct_tile.lef
HANDOFF_SAME_ABSTRACTS ?= $(HANDOFF_CLUSTER_TILE_VIEWS)/tct_tile.lef

# $(call handoff_abstract,WRITTEN,RELEASED,OTHERS)
handoff_abstract = for lef in $(2) $(3); do [ -s $$lef ] || { echo "fault: $$lef is missing or empty"; exit 1; }; done; \
  python3 flow/eco2/same_abstract.py $(1) $(2) || exit 1; \
  cmp -s $(1) $(2) || cp $(2) $(1); \
  for lef in $(3); do \
    cmp -s $(1) $$lef || { echo "fault: $$lef differs from $(2) byte for byte"; exit 1; }; \
  done

HANDOFF_TILE_VIEWS_AFTER = @($(call handoff_abstract,$(HANDOFF_TILE)/tct_tile.lef,$(HANDOFF_RELEASED_ABSTRACT),$(HANDOFF_SAME_ABSTRACTS))) \
  && echo "tile: abstract as $(HANDOFF_RELEASED_ABSTRACT) byte for byte, and so is $(HANDOFF_SAME_ABSTRACTS)" \
  || { rm -f $(HANDOFF_TILE_VIEWS); exit 1; }

.PHONY: handoff-1.1 handoff-eco2-selftest

# spare cells of each level, listed from its final DEF
HANDOFF_CELL_LEFS = $(foreach vt,R L,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call handoff_spares,DEF,TOP,LIST)
handoff_spares = python3 flow/handoff/spares.py --def $(1) --top $(2) $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --out $(3)

ifeq ($(HANDOFF_TILE_READ_ONLY),)
$(HANDOFF_TILE)/tct_tile.spares.txt: $(HANDOFF)/stamps/tile.stamp flow/handoff/spares.py
	@mkdir -p $(HANDOFF_TILE)
	@$(call handoff_spares,$(HANDOFF_TILE_LAYOUT)/tct_tile.def,tct_tile,$@) || { rm -f $@; exit 1; }
endif

$(HANDOFF_CLUSTER)/tct_cluster.spares.txt: $(HANDOFF)/stamps/cluster.stamp flow/handoff/spares.py
	@mkdir -p $(HANDOFF_CLUSTER)
	@$(call handoff_spares,$(HANDOFF_CLUSTER_LAYOUT)/tct_cluster.def,tct_cluster,$@) || { rm -f $@; exit 1; }

# release 1.1: release 1.0's tile and the changed top of flow/eco1.mk, without spare cells
HANDOFF_RELEASE_1_1 ?= build/handoff_1.1
HANDOFF_RELEASE_1_0_TILE ?= $(HANDOFF_RELEASE_1_1)/tile
handoff_release_1_1 = HANDOFF=$(HANDOFF_RELEASE_1_1) HANDOFF_TILE_DB=$(TILE)/route.odb HANDOFF_TILE_LAYOUT=$(TILE)/final \
  HANDOFF_TILE_BUILD=$(TILE) HANDOFF_CLUSTER_DB=$(ECO1_DB) HANDOFF_CLUSTER_LAYOUT=$(ECO1_LAYOUT) \
  HANDOFF_CLUSTER_FIGURES=$(ECO1_FIGURES) HANDOFF_CLUSTER_TILE_VIEWS=$(TILE_VIEWS) \
  HANDOFF_SIGNOFF_TILE=$(SIGNOFF_OUT)/tile HANDOFF_SIGNOFF_CLUSTER=$(ECO1_SIGNOFF) \
  HANDOFF_TILE_TRACED=$(TILE)/final/tct_tile.v HANDOFF_CLUSTER_TRACED=$(ECO1_LAYOUT)/tct_cluster.v \
  HANDOFF_TILE_EXTRA_FILES= HANDOFF_CLUSTER_EXTRA_FILES=

handoff-1.1:
	@$(MAKE) --no-print-directory handoff $(handoff_release_1_1)

# The hand-off's own checks of release 1.2 on bad inputs: the spare lister on its cases, of which the good one must
# give the committed list, and a layout without spares and one with a fault in each spare or tie must be refused,
# each fault named; then the abstract's check on an abstract of the tile with one pin shape moved and on one with its
# first two pins swapped, which only the byte comparison can tell from the release's
SPARE_CASES := tests/cases/spares
HANDOFF_ECO2_SELFTEST ?= build/selftest/handoff_eco2
SPARE_FAULTS := spare_0_0: input A is on net a;spare_0_1: output Y drives net n2;\
  spare_0_2 is not placed;spare_a_3 is not named;master fakeram_256x64 is not a cell;\
  spare_1_1: input B is open;tie spare_tie_1_0 (TIEHIx1_ASAP7_75t_L) is not a TIELO cell

handoff-selftest: handoff-eco2-selftest

handoff-eco2-selftest:
	@rm -rf $(HANDOFF_ECO2_SELFTEST) && mkdir -p $(HANDOFF_ECO2_SELFTEST)
	@$(call handoff_spares,$(SPARE_CASES)/good.def,spare_case,$(HANDOFF_ECO2_SELFTEST)/good.txt) > /dev/null
	@diff -u $(SPARE_CASES)/good.txt $(HANDOFF_ECO2_SELFTEST)/good.txt
	@echo "good spares: the list as committed"
	@if $(call handoff_spares,$(SPARE_CASES)/none.def,spare_case,$(HANDOFF_ECO2_SELFTEST)/none.txt) \
	  2> $(HANDOFF_ECO2_SELFTEST)/none.log; then echo "no spares: the lister found no fault"; exit 1; fi
	@[ ! -e $(HANDOFF_ECO2_SELFTEST)/none.txt ] || { echo "no spares: a list was written"; exit 1; }
	@grep -m1 '^fault: .* has no spare cells' $(HANDOFF_ECO2_SELFTEST)/none.log | sed 's/^/no spares: /' | grep . \
	  || { echo "no spares: the lister stopped for another reason"; head -3 $(HANDOFF_ECO2_SELFTEST)/none.log; exit 1; }
	@if $(call handoff_spares,$(SPARE_CASES)/faults.def,spare_case,$(HANDOFF_ECO2_SELFTEST)/faults.txt) \
	  2> $(HANDOFF_ECO2_SELFTEST)/faults.log; then echo "faulty spares: the lister found no fault"; exit 1; fi
	@faults="$(SPARE_FAULTS)"; IFS=';'; for fault in $$faults; do \
	  fault="$${fault# }"; \
	  grep -m1 -F "$$fault" $(HANDOFF_ECO2_SELFTEST)/faults.log | sed 's/^/faulty spares: /' | grep . \
	    || { echo "faulty spares: no fault '$$fault'"; exit 1; }; \
	done
	@awk '!done && /RECT/ { $$NF = "0.001 ;"; done = 1 } { print }' $(HANDOFF_RELEASED_ABSTRACT) \
	  > $(HANDOFF_ECO2_SELFTEST)/moved_pin.lef
	@if ($(call handoff_abstract,$(HANDOFF_ECO2_SELFTEST)/moved_pin.lef,$(HANDOFF_RELEASED_ABSTRACT),)) \
	  > $(HANDOFF_ECO2_SELFTEST)/moved_pin.log 2>&1; then echo "moved pin: the abstract was taken"; exit 1; fi
	@grep -m1 '^fault: ' $(HANDOFF_ECO2_SELFTEST)/moved_pin.log | sed 's/^/moved pin: /' | grep . \
	  || { echo "moved pin: the check stopped for another reason"; tail -3 $(HANDOFF_ECO2_SELFTEST)/moved_pin.log; exit 1; }
	@cp $(HANDOFF_RELEASED_ABSTRACT) $(HANDOFF_ECO2_SELFTEST)/tct_tile.lef
	@awk 'state == 0 && /^  PIN / { state = 1 } state == 1 { held = held $$0 "\n"; if (/^  END /) state = 2; next } \
	  { print } state == 2 && /^  END / { printf "%s", held; state = 3 }' $(HANDOFF_RELEASED_ABSTRACT) \
	  > $(HANDOFF_ECO2_SELFTEST)/swapped_pins.lef
	@if ($(call handoff_abstract,$(HANDOFF_ECO2_SELFTEST)/tct_tile.lef,$(HANDOFF_RELEASED_ABSTRACT),$(HANDOFF_ECO2_SELFTEST)/swapped_pins.lef)) \
	  > $(HANDOFF_ECO2_SELFTEST)/swapped_pins.log 2>&1; then echo "swapped pins: the abstract was taken"; exit 1; fi
	@grep -m1 '^fault: .*swapped_pins.lef differs from .* byte for byte' $(HANDOFF_ECO2_SELFTEST)/swapped_pins.log \
	  | sed 's/^/swapped pins: /' | grep . \
	  || { echo "swapped pins: the check stopped for another reason"; tail -3 $(HANDOFF_ECO2_SELFTEST)/swapped_pins.log; exit 1; }

endif
