#!/usr/bin/env bash
# Scan shift simulation with poppy

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tools/scan_flush.sh NETLIST" >&2
  exit 2
fi
netlist=$(realpath "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${SCAN_FLUSH_OUT:-build/scan_flush}
mkdir -p "$build"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Gather the cell models that the netlist uses
# The kit ships RVT models only, so the LVT and SLVT masters are renamed copies. The flops get 10 ps from
# clock to output, so that a flop behind zero-delay clock tree buffers never meets data launched on the same
# edge, whatever order the simulator takes the gates in. The project's clock gate model replaces the kit's.
python3 - "$netlist" "$cells" "$build/cells.v" <<'EOF'
import pathlib
import re
import sys

netlist, folder, target = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", open(netlist).read(), re.M))
project = {"ICGx2_ASAP7_75t_R"}

models = {}
primitives = []
for path in sorted(folder.glob("*.v")):
    if path.name == "dff.v":
        continue
    text = open(path).read()
    primitives += re.findall(r"`ifdef _udp_def_\w+_.*?`endif", text, re.S)
    for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
        name = re.match(r"module\s+(\w+)", body).group(1)
        models.setdefault(name, body)

missing = []
lines = ["`timescale 1ns/1ps", ""]
for master in sorted(used - project):
    base = re.sub(r"_(L|SL)$", "_R", master)
    if base not in models:
        missing.append(master)
        continue
    body = models[base].replace(base, master)
    if "altos_dff" in body:
        body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.01 (\1,", body)
    lines += ["`celldefine", body, "`endcelldefine", ""]
lines += sorted(set(primitives), key=primitives.index)
if missing:
    sys.exit(f"scan_flush: no model for {', '.join(missing[:5])}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"scan_flush: {len(used)} cell masters, {len(used - project)} from the kit's models")
EOF

# Count the scan flops that the chains must hold
scan_flops=$(grep -cE '^\s*SDFH\w+_ASAP7_75t_\w+\s' "$netlist" || true)
echo "scan_flush: $scan_flops scan flops in $netlist"

# List the netlist, the macro models and the bench
cat > "$build/files.f" <<EOF
$build/cells.v
tb/models/ICGx2_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeram7_128x64.v
tb/sensor_env_pkg.sv
tb/models/thermal_droop_sensor.sv
$netlist
tb/scan/scan_flush_pkg.sv
tb/scan/scan_macro_watch.sv
tb/scan/scan_flush_tb.sv
EOF

# Compile and run in four states
start=$(date +%s)
status=0
poppy sim -f "$build/files.f" --top scan_flush_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
  "+scan_flops=$scan_flops" > "$build/scan_flush.log" 2>&1 || status=$?
grep -e '^scan_flush:' -e 'SCAN FLUSH' "$build/scan_flush.log" || true
echo "scan_flush: simulated in $(( $(date +%s) - start )) s, log in $build/scan_flush.log"
if [ "$status" -ne 0 ] || ! grep -q 'SCAN FLUSH PASS' "$build/scan_flush.log"; then
  grep -v -e '^scan_flush:' -e 'SCAN FLUSH' "$build/scan_flush.log" | grep -i -m 10 'error' || true
  echo "scan_flush: failed (exit $status)"
  exit 1
fi
echo "scan_flush: passed"
