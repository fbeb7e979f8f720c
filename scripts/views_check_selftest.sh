#!/usr/bin/env bash
# Show that the views read-back fails on wrong views
#
# Two copies of the hand-off views are spoilt on purpose: an abstract with
# the pin of phy_tx_valid left out, and a slow functional timing model whose
# delay arcs are all 100 ps late. scripts/views_check.py must fail on each,
# and the late model must fail at more port slacks than the true one does.
# Run through make views-check-selftest, which passes the libraries.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${VIEWS:-$root/build/views}
work=${SELFTEST_WORK:-$root/build/views_selftest}

fail() {
  echo "views-check-selftest: FAIL, $1"
  exit 1
}

[ -n "${VIEWS_LEFS:-}" ] || fail "VIEWS_LEFS is not set (run it through make views-check-selftest)"
[ -n "${SLOW_LIBS:-}" ] || fail "SLOW_LIBS is not set"
[ -n "${FAST_LIBS:-}" ] || fail "FAST_LIBS is not set"
for file in lunette_ll.lef lunette_ll.v lunette_ll_slow.spef lunette_ll_slow_func.lib model/lunette_ll_func.sdc; do
  [ -f "$views/$file" ] || fail "$views/$file is missing (make views first)"
done

check() {
  python3 "$root/scripts/views_check.py" --views "$1" --lefs "$VIEWS_LEFS" \
    --slow-libs "$SLOW_LIBS" --fast-libs "$FAST_LIBS" --only "$2" > "$1.log" 2>&1
}

# A copy of the views whose files are links, but for the one to be spoilt
copy_views() {
  rm -rf "$1"
  mkdir -p "$1/model"
  for file in "$views"/lunette_ll*.{lef,v,spef,lib}; do
    ln -s "$file" "$1/$(basename "$file")"
  done
  for file in "$views"/model/*.sdc; do
    ln -s "$file" "$1/model/$(basename "$file")"
  done
}

rm -rf "$work"
mkdir -p "$work"

# 1. An abstract without one pin
copy_views "$work/no_pin"
rm "$work/no_pin/lunette_ll.lef"
python3 - "$views/lunette_ll.lef" "$work/no_pin/lunette_ll.lef" <<'EOF' || fail "could not write the abstract without the pin"
import re
import sys
text = open(sys.argv[1]).read()
spoilt, count = re.subn(r"\n  PIN phy_tx_valid\n.*?\n  END phy_tx_valid\n", "\n", text, flags=re.S)
if count != 1:
    sys.exit("the abstract has no PIN phy_tx_valid")
open(sys.argv[2], "w").write(spoilt)
EOF
if check "$work/no_pin" abstract; then
  fail "views-check passed an abstract without the pin of phy_tx_valid"
fi
grep -q "views-check: FAIL" "$work/no_pin.log" || fail "views-check stopped without its FAIL line on the abstract without a pin"
echo "views-check-selftest: abstract without a pin: $(grep 'views-check: FAIL' "$work/no_pin.log")"

# 2. A timing model 100 ps late, against the true one
copy_views "$work/true"
check "$work/true" slow:func
true_misses=$(awk -F'\t' 'NR > 1 && $8 == "FAIL"' "$work/true/readback/compare.tsv" 2>/dev/null | wc -l)
[ -f "$work/true/readback/compare.tsv" ] || fail "the true views left no comparison table, see $work/true.log"
copy_views "$work/late"
rm "$work/late/lunette_ll_slow_func.lib"
python3 - "$views/lunette_ll_slow_func.lib" "$work/late/lunette_ll_slow_func.lib" <<'EOF' || fail "could not write the late timing model"
import re
import sys
text = open(sys.argv[1]).read()
# 100 ps in the model's own time unit (OpenSTA writes the libraries' 1ps)
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit("the model states no time_unit of 1ps or 1ns")
late = 100.0 if unit.group(1) == "ps" else 0.1
lines = text.split("\n")
inside = False
changed = 0
out = []
for line in lines:
    if re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
        inside = True
    if inside and "values" in line or (inside and re.match(r'\s*"', line)):
        line = re.sub(r"-?\d+\.\d+(?:e[-+]?\d+)?", lambda m: f"{float(m.group(0)) + late:.6f}", line)
        changed += 1
    if inside and line.strip().startswith("}"):
        inside = False
    out.append(line)
if changed == 0:
    sys.exit("the model has no cell_rise or cell_fall table")
open(sys.argv[2], "w").write("\n".join(out))
print(f"{changed} table lines made 100 ps later")
EOF
if check "$work/late" slow:func; then
  fail "views-check passed a timing model 100 ps late"
fi
[ -f "$work/late/readback/compare.tsv" ] || fail "the late model left no comparison table, see $work/late.log"
late_misses=$(awk -F'\t' 'NR > 1 && $8 == "FAIL"' "$work/late/readback/compare.tsv" | wc -l)
echo "views-check-selftest: slow func port slacks over the tolerance: $true_misses with the true model, $late_misses with the late one"
[ "$late_misses" -gt "$true_misses" ] || fail "the late model failed at no more ports than the true one"
echo "views-check-selftest: PASS, views-check failed on both spoilt views"
