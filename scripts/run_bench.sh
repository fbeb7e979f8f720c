#!/usr/bin/env bash
# Build and run the Lunette-LL testbench
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
out="build/tb"
mkdir -p "$out"

# the runs as design.json lists them, or those named on the command line
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "run_bench: no runs found in design.json"
  exit 1
fi
if [ "$#" -gt 0 ]; then
  all=("${runs[@]}")
  runs=()
  for name in "$@"; do
    found=""
    for run in "${all[@]}"; do
      if [ "${run%% *}" = "+test=$name" ]; then
        found=$run
      fi
    done
    if [ -z "$found" ]; then
      echo "run_bench: no run named $name in design.json"
      exit 1
    fi
    runs+=("$found")
  done
fi

# sources: the package first, then the rest of the RTL, the SRAM and cell models, the bench
rtl=(rtl/lunette_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/lunette_pkg.sv ] || rtl+=("$file")
done
models=(tb/macros/*.sv)
if compgen -G "tb/cells/*.sv" > /dev/null; then
  models+=(tb/cells/*.sv)
fi
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "${#bench[@]}" -eq 0 ]; then
  echo "run_bench: no bench files found in design.json"
  exit 1
fi
for file in "${rtl[@]}" "${models[@]}" "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing $file"
    exit 1
  fi
done

echo "run_bench: building with Verilator"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module lunette_tb --Mdir "$out/obj_dir" -o lunette_tb \
     "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "run_bench: build failed, see $out/build.log"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name="${run%% *}"
  name="${name#+test=}"
  log="$out/$name.log"
  run_start=$(date +%s.%N)
  timeout 300 "$out/obj_dir/lunette_tb" $run +period_ns=0.941 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "run_bench: %-11s pass  %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "run_bench: %-11s FAIL  %6.2f s  (exit %d) %s\n" "$name" "$seconds" "$status" "${last:-no verdict}"
    grep -m 5 "^ERROR" "$log"
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "run_bench: %.1f s of simulation in all\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
