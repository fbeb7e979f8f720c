#!/bin/bash
# Transmit path unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tx/unit
command -v verilator >/dev/null || { echo "tx_test: verilator not found"; exit 1; }

sources=(
  rtl/lunette_pkg.sv
  rtl/lunette_clock_gate.sv
  rtl/lunette_tx_credit.sv
  rtl/lunette_tx_assemble.sv
  rtl/lunette_retry_ram.sv
  rtl/lunette_retry_buffer.sv
  rtl/lunette_tx_crc.sv
  rtl/lunette_tx_lanes.sv
  tb/cells/ICGx2_ASAP7_75t_L.sv
  tb/macros/fakeram_256x64.sv
  tests/unit/tx_test.sv
)

# build
echo "tx_test: building in $work"
mkdir -p "$work"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tx_test --Mdir "$work" -o tx_test "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "tx_test: build failed"; exit 1; }

# run, and pass only on the final PASS line
echo "tx_test: running"
"$work/tx_test" | tee "$work/run.log"
grep -q "^tx_test: PASS" "$work/run.log" || { echo "tx_test: failed"; exit 1; }
