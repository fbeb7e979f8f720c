#!/usr/bin/env bash
# Receive steering unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${STEER_BUILD:-$root/build/steer}
depths=${STEER_DEPTHS:-"8 12 16"}
seed=${STEER_SEED:-1}
mkdir -p "$build"

units=(
  lunette_pool_ram
  lunette_rx_arbiter
  lunette_rx_pool
  lunette_rx_staging
  lunette_rx_vn_queue
  lunette_rx_output
  lunette_rx_steer
)
rtl=(
  "$root/rtl/lunette_pkg.sv"
  "$root/rtl/lunette_clock_gate.sv"
)
for unit in "${units[@]}"; do
  rtl+=("$root/rtl/$unit.sv")
done
models=(
  "$root/tb/macros/fakeregfile_128x64.sv"
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv"
)
for file in "${rtl[@]}" "${models[@]}"; do
  if [[ ! -f $file ]]; then
    echo "steer_run: missing $file" >&2
    exit 1
  fi
done

# The package is linted with its own users, so waive its unused items here.
waivers="$build/package.vlt"
cat > "$waivers" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/lunette_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/lunette_pkg.sv"
VLT

# lint every module on its own
for unit in "${units[@]}"; do
  echo "steer_run: lint $unit"
  verilator --lint-only -Wall "$waivers" "${rtl[@]}" "${models[@]}" --top-module "$unit"
done

# build and run the test at each queue depth
status=0
for depth in $depths; do
  obj="$build/obj_depth_$depth"
  log="$build/steer_test_depth_$depth.log"
  echo "steer_run: build depth $depth"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    -GDEPTH="$depth" --top-module steer_test -Mdir "$obj" \
    "${rtl[@]}" "${models[@]}" "$root/tests/unit/steer_test.sv" > "$build/build_depth_$depth.log" 2>&1 || {
      tail -30 "$build/build_depth_$depth.log" >&2
      echo "steer_run: build failed at depth $depth" >&2
      exit 1
    }
  echo "steer_run: run depth $depth, seed $seed"
  if "$obj/Vsteer_test" +seed="$seed" 2>&1 | tee "$log"; then
    if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$log"; then
      status=1
    fi
  else
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "steer_run: FAILED" >&2
  exit 1
fi
echo "steer_run: all depths passed"
