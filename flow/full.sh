#!/bin/bash
# Full-size place and route of both images
#
# usage: flow/full.sh [SEED...]       committed seed first, default 1 2 3 4
#        flow/full.sh --self-check    judge planted results, no tools run
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Judge the runs under $1 for image $2 and seeds $3...: every run is reported,
# and the image passes only when the committed seed and at least one other
# meet every clock, hold included.
judge() {
  local runs=$1 image=$2; shift 2
  local first=1 committed=0 others=0 seed run verdict
  for seed in "$@"; do
    run=$runs/pnr-$image-s$seed
    verdict=pass
    echo "full: ---- $image seed $seed"
    if [ ! -s "$run/report.json" ] || [ ! -s "$run/nextpnr.log" ] || [ ! -s "$run/pnr.txt" ]; then
      echo "full: FAIL: $image seed $seed has no report, log or pnr output in $run"
      verdict=FAIL
    else
      grep -E "^pnr: (FAIL|.* meets)|^crossings: [0-9]+ clock pairs" "$run/pnr.txt" || true
      python3 flow/timing.py "$run/report.json" "$run/nextpnr.log" | grep -E "^timing: (.*(pass|FAIL)|hold|[0-9]+ clocks)" || true
      python3 flow/timing.py "$run/report.json" "$run/nextpnr.log" > /dev/null || verdict=FAIL
      tail -1 "$run/pnr.txt" | grep -q "meets every clock" || verdict=FAIL
    fi
    echo "full: $image seed $seed: $verdict"
    if [ "$verdict" = pass ]; then
      if [ $first -eq 1 ]; then committed=1; else others=$((others + 1)); fi
    fi
    first=0
  done
  if [ $committed -eq 0 ]; then
    echo "full: FAIL: $image misses on the committed seed $1"
    return 1
  fi
  if [ $others -eq 0 ]; then
    echo "full: FAIL: $image passes on none of the other seeds"
    return 1
  fi
  echo "full: $image passes on the committed seed and $others other seed(s)"
}

# Plant results in a scratch folder and require the judge's verdict on each.
self_check() {
  local scratch=build/full-self-check seed bad=0
  rm -rf "$scratch"
  plant() {
    local run=$scratch/pnr-shipping-s$1
    mkdir -p "$run"
    python3 - "$run/report.json" <<'EOF'
import json, sys
clocks = {"clk25$TRELLIS_IO_IN": 25.0, "clk_core": 93.756, "clk_track": 75.002, "clk_reg": 50.0,
          "clk_sdram": 100.0, "qspi_sck$TRELLIS_IO_IN": 62.5, "link_a.clk_link": 85.727,
          "link_b.clk_link": 85.727}
fmax = {f"$glbnet${name}": {"constraint": mhz, "achieved": mhz * 1.1} for name, mhz in clocks.items()}
json.dump({"fmax": fmax}, open(sys.argv[1], "w"))
EOF
    printf 'Info: Program finished normally.\n' > "$run/nextpnr.log"
    printf 'pnr: shipping-s%s meets every clock\n' "$1" > "$run/pnr.txt"
  }
  expect() {
    local want=$1 label=$2 got=pass
    judge "$scratch" shipping 1 2 3 4 > "$scratch/judge-$label.txt" 2>&1 || got=FAIL
    if [ "$got" = "$want" ]; then
      echo "full: self-check: $label: $got, as planted"
    else
      echo "full: self-check: FAIL: $label gave $got, planted $want"; bad=$((bad + 1))
    fi
  }
  for seed in 1 2 3 4; do plant $seed; done
  expect pass "four clean runs"
  rm "$scratch/pnr-shipping-s1/report.json"
  expect FAIL "no report on the committed seed"
  plant 1
  rm "$scratch/pnr-shipping-s3/nextpnr.log" "$scratch/pnr-shipping-s4/report.json"
  # the form nextpnr prints under --timing-allow-fail, which no ERROR line gives away
  sed -i '1i Warning: Hold/min time violation for clock '"'"'posedge $glbnet$clk_core'"'"':' "$scratch/pnr-shipping-s2/nextpnr.log"
  expect FAIL "hold violation on the only other complete seed"
  rm -rf "$scratch"
  [ $bad -eq 0 ] && echo "full: self-check passed" || { echo "full: self-check: $bad failure(s)"; return 1; }
}

if [ "${1:-}" = "--self-check" ]; then
  self_check
  exit
fi

# check every tool before the first long run
bash tools/setup.sh --check || { echo "full: FAIL: tools missing, nothing run"; exit 1; }

seeds=${*:-1 2 3 4}
images=${FULL_IMAGES:-shipping upgrade}
mkdir -p build/top

# synthesize both images side by side
mkdir -p build/top
for image in $images; do
  bash flow/synth.sh "$image" > "build/top/synth-$image.txt" 2>&1 &
done
wait
for image in $images; do
  cat "build/top/synth-$image.txt"
  grep -q "^synth: wrote" "build/top/synth-$image.txt" || { echo "full: FAIL: synthesis of $image"; exit 1; }
done

# stop before placement on a net from one port half into the other
for image in $images; do
  python3 flow/port_split.py "build/$image/tpa_top.json" --image "$image" > "build/top/split-$image.txt" 2>&1
  status=$?
  grep -E "FAIL|pass" "build/top/split-$image.txt" | head -20
  [ $status -eq 0 ] || { echo "full: FAIL: $image has nets between the port halves, nothing placed"; exit 1; }
done

# Place and route at most three runs side by side. nextpnr takes a core
# and a few gigabytes per run.
jobs_file=build/top/full-jobs.txt
: > "$jobs_file"
for image in $images; do
  for seed in $seeds; do echo "$image $seed" >> "$jobs_file"; done
done
jobs=${FULL_JOBS:-3}
echo "full: $(wc -l < "$jobs_file") runs, $jobs at a time"
xargs -P "$jobs" -L 1 sh -c 'mkdir -p "build/pnr-$0-s$1"; bash flow/pnr.sh "$0" "$1" > "build/pnr-$0-s$1/pnr.txt" 2>&1;
  echo "full: $0 seed $1: $(tail -1 "build/pnr-$0-s$1/pnr.txt")"' < "$jobs_file"

# report every run, then judge each image
failed=0
for image in $images; do
  # shellcheck disable=SC2086
  judge build "$image" $seeds || failed=$((failed + 1))
done
echo "full: $failed image(s) failed"
[ $failed -eq 0 ]
