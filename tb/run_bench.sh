#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
mkdir -p "$build/logs"

# Read the design and bench description
eval "$(python3 - <<'EOF'
import json
import shlex

with open("design.json") as handle:
    design = json.load(handle)
bench = design["bench"]


def array(name, values):
    print(f"{name}=({' '.join(shlex.quote(str(value)) for value in values)})")


defines = [f"+define+{name}={value}" if value is not None else f"+define+{name}"
           for name, value in (design.get("defines") or {}).items()]
defines += [f"+define+{name}={value}" if value is not None else f"+define+{name}"
            for name, value in (bench.get("defines") or {}).items()]
includes = [f"-I{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
array("sources", design["files"] + bench["files"])
array("options", defines + includes)
array("runs", bench["plusargs"])
print(f"bench_top={shlex.quote(bench['top'])}")
print(f"timescale={shlex.quote(bench.get('timescale') or '1ns/1ps')}")
print(f"period_ns={design['clocks'][0]['period_ns']}")
EOF
)"

# Runs that the design does not pass yet, outside sign-off and run only by name
misses=("+test=frame_limit" "+test=mixed_latency")

# Arguments starting with + are runs of their own, others pick runs by name
if [ $# -gt 0 ]; then
  chosen=()
  for wanted in "$@"; do
    case "$wanted" in
      +*) chosen+=("$wanted") ;;
      *)
        for run in "${runs[@]}" "${misses[@]}"; do
          case "$run" in *"$wanted"*) chosen+=("$run") ;; esac
        done
        ;;
    esac
  done
  runs=("${chosen[@]}")
fi

# Build with the sign-off options: unique initial values, -O1, four output groups
echo "building $bench_top from ${#sources[@]} files"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$bench_top" -Mdir "$build/obj" -o bench \
  "${options[@]}" "${sources[@]}" > "$build/logs/build.log" 2>&1 || {
    tail -30 "$build/logs/build.log"
    echo "build failed, see $build/logs/build.log"
    exit 1
  }
echo "built in $(( $(date +%s) - start )) s"

# Run each plusargs entry
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $run "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-28s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
