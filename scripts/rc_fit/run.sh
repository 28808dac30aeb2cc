#!/bin/bash
# Layer RC fit
set -euo pipefail
usage() {
  echo "usage: scripts/rc_fit/run.sh BUILD RUN [OUTPUT]" >&2
  echo "       scripts/rc_fit/run.sh --global-route BUILD RUN CORRELATION REACH_UM [OUTPUT [RUN=CORRELATION ...]]" >&2
  exit 1
}
require() {
  if [ ! -s "$1" ]; then
    echo "rc_fit: missing $1" >&2
    exit 1
  fi
}

# Fit the global-route estimate
# CORRELATION holds one output folder per level, written by scripts/correlation/run.sh on the
# build's routed levels. Its placement side gives each net's Steiner wire at the set-up's RC.
# The usage term is fitted on the estimate sides of CORRELATION and of each further RUN=CORRELATION.
if [ "${1:-}" = --global-route ]; then
  [ $# -ge 5 ] || usage
  build=$2
  run=$3
  correlation=$4
  reach=$5
  output=${6:-flow/layer_rc_global_route.tcl}
  shift $(( $# < 6 ? $# : 6 ))
  require "$build/tech/rc.tcl"
  usage_runs=(--usage "$run=$correlation")
  for item in "$@"; do
    [[ $item == ?*=?* ]] || usage
    usage_runs+=(--usage "$item")
  done
  inputs=()
  for block in apec_channel apec; do
    for file in $build/$block/6_final.def $build/$block/6_final_typ.spef $correlation/$block/extract.nets \
      $correlation/$block/placement.nets $correlation/$block/extract.log; do
      require "$file"
    done
    for item in "$run=$correlation" "$@"; do
      for file in estimate.usage estimate.nets estimate.log extract.nets extract.lengths; do
        require "${item#*=}/$block/$file"
      done
    done
    inputs+=("$block:$build/$block/6_final.def" "$build/$block/6_final_typ.spef" "$correlation/$block")
  done
  python3 scripts/rc_fit/fit.py --global-route "${usage_runs[@]}" "$output" "$run" "$build/tech/rc.tcl" "$reach" \
    "${inputs[@]}"
  exit
fi

# Fit both levels together on their nominal extraction
[ $# -ge 2 ] || usage
build=$1
run=$2
output=${3:-flow/layer_rc.tcl}
inputs=()
for block in apec_channel apec; do
  for file in 6_final.def 6_final_typ.spef; do
    require "$build/$block/$file"
  done
  inputs+=("$build/$block/6_final.def" "$build/$block/6_final_typ.spef")
done
python3 scripts/rc_fit/fit.py "$output" "$run" "${inputs[@]}"
