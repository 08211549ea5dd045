#!/bin/bash
# Top-level testbench runner
#
# usage: tb/top/run.sh [--ci | --full] [CASE.yaml...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PATH=/usr/local/bin:/usr/bin:$PATH
export PYTHONPATH=$root/model

# Cases of the CI run, longest first, so that six slots finish together
ci_cases=(clock_stop retrain resets bad_blocks frame_errors stalls register_map register_map_upgrade
          power_up_capture power_up_capture_upgrade)

mode=list
cases=()
for argument in "$@"; do
  case "$argument" in
    --ci) mode=ci ;;
    --full) mode=full ;;
    -*) echo "tb: unknown option $argument"; exit 2 ;;
    *) cases+=("$argument") ;;
  esac
done
if [ ${#cases[@]} -eq 0 ]; then
  if [ "$mode" = ci ]; then
    for name in "${ci_cases[@]}"; do cases+=("tests/cases/$name.yaml"); done
  else
    cases=(tests/cases/*.yaml)
  fi
fi
for case in "${cases[@]}"; do
  if [ ! -f "$case" ]; then echo "tb: no case file $case"; exit 2; fi
done

if [ "$mode" = ci ]; then
  jobs=${JOBS:-6}
  case_timeout=${CASE_TIMEOUT:-900}
else
  jobs=${JOBS:-4}
  case_timeout=${CASE_TIMEOUT:-7200}
fi
[ "$jobs" -gt 6 ] && jobs=6
out=${OUT:-build/tb}
mkdir -p "$out/cases"
echo "tb: $mode run of ${#cases[@]} cases, $jobs at a time, $case_timeout s each, output in $out"

# Collect the sources, packages first. RTL_FROM takes rtl/ and sim/ from a
# commit instead of the working tree, to leave out edits in progress.
tree=.
if [ -n "${RTL_FROM:-}" ]; then
  tree=$out/source
  rm -rf "$tree"
  mkdir -p "$tree"
  git archive "$RTL_FROM" rtl sim | tar -x -C "$tree" || { echo "tb: cannot export $RTL_FROM"; exit 2; }
  echo "tb: RTL and models from $(git rev-parse --short "$RTL_FROM")"
fi
packages=("$tree/rtl/pkg/tpa_pkg.sv")
for file in $(find "$tree/rtl" -name '*_pkg.sv' | sort); do
  [ "$file" = "$tree/rtl/pkg/tpa_pkg.sv" ] || packages+=("$file")
done
others=()
for file in $(find "$tree/rtl" -name '*.sv' | sort); do
  case "$file" in *_pkg.sv) ;; *) others+=("$file") ;; esac
done
models=($(find "$tree/sim" -name '*.v' -path '*ecp5*' -not -path '*/tests/*' | sort))
[ -f "$tree/sim/sdram_model.sv" ] && models+=("$tree/sim/sdram_model.sv")
sources=("${packages[@]}" "${others[@]}" "${models[@]}" tb/top/tb_link.sv tb/top/tb_monitors.sv tb/top/tb_top.sv)
echo "tb: ${#packages[@]} packages, ${#others[@]} RTL files, ${#models[@]} models"

# Compile the model at -O2, not Verilator's -Os, for a quarter less run time
build_options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4
               -MAKEFLAGS "OPT_FAST=-O2" --x-assign unique --x-initial unique)

# Build an image unless its sources and options are unchanged since the last build
build_image() {
  local image=$1 define=() stamp
  [ "$image" = upgrade ] && define=(+define+UPGRADE_IMAGE)
  mkdir -p "$out/$image"
  stamp=$( (verilator --version; echo "${define[@]} ${build_options[*]}"; cat "${sources[@]}") | sha256sum | cut -c1-16)
  if [ -x "$out/$image/obj/tb_top" ] && [ "$(cat "$out/$image/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "tb: $image testbench is up to date"
    return
  fi
  rm -f "$out/$image/stamp" "$out/$image/obj/tb_top"
  echo "tb: building the $image testbench"
  if verilator "${build_options[@]}" "${define[@]}" \
       -Mdir "$out/$image/obj" -o tb_top --top-module tb_top "${sources[@]}" \
       > "$out/$image/build.log" 2>&1 && [ -x "$out/$image/obj/tb_top" ]; then
    echo "$stamp" > "$out/$image/stamp"
    echo "tb: $image testbench built"
  else
    echo "tb: $image build failed, see $out/$image/build.log"
    grep -E '%Error' "$out/$image/build.log" | head -20
    rm -f "$out/$image/obj/tb_top"
  fi
}

images=(shipping)
if grep -lq '^image: *upgrade' "${cases[@]}" 2>/dev/null; then images+=(upgrade); fi
for image in "${images[@]}"; do build_image "$image" & done
wait

# Run one case and leave its verdict in its folder
run_case() {
  local case=$1 name dir status errors image binary words limit started
  name=$(basename "$case" .yaml)
  dir=$out/cases/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  started=$(date +%s)
  {
    echo "tb: case $name"
    if ! python3 -m tpa gen "$case" "$dir" > "$dir/gen.log" 2>&1; then
      cat "$dir/gen.log"
      echo "tb: $name FAILED (model)"
      echo FAILED > "$dir/verdict"; return
    fi
    grep -E 'Mpps|MB/s' "$dir/gen.log" | sed 's/^/    /'
    image=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['image'])" "$dir/expected.json")
    binary=$out/$image/obj/tb_top
    if [ ! -x "$binary" ]; then
      echo "tb: $name FAILED (no $image testbench)"
      echo FAILED > "$dir/verdict"; return
    fi

    # Give the simulation the length of its link files and 600 us for the host
    words=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['words'])" "$dir/link_a.json")
    limit=$(( words * 35 / 3000 + 600 ))
    # Let the simulation go on after a model's error, so that the rest of the case
    # is still read out. Any error line fails the case below.
    # Plusargs that the case gives, such as faults of the SDRAM model
    case_args=$(cat "$dir/sim_args" 2>/dev/null)
    timeout "$case_timeout" "$binary" +case_dir="$dir" +out_dir="$dir" +limit_us="$limit" \
      +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 +verilator+error+limit+1000 ${SIM_ARGS:-} \
      $case_args > "$dir/sim.log" 2>&1
    status=$?
    errors=$(grep -c '%Error' "$dir/sim.log")
    grep -E '^tb_top: (links|finished|time limit|first status|ready|reset of|first .* cycle)' "$dir/sim.log" \
      | sed 's/^/    /'
    grep -E '%Error|Assertion' "$dir/sim.log" | head -5 | sed 's/^/    /'
    [ "$status" -eq 124 ] && echo "    simulation stopped after $case_timeout s"
    [ "$status" -ne 0 ] && echo "    simulation exit status $status"
    [ "$errors" -ne 0 ] && echo "    $errors error lines in the simulation log"
    if python3 -m tpa compare "$dir/expected.json" "$dir/observed.json" > "$dir/compare.log" 2>&1 \
       && [ "$status" -eq 0 ] && [ "$errors" -eq 0 ]; then
      echo "tb: $name passed in $(( $(date +%s) - started )) s"
      echo passed > "$dir/verdict"
    else
      head -40 "$dir/compare.log" | sed 's/^/    /'
      echo "tb: $name FAILED in $(( $(date +%s) - started )) s ($(tail -1 "$dir/compare.log"))"
      echo FAILED > "$dir/verdict"
    fi
  } > "$dir.report" 2>&1
  cat "$dir.report"
}

# Run the cases, a fixed number at a time
for case in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
  echo "tb: starting $(basename "$case" .yaml)"
  run_case "$case" &
done
wait

passed=0
failed=0
failures=()
for case in "${cases[@]}"; do
  name=$(basename "$case" .yaml)
  if [ "$(cat "$out/cases/$name/verdict" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1)); failures+=("$name")
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "tb: failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
