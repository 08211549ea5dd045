#!/bin/bash
# Tracker unit tests
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/tracker/tb
cases=$root/tests/cases/tracker
random_cases=${RANDOM_CASES:-6}
version_cases=${VERSION_CASES:-2}

# cases this testbench drives; the register-side cases in the same folder
# belong to the host testbench
names="swap_at_start swap_after_read_clear swap_at_window_edge duplicates
  forward_jump late_single backward_restart epoch_change negative_latency
  sequence_wrap back_to_back different_streams clear_all_under_traffic
  generation_reuse reset_mid_traffic histogram_bins clear_all_waits_for_sweep
  sweep_starved forward_history same_stream_stall clear_after_event
  reread_after_stall forward_second_history reread_in_read_stage
  late_counters_from_write v2_latency_bad v2_jitter_wide v2_histogram_wide
  v2_latency_sum_wrap"

# each fault planted in the reference must fail the case named with it
plants="latency_bit31:v2_latency_bad transit32:v2_jitter_wide
  latency_bit31:v2_histogram_wide sum_unwrapped:v2_latency_sum_wrap"

files=()
for name in $names; do
  files+=("$cases/$name.yaml")
done

passed=0
failed=0
mkdir -p "$work"

for upgrade in 0 1; do
  build=$work/obj_u${upgrade}
  echo "run.sh: building tracker_port with UPGRADE=$upgrade"
  if ! verilator --binary --timing -Wno-fatal -j 2 --top-module tracker_tb \
      -DUPGRADE=$upgrade --Mdir "$build" -o tracker_tb \
      "$root/rtl/pkg/tpa_pkg.sv" "$root/rtl/tracker/tracker_pkg.sv" \
      "$root/rtl/tracker/tracker_update.sv" "$root/rtl/tracker/tracker_port.sv" \
      "$here/tracker_tb.sv" > "$work/build_u$upgrade.log" 2>&1; then
    echo "run.sh: build failed, see $work/build_u$upgrade.log"
    failed=$((failed + ${#files[@]} + random_cases + version_cases))
    continue
  fi

  echo "run.sh: running ${#files[@]} cases, $random_cases random cases and $version_cases with version 2 latencies"
  python3 "$here/run_cases.py" --simulator "$build/tracker_tb" --upgrade $upgrade \
    --work "$work/u$upgrade" --label "u$upgrade/" --random "$random_cases" \
    --random-versions "$version_cases" "${files[@]}" \
    | tee "$work/results_u$upgrade.txt"
  counts=$(grep '^counts ' "$work/results_u$upgrade.txt")
  if [ -z "$counts" ]; then
    echo "run.sh: the case runner ended without its counts"
    failed=$((failed + ${#files[@]} + random_cases + version_cases))
    continue
  fi
  read -r _ p f <<< "$counts"
  passed=$((passed + p))
  failed=$((failed + f))

  for pair in $plants; do
    plant=${pair%%:*}
    name=${pair#*:}
    python3 "$here/run_cases.py" --simulator "$build/tracker_tb" --upgrade $upgrade \
      --work "$work/plant_u$upgrade" --plant "$plant" "$cases/$name.yaml" > "$work/plant_${plant}_u$upgrade.txt" 2>&1
    if grep -q '^counts 0 1$' "$work/plant_${plant}_u$upgrade.txt"; then
      passed=$((passed + 1))
      echo "run.sh: planted $plant fails $name"
    else
      failed=$((failed + 1))
      echo "run.sh: planted $plant does not fail $name, see $work/plant_${plant}_u$upgrade.txt"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
