#!/bin/bash
# Link control unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/ctrl/unit
command -v verilator >/dev/null || { echo "ctrl_test: verilator not found"; exit 1; }

sources=(
  rtl/lunette_pkg.sv
  rtl/lunette_sync.sv
  rtl/lunette_reset_sync.sv
  rtl/lunette_clock_gate.sv
  rtl/lunette_handshake.sv
  rtl/lunette_ahb_regs.sv
  rtl/lunette_status.sv
  rtl/lunette_link_ctrl.sv
  rtl/lunette_bist.sv
  rtl/lunette_pool_ram.sv
  rtl/lunette_retry_ram.sv
  tb/cells/ICGx2_ASAP7_75t_L.sv
  tb/macros/fakeram_256x64.sv
  tb/macros/fakeregfile_128x64.sv
  tests/unit/ctrl_test.sv
)

# build
echo "ctrl_test: building in $work"
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ctrl_test --Mdir "$work" -o ctrl_test "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "ctrl_test: build failed"; exit 1; }

# run, and pass only on the final PASS line
echo "ctrl_test: running"
"$work/ctrl_test" | tee "$work/run.log"
grep -q "^ctrl_test: PASS" "$work/run.log" || { echo "ctrl_test: failed"; exit 1; }
