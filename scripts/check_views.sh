#!/usr/bin/env bash
# Stowe-SCR timing view check
set -u

usage() {
  echo "usage: $0 [--work DIR] [VIEWS_DIR]"
  exit 2
}

build=${BUILD_DIR:-build/flow}
work=$build/views_check
while [ $# -gt 0 ]; do
  case $1 in
    --work)
      [ $# -ge 2 ] || usage
      work=$2
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      break
      ;;
  esac
done
[ $# -le 1 ] || usage
views=${1:-$build/views}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
status=0

# Check each corner's SPEF and model in a session of its own
declare -A clock_to_output
measured=0
for corner in slow typ fast; do
  spef=$views/stowe_scr_$corner.spef
  if [ ! -s "$spef" ] || ! head -20 "$spef" | grep -q '^\*DESIGN "stowe_scr"'; then
    echo "check_views: $corner FAIL $spef is missing or names no stowe_scr design"
    status=1
  else
    nets=$(grep -c '^\*D_NET' "$spef")
    echo "check_views: $corner SPEF has $nets nets"
    [ "$nets" -gt 0 ] || { echo "check_views: $corner FAIL $spef has no nets"; status=1; }
  fi

  log=$work/check_$corner.log
  VIEW_CORNER=$corner VIEWS_DIR=$views CHECK_WORK=$work \
    timeout 300 sta -no_init -threads 1 "$root/scripts/check_views.tcl" > "$log" 2>&1 < /dev/null
  result=$?
  grep '^check_views:' "$log"
  if [ $result -ne 0 ] || ! grep -q "^check_views: $corner passed$" "$log"; then
    echo "check_views: $corner FAIL sta ended with status $result, without a pass ($log)"
    status=1
  fi
  figure=$(sed -nE "s/^check_views: $corner figures tx0_tvalid clock_to_output ([-0-9.]+) .*/\1/p" "$log")
  if [ -z "$figure" ]; then
    echo "check_views: $corner FAIL no clock-to-output in $log"
    status=1
    continue
  fi
  clock_to_output[$corner]=$figure
  measured=$((measured + 1))
done

# Compare the clock-to-output across corners
# A fast view written with the slow corner loaded as well carries nearly the
# slow clock-to-output (0.99 of it on this block), which would hide hold misses
# at the top. Written alone, the fast view gives about half of the slow value,
# so more than 0.75 of it fails.
if [ $measured -eq 3 ]; then
  slow=${clock_to_output[slow]}
  typ=${clock_to_output[typ]}
  fast=${clock_to_output[fast]}
  ratio=$(awk -v s="$slow" -v f="$fast" 'BEGIN { printf "%.2f", f / s }')
  echo "check_views: tx0_tvalid clock-to-output slow $slow, typ $typ, fast $fast ns (fast/slow $ratio)"
  if awk -v s="$slow" -v t="$typ" -v f="$fast" 'BEGIN { exit !(f < t && t < s && f <= 0.75 * s) }'; then
    echo "check_views: clock-to-output falls from slow to typ to fast"
  else
    echo "check_views: FAIL clock-to-output is not ordered fast < typ < slow with fast at most 0.75 of slow"
    status=1
  fi
else
  echo "check_views: FAIL clock-to-output missing for some corners"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "check_views: PASS"
else
  echo "check_views: FAIL"
fi
exit $status
