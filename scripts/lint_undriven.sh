#!/usr/bin/env bash
# Undriven-bit check of the RTL: Verilator's lint with every warning on,
# over the sources that design.json lists, with the clock-gate cell and the
# SRAM macros read from their models. It fails on any bit that no statement
# drives, because such a bit is unknown in the design and its value in a
# two-state simulation (zero) shows nothing.

set -u -o pipefail

root=${LINT_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
work=${LINT_WORK:-$root/build/checks/lint}
cd "$root"

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "lint: FAIL, $tool not found"; exit 1; }
done
mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
if [ "${#files[@]}" -eq 0 ] || [ -z "$top" ]; then
  echo "lint: FAIL, design.json gives no sources or no top"
  exit 1
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "lint: FAIL, $file is missing"; exit 1; }
done

mkdir -p "$work"
log="$work/lint.log"
# -Wno-fatal lets every warning print; an error still ends with a non-zero exit.
timeout 300 verilator --lint-only -Wall -Wno-fatal --top-module "$top" \
  -y tb/cells -y tb/macros "${files[@]}" > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] || grep -q '^%Error' "$log"; then
  grep '^%Error' "$log" | head -20
  echo "lint: FAIL, verilator stopped with exit $status"
  exit 1
fi

undriven=$(grep -c '^%Warning-UNDRIVEN' "$log")
warnings=$(grep -c '^%Warning' "$log")
if [ "$undriven" -ne 0 ]; then
  grep '^%Warning-UNDRIVEN' "$log"
  echo "lint: FAIL, $undriven signals with undriven bits ($warnings warnings in all, $log)"
  exit 1
fi
echo "lint: PASS, no undriven bit in $top ($warnings other warnings, $log)"
