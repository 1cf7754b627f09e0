#!/usr/bin/env bash
# Testbench runs

set -uo pipefail
cd "$(dirname "$0")/.."

# Read the test plan's runs, one plusargs entry a line
mapfile -t runs < <(grep -v -e '^#' -e '^\s*$' tb/runs.txt)

use_simulator=0
selected=()
for argument in "$@"; do
  if [ "$argument" = "--simulator" ]; then
    use_simulator=1
  else
    selected+=("$argument")
  fi
done

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Collect the sources: RTL, the simulation models (packages first), the bench
# and its clock gate checks, which bind into the design and so stay out of the
# sign-off bench
files="$build/files.f"
{
  cat rtl/rosehip.f
  ls sim/*_pkg.sv
  ls sim/*.sv | grep -v '_pkg\.sv$'
  cat tb/rosehip_tb.f
  cat tb/rosehip_tb_gates.f
} > "$files"

if [ "$use_simulator" = 0 ]; then
  echo "building the bench in $build/verilator"
  start=$(date +%s)
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module rosehip_tb -Mdir "$build/verilator" -f "$files" > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20
    echo "build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
elif [ -z "${BENCH_SIMULATE:-}" ]; then
  echo "BENCH_SIMULATE must hold the simulator's compile-and-run command"
  exit 1
fi

failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/+//g; s/ /,/g')
  if [ ${#selected[@]} -gt 0 ]; then
    match=0
    for pattern in "${selected[@]}"; do
      case "$name" in *"$pattern"*) match=1 ;; esac
    done
    [ "$match" = 1 ] || continue
  fi

  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  if [ "$use_simulator" = 0 ]; then
    "$build/verilator/Vrosehip_tb" $entry +period_ns=0.889 +gate_checks > "$log" 2>&1
  else
    $BENCH_SIMULATE -f "$files" --top rosehip_tb $entry +period_ns=0.889 +gate_checks > "$log" 2>&1
  fi
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$((total + milliseconds))

  # Skip the simulator's own closing lines, which start with a dash
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  printf '%-26s %3d.%02d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 10)) "$last"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    grep -m 3 'ERROR' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

printf 'runs took %d.%02d s together\n' $((total / 1000)) $((total % 1000 / 10))
if [ "$failed" != 0 ]; then
  echo "$failed runs failed, logs in $build"
  exit 1
fi
