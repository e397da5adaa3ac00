# Release 1.3's bench cases are a patch of their own, eco/bench3.patch, which flow/eco3.mk applies after the
# patches of releases 1.1 and 1.2 to the copies under $(ECO3_SRC).
ifndef eco3_bench
eco3_bench := 1

.PHONY: eco3-function eco3-bench-selftest

# the functional sign-off of the patched sources, as CI runs it
eco3-function: eco3-sources
	signoff run signoff/cluster_eco3.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/cluster_eco3.function

# The new cases run inside the runs mbist and mbist_fault, because the bench may have twelve runs at most. Each must
# fail on a copy of the patched rtl/ with a fault of its own from tests/cases/eco3_bench, with its messages, and the
# run must end BENCH FAIL. The late mode fault gives the controller the synchronized mbist_mode one cycle after the
# router, and the stages fault gives both a third synchronizer stage, which only the op_ready windows see. The last
# two faults patch the bench's own copy instead, to show that its check of mbist_mode's minimum times fails on a
# restart with the pin low for 529 cycles and on a pulse high for 3.
ECO3_SELFTEST = $(ECO3)/bench_selftest
ECO3_CELLS = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
ECO3_BENCH_FAULTS := mbist_raw_mode mbist_late_mode mbist_sync_stages mbist_done_started mbist_done_failing \
  mbist_fall_ignored mbist_version mbist_restart_early mbist_short_high
ECO3_RUNS_mbist_raw_mode := test=mbist
ECO3_MESSAGES_mbist_raw_mode := MBIST reads [0-9a-f]* after a start seen at W + 1, op_ready falling at W + 2;\
  MBIST reads [0-9a-f]* at W, op_ready rising at W after mbist_mode fell
ECO3_RUNS_mbist_late_mode := test=mbist
ECO3_MESSAGES_mbist_late_mode := MBIST reads [0-9a-f]* after a start seen at W + 1, op_ready falling at W + 1;\
  MBIST reads [0-9a-f]* at W, op_ready rising at W - 1 after mbist_mode fell
ECO3_RUNS_mbist_sync_stages := test=mbist
ECO3_MESSAGES_mbist_sync_stages := op_ready falls at E + 3, E the first edge after mbist_mode changed at 0.5;\
  op_ready rises at E + 3, E the first edge after mbist_mode changed at 0.5
ECO3_RUNS_mbist_done_started := test=mbist_fault
ECO3_MESSAGES_mbist_done_started := MBIST reads [0-9a-f]* after a start written before mbist_mode
ECO3_RUNS_mbist_done_failing := test=mbist
ECO3_MESSAGES_mbist_done_failing := MBIST reads [0-9a-f]* after a start with mbist_mode low that follows a passing run
ECO3_RUNS_mbist_fall_ignored := test=mbist_fault
ECO3_MESSAGES_mbist_fall_ignored := MBIST reads [0-9a-f]* after mbist_mode fell in a march element;\
  test after a test cut short ends with MBIST
ECO3_RUNS_mbist_version := test=test_mode
ECO3_MESSAGES_mbist_version := ID.version reads 02, expected 03
ECO3_RUNS_mbist_restart_early := test=mbist_fault
ECO3_MESSAGES_mbist_restart_early := mbist_mode low for 529 cycles after a fall that stops a run, expected at least 530
ECO3_RUNS_mbist_short_high := test=mbist_fault
ECO3_MESSAGES_mbist_short_high := mbist_mode high for 3 cycles, expected at least 4

eco3-bench-selftest: eco3-sources
	@rm -rf $(ECO3_SELFTEST) && mkdir -p $(ECO3_SELFTEST)
	@failed=0; \
	fault_case() { \
	  fault=$$1; runs=$$2; messages=$$3; build=$(ECO3_SELFTEST)/$$fault; \
	  mkdir -p $$build && cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $$build/; \
	  patch -p1 -s -d $$build --no-backup-if-mismatch < tests/cases/eco3_bench/$$fault.patch \
	    || { echo "$$fault: tests/cases/eco3_bench/$$fault.patch does not apply"; exit 1; }; \
	  sed -e "s|^rtl/|$$build/rtl/|" -e 's|^model/|$(ECO3_SRC)/model/|' -e "s|^tb/|$$build/tb/|" tb/cluster.f \
	    > $$build/cluster.f; \
	  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top-module tct_cluster_tb \
	    -f $$build/cluster.f -v $(ECO3_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(ECO3_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(ECO3_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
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
	$(foreach fault,$(ECO3_BENCH_FAULTS),fault_case $(fault) "$(ECO3_RUNS_$(fault))" "$(ECO3_MESSAGES_$(fault))"; ) \
	[ $$failed -eq 0 ] || { echo "release 1.3's memory test cases do not all fail on their faults"; exit 1; }

endif
