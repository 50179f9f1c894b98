#!/usr/bin/env bash
# Input side unit runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_input}
widths=${WIDTHS:-"16 14 18"}
seed=${SEED:-1}

common=(
  "$root/rtl/dft_pkg.sv"
  "$root/rtl/dft_plan_pkg.sv"
  "$root/rtl/dft_reset_sync.sv"
  "$root/rtl/dft_pipe_ctrl.sv"
)
input_sources=(
  "${common[@]}"
  "$root/rtl/dft_sram_256x128.sv"
  "$root/tb/models/fakeram_256x128.v"
  "$root/rtl/dft_ring.sv"
  "$root/rtl/dft_input.sv"
  "$root/rtl/dft_sequencer.sv"
  "$root/tb/unit/input_tb.sv"
)
sequencer_sources=(
  "${common[@]}"
  "$root/rtl/dft_sequencer.sv"
  "$root/tb/unit/sequencer_tb.sv"
)

build_bench() {
  local bench=$1 width=$2 work=$3
  shift 3
  echo "== building $bench bench, W = $width"
  mkdir -p "$work"
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module "${bench}_tb" -GW="$width" --Mdir "$work/obj" -o "${bench}_tb" "$@" \
    > "$work/build.log" 2>&1 || {
      echo "build failed, see $work/build.log"
      tail -n 20 "$work/build.log"
      exit 1
    }
}

# Run one bench on one set of vectors and report whether it passed
run_bench() {
  local bench=$1 work=$2 cases=$3 log=$4
  "$work/obj/${bench}_tb" +folder="$cases" +verilator+seed+"$seed" > "$log" 2>&1 || true
  grep -qx PASS "$log" && ! grep -q FAIL "$log"
}

status=0
for width in $widths; do
  for bench in input sequencer; do
    work=$build/${bench}_w$width
    if [ "$bench" = input ]; then
      build_bench "$bench" "$width" "$work" "${input_sources[@]}"
    else
      build_bench "$bench" "$width" "$work" "${sequencer_sources[@]}"
    fi

    echo "== generating $bench vectors, W = $width, seed $seed"
    python3 "$root/tb/unit/input_cases.py" "$bench" "$work/cases" --width "$width" --seed "$seed"

    echo "== running $bench bench, W = $width"
    if run_bench "$bench" "$work" "$work/cases" "$work/run.log"; then
      grep -v "^-" "$work/run.log" | tail -n 4
      echo "== $bench, W = $width passed"
    else
      tail -n 20 "$work/run.log"
      echo "== $bench, W = $width FAILED"
      status=1
    fi
  done
done

# The benches must reject a reference with one sample changed
width=${widths%% *}
for bench in input sequencer; do
  work=$build/${bench}_w$width
  echo "== checking that the $bench bench rejects a wrong reference"
  python3 "$root/tb/unit/input_cases.py" "$bench" "$work/wrong" --width "$width" --seed "$seed" --wrong
  if run_bench "$bench" "$work" "$work/wrong" "$work/wrong.log"; then
    echo "== $bench bench passed a wrong reference"
    status=1
  else
    grep -m 1 ERROR "$work/wrong.log" || tail -n 3 "$work/wrong.log"
    echo "== $bench bench rejected the wrong reference"
  fi
done
exit $status
