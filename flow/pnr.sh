#!/bin/bash
# Full-device place and route
#
# usage: flow/pnr.sh IMAGE SEED [NAME]
# Places and routes build/IMAGE/tpa_top.json on one seed into build/pnr-NAME,
# packs the bitstream and checks every clock against its target.
# PNR_NETLIST, PNR_PLACER, PNR_ROUTER and PNR_OPTIONS override the netlist,
# the placer (static), the router (router1) and add nextpnr options.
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
rm -f "$out"/nextpnr.out "$out"/report.json "$out"/tpa_top.config "$out"/tpa_top.bit "$out"/placement.txt "$out"/placement.svg "$out"/placement.png "$out"/crossings.txt

# place and route, with the unit regions of flow/floorplan.py
placer=${PNR_PLACER:-static}
router=${PNR_ROUTER:-router1}
echo "pnr: $name, seed $seed, placer $placer, $router, $(date +%H:%M:%S)"
start=$(date +%s)
PNR_OUT=$out nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf constraints/tpa.lpf \
  --pre-place flow/floorplan.py \
  --placer "$placer" --router "$router" --seed "$seed" ${PNR_OPTIONS:-} \
  --report "$out/report.json" --detailed-timing-report \
  --post-route flow/placement.py \
  --textcfg "$out/tpa_top.config" \
  -l "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1
status=$?
echo "pnr: nextpnr finished with status $status after $(( $(date +%s) - start )) s"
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

# pack whatever was routed, even when timing failed
packed=1
if [ -s "$out/tpa_top.config" ]; then
  ecppack --compress "$out/tpa_top.config" "$out/tpa_top.bit" && packed=0 && echo "pnr: packed $out/tpa_top.bit"
fi
[ $packed -eq 0 ] || echo "pnr: FAIL: no bitstream"

floorplan=0
grep -qE "^floorplan: [0-9]+ regions" "$out/nextpnr.out" || floorplan=1

if [ $status -ne 0 ] || [ $floorplan -ne 0 ] || [ $pll -ne 0 ] || [ $timing -ne 0 ] || [ $crossings -ne 0 ] || [ $picture -ne 0 ] || [ $packed -ne 0 ]; then
  echo "pnr: FAIL: $name"
  exit 1
fi
echo "pnr: $name meets every clock"
