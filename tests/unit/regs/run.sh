#!/usr/bin/env bash
# Build and run the register slave testbench over several clock phases.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}/tests/regs
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

cd "$root"
mkdir -p "$build"
python3 tests/unit/regs/make_cases.py --seed 1 --output tests/cases/regs/sequence.hex

verilator --binary --timing -Wno-fatal -j 2 --timescale 1ps/1ps --top-module tb \
  -Mdir "$build" -o tb_wme_regs \
  rtl/wme_pkg.sv rtl/wme_sync.sv rtl/wme_reset_sync.sv rtl/wme_clock_gate.sv sim/ICGx2_ASAP7_75t_L.sv rtl/wme_regs.sv \
  tests/unit/regs/tb_wme_regs.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

failed=0
for seed in $seeds; do
  log="$build/seed$seed.log"
  if ! "$build/tb_wme_regs" +verilator+seed+"$seed" +cases=tests/cases/regs/sequence.hex > "$log" 2>&1; then
    failed=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  echo "seed $seed: ${summary:-no result}"
  if [[ "$summary" != *" 0 failed" ]]; then
    grep -E 'FAIL' "$log" | head -n 20 || true
    failed=1
  fi
done
exit $failed
