#!/bin/bash
# Top-level cases under several power-up settings
#
# usage: tb/release/power_up.sh
# Every flip-flop without a declared power-up value starts at 0, at 1, and
# at random on three seeds. Under each setting the smoke case and the
# register map cases of both images are run. RTL_FROM is passed to
# tb/top/run.sh, and CASES replaces the list of cases.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PATH=/usr/local/bin:/usr/bin:$PATH

out=${OUT:-build/release/power_up}
read -r -a case_files <<< "${CASES:-tests/cases/smoke.yaml tests/cases/register_map.yaml tests/cases/register_map_upgrade.yaml}"
for case_file in "${case_files[@]}"; do
  [ -f "$case_file" ] || { echo "power_up: no case file $case_file"; exit 2; }
done
settings=("zero 1 +verilator+rand+reset+0" "one 1 +verilator+rand+reset+1"
          "random-seed-3 3" "random-seed-5 5" "random-seed-7 7")

# Run the cases with one setting; the first run builds the testbenches
run_setting() {
  local label=$1 seed=$2 args=${3:-}
  echo "power_up: running $label"
  OUT=$out/$label SEED=$seed SIM_ARGS="$args" JOBS=${#case_files[@]} bash tb/top/run.sh "${case_files[@]}" \
    > "$out/$label.log" 2>&1
  echo "power_up: $label finished, $(tail -1 "$out/$label.log")"
}

rm -rf "$out"
mkdir -p "$out"
read -r label seed args <<< "${settings[0]}"
run_setting "$label" "$seed" "$args"

# Share the first builds with the other settings
for setting in "${settings[@]:1}"; do
  read -r label seed args <<< "$setting"
  mkdir -p "$out/$label"
  for image in "$out/${settings[0]%% *}"/*/; do
    [ -f "$image/stamp" ] && cp -a "$image" "$out/$label/"
  done
  run_setting "$label" "$seed" "$args" &
done
wait

# Judge every case of every setting from its own verdict
passed=0
failed=0
for setting in "${settings[@]}"; do
  label=${setting%% *}
  for case_file in "${case_files[@]}"; do
    name=$(basename "$case_file" .yaml)
    dir=$out/$label/cases/$name
    if [ "$(cat "$dir/verdict" 2>/dev/null)" = passed ]; then
      echo "power_up: PASS $label $name"
      passed=$((passed + 1))
    else
      if [ -f "$dir.report" ]; then
        grep -E 'registers not as|MISMATCH|%Error|FAILED|mismatches' "$dir.report" | head -12 | sed 's/^/    /'
      else
        echo "    no report of $name in $out/$label"
      fi
      echo "power_up: FAIL $label $name"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
