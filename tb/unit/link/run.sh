#!/bin/bash
# Link unit tests
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/link/unit
mkdir -p "$work"
work=$(cd "$work" && pwd)
passed=0
failed=0

pass() { echo "link: pass, $1"; passed=$((passed + 1)); }
fail() { echo "link: FAIL, $1"; failed=$((failed + 1)); }

# every simulator and script that follows must be there
for tool in verilator iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "no $tool on the PATH"
done

models="$root/sim/ecp5/IDDR71B.v $root/sim/ecp5/DELAYF.v $root/sim/ecp5/ECLKSYNCB.v $root/sim/ecp5/CLKDIVF.v"
lib="$root/rtl/lib/sync_bit.sv $root/rtl/lib/reset_sync.sv $root/rtl/lib/pulse_sync.sv $root/rtl/lib/handshake_sync.sv $root/rtl/lib/async_fifo.sv"
rtl="$root/rtl/pkg/tpa_pkg.sv $lib $root/rtl/link/link_lane.sv $root/rtl/link/link_rx.sv $root/rtl/link/link_unpack.sv $root/rtl/link/link_core.sv $root/rtl/link/link_port.sv"

# the eye measurement tests, in the background
echo "link: eye measurement tests in the background (tb/unit/link/eye.sh)"
BUILD_DIR=${BUILD_DIR:-$root/build} JOBS=${EYE_JOBS:-3} "$here/eye.sh" > "$work/eye.log" 2>&1 &
eye_job=$!

# build the unpacker testbench alongside the small benches
echo "link: building unpack_tb in verilator, in the background"
verilator --binary --timing -O3 -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module unpack_tb \
  --Mdir "$work/unpack_tb_obj" -o unpack_tb "$root/rtl/pkg/tpa_pkg.sv" "$root/rtl/link/link_unpack.sv" \
  "$here/unpack_reference.sv" "$here/unpack_tb.sv" > "$work/unpack_tb_build.log" 2>&1 &
unpack_build=$!

# generate the block stream, build link_tb and run it, while the small benches run
echo "link: generating the block stream, building and running link_tb in the background"
rm -f "$work/link_tb.log"
(
  python3 "$here/blockgen.py" --out "$work" > "$work/blockgen.log" 2>&1 &
  stream=$!
  verilator --binary --timing -O3 -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module link_tb \
    --Mdir "$work/link_tb_obj" -o link_tb "$here/link_tb.sv" $rtl $models > "$work/link_tb_build.log" 2>&1 || exit 2
  wait $stream || exit 3

  # two trainings at set skews and divider starts, beside the main run
  for point in "19.1 6 1000" "29.9 0 600"; do
    read -r skew start limit <<< "$point"
    rm -rf "$work/skew_$skew"
    mkdir -p "$work/skew_$skew"
    (cd "$work" && timeout 300 ./link_tb_obj/link_tb +dir="$work" +out_dir="$work/skew_$skew" \
       $(cat "$work/stream.args") +train_only +skew_ui="$skew" +clkdivf_start="$start" +limit_us="$limit" \
       > "$work/skew_$skew/link_tb.log" 2>&1) &
  done
  cd "$work" && timeout 900 ./link_tb_obj/link_tb +dir="$work" $(cat "$work/stream.args") > "$work/link_tb.log" 2>&1
  wait
  exit 0
) &
link_job=$!

# run one small testbench in one simulator and require its summary line
bench() {
  local simulator=$1 top=$2 summary=$3 log=$work/$1_$2.log; shift 3
  echo "link: $top in $simulator"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -o "$work/${top}.vvp" "$@" > "$log" 2>&1 && vvp -n "$work/${top}.vvp" >> "$log" 2>&1
  else
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      --Mdir "$work/${top}_obj" -o "$top" "$@" > "$log" 2>&1 && "$work/${top}_obj/$top" >> "$log" 2>&1
  fi
  if grep -qE "$summary" "$log"; then pass "$top in $simulator"; else fail "$top in $simulator, see $log"; fi
}

# primitive models and the FIFO
for simulator in icarus verilator; do
  bench $simulator models_tb "^models_tb: [0-9]+ passed, 0 failed" "$here/models_tb.sv" $models
  bench $simulator fifo_tb "^fifo_tb: PASS" "$here/fifo_tb.sv" "$root/rtl/lib/sync_bit.sv" "$root/rtl/lib/async_fifo.sv"
done

# the divider model started at another count
echo "link: models_tb with the divider started at count 5"
vvp -n "$work/models_tb.vvp" +clkdivf_start=5 > "$work/icarus_models_tb_start.log" 2>&1
"$work/models_tb_obj/models_tb" +clkdivf_start=5 > "$work/verilator_models_tb_start.log" 2>&1
for simulator in icarus verilator; do
  if grep -qE "^models_tb: [0-9]+ passed, 0 failed" "$work/${simulator}_models_tb_start.log"; then
    pass "models_tb in $simulator, divider started at count 5"
  else
    fail "models_tb in $simulator, divider started at count 5, see $work/${simulator}_models_tb_start.log"
  fi
done

# pipelined unpacker against the single-cycle one, on three seeds
if wait $unpack_build; then
  for seed in 1 2 3; do
    echo "link: running unpack_tb, seed $seed"
    "$work/unpack_tb_obj/unpack_tb" +seed=$seed > "$work/unpack_tb_$seed.log" 2>&1
    if grep -qE "^unpack_tb: [0-9]+ passed, 0 failed" "$work/unpack_tb_$seed.log"; then
      pass "unpack_tb seed $seed"
    else
      fail "unpack_tb seed $seed, see $work/unpack_tb_$seed.log"
    fi
  done

  # the comparison must catch one flipped data bit
  "$work/unpack_tb_obj/unpack_tb" +seed=1 +break > "$work/unpack_tb_break.log" 2>&1
  if grep -qE "^unpack_tb: [0-9]+ passed, [1-9][0-9]* failed" "$work/unpack_tb_break.log"; then
    pass "unpack_tb rejects a core word with one wrong bit"
  else
    fail "unpack_tb accepts a core word with one wrong bit, see $work/unpack_tb_break.log"
  fi
else
  fail "unpack_tb does not build, see $work/unpack_tb_build.log"
fi

# pin-level test of link_port
echo "link: following link_tb"
tail -n +1 -F --pid=$link_job "$work/link_tb.log" 2> /dev/null |
  grep --line-buffered -E "^link_tb: (training|link|stopping|clock|core|invalid|retrain|done|time-out)"
wait $link_job
link_status=$?
cat "$work/blockgen.log"
if [ $link_status -eq 3 ]; then
  fail "block generator, see $work/blockgen.log"
elif [ $link_status -ne 0 ]; then
  fail "link_tb does not build, see $work/link_tb_build.log"
else
  pass "block generator"

  # lane skew at the limit trains, and skew that is always refused does not
  for point in "19.1 1 the 19.1 UI limit trains at divider start 6" \
               "29.9 0 29.9 UI is refused at divider start 0"; do
    read -r skew want text <<< "$point"
    verdict=$(grep -E "^verdict " "$work/skew_$skew/events.txt" 2>/dev/null)
    read -r _ _ _ _ _ _ up _ time _ _ _ refusals <<< "$verdict"
    if [ -z "$verdict" ]; then
      fail "$text, no verdict, see $work/skew_$skew/link_tb.log"
    elif [ "$up" = "$want" ] && { [ "$want" = 1 ] || [ "$refusals" -ge 1 ]; }; then
      pass "$text, up $up at $time us, $refusals refused"
    else
      fail "$text, up $up at $time us, $refusals refused"
    fi
  done
  python3 "$here/check.py" "$work" > "$work/check.log" 2>&1
  while read -r line; do
    case "$line" in
      "check: pass,"*) pass "${line#check: pass, }" ;;
      "check: FAIL,"*) fail "${line#check: FAIL, }" ;;
    esac
  done < "$work/check.log"
  grep -qE "^check: [0-9]+ passed, [0-9]+ failed$" "$work/check.log" || fail "checker did not finish, see $work/check.log"

  # the checker must reject a capture with one wrong byte
  mkdir -p "$work/corrupt"
  cp "$work/expected.json" "$work/events.txt" "$work/corrupt/"
  if python3 - "$work" <<'PY'
import sys
lines = open(f"{sys.argv[1]}/received.txt").read().splitlines()
fields = lines[len(lines) // 2].split()
fields[8] = ("00" if fields[8][:2] != "00" else "11") + fields[8][2:]
lines[len(lines) // 2] = " ".join(fields)
open(f"{sys.argv[1]}/corrupt/received.txt", "w").write("\n".join(lines) + "\n")
PY
  then
    if python3 "$here/check.py" "$work/corrupt" > "$work/corrupt.log" 2>&1; then
      fail "checker rejects a capture with one wrong byte"
    else
      pass "checker rejects a capture with one wrong byte"
    fi
  else
    fail "checker self-test, no capture to corrupt"
  fi

  # and a run whose link epoch ended one step too far
  mkdir -p "$work/wrong_epoch"
  cp "$work/expected.json" "$work/received.txt" "$work/wrong_epoch/"
  awk '$1 == "register" && $2 == "end" && $3 == "LINK_STATE" { $4 += 65536 } { print }' \
    "$work/events.txt" > "$work/wrong_epoch/events.txt"
  if ! grep -q "^register end LINK_STATE" "$work/events.txt"; then
    fail "checker self-test, no final LINK_STATE to corrupt"
  elif python3 "$here/check.py" "$work/wrong_epoch" > "$work/wrong_epoch.log" 2>&1; then
    fail "checker rejects a final epoch one step too far"
  else
    pass "checker rejects a final epoch one step too far"
  fi
fi

# one verdict per eye scenario
wait $eye_job
while read -r line; do
  case "$line" in
    "eye: pass, "*) pass "eye ${line#eye: pass, }" ;;
    "eye: FAIL, "*) fail "eye ${line#eye: FAIL, }" ;;
  esac
done < "$work/eye.log"
grep -qE "^eye: [0-9]+ passed, [0-9]+ failed$" "$work/eye.log" || fail "eye tests did not finish, see $work/eye.log"

echo "link: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
