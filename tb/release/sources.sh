# Release check sources

# Collect the RTL and models in the order of tb/top/run.sh, packages first.
# With RTL_FROM set, rtl/ and sim/ come from that commit, exported to $1.
# With copy as $2, the working tree's rtl/, sim/ and flow/ are copied to $1,
# so that later edits cannot reach a check that reads them more than once.
collect_sources() {
  local export_dir=$1 copy=${2:-} file
  tree=.
  if [ -n "${RTL_FROM:-}" ]; then
    tree=$export_dir
    rm -rf "$tree"
    mkdir -p "$tree"
    git archive "$RTL_FROM" rtl sim flow | tar -x -C "$tree" || return 1
    echo "release: RTL, models and flow from $(git rev-parse --short "$RTL_FROM")"
  elif [ "$copy" = copy ]; then
    tree=$export_dir
    rm -rf "$tree"
    mkdir -p "$tree"
    cp -r rtl sim flow "$tree" || return 1
    echo "release: RTL, models and flow copied from the working tree at $(git describe --always --dirty)"
  else
    echo "release: RTL from the working tree at $(git describe --always --dirty)"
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
  [ -f "$tree/sim/sdram_model.sv" ] && sdram=("$tree/sim/sdram_model.sv") || sdram=()
  [ ${#others[@]} -gt 0 ] && [ ${#models[@]} -gt 0 ]
}
