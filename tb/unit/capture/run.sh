#!/bin/bash
# Capture path unit tests
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${CAPTURE_TB_OUT:-${BUILD_DIR:-$root/build}/capture/sim}
mkdir -p "$out"

rtl=("$root/rtl/pkg/tpa_pkg.sv" "$root/rtl/lib/sync_bit.sv" "$root"/rtl/capture/*.sv
     "$root/sim/ecp5/ODDRX1F.v" "$root/sim/ecp5/IDDRX1F.v" "$root/sim/ecp5/OFS1P3BX.v" "$root/sim/ecp5/BB.v")
tests="masks limiter rate_write fifo_full ring_stop ring_overwrite partial refresh_load contend
  reset_sdram reset_core tiny_frames burst_128 burst_64 burst_64_long store_overrun refresh_reset
  refresh_lost memtest_run memtest_fault memtest_abort memtest_drops memtest_flush memtest_consume
  memtest_reset memtest_first_cycle memtest_saturate"

# --full adds the SDRAM test of every address, which runs for about 35 minutes
full_tests=""
[ "${1:-}" = "--full" ] && full_tests="memtest_full"
cases=("$root"/tests/cases/capture/*.yaml)

passed=0
failed=0

# Check the tools first, because a check that cannot run must fail.
for tool in verilator iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "capture: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# count a run from its log
score() {
  local name=$1 log=$2
  grep -E "^(FAIL|PASS)|^[a-z_]+: " "$log" | head -n 40
  if grep -q "^PASS " "$log" && ! grep -q "^FAIL" "$log"; then
    passed=$((passed + 1))
  else
    echo "capture: $name failed, see $log"
    failed=$((failed + 1))
  fi
}

# build a Verilator testbench with a ring of $1 slots
build() {
  local slots=$1
  echo "capture: building the testbench with Verilator, $slots ring slots"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module capture_tb \
    -GRING_SLOTS="$slots" -Mdir "$out/obj_$slots" -o capture_tb "$root/tools/lint.vlt" "${rtl[@]}" \
    "$root/sim/sdram_model.sv" "$here/capture_tb.sv" > "$out/build_$slots.log" 2>&1
}

# named tests on a ring of four rows
if build 48; then
  for test in $tests; do
    echo "capture: $test"
    timeout 300 "$out/obj_48/capture_tb" +test="$test" +verilator+error+limit+1000 > "$out/$test.log" 2>&1
    score "$test" "$out/$test.log"
  done
  for test in $full_tests; do
    echo "capture: $test"
    timeout 10800 "$out/obj_48/capture_tb" +test="$test" +timeout_ms=2000 > "$out/$test.log" 2>&1
    score "$test" "$out/$test.log"
  done
else
  tail -n 20 "$out/build_48.log"
  failed=$((failed + $(echo $tests $full_tests | wc -w)))
fi

# capture cases, each on the ring size it names
echo "capture: converting ${#cases[@]} cases"
rm -rf "$out/steps"
if ! python3 "$here/cases.py" --out "$out/steps" "${cases[@]}"; then
  failed=$((failed + 1))
fi
sizes=$(cat "$out"/steps/*.steps 2> /dev/null | sed -n 's/^slots //p' | sort -un)
for slots in $sizes; do
  steps=$(grep -l "^slots $slots\$" "$out"/steps/*.steps)
  if ! build "$slots"; then
    tail -n 20 "$out/build_$slots.log"
    failed=$((failed + $(echo $steps | wc -w)))
    continue
  fi
  for file in $steps; do
    name=$(basename "$file" .steps)
    echo "capture: case $name"
    timeout 300 "$out/obj_$slots/capture_tb" +case="$file" +name="$name" > "$out/case_$name.log" 2>&1
    score "$name" "$out/case_$name.log"
  done
done

# four-state run in Icarus
echo "capture: unknowns, building with Icarus"
if iverilog -g2012 -o "$out/unknowns.vvp" -s unknowns_tb "${rtl[@]}" "$here/unknowns_tb.sv" \
     > "$out/unknowns_build.log" 2>&1; then
  timeout 300 vvp -n "$out/unknowns.vvp" > "$out/unknowns.log" 2>&1
  score unknowns "$out/unknowns.log"
else
  grep -v "sorry: constant selects" "$out/unknowns_build.log" | tail -n 20
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
