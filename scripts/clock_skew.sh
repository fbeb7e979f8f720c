#!/bin/bash
# Clock insertion delay and skew of the built tree

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/orfs/results/asap7/lunette_ll/eco
work=${SKEW_WORK:-$root/build/checks/clock_skew}
insertion_limit=350
skew_limit=80

db=$results/6_final.odb
spef=""
clock_layer=""
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=$2; shift 2 ;;
    --clock-layer) clock_layer=$2; shift 2 ;;
    -*) echo "clock-skew: FAIL, unknown option $1"; exit 1 ;;
    *) db=$1; shift ;;
  esac
done

fail() {
  echo "clock-skew: FAIL, $1"
  exit 1
}

# Check the tools and inputs
command -v openroad > /dev/null || fail "openroad not found"
[ -f "$db" ] || fail "$db is missing"
[ -f "$root/flow/constraints/lunette_ll.sdc" ] || fail "the SDC is missing"
[ -n "${SLOW_LIB_FILES:-}" ] || fail "SLOW_LIB_FILES is not set (run it through make clock-skew)"
[ -n "${FAST_LIB_FILES:-}" ] || fail "FAST_LIB_FILES is not set (run it through make clock-skew)"
for lib in $SLOW_LIB_FILES $FAST_LIB_FILES; do
  [ -f "$lib" ] || fail "$lib is missing"
done

# Take the final SPEF with the final database
if [ -z "$spef" ] && [ "$(basename "$db")" = 6_final.odb ] && [ -f "$(dirname "$db")/6_final.spef" ]; then
  spef=$(dirname "$db")/6_final.spef
fi
[ -z "$spef" ] || [ -f "$spef" ] || fail "$spef is missing"

mkdir -p "$work"
rm -f "$work"/*.tsv
echo "clock-skew: $db"

# Time each corner in a session of its own
for corner in slow fast; do
  case $corner in
    slow) libs=$SLOW_LIB_FILES ;;
    fast) libs=$FAST_LIB_FILES ;;
  esac
  echo "clock-skew: $corner corner"
  SKEW_CORNER=$corner SKEW_LIBS=$libs SKEW_DB=$db SKEW_SPEF=$spef SKEW_CLOCK_LAYER=$clock_layer SKEW_INSERTION_LIMIT=$insertion_limit \
    SKEW_SDC=$root/flow/constraints/lunette_ll.sdc SKEW_RESULT=$work/$corner.tsv FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    timeout 1800 openroad -no_init -no_splash -threads 2 -exit "$root/scripts/clock_skew.tcl" > "$work/$corner.log" 2>&1
  status=$?
  grep "^clock-skew:" "$work/$corner.log"
  if [ $status -ne 0 ] || [ ! -s "$work/$corner.tsv" ]; then
    grep -m 5 -E "Error|ERROR" "$work/$corner.log"
    fail "the $corner session stopped (exit $status), see $work/$corner.log"
  fi
done

# Judge link_clk against the limits and report fab_clk
printf "clock-skew: %-6s %-9s %6s %9s %9s %9s %9s\n" corner clock pins "min ps" "mean ps" "max ps" "skew ps"
misses=()
verdict=()
while IFS=$'\t' read -r corner clock pins earliest mean latest skew cells direct fanout; do
  printf "clock-skew: %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f\n" "$corner" "$clock" "$pins" "$earliest" "$mean" "$latest" "$skew"
  [ "$clock" = link_clk ] || continue
  if [ "$direct" -gt 0 ] || [ "$cells" -eq 0 ]; then
    misses+=("no tree on $clock at $corner ($direct clock pins on the port's own net, $cells tree cells)")
  fi
  awk -v value="$latest" -v limit=$insertion_limit 'BEGIN { exit !(value > limit) }' &&
    misses+=("$(printf "%s insertion %.1f ps at %s, over %d ps" "$clock" "$latest" "$corner" $insertion_limit)")
  awk -v value="$skew" -v limit=$skew_limit 'BEGIN { exit !(value > limit) }' &&
    misses+=("$(printf "%s skew %.1f ps at %s, over %d ps" "$clock" "$skew" "$corner" $skew_limit)")
  verdict+=("$(printf "%s insertion %.0f ps max, %.0f ps mean, skew %.0f ps" "$corner" "$latest" "$mean" "$skew")")
done < <(cat "$work/slow.tsv" "$work/fast.tsv")
[ ${#verdict[@]} -eq 2 ] || fail "link_clk was not timed at both corners"

summary=$(IFS=';'; echo "${verdict[*]}" | sed 's/;/; /g')
if [ ${#misses[@]} -gt 0 ]; then
  for miss in "${misses[@]}"; do
    echo "clock-skew: $miss"
  done
  echo "clock-skew: FAIL, link_clk $summary (limits $insertion_limit ps and $skew_limit ps)"
  exit 1
fi
echo "clock-skew: PASS, link_clk $summary (limits $insertion_limit ps and $skew_limit ps)"
