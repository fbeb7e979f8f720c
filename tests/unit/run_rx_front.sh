#!/bin/bash
# Receive front end unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/rx_front/unit
seed=${1:-1}
mkdir -p "$work"

# build
echo "run_rx_front: building in $work"
verilator --binary --timing --assert -Wall -Wno-fatal -j 2 --build-jobs 2 \
  --top-module rx_front_test -Mdir "$work" -o rx_front_test \
  "$root/rtl/lunette_pkg.sv" \
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv" \
  "$root/rtl/lunette_clock_gate.sv" \
  "$root/rtl/lunette_rx_lanes.sv" \
  "$root/rtl/lunette_rx_crc_slot.sv" \
  "$root/rtl/lunette_rx_check.sv" \
  "$root/tests/unit/rx_front_test.sv" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "FAIL: build"
  exit 1
}

# run
echo "run_rx_front: running with seed $seed"
status=0
"$work/rx_front_test" +seed="$seed" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$work/run.log"; then
  echo "FAIL: exit status $status"
  exit 1
fi
