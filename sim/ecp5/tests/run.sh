#!/bin/bash
# ECP5 model tests in Icarus and Verilator
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
models=$(cd "$here/.." && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/top}/model_tests
mkdir -p "$work"
failed=0

# run one testbench in one simulator, with any RTL it needs, and require its summary line
run() {
  local simulator=$1 bench=$2 log=$work/$1_$2.log; shift 2
  echo "models: $bench in $simulator"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -o "$work/${bench}_icarus" "$@" "$here/$bench.sv" "$models"/*.v > "$log" 2>&1 &&
      vvp -n "$work/${bench}_icarus" >> "$log" 2>&1 || true
  else
    verilator --binary --timing -Wno-fatal --top-module "$bench" "$@" "$here/$bench.sv" "$models"/*.v \
      --Mdir "$work/${bench}_verilator" -o "$bench" > "$log" 2>&1 &&
      "$work/${bench}_verilator/$bench" >> "$log" 2>&1 || true
  fi
  if grep -qE "^$bench: [0-9]+ passed, 0 failed$" "$log"; then
    grep -E "^$bench: [0-9]+ passed" "$log"
  else
    echo "models: FAIL $bench in $simulator, see $log"; tail -5 "$log"; failed=$((failed + 1))
  fi
}

for simulator in icarus verilator; do
  run $simulator ddr_tb
  run $simulator pin_tb
  run $simulator pll_tb
  run $simulator clocks_tb "$root/rtl/lib/reset_sync.sv" "$root/rtl/top/clocks.sv"
done

# an illegal VCO must be refused
for simulator in icarus verilator; do
  echo "models: pll_tb with an illegal VCO in $simulator"
  log=$work/${simulator}_bad.log
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -DBAD_SETTINGS -o "$work/bad_icarus" "$here/pll_tb.sv" "$models/EHXPLLL.v" > "$log" 2>&1 &&
      vvp -n "$work/bad_icarus" >> "$log" 2>&1 || true
  else
    verilator --binary --timing -Wno-fatal -DBAD_SETTINGS --top-module pll_tb "$here/pll_tb.sv" "$models/EHXPLLL.v" \
      --Mdir "$work/bad_verilator" -o pll_tb > "$log" 2>&1 && "$work/bad_verilator/pll_tb" >> "$log" 2>&1 || true
  fi
  if grep -q "VCO at 1000.000 MHz is outside 400 to 800 MHz" "$log" && ! grep -q "FAIL" "$log"; then
    echo "models: illegal VCO refused"
  else
    echo "models: FAIL illegal VCO not refused in $simulator, see $log"; failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "models: $failed failed"
  exit 1
fi
echo "models: every model test passed"
