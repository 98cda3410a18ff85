#!/usr/bin/env bash
# Line and branch coverage of the RTL under the top-level testbench.
# Usage: NUM_THREADS=2 scripts/coverage.sh OUT_DIR [DESIGN_JSON]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/coverage.sh OUT_DIR [DESIGN_JSON]}
design=${2:-design.json}
threads=${NUM_THREADS:-2}

for tool in verilator verilator_coverage jq python3; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
[ -f "$design" ] || { echo "FAIL no $design"; exit 1; }

# The bench's reference model does not build with Verilator 5.032
version=$(verilator --version | sed -n 's/^Verilator \([0-9]*\)\.\([0-9]*\).*/\1 * 1000 + 10#\2/p')
if [ -z "$version" ] || [ $((version)) -lt 5046 ]; then
  echo "FAIL $(command -v verilator) is $(verilator --version), not 5.046 or later"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/runs"
root=$(pwd)

mapfile -t rtl < <(jq -r '.files[]' "$design")
mapfile -t bench < <(jq -r '.bench.files[]' "$design")
mapfile -t plusargs < <(jq -r '.bench.plusargs[]' "$design")
bench_top=$(jq -r '.bench.top' "$design")
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#plusargs[@]} -eq 0 ]; then
  echo "FAIL $design lists no RTL, bench files or runs"
  exit 1
fi

# Models are left out of coverage
{
  echo "/* verilator coverage_off */"
  for model in models/*.v; do
    echo "\`include \"$root/$model\""
  done
  echo "/* verilator coverage_on */"
} > "$out/models.sv"

# Build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --coverage-line --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
  "$out/models.sv" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL verilator build"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL C++ build"; exit 1; }

# Runs, one coverage file each
index=0
failed=0
for plusarg in "${plusargs[@]}"; do
  index=$((index + 1))
  name=$(printf "%02d_%s" "$index" "$(echo "$plusarg" | tr -c 'A-Za-z0-9=\n' '_')")
  # shellcheck disable=SC2086
  if ! timeout 600 "$out/obj/bench" +verilator+seed+1 $plusarg +period_ns=1.176 \
      +verilator+coverage+file+"$out/runs/$name.dat" > "$out/runs/$name.log" 2>&1 \
      || ! grep -q "BENCH PASS" "$out/runs/$name.log"; then
    echo "FAIL run $plusarg, see $out/runs/$name.log"
    failed=1
  fi
  [ -s "$out/runs/$name.dat" ] || { echo "FAIL run $plusarg wrote no coverage"; failed=1; }
done

verilator_coverage --write "$out/merged.dat" "$out"/runs/*.dat > "$out/merge.log" 2>&1
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" \
  > "$out/annotate.log" 2>&1

status=0
python3 scripts/coverage_report.py "$out/merged.dat" rtl 90 | tee "$out/summary.txt" || status=1
[ "$failed" -eq 0 ] || status=1
exit "$status"
