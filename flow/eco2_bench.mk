# Release 1.2 keeps release 1.1's function. The bench cases of the memory test that release 1.1 left open are a
# patch of their own, eco/bench2.patch, applied to the copies under $(ECO2)/src after release 1.1's two patches.
ifndef eco2_bench
eco2_bench := 1

ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/rtl.patch eco/bench.patch eco/bench2.patch
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco2-sources eco2-function eco2-bench-selftest

eco2-sources: $(ECO2_SRC)/applied

# the stamp stays in the source folder, so only the copies are removed before the patches go on again
$(ECO2_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.sh tb/models/*.v model/*.sv)) $(ECO2_PATCHES),)

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.stamp
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $@
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# the functional sign-off of the patched sources, as CI runs it
eco2-function: eco2-sources
	signoff run signoff/cluster_eco2.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/cluster_eco2.function

# The new cases run inside the runs mbist and mbist_fault, because the bench may have twelve runs at most. Each must
# fail on a copy of the patched rtl/ with a fault of its own from tests/cases/eco2_bench, with its messages, and the
# run must end BENCH FAIL. The early load fault drops the payload line that is in the port in cycle R, and the
# tile's exponent fault drops exponent lines that reach the tile while mbist_mode is high.
ECO2_SELFTEST := $(ECO2)/bench_selftest
ECO2_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
ECO2_BENCH_FAULTS := mbist_load mbist_load_early mbist_exponents mbist_exponents_tile mbist_header mbist_credits \
  mbist_start
ECO2_RUNS_mbist_load := test=mbist_fault
ECO2_MESSAGES_mbist_load := STATUS reads [0-9a-f]* while the memory test holds a load;\
  ERROR reads [0-9a-f]* after a load cut by the memory test
ECO2_RUNS_mbist_load_early := test=mbist_fault,seed=4
ECO2_MESSAGES_mbist_load_early := STATUS reads [0-9a-f]* after a load cut by the memory test
ECO2_RUNS_mbist_exponents := test=mbist
ECO2_MESSAGES_mbist_exponents := [0-9]* beats wrong after an exponent load across the memory test
ECO2_RUNS_mbist_exponents_tile := test=mbist
ECO2_MESSAGES_mbist_exponents_tile := $(ECO2_MESSAGES_mbist_exponents)
ECO2_RUNS_mbist_header := test=mbist
ECO2_MESSAGES_mbist_header := ERROR reads [0-9a-f]* while the memory test holds a header in a load;\
  op_ready high in cycle F + [0-9]* with a header held in a load
ECO2_RUNS_mbist_credits := test=mbist_fault
ECO2_MESSAGES_mbist_credits := TILE_STATE [0-7] reads [0-9a-f]* after credits returned during the memory test
ECO2_RUNS_mbist_start := test=mbist_fault
ECO2_MESSAGES_mbist_start := MBIST reads [0-9a-f]* after a start written before mbist_mode

eco2-bench-selftest: $(ECO2_SRC)/applied
	@rm -rf $(ECO2_SELFTEST) && mkdir -p $(ECO2_SELFTEST)
	@failed=0; \
	fault_case() { \
	  fault=$$1; runs=$$2; messages=$$3; build=$(ECO2_SELFTEST)/$$fault; \
	  mkdir -p $$build && cp -r $(ECO2_SRC)/rtl $$build/; \
	  patch -p1 -s -d $$build --no-backup-if-mismatch < tests/cases/eco2_bench/$$fault.patch \
	    || { echo "$$fault: tests/cases/eco2_bench/$$fault.patch does not apply"; exit 1; }; \
	  sed -e "s|^rtl/|$$build/rtl/|" -e 's|^model/|$(ECO2_SRC)/model/|' -e 's|^tb/|$(ECO2_SRC)/tb/|' tb/cluster.f \
	    > $$build/cluster.f; \
	  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top-module tct_cluster_tb \
	    -f $$build/cluster.f -v $(ECO2_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(ECO2_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(ECO2_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	    -Mdir $$build -o tct_cluster_tb > $$build/build.log 2>&1 \
	    || { echo "$$fault: the bench does not build"; tail -20 $$build/build.log; exit 1; }; \
	  [ -n "$$runs" ] && [ -n "$$messages" ] || { echo "$$fault: no runs or messages"; exit 1; }; \
	  for run in $$runs; do \
	    log=$$build/$$(echo $$run | tr '=,' '__').log; \
	    timeout 300 $$build/tct_cluster_tb $$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=1.0 \
	      > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH FAIL" ]; then \
	      echo "$$fault $$run: no BENCH FAIL"; failed=1; continue; \
	    fi; \
	    IFS=';'; for message in $$messages; do \
	      message=$${message# }; \
	      count=$$(grep -c "^ERROR [^:]*: $$message" $$log); \
	      if [ "$$count" -gt 0 ]; then \
	        echo "$$fault $$run: $$count x $$(grep -m1 "^ERROR [^:]*: $$message" $$log | sed 's/^ERROR [^:]*: //')"; \
	      else echo "$$fault $$run: no '$$message'"; failed=1; fi; \
	    done; unset IFS; \
	  done; \
	}; \
	$(foreach fault,$(ECO2_BENCH_FAULTS),fault_case $(fault) "$(ECO2_RUNS_$(fault))" "$(ECO2_MESSAGES_$(fault))"; ) \
	[ $$failed -eq 0 ] || { echo "the new memory test cases do not all fail on their faults"; exit 1; }

endif
