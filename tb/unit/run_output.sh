#!/usr/bin/env bash
# Output stage unit runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_output}
widths=${WIDTHS:-"16 14 18"}
seed=${SEED:-1}

sources=(
  "$root/rtl/dft_pkg.sv"
  "$root/rtl/dft_plan_fifo.sv"
  "$root/rtl/dft_pipe_ctrl.sv"
  "$root/rtl/dft_output.sv"
  "$root/tb/unit/output_tb.sv"
)

status=0
for width in $widths; do
  echo "== building output bench, W = $width"
  work=$build/w$width
  mkdir -p "$work"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module output_tb -GW="$width" --Mdir "$work/obj" -o output_tb \
    "${sources[@]}" > "$work/build.log" 2>&1 || {
      echo "build failed, see $work/build.log"
      tail -n 20 "$work/build.log"
      exit 1
    }

  echo "== running output bench, W = $width, seed $seed"
  if "$work/obj/output_tb" +verilator+seed+"$seed" | tee "$work/run.log"; then
    :
  fi
  if grep -qx PASS "$work/run.log" && ! grep -q FAIL "$work/run.log"; then
    echo "== W = $width passed"
  else
    echo "== W = $width FAILED"
    status=1
  fi
done
exit $status
