#!/usr/bin/env bash
# Datapath unit benches

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit_flop}"
unit="$root/tb/unit"
rtl="$root/rtl"
models="$root/tb/models"
target="${1:-all}"

mkdir -p "$build"

bench_flags=(--binary --timing -Wall -Wno-UNUSEDPARAM -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL
             -Wno-SYNCASYNCNET -j 2)
stage_sources=("$rtl/dft_pkg.sv" "$rtl/dft_plan_pkg.sv" "$rtl/dft_plan_fifo.sv" "$rtl/dft_step_lookup.sv"
               "$rtl/dft_butterfly.sv" "$rtl/dft_twiddle.sv" "$rtl/dft_sram_256x64.sv" "$rtl/dft_clock_gate.sv"
               "$models/fakeram_256x64.v" "$models/ICGx2_ASAP7_75t_R.v" "$rtl/dft_stage_flop.sv")

# Build one bench into its own folder
build_bench() {
  local folder="$1"
  local top="$2"
  shift 2
  mkdir -p "$folder"
  echo "== build $top in ${folder#$root/}"
  verilator "${bench_flags[@]}" --top-module "$top" -Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1 \
    || { cat "$folder/build.log"; exit 1; }
}

# Run a bench and expect it to pass, or to fail when the reference is wrong
run_bench() {
  local expect="$1"
  local log="$2"
  shift 2
  echo "== run ${log#$root/}"
  if "$@" > "$log" 2>&1; then
    grep -E "PASS|FAIL" "$log" | tail -1
    if [ "$expect" = fail ]; then
      echo "!! the bench passed against a wrong reference"
      exit 1
    fi
  else
    grep -m 3 -E "ERROR|FAIL" "$log" || true
    if [ "$expect" = pass ]; then
      echo "!! bench failed, see $log"
      exit 1
    fi
    echo "   failed as expected"
  fi
}

lint() {
  echo "== lint"
  local log="$build/lint.log"
  : > "$log"
  verilator --lint-only -Wall "$rtl/dft_plan_fifo.sv" --top-module dft_plan_fifo >> "$log" 2>&1
  for ports in 1 5; do
    verilator --lint-only -Wall -Wno-UNUSEDPARAM -GPORTS=$ports "$rtl/dft_pkg.sv" "$rtl/dft_plan_pkg.sv" \
      "$rtl/dft_step_lookup.sv" --top-module dft_step_lookup >> "$log" 2>&1
  done
  for radix in 3 4 5; do
    verilator --lint-only -Wall -Wno-UNUSEDPARAM -GMAX_RADIX=$radix "$rtl/dft_pkg.sv" "$rtl/dft_butterfly.sv" \
      --top-module dft_butterfly >> "$log" 2>&1
  done
  for generics in "-GW=16" "-GW=18 -GREQUANT=1"; do
    # shellcheck disable=SC2086
    verilator --lint-only -Wall -Wno-UNUSEDPARAM $generics "$rtl/dft_pkg.sv" "$rtl/dft_twiddle.sv" \
      "$rtl/dft_sram_256x64.sv" "$models/fakeram_256x64.v" --top-module dft_twiddle >> "$log" 2>&1
  done
  for stage in 1 2 3; do
    verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -GSTAGE=$stage "${stage_sources[@]}" \
      --top-module dft_stage_flop >> "$log" 2>&1
    yosys -q -p "read_verilog -sv $models/fakeram_256x64.v $models/ICGx2_ASAP7_75t_R.v; \
      read_slang ${stage_sources[*]/#*models*/} --top dft_stage_flop -G STAGE=$stage; hierarchy -check" \
      >> "$log" 2>&1
  done
  if grep -E "%Warning|%Error|ERROR" "$log"; then
    echo "!! lint found problems, see $log"
    exit 1
  fi
  echo "   lint clean"
}

butterfly() {
  local expect="${1:-pass}"
  local wrong=()
  if [ "$expect" = fail ]; then
    wrong=(--wrong)
  fi
  local folder="$build/butterfly"
  mkdir -p "$folder"
  for width in 16 14 18; do
    python3 "$unit/butterfly_vectors.py" --width $width "${wrong[@]}" "$folder/vectors_$width.txt"
  done
  for width in 16 14 18; do
    build_bench "$folder/w$width" butterfly_tb -GW=$width "$rtl/dft_pkg.sv" "$rtl/dft_butterfly.sv" \
      "$unit/butterfly_tb.sv"
    run_bench "$expect" "$folder/w$width/run.log" "$folder/w$width/obj/Vbutterfly_tb" \
      "+vectors=$folder/vectors_$width.txt"
    if [ "$expect" = fail ]; then
      return 0
    fi
  done
  for radix in 3 4; do
    build_bench "$folder/r$radix" butterfly_tb -GMAX_RADIX=$radix "$rtl/dft_pkg.sv" "$rtl/dft_butterfly.sv" \
      "$unit/butterfly_tb.sv"
    run_bench pass "$folder/r$radix/run.log" "$folder/r$radix/obj/Vbutterfly_tb" \
      "+vectors=$folder/vectors_16.txt"
  done
}

twiddle() {
  local expect="${1:-pass}"
  local folder="$build/twiddle"
  local runs=("16 0 standard" "16 0 marked" "18 1 standard" "18 0 standard" "14 0 standard")
  if [ "$expect" = fail ]; then
    runs=("16 0 standard")
  fi
  for run in "${runs[@]}"; do
    read -r width requant table <<< "$run"
    local name="w${width}_q${requant}_$table"
    local options=(--width "$width" --requant "$requant" --table "$table")
    if [ "$name" != w16_q0_standard ]; then
      options+=(--quick --seed "$width$requant")
    fi
    if [ "$expect" = fail ]; then
      options+=(--quick --wrong)
    fi
    mkdir -p "$folder/$name"
    python3 "$unit/twiddle_vectors.py" "${options[@]}" "$folder/$name"
    build_bench "$folder/w${width}_q$requant" twiddle_tb -GW="$width" -GREQUANT="$requant" \
      "$rtl/dft_pkg.sv" "$rtl/dft_twiddle.sv" "$rtl/dft_sram_256x64.sv" "$models/fakeram_256x64.v" \
      "$unit/twiddle_tb.sv"
    run_bench "$expect" "$folder/$name/run.log" "$folder/w${width}_q$requant/obj/Vtwiddle_tb" \
      "+folder=$folder/$name"
  done
}

stage() {
  local expect="${1:-pass}"
  local folder="$build/stage"
  local runs=("1 16 150" "2 16 150" "3 16 150" "3 18 60" "2 14 60" "1 16 80 reset" "3 16 80 reset")
  if [ "$expect" = fail ]; then
    runs=("1 16 150")
  fi
  for run in "${runs[@]}"; do
    read -r number width count reset <<< "$run"
    local name="s${number}_w$width${reset:+_reset}"
    local options=(--stage "$number" --width "$width" --frames "$count" --seed "$number$width")
    if [ -n "$reset" ]; then
      options+=(--reset)
    fi
    if [ "$expect" = fail ]; then
      options+=(--wrong)
    fi
    mkdir -p "$folder/$name"
    python3 "$unit/stage_flop_vectors.py" "${options[@]}" "$folder/$name"
    build_bench "$folder/$name" stage_flop_tb -GSTAGE="$number" -GW="$width" "${stage_sources[@]}" \
      "$unit/stage_flop_tb.sv"
    run_bench "$expect" "$folder/$name/run.log" "$folder/$name/obj/Vstage_flop_tb" "+folder=$folder/$name"
  done
}

case "$target" in
  lint) lint ;;
  butterfly) butterfly ;;
  twiddle) twiddle ;;
  stage) stage ;;
  wrong)
    # Expect every bench to fail against a wrong reference
    butterfly fail
    twiddle fail
    stage fail
    ;;
  all)
    lint
    butterfly
    twiddle
    stage
    ;;
  *)
    echo "unknown target $target" >&2
    exit 2
    ;;
esac
echo "== done: $target"
