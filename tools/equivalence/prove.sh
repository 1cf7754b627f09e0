#!/usr/bin/env bash
# Equivalence of a netlist and its RTL

set -euo pipefail

top=""
file_list=""
netlist=""
stages=""
out=""
clocks=()
scan_outputs=()
budget=900
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --files) file_list=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --scan-output) scan_outputs+=("$2"); shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    *) echo "equivalence: unknown argument $1" >&2; exit 2 ;;
  esac
done
for option in "--top:$top" "--files:$file_list" "--netlist:$netlist" "--stages:$stages" "--out:$out"; do
  if [ -z "${option#*:}" ]; then
    echo "equivalence: ${option%%:*} is required" >&2
    exit 2
  fi
done
if [ ${#clocks[@]} -eq 0 ]; then
  echo "equivalence: name at least one --clock" >&2
  exit 2
fi
for input in "$file_list" "$netlist"; do
  if [ ! -f "$input" ]; then
    echo "equivalence: FAIL, $input is missing" >&2
    exit 1
  fi
done
if [ ! -d "$stages" ]; then
  echo "equivalence: FAIL, the synthesis stages $stages are missing" >&2
  exit 1
fi
root=$(pwd)
here=$(dirname "$0")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-8}

# Collect the slow libraries of every flavour
libraries=()
for flavour in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    matches=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
    if [ ! -f "${matches[0]}" ]; then
      echo "equivalence: FAIL, no $group $flavour library in $platform" >&2
      exit 1
    fi
    libraries+=("${matches[@]}")
  done
done

# Collect the sources
sources=()
while read -r line; do
  line=${line%%//*}
  line=$(echo "$line" | xargs)
  [ -z "$line" ] && continue
  if [[ "$line" == +* ]]; then
    echo "equivalence: FAIL, $file_list: '$line' is not read here" >&2
    exit 1
  fi
  sources+=("$line")
done < "$file_list"

# Lay out the job
# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real folder with the inputs one level below.
rm -rf "$out"
mkdir -p "$out/inputs"
work=$(realpath "$out")

echo "equivalence: writing the reference of $top"
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
port_options=()
for port in "${scan_outputs[@]}"; do
  port_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${library_options[@]}" "${port_options[@]}" \
  --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "${sources[@]}" \
  > "$work/reference.log" 2>&1 || {
  cat "$work/reference.log"
  echo "equivalence: FAIL, the reference could not be written"
  exit 1
}
if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/inputs/findings.txt"; then
  echo "equivalence: the reference has the findings above; every x must be matched by the netlist"
fi

echo "equivalence: copying $netlist"
drop_options=()
for port in "${scan_outputs[@]}"; do
  drop_options+=(--port "$port")
done
if [ ${#drop_options[@]} -gt 0 ]; then
  python3 "$here/drop_ports.py" --top "$top" "${drop_options[@]}" "$netlist" "$work/inputs/netlist.v"
else
  cp "$netlist" "$work/inputs/netlist.v"
fi
cp -r "$stages" "$work/inputs/stages"

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
quoted_clocks=$(printf "'%s', " "${clocks[@]}")
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBRARIES@|${quoted_libraries%, }|" \
    -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$here/job.yaml" > "$work/job.yaml"

# Prove
# The outer time-out only catches a checker that overruns its own budget.
echo "equivalence: proving $netlist against $file_list, at most $budget s"
cd "$work"
set +e
timeout $((budget + 120)) eqcheck --config job.yaml 2>&1 | tee eqcheck.out
status=${PIPESTATUS[0]}
set -e
cd "$root"

case $status in
  0) echo "equivalence: PASS, $top netlist equals its RTL"; exit 0 ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="the netlist was refused" ;;
  4) meaning="the job, a library or the reference was refused" ;;
  124) meaning="timed out" ;;
  *) meaning="the checker could not run" ;;
esac
echo "equivalence: FAIL, exit $status ($meaning); see $out/eqcheck.log and $out/report.json"
exit 1
