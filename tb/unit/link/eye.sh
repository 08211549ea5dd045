#!/bin/bash
# Link eye measurement tests
#
# usage: tb/unit/link/eye.sh [--taps]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export PATH=/usr/local/bin:/usr/bin:$PATH
work=${BUILD_DIR:-$root/build}/link/eye
mkdir -p "$work"
work=$(cd "$work" && pwd)
jobs=${JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4
passed=0
failed=0

pass() { echo "eye: pass, $1"; passed=$((passed + 1)); }
fail() { echo "eye: FAIL, $1"; failed=$((failed + 1)); }

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { fail "no $tool on the PATH"; echo "eye: $passed passed, $failed failed"; exit 1; }
done

# Scenarios: name, then the plusargs of eye_tb. The measured lane is 7.
scenarios=(
  "sweep +scenario=sweep +jitter_ps=100"
  "abort +scenario=abort +after_us=60"
  "retrain +scenario=retrain +after_us=60"
  "clock_stop +scenario=clock +after_us=60"
  "other_lane_lock +scenario=lock"
  "regbus_reset +scenario=regbus +after_us=60"
  "start_abort +scenario=start_abort"
  # training alone, lane groups half a UI apart and an eye that holds neither tap 32 nor 64
  "phase_groups +scenario=train +lane_ps=745 +odd_ps=832 +skew_bits"
  "phase_low +scenario=train +lane_ps=1149 +closure_ps=250"
)

# Trained taps across the range by the lane's delay, and other tap sizes
if [ "${1:-}" = --taps ]; then
  for delay in 0 250 500 750 1000 1250 1500 1650; do
    scenarios+=("delay_${delay} +scenario=sweep +eye_delay_ps=$delay")
  done
  scenarios+=("tap_20ps +scenario=sweep +eye_delay_ps=500 +delayf_tap_ps=20")
  scenarios+=("tap_30ps +scenario=sweep +eye_delay_ps=500 +delayf_tap_ps=30")
fi

# build the testbench while the streams are written
models="$root/sim/ecp5/IDDR71B.v $root/sim/ecp5/DELAYF.v $root/sim/ecp5/ECLKSYNCB.v $root/sim/ecp5/CLKDIVF.v"
lib="$root/rtl/lib/sync_bit.sv $root/rtl/lib/reset_sync.sv $root/rtl/lib/pulse_sync.sv $root/rtl/lib/handshake_sync.sv $root/rtl/lib/async_fifo.sv"
rtl="$root/rtl/pkg/tpa_pkg.sv $lib $root/rtl/link/link_lane.sv $root/rtl/link/link_rx.sv $root/rtl/link/link_unpack.sv $root/rtl/link/link_core.sv $root/rtl/link/link_port.sv"
echo "eye: building eye_tb and writing the block streams in $work"
(cd "$here" && python3 eyegen.py --out "$work" > "$work/eyegen.log" 2>&1) &
streams=$!
verilator --binary --timing -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module eye_tb \
  --Mdir "$work/eye_tb_obj" -o eye_tb "$here/eye_tb.sv" $rtl $models > "$work/eye_tb_build.log" 2>&1
built=$?
wait $streams
written=$?
if [ $built -ne 0 ]; then
  fail "eye_tb does not build, see $work/eye_tb_build.log"
elif [ $written -ne 0 ]; then
  fail "block streams not written, see $work/eyegen.log"
else
  # run the scenarios, a few at a time
  running=0
  for entry in "${scenarios[@]}"; do
    read -r name arguments <<< "$entry"
    echo "eye: running $name"
    (cd "$work" && timeout 900 ./eye_tb_obj/eye_tb +dir="$work" $(cat "$work/eye_stream.args") $arguments \
       > "$work/$name.log" 2>&1) &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait

  # one verdict per scenario, with its failed checks
  for entry in "${scenarios[@]}"; do
    read -r name _ <<< "$entry"
    log=$work/$name.log
    summary=$(grep -E "^eye_tb: [0-9]+ passed, [0-9]+ failed$" "$log" 2>/dev/null)
    result=$(grep "^eye_tb: result" "$log" 2>/dev/null | sed 's/^eye_tb: result //')
    if [ -z "$summary" ]; then
      fail "$name, no summary, see $log"
    elif [[ "$summary" == *" 0 failed" ]]; then
      pass "$name, ${summary#eye_tb: }${result:+, $result}"
    else
      fail "$name, ${summary#eye_tb: }, see $log"
      grep "^eye_tb: FAIL" "$log" | sed 's/^eye_tb: /  /'
    fi
  done
fi

echo "eye: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
