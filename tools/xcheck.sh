#!/usr/bin/env bash
# Four-state reset check with poppy

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/xcheck
mkdir -p "$build"

# List the RTL, the simulation models and the check bench
python3 - > "$build/files.f" <<'EOF'
import json

with open("design.json") as handle:
    design = json.load(handle)
bench = design["bench"]
for folder in (design.get("inc") or []) + (bench.get("inc") or []):
    print(f"-I{folder}")
for name, value in (design.get("defines") or {}).items():
    print(f"+define+{name}" if value is None else f"+define+{name}={value}")
for path in design["files"]:
    print(path)
for path in bench["files"]:
    if not path.endswith(bench["top"] + ".sv"):
        print(path)
print("tb/xcheck_tb.sv")
EOF
echo "four-state run of $(grep -c '\.s\?v$' "$build/files.f") files"

# Compile and run in four states
status=0
poppy sim -f "$build/files.f" --top xcheck_tb --timescale 1ns/1ps --threads 2 --build-threads 2 \
  > "$build/xcheck.log" 2>&1 || status=$?
grep -e 'XCHECK' -e 'unknown control' -e 'rror' "$build/xcheck.log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q 'XCHECK PASS' "$build/xcheck.log"; then
  echo "xcheck failed (exit $status), see $build/xcheck.log"
  exit 1
fi
echo "xcheck passed"
