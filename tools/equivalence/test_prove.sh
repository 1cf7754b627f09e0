#!/usr/bin/env bash
# Equivalence job on a damaged netlist

set -euo pipefail

netlist=${1:-build/flow/rosehip_tile/global_place.v}
stages=${2:-build/flow/rosehip_tile/stages}
scratch=build/ci/equivalence_fault
here=$(dirname "$0")

if [ ! -f "$netlist" ]; then
  echo "test_prove: FAIL, $netlist is missing"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

# Turn the first XOR of the netlist into an XNOR
line=$(grep -n -m 1 -E '^ *XOR2x[p0-9]+_ASAP7_75t_' "$netlist" | cut -d: -f1)
if [ -z "$line" ]; then
  echo "test_prove: FAIL, no XOR cell to damage in $netlist"
  exit 1
fi
sed "${line}s/XOR2/XNOR2/" "$netlist" > "$scratch/damaged.v"
echo "test_prove: line $line is now $(sed -n "${line}p" "$scratch/damaged.v" | xargs)"

# Expect the job to fail on it
set +e
"$here/prove.sh" --top rosehip_tile --files rtl/rosehip_tile.f --netlist "$scratch/damaged.v" \
  --stages "$stages" --out "$scratch/job" --clock clk --scan-output scan_out --budget 600 \
  > "$scratch/prove.log" 2>&1
status=$?
set -e
tail -n 3 "$scratch/prove.log"
if [ $status -ne 0 ] && grep -q "exit 1 (not equivalent)" "$scratch/prove.log"; then
  echo "test_prove: PASS, the damaged netlist was found not equivalent"
  exit 0
fi
echo "test_prove: FAIL, the job did not find the damage (status $status)"
exit 1
