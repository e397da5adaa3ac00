#!/bin/sh
# usage: tb/run_bench.sh cluster|tile [plusargs ...]
# builds the bench in build/bench/<name> and runs every listed run, or the one given
set -e
cd "$(dirname "$0")/.."

bench=${1:-cluster}
shift || true
build=build/bench/$bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

case $bench in
  cluster)
    top=tct_cluster_tb
    runs="test=workload test=mbist test=mbist_fault test=hazards test=errors test=backpressure test=reset_core test=reset_apb test=hazards,seed=2 test=backpressure,seed=3 test=mbist_fault,seed=4 test=test_mode"
    ;;
  tile)
    top=tct_tile_tb
    runs="test=workload test=layouts test=accumulate test=interlock test=bist test=reset test=layouts,seed=2 test=accumulate,seed=3 test=load_stall test=short_reset test=capture"
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac
[ $# -gt 0 ] && runs="$*"

# COLS=3 or COLS=5 builds against a copy of the package with that array width
list=tb/$bench.f
if [ -n "$COLS" ]; then
  build=build/bench/${bench}_cols$COLS
  mkdir -p "$build"
  sed "s/localparam int COLS = [0-9]*;/localparam int COLS = $COLS;/" rtl/tct_pkg.sv > "$build/tct_pkg.sv"
  sed "s|^rtl/tct_pkg.sv\$|$build/tct_pkg.sv|" tb/$bench.f > "$build/$bench.f"
  list=$build/$bench.f
fi

mkdir -p "$build"
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module $top -f $list \
  -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  -Mdir "$build" -o $top > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

failed=0
passed=0
for run in $runs; do
  args=$(echo "$run" | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g')
  log="$build/$(echo "$run" | tr '=,' '__').log"
  start=$(date +%s.%N)
  "$build/$top" $args +period_ns=1.0 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $run ${seconds}s"
  else
    failed=$((failed + 1))
    echo "FAIL $run ${seconds}s (see $log)"
  fi
  grep '^FIGURE' "$log" || true
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
