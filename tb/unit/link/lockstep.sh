#!/bin/bash
# Receiver lockstep against a base commit
#
# usage: tb/unit/link/lockstep.sh [BASE]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export PATH=/usr/local/bin:/usr/bin:$PATH
base=${1:-fb1eaad}
work=${BUILD_DIR:-$root/build}/link/lockstep
passed=0
failed=0

pass() { echo "lockstep: pass, $1"; passed=$((passed + 1)); }
fail() { echo "lockstep: FAIL, $1"; failed=$((failed + 1)); }
finish() { echo "lockstep: $passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit; }

for tool in verilator python3 git; do
  command -v "$tool" > /dev/null || { fail "no $tool on the PATH"; finish; }
done

# take the link RTL of the working tree and the base commit's receiver, renamed
echo "lockstep: current link RTL against link_rx of $base, in $work"
rm -rf "$work/tree"
mkdir -p "$work/tree"
cp "$root"/rtl/link/*.sv "$work/tree/"
git -C "$root" show "$base:rtl/link/link_rx.sv" 2> /dev/null | sed 's/^module link_rx (/module link_rx_base (/' \
  > "$work/tree/link_rx_base.sv"
grep -q '^module link_rx_base (' "$work/tree/link_rx_base.sv" || { fail "no link_rx in $base"; finish; }

# place the check in link_core, ahead of its link counters
anchor="  // link counters, kept through retraining"
grep -qxF "$anchor" "$work/tree/link_core.sv" || { fail "no place for the check in link_core.sv"; finish; }
awk -v anchor="$anchor" '$0 == anchor { print "`include \"lockstep.svh\"" } { print }' \
  "$root/rtl/link/link_core.sv" > "$work/tree/link_core.sv"

# build the eye testbench on the pair and write its block streams
models="$root/sim/ecp5/IDDR71B.v $root/sim/ecp5/DELAYF.v $root/sim/ecp5/ECLKSYNCB.v $root/sim/ecp5/CLKDIVF.v"
lib="$root/rtl/lib/sync_bit.sv $root/rtl/lib/reset_sync.sv $root/rtl/lib/pulse_sync.sv $root/rtl/lib/handshake_sync.sv $root/rtl/lib/async_fifo.sv"
rtl="$root/rtl/pkg/tpa_pkg.sv $lib $work/tree/link_lane.sv $work/tree/link_rx.sv $work/tree/link_rx_base.sv $work/tree/link_unpack.sv $work/tree/link_core.sv $work/tree/link_port.sv"
echo "lockstep: building eye_tb and writing the block streams"
(cd "$here" && python3 eyegen.py --out "$work" > "$work/eyegen.log" 2>&1) &
streams=$!
verilator --binary --timing -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module eye_tb -I"$here" \
  --Mdir "$work/eye_tb_obj" -o eye_tb "$here/eye_tb.sv" $rtl $models > "$work/eye_tb_build.log" 2>&1 ||
  { wait $streams; fail "eye_tb does not build, see $work/eye_tb_build.log"; finish; }
wait $streams || { fail "block streams not written, see $work/eyegen.log"; finish; }

# Scenarios: name, then the plusargs of eye_tb. A trained tap below 64 slips
# one bit later, one above it one bit earlier.
scenarios=(
  "later +scenario=sweep"
  "earlier +scenario=sweep +eye_delay_ps=1250"
  "broken +scenario=sweep +lockstep_break"
)
for entry in "${scenarios[@]}"; do
  read -r name arguments <<< "$entry"
  echo "lockstep: running $name"
  log=$work/$name.log
  (cd "$work" && timeout 900 ./eye_tb_obj/eye_tb +dir="$work" $(cat "$work/eye_stream.args") $arguments > "$log" 2>&1)
  counts=$(grep -E "^lockstep: [0-9]+ clocks" "$log")
  summary=$(grep -E "^eye_tb: [0-9]+ passed, [0-9]+ failed$" "$log")
  result=$(grep "^eye_tb: result" "$log" | sed 's/.*trained \([0-9]*\).*/trained tap \1/')
  read -r _ clocks _ slipping _ ports _ _ _ words _ <<< "$counts"
  if [ -z "$counts" ] || [ -z "$summary" ]; then
    fail "$name, no summary, see $log"
  elif [ "$name" = broken ]; then
    # the check must see a base copy that differs by one bit
    if [ "$words" -gt 0 ]; then pass "$name is caught, ${counts#lockstep: }"; else fail "$name is not caught, ${counts#lockstep: }"; fi
  elif [[ "$summary" == *" 0 failed" ]] && [ "$slipping" -gt 0 ] && [ "$ports" -eq 0 ] && [ "$words" -eq 0 ]; then
    pass "$name, $result, ${counts#lockstep: }"
  else
    fail "$name, $result, ${summary#eye_tb: }, ${counts#lockstep: }, see $log"
  fi
done

finish
