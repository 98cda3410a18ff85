#!/usr/bin/env bash
# Four-state simulation of the top after reset, in Icarus.
# Usage: scripts/four_state.sh OUT_DIR [DESIGN_JSON]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/four_state.sh OUT_DIR [DESIGN_JSON]}
design=${2:-design.json}

for tool in iverilog vvp jq; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
[ -f "$design" ] || { echo "FAIL no $design"; exit 1; }

# Icarus 12 cannot evaluate the ECC modules' constant functions
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL $(command -v iverilog) is Icarus ${version:-of unknown version}, not 13 or later"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

mapfile -t rtl < <(jq -r '.files[]' "$design")
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL $design lists no RTL"; exit 1; }
for file in "${rtl[@]}" models/*.v; do
  [ -f "$file" ] || { echo "FAIL missing file: $file"; exit 1; }
done

if ! iverilog -g2012 -o "$out/four_state.vvp" -s llc_bank_four_state_tb \
    models/*.v "${rtl[@]}" tb/four_state/llc_bank_four_state_tb.sv > "$out/compile.log" 2>&1; then
  grep -v ": sorry:" "$out/compile.log" | sort | uniq -c | sort -rn | head -20
  echo "FAIL Icarus did not compile the design, see $out/compile.log"
  exit 1
fi

timeout 900 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || true
grep -E "^(FAIL|samples)" "$out/run.log" || true
if grep -q "^FOUR-STATE PASS" "$out/run.log" && ! grep -q "^FAIL" "$out/run.log"; then
  echo "four-state: PASS"
else
  echo "four-state: FAIL, see $out/run.log"
  exit 1
fi
