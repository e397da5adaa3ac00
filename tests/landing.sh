#!/usr/bin/env bash
# runs the landing checks as make targets: each argument is a lane of targets
# joined by commas, run in order; lanes run side by side. A lane that starts
# with @TARGET waits for that target of another lane, and its own targets fail
# unless it passed. Every target is reported, and the last line counts the
# passed and failed ones.
set -u
mkdir -p build/landing

run_lane() {
  local lane=$1
  local target
  local after=
  if [[ $lane == @* ]]; then
    after=${lane%%,*}
    after=${after#@}
    lane=${lane#*,}
    while [ ! -f build/landing/$after.result ]; do
      sleep 5
    done
    if ! grep -q '^PASS' build/landing/$after.result; then
      for target in ${lane//,/ }; do
        echo "FAIL $target (not run: $after failed)" > build/landing/$target.result
      done
      return
    fi
  fi
  for target in ${lane//,/ }; do
    local log=build/landing/$target.log
    local start=$(date +%s)
    if make --no-print-directory "$target" > "$log" 2>&1; then
      echo "PASS $target ($(( $(date +%s) - start )) s)" > build/landing/$target.result
    else
      echo "FAIL $target ($(( $(date +%s) - start )) s)" > build/landing/$target.result
    fi
  done
}

for lane in "$@"; do
  for target in ${lane//,/ }; do
    [[ $target == @* ]] && continue
    rm -f build/landing/$target.result
  done
done

# a lane may wait only for a target that another lane runs
targets=" $(echo "$@" | tr ', ' '\n\n' | grep -v '^@' | tr '\n' ' ') "
for lane in "$@"; do
  if [[ $lane == @* ]]; then
    after=${lane%%,*}
    if [[ $targets != *" ${after#@} "* ]]; then
      echo "FAIL $lane: no lane runs ${after#@}"
      exit 1
    fi
  fi
done
for lane in "$@"; do
  run_lane "$lane" &
done
wait

passed=0
failed=0
for lane in "$@"; do
  for target in ${lane//,/ }; do
    [[ $target == @* ]] && continue
    result=build/landing/$target.result
    if [ ! -f "$result" ]; then
      echo "FAIL $target (no result)"
      failed=$((failed + 1))
    elif grep -q '^PASS' "$result"; then
      cat "$result"
      passed=$((passed + 1))
    else
      cat "$result"
      tail -25 build/landing/$target.log 2>/dev/null | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
