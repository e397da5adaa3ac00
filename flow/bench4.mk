# The bench cases for the reset gates of eco/rtl4.patch are a patch of their own, eco/bench4.patch, which
# flow/grade.mk applies after it to the copies under $(GRADE_SRC).
ifndef bench4
bench4 := 1

.PHONY: bench4-selftest

# The new cases run inside the runs reset_core and reset_apb, because the bench may have twelve runs at most. Each
# must fail on a copy of the patched rtl/ with a fault of its own from tests/cases/bench4, with its messages, and the
# run must end BENCH FAIL. Most faults take back one term of the gates on op_ready, res_valid and the APB response.
# A gate without core_reset_n is seen only by pulses over fewer than three clk edges, and one without the router's or
# the collector's own reset copy only by a pulse within one cycle. The ungated faults show the checks during the
# pulse, and a router reset copy two stages late shows the check that op_ready has risen by the 8th edge. The
# collector fault drops a waiting result beat, to show that the bench's hold rule still fails now that a pulse
# between two edges disables it. The last fault patches the bench's own copy, to show that the read-back of CONTROL
# fails when the write stands.
BENCH4_SELFTEST = $(GRADE_CLUSTER)/bench4_selftest
BENCH4_CELLS = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
BENCH4_FAULTS := reset_ready_raw reset_ready_router reset_ready_core reset_ready_ungated reset_ready_late \
  reset_valid_raw reset_valid_collector reset_valid_core reset_valid_ungated reset_apb_error reset_apb_data \
  reset_apb_ready reset_hold_dropped reset_control_uncut
BENCH4_RUNS_reset_ready_raw := test=reset_core
BENCH4_MESSAGES_reset_ready_raw := op_ready high at the release of a rst_n pulse spanning 3 clk edges;\
  op_ready high after edge R + 1 of a rst_n pulse spanning 0 clk edges;\
  DRAIN offered from the release of a rst_n pulse spanning 2 clk edges: 0 of 256 beats
BENCH4_RUNS_reset_ready_router := test=reset_core
BENCH4_MESSAGES_reset_ready_router := op_ready high at the release of a rst_n pulse spanning 2 clk edges;\
  op_ready high after edge R + 1 of a rst_n pulse spanning 1 clk edge;\
  DRAIN offered from the release of a rst_n pulse spanning 0 clk edges: 0 of 256 beats
BENCH4_RUNS_reset_ready_core := test=reset_core
BENCH4_MESSAGES_reset_ready_core := op_ready high after edge R + 3 of a rst_n pulse spanning 0 clk edges
BENCH4_RUNS_reset_ready_ungated := test=reset_core
BENCH4_MESSAGES_reset_ready_ungated := op_ready high during a rst_n pulse spanning 0 clk edges;\
  op_ready high during a rst_n pulse spanning 4 clk edges
BENCH4_RUNS_reset_ready_late := test=reset_core
BENCH4_MESSAGES_reset_ready_late := op_ready low after edge R + 8 of a rst_n pulse spanning 4 clk edges
BENCH4_RUNS_reset_valid_raw := test=reset_core
BENCH4_MESSAGES_reset_valid_raw := res_valid high at the release of a rst_n pulse spanning 3 clk edges;\
  res_valid high after edge R + 1 of a rst_n pulse spanning 0 clk edges
BENCH4_RUNS_reset_valid_collector := test=reset_core
BENCH4_MESSAGES_reset_valid_collector := res_valid high at the release of a rst_n pulse spanning 2 clk edges;\
  res_valid high after edge R + 1 of a rst_n pulse spanning 1 clk edge
BENCH4_RUNS_reset_valid_core := test=reset_core
BENCH4_MESSAGES_reset_valid_core := res_valid high after edge R + 3 of a rst_n pulse spanning 0 clk edges
BENCH4_RUNS_reset_valid_ungated := test=reset_core
BENCH4_MESSAGES_reset_valid_ungated := res_valid high during a rst_n pulse spanning 0 clk edges;\
  res_valid high during a rst_n pulse spanning 4 clk edges
BENCH4_RUNS_reset_apb_error := test=reset_apb
BENCH4_MESSAGES_reset_apb_error := apb write to 004 ended without pslverr with rst_n asserted in its last pclk cycle;\
  apb read of 000 ended without pslverr with rst_n asserted in its last pclk cycle
BENCH4_RUNS_reset_apb_data := test=reset_apb
BENCH4_MESSAGES_reset_apb_data := apb read of 000 returned 7c7a04[0-9a-f]* with rst_n asserted in its last pclk cycle
BENCH4_RUNS_reset_apb_ready := test=reset_apb
BENCH4_MESSAGES_reset_apb_ready := apb_pready high after a presetn pulse within the last pclk cycle of a read
BENCH4_RUNS_reset_hold_dropped := test=reset_core
BENCH4_MESSAGES_reset_hold_dropped := result beat dropped or changed before it was taken
BENCH4_RUNS_reset_control_uncut := test=reset_apb
BENCH4_MESSAGES_reset_control_uncut := CONTROL reads 00000000 after a write cut by rst_n in its last pclk cycle

bench4-selftest: grade-sources
	@rm -rf $(BENCH4_SELFTEST) && mkdir -p $(BENCH4_SELFTEST)
	@failed=0; \
	fault_case() { \
	  fault=$$1; runs=$$2; messages=$$3; build=$(BENCH4_SELFTEST)/$$fault; \
	  mkdir -p $$build && cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $$build/; \
	  patch -p1 -s -d $$build --no-backup-if-mismatch < tests/cases/bench4/$$fault.patch \
	    || { echo "$$fault: tests/cases/bench4/$$fault.patch does not apply"; exit 1; }; \
	  sed -e "s|^rtl/|$$build/rtl/|" -e 's|^model/|$(GRADE_SRC)/model/|' -e "s|^tb/|$$build/tb/|" tb/cluster.f \
	    > $$build/cluster.f; \
	  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top-module tct_cluster_tb \
	    -f $$build/cluster.f -v $(BENCH4_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(BENCH4_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(BENCH4_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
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
	$(foreach fault,$(BENCH4_FAULTS),fault_case $(fault) "$(BENCH4_RUNS_$(fault))" "$(BENCH4_MESSAGES_$(fault))"; ) \
	[ $$failed -eq 0 ] || { echo "the reset gating cases do not all fail on their faults"; exit 1; }

endif
