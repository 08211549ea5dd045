#!/bin/bash
# Full-device synthesis
#
# usage: flow/synth.sh shipping|upgrade [extra.sv...]
# Extra files replace the RTL modules of the same file name, for probe builds.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

image=${1:?usage: flow/synth.sh shipping|upgrade}
shift
case $image in
  shipping) upgrade=0 ;;
  upgrade)  upgrade=1 ;;
  *) echo "synth: unknown image '$image'"; exit 1 ;;
esac
out=${SYNTH_OUT:-build/$image}
mkdir -p "$out"

# collect the RTL, package first, with any probe file in place of its namesake
replaced=" "
for file in "$@"; do replaced+="$(basename "$file") "; done
rtl="rtl/pkg/tpa_pkg.sv"
for file in $(find rtl -name '*.sv' ! -path rtl/pkg/tpa_pkg.sv | LC_ALL=C sort); do
  [[ $replaced == *" $(basename "$file") "* ]] || rtl+=" $file"
done
rtl+=" $*"
echo "synth: $image image, UPGRADE=$upgrade, $(wc -w <<< "$rtl") RTL files"

# treat every primitive with a simulation model as a device cell
cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
[ -f "$cells" ] || { echo "synth: FAIL: no ECP5 cell library at $cells"; exit 1; }
blackboxes=""
declared=""
for model in sim/ecp5/*.v; do
  blackboxes+=" --blackboxed-module $(basename "$model" .v)"
  # read the model of a primitive that the library does not declare (BB, OFS1P3BX)
  grep -q "^module $(basename "$model" .v)\b" "$cells" || declared+=" $model"
done

# synthesize
yosys -q -l "$out/yosys.log" -p "
  read_slang $blackboxes -I rtl/pkg -G UPGRADE=$upgrade --top tpa_top $rtl $cells $declared;
  hierarchy -check -top tpa_top;
  synth_ecp5 -nowidelut -top tpa_top -json $out/tpa_top.json;
  tee -q -o $out/utilization.txt stat" > /dev/null || {
    echo "synth: FAIL: yosys stopped, see $out/yosys.log"; grep -m 5 -E "ERROR|error:" "$out/yosys.log" || true; exit 1; }

# report the main resources
[ -s "$out/tpa_top.json" ] || { echo "synth: FAIL: no netlist written"; exit 1; }
echo "synth: wrote $out/tpa_top.json"
for cell in LUT4 CCU2C TRELLIS_FF DP16KD TRELLIS_DPR16X4 EHXPLLL ECLKSYNCB CLKDIVF IDDR71B DELAYF ODDRX1F IDDRX1F TRELLIS_IO; do
  count=$(awk -v cell="$cell" '$2 == cell { n = $1 } END { print n + 0 }' "$out/utilization.txt")
  printf "synth:   %-16s %8d\n" "$cell" "$count"
done
