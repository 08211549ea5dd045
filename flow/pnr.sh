#!/bin/bash
# Full-device place and route
#
# usage: flow/pnr.sh IMAGE SEED [NAME]
# Places and routes build/IMAGE/tpa_top.json on one seed into build/pnr-NAME,
# packs the bitstream and checks every clock against its target.
# PNR_NETLIST, PNR_PLACER, PNR_ROUTER and PNR_OPTIONS override the netlist,
# the placer (static), the router (router1) and add nextpnr options.
# PNR_LEGALISE_LIMIT bounds each strict legalisation step in seconds, and
# PNR_PLACE_ONLY=1 stops after placement with the entry overlap printed.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

image=${1:?usage: flow/pnr.sh IMAGE SEED [NAME]}
seed=${2:?usage: flow/pnr.sh IMAGE SEED [NAME]}
name=${3:-$image-s$seed}
netlist=${PNR_NETLIST:-build/$image/tpa_top.json}
out=build/pnr-$name
[ -s "$netlist" ] || { echo "pnr: FAIL: no netlist $netlist, run flow/synth.sh $image first"; exit 1; }
mkdir -p "$out"
rm -f "$out"/nextpnr.out "$out"/report.json "$out"/tpa_top.config "$out"/tpa_top_identity.config "$out"/tpa_top.bit "$out"/placement.txt "$out"/placement.svg "$out"/placement.png "$out"/crossings.txt

# Name the source commit before routing, so that a commit or an edit during
# the run keeps the bitstream from carrying a commit it was not built from.
start_commit=$(python3 flow/identity.py --commit) || { echo "pnr: $start_commit"; start_commit=""; }

# place and route, with the unit regions of flow/floorplan.py
placer=${PNR_PLACER:-static}
router=${PNR_ROUTER:-router1}
place_only=${PNR_PLACE_ONLY:-0}
stages="--report $out/report.json --detailed-timing-report --post-route flow/placement.py --textcfg $out/tpa_top.config"
[ "$place_only" = 1 ] && stages="--no-route"
echo "pnr: $name, seed $seed, placer $placer, $router, $(date +%H:%M:%S)"
start=$(date +%s)
rm -f "$out/nextpnr.log"
# shellcheck disable=SC2086
PNR_OUT=$out PNR_IMAGE=$image nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf constraints/tpa.lpf \
  --pre-place flow/floorplan.py \
  --placer "$placer" --router "$router" --seed "$seed" ${PNR_OPTIONS:-} \
  $stages -l "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 &
nextpnr=$!

# End a strict legalisation that runs past its limit. The static placer's
# legaliser can stop making progress on a nearly full device, and without a
# limit such a seed holds its core for hours.
limit=${PNR_LEGALISE_LIMIT:-1800}
legalise_start=""
legalise_times=""
placed_at=""
stalled=0
while kill -0 $nextpnr 2>/dev/null; do
  sleep 5
  now=$(date +%s)
  entered=$(grep -c "Strict legalising" "$out/nextpnr.log" 2>/dev/null)
  left=$(grep -c "HPWL after legalise" "$out/nextpnr.log" 2>/dev/null)
  if [ "${entered:-0}" -gt "${left:-0}" ]; then
    [ -n "$legalise_start" ] || legalise_start=$now
    if [ $((now - legalise_start)) -gt "$limit" ]; then
      kill $nextpnr
      stalled=1
      break
    fi
  elif [ -n "$legalise_start" ]; then
    legalise_times+="$((now - legalise_start)) "
    legalise_start=""
  fi
  # a step entered and left between two polls is written as 0 s
  while [ "$(wc -w <<< "$legalise_times")" -lt "${left:-0}" ]; do legalise_times+="0 "; done
  if [ -z "$placed_at" ] && grep -qE "^Info: (Routing|Setting up routing|Program finished)" "$out/nextpnr.log" 2>/dev/null; then
    placed_at=$now
  fi
done
wait $nextpnr
status=$?
[ -n "$placed_at" ] || placed_at=$(date +%s)
echo "pnr: nextpnr finished with status $status after $(( $(date +%s) - start )) s"

# overlap on entering the last strict legalisation, and placement time
python3 flow/place_stats.py "$out/nextpnr.log" --placer "$placer" --placement-time $((placed_at - start)) \
  --legalise-times "$legalise_times" --ended $stalled | tee "$out/place.txt"
place_stats=${PIPESTATUS[0]}
if [ $stalled -eq 1 ]; then
  echo "pnr: FAIL: strict legalisation ran over its limit of $limit s and was ended (PNR_LEGALISE_LIMIT)"
fi
if [ "$place_only" = 1 ]; then
  [ $status -eq 0 ] && [ $stalled -eq 0 ] && [ $place_stats -eq 0 ] && { echo "pnr: $name placed"; exit 0; }
  echo "pnr: FAIL: $name not placed"
  exit 1
fi
grep -E "^floorplan: " "$out/nextpnr.out" | sed 's/^/pnr: /'
grep -qE "^floorplan: [0-9]+ regions" "$out/nextpnr.out" || echo "pnr: FAIL: the floorplan was not applied"
grep -E "^ERROR" "$out/nextpnr.log" | head -5

# clocks against their targets, from the report whatever the status
python3 flow/timing.py "$out/report.json" "$out/nextpnr.log"
timing=$?

# quad-SPI and SDRAM pin budgets, judged with the clocks
python3 flow/io_budget.py "$out" --netlist "$netlist" || timing=1

# crossings between the asynchronous clocks
python3 flow/crossings.py "$out/report.json" --netlist "$netlist" --out "$out/crossings.txt"
crossings=$?

# system PLL input, decoded from the routed configuration
python3 flow/pll_input.py "$out/tpa_top.config"
pll=$?

# draw the placement by unit, with the region outlines
picture=1
if [ -s "$out/placement.txt" ] && python3 flow/placement.py "$out/placement.txt" "$out/placement.svg" &&
   rsvg-convert -w 889 "$out/placement.svg" -o "$out/placement.png"; then
  echo "pnr: wrote $out/placement.png"
  picture=0
else
  echo "pnr: FAIL: no placement picture (needs $out/placement.txt and rsvg-convert from librsvg2-bin)"
fi

# Write the source commit into the identity RAM, then pack whatever was
# routed, even when timing failed, for the image's place in the configuration
# flash: the golden image in single-bit fast read at the lowest master clock,
# the primary in quad read, neither compressed. A development build, whose
# source differs from its commit, gets no bitstream.
case $image in
  shipping) packing="--spimode fast-read --freq 2.4 --bootaddr 0" ;;
  upgrade) packing="--spimode qspi --freq 38.8 --bootaddr 0" ;;
  *) packing="" ;;
esac
packed=1
development=""
if [ -z "$packing" ]; then
  echo "pnr: FAIL: no flash packing options for image $image"
elif [ -n "${PNR_NETLIST:-}" ]; then
  development="the netlist came from PNR_NETLIST"
elif [ -z "$start_commit" ]; then
  development="the source commit was unknown when the run started"
elif [ -s "$out/tpa_top.config" ]; then
  python3 flow/identity.py --expect-commit "$start_commit" "$out/tpa_top.config" "$out/tpa_top_identity.config"
  identity=$?
  if [ $identity -eq 0 ]; then
    # shellcheck disable=SC2086
    ecppack $packing "$out/tpa_top_identity.config" "$out/tpa_top.bit" && packed=0 &&
      echo "pnr: packed $out/tpa_top.bit ($packing)"
  elif [ $identity -eq 2 ]; then
    development="the source changed during the run"
  fi
fi
if [ -n "$development" ]; then
  echo "pnr: no bitstream, development build: $development"
  packed=0
fi
[ $packed -eq 0 ] || echo "pnr: FAIL: no bitstream"

floorplan=0
grep -qE "^floorplan: [0-9]+ regions" "$out/nextpnr.out" || floorplan=1

if [ $status -ne 0 ] || [ $stalled -ne 0 ] || [ $place_stats -ne 0 ] || [ $floorplan -ne 0 ] || [ $pll -ne 0 ] || [ $timing -ne 0 ] || [ $crossings -ne 0 ] || [ $picture -ne 0 ] || [ $packed -ne 0 ]; then
  echo "pnr: FAIL: $name"
  exit 1
fi
echo "pnr: $name meets every clock${development:+, no bitstream (development build)}"
