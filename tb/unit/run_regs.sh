#!/usr/bin/env bash
# Register file and wrapper unit benches

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-"$root/build/unit_regs"}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

rtl=(
  rtl/dft_pkg.sv
  rtl/dft_plan_pkg.sv
  rtl/dft_sync.sv
  rtl/dft_reset_sync.sv
  rtl/dft_clock_gate.sv
  rtl/dft_sram_256x128.sv
  rtl/dft_sram_256x64.sv
  rtl/dft_sram_128x64.sv
  rtl/dft_apb_regs.sv
  rtl/dft_core_ctrl.sv
  rtl/dft_sensor_if.sv
)
models=(
  tb/models/fakeram_256x128.v
  tb/models/fakeram_256x64.v
  tb/models/fakeram7_128x64.v
  tb/models/ICGx2_ASAP7_75t_R.v
  tb/sensor_env_pkg.sv
  tb/models/thermal_droop_sensor.sv
)

# Draw plans and judge them with the model's plan rules
echo "cases: drawing plans for the commit check"
python3 - "$build/plan_cases.hex" <<'EOF'
import random
import sys

sys.path.insert(0, ".")
from model import plan_rules

random.seed(7)
cases = []


def add(n, radices):
    legal = plan_rules.check_plan(n, list(radices)) is None
    cases.append((legal, n, radices))


for n in plan_rules.SIZES:
    plans = plan_rules.legal_plans(n)
    for radices in random.sample(plans, min(3, len(plans))):
        add(n, radices)

        # Swap two stages
        swapped = list(radices)
        first, second = random.sample(range(plan_rules.STAGES), 2)
        swapped[first], swapped[second] = swapped[second], swapped[first]
        add(n, tuple(swapped))

        # Move one factor to another stage
        moved = list(radices)
        stage = random.randrange(plan_rules.STAGES)
        moved[stage] = random.randint(0, 7)
        add(n, tuple(moved))

        # Change N alone
        add(random.choice([n - 12, n + 12, n + 6, n * 2 % 4096]), radices)

for _ in range(300):
    radices = tuple(random.randint(1, 5) for _ in range(plan_rules.STAGES))
    product = 1
    for radix in radices:
        product *= radix
    add(product % 4096, radices)

with open(sys.argv[1], "w") as handle:
    for legal, n, radices in cases:
        field = 0
        for stage, radix in enumerate(radices):
            field |= radix << (3 * stage)
        handle.write(f"{int(legal):x}{n & 0xfff:03x}{field:06x}\n")
print(f"cases: {len(cases)} plans, {sum(case[0] for case in cases)} legal")
EOF

# Build one bench
build_bench() {
  local top=$1
  echo "build: $top"
  verilator --binary --timing --timescale 1ps/1ps --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$top" -o "$top" \
    "${rtl[@]}" "${models[@]}" "tb/unit/$top.sv" > "$build/$top.build.log" 2>&1 || {
      cat "$build/$top.build.log"
      exit 1
    }
}

# Run one bench and keep its last line
run_bench() {
  local top=$1
  shift
  "$build/$top/$top" "$@" > "$build/$top.run.log" 2>&1 || true
  if grep -q "BENCH FAIL" "$build/$top.run.log"; then
    echo "BENCH FAIL"
  else
    grep -E "^BENCH (PASS|FAIL)" "$build/$top.run.log" | tail -n 1
  fi
}

build_bench wrappers_tb
build_bench regs_tb

status=0

for top in wrappers_tb regs_tb; do
  echo "run: $top"
  result=$(run_bench "$top" +plan_cases="$build/plan_cases.hex")
  grep -E "^[A-Za-z][A-Za-z_ -]*:" "$build/$top.run.log" | grep -v "BENCH" || true
  grep "BENCH FAIL" "$build/$top.run.log" || true
  if [ "$result" = "BENCH PASS" ]; then
    echo "$top: pass"
  else
    echo "$top: FAIL ($result)"
    status=1
  fi

  # Check that a wrong expectation fails
  echo "run: $top with a wrong expectation"
  result=$(run_bench "$top" +plan_cases="$build/plan_cases.hex" +wrong_expectation)
  grep "BENCH FAIL" "$build/$top.run.log" | head -n 3 || true
  if [ "$result" = "BENCH PASS" ]; then
    echo "$top: the wrong expectation passed, so the check cannot fail"
    status=1
  else
    echo "$top: the wrong expectation failed, as it must"
  fi
done

exit $status
