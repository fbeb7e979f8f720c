#!/bin/bash
# Scan shift simulation of the placed or final netlist

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
db=${1:-$root/build/orfs/results/asap7/lunette_ll/eco/6_final.odb}
work=${SCAN_WORK:-$root/build/checks/scan_shift}

fail() {
  echo "scan-shift: FAIL, $1"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$db" ] || fail "$db is missing"
[ -n "${SLOW_LIB_FILES:-}" ] || fail "SLOW_LIB_FILES is not set (run it through make scan-shift)"
models=("$root"/tb/macros/*.sv "$root/tb/cells/ICGx2_ASAP7_75t_L.sv")
for file in "${models[@]}" "$root/scripts/scan_shift_tb.sv" "$root/scripts/scan_chains.tcl"; do
  [ -f "$file" ] || fail "$file is missing"
done
cell_libs=()
for lib in $SLOW_LIB_FILES; do
  [ -f "$lib" ] || fail "$lib is missing"
  case $(basename "$lib") in
    asap7sc7p5t_*) cell_libs+=("$lib") ;;
  esac
done
[ ${#cell_libs[@]} -gt 0 ] || fail "no standard-cell Liberty in SLOW_LIB_FILES"

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Trace the chains and write the netlist
echo "scan-shift: tracing the chains in $db"
SCAN_DB=$db SCAN_WORK=$work timeout 1200 openroad -no_init -no_splash -threads 2 -exit "$root/scripts/scan_chains.tcl" \
  > "$work/trace.log" 2>&1
status=$?
grep "^scan-shift:" "$work/trace.log"
if [ $status -ne 0 ]; then
  grep -m 5 -E "Error|ERROR" "$work/trace.log"
  fail "the chain trace stopped (exit $status), see $work/trace.log"
fi
echo "scan-shift: chain table in $work/chains.tsv"

# Write cell models from the Liberty functions
echo "scan-shift: writing cell models from ${#cell_libs[@]} Liberty files"
read_libs=""
for lib in "${cell_libs[@]}"; do
  read_libs+="read_liberty -ignore_miss_func $lib; "
done
timeout 600 yosys -q -l "$work/models.log" -p "$read_libs write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "yosys could not write the cell models, see $work/models.log"

# Compile and run
echo "scan-shift: compiling with Icarus"
timeout 1800 iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  "$root/scripts/scan_shift_tb.sv" "$work/lunette_ll.v" "$work/cells.v" "$work/cells_extra.v" "${models[@]}" \
  > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; fail "the compile failed, see $work/compile.log"; }
echo "scan-shift: running"
timeout 3600 vvp -n "$work/scan_shift.vvp" | tee "$work/run.log" \
  || fail "the simulation stopped with exit ${PIPESTATUS[0]}"
echo "scan-shift: $(( $(date +%s) - start )) s"
grep -q "^scan-shift: \(PASS\|FAIL\)" "$work/run.log" || fail "the simulation gave no verdict"
grep -q "^scan-shift: PASS" "$work/run.log" || exit 1
