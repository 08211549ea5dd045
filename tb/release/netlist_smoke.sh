#!/bin/bash
# Smoke test on the synthesized netlists
#
# usage: tb/release/netlist_smoke.sh [CASE.yaml...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PATH=/usr/local/bin:/usr/bin:$PATH
export PYTHONPATH=$root/model
source tb/release/sources.sh

out=${OUT:-build/release/netlist}
case_timeout=${CASE_TIMEOUT:-14400}
jobs=${JOBS:-3}
passed=0
failed=0

pass() { echo "netlist: PASS $*"; passed=$((passed + 1)); }
fail() { echo "netlist: FAIL $*"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }
seconds() { echo $(( $(date +%s) - $1 )); }
image_of() { if grep -q '^image: *upgrade' "$1"; then echo upgrade; else echo shipping; fi; }

# Check the tools and the installed cell models, because a check that cannot run fails
for tool in yosys yosys-config verilator python3; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; finish; }
done
library=$(yosys-config --datdir)
for file in "$library/ecp5/cells_sim.v" "$library/simcells.v"; do
  [ -f "$file" ] || { fail "no cell models at $file"; finish; }
done

# Pick one case for each image, smoke.yaml and smoke_upgrade.yaml unless named
declare -A case_of
if [ $# -gt 0 ]; then
  for case in "$@"; do
    [ -f "$case" ] || { fail "no case file $case"; finish; }
    image=$(image_of "$case")
    [ -z "${case_of[$image]:-}" ] || { fail "two cases for the $image image"; finish; }
    case_of[$image]=$case
  done
else
  case_of[shipping]=tests/cases/smoke.yaml
  case_of[upgrade]=tests/cases/smoke_upgrade.yaml
fi
images=()
for image in ${IMAGES:-shipping upgrade}; do
  case $image in shipping|upgrade) ;; *) fail "unknown image $image in IMAGES"; finish ;; esac
  [ -n "${case_of[$image]:-}" ] && images+=("$image")
done
[ ${#images[@]} -gt 0 ] || { fail "no case for the images ${IMAGES:-shipping upgrade}"; finish; }
for image in "${images[@]}"; do
  [ -f "${case_of[$image]}" ] || { fail "no case file ${case_of[$image]}"; finish; }
done
echo "netlist: images ${images[*]}, $jobs jobs, output in $out"

rm -rf "$out"
mkdir -p "$out"
collect_sources "$out/source" copy || { fail "cannot collect the sources"; finish; }

# Take one copy of the testbench for both the netlist and the RTL builds, so
# that an edit to tb/top during the run cannot make them differ. With RTL_FROM
# it comes from the same commit as the RTL.
mkdir -p "$out/tb"
for file in tb_top.sv tb_link.sv tb_monitors.sv; do
  if [ -n "${RTL_FROM:-}" ]; then
    git show "$RTL_FROM:tb/top/$file" > "$out/tb/$file" || { fail "no tb/top/$file at $RTL_FROM"; finish; }
  else
    cp "tb/top/$file" "$out/tb/$file" || { fail "no tb/top/$file"; finish; }
  fi
done

# Check the block RAM model against a reference array first
echo "netlist: testing the DP16KD model"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/dp16kd" -o dp16kd_tb \
     --top-module dp16kd_tb tb/release/dp16kd_tb.sv sim/ecp5/DP16KD.v > "$out/dp16kd.log" 2>&1 \
   && "$out/dp16kd/dp16kd_tb" >> "$out/dp16kd.log" 2>&1 && grep -q '^dp16kd: PASS' "$out/dp16kd.log"; then
  pass "$(sed -nE 's/^dp16kd: PASS //p' "$out/dp16kd.log")"
else
  grep -E '^dp16kd: |%Error' "$out/dp16kd.log" | head -5
  fail "the DP16KD model matches its reference, see $out/dp16kd.log"
  finish
fi

# Run one image from synthesis to the comparison with the RTL. The verdicts
# are printed as they come and counted from the image's report afterwards.
run_image() {
  local image=$1 case=$2 image_jobs=$3
  local base=$out/$image name dir define=() started words limit status errors
  local build_seconds run_seconds simulated_us rtl_pid
  local -a testbench
  name=$(basename "$case" .yaml)
  dir=$base/cases/$name
  mkdir -p "$dir" "$base/rtl"
  [ "$image" = upgrade ] && define=(+define+UPGRADE_IMAGE)
  say() { echo "netlist $image: $*"; }
  pass() { echo "netlist $image: PASS $*"; }
  fail() { echo "netlist $image: FAIL $*"; }

  # Generate the case and refuse one that needs a probe into the design
  if ! python3 -m tpa gen "$case" "$dir" > "$dir/gen.log" 2>&1; then
    tail -3 "$dir/gen.log"
    fail "the model generates $name"
    return
  fi
  local probes
  probes=$(grep -oE '^(reset|first_word|ring_load|ring_skip)\b' "$dir/script.txt" | sort -u | tr '\n' ' ')
  if [ -n "$probes" ]; then
    fail "$name asks for ${probes% }, which reads nets inside the design that the netlist does not keep"
    return
  fi
  pass "$name generated for the $image image, no command needs a probe"

  # Synthesize with the flow script of the same tree
  say "synthesizing with flow/synth.sh"
  started=$(date +%s)
  if SYNTH_OUT="$root/$base/synth" bash "$tree/flow/synth.sh" "$image" > "$base/synth.log" 2>&1 \
     && [ -s "$base/synth/tpa_top.json" ]; then
    grep -E "LUT4|TRELLIS_FF|DP16KD" "$base/synth.log" | sed "s/^/    $image /"
    pass "synthesis wrote the netlist in $(seconds "$started") s"
  else
    tail -5 "$base/synth.log"
    fail "synthesis wrote the netlist, see $base/synth.log"
    return
  fi

  # Write the netlist as Verilog under its own module name, so that a wrapper
  # can stand in for tpa_top. Synthesis gives every ODDRX1F and IDDRX1F the
  # library's GSR parameter, which the project's models do not declare.
  started=$(date +%s)
  if yosys -q -p "read_json $base/synth/tpa_top.json; rename tpa_top tpa_netlist;
                  setparam -unset GSR t:ODDRX1F t:IDDRX1F;
                  write_verilog -noattr $base/tpa_netlist.v" > "$base/write.log" 2>&1 \
     && [ -s "$base/tpa_netlist.v" ]; then
    pass "yosys wrote $base/tpa_netlist.v in $(seconds "$started") s"
  else
    tail -5 "$base/write.log"
    fail "yosys wrote the Verilog netlist"
    return
  fi

  # Every cell of the netlist needs a model. The installed ECP5 models give the
  # logic cells, Yosys's simcells.v the tristate buffers, tb/release the I/O
  # buffer, and sim/ecp5 the block RAM and the I/O, clock and PLL primitives.
  local model_files used defined unmodelled primitive_models=()
  for file in "${models[@]}"; do
    [ "$(basename "$file")" = DP16KD.v ] || primitive_models+=("$file")
  done
  model_files=(sim/ecp5/DP16KD.v tb/release/TRELLIS_IO.v "$library/ecp5/cells_sim.v" "$library/simcells.v"
               "${primitive_models[@]}")
  used=$(grep -oE '^  (\\\$_[A-Z_]+_ |[A-Z][A-Z0-9_]*) ' "$base/tpa_netlist.v" | tr -d ' \\' | sort -u)
  # A module marked as a black box has no behaviour and does not count.
  defined=$(cat "$library"/ecp5/*.v "$library"/ecp5/*.vh "$library/simcells.v" sim/ecp5/DP16KD.v \
                tb/release/TRELLIS_IO.v "${models[@]}" \
            | awk '/\(\*.*blackbox.*\*\)/ { box = 1; next }
                   /^ *module / { name = $2; sub(/\(.*/, "", name); sub(/^\\/, "", name); if (!box) print name; box = 0; next }
                   NF { box = 0 }' | sort -u)
  unmodelled=$(comm -23 <(echo "$used") <(echo "$defined"))
  say "cell types $(echo $used)"
  if [ -z "$unmodelled" ]; then
    pass "every cell type of the netlist has a model"
  else
    fail "cell types without a model: $(echo $unmodelled)"
    return
  fi

  # Build the top-level testbench on the netlist, with NETLIST set to leave out
  # the probes into the RTL hierarchy. The block RAM and I/O buffer models come
  # first, because Verilator keeps the first of two modules of one name, and
  # cells_sim.v declares DP16KD as an empty black box and gives TRELLIS_IO a
  # model that Verilator refuses. The C++ is compiled without
  # optimization, because at the default -Os the largest of the 4 MB files
  # took tens of minutes each.
  testbench=("$out/tb/tb_link.sv" "$out/tb/tb_top.sv")
  started=$(date +%s)
  say "building the netlist testbench with Verilator, $image_jobs jobs"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 -j "$image_jobs" \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --x-assign unique --x-initial unique -I"$library/ecp5" +define+NETLIST "${define[@]}" \
       -Mdir "$base/obj" -o tb_top --top-module tb_top \
       "${packages[0]}" "${model_files[@]}" "${sdram[@]}" "$base/tpa_netlist.v" tb/release/netlist_top.sv \
       "${testbench[@]}" > "$base/build.log" 2>&1 && [ -x "$base/obj/tb_top" ]; then
    build_seconds=$(seconds "$started")
    pass "the netlist testbench built in $build_seconds s"
  else
    grep -E '%Error' "$base/build.log" | head -20
    fail "the netlist testbench built, see $base/build.log"
    return
  fi

  # Build and run the RTL as tb/top/run.sh does, from the same testbench copy,
  # beside the netlist run when the image has a second job
  words=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['words'])" "$dir/link_a.json")
  limit=$(( words * 35 / 3000 + 600 ))
  run_rtl() {
    local started
    started=$(date +%s)
    if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 1 \
         --x-assign unique --x-initial unique "${define[@]}" -Mdir "$base/rtl/obj" -o tb_top --top-module tb_top \
         "${packages[@]}" "${others[@]}" "${models[@]}" "${sdram[@]}" "${testbench[@]}" "$out/tb/tb_monitors.sv" \
         > "$base/rtl/build.log" 2>&1 && [ -x "$base/rtl/obj/tb_top" ]; then
      echo "build $(seconds "$started")" > "$base/rtl/times"
      started=$(date +%s)
      timeout "$case_timeout" "$base/rtl/obj/tb_top" +case_dir="$dir" +out_dir="$base/rtl" +limit_us="$limit" \
        +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 > "$base/rtl/sim.log" 2>&1
      echo "$?" > "$base/rtl/status"
      echo "run $(seconds "$started")" >> "$base/rtl/times"
    fi
  }
  rtl_pid=
  if [ "$image_jobs" -ge 2 ]; then
    say "building and running the RTL testbench beside the netlist run"
    run_rtl &
    rtl_pid=$!
  fi

  # Run the case on the netlist
  say "running $name on the netlist, $words link words, at most $case_timeout s"
  started=$(date +%s)
  timeout "$case_timeout" stdbuf -oL "$base/obj/tb_top" +case_dir="$dir" +out_dir="$dir" +limit_us="$limit" \
    +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 > "$dir/sim.log" 2>&1
  status=$?
  run_seconds=$(seconds "$started")
  errors=$(grep -c '%Error' "$dir/sim.log")
  grep -E '^tb_top: (links|finished|time limit|ready|first status)' "$dir/sim.log" | sed "s/^/    $image /"
  grep -E '%Error|%Fatal|Assertion' "$dir/sim.log" | head -5 | sed "s/^/    $image /"
  simulated_us=$(sed -nE 's/^tb_top: finished at ([0-9]+),.*/\1/p' "$dir/sim.log" | awk '{ printf "%d", $1 / 1e6 }')
  if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [ -n "$simulated_us" ]; then
    pass "the netlist simulation finished $simulated_us us in $run_seconds s"
  else
    [ "$status" -eq 124 ] && say "stopped after $case_timeout s"
    fail "the netlist simulation finished (exit status $status, $errors error lines, after $run_seconds s)"
  fi

  # Judge the netlist's reads against the model, as tb/top/run.sh does
  if python3 -m tpa compare "$dir/expected.json" "$dir/observed.json" > "$dir/compare.log" 2>&1; then
    pass "$name matches the model on the netlist"
  else
    head -20 "$dir/compare.log" | sed "s/^/    $image /"
    fail "$name matches the model on the netlist ($(tail -1 "$dir/compare.log"))"
  fi

  if [ -n "$rtl_pid" ]; then
    wait "$rtl_pid"
  else
    say "building and running the RTL testbench"
    run_rtl
  fi

  # Judge the RTL's reads against the model
  if [ "$(cat "$base/rtl/status" 2>/dev/null)" = 0 ] && [ "$(grep -c '%Error' "$base/rtl/sim.log")" -eq 0 ] \
     && python3 -m tpa compare "$dir/expected.json" "$base/rtl/observed.json" > "$base/rtl/compare.log" 2>&1; then
    pass "$name matches the model on the RTL ($(tr '\n' ' ' < "$base/rtl/times"| sed 's/ $//') s)"
  else
    grep -E '%Error' "$base/rtl/build.log" 2>/dev/null | head -5
    head -20 "$base/rtl/compare.log" 2>/dev/null | sed "s/^/    $image /"
    fail "$name matches the model on the RTL, see $base/rtl"
  fi

  # Compare what the host read from both. The first-cycle log is left out,
  # because the netlist has no such nets, and the links' training outcomes
  # are exempted where the model checks them (tb/release/observed_diff.py).
  if [ -s "$base/rtl/observed.json" ] && [ -s "$dir/observed.json" ] \
     && python3 tb/release/observed_diff.py "$dir/expected.json" "$base/rtl/observed.json" "$dir/observed.json" \
          > "$base/rtl_diff.txt"; then
    grep "^exempt" "$base/rtl_diff.txt" | sed "s/^/    $image /"
    pass "the host read the same on the netlist as on the RTL"
  else
    head -20 "$base/rtl_diff.txt" 2>/dev/null | sed "s/^/    $image /"
    fail "the host read the same on the netlist as on the RTL, see $base/rtl_diff.txt"
  fi
  say "netlist build ${build_seconds:-unknown} s and run $run_seconds s"
}

# Run the images side by side, the first with the larger share of the jobs
index=0
for image in "${images[@]}"; do
  share=$(( jobs / ${#images[@]} ))
  [ "$index" -eq 0 ] && share=$(( jobs - share * (${#images[@]} - 1) ))
  [ "$share" -lt 1 ] && share=1
  mkdir -p "$out/$image"
  run_image "$image" "${case_of[$image]}" "$share" 2>&1 | tee "$out/$image/report" &
  index=$((index + 1))
done
wait

for image in "${images[@]}"; do
  count=$(grep -c "^netlist $image: PASS" "$out/$image/report")
  passed=$((passed + count))
  count=$(grep -c "^netlist $image: FAIL" "$out/$image/report")
  failed=$((failed + count))
  # Count an image that stopped without a verdict, for example on a crash of the shell
  if ! grep -q "^netlist $image: netlist build" "$out/$image/report" && [ "$count" -eq 0 ]; then
    fail "the $image image ran to its end, see $out/$image/report"
  fi
done
finish
