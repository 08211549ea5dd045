#!/bin/bash
# RTL line coverage of the top-level testbench
#
# usage: tb/release/coverage.sh [CASE.yaml...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PATH=/usr/local/bin:/usr/bin:$PATH
export PYTHONPATH=$root/model
source tb/release/sources.sh

out=${OUT:-build/release/coverage}
jobs=${JOBS:-4}
case_timeout=${CASE_TIMEOUT:-7200}
target=90
passed=0
failed=0

pass() { echo "coverage: PASS $*"; passed=$((passed + 1)); }
fail() { echo "coverage: FAIL $*"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

# Check the tools, because a check that cannot run fails
for tool in verilator verilator_coverage python3; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; finish; }
done

cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(tests/cases/*.yaml)
for case in "${cases[@]}"; do
  [ -f "$case" ] || { fail "no case file $case"; finish; }
done

mkdir -p "$out"
collect_sources "$out/source" || { fail "cannot collect the sources"; finish; }
sources=("${packages[@]}" "${others[@]}" "${models[@]}" "${sdram[@]}" tb/top/tb_link.sv tb/top/tb_monitors.sv tb/top/tb_top.sv)
echo "coverage: ${#packages[@]} packages, ${#others[@]} RTL files, ${#models[@]} models, ${#cases[@]} cases, $jobs at a time"

# Build the testbench of each image that a case needs, as tb/top/run.sh does,
# with line coverage added
build_image() {
  local image=$1 define=()
  [ "$image" = upgrade ] && define=(+define+UPGRADE_IMAGE)
  rm -rf "$out/$image"
  mkdir -p "$out/$image"
  echo "coverage: building the $image testbench with --coverage-line"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
       --x-assign unique --x-initial unique --coverage-line "${define[@]}" \
       -Mdir "$out/$image/obj" -o tb_top --top-module tb_top tb/release/coverage_off.vlt "${sources[@]}" \
       > "$out/$image/build.log" 2>&1 && [ -x "$out/$image/obj/tb_top" ]; then
    echo "coverage: $image testbench built"
  else
    echo "coverage: $image build failed, see $out/$image/build.log"
    grep -E '%Error' "$out/$image/build.log" | head -20
  fi
}

# Files left out of the measure (coverage_off.vlt) are named, never dropped
# silently
sed -nE 's/^coverage_off -file "\*?([^"]*)".*/\1/p' tb/release/coverage_off.vlt | while read -r file; do
  echo "coverage: NOT MEASURED $file (tb/release/coverage_off.vlt)"
done

images=(shipping)
grep -lq '^image: *upgrade' "${cases[@]}" 2>/dev/null && images+=(upgrade)
started=$(date +%s)
for image in "${images[@]}"; do build_image "$image" & done
wait
for image in "${images[@]}"; do
  if [ -x "$out/$image/obj/tb_top" ]; then pass "$image testbench builds"; else fail "$image testbench builds"; fi
done
echo "coverage: builds took $(( $(date +%s) - started )) s"

# Run one case with its own coverage file and leave its verdicts in its folder
run_case() {
  local case=$1 name dir image binary words limit status began
  name=$(basename "$case" .yaml)
  dir=$out/cases/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  began=$(date +%s)
  {
    if ! python3 -m tpa gen "$case" "$dir" > "$dir/gen.log" 2>&1; then
      echo "coverage: $name: the model cannot generate the case"
      tail -3 "$dir/gen.log"
      return
    fi
    image=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['image'])" "$dir/expected.json")
    binary=$out/$image/obj/tb_top
    if [ ! -x "$binary" ]; then
      echo "coverage: $name: no $image testbench"
      return
    fi

    # Give the simulation the length of its link files and 600 us for the host
    words=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['words'])" "$dir/link_a.json")
    limit=$(( words * 35 / 3000 + 600 ))
    # Plusargs that the case gives, such as faults of the SDRAM model, as
    # tb/top/run.sh passes them
    case_args=$(cat "$dir/sim_args" 2>/dev/null)
    timeout "$case_timeout" "$binary" +case_dir="$dir" +out_dir="$dir" +limit_us="$limit" \
      +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 \
      +verilator+coverage+file+"$dir/coverage.dat" $case_args > "$dir/sim.log" 2>&1
    status=$?
    echo "$status" > "$dir/status"
    if python3 -m tpa compare "$dir/expected.json" "$dir/observed.json" > "$dir/compare.log" 2>&1; then
      echo match > "$dir/compare"
    else
      echo "$(tail -1 "$dir/compare.log")" > "$dir/compare"
    fi
    echo "coverage: $name ran in $(( $(date +%s) - began )) s, exit status $status, model: $(cat "$dir/compare")"
  } > "$dir.report" 2>&1
  cat "$dir.report"
}

# Run the cases, a fixed number at a time
started=$(date +%s)
for case in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
  echo "coverage: starting $(basename "$case" .yaml)"
  run_case "$case" &
done
wait
echo "coverage: cases took $(( $(date +%s) - started )) s"

# Every case must finish and write its coverage file. A mismatch against the
# model is reported here and counted by tb/top/run.sh, not by this check.
data=()
mismatches=()
for case in "${cases[@]}"; do
  name=$(basename "$case" .yaml)
  dir=$out/cases/$name
  if [ "$(cat "$dir/status" 2>/dev/null)" = 0 ] && [ -s "$dir/coverage.dat" ]; then
    pass "$name ran and wrote its coverage data"
    data+=("$dir/coverage.dat")
  else
    fail "$name ran and wrote its coverage data (exit status $(cat "$dir/status" 2>/dev/null || echo none))"
  fi
  [ "$(cat "$dir/compare" 2>/dev/null)" = match ] || mismatches+=("$name")
done
if [ ${#mismatches[@]} -gt 0 ]; then
  fail "every case matches the model, these do not: ${mismatches[*]}"
else
  pass "every case matches the model"
fi

# Merge and report. Only the cases that wrote data are merged, and the total
# is judged on them.
if [ ${#data[@]} -eq 0 ]; then
  fail "no coverage data to merge"
  finish
fi
rm -f "$out/merged.dat" "$out/merged.info"
if verilator_coverage --write "$out/merged.dat" "${data[@]}" > "$out/merge.log" 2>&1 \
   && verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 \
   && [ -s "$out/merged.info" ]; then
  pass "verilator_coverage merged ${#data[@]} data files"
else
  fail "verilator_coverage merged ${#data[@]} data files, see $out/merge.log"
  finish
fi

if python3 tb/release/coverage_report.py --target "$target" --tree "$tree" --waivers tb/release/coverage_waivers.txt \
     --summary "$out/summary.txt" "$out/merged.info"; then
  pass "line coverage of the RTL at least $target%"
else
  fail "line coverage of the RTL at least $target%"
fi
finish
