#!/usr/bin/env bash
# SRAM stage unit runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_sram}
stages=${STAGES:-"4 5 6 7"}
widths=${WIDTHS:-"16 18"}
seed=${SEED:-1}
stall=${STALL:-20}
frames=${FRAMES:-120}
python=${PYTHON:-python3}

sources=(
  "$root/rtl/dft_pkg.sv"
  "$root/rtl/dft_plan_pkg.sv"
  "$root/rtl/dft_plan_fifo.sv"
  "$root/rtl/dft_step_lookup.sv"
  "$root/rtl/dft_pipe_ctrl.sv"
  "$root/rtl/dft_butterfly.sv"
  "$root/rtl/dft_sram_128x64.sv"
  "$root/rtl/dft_sram_256x128.sv"
  "$root/rtl/dft_sram_256x64.sv"
  "$root/tb/models/fakeram7_128x64.v"
  "$root/tb/models/fakeram_256x128.v"
  "$root/tb/models/fakeram_256x64.v"
  "$root/rtl/dft_twiddle.sv"
  "$root/rtl/dft_stage_sram_memory.sv"
  "$root/rtl/dft_stage_sram_reader.sv"
  "$root/rtl/dft_stage_sram_writer.sv"
  "$root/rtl/dft_stage_sram.sv"
  "$root/tb/unit/stage_sram_tb.sv"
)

# Override the unit latencies of the package for this build
# The real butterfly and twiddle unit keep their own pipelines, and bench
# shims delay their outputs up to the overridden latencies.
defines=()
suffix=
if [ -n "${BUTTERFLY_LATENCY:-}${TWIDDLE_LATENCY:-}" ]; then
  core_butterfly=$(sed -n 's/.*BUTTERFLY_LATENCY = \([0-9]*\);.*/\1/p' "$root/rtl/dft_pkg.sv")
  core_twiddle=$(sed -n 's/.*localparam int TWIDDLE_LATENCY = \([0-9]*\);.*/\1/p' "$root/rtl/dft_pkg.sv")
  butterfly=${BUTTERFLY_LATENCY:-$core_butterfly}
  twiddle=${TWIDDLE_LATENCY:-$core_twiddle}
  suffix=_b${butterfly}_t${twiddle}
  shim=$build/shim$suffix
  mkdir -p "$shim"
  sed -e "s/BUTTERFLY_LATENCY = [0-9]*;/BUTTERFLY_LATENCY = $butterfly;/" \
      -e "s/localparam int TWIDDLE_LATENCY = [0-9]*;/localparam int TWIDDLE_LATENCY = $twiddle;/" \
      "$root/rtl/dft_pkg.sv" > "$shim/dft_pkg.sv"
  sed 's/^module dft_butterfly /module dft_butterfly_core /' "$root/rtl/dft_butterfly.sv" > "$shim/dft_butterfly.sv"
  sed 's/^module dft_twiddle /module dft_twiddle_core /' "$root/rtl/dft_twiddle.sv" > "$shim/dft_twiddle.sv"
  for index in "${!sources[@]}"; do
    case "${sources[$index]}" in
      */rtl/dft_pkg.sv|*/rtl/dft_butterfly.sv|*/rtl/dft_twiddle.sv)
        sources[$index]=$shim/$(basename "${sources[$index]}") ;;
    esac
  done
  defines=(+define+STAGE_SRAM_LATENCY_SHIM +define+CORE_BUTTERFLY_LATENCY="$core_butterfly"
           +define+CORE_TWIDDLE_LATENCY="$core_twiddle")
  echo "== butterfly latency $butterfly cycles (core $core_butterfly), twiddle latency $twiddle slots (core $core_twiddle)"
fi

status=0
for stage in $stages; do
  if [ "$stage" = 7 ]; then hold=${HOLD7:-36}; else hold=${HOLD:-12}; fi
  for width in $widths; do
    work=$build/s${stage}_w${width}${suffix}
    mkdir -p "$work"

    echo "== stage $stage, W = $width: building"
    if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY \
        --x-assign unique --x-initial unique \
        "${defines[@]}" --top-module stage_sram_tb -GW="$width" -GSTAGE="$stage" -GH_MIN="$hold" \
        --Mdir "$work/obj" -o stage_sram_tb "${sources[@]}" > "$work/build.log" 2>&1; then
      echo "build failed, see $work/build.log"
      tail -n 20 "$work/build.log"
      exit 1
    fi

    # Ask the stage for its latency, which the reference windows need
    latency=$("$work/obj/stage_sram_tb" +latency | sed -n 's/^latency \([0-9]*\)$/\1/p')
    echo "== stage $stage, W = $width: reference vectors, latency $latency slots"
    "$python" "$root/tb/unit/stage_sram_ref.py" --stage "$stage" --width "$width" \
      --latency "$latency" --hold "$hold" --seed "$seed" --frames "$frames" --out "$work/vectors" \
      ${BREAK:+--break-sample}

    echo "== stage $stage, W = $width: running, seed $seed, $stall% stalled slots"
    "$work/obj/stage_sram_tb" +vectors="$work/vectors" +stall="$stall" \
      +verilator+seed+"$seed" +verilator+rand+reset+2 2>&1 | tee "$work/run.log" || true
    if grep -qx PASS "$work/run.log" && ! grep -q -e FAIL -e "%Error" "$work/run.log"; then
      echo "== stage $stage, W = $width passed"
    else
      echo "== stage $stage, W = $width FAILED"
      status=1
    fi
  done
done
exit $status
