#!/usr/bin/env bash
# Placed netlist against the RTL
set -euo pipefail

synthesized=$1
hints=$2
placed=$3
work=$4
shift 4
libs=("$@")

# Work in the real folder, with the inputs one folder below, which eqcheck needs
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/rtl" "$work/placed"
mkdir -p "$work/rtl/ref" "$work/rtl/net" "$work/placed/synth" "$work/placed/net"
cp -r "$hints" "$work/rtl/hints"
cp "$synthesized" "$work/rtl/net/synth.v"
libraries=$(for lib in "${libs[@]}"; do printf "'%s', " "$(readlink -f "$lib")"; done | sed 's/, $//')

# Write the reference of the RTL
echo "equiv: writing the reference"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top dauntless "${lib_args[@]}" --findings "$work/rtl/ref/findings.txt" -o "$work/rtl/ref/ref.v" $files \
    > "$work/rtl/ref/ref.log" 2>&1 || { tail -20 "$work/rtl/ref/ref.log"; exit 1; }

# Let an x of the RTL match any value where the reference has one
# Reads past the end of an array give x in the RTL and any value in the netlist, so the proof may not pin them.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/rtl/ref/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, so the job takes golden_x: dont_care"
fi

# Prove the synthesized netlist against the RTL
# Both clocks are listed, so the control rule is off and crossings stay for sign-off's own check. The
# synthesis hints guide the search.
cat > "$work/rtl/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/synth.v', 'ref/ref.v.boxes']
verilog_design1_top: 'dauntless'
verilog_design2_top: 'dauntless'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
reset: {rst_n: 0, presetn: 0}
reset_cycles: 3
control_rule: off
hints: ['hints']
budget_wall_s: ${EQUIV_BUDGET:-3600}
threads: 4
report_json: 'report.json'
YAML
echo "equiv: proving $synthesized against the RTL"
status=0
(cd "$work/rtl" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep -h "Verdict" "$work/rtl/eqcheck.log" || true
if [ "$status" -ne 0 ]; then
    exit "$status"
fi

# Take the scan outputs off copies of both netlists
# The RTL ties scan_out low and the layout drives it from the chains, so the ports are not compared.
python3 - "$synthesized" "$work/placed/synth/synth.v" "$placed" "$work/placed/net/placed.v" <<'PY'
import re, sys

def without_scan_out(text):
    head = re.search(r'module\s+dauntless\s*\((.*?)\);', text, re.S)
    ports = [port.strip() for port in head.group(1).split(',')]
    text = text[:head.start(1)] + ', '.join(port for port in ports if port != 'scan_out') + text[head.end(1):]
    return re.sub(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text, count=1)

for source, copy in zip(sys.argv[1::2], sys.argv[2::2]):
    open(copy, 'w').write(without_scan_out(open(source).read()))
PY

# Prove the placed netlist against the synthesized one, register by register, with scan held off
cat > "$work/placed/job.yaml" <<YAML
input_paths:
  - ['synth/synth.v']
  - ['net/placed.v']
verilog_design1_top: 'dauntless'
verilog_design2_top: 'dauntless'
liberty_files: [$libraries]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
YAML
echo "equiv: proving $placed against $synthesized"
(cd "$work/placed" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep -h "Verdict" "$work/placed/eqcheck.log" || true
exit "$status"
