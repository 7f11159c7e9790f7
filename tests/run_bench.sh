#!/bin/bash
# Testbench runs in Verilator and in the simulator
#
# Usage: tests/run_bench.sh [all|verilator|sim] [top|slice|both]
# The simulator is reached through the make target sim-bench (TOP, FILES, ARGS, LOG).
# BENCH_BUILD names the build folder, from the project root or absolute (default build/bench).

set -u
cd "$(dirname "$0")/.."

mode=${1:-all}
benches=${2:-both}
build=${BENCH_BUILD:-build/bench}
period=0.9
list=tb/runs.txt
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Read the sources and runs
top_globs=$(awk '$1 == "files" && $2 == "top" { $1 = ""; $2 = ""; print }' "$list")
slice_globs=$(awk '$1 == "files" && $2 == "slice" { $1 = ""; $2 = ""; print }' "$list")
mapfile -t top_runs < <(awk '$1 == "run" { $1 = ""; sub(/^ +/, ""); print }' "$list")
mapfile -t slice_runs < <(awk '$1 == "slice" { $1 = ""; sub(/^ +/, ""); print }' "$list")

write_file_list() {
  local out=$1
  shift
  : > "$out"
  for pattern in "$@"; do
    local found=0
    for file in $pattern; do
      if [ -f "$file" ]; then
        echo "$PWD/$file" >> "$out"
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "missing source: $pattern"
      return 1
    fi
  done
}

# shellcheck disable=SC2086
write_file_list "$build/mattagami_fbc_tb.f" $top_globs || exit 1
# shellcheck disable=SC2086
write_file_list "$build/fbc_slice_tb.f" $slice_globs || exit 1

failures=0
summary=()

# A run passes on exit 0, no error line, and BENCH PASS as the bench's last line
judge() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v -e '^- ' -e '^%Warning' -e 'warning:' -e '^\s*$' "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    echo "FAIL (exit $status)"
  elif grep -q -e 'BENCH FAIL' -e 'ERROR' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "FAIL ($(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e '%Error' -e 'Assertion failed' "$log" | cut -c 1-100))"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "FAIL (last line: ${last:0:80})"
  else
    echo "PASS"
  fi
}

record() {
  local tool=$1
  local name=$2
  local result=$3
  local seconds=$4
  printf '%-10s %-48s %-6s %6.2f s\n' "$tool" "$name" "${result%% *}" "$seconds"
  summary+=("$(printf '%-10s %-48s %-6s %6.2f s' "$tool" "$name" "${result%% *}" "$seconds")")
  case $result in
    PASS*) ;;
    *) failures=$((failures + 1)); echo "    $result" ;;
  esac
}

now() {
  date +%s.%N
}

# Run one bench's list in Verilator
run_verilator() {
  local top=$1
  local files=$2
  shift 2
  local dir=$build/verilator_$top
  echo "building $top in Verilator"
  local start
  start=$(now)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$top" -f "$files" -Mdir "$dir" -o "$top" -j 4 > "$dir.build.log" 2>&1; then
    record verilator "$top build" "FAIL (see $dir.build.log)" "$(echo "$(now) - $start" | bc)"
    return
  fi
  echo "built in $(printf '%.0f' "$(echo "$(now) - $start" | bc)") s"
  local total=0
  for args in "$@"; do
    local name
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    local log=$build/verilator_$top.$(echo "$name" | tr '=,+' '__-').log
    start=$(now)
    # shellcheck disable=SC2086
    "$dir/$top" $args +period_ns=$period > "$log" 2>&1
    local status=$?
    local seconds
    seconds=$(echo "$(now) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    record verilator "$top $name" "$(judge "$log" $status)" "$seconds"
  done
  printf 'verilator  %-48s        %6.2f s\n' "$top, all runs" "$total"
}

# Run one bench's list in the simulator
run_sim() {
  local top=$1
  local files=$2
  shift 2
  for args in "$@"; do
    local name
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    local log=$build/sim_$top.$(echo "$name" | tr '=,+' '__-').log
    local start
    start=$(now)
    make --no-print-directory sim-bench TOP="$top" FILES="$files" \
      ARGS="$args +period_ns=$period" LOG="$log" > "$log.make" 2>&1
    local status=$?
    [ -f "$log" ] || cp "$log.make" "$log"
    record sim "$top $name" "$(judge "$log" $status)" "$(echo "$(now) - $start" | bc)"
  done
}

if [ "$mode" = all ] || [ "$mode" = verilator ]; then
  [ "$benches" = slice ] || run_verilator mattagami_fbc_tb "$build/mattagami_fbc_tb.f" "${top_runs[@]}"
  [ "$benches" = top ] || run_verilator fbc_slice_tb "$build/fbc_slice_tb.f" "${slice_runs[@]}"
fi
if [ "$mode" = all ] || [ "$mode" = sim ]; then
  [ "$benches" = slice ] || run_sim mattagami_fbc_tb "$build/mattagami_fbc_tb.f" "${top_runs[@]}"
  [ "$benches" = top ] || run_sim fbc_slice_tb "$build/fbc_slice_tb.f" "${slice_runs[@]}"
fi

# Summary
echo
echo "summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
grep -h '^FIGURE' "$build"/verilator_mattagami_fbc_tb.test_workload.log 2>/dev/null | sed 's/^/  workload /'
if [ $failures -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
